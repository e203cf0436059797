Top pass 7: grid over the partitions, port registers in the strips, one clock tree
==================================================================================

This record follows ``make-signoff-1`` (clean clone of 43f79e6, RTL of
5fee328, record ``top_pass_6``). Its trials ran on the RTL of 5fee328 with
the views of that build's partition, in a build folder of their own, and are
named ``top-ir-probe-N``, ``top-place-15`` and ``top-cts-N`` in
``runs/runs.csv``. Timing figures are at SS for setup and at FF for hold
unless a corner is named.

1. Static drop inside the partitions
====================================

``make-signoff-1`` read 3.39% of drop on VDD and 3.38% on VSS against the
top's share of 1.5%, at the middle of ``u_partition_0``. The currents that
the solver wrote beside its voltages show how it feeds a hardened block. It
draws the block's power from the block's supply pins along their middle
row, so each of the 16 VDD straps of a partition carries about 3 mA into one
point at y = 75.87 um (lower row) or 285.39 um (upper row):

.. code-block:: text

   M5,54.9240,73.2570,M5,54.9240,75.8700,1.508e-03
   M5,54.9240,75.8700,M5,54.9240,78.6570,1.446e-03
   M5,54.9240,73.2570,M6,54.9240,73.2570,1.184e-03

From that point the current runs 2.6 um along the 0.12 um M5 strap to the
nearest M6 strap of its net, which is about 10 ohm and 15 mV, and then
through a via of two cuts (about 7 mV). The M6 and M7 straps add the rest.

The top's grid now has a second M6 pair over each partition row, 0.864 um
wide on the row through the partitions' middle, so that the current meets
M6 where the analysis puts it. The regular M6 and M7 straps are unchanged.
The choice was made with an own probe of the same static solver on the
top's databases, with every partition at the 33.8 mW of its own run and the
top's 20.5 mW spread over its cells by area. The probe read the 3.39% of
``make-signoff-1`` again on its final database, so its figures compare:

===================  ===========================  ==========  ==========
Run                  Database                     VDD         VSS
===================  ===========================  ==========  ==========
``top-ir-probe-1``   ``make-signoff-1`` final     3.39%       not run
``top-ir-probe-2``   floorplan with the M6 pair   1.06%       0.90%
``top-ir-probe-3``   ``top-place-15``             1.06%       0.90%
===================  ===========================  ==========  ==========

The probe is not the sign-off check, and the sign-off figure of the new grid
comes from the next full run. ``scripts/drop_map.py`` draws the drop map of
a rail from the sign-off voltages, and the maps of ``make-signoff-1`` are
``runs/nutria_mee_drop_vdd_make_signoff_1.png`` and
``runs/mee_partition_drop_vdd_make_signoff_1.png`` (the partition's own
worst drop 0.65%).

2. Port registers beside their pins
===================================

In ``make-signoff-1`` the memory request registers stood in the spine,
where their multiplexers pulled them, and drove the south pins across the
partition row (-254.2 ps at ``mc_req_data``). The floorplan now finds every
register that takes a fabric, memory or tag-fetch input straight from its
pin, or that drives such an output directly or through one inverter, and
places it in the edge strip beside its pin, in twelve rows that leave the
four outermost rows to the port buffers. The registers are fixed for global
placement only (``flow/scripts/top_global_place.tcl``):

.. code-block:: text

   port registers: 1193 pins of the south edge, 1810 cells in 12 rows
   port registers: 1075 pins of the north edge, 1590 cells in 12 rows

A register lies at most 1.4 um from its pin along the edge (0.04 um on
average). In ``top-place-15`` setup after placement was -2.1 ps on 7
endpoints (``make-signoff-1``: +0.7 ps), with 43,752 cells against 44,541,
and the spares and floorplan checks passed. Global placement took
78 minutes against 12, most of it in the placer's timing-driven repair of
the nets between the strips and the spine.

The density pictures are ``runs/nutria_mee_placed_5fee328.png``
(``top-place-14``, before) and ``runs/nutria_mee_placed_top_place_15.png``
(after).

The payload datapath was already placed by column. Counted by the first
register or partition pin that each spine cell of ``make-signoff-1`` drives,
the four columns held the following cells:

=============================  =====  =====  =====  =====
Cells feeding                  0      1      2      3
=============================  =====  =====  =====  =====
``u_mc_issue.mc_req_data``     681    682    681    674
``u_response.fab_rsp_data``    677    680    689    673
``u_line_buffer.line_data``    137    139    137    134
partition ``blk_in_data``      391    391    391    391
=============================  =====  =====  =====  =====

The dense west
and middle of the spine hold the control logic that serves every column
(the request table, the tag issue, the dispatch key path and the ring), and
no region or guide was added for the payload.

3. The monitor keep-out
=======================

The keep-out's placement blockage now reaches 0.54 um past its routing
obstruction on every side, and the rows are cut at the blockage. With one
outline for both, cells stood against the obstruction and a pin's wire left
the M2 spacing marker of ``make-signoff-1`` at the keep-out's west edge.
The floorplan check accepts a blockage that covers the keep-out and reaches
at most 2 um past it.

4. One clock tree from the clock pin
====================================

``flow/scripts/top_clock_tree.tcl`` now builds one tree. A trunk runs along
the spine 5.4 um inside its lower edge, clear of the keep-out, as an H of
buffers from the west end to a low tap in every column, with repeaters on
segments over 70 um. Each low tap drives a high tap 5.4 um inside the
spine's upper edge. A tap feeds its partition's clock pin and the heads of
its regions: the strip beyond the partition, reached over it on M6 and M7,
and its half of the spine. Column 1, whose middle lies over the keep-out,
takes its taps 5 um past the keep-out's east edge. Every clock pin on
``clk`` joins the region of its column and zone, and gate copies form
regions apart from the registers. The tree builder grows each region from
its head with leaf clusters of at most 20 um, which gives spare groups
leaves of their own.

The balance is measured at SS on the legalized placement. The partition
pins take small buffers first, so that they lead the registers by the
partitions' own insertion (149.9 ps). Each early region then takes a chain
of small buffers ahead of its head for its distance to a fixed target, and
two more rounds add one buffer where a region is still 9 ps early. The
trials in the following table ran on the placement of ``make-signoff-1``
(``top-cts-10`` and ``-11``) and of ``top-place-15`` (the rest). The
regions' mean arrivals are read at the end of the balance.

==============  ==========================================  ==============  ==============
Run             Form                                        Regions, SS     Regions, FF
==============  ==========================================  ==============  ==============
``top-cts-10``  two trunks, gate copies moved up one stage  532 to 568 ps   333 to 343 ps
``top-cts-11``  two trunks, gate copies in regions          515 to 571 ps   332 to 344 ps
``top-cts-12``  as 11, whole stage                          526 to 585 ps   333 to 355 ps
``top-cts-13``  one trunk with risers                       572 to 621 ps   359 to 379 ps
``top-cts-15``  one trunk, pins padded first                622 to 642 ps   375 to 399 ps
``top-cts-16``  as 15, pin chains rounded down              616 to 634 ps   369 to 394 ps
``top-cts-17``  as 16, trunk repeaters past 110 um only     580 to 598 ps   356 to 380 ps
``top-cts-18``  as 17, pin chains at 35 ps a buffer         570 to 588 ps   350 to 375 ps
==============  ==========================================  ==============  ==============

The regions' means hide the spread inside a region. In ``top-cts-10`` the
gated flops of a spine region saw the clock up to 50 ps after its free ones,
because the tree builder grows gate copies as a tree of their own, deeper
than its register tree, and moving each copy up one stage did not close
that. With a region for each kind the spread of every register's arrival
fell to 515 to 586 ps (``top-cts-11``), against 350 to 588 ps for the tree
of ``make-signoff-1``. A first balance that added one buffer a round to
every region over 8 ps early ran up the latest region with each round (540
to 622 ps in eleven rounds) and was replaced by the chain against a fixed
target. Padding the heads after the partition pins moved the strips by up
to 35 ps (``top-cts-14``), because a pin's chain unloads its tap, so the
pins now go first.

Two trunks parted at the root (``top-cts-12``) left 4.4 ps of reconvergence
credit on a path of 620 ps between the rows, which the 5% of OCV charges on
both sides. The one trunk keeps the clock paths of a column common up to
its low tap, at about 40 ps more insertion for the upper half. With a
repeater every 70 um the trunk was eight stages deep (about 330 ps to a low
tap in ``top-cts-16``), and repeaters only on segments over 110 um saved
36 ps. The partition pins then set the target, since the buffer that drives
a pin gives more than the others and the chains overshot, and chains
counted at 35 ps a buffer with two refinement rounds brought the insertion
to 570 to 588 ps at SS (``top-cts-18``), against a mean of 441 ps for the
tree of ``make-signoff-1``. The balance chains are most of the difference,
and a pin chain that measures its first buffer is the next step.

5. The tree stage on the new placement
======================================

``top-cts-12`` and ``top-cts-14`` ran the whole tree stage, repair on a
global route's parasitics included, on ``top-place-15``. The stage's own
report gives the figures in the following table.

==============  =============  ============  =============
Run             Setup (SS)     Hold (FF)     Hold (SS)
==============  =============  ============  =============
``top-cts-9``   -33.9 ps (3)   -23.4 ps      not read
``top-cts-12``  -90.2 ps (22)  -21.4 ps      +18.7 ps
``top-cts-14``  -92.4 ps (3)   -21.6 ps      -2.3 ps
==============  =============  ============  =============

In ``top-cts-12`` the worst output was ``mc_req_addr[31]`` (-90.2 ps), whose
registers feed the line compares as well as the pins and were left in the
spine by the first form of the port-register search. The floorplan now
takes them too (1,236 south pins, 1,896 cells). The next fifteen misses
(-44 to -72 ps) run from the core reset synchronizer to the clock gates'
enables and the ring FIFO pointers: hold repair put two BUFx2 after its
output (151 ps), and a gate copy's enable is checked at the gate, one
gate's delay ahead of its flops. Its worst hold paths are ring FIFO words
(-21.4 ps), whose ring clock carries 150 ps of uncertainty. With one trunk
(``top-cts-14``) the reset misses are gone, since those paths now share
their clock up to a column tap, and the three misses left are the
``mc_req_addr`` outputs (-92.4, -38.4 and -29.3 ps) that the floorplan now
places beside their pins. Hold repair in both runs stopped with
``RSZ-0064`` on the ring FIFO words and on scan enables of the ring
domain.

6. Floorplan check on final databases
=====================================

``scripts/check_floorplan.py`` now leaves out taps, decap and fill, judges
the 52% target on the placed database that ``--placed-odb`` names, and
reports what the tree and repair added since, apart. On the partition of
``make-signoff-1`` it read 52.7% at placement, grown by 0.5% for the tree
and 2.4% for repair by the final database, and passed. Given the final
database alone it failed, as it must, at 55.8%. ``make signoff`` passes the
placed database of each level.

7. The next full run
====================

``make-signoff-2`` builds this commit's sources in a build folder of its
own: the partition with the scrub-queue and reserved-pin RTL from 12:46,
the top from 13:27, then ``make signoff``. The partition's ECO stopped on
signal 11 in the first move of its setup repair:

.. code-block:: text

   eco: before, setup -7.1 ps, hold 10.0 ps at fast and 34.4 ps at slow
   [INFO RSZ-0094] Found 45 endpoints with setup violations.
   Signal 11 received

Two copies of the stage on the same routed database showed the cause.
Without buffering it stopped the same way. Without buffer removal it ran
through and took setup from -7.1 to +14.7 ps, so the ECO now repairs
without buffer removal, and the partition's stages from the ECO on ran
again. The partition then ended at setup +0.3 ps and hold +10.1 ps, and
its sign-off run (``partition-signoff-5``, without ``--record``) passed 27
checks, among them DRC, LVS, equivalence, IR drop (0.65%) and power
(34.2 mW). It failed the die-area goal:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2/max: 11573 (at most 11500)

The floorplan had sized the core again from the cell area, which the scrub
queue of design review row M5 raised by 2%. The core now stays at its size
at the RTL freeze (83.862 by 125.820 um, a die of 11,476 um2), and the
floorplan checks the utilization that this gives against 52 +- 2% (52.5%,
and seen to fail at 59.6% on a core 10 um narrower). The top grew with the
partitions to 402.192 by 365.040 um, and returns to 400.896 by 362.880 um.
The top's first placement in this run, on the wider partitions and with
the present RTL, read setup -0.3 ps on 2 endpoints and 7,203.7 um2 of
cells. ``make-signoff-2`` was started again from the partition's floorplan
at 15:31, the top's floorplan and placement beside the partition's later
stages. Its figures follow in the next record.
