.. ===========================================================================
.. interface.rst          Nutria-MEE ports, registers and ordering
.. ===========================================================================

####################
Nutria-MEE Interface
####################

1 Top-level ports
=================

The top level, ``nutria_mee``, takes line requests from the fabric on its
north edge, sends ciphertext and tag words to the memory controller on its
south edge, and is programmed over the chip's register ring on its west edge.
All ports are synchronous to ``clk`` except the ``ring_*`` ports, which are
synchronous to ``ring_clk``, and the two reset pins, which may change at any
time.

1.1 Handshake
-------------

A channel with a ready transfers in a cycle in which valid and ready are
both high. Valid must not depend combinationally on ready. A source holds
valid and its payload stable until the transfer. The only exception is a
reset, which can end a valid without a transfer (section 4).

The engine's output registers on ``fab_rsp``, ``mc_req`` and ``tf_req`` take
a new transfer only when empty, so that the ready pins drive only their valid
bits. Each of these valid outputs is therefore low for at least one cycle
after a transfer, and each port carries at most one transfer every two
cycles. While ``fab_rsp_valid`` or ``mc_req_valid`` is low, the payload of
that port can change from cycle to cycle and carries no meaning. The
payload of ``mc_req`` then holds zero or the ciphertext of a write whose key
ID was active, never plaintext, and a read there carries all-zero data. In
A1 that includes the ciphertext of a write that the write rule drops. The payload of ``fab_rsp`` then holds no
plaintext other than that of the response just transferred or of the next
one. During C the payload can still hold the plaintext of a response that C
lost. In the drain window it is zero. The clock gates of these payloads, and of the tag request fields, open
in every cycle in which their register is empty, so about 1,390 flops are
clocked in every idle cycle. That keeps the issue decisions off the gate
enables. ``fab_req_ready`` is low in at least the two cycles that follow a
write transfer, while the write's plaintext waits in the intake register
(section 3.1).

1.2 Fabric
----------

The fabric ports lie on the north edge and are listed in the following
table.

===================  =====  =====  ==========================================
Port                 Dir    Width  Description
===================  =====  =====  ==========================================
``fab_req_valid``    in     1      request valid
``fab_req_ready``    out    1      request accepted when high with valid
``fab_req_addr``     in     48     byte address, bits 5:0 ignored
``fab_req_key_id``   in     6      key ID of the access
``fab_req_write``    in     1      1 for a write, 0 for a read
``fab_req_data``     in     512    write plaintext, ignored for reads
``fab_rsp_valid``    out    1      response valid
``fab_rsp_ready``    in     1      response taken when high with valid
``fab_rsp_write``    out    1      copy of the request's write bit
``fab_rsp_data``     out    512    read plaintext, otherwise zero
``fab_rsp_poison``   out    1      read whose key ID does not own the line
``fab_rsp_error``    out    1      request refused
===================  =====  =====  ==========================================

1.3 Memory controller
---------------------

The memory data ports lie on the south edge and are listed in the following
table.

==================  =====  =====  ===========================================
Port                Dir    Width  Description
==================  =====  =====  ===========================================
``mc_req_valid``    out    1      request valid
``mc_req_ready``    in     1      request taken when high with valid
``mc_req_write``    out    1      1 for a write, 0 for a read
``mc_req_addr``     out    42     line address, ``fab_req_addr[47:6]``
``mc_req_data``     out    512    write ciphertext, zero for reads
``mc_rsp_valid``    in     1      read ciphertext valid
``mc_rsp_ready``    out    1      read ciphertext taken when high with valid
``mc_rsp_data``     in     512    read ciphertext, in ``mc_req`` read order
==================  =====  =====  ===========================================

1.4 Tag fetch
-------------

The tag-fetch ports lie on the south edge and are listed in the following
table.

==================  =====  =====  ===========================================
Port                Dir    Width  Description
==================  =====  =====  ===========================================
``tf_req_valid``    out    1      fetch or write-back valid
``tf_req_ready``    in     1      request taken when high with valid
``tf_req_write``    out    1      1 for a write-back, 0 for a fetch
``tf_req_addr``     out    40     group address, byte address bits 47:8
``tf_req_data``     out    64     tag word of a write-back, zero for fetches
``tf_rsp_valid``    in     1      fetched word valid
``tf_rsp_ready``    out    1      fetched word taken when high with valid
``tf_rsp_data``     in     64     fetched word, in fetch order
==================  =====  =====  ===========================================

The tag word format is given in the Nutria-MEE Specification, section 3.5.

1.5 Register ring
-----------------

The ring ports lie on the west edge, are synchronous to ``ring_clk``, and are
listed in the following table. The flit format is given in section 5.1.

===================  =====  =====  ==========================================
Port                 Dir    Width  Description
===================  =====  =====  ==========================================
``ring_in_valid``    in     1      incoming flit valid
``ring_in_ready``    out    1      incoming flit taken when high with valid
``ring_in_data``     in     64     incoming flit
``ring_out_valid``   out    1      outgoing flit valid
``ring_out_ready``   in     1      outgoing flit taken when high with valid
``ring_out_data``    out    64     outgoing flit
===================  =====  =====  ==========================================

1.6 Clocks, resets and scan
---------------------------

The remaining ports lie on the west edge and are listed in the following
table.

===============  =====  =====  ==============================================
Port             Dir    Width  Description
===============  =====  =====  ==============================================
``clk``          in     1      core clock
``rst_n``        in     1      core reset, active low, synchronized inside
``ring_clk``     in     1      ring clock, asynchronous to ``clk``
``ring_rst_n``   in     1      ring reset, active low, synchronized inside
``scan_en``      in     1      scan shift enable, 0 in function
``scan_in``      in     45     scan chain inputs
``scan_out``     out    45     scan chain outputs
===============  =====  =====  ==============================================

Scan bit 4p+c is chain c of partition p, bits 43:32 are the top's core
chains and bit 44 is the ring chain. Each partition chain starts and ends on
a plain register of the top, after its ``scan_in`` pin and before its
``scan_out`` pin, two more shift cycles than the partition's own chain.

2 Request results
=================

The owner O of a line L is its owner field in the group's tag word, whether
the word is cached or in tag memory. Owner 0 means unowned. Key ID 0 is an
ordinary key ID, and it owns the unowned lines. A request is judged by the
state of its key ID in the cycle after its transfer, when it reaches the
spine. The result of each
request is given in the following table, and ``fab_rsp_write`` always copies
the request's write bit.

=====================================  ==========  ==============  ==========
Request and condition                  ``mc_req``  ``fab_rsp``     Owner of L
=====================================  ==========  ==============  ==========
Key ID not active                      none        error, data 0   unchanged
Tag word uncorrectable                 none        error, data 0   unchanged
Read, O equal to key ID                read of L   plaintext       unchanged
Read, O not equal to key ID            none        poison, data 0  unchanged
Write, O equal to key ID               write of L  data 0          unchanged
Write, O not equal to key ID, A0       write of L  data 0          key ID
Write, O not 0 and not key ID, A1      none        error, data 0   unchanged
Write, O equal to 0, A1                write of L  data 0          key ID
=====================================  ==========  ==============  ==========

The conditions are checked in the order of the table. Poison and error are
never set together. An uncorrectable word means a double-bit error in the
cached word or in the fetched word. A cached uncorrectable word is
invalidated without a write-back and sets STATUS.UNCORRECTABLE of the home
partition. A fetched uncorrectable word is not filled and is counted in
FETCH_ERRORS.

3 Ordering
==========

3.1 Order at the ports
----------------------

The engine keeps the following orders:

* ``fab_rsp`` carries exactly one response per accepted request, in
  acceptance order.
* ``mc_req`` carries the requests that make a memory access, in acceptance
  order.
* ``tf_req`` carries fetches and write-backs in the order that the engine
  chooses, and the fetches of requests that miss follow the acceptance order
  of those requests.

The memory controller must return ``mc_rsp`` beats in the order of the
``mc_req`` reads and ``tf_rsp`` beats in the order of the fetches, and must
serve ``tf_req`` in order. Ready low on any port stalls the engine without
loss or reordering.

The engine holds at most 49 accepted requests without a response: 16 in the
request table, 32 in the response queue and one in the response register.
At most 32 reads on ``mc_req`` wait for their beat on ``mc_rsp``. A read that
would be the 33rd does not issue until a beat has arrived, and the requests
behind it wait as well, because ``mc_req`` keeps acceptance order.

A read is open from its transfer on ``fab_req`` until its beat on ``mc_rsp``,
or until it is found to need no memory access (poison or error). After a
write transfer, ``fab_req_ready`` stays low for as long as more than 32
reads accepted before the write are open.

3.2 Requests that meet
----------------------

Where requests meet on one address or resource, the outcome is fixed as in
the following table, or the order is free where the table says so.

=========================================  ==================================
Case                                       Outcome
=========================================  ==================================
Requests to one line                       processed strictly in acceptance
                                           order. Each sees the owner left by
                                           the older writes to the line, and
                                           a read returns the data of the
                                           last older write.
Writes by A (not 0), then B, to an         in A0 both are written and B owns
unowned line                               the line. In A1 the write by B
                                           completes with error and A owns
                                           the line.
Requests to lines of one group             each write changes only the owner
                                           field of its own line, and the
                                           results are as if the requests ran
                                           one at a time.
Groups in one set of one bank              at most two groups are cached. A
                                           fill evicts a victim, and a dirty
                                           victim is written back on
                                           ``tf_req`` after the fetch. A later
                                           fetch of the evicted group follows
                                           its write-back and returns the
                                           written word.
A miss and later requests                  later requests keep their order on
                                           ``mc_req`` and ``fab_rsp``, and
                                           wait for the fill. One fetch is
                                           made per miss.
KEY_LOAD and traffic                       the key ID is retired, so its
                                           requests complete with error.
                                           Other traffic is not delayed.
ACTIVATE and requests with its key ID      a request accepted before the
                                           ACTIVATE flit transfers on
                                           ``ring_in`` completes with error.
                                           One accepted after the response
                                           transfers on ``ring_out`` is
                                           served. In between the order is
                                           free. A fill of a word that names
                                           the key ID is free in the same
                                           window.
RETIRE and requests in flight              a request accepted before the
                                           RETIRE flit transfers on
                                           ``ring_in`` completes as usual,
                                           whatever its key ID. A request
                                           with the retired key ID accepted
                                           after the response transfers on
                                           ``ring_out`` completes with error.
                                           In between the order is free.
                                           Requests with other key IDs
                                           accepted after the RETIRE are
                                           served after the walk.
RETIRE or ACTIVATE during a retirement     refused with the ring error bit.
Ring requests to one engine                performed one at a time in arrival
                                           order, answered in request order.
=========================================  ==================================

The outcomes in the table hold between core resets. RETIRE.busy clears
only after all requests accepted before the RETIRE have responded and the
walk's last write-back has transferred on ``tf_req``.

4 Resets at the ports
=====================

The core reset C follows ``rst_n`` through two flops, so it starts two or
three ``clk`` cycles after the pin falls and ends two or three cycles after
it rises. The ring reset R follows ``ring_rst_n`` in the same way on
``ring_clk``. The minimum lengths and the drain window are given in the
Nutria-MEE Specification, sections 6.2 and 6.3. The ports behave as in the
following table.

===================  ==============  ======================  ================
Port                 During C        Drain window            During R
===================  ==============  ======================  ================
``fab_req_ready``    0               0                       not affected
``fab_rsp_valid``    0               0                       not affected
``mc_req_valid``     0               0                       not affected
``mc_rsp_ready``     0               1, beats discarded      not affected
``tf_req_valid``     0               0                       not affected
``tf_rsp_ready``     0               1, beats discarded      not affected
``ring_in_ready``    not affected    not affected            0
``ring_out_valid``   not affected    not affected            0
===================  ==============  ======================  ================

4.1 Core reset
--------------

The requests accepted and not yet answered when C starts are lost and get
no response. A valid on ``fab_rsp``, ``mc_req`` or ``tf_req`` falls in the
first cycle of C, with or without a transfer. After C all key IDs are
retired and the tag cache is empty. A completed write whose request still
waits in the ``mc_req`` register is lost as well.

The owner changes that only the cache held are lost, so each line has the
owner of its word in tag memory. Software must treat the data of every key
ID as lost and apply the software rule of the Nutria-MEE Specification,
section 5.3, to each key ID before it activates it again.

The ring node learns of C up to three ``ring_clk`` cycles after C starts, and
of the end of the drain window up to three ``ring_clk`` cycles after the
window ends. Between the two it answers the requests addressed to this engine
with error. When it learns of C, it also answers with error each request that
it had forwarded to the core and not yet answered. Flits for other engines are
forwarded as usual. A request that transfers on ``ring_in`` in the window and
is answered after it may be refused or performed.

``fab_req_ready`` first rises in the first cycle after the drain window. A
request accepted in that cycle completes with error, because all key IDs are
retired and no ACTIVATE can be performed until the ring node stops
answering with error.

4.2 Ring reset
--------------

A flit held in the ring node when R starts is lost, whether it was being
forwarded or answered. Responses owed to requests accepted before R are
dropped. A register access that the core has already performed stays
performed, a KEY_LOAD in a station completes, and a running retirement goes
on. Fabric and memory traffic are not affected.

``ring_in_ready`` rises in the first ``ring_clk`` cycle after R ends, and a
flit accepted in that cycle is handled as usual. It waits in the crossing
until a flit that the ring master had in the inner ring at the reset has come
back, which a KEY_LOAD held in the stations of an armed group can delay
(section 5.2). The master drops that flit, and so the response of the
KEY_LOAD.

4.3 Both resets
---------------

When both resets overlap, each side behaves as for its own reset. The ring
node answers requests to this engine with error until the core's drain
window has ended.

5 Register ring
===============

5.1 Outer ring flit
-------------------

A flit is one 64-bit beat. Its fields are listed in the following table.

=======  ====================================================================
Bits     Field
=======  ====================================================================
63       1 for a response, 0 for a request
62       error, in responses
61       write, in requests and echoed in responses
60:56    hop count, in requests
55:54    tag, echoed in the response
53:48    reserved, 0
47:44    target, 0 to 7 for partition p, 8 for the top registers, 15 for all
         partitions (broadcast, writes only)
43:40    reserved, 0
39:32    register index
31:0     write data in requests, read data in responses (0 for writes and
         errors)
=======  ====================================================================

A request with a nonzero hop count is forwarded on ``ring_out`` with the
count reduced by 1. A request with hop count 0 is taken by this engine.
Response flits are forwarded unchanged. The engine's response keeps all
fields of its request except bit 63, which is set, the error bit and the
data. When forwarded flits and this engine's responses both wait for
``ring_out``, they take turns.

The ring protocol allows at most four outstanding requests per engine. A
request answers with error when its target is 9 to 14, its index names no
register, it reads a broadcast target, it writes a read-only register, or it
is a refused command (Nutria-MEE Specification, section 5.1).

5.2 Inner ring
--------------

The ring master sends each request that targets a partition around the inner
ring on ``clk``. The flit fields are the partition ports ``reg_in_*`` and
``reg_out_*``, listed in the following table.

===================  =====  =================================================
Field                Width  Meaning
===================  =====  =================================================
``valid``            1      flit present
``write``            1      write request
``response``         1      flit answered by a station
``error``            1      error, in responses
``broadcast``        1      write for every station
``hop``              3      stations still to pass
``index``            8      register index
``data``             32     write data, or read data in responses
===================  =====  =================================================

The flit passes the stations in the order given in the following table, one
cycle per station.

===============  ===  ===  ===  ===  ===  ===  ===  ===
Position         1    2    3    4    5    6    7    8
===============  ===  ===  ===  ===  ===  ===  ===  ===
Partition        0    1    2    3    7    6    5    4
Hop count sent   0    1    2    3    4    5    6    7
===============  ===  ===  ===  ===  ===  ===  ===  ===

A station takes a request flit whose hop count is 0 and that is not a
broadcast. It performs the access and sets ``response``, ``error`` and
``data``. A station passes any other flit with the hop count reduced by 1,
except a broadcast, which every station performs and passes unchanged. The
master takes the returning broadcast as its completion. A KEY_LOAD holds the
flit in its station until the key RAM write is done, and the master has one
flit in the inner ring at a time, so no register access meets a running key
load. The write waits for a cycle without a key read. While a read is armed
for its beat the key RAMs of one group are read in every cycle, so a
KEY_LOAD can wait up to one controller round trip (at most 2,048 cycles) in
each station of that group.

The master answers with error, without sending the flit, a KEY_LOAD whose
key ID is not retired and a broadcast write to an index that is not a
writable station register.

5.3 Partition registers
-----------------------

Each partition's station holds the registers in the following table, reached
with target p or, for writes, 15. The values after a core reset are given in
the reset column.

=========  ===========  ===================  ===========  ===================
Index      Name         Access               Reset        Bits
=========  ===========  ===================  ===========  ===================
0x00       STATUS       read, write 1 to     0            [0] UNCORRECTABLE,
                        clear                             sticky. [1]
                                                          CORRECTED, sticky
                                                          in A1, 0 in A0
0x01       KEY_LOAD     write, reads 0       0            [5:0] key ID
0x04       KEY_WORD0    read, write          0            key[127:96]
0x05       KEY_WORD1    read, write          0            key[95:64]
0x06       KEY_WORD2    read, write          0            key[63:32]
0x07       KEY_WORD3    read, write          0            key[31:0]
=========  ===========  ===================  ===========  ===================

Unlisted bits read 0 and are ignored on writes. UNCORRECTABLE is set when
the bank finds an uncorrectable word in the cache or in a fill, and
CORRECTED (A1) when it corrects a single-bit error in a cached word. A bit
that is set in the cycle in which a write clears it stays set. A write of
KEY_LOAD starts the key load of the staged key into the named key ID's
word.

5.4 Top registers
-----------------

The top registers are reached with target 8 and are listed in the following
table.

=========  =================  ==============  ============  =================
Index      Name               Access          Reset         Bits
=========  =================  ==============  ============  =================
0x00       ID                 read            0x4D45_0008   "ME" and the
                                                            partition count 8
0x01       RETIRE             read, write     0             write [5:0] key
                                                            ID. Read [5:0]
                                                            last key ID, [8]
                                                            busy
0x02       ACTIVATE           write, reads 0  0             [5:0] key ID
0x03       KEYS_RETIRED_LO    read            0xFFFF_FFFF   bit k set when key
                                                            ID k is not
                                                            active, k 0 to 31
0x04       KEYS_RETIRED_HI    read            0xFFFF_FFFF   the same for key
                                                            IDs 32 to 63
0x05       FETCH_ERRORS       read, write     0             uncorrectable
                                                            fetched words,
                                                            saturating, 32
                                                            bits, stops at
                                                            0xFFFF_FFFF, any
                                                            write clears
=========  =================  ==============  ============  =================

Unlisted bits read 0 and are ignored on writes. A ring reset leaves the
registers unchanged.

6 Partition ports
=================

6.1 Port list
-------------

All partition ports are synchronous to ``clk`` and lie on the north edge.
They are listed in the following table.

========================  =====  =====  =====================================
Port                      Dir    Width  Description
========================  =====  =====  =====================================
``clk``                   in     1      core clock
``rst_n``                 in     1      pipelined core reset, synchronous
``scan_en``               in     1      scan shift enable
``scan_in``               in     4      scan chain inputs
``scan_out``              out    4      scan chain outputs
``blk_in_key_valid``      in     1      key RAM read in this cycle
``blk_in_key_id``         in     6      key ID, drives the key RAM address
``blk_in_valid``          in     1      block valid
``blk_in_decrypt``        in     1      1 to decrypt, 0 to encrypt
``blk_in_addr``           in     44     block address
``blk_in_data``           in     128    input block
``blk_out_valid``         out    1      result valid
``blk_out_data``          out    128    result block
``tag_req_valid``         in     1      tag operation valid
``tag_req_ready``         out    1      tag operation taken when high
``tag_req_op``            in     3      operation code
``tag_req_id``            in     5      request tag, returned in the response
``tag_req_set``           in     8      set
``tag_req_tag``           in     29     tag
``tag_req_way``           in     1      way
``tag_req_field``         in     2      owner field
``tag_req_owner``         in     6      owner or key ID
``tag_req_owners``        in     24     four owner fields, as d[23:0]
``tag_req_dirty``         in     1      dirty bit of a fill
``tag_req_pin``           in     1      pin the hit way
``tag_rsp_valid``         out    1      response valid
``tag_rsp_id``            out    5      ``tag_req_id`` of the operation
``tag_rsp_hit``           out    1      a way hit
``tag_rsp_way``           out    1      hit or filled way
``tag_rsp_owner``         out    6      owner field of the hit way
``tag_rsp_error``         out    1      no hit and a way was uncorrectable
``tag_rsp_retry``         out    1      fill found both ways pinned
``tag_rsp_wb``            out    1      write-back needed
``tag_rsp_wb_tag``        out    29     tag of the written-back entry
``tag_rsp_word``          out    64     coded word to write back
``reg_in_*``              in     48     inner ring flit in (section 5.2)
``reg_out_*``             out    48     inner ring flit out
========================  =====  =====  =====================================

6.2 Block channel
-----------------

The top sends ``blk_in_key_valid`` and ``blk_in_key_id`` in cycle t-1 and
the block with ``blk_in_valid`` in cycle t. Every block has its key read in
the cycle before it, but a key read need not be followed by a block: the top
repeats the key read of a read armed for a beat in every cycle until the
beat arrives. The result appears with ``blk_out_valid`` in cycle t+22, and blocks
leave in the order in which they entered. The top must obey the slot rule of
the Nutria-MEE Specification, section 3.1, and the partition may assert on
it. The channel has no ready.

6.3 Tag channel
---------------

An operation transfers in cycle c when ``tag_req_valid`` and
``tag_req_ready`` are both high. Its response appears with ``tag_rsp_valid``
in cycle c+4, and responses keep the order of the operations. The response
channel has no ready. The operations are given in the following table.

=======  ====  =================  ==============================  ===========
Op       Code  Request fields     Action                          Response
=======  ====  =================  ==============================  ===========
LOOKUP   0     set, tag, field,   reads both ways, pins the hit   hit, way,
               pin                way when pin is 1               owner, error
UPDATE   1     set, way, field,   sets the owner field and        none
               owner              dirty, removes one pin
RELEASE  2     set, way           removes one pin, no RAM access  none
FILL     3     set, tag, owners,  writes owners, tag, valid and   way, retry,
               dirty              dirty into the victim way       wb, wb_tag,
                                                                  word
WALK     4     set, way, owner    clears the owner fields equal   wb, wb_tag,
                                  to owner and invalidates the    word
                                  entry, when any field matches
=======  ====  =================  ==============================  ===========

For UPDATE all response fields except ``tag_rsp_id`` is 0. Other fields
that an operation does not list carry no meaning. A LOOKUP hit in a correct
or corrected way is a plain hit. The write-back word of a FILL is the
victim's word with dirty clear, and that of a WALK is the modified word with
dirty clear and valid set, both coded again. The victim choice, the pins and
the scrub are described in the Nutria-MEE Specification, section 3.4.

``tag_req_ready`` is low in the cases listed in the following table, and high
otherwise.

=============================================  ==============================
Cause                                          Ready low
=============================================  ==============================
UPDATE, FILL or WALK transferred in cycle c    in cycles c+1 and c+2
Scrub write of a corrected word                one cycle
Uncorrectable word read by an operation        from cycle c+4 until its
transferred in cycle c                         invalidation and those queued
                                               behind it are written, three
                                               cycles for a lone one
Clear after reset                              257 cycles after ``rst_n``
                                               rises (the partition registers
                                               the pin), and from the cycle
                                               after it falls
=============================================  ==============================
