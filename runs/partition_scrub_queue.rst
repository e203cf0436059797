Partition, invalidation queue and the A1 status bit
===================================================

The tag bank dropped an invalidation that found another one held in the
scrub register (Nutria-MEE Design Review, row M5), so the second broken word
kept answering with errors until it was read again. The bank now queues up
to three invalidations behind the scrub register and holds
``tag_req_ready`` low from the cycle after it finds an uncorrectable word
until none is held or queued. The reserved STATUS bit also got a tie cell of
its own, and revision A1 its sticky corrected bit. This record covers the
synthesis and placement runs that judged the changes, all on three threads.

1. Synthesis
============

The following table gives the partition's synthesis on each step. Cell
areas leave out the three SRAMs.

=====================  ===========  ========  ======  =========  ============
Run                    RTL          Cells     Flops   Cell area  Note
=====================  ===========  ========  ======  =========  ============
partition-synth-2      621c8bd      18,058    2,368   2,419 um2  before
partition-synth-3      a09768a      18,258    2,401   2,458 um2  queue
partition-synth-4      7ff3b2a      18,254    2,401   2,477 um2  own tie
partition-synth-a1-1   a538cf5, A1  18,279    2,402   2,466 um2  A1
=====================  ===========  ========  ======  =========  ============

The queue adds 33 flops (three entries of valid, set and way mask) and 200
cells. The tie module takes two cells and removes one buffer, but ABC maps
the whole partition differently after it, which costs 18 um2. With
``MEE_REVISION_A1`` undefined, the netlist of a538cf5 is the netlist of
7ff3b2a byte for byte apart from source-line attributes, and the placement
run's own synthesis of a538cf5 is byte-identical to it. A1 has 25 cells
more than A0. The A1 flop's input cone, traced in the A1 netlist, is one
AO21 and one AOI21 on top of the shared reset buffers, and one inverter
drives ``status_reserved_bit``. The rest of the difference is remapping.

.. code-block:: text

   partition-synth-4     18254 5.38E+03 cells
   partition-synth-a1-1  18279 5.37E+03 cells
   \status_reserved_bit$_SDFF_PN0_ DFFHQNx1_ASAP7_75t_L
     _30652_ AOI21x1_ASAP7_75t_R -> _02790_
       _30651_ AO21x1_ASAP7_75t_R -> _11645_

2. Reserved status pin
======================

On the floorplan database of ``partition-synth-3`` the station's read-path
pin (``u_reg_station/_1447_/B2``, an AO32) sat on net ``scan_out[0]`` with
the scan ports, and no net was named ``status_reserved_bit``. On the
floorplan and globally placed databases of a538cf5 the net
``status_reserved_bit`` holds exactly two pins, the tie's and the station's:

.. code-block:: text

   status_reserved_bit: 2 pins: u_reg_station/_1447_/B2(AO32x1_ASAP7_75t_SL) u_status_tie/_1_/L(TIELOx1_ASAP7_75t_L)
   status_write: 1 pins: u_reg_station/_1772_/Y(AND2x2_ASAP7_75t_R)
   tag_corrected: 1 pins: _15881_/Y(INVx1_ASAP7_75t_R)

3. Placement
============

Run ``partition-place-11`` placed a538cf5 in A0 with the committed flow on
three threads, and ``partition-place-12`` placed 621c8bd, the RTL before
the change, in the same way. The second gave exactly the figures of
``partition-place-10``, which ran on six threads. The following table
compares the two runs.

=====================  ==================  ==================
Figure                 partition-place-12  partition-place-11
=====================  ==================  ==================
RTL                    621c8bd             a538cf5
Setup WNS at SS        -1.4 ps             +0.4 ps
Setup TNS              -1.4 ps             0.0 ps
Failing endpoints      1                   0
Hold WNS at FF         -4.2 ps             -6.4 ps
Cells                  18,582              18,738
Cell area              2,705 um2           2,763 um2
SLVT                   19.6%               21.6%
Utilization            53.7%               53.8%
=====================  ==================  ==================

Before the change the worst endpoint was the tag bank's
``tag_rsp_word[2]`` at -1.36 ps, with a tag RAM input at +0.05 ps. After
it the worst paths are the station's ``reg_in_index`` paths (+0.38 ps), and
the worst tag bank endpoints are a tag RAM input at +2.09 ps and
``scrub_word`` at +3.04 ps. Repair brings every path to just above zero,
so the figures show that the queue and the stall term of the ready
register did not make the bank harder to close at 909 ps. The cost is
58 um2 of cell area and 2 points of SLVT. Placement repairs hold only after
the tree.

4. Function checks
==================

The sign-off command judged the bench, coverage and mutants of both levels
on ed74c89 in A0, and the bench alone in A1 from configurations that point
at the A1 descriptions. The results are listed in the following table.

==============================  =========  ===============  =====================
Run                             Bench      Coverage         Mutants (survivors)
==============================  =========  ===============  =====================
mee_partition.function-4        pass       100% and 100%    30 of 30, 18 of 20
                                                            (90, 93)
nutria_mee.function-1           pass       99.8% and 99.2%  29 of 30, 18 of 20
                                                            (18, 92, 98)
mee_partition_a1.bench-1        pass
nutria_mee_a1.bench-2           pass
==============================  =========  ===============  =====================

At the partition level the top-level bench alone catches 29 of 30. The
one it misses is mutant 26, a push into a later queue entry that loses its
way mask, because the top sends a bank one operation every two cycles at
most and so never queues more than one invalidation. The partition's own
tag-port bench, which sign-off runs as an extra bench, catches it, but an
extra bench does not count at a release. At the top level, mutant 98 holds
``!scrub_writing`` at 1 in the held-invalidation term of partition 3's
bank. It adds one stall cycle after each invalidation write and queues a
duplicate of an invalidation found in the write cycle, which is written
while no operation can be accepted, so the ports see only later tag
answers. It takes the place of survivor 109 of the earlier draw.

The tag_errors run reads four broken lines of one bank back to back, twice,
and passes on the bank before the queue as well (``nutria_mee.oldbank-2``),
since only one invalidation waits there. Its STATUS race found the clear
meeting the error at distances of 11 to 13 cycles, depending on the bank.

.. code-block:: text

   status race: bank 2, an error read at distance 11 meets the clear
   BENCH FAIL cycle 27759: status race: corrected bit 0 after a correction in the cycle of its clear

The second line is the A1 run with the flop made clear-wins, which the race
was written to catch.

5. Not checked
==============

The clock tree, routing and sign-off of the new partition were not run, so
the placed figures are the only timing evidence. The reserved pin was queried on the floorplan and globally
placed databases only, not on a routed one. Gate-level simulation was not
run. A1 was synthesized from its RTL only; the metal-only change on the A0
database with spare cells was not attempted.
