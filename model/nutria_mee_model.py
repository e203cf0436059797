# ==============================================================================
# nutria_mee_model.py
# Reference model of the engine at its ports
# ==============================================================================

import enum
from dataclasses import dataclass, field

KEY_IDS     = 64
PARTITIONS  = 8
SETS        = 256
WAYS        = 2
LINE_BLOCKS = 4

# ------------------------------------------------------------------------------
# AES-128
# ------------------------------------------------------------------------------


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _inverse(a):
    if a == 0:
        return 0
    result = 1
    for _ in range(254):
        result = _multiply(result, a)
    return result


def _affine(a):
    result = 0x63
    for i in range(8):
        bit = (a >> i ^ a >> (i + 4) % 8 ^ a >> (i + 5) % 8
               ^ a >> (i + 6) % 8 ^ a >> (i + 7) % 8) & 1
        result ^= bit << i
    return result


SBOX = [_affine(_inverse(a)) for a in range(256)]
INVERSE_SBOX = [0] * 256
for _a, _s in enumerate(SBOX):
    INVERSE_SBOX[_s] = _a

ROUND_CONSTANTS = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]


def _to_bytes(value):
    return list(value.to_bytes(16, "big"))


def _from_bytes(data):
    return int.from_bytes(bytes(data), "big")


def _key_core(word, round_index):
    rotated = word[1:] + word[:1]
    substituted = [SBOX[b] for b in rotated]
    substituted[0] ^= ROUND_CONSTANTS[round_index - 1]
    return substituted


def next_round_key(round_key, round_index):
    """Round key `round_index` (1 to 10) from the one before it."""
    previous = _to_bytes(round_key)
    words = [previous[4 * i:4 * i + 4] for i in range(4)]
    core = _key_core(words[3], round_index)
    new = [[words[0][j] ^ core[j] for j in range(4)]]
    for i in range(1, 4):
        new.append([words[i][j] ^ new[i - 1][j] for j in range(4)])
    return _from_bytes(sum(new, []))


def previous_round_key(round_key, round_index):
    """Round key `round_index - 1` from round key `round_index` (1 to 10)."""
    current = _to_bytes(round_key)
    words = [current[4 * i:4 * i + 4] for i in range(4)]
    old = [None] * 4
    for i in (3, 2, 1):
        old[i] = [words[i][j] ^ words[i - 1][j] for j in range(4)]
    core = _key_core(old[3], round_index)
    old[0] = [words[0][j] ^ core[j] for j in range(4)]
    return _from_bytes(sum(old, []))


def expand_key(key):
    round_keys = [key]
    for round_index in range(1, 11):
        round_keys.append(next_round_key(round_keys[-1], round_index))
    return round_keys


def final_round_key(key):
    return expand_key(key)[10]


def reverse_key_schedule(last_round_key):
    round_keys = [last_round_key]
    for round_index in range(10, 0, -1):
        round_keys.insert(0, previous_round_key(round_keys[0], round_index))
    return round_keys


def _sub_bytes(state, table):
    return [table[b] for b in state]


def _shift_rows(state, direction):
    # Byte r + 4c is row r of column c (FIPS-197, section 3.4).
    return [state[r + 4 * ((c + direction * r) % 4)]
            for c in range(4) for r in range(4)]


def _mix_columns(state, matrix):
    mixed = []
    for c in range(4):
        column = state[4 * c:4 * c + 4]
        for r in range(4):
            value = 0
            for k in range(4):
                value ^= _multiply(matrix[(k - r) % 4], column[k])
            mixed.append(value)
    return mixed


FORWARD_MIX = (0x02, 0x03, 0x01, 0x01)
INVERSE_MIX = (0x0E, 0x0B, 0x0D, 0x09)


def _add(state, round_key):
    return [a ^ b for a, b in zip(state, _to_bytes(round_key))]


def aes_encrypt(key, plaintext):
    round_key = key
    state = _add(_to_bytes(plaintext), round_key)
    for round_index in range(1, 11):
        round_key = next_round_key(round_key, round_index)
        state = _sub_bytes(state, SBOX)
        state = _shift_rows(state, 1)
        if round_index != 10:
            state = _mix_columns(state, FORWARD_MIX)
        state = _add(state, round_key)
    return _from_bytes(state)


def aes_decrypt(key, ciphertext):
    """Decrypts with the round keys expanded backward from the final one."""
    round_key = final_round_key(key)
    state = _add(_to_bytes(ciphertext), round_key)
    for round_index in range(10, 0, -1):
        round_key = previous_round_key(round_key, round_index)
        state = _shift_rows(state, -1)
        state = _sub_bytes(state, INVERSE_SBOX)
        state = _add(state, round_key)
        if round_index != 1:
            state = _mix_columns(state, INVERSE_MIX)
    return _from_bytes(state)


# ------------------------------------------------------------------------------
# Address map and tweak
# ------------------------------------------------------------------------------

MASK_44 = (1 << 44) - 1
MASK_40 = (1 << 40) - 1


def line_address(address):
    return address >> 6 & ((1 << 42) - 1)


def group_address(address):
    return address >> 8 & MASK_40


def owner_field(address):
    return address >> 6 & 3


def home_bank(address):
    return address >> 8 & 7


def set_index(address):
    return address >> 11 & 0xFF


def tag_of(address):
    return address >> 19 & ((1 << 29) - 1)


def group_of_entry(bank, set_number, tag):
    return tag << 11 | set_number << 3 | bank


def block_address(line, block):
    return (line << 2 | block) & MASK_44


def tweak(address):
    inverted = ~address & MASK_44
    return inverted << 84 | (address & MASK_44) << 40 | (inverted & MASK_40)


def encrypt_block(key, address, plaintext):
    t = tweak(address)
    return aes_encrypt(key, plaintext ^ t) ^ t


def decrypt_block(key, address, ciphertext):
    t = tweak(address)
    return aes_decrypt(key, ciphertext ^ t) ^ t


def _map_line(function, key, line, data):
    result = 0
    for block in range(LINE_BLOCKS):
        value = data >> 128 * block & ((1 << 128) - 1)
        result |= function(key, block_address(line, block), value) << 128 * block
    return result


def encrypt_line(key, line, plaintext):
    return _map_line(encrypt_block, key, line, plaintext)


def decrypt_line(key, line, ciphertext):
    return _map_line(decrypt_block, key, line, ciphertext)


# ------------------------------------------------------------------------------
# SEC-DED code of the tag word
# ------------------------------------------------------------------------------

DATA_POSITIONS = [j for j in range(1, 64) if j & (j - 1)]
CHECK_POSITIONS = [1 << k for k in range(6)]


class Decode(enum.Enum):
    CORRECT = 0
    CORRECTED = 1
    UNCORRECTABLE = 2


def _parity(value):
    return bin(value).count("1") & 1


def secded_encode(data):
    word = 0
    for bit, position in enumerate(DATA_POSITIONS):
        word |= (data >> bit & 1) << position
    for k, position in enumerate(CHECK_POSITIONS):
        check = 0
        for j in DATA_POSITIONS:
            if j >> k & 1:
                check ^= word >> j & 1
        word |= check << position
    return word | _parity(word)


def secded_decode(word):
    syndrome = 0
    for j in range(1, 64):
        if word >> j & 1:
            syndrome ^= j
    if _parity(word):
        status = Decode.CORRECTED
        word ^= 1 << syndrome
    elif syndrome:
        status = Decode.UNCORRECTABLE
    else:
        status = Decode.CORRECT
    data = 0
    for bit, position in enumerate(DATA_POSITIONS):
        data |= (word >> position & 1) << bit
    return data, status


@dataclass
class TagWord:
    owners: list = field(default_factory=lambda: [0, 0, 0, 0])
    tag: int = 0
    valid: bool = False
    dirty: bool = False

    def pack(self):
        data = 0
        for f, owner in enumerate(self.owners):
            data |= (owner & 0x3F) << 6 * f
        data |= (self.tag & ((1 << 29) - 1)) << 24
        data |= int(self.valid) << 53 | int(self.dirty) << 54
        return data

    @classmethod
    def unpack(cls, data):
        return cls(owners=[data >> 6 * f & 0x3F for f in range(4)],
                   tag=data >> 24 & ((1 << 29) - 1),
                   valid=bool(data >> 53 & 1),
                   dirty=bool(data >> 54 & 1))

    def encode(self):
        return secded_encode(self.pack())


# ------------------------------------------------------------------------------
# Tag bank
# ------------------------------------------------------------------------------

@dataclass
class TagResponse:
    hit: bool = False
    way: int = 0
    owner: int = 0
    error: bool = False
    retry: bool = False
    write_back: bool = False
    write_back_tag: int = 0
    word: int = 0


class TagBank:
    """Tag channel ops of one bank, applied in acceptance order."""

    MAX_PINS = 16

    def __init__(self):
        self.words = [[0] * SETS for _ in range(WAYS)]
        self.pins = {}
        self.victim = 0
        self.uncorrectable = False
        self.corrected = False
        self.corrections = 0

    def _read(self, set_number, way):
        data, status = secded_decode(self.words[way][set_number])
        if status is Decode.CORRECTED:
            self.corrections += 1
            self.corrected = True
            self.words[way][set_number] = secded_encode(data)
        if status is Decode.UNCORRECTABLE:
            self.uncorrectable = True
            self.words[way][set_number] = 0
            return None
        return TagWord.unpack(data)

    def _write(self, set_number, way, word):
        self.words[way][set_number] = word.encode()

    def _pin(self, set_number, way, change):
        count = self.pins.get((set_number, way), 0) + change
        if count < 0:
            raise AssertionError(f"pin of set {set_number} way {way} released twice")
        if sum(self.pins.values()) + change > self.MAX_PINS:
            raise AssertionError("more than 16 pins in one bank")
        if count:
            self.pins[(set_number, way)] = count
        else:
            self.pins.pop((set_number, way), None)

    def pinned(self, set_number, way):
        return self.pins.get((set_number, way), 0) > 0

    def lookup(self, set_number, tag, owner_field_index, pin):
        response = TagResponse()
        for way in range(WAYS):
            word = self._read(set_number, way)
            if word is None:
                response.error = True
            elif word.valid and word.tag == tag and not response.hit:
                response.hit = True
                response.way = way
                response.owner = word.owners[owner_field_index]
        if response.hit:
            response.error = False
            if pin:
                self._pin(set_number, response.way, 1)
        return response

    def update(self, set_number, way, owner_field_index, owner):
        word = self._read(set_number, way)
        self._pin(set_number, way, -1)
        if word is not None:
            word.owners[owner_field_index] = owner
            word.dirty = True
            self._write(set_number, way, word)
        return TagResponse()

    def release(self, set_number, way):
        self._pin(set_number, way, -1)
        return TagResponse()

    def fill(self, set_number, tag, owners, dirty):
        words = [self._read(set_number, way) for way in range(WAYS)]
        free = [w for w in range(WAYS) if words[w] is None or not words[w].valid]
        unpinned = [w for w in range(WAYS) if not self.pinned(set_number, w)]
        if free:
            victim = free[0]
        elif len(unpinned) == 1:
            victim = unpinned[0]
        elif unpinned:
            victim = self.victim
        else:
            return TagResponse(retry=True)

        response = TagResponse(way=victim)
        old = words[victim]
        if old is not None and old.valid:
            self.victim ^= 1
            if old.dirty:
                old.dirty = False
                response.write_back = True
                response.write_back_tag = old.tag
                response.word = old.encode()
        self._write(set_number, victim,
                    TagWord(list(owners), tag, valid=True, dirty=dirty))
        return response

    def walk(self, set_number, way, key_id):
        word = self._read(set_number, way)
        response = TagResponse(way=way)
        if word is None or not word.valid or key_id not in word.owners:
            return response
        word.owners = [0 if owner == key_id else owner for owner in word.owners]
        if word.dirty:
            word.dirty = False
            response.write_back = True
            response.write_back_tag = word.tag
            response.word = word.encode()
        self.words[way][set_number] = 0
        return response

    def find(self, set_number, tag):
        for way in range(WAYS):
            data, status = secded_decode(self.words[way][set_number])
            word = TagWord.unpack(data)
            if status is not Decode.UNCORRECTABLE and word.valid and word.tag == tag:
                return way
        return None


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class KeyState(enum.Enum):
    RETIRED = 0
    ACTIVE = 1
    RETIRING = 2


@dataclass
class Response:
    write: bool
    data: int = 0
    poison: bool = False
    error: bool = False


@dataclass
class MemoryRequest:
    write: bool
    line: int
    data: int = 0


@dataclass
class TagRequest:
    write: bool
    group: int
    data: int = 0


class NutriaMee:
    """Requests are applied one at a time in acceptance order.

    The responses and the mc_req stream are exact.  The tf_req stream is
    exact for a request stream that keeps no other write in flight, because
    pins held by other writes can change the victim of a fill.
    """

    def __init__(self, revision="A0"):
        if revision not in ("A0", "A1"):
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.keys = [0] * KEY_IDS
        self.line_memory = {}
        self.tag_memory = {}
        self.memory_requests = []
        self.tag_requests = []
        self.reset()

    def reset(self):
        """Core reset: key states and the cache are lost, memory is not."""
        self.key_state = [KeyState.RETIRED] * KEY_IDS
        self.banks = [TagBank() for _ in range(PARTITIONS)]
        self.fetch_errors = 0

    # --- ring registers ------------------------------------------------------

    def load_key(self, key_id, key):
        if self.key_state[key_id] is not KeyState.RETIRED:
            return False
        self.keys[key_id] = key
        return True

    def activate(self, key_id):
        if self.key_state[key_id] is not KeyState.RETIRED:
            return False
        self.key_state[key_id] = KeyState.ACTIVE
        return True

    def retire(self, key_id):
        self.key_state[key_id] = KeyState.RETIRING
        for bank_number, bank in enumerate(self.banks):
            for set_number in range(SETS):
                for way in range(WAYS):
                    response = bank.walk(set_number, way, key_id)
                    if response.write_back:
                        group = group_of_entry(bank_number, set_number,
                                               response.write_back_tag)
                        self._write_back(group, response.word)
        self.key_state[key_id] = KeyState.RETIRED
        return True

    def keys_retired(self):
        mask = 0
        for key_id, state in enumerate(self.key_state):
            if state is not KeyState.ACTIVE:
                mask |= 1 << key_id
        return mask

    def status_uncorrectable(self, partition):
        return self.banks[partition].uncorrectable

    def clear_status(self, partition):
        self.banks[partition].uncorrectable = False

    def status(self, partition):
        """STATUS of a partition: bit 0 UNCORRECTABLE, bit 1 CORRECTED in A1."""
        bank = self.banks[partition]
        value = int(bank.uncorrectable)
        if self.revision == "A1":
            value |= int(bank.corrected) << 1
        return value

    def write_status(self, partition, value):
        """Write 1 to clear. Bit 1 is reserved in A0 and ignores writes."""
        bank = self.banks[partition]
        if value & 1:
            bank.uncorrectable = False
        if value & 2 and self.revision == "A1":
            bank.corrected = False

    # --- fault injection -----------------------------------------------------

    def corrupt_cached_word(self, address, mask):
        bank = self.banks[home_bank(address)]
        way = bank.find(set_index(address), tag_of(address))
        if way is None:
            return False
        bank.words[way][set_index(address)] ^= mask
        return True

    def corrupt_tag_memory(self, group, mask):
        self.tag_memory[group] = self.tag_memory.get(group, 0) ^ mask

    # --- requests ------------------------------------------------------------

    def _write_back(self, group, word):
        self.tag_requests.append(TagRequest(True, group, word))
        self.tag_memory[group] = word

    def _fill(self, address):
        group = group_address(address)
        self.tag_requests.append(TagRequest(False, group))
        data, status = secded_decode(self.tag_memory.get(group, 0))
        if status is Decode.UNCORRECTABLE:
            self.fetch_errors = min(self.fetch_errors + 1, 0xFFFFFFFF)
            return False

        # Only retired owners are cleared. A retiring key still owns its lines
        # for the requests accepted before the RETIRE, and the walk removes it.
        owners = TagWord.unpack(data).owners
        filled = [0 if self.key_state[o] is KeyState.RETIRED else o
                  for o in owners]
        dirty = filled != owners

        bank_number = home_bank(address)
        response = self.banks[bank_number].fill(set_index(address),
                                                tag_of(address), filled, dirty)
        if response.retry:
            raise AssertionError("fill retry with no write in flight")
        if response.write_back:
            victim = group_of_entry(bank_number, set_index(address),
                                    response.write_back_tag)
            self._write_back(victim, response.word)
        return True

    def request(self, address, key_id, write, data=0):
        if self.key_state[key_id] is not KeyState.ACTIVE:
            return Response(write, error=True)

        bank = self.banks[home_bank(address)]
        set_number = set_index(address)
        tag = tag_of(address)
        f = owner_field(address)

        result = bank.lookup(set_number, tag, f, write)
        if result.error:
            return Response(write, error=True)
        if not result.hit:
            if not self._fill(address):
                return Response(write, error=True)
            result = bank.lookup(set_number, tag, f, write)
            if not result.hit:
                return Response(write, error=True)

        line = line_address(address)
        if write:
            if self.revision == "A1" and result.owner not in (0, key_id):
                bank.release(set_number, result.way)
                return Response(write, error=True)
            ciphertext = encrypt_line(self.keys[key_id], line, data)
            self.memory_requests.append(MemoryRequest(True, line, ciphertext))
            self.line_memory[line] = ciphertext
            if result.owner != key_id:
                bank.update(set_number, result.way, f, key_id)
            else:
                bank.release(set_number, result.way)
            return Response(write)

        if result.owner != key_id:
            return Response(write, poison=True)
        self.memory_requests.append(MemoryRequest(False, line))
        ciphertext = self.line_memory.get(line, 0)
        return Response(write, data=decrypt_line(self.keys[key_id], line, ciphertext))
