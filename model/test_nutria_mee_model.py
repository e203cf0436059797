# ==============================================================================
# test_nutria_mee_model.py
# Unit tests of the reference model
# ==============================================================================

import random
import subprocess
import sys
import pathlib

import pytest

import nutria_mee_model as model

HERE = pathlib.Path(__file__).resolve().parent

# FIPS-197, Appendix C.1 (AES-128)
C1_KEY        = 0x000102030405060708090A0B0C0D0E0F
C1_PLAINTEXT  = 0x00112233445566778899AABBCCDDEEFF
C1_CIPHERTEXT = 0x69C4E0D86A7B0430D8CDB78070B4C55A
C1_ROUND_10   = 0x13111D7FE3944A17F307A78B4D2B30C5

# FIPS-197, Appendix A.1 (expansion of a 128-bit cipher key)
A1_KEY        = 0x2B7E151628AED2A6ABF7158809CF4F3C
A1_ROUND_10   = 0xD014F9A8C9EE2589E13F0CC8B6630CA6

# ------------------------------------------------------------------------------
# AES-128 and key schedule
# ------------------------------------------------------------------------------


def test_fips_encrypt():
    assert model.aes_encrypt(C1_KEY, C1_PLAINTEXT) == C1_CIPHERTEXT


def test_fips_decrypt():
    assert model.aes_decrypt(C1_KEY, C1_CIPHERTEXT) == C1_PLAINTEXT


def test_sbox_known_entries():
    assert (model.SBOX[0x00], model.SBOX[0x53], model.SBOX[0xFF]) == (0x63, 0xED, 0x16)


@pytest.mark.parametrize("key, last", [(C1_KEY, C1_ROUND_10), (A1_KEY, A1_ROUND_10)])
def test_final_round_key(key, last):
    assert model.final_round_key(key) == last


def test_backward_schedule_reproduces_every_round_key():
    generator = random.Random(1)
    keys = [C1_KEY, A1_KEY, 0, (1 << 128) - 1] + [generator.getrandbits(128) for _ in range(20)]
    for key in keys:
        forward = model.expand_key(key)
        assert model.reverse_key_schedule(forward[10]) == forward


def test_random_blocks_round_trip():
    generator = random.Random(2)
    for _ in range(50):
        key = generator.getrandbits(128)
        address = generator.getrandbits(44)
        plaintext = generator.getrandbits(128)
        ciphertext = model.encrypt_block(key, address, plaintext)
        assert ciphertext != plaintext
        assert model.decrypt_block(key, address, ciphertext) == plaintext


# ------------------------------------------------------------------------------
# Tweak
# ------------------------------------------------------------------------------


def test_tweak_layout():
    address = 0x123456789AB
    value = model.tweak(address)
    assert value >> 84 == ~address & model.MASK_44
    assert value >> 40 & model.MASK_44 == address
    assert value & model.MASK_40 == ~address & model.MASK_40


def test_tweak_changes_ciphertext_per_block():
    line = 0x2_0000_1234
    blocks = {model.encrypt_block(C1_KEY, model.block_address(line, i), C1_PLAINTEXT)
              for i in range(4)}
    assert len(blocks) == 4


# ------------------------------------------------------------------------------
# SEC-DED
# ------------------------------------------------------------------------------


def _random_words(count, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(57) for _ in range(count)]


def test_zero_word_is_a_codeword():
    assert model.secded_encode(0) == 0
    assert model.secded_decode(0) == (0, model.Decode.CORRECT)


def test_secded_corrects_every_single_error():
    for data in _random_words(40, 3):
        word = model.secded_encode(data)
        assert model.secded_decode(word) == (data, model.Decode.CORRECT)
        for bit in range(64):
            assert model.secded_decode(word ^ 1 << bit) == (data, model.Decode.CORRECTED)


def test_secded_flags_every_double_error():
    for data in _random_words(8, 4):
        word = model.secded_encode(data)
        for first in range(64):
            for second in range(first + 1, 64):
                corrupted = word ^ 1 << first ^ 1 << second
                assert model.secded_decode(corrupted)[1] is model.Decode.UNCORRECTABLE


def test_tag_word_fields():
    word = model.TagWord(owners=[1, 2, 3, 63], tag=(1 << 29) - 1, valid=True, dirty=False)
    data = word.pack()
    assert data >> 18 & 0x3F == 63
    assert data >> 24 & ((1 << 29) - 1) == (1 << 29) - 1
    assert data >> 53 & 3 == 1
    assert data >> 55 == 0
    assert model.TagWord.unpack(data) == word


# ------------------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------------------


def test_generated_cases_are_current():
    result = subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


# ------------------------------------------------------------------------------
# Request scenario
# ------------------------------------------------------------------------------

KEY_A = 0x0F1E2D3C4B5A69788796A5B4C3D2E1F0
KEY_B = 0x00000000000000000000000000000001


def _address(group, field):
    return group << 8 | field << 6


@pytest.fixture
def engine():
    mee = model.NutriaMee()
    assert mee.load_key(1, KEY_A) and mee.activate(1)
    assert mee.load_key(2, KEY_B) and mee.activate(2)
    return mee


def test_retired_key_is_refused(engine):
    assert engine.request(_address(5, 0), 3, write=True, data=1) == model.Response(True, error=True)
    assert engine.memory_requests == [] and engine.tag_requests == []


def test_write_then_read_by_owner(engine):
    address = _address(0x123, 2)
    plaintext = (1 << 512) - 12345
    assert engine.request(address, 1, write=True, data=plaintext) == model.Response(True)
    assert engine.request(address, 1, write=False) == model.Response(False, data=plaintext)

    line = model.line_address(address)
    write, read = engine.memory_requests
    assert write == model.MemoryRequest(True, line, model.encrypt_line(KEY_A, line, plaintext))
    assert read == model.MemoryRequest(False, line)
    assert engine.tag_requests == [model.TagRequest(False, model.group_address(address))]


def test_other_key_is_poisoned_and_write_takes_ownership(engine):
    address = _address(0x77, 1)
    engine.request(address, 1, write=True, data=42)
    assert engine.request(address, 2, write=False) == model.Response(False, poison=True)
    assert engine.request(address, 2, write=True, data=7) == model.Response(True)
    assert engine.request(address, 1, write=False) == model.Response(False, poison=True)
    assert engine.request(address, 2, write=False) == model.Response(False, data=7)
    assert len(engine.memory_requests) == 3


def test_revision_a1_drops_a_foreign_write():
    mee = model.NutriaMee(revision="A1")
    mee.activate(1)
    mee.activate(2)
    address = _address(0x80, 0)
    mee.request(address, 1, write=True, data=5)
    assert mee.request(address, 2, write=True, data=6) == model.Response(True, error=True)
    assert mee.request(address, 1, write=False).data == 5


@pytest.mark.parametrize("revision", ["A0", "A1"])
def test_write_rule_cases(revision):
    mee = model.NutriaMee(revision=revision)
    for key_id, key in ((1, KEY_A), (2, KEY_B), (3, KEY_A ^ KEY_B)):
        assert mee.load_key(key_id, key) and mee.activate(key_id)
    address = _address(0x81, 2)
    dropped = revision == "A1"

    # Unowned line, then the owner's own key
    assert mee.request(address, 1, write=True, data=5) == model.Response(True)
    assert mee.request(address, 1, write=True, data=6) == model.Response(True)

    # Another key: written in A0, dropped with the error bit in A1
    writes = len(mee.memory_requests)
    assert mee.request(address, 2, write=True, data=7) == model.Response(True, error=dropped)
    assert len(mee.memory_requests) == writes + (0 if dropped else 1)
    assert mee.request(address, 1, write=False) == (model.Response(False, data=6) if dropped
                                                    else model.Response(False, poison=True))

    # The retirement leaves the line unowned, so another key's write takes it
    owner = 1 if dropped else 2
    assert mee.retire(owner)
    assert mee.request(address, 3, write=True, data=8) == model.Response(True)
    assert mee.request(address, 3, write=False) == model.Response(False, data=8)


def test_retirement_writes_back_and_fill_rule_clears_owner(engine):
    near = _address(0x40, 0)
    far = _address(0x40 | 1 << 11, 0)
    engine.request(near, 2, write=True, data=9)
    engine.request(_address(0x41, 3), 2, write=True, data=9)

    engine.tag_requests.clear()
    assert engine.retire(2)
    written = {request.group: request.data for request in engine.tag_requests}
    assert set(written) == {0x40, 0x41}
    data, status = model.secded_decode(written[0x40])
    word = model.TagWord.unpack(data)
    assert status is model.Decode.CORRECT
    assert word.owners == [0, 0, 0, 0] and word.valid and not word.dirty

    assert engine.request(near, 2, write=False) == model.Response(False, error=True)

    # A stale owner in tag memory is cleared when the group is filled
    engine.tag_memory[0x99] = model.TagWord(owners=[2, 1, 0, 0]).encode()
    stale = _address(0x99, 0)
    assert engine.request(stale, 1, write=False) == model.Response(False, poison=True)
    assert engine.request(_address(0x99, 1), 1, write=False).poison is False
    assert engine.request(far, 1, write=False).poison is True


def test_dirty_victim_is_written_back(engine):
    first = _address(0x10, 0)
    second = _address(0x10 | 1 << 11, 0)
    third = _address(0x10 | 2 << 11, 0)
    for address in (first, second, third):
        engine.request(address, 1, write=True, data=1)
    write_backs = [request for request in engine.tag_requests if request.write]
    assert [request.group for request in write_backs] == [0x10]
    data, _ = model.secded_decode(write_backs[0].data)
    assert model.TagWord.unpack(data).owners[0] == 1
    assert engine.request(first, 1, write=False).data == 1


def test_uncorrectable_cached_word(engine):
    address = _address(0x200, 0)
    engine.request(address, 1, write=True, data=3)
    assert engine.corrupt_cached_word(address, 0b11 << 10)
    assert engine.request(address, 1, write=False) == model.Response(False, error=True)
    assert engine.status_uncorrectable(model.home_bank(address))

    # The dirty owner was lost with the word, so memory's unowned copy returns
    assert engine.request(address, 1, write=False) == model.Response(False, poison=True)


def test_correctable_cached_word(engine):
    address = _address(0x300, 3)
    engine.request(address, 1, write=True, data=11)
    assert engine.corrupt_cached_word(address, 1 << 40)
    assert engine.request(address, 1, write=False).data == 11
    assert engine.banks[model.home_bank(address)].corrections == 1


@pytest.mark.parametrize("revision", ["A0", "A1"])
def test_status_corrected_bit(revision):
    mee = model.NutriaMee(revision=revision)
    mee.activate(1)
    address = _address(0x310, 1)
    bank = model.home_bank(address)
    mee.request(address, 1, write=True, data=12)
    assert mee.status(bank) == 0
    assert mee.corrupt_cached_word(address, 1 << 17)
    mee.request(address, 1, write=False)
    corrected = 2 if revision == "A1" else 0
    assert mee.status(bank) == corrected

    # Held across reads, untouched by a write of bit 0, cleared by a write of bit 1
    mee.request(address, 1, write=False)
    assert mee.status(bank) == corrected
    mee.write_status(bank, 1)
    assert mee.status(bank) == corrected
    mee.write_status(bank, 2)
    assert mee.status(bank) == 0

    # Both bits together
    assert mee.corrupt_cached_word(address, 1 << 3)
    mee.request(address, 1, write=False)
    other = _address(0x310 | 1 << 11, 1)
    mee.request(other, 1, write=True, data=13)
    assert mee.corrupt_cached_word(other, 0b11 << 20)
    mee.request(other, 1, write=False)
    assert mee.status(bank) == corrected | 1
    mee.write_status(bank, 3)
    assert mee.status(bank) == 0


def test_uncorrectable_fetched_word(engine):
    engine.corrupt_tag_memory(0x500, 0b101)
    assert engine.request(_address(0x500, 0), 1, write=True, data=1).error
    assert engine.fetch_errors == 1
    assert [request.write for request in engine.memory_requests] == []


def test_core_reset_retires_keys_and_drops_cache(engine):
    address = _address(0x600, 0)
    engine.request(address, 1, write=True, data=4)
    engine.reset()
    assert engine.keys_retired() == (1 << 64) - 1
    assert engine.request(address, 1, write=False).error
    engine.activate(1)
    assert engine.request(address, 1, write=False) == model.Response(False, poison=True)
