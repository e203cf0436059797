.. ===========================================================================
.. specification.rst      Nutria-MEE design specification
.. ===========================================================================

########################
Nutria-MEE Specification
########################

1 Design
========

Nutria-MEE encrypts each 64-byte line that passes between the fabric and one
16-bit LPDDR5X-6400 channel, and checks that the key ID of each access owns
the line. A server SoC carries 32 engines, one per channel, and the owner key
ID of each line keeps its trusted guests apart. The engine is built in ASAP7
at 1.1 GHz as eight identical hardened crypto partitions and one top level
that holds the shared logic, about 220,000 cells and 24 SRAM macros in all.

A line is four 16-byte blocks. A write is encrypted on its way to the memory
controller and takes ownership of the line. A read is decrypted on its way
back and is poisoned when its key ID does not own the line. Each block is
encrypted with AES-128 under the key of the request's key ID, with an
address-derived tweak added before and after the cipher and no chaining
between blocks. The engine must carry one line every 6 cycles (11.7 GB/s)
over any mix of reads and writes.

Each partition contains an AES-128 round unit, a key RAM with the keys of all
64 key IDs, and one bank of the owner-tag cache. The top accepts requests,
sends each tag lookup to its home bank, steers the four blocks of a line to
four partitions, merges the results, and holds the request table, the
response and read queues, the line buffers, the tag-miss handling, the
key-retirement walk and the register ring. The ports and registers are
specified in the Nutria-MEE Interface.

1.1 Levels
----------

The design has two levels, listed in the following table.

=========  =================  ==========================================
Level      Module             Instances
=========  =================  ==========================================
Top        ``nutria_mee``     one
Partition  ``mee_partition``  ``u_partition_0`` to ``u_partition_7``
=========  =================  ==========================================

SRAMs are instantiated only inside the wrappers ``mee_tag_ram`` and
``mee_key_ram``, and all synchronizer flops live in ``mee_sync2``. The
partition count is the top's parameter ``PARTITIONS``, fixed at 8.

1.2 Clocks and modes
--------------------

The two clocks are given in the following table.

==========  ==================  =================  ==========================
Clock       Period              Uncertainty        Used by
==========  ==================  =================  ==========================
clk         909 ps (1.1 GHz)    30 ps setup,       both levels, including the
                                8 ps hold          inner register ring
ring_clk    5.0 ns (200 MHz)    150 ps             the ring node at the top
==========  ==================  =================  ==========================

The clocks are asynchronous to each other and meet only in the ring node. The
modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
with ``scan_en`` high. Setup and hold are met at the SS corner (0.63 V,
100 C) with 5% OCV, and hold is also met at the FF corner.

All resets inside the design are synchronous and active low, because no
ASAP7 scan flop has an asynchronous reset. Wide data registers have no
reset.

2 Address map and tweak
=======================

2.1 Address fields
------------------

A request carries a 48-bit byte address. The fields taken from it are listed
in the following table.

==================  ==============  =========================================
Field               Bits            Use
==================  ==============  =========================================
Line address L      addr[47:6]      ``mc_req_addr``
Owner field f       addr[7:6]       owner field of the line in its tag word
Group address G     addr[47:8]      ``tf_req_addr``, four lines per group
Home bank b         addr[10:8]      partition whose bank caches the group
Set s               addr[18:11]     set in the home bank
Tag t               addr[47:19]     29-bit tag
Block address A     {L, i[1:0]}     44-bit tweak input of block i
==================  ==============  =========================================

For example, byte address 0x1234_5678_9AC0 has line address 0x48_D159_E26B,
owner field 3, home bank 2, set 0x13 and tag 0x246_8ACF. Address bits 5:0
are ignored.

2.2 Byte order
--------------

Block i of a line is ``data[128*i+127 : 128*i]``. Inside a block, bits
127:120 are the first byte (in0 in FIPS-197, section 3.4) and bits 7:0 the
last. Keys use the same order, so key bits 127:120 are key byte 0.

2.3 Tweak
---------

The tweak of block address A is the 128-bit concatenation, most significant
part first, of the inverted block address, the block address and the lower
40 bits of the inverted block address.

::

   T(A) = { ~A[43:0], A[43:0], ~A[39:0] }
   C    = AES128(K, P ^ T) ^ T
   P    = AES128inv(K, C ^ T) ^ T

K is the key of the request's key ID. Forming the tweak costs only wiring
and inverters. For block 2 of the example line above, A is 0x123_4567_89AE and
T is 0xEDCB_A987_6511_2345_6789_AEDC_BA98_7651.

3 Partition
===========

3.1 Round unit
--------------

The round unit performs one AES-128 round, forward (FIPS-197, section 5.1)
or inverse (FIPS-197, section 5.3), in two pipeline stages. Two blocks
circulate, one in each stage, so a round takes two cycles and a block ten
rounds. The S-box is the composite-field construction with one inversion
shared by the forward and inverse transforms (Satellite On-Board Encryption,
section 2.6.2), and the stage register sits after the inversion. The split
is shown in the following table.

=======  ===================================  ===============================
Stage    Encryption                           Decryption
=======  ===================================  ===============================
1        map into GF((2^4)^2), inversion      inverse affine transform, map,
                                              inversion
2        map back, affine transform,          map back, InvShiftRows,
         ShiftRows, MixColumns, AddRoundKey   AddRoundKey, InvMixColumns
=======  ===================================  ===============================

Round 10 omits MixColumns and InvMixColumns. A block enters in cycle t and
leaves as in the following table, counted at the partition ports.

==========  =================================================================
Cycle       Step
==========  =================================================================
t-1         ``blk_in_key_valid``, key RAM read at the end of the cycle
t           ``blk_in_valid``, block and key word registered
t+1         input tweak and whitening, round register loaded
t+2r        round r (1 to 10), stage 1
t+2r+1      round r, stage 2
t+21        round 10 stage 2 adds the last round key and the output tweak,
            output register loaded
t+22        ``blk_out_valid``
==========  =================================================================

Blocks leave in the order in which they entered. The top must obey the slot
rule. A block entering in cycle t may not share cycle parity with a block
that entered in t-2, t-4 and so on to t-18. Each parity is one slot, so a
partition has two slots and at most two blocks in flight. A block holds its
slot for 20 cycles (t+2 to t+21). The next block of the same parity can enter
in t+20, because its whitening loads the round register in t+21 while the
leaving block goes to the output register.

3.2 Key schedule
----------------

Round key i (0 to 10) consists of the words w0 to w3, where w0 is bits
127:96. Round key 0 is the cipher key and round key 10 the final round key.
The round key travels with its block through a pair of key registers, one
beside each round stage, loaded with the key word in cycle t and advanced by
one round key in each round. The four key S-boxes are shared by the two
slots, which use them in alternate cycles. Encryption whitens with round key 0
and adds round key i in round i. Decryption whitens with round key 10 and
adds round key 10-j in round j.

The forward step (FIPS-197, section 5.2) makes round key i from round key
i-1.

::

   w0(i) = w0(i-1) ^ SubWord(RotWord(w3(i-1))) ^ Rcon(i)
   w1(i) = w1(i-1) ^ w0(i)
   w2(i) = w2(i-1) ^ w1(i)
   w3(i) = w3(i-1) ^ w2(i)

The backward step makes round key i-1 from round key i by solving the same
equations in the reverse order.

::

   w3(i-1) = w3(i) ^ w2(i)
   w2(i-1) = w2(i) ^ w1(i)
   w1(i-1) = w1(i) ^ w0(i)
   w0(i-1) = w0(i) ^ SubWord(RotWord(w3(i-1))) ^ Rcon(i)

Note that w3(i-1) must be formed before the S-box, so the backward path has
one XOR more in front of the key S-box than the forward path.

3.3 Key RAM and key loading
---------------------------

One ``fakeram7_64x256`` holds one word per key ID, the cipher key in bits
127:0 and the final round key in bits 255:128. ``blk_in_key_id`` addresses it
directly in cycle t-1, and the word is registered with the block in cycle t.
The RAM's clock-to-output delay is therefore kept off the round path. The
RAM has one port, a read during a write returns the old word, and its output
is valid only in the cycle after a read.

A key is loaded from the four staging registers of the partition's register
station. The partition runs the forward schedule with its own four S-boxes,
two cycles per round key because one step in a single cycle does not fit the
clock at the slow corner, and then writes the cipher key and the final round key to the key ID's word in the
first cycle without ``blk_in_key_valid``. The slot rule allows at most two
key reads in any 20 cycles, so the write waits at most two cycles. The RAM
write comes 21 cycles after the load starts at the earliest, and the station
passes the flit on in the cycle after it. A key is
loaded only while its key ID is retired, so no block in flight uses the word
being written.

3.4 Tag bank
------------

Two ``fakeram_256x64`` are the two ways of a bank of 256 sets. The bank
accepts one operation per transfer on its tag channel and answers each
operation exactly once, four cycles later and in order. The operations are
LOOKUP, UPDATE, RELEASE, FILL and WALK, and their fields and results are
given in the Nutria-MEE Interface, section 6.3. Each operation passes the
bank pipeline in the following table.

======  =====================================================================
Cycle   Step
======  =====================================================================
c       transfer, captured in the bank input register
c+1     RAM address from the input register, both ways read
c+2     read words registered
c+3     decode, correct, compare, victim choice and modified word, then the
        response register is loaded and an UPDATE, FILL or WALK writes the
        RAM at the end of the cycle
c+4     ``tag_rsp_valid``
======  =====================================================================

An operation that writes the RAM (UPDATE, FILL, WALK) holds ``tag_req_ready``
low in the two cycles after its transfer. The next operation then reads the
RAM after the write, so updates to one word never race and the read-modify-
write needs no per-set comparison. ``tag_req_ready`` is a register output.

A LOOKUP of a write pins the way it hits until the top sends the owner
update or a release. A pin is counted per set and way, and a pinned way is
never a victim. A bank holds at most 16 pins, because the top's request
table holds 16 requests and a write leaves it only after its update or
release. A FILL chooses the first invalid way (way 0 first), else the one
unpinned way, else the way named by the bank's victim bit. The victim bit
is 0 after the bank's reset and toggles after each fill that evicts a valid
way, whichever rule chose that way. When both ways are pinned, the FILL
writes nothing, leaves the victim bit unchanged and answers with retry and
way 0.

A LOOKUP that corrects a single-bit error uses the corrected word and writes
it back through the scrub register, which holds one entry. The bank holds
``tag_req_ready`` low for one cycle and writes the word in the next cycle,
when no operation reads the RAM. The scrub is dropped when the register or
the invalidation queue below is busy (the word is corrected again on its
next read) or when an UPDATE, FILL or WALK of the same set was accepted
after the LOOKUP, because that operation writes corrected data itself. An
UPDATE, FILL or WALK writes only its own way and scrubs the other way in
the same manner. Every correction pulses the bank's ``tag_corrected``
signal.

A way whose word is uncorrectable never hits. It is written to the all-zero
word through the scrub path and sets the partition's sticky
STATUS.UNCORRECTABLE bit. When no way hits and a way was uncorrectable, the
LOOKUP answers with error, because the line's owner may have been in that
word. Note that an entry lost this way also loses the owner changes made
since its last write-back.

An invalidation that finds a correction in the scrub register replaces it,
and the correction is dropped unless it is being written in that cycle. An
invalidation that finds another invalidation held in the register, or finds
the queue in use, waits in an invalidation queue of three entries (set and
way mask) and is written after the ones ahead of it. From the cycle after
the bank finds an uncorrectable word, ``tag_req_ready`` stays low until no
invalidation is held or queued. Only the three operations already behind
the one that found it can then find further uncorrectable words, so the
queue never overflows and no invalidation is lost. An operation that reads a word
before its invalidation is written still answers with error, and a FILL
treats the word as invalid.

After its reset the bank writes the all-zero word to both ways of all 256
sets, one set per cycle, with ``tag_req_ready`` low. The macros are not
initialized at power-up, and this clear ends well inside the drain window
(Nutria-MEE Design Review, row S3).

3.5 Tag word and code
---------------------

A tag word has 64 bits, in the cache and in tag memory alike. Its 57 data
bits are listed in the following table.

============  ===============================================================
Data bits     Field
============  ===============================================================
d[5:0]        owner of line 0 (owner field f = 0)
d[11:6]       owner of line 1
d[17:12]      owner of line 2
d[23:18]      owner of line 3
d[52:24]      tag
d[53]         valid
d[54]         dirty
d[56:55]      reserved, written as 0
============  ===============================================================

The code is an extended Hamming code, built as in Satellite On-Board
Encryption, Appendix A, with check bits at the power-of-two positions and an
overall parity bit. Word bit j (1 to 63) is Hamming position j, and the data
bits fill the positions that are not powers of two in ascending order, as in
the following table.

==================  =========================================================
Word bits           Content
==================  =========================================================
0                   overall parity, the XOR of word bits 63:1
1, 2, 4, 8, 16, 32  check bit k at position 2^k, the XOR of the data bits
                    at every position j with bit k of j set
3                   d[0]
7:5                 d[3:1]
15:9                d[10:4]
31:17               d[25:11]
63:33               d[56:26]
==================  =========================================================

The all-zero word is a valid codeword, with all four lines unowned and the
entry invalid. For example, owners 1, 2, 3 and 4, tag 0x0ABC_DEF1, valid and
clean give the data 0x002A_BCDE_F110_3081 and the word
0x155E_6F78_440C_100B. The decoder forms the syndrome S, the XOR of all
positions j whose bit is set, and the parity P of all 64 bits. The outcomes
are given in the following table.

=========  ======  ==========================================================
S          P       Result
=========  ======  ==========================================================
0          0       correct
any        1       single error at position S (the parity bit when S is 0),
                   corrected
not 0      0       uncorrectable
=========  ======  ==========================================================

In a fetched word only the owners and the code matter. The engine fills the
tag from the address, sets valid and sets dirty by the fill rule of section
5.3. An all-zero memory word therefore means four unowned lines.

3.6 Register station
--------------------

Each partition has one station on the inner register ring. It holds the
STATUS register, the KEY_LOAD command and the four KEY_WORD staging
registers. A KEY_LOAD holds its flit in the station until the key RAM write
is done. The registers are given in the Nutria-MEE Interface, section 5.3.

The STATUS bits of the two revisions are listed in the following table. A
STATUS write clears each bit written as 1, and a pulse in the cycle of the
write sets its bit again.

=====  ==============  ======================  ==============================
Bit    Name            A0                      A1
=====  ==============  ======================  ==============================
0      UNCORRECTABLE   sticky, set by the      as A0
                       bank's uncorrectable
                       pulse
1      CORRECTED       reads 0, writes are     sticky, set by
                       ignored                 ``tag_corrected``
31:2   reserved        0                       0
=====  ==============  ======================  ==============================

4 Top
=====

4.1 Request flow
----------------

An accepted request enters the request table, which keeps 16 requests in
acceptance order until they have issued. Tag operations for all banks leave
through one issue point, at most one every two cycles, and lookups leave in
acceptance order. A request whose key ID is not active at acceptance makes
no lookup and no memory access and completes with ``fab_rsp_error``.

A request to the line of an older write whose UPDATE or RELEASE has not yet
left sends its lookup all the same, and its owner comes from that write. In
the cycle after the write issues, the owner that its update leaves (its key
ID, or the owner it found when it sends RELEASE) replaces the bank's owner
in every younger request to the line whose lookup has left. A younger
request that has not sent its lookup by then reads the bank after the
update, because the issue point takes owner updates ahead of lookups. A
write also waits at the memory issue until the older write's update has
left, so that owner updates to one line leave in acceptance order. Each
request therefore sees the owner left by the writes before it (Nutria-MEE
Design Review, rows R3, T12 and T13).

A write waits in the intake register until a group of partitions and a
line-buffer entry are free and at most 32 reads accepted before it are still
open, and is then dispatched for encryption. A read is open from its
acceptance until its beat on ``mc_rsp`` is taken, or until it passes the
memory issue without an access. The fabric port takes no request while a
write waits in the intake, so every open read is older than that write and
can find room in the read queue before the write issues. The write therefore
never holds a line-buffer entry while an older read waits for room, which
would leave the beats that make room without a line. Its ciphertext waits in
the line buffer until its lookup has hit and all older requests have issued.
It then issues on ``mc_req``, sends UPDATE to its home bank when the owner
differs from its key ID or RELEASE when it is the same, and completes. A
write completes once its request is in the ``mc_req`` output register, which
can be before the controller takes it.

A read issues on ``mc_req`` in acceptance order once its lookup has hit with
the owner equal to its key ID and the read queue has room. Its key ID and
line address enter the read queue in the next cycle and stay there until its
beat arrives on ``mc_rsp``. A read whose key ID is not the owner makes no
memory access and completes with ``fab_rsp_poison`` and all-zero data.
Returned ciphertext has no buffer of its own. The oldest issued read is
armed for a group with free slots and a free line-buffer entry, and
``mc_rsp_ready`` is high only in the cycles in which it is armed, so a beat
is dispatched in the cycle after its transfer. A read that answers next,
while the response register is empty, is armed without a line, because its
plaintext goes straight to the response register. Such a read can always
start, so writes holding every line cannot lock out the read data that a
controller waits to return. A line-buffer entry is reserved as the blocks
enter the partitions, because a partition's output has no ready, and the
plaintext leaves on ``fab_rsp`` in acceptance order.

A request leaves the request table once the memory issue and the lookup
order have passed it, a write has sent its UPDATE or RELEASE, and no
discarded lookup of it is in flight. Its write, poison and error bits then
wait in the response queue, which keeps 32 responses in acceptance order. A
read therefore waits for the controller outside the table, and the table
holds only requests that have not issued or whose owner update is still to
leave.

The storage that carries these lines is listed in the following table.

================  =======  ===============================  ==================
Storage           Size     Contents                         Held from, to
================  =======  ===============================  ==================
Request table     16       every accepted request           acceptance, issue
                                                            or owner update
Response queue    32       write, poison and error bits     leaving the table,
                                                            response
Read queue        32       key ID and line address of       ``mc_req`` issue,
                           issued reads                     ``mc_rsp`` beat
Intake register   1 line   write plaintext                  acceptance,
                                                            dispatch
Line buffer       5 lines  write ciphertext and read        dispatch, port
                           plaintext, shared
Response          1 line   the response at ``fab_rsp``      line buffer or
register                                                    merge, transfer
================  =======  ===============================  ==================

The sizes of the line buffer and of the two queues are derived in section
8.2. The line buffer has a read port for each direction, so that a write
can issue and a read can answer in the same cycle. The write port reads the
oldest waiting write's ciphertext, and the read port the oldest waiting
read's plaintext, each only once that line has arrived and zero otherwise.
Each port is selected by its queue head alone, because its select reaches
512 bits along the spine; the issue and response decisions reach only the
valid bits.

4.2 Tag hit
-----------

A read whose tag word is cached and owned by its key ID reaches ``mc_req``
eight cycles after its acceptance, as in the following table. Every request
first lands in a register beside the north pins, since the pins lie a
partition row away from the spine. On an idle engine the lookup then leaves
straight from that register. The bound is 8 cycles.

======  =====================================================================
Cycle   Step
======  =====================================================================
0       ``fab_req`` transfer, request registered beside the pins
1       request table entry written, lookup registered at the issue point
2       ``tag_req`` transfer at the home bank (bank cycle c)
3       both ways read
4       read words registered
5       decode, correct and compare, response registered
6       ``tag_rsp_valid``, result registered in the spine
7       owner check, memory request registered
8       ``mc_req_valid``
======  =====================================================================

4.3 Write
---------

A write is encrypted in parallel with its lookup, as in the following table.
The lookup has resolved by cycle 6, so the encryption sets the earliest
issue cycle.

========  ===================================================================
Cycle     Step
========  ===================================================================
0         ``fab_req`` transfer, plaintext registered in the intake register
1         request registered beside the pins reaches the spine, group
          chosen
2         key ID sent to the group, key RAM read
3         blocks dispatched from the intake register, line-buffer entry
          reserved
4         tweak and whitening
5 to 24   ten rounds of two cycles
25        ``blk_out_valid``, ciphertext into the line buffer and, for the
          write at the head, into the memory request register
26        ``mc_req_valid`` at the earliest
========  ===================================================================

4.4 Read decryption
-------------------

A read's decryption is counted from its ``mc_rsp`` transfer, as in the
following table.

========  ===================================================================
Cycle     Step
========  ===================================================================
0         ``mc_rsp`` transfer, ciphertext registered; the key ID of the
          oldest issued read is at the group set aside for it, key RAM read
1         blocks dispatched and registered with the key word, line-buffer
          entry reserved
2         tweak and whitening
3 to 22   ten rounds, the last adding the output tweak
23        ``blk_out_valid``, merge into the line buffer and the response
          register
24        ``fab_rsp_valid``
========  ===================================================================

The read at the head of the queue is armed for one group while
``mc_rsp_ready`` is high, and that group reads its key in every cycle in
which the read is armed, whether a beat arrives or not. The key RAM read
therefore never waits on ``mc_rsp_valid``, which only decides whether blocks
follow in the next cycle. A key load waits for a cycle without a key read, at
most until the armed read's beat arrives, and the cycle after each beat has
no armed read. The merge selects and the line-buffer write enables of cycle
23 come from the dispatch history, which marks each group's blocks 22 cycles
after they enter, and not from ``blk_out_valid``. A read that finds no group set aside waits
at the controller until it is armed, which adds up to two cycles. The
worst case without contention is therefore 26 cycles against the bound of
27. The bound allows two cycles per round and no more, since three would
take 34 cycles.

4.5 Tag misses
--------------

The top keeps one outstanding miss (Nutria-MEE Design Review, row S1). When a
lookup misses, the following steps are taken:

1. Each younger request whose lookup was already sent is squashed. Its
   result is discarded, a write whose lookup pinned a way sends RELEASE, and
   its lookup is sent again later.
2. The group's tag word is fetched on ``tf_req``.
3. The fetched word is decoded beside the south pins, and its owner fields
   take a cycle of their own to cross the partition row to the spine. An
   uncorrectable word is not filled, the missing request completes with
   ``fab_rsp_error``, and the top counts the word in FETCH_ERRORS.
4. Owner fields that name a retired key ID are replaced by 0 (section
   5.3), and FILL is sent to the home bank.
5. While both ways of the set are pinned, the FILL is retried. Only writes
   older than the missing request can hold pins after step 1, and they
   complete without waiting for it, so the retry ends.
6. A dirty victim is written back on ``tf_req``.
7. Lookups restart with the missing request.

Responses keep acceptance order throughout. Note that a group whose tag word
is uncorrectable in memory stays inaccessible, because each request to it
fetches the word again and completes with the error bit.

4.6 Steering and merge
----------------------

Block i of a line goes to partition i (group 0) or partition i+4 (group 1).
A line goes to the group whose four partitions can all take it in that cycle
under the slot rule, alternating when both can. Dispatch and merge are
therefore 2:1 selections inside one column of the floorplan, and block data
never travels along the spine.

4.7 Register ring
-----------------

The ring node sits at the west end of the spine on ``ring_clk``. It forwards
flits on ``ring_in`` and ``ring_out``, takes the requests addressed to this
engine by their hop count, and crosses them to ``clk`` through an
asynchronous FIFO of four 64-bit entries with Gray-coded pointers. A second
FIFO carries the responses back. Ring requests are single flits and the ring
protocol allows at most four outstanding requests per engine, so neither
FIFO can overflow.

The ring master on ``clk`` performs the request on the top registers or
sends it around the inner ring. The inner ring runs from the master through
partitions 0 to 3 of the lower row west to east, then partitions 7 to 4 of
the upper row east to west, and back to the master. Each station registers
the flit. The master has one flit in the inner ring at a time.

5 Keys
======

5.1 Key states
--------------

Each of the 64 key IDs is retired, active or retiring, and all key IDs are
retired after a core reset. The ring commands act on the states as in the
following table.

=========  ===============  ===========  ==============  ====================
State      Requests         KEY_LOAD     ACTIVATE        RETIRE
=========  ===============  ===========  ==============  ====================
retired    error            loads key    becomes active  becomes retiring
active     served           refused      refused         becomes retiring
retiring   error            refused      refused         refused
=========  ===============  ===========  ==============  ====================

ACTIVATE and RETIRE are also refused while a retirement is running, that is
while RETIRE.busy is set. A refused command answers with the ring error bit
and changes nothing.

5.2 Retirement
--------------

A RETIRE of key ID k makes k retiring at once. The engine then takes the
following steps:

1. Lookups stop for all requests accepted after the RETIRE. Those requests
   wait in the request table until the walk ends, including those that need
   no lookup, and ``fab_req_ready`` falls when the table is full.
2. The walk waits until all requests accepted before the RETIRE have
   responded on ``fab_rsp``.
3. The walk sends one WALK for each of the 256 sets and two ways of all
   eight banks. Each valid entry with an owner field equal to k gets those
   fields set to 0, is written back on ``tf_req`` if it is dirty (with dirty
   clear and valid set), and is then invalidated.
4. After the last write-back has transferred on ``tf_req``, k becomes
   retired and RETIRE.busy clears.

Because of steps 1 and 2, no entry is pinned during the walk, and no write
older than the RETIRE can insert k again after the walk has passed its set
(Nutria-MEE Design Review, row S2). The 4,096 WALK operations leave the issue
point with at most two in flight, about one every 3.5 cycles, so a
retirement takes about 14,400 cycles plus the time of its write-backs. Afterwards each line that named k is unowned, in tag
memory or through the fill rule when it is next fetched, until k is activated
again. A read by key ID 0 returns such a line decrypted with key ID 0's key.

5.3 Fill rule and software rule
-------------------------------

When a fetched word is filled, each owner field that names a retired key
ID is replaced by 0, and the entry is marked dirty when a field was
replaced, so that tag memory loses the stale owner at eviction. A field of 0
is never replaced and never makes the entry dirty. A retiring key ID stays
the owner until its walk removes it, because the fills before the walk
serve requests accepted before the RETIRE. This
rule holds in both revisions. Under the A1 write rule it is what lets a line
change owner after its key ID is retired (Nutria-MEE Design Review, row S4).

Lines of a retired key ID that were not dirty in the cache during the walk
still name it in tag memory until they are next filled. Software must
therefore activate a key ID again only after it has accessed all lines that
the key ID owned. The engine does not check this rule.

6 Resets
========

6.1 Reset structure
-------------------

``rst_n`` and ``ring_rst_n`` each pass a two-flop synchronizer in their own
domain, giving the core reset C on ``clk`` and the ring reset R on
``ring_clk``. C reaches the partitions through three register stages. The
two sides of the ring crossing are reset as follows:

* The ring side of both FIFOs is reset by R or by ``core_down``. That signal
  is a register set by C and held through the drain window, synchronized to
  ``ring_clk``.
* The ring master is reset by C or by R synchronized to ``clk``, and the
  core side of both FIFOs two cycles after the master. The ring side
  therefore sees ``core_down`` no later than the core pointers return to
  zero.

Either reset therefore clears the crossing on both sides (Nutria-MEE Design
Review, row S5). The master takes no request during C and the drain window.
The stations are reset by C alone, so a flit that the master sent into the
inner ring before a ring reset still completes in its station and may be
held there by a key load. The master takes no request until that flit has
come back, and drops it on its return. Only C clears this wait.

6.2 Minimum reset lengths
-------------------------

Both clocks must run during either reset. A synchronized reset starts two or
three cycles after its pin falls and ends two or three cycles after it
rises, so it can be one cycle shorter than the pin.

C reaches the partitions three cycles after the top, through two stages at
the top and one register at each partition's pin, and it must last at
least four cycles so that the top and all partitions are in reset
together. The crossing takes longer, as in the following table, counted
from the first cycle of C.

==============================================  =============================
Step                                            Worst case
==============================================  =============================
C through the register and the two ring flops   1 clk and 3 ring_clk
                                                periods, 15.9 ns
``core_down`` resets the ring side              1 ring_clk period, 5.0 ns
reset pointers through the core synchronizers   3 clk periods, 2.7 ns
Crossing clear                                  23.6 ns, 26 clk cycles
==============================================  =============================

The drain window holds ``core_down`` and keeps the master idle for 2,048
cycles after C, so C itself need not cover this path. ``rst_n`` must be low
for at least 16 ``clk`` cycles, which leaves C at least 15 cycles and the
top and the partitions at least 12 cycles in reset together.

R must last until the core side has been reset and its zero pointers have
reached the ring side, as in the following table, counted from the first
``ring_clk`` edge of R.

===============================================  ============================
Step                                             Worst case
===============================================  ============================
Core side reset, two flops and two-stage delay   6 clk periods, 5.5 ns
Zero core pointers into the first ring flop      second ring_clk edge, as the
                                                 first can fall within the
                                                 change
Zero core pointers out of the second ring flop   third ring_clk edge
R must last                                      3 ring_clk periods
===============================================  ============================

``ring_rst_n`` must therefore be low for at least 4 ``ring_clk`` cycles. The
core side stays reset for about as long as R, far longer than the 3 ``clk``
cycles that the ring side's zero pointers need to cross.

6.3 Drain window
----------------

The drain window is the 2,048 ``clk`` cycles that follow the last cycle of
C. The memory controller answers each read and tag fetch within 2,048
cycles, so each beat that arrives on ``mc_rsp`` or ``tf_rsp`` in the window
answers a request issued before the reset. During C the input readies are
low. During the window ``mc_rsp_ready`` and ``tf_rsp_ready`` are high and
all beats are discarded, while ``fab_req_ready`` stays low. The partitions
leave reset three cycles after C ends and clear their tag banks in the next
256 cycles, both inside the window.

6.4 Each domain alone and together
----------------------------------

No port accepts a transfer while the logic behind it is in reset, and all
input readies are low during its domain's reset (Nutria-MEE Design Review, row
S6). The effect of each reset is summarized in the following table.

=============  ==================================  ============================
Reset          Core domain                         Ring node
=============  ==================================  ============================
Core alone     requests in flight are lost, the    answers this engine's
               cache is cleared, all key IDs are   requests with error while
               retired, then the drain window      ``core_down`` is set, and
                                                   when it rises answers the
                                                   forwarded, unanswered
                                                   requests with error
Ring alone     fabric traffic and a running        reset, ring ports idle,
               retirement go on, responses owed    responses owed to earlier
               to earlier ring requests are        requests lost
               dropped
Both           as for the core alone               as for the ring alone, then
                                                   error answers until
                                                   ``core_down`` ends
=============  ==================================  ============================

The port-level behaviour, including the first access after each reset, is
given in the Nutria-MEE Interface, section 4.

7 Partition count
=================

The partition count is a parameter of 6 to 8, set at 8 and built only at 8.
The counts 6 and 7 are neither built nor tested, and would change the design
as follows:

* The home bank becomes addr[10:8] modulo the count. A 29-bit tag cannot then
  name every group, so reserved bit d[55] becomes a 30th tag bit that
  records whether addr[10:8] reached the count.
* Block i of line k goes to partition (4k + i) modulo the count, a rotation
  over all partitions in place of the two groups.
* The required rate becomes one line per 8 cycles for 6 partitions. With
  two slots of 20 cycles per partition, 6 partitions give 6.7 cycles per
  line and 7 give 5.7.
* The floorplan, the inner ring order and the ID register change.

8 Budgets
=========

8.1 Latency
-----------

The latency figures are measured at the ports on an otherwise idle engine,
as in the following table.

=================  ===========================================  =====  ======
Figure             From, to                                     Value  Bound
=================  ===========================================  =====  ======
tag_hit_cycles     read accepted, first cycle of                8      8
                   ``mc_req_valid``
decrypt_cycles     ``mc_rsp`` transfer, first cycle of          24     27
                   ``fab_rsp_valid``, at most 26 without
                   contention
write issue        write accepted, ``mc_req_valid``             26     none
=================  ===========================================  =====  ======

A read accepted in the cycle after another read finds the lookup path busy
with the older read's check. That counts as contention, and its tag hit
takes up to 10 cycles. With one idle cycle between two reads, each takes 8.

8.2 Throughput
--------------

The required rate is one line per 6.0 cycles and the design rate is 5.0,
with tag hits and a controller that never stalls. Every request counts as a
line, including those answered with poison or error. The rate is set by the
round slots. Eight partitions have 16 slots, each taking one block per 20
cycles, which gives 0.8 blocks or 0.2 lines per cycle.

A line holds its line-buffer entry from its block cycle until its data
leaves for the port, 24 cycles for a write whose older reads have issued by
then and 23 for a read. A stream of one kind therefore needs five entries to
keep up with the slots, and with four it would run at 6.0 cycles per line.
The line buffer has five lines shared by both kinds. A read that answers
next, with an empty response register, needs no line (section 4.1), so a
controller that holds back its requests while read data waits cannot lock
the engine. The limits are listed in the following table.

=================================  ================================  =========
Resource                           Capacity                          Cycles
                                                                     per line
=================================  ================================  =========
Round slots                        16 slots, 20 cycles per block     5.0
Line buffer, one kind              5 lines, 24 cycles each           4.8
Home bank, every line in one bank  LOOKUP 1 cycle, UPDATE 3 cycles   4.0
Tag issue point                    one every two cycles, two per     4.0
                                   write
Port registers                     one transfer every two cycles     2.0
Read queue, reads alone            32 reads, L + 2 cycles each       (L+2)/32
Read queue, runs of 33 reads and   one run per about L + 70 cycles   (L+70)/38
5 writes
Request table and response         48 requests, about L + 32         (L+32)/48
queue, any mix                     cycles each
=================================  ================================  =========

L is the controller's latency from the ``mc_req`` transfer to the
``mc_rsp`` transfer. A read holds its read-queue entry from its issue until
its beat is taken. Reads issue up to one every two cycles, while the slots
take one beat every five, so a run of reads fills the read queue at any L
and the queue then holds the backlog. A write stays in the intake register
until every open read older than it fits in the read queue (section 4.1).
Without that rule a write could take a line-buffer entry and then wait
behind a read that waits for room, and reads would finish one per 25 cycles
on the last free entry.

Reads alone are limited by the read queue to (L + 2)/32 cycles per line,
which reaches 6.0 at L = 190. The worst case is a run of just over 32 reads
followed by writes. The writes wait for the beat of the run's first read,
and the reads of the next run, which follow them on ``mc_req``, then wait
for their encryption. A run of 33 reads and 5 writes therefore repeats about
every L + 70 cycles. Responses leave in acceptance order, so every request
also holds a table entry or a response-queue slot from its acceptance to its
response, about L + 32 cycles. A request waits in the table while the
response queue is full, so the two add up to 48 requests.

The measured rates are given in the following table (run
``workload-latency-2``), against 6.0 required. Runs are the bench's ``mix``
runs with 20 to 48 reads followed by 4 to 8 writes, random mixes are 85 to
95% reads with bench seeds 1 to 3, and the workload column is the worst of
its five mixes at bench seeds 1 and 2. They were measured with one shared
line buffer port, before each direction had its own. The split removes the
cycles in which a read waited for a write at the port, and the bench's
workload run went from 5.381 to 5.318 cycles per line at L = 30; the sweep
has not been run again.

=======  ===============  ===============  ===============
L        Runs of reads    Random mixes     Workload
         and writes
=======  ===============  ===============  ===============
10       5.431            5.118            5.417
30       5.431            5.171            5.448
60       5.431            5.118            5.372
100      5.431            5.118            5.439
150      5.551            5.186            5.377
160      6.053            5.359            5.534
170      6.330            5.556            5.413
180      6.606            5.801            5.682
190      6.882            6.070            5.996
=======  ===============  ===============  ===============

Two address patterns are phases of the workload run: a write followed by a
read of its line gives 5.074 to 5.118 cycles per line at L = 10 to 150, and
writes to one line back to back give 5.000 (run ``throughput-patterns-3``).
The required rate therefore holds up to a controller latency of 150 cycles
for every pattern measured. The first misses, at 160 cycles, are runs of 33
reads. An LPDDR5X controller at 1.1 GHz typically answers in 60 to 120
cycles (Nutria-MEE Design Review, rows T1, T9 and T10).

9 Floorplan
===========

9.1 Partition
-------------

The partition outline follows from its area at 52% utilization (cells and
macros over the core) and an aspect ratio of 1:1.5, as in the following
table. The cell area is an estimate at an average of 0.13 um\ :sup:`2` per
cell, and the macro figures come from the abstract views of the fakeram
models.

=============================  ==============  =========
Item                           Size            Area
=============================  ==============  =========
``fakeram_256x64``, two        16.72 x 42.0    1,404.5
``fakeram7_64x256``, one       33.25 x 46.8    1,556.1
Cells, 26,000 (estimate)                       3,380
Total                                          6,340.6
Outline at 52%, 1:1.5          90 x 135        12,150
=============================  ==============  =========

Sizes are in um and areas in um\ :sup:`2`. Synthesized figures: see the
README's results table.

The interface pins lie on the north edge, which faces the spine. The key RAM
sits in the south-west corner, mirrored so that its pins face east into the
round unit. The two tag RAMs stand one above the other on the east edge,
unmirrored, with their pins facing west into the tag logic. The round unit
fills the middle, and the port registers lie along the north edge. Signals
and supply use M1 to M5.

9.2 Top
-------

The die is about 400 by 360 um. Partitions 0 to 3 form the lower row and 4
to 7 the upper row, with partition i+4 directly above partition i. The upper
row is mirrored about the x axis, so that each partition faces the spine. The
channels between neighbouring partitions are 10 um, within the limit of
12 um. The spine, 80 um high, runs between the rows and holds the top logic.
It is the top's logic region and not a channel, because the monitor
keep-out cannot fit in a channel of 12 um. Thin rows along the north and
south edges hold the port buffers, a row of spare groups, and the port
registers that placement draws to the pins (``top-place-10`` placed the tag
fetch port's registers there). The ring node, the clock and
the scan ports sit at the west end of the spine. The die size follows from
the following table.

==================================================  =========================
Direction                                           Length
==================================================  =========================
Width, 4 partitions, 3 channels, 5 um each side     360 + 30 + 10 = 400 um
Height, 2 partitions, spine, 5 um edge rows         270 + 80 + 10 = 360 um
==================================================  =========================

The spine has 30,400 um\ :sup:`2` outside the keep-out and its halo. The nine
lines of storage in section 4.1 hold 4,608 flops, and the read and response
queues 1,632 more (32 entries of 48 bits and 32 of 3 bits), 6,240 in all.
The synthesized top of the frozen RTL has 36,940 cells (32,648 without
buffers and ties, against the plan of 24,000 and the ceiling of 36,000) and
5,619 um\ :sup:`2` of cell area, with 10,283 flops (run ``top-synth-10``).
The owner passing of section 4.1 adds 44 flops, and the top then has 36,401
cells and 5,609 um\ :sup:`2` (run ``top-synth-14``).
The spine is about 18% used before placement.

The top's cells are placed at a target density of 0.40, against 0.62 in the
partitions, so that they spread along the whole spine. The port registers
stand in the edge strips beside their pins, in twelve rows per strip: every
register that takes a fabric, memory or tag-fetch input straight from its
pin, and every register that drives such an output directly or through one
inverter. The fabric registers are in the north strip, and the memory and
tag-fetch registers in the south strip. They are fixed during global
placement, and the logic between them and the spine is placed around them.

Column i of the floorplan carries fabric bits 128i to 128i+127 from the north
edge and memory bits from the south edge across the partitions on M6 and M7.
Each column takes 256 data bits over a partition 90 um wide, against about
1,400 M7 tracks.

9.3 Monitor keep-out
--------------------

The chip's process and thermal monitor, 30 by 30 um, is centred at 35% of
the width and half the height, at (140.3, 181.4) um. The block places no
cells and no M1 to M5 inside it or its 5 um halo, which spans x from 120.3
to 160.3 um and y from 161.4 to 201.4 um. The halo lies inside the spine
over column 1, with 20.5 um of spine below it and 18.9 um above. Routes across it use M6 and M7.
The placement blockage reaches 0.54 um further on every side, so that no
cell pin stands against the routing obstruction.

The pins of partitions 1 and 5 that lie under the halo leave through the
strips above and below it. With a spine of 60 um and strips of 10 um, the
top's global routing overflowed there on 9,832 GCell edges, 9,233 of them
on M6 (run ``top-global-route-1``), so the spine was raised to 80 um.

9.4 Pins
--------

The pin counts per edge are given in the following table.

=========  ======  ======  =================================================
Level      Edge    Pins    Ports
=========  ======  ======  =================================================
Top        north   1,086   ``fab_req_*``, ``fab_rsp_*``
Top        south   1,244   ``mc_req_*``, ``mc_rsp_*``, ``tf_req_*``,
                           ``tf_rsp_*``
Top        west    227     clocks, resets, scan, ``ring_in_*``,
                           ``ring_out_*``
Partition  north   609     every port
=========  ======  ======  =================================================

The partition's 609 pins on a 90 um edge leave about three M5 tracks per
pin.

9.5 Power grid
--------------

The partitions have M1 and M2 rails and M5 straps, and the straps are their
supply pins. The top adds M6 and M7 straps over the whole die and joins the
partitions' M5 straps from M6. A wide M6 pair (0.864 um for each net)
crosses each partition row on the partitions' middle line, where the static
drop analysis takes a partition's current from its M5 pins (about 3 mA for
each of its 16 VDD straps at TT). The static IR drop budget of 3% per rail is
split into 1.5% for each level, because the drops of the two levels add. The
macros are assumed at 5 mW per ``fakeram_256x64`` and 4 mW per
``fakeram7_64x256`` (estimates), 14 mW per partition.

9.6 Clock tree
--------------

``clk`` enters at the west end of the spine. A trunk runs along the spine
below the monitor keep-out, as an H of buffers from the west end to a low
tap in the middle of each column, and each low tap drives a high tap near
the spine's upper edge. Column 1 takes its taps past the keep-out's east
edge. A tap drives the clock pin of its partition and the heads of its
column's regions: the strip beyond the partition and its half of the spine,
with the clock gates of a region on a head of their own. The regions' trees
are grown from their heads with leaf clusters of at most 20 um, and the
heads are delayed so that every region sees the clock at the same mean at
SS. The partition pins lead the top's registers by each partition's own
insertion delay, so that the partitions' registers see the clock at the
same time as the top's. ``ring_clk`` clocks only the ring node and the ring
side of the crossing.

10 Test and late changes
========================

10.1 Scan
---------

All flops are on scan chains except the first flop of each synchronizer.
Each partition chain also passes two plain registers of the top, after its
``scan_in`` pin and before its ``scan_out`` pin, which are extra shift
cycles rather than scan flops.
Chains hold at most 1,000 flops and never mix clocks. The chains are listed
in the following table.

=============  =====  ===========  ==========================================
Chains         Count  Scan bits    Flops (estimate)
=============  =====  ===========  ==========================================
Partition p    4      4p to 4p+3   about 2,200 per partition, 550 per chain
Top core       12     32 to 43     about 9,600, 800 per chain
Top ring       1      44           about 400
=============  =====  ===========  ==========================================

The top's core chains keep about 20% margin, most of their flops being the
line storage and the read queue. The chains are stitched by the flow.

10.2 Spare cells
----------------

Spare cells take 3% of the cell area in each partition and in the top. They
stand in groups on a 25 um grid, with three rows in the spine that pass
through the strips above and below the monitor, so that each flop is within
25 um of a group in a straight line. Each group holds scan flops, clocked
and on a chain from the start, and tied NAND, NOR, AND-OR-invert, XOR,
multiplexer, inverter and buffer cells.

10.3 Revision A1
----------------

Revision A1 is a metal-only change of A0. Each change stays under 30 gates,
uses only A0's spare cells, and matches A0 below M1 by layout XOR. A1 makes
two changes:

* The write rule. A write whose key ID differs from a nonzero owner is
  dropped. It makes no memory access, its owner update becomes a RELEASE,
  and it completes with ``fab_rsp_error``.
* A sticky corrected-tag-error bit in STATUS bit 1 of each partition, set by
  the bank's correction pulse and cleared by writing 1 (section 3.6).

The RTL of both revisions is one set of files, and the define
``MEE_REVISION_A1`` selects A1. The write rule acts at the write issue on
``write_owner`` and ``write_release``. A nonzero owner that differs from the
key ID selects RELEASE, keeps ``mc_req_valid`` low and sets the entry's
error bit, which the response copies to ``fab_rsp_error``. The owner that
such a write passes on to younger requests on its line (section 4.1) is the
owner it found, so a later write by a third key ID is judged against that
owner. A0 keeps the nets that A1 reaches, listed in the following table,
with a keep attribute so that they survive synthesis.

=========  =========================  =======================================
Level      Net                        Function in A0
=========  =========================  =======================================
Top        ``write_owner[5:0]``       owner of the line at the write issue
Top        ``write_release``          1 selects RELEASE in place of UPDATE
Partition  ``status_write``           STATUS write strobe
Partition  ``status_reserved_bit``    read path of STATUS bit 1, 0 in A0
Partition  ``tag_corrected``          bank correction pulse
=========  =========================  =======================================

In A0 ``status_reserved_bit`` is driven by a tie cell of its own
(``u_status_tie``, a module kept in synthesis), and its only load is the
station's read-path gate. A plain constant would share the scan outputs'
tie, and after the floorplan removes the synthesis buffers no net would
keep the name. The A1 change can therefore find its pins by the net's name
(``findNet status_reserved_bit`` on the database), move the net from the tie
to a spare flop, and take the set and clear logic from spare gates. In the A1 RTL
(``MEE_REVISION_A1``) that logic is one flop, an AO21, an AOI21 and an
inverter. The synthesized A1 partition has 25 cells more than A0 (runs
``partition-synth-a1-1`` and ``partition-synth-4``), the rest of the
difference being remapping by ABC.

11 Verification
===============

The tag protocol is model-checked in Murphi, in one model of the messages
(``tag_protocol``) and one of the bank's read-modify-write pipeline cycle by
cycle (``tag_pipeline``). Their findings are kept in the Nutria-MEE Design
Review. The top-level testbench checks the ports against a reference model
written from this specification. Its runs are listed in the following
table.

===============  ============================================================
Run              Purpose
===============  ============================================================
workload         sustained traffic over read/write mixes, figures and activity
misses           misses, fills, evictions and write-backs
tag_errors       single-bit and double-bit errors in cached and fetched words,
                 bursts of uncorrectable words, and STATUS bits set, held,
                 cleared, and set again by an error in the cycle of the clear
keys             key loading, activation and retirement under traffic
ordering         requests that meet on one line, group or set
backpressure     every ready held low, all slots busy when read data returns
ring             back-to-back ring flits, forwarding and errors
core_reset       core reset in mid-traffic and the first access after it
ring_reset       ring reset in mid-traffic and the first access after it
ring_reset_flit  ring reset while a broadcast KEY_LOAD waits in a station
                 behind a read armed for its beat, then a register read or a
                 KEY_LOAD in the first ring cycle after it
reset_sweep      both resets at their minimum length, alone and together, from
                 a random state and in each cycle of a crossing transfer
random           random traffic, commands and resets
===============  ============================================================

The workload run prints ``FIGURE cycles_per_line``, ``FIGURE partitions``,
``FIGURE tag_hit_cycles`` and ``FIGURE decrypt_cycles``.

The partition level is tested where it stands, by the top-level bench,
which drives all eight copies; its sign-off runs name ``u_partition_0`` as
the instance whose activity gives the partition's power. The top sends a
bank one operation every two cycles at most, so at most one invalidation
waits in a bank's queue. A small bench of the partition's own tag port
(``mee_partition_tb``), which sign-off runs beside the top-level bench,
therefore sends LOOKUPs back to back to fill all three entries.
Unit benches of the round unit, the tag bank and the ring node check those
units alone, with the FIPS-197 known answers (Appendix C.1) and random
operations against their own models. A four-state simulation of the top in
Icarus checks that no valid or ready output is unknown after reset.
