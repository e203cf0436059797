.. ===========================================================================
.. integration.rst        Nutria-MEE chip integration notes
.. ===========================================================================

############################
Nutria-MEE Integration Notes
############################

1 Block
=======

Nutria-MEE is delivered as one hard block, ``nutria_mee``, that sits between
the fabric and the memory controller of one 16-bit LPDDR5X-6400 channel. The
chip carries 32 instances. Each instance contains its eight hardened
partitions, and the chip sees it as one block with one set of views. Its
physical figures are given in the following table.

======================  =====================================================
Item                    Value
======================  =====================================================
Outline                 400.896 x 362.880 um
Routing layers          M1 to M7, M8 and above left to the chip
Supply nets             ``VDD``, ``VSS``, pins on the M7 straps
North edge              fabric request and response ports
South edge              memory data and tag-fetch ports
West edge               clocks, resets, scan and register ring ports
======================  =====================================================

The ports are specified in the Nutria-MEE Interface, section 1, and the
floorplan in the Nutria-MEE Specification, section 9.

2 Clocks and resets
===================

``clk`` runs at 1.1 GHz and ``ring_clk`` at 200 MHz, asynchronous to each
other. In scan shift both run at 100 MHz. ``rst_n`` and ``ring_rst_n`` are
active low and are synchronized inside, so the chip can drive them without
regard to either clock. Both clocks must run while either reset is low, and
each reset must be held for its minimum length (Nutria-MEE Specification,
section 6.2).

After a core reset the fabric port stays closed for the drain window, the
tag cache is empty and all key IDs are retired. The ring node answers
requests to the engine with error until the window has ended, so firmware
should read the ID register until it answers without error before it loads
keys. A ring reset of the engine alone loses the responses owed to ring
requests in flight. A requester that is not reset with the engine must
therefore time out those requests.

3 Port timing budgets
=====================

The external delays that the chip must meet at the block's ports are given
in the following table. All minimum delays are 0. Each input is assumed to
be driven by ``BUFx4_ASAP7_75t_R`` and each output to carry 10 fF.

=============================  =====  ===========  ============  ============
Ports                          Edge   Mode         Input delay   Output delay
=============================  =====  ===========  ============  ============
``fab_req_*``                  north  func         0.40 ns       0.45 ns
``fab_rsp_*``                  north  func         0.45 ns       0.45 ns
``mc_req_*``, ``mc_rsp_*``     south  func         0.35 ns       0.35 ns
``tf_req_*``, ``tf_rsp_*``     south  func         0.45 ns       0.45 ns
``ring_in_*``, ``ring_out_*``  west   func         2.0 ns        2.0 ns
other ports                    west   func         0.45 ns       0.45 ns
all ports                      any    shift        3.0 ns        3.0 ns
=============================  =====  ===========  ============  ============

4 Memory controller
===================

The memory controller must meet the following obligations:

* Serve the requests on ``mc_req`` to any one line in order, and return read
  data on ``mc_rsp`` in the order of the ``mc_req`` reads.
* Serve ``tf_req`` in order, write-backs included, so that a fetch after a
  write-back of the same group returns the written word. Return fetched
  words on ``tf_rsp`` in the order of the fetches.
* Answer each read and each tag fetch within 2,048 ``clk`` cycles of its
  request transfer. The drain window after a core reset relies on this
  bound.
* Never make ``mc_req_ready`` depend on ``mc_rsp_ready``. The engine can need
  to issue a request before it can take more read data, so such a
  dependence can deadlock the two blocks.
* Count a request only when it transfers. A core reset can end
  ``mc_req_valid`` or ``tf_req_valid`` without a transfer.

The engine keeps up to 32 reads waiting for their data. Every read and
write mix measured keeps the required rate of one line per 6 cycles while
the controller returns read data within 150 cycles of the ``mc_req``
transfer. The bound holds for every read, not only on average: beats return
in order, so one slow read stalls the reads behind it, and with 2% of reads
at 300 cycles the rate fell to 6.86 cycles per line. Beyond 150 cycles the
read queue sets the rate, and runs of just over 32 reads followed by writes
are the first to miss it (Nutria-MEE Specification, section 8.2). Writes
to one line back to back and a write followed by a read of the same line
keep the rate at every latency measured, up to 150 cycles.

5 Fabric
========

The fabric receives exactly one response per accepted request, in
acceptance order. A response with the poison bit carries no data and means
that the key ID does not own the line. A response with the error bit
carries no data and means that the request was refused. A core reset drops
all requests in flight without a response and can end ``fab_rsp_valid``
without a transfer.

6 Register ring
===============

The chip's register ring must meet the following obligations:

* Send single-beat flits in the format of the Nutria-MEE Interface, section
  5.1, addressed by hop count.
* Keep at most four requests outstanding to any one engine. The engine
  holds a fifth request in its ring node until an answer leaves, which
  stalls the flits behind it.
* Match responses to requests by the tag field, bits 55:54.
* Honour ``ring_in_ready`` and drive ``ring_out_ready`` on ``ring_clk``. The
  engine forwards flits for other engines, so a stalled ``ring_out`` also
  stalls ``ring_in``.

7 Key management
================

Firmware loads each key into all eight partitions, because the four blocks
of a line go to different partitions. A key loaded into only some partitions
gives wrong data on all accesses with that key ID. The key RAMs are neither
initialized at power-up nor cleared by a reset, so firmware loads a key ID
before each activation. It takes the following steps:

1. Check that the key ID is retired, in KEYS_RETIRED_LO or KEYS_RETIRED_HI.
2. Write the key to KEY_WORD0 to KEY_WORD3 with target 15 (all partitions).
3. Write the key ID to KEY_LOAD with target 15. The response returns after
   all partitions have written their key RAMs.
4. Write the key ID to ACTIVATE.

To retire a key ID, firmware writes it to RETIRE and reads RETIRE until the
busy bit is clear. Before it activates a retired key ID again, firmware must
follow the software rule of the Nutria-MEE Specification, section 5.3.

8 Scan
======

The block has 45 scan chains, each of at most 1,000 flops and on one clock.
They are listed in the following table.

==============  ==============  ==============================================
Scan bits       Clock           Chains
==============  ==============  ==============================================
4p to 4p+3      ``clk``         the four chains of partition p, p from 0 to 7
32 to 43        ``clk``         the top's core chains
44              ``ring_clk``    the ring node's chain
==============  ==============  ==============================================

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. The first
flop of each reset and crossing synchronizer is not on a chain. There is no
reset bypass, so ``rst_n`` and ``ring_rst_n`` act as ordinary inputs during
capture.

9 Monitor keep-out
==================

The chip's 30 by 30 um process and thermal monitor is placed by the chip's
sensor grid inside the block, centred at 35% of the width and half the
height. The block leaves that area and a 5 um halo free of cells and of M1
to M5. Its M6 and M7 power straps and column routes cross the area, so the
monitor must be reached from M8 or above, or through tracks agreed with the
block. The position in block coordinates is given in the Nutria-MEE
Specification, section 9.3.

10 Supply
=========

The supply pins are the ``VDD`` and ``VSS`` straps on M7 over the whole block.
The static IR drop inside the block is budgeted at 1.5% of the supply from
these pins to the partitions and another 1.5% inside each partition. The
block's budget of 3% is counted from its supply pins, so the chip must budget
the drop of its own grid on top of it. The macros are estimated at 112 mW for
the block.

11 Hand-off views
=================

The Makefile builds the views in the following table for revisions A0 and
A1. None of them exists at this stage, and the block is not signed off.

================  ============================================================
View              Contents
================  ============================================================
GDS               layout of the block
LEF               abstract with pins, blockages and the keep-out
Liberty           timing model of the routed block at each corner
Netlist           Verilog netlist with the scan chains stitched
SPEF              extracted parasitics at each corner
SDC               constraints for the ``func`` and ``shift`` modes
Layout XOR        A1 against A0 below M1, which must be clean
================  ============================================================
