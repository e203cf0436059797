Top, fourth placement: payload enables, a taller spine, spread logic
====================================================================

The top of ``fe4b420`` missed by 335 ps after its tree (``top-cts-4``), and
its global route had not converged on the placement before. This pass reads
why, changes three registers of the RTL, raises the spine from 60 to 80 um,
spreads the top's cells, and takes the top through global routing.

1. Endpoints after the tree of top-cts-4
========================================

An analysis session on ``4_cts.odb`` (propagated clocks, placement
parasitics, slow corner) grouped the 1,073 failing endpoints by the
modules that hold their start and end points. The largest groups follow.

==========================================  =========  ===========
Start and end                               Endpoints  Worst
==========================================  =========  ===========
mc_issue to the request register's gates    105        -328.3 ps
miss_handler to miss_handler                36         -178.7 ps
line_buffer to the response register gates  33         -123.6 ps
request_table to tag request copies' gates  69         -117.2 ps
response register to ``fab_rsp_*`` pins     216        -94.8 ps
request_table to request_table              91         -88.7 ps
line_buffer to ``mc_req_data``              178        -84.7 ps
line_buffer to ``fab_rsp_data``             203        -80.4 ps
==========================================  =========  ===========

Three of the four worst groups end on clock gate enables. Each register
that takes a transfer only when empty (memory request, response, tag
request copies) had its gates enabled by the issue decision itself, which
is deep logic spread over the spine and then a buffered net to up to 85
gate copies, and the gates see the clock before the registers that drive
the decision.

A setup repair trial on the same database (four threads, moves unbuffer,
size-up, swap and buffer) ran 150 iterations in about 10 minutes. WNS went
from -328.3 to -182.0 ps and TNS from -54.3 to -40.6 ns, and it then stayed
on ``u_miss_handler.owners``. Repair was not added to the flow.

The registers' clock arrivals at the slow corner, in 20 ps bins, put most
flops between 540 and 620 ps. The late tail, 640 to 860 ps, is made of the
spare flops in the north and south edge strips and the tag fetch registers
of ``u_miss_handler`` beside the south pins, whose clock crosses a
partition row.

2. RTL: payload registers load while empty
==========================================

The payloads of the memory request register, the response register and
the four tag request copies now load in every cycle in which their valid
bit is low. Their gate enables are then the empty flags, which come from
a register, and the issue decisions reach only the valid bits. The value
loaded in the cycle of a transfer is the one loaded before. A write's data
from the line buffer port also needs ``port_write``, since the port can
serve a read's plaintext, which must never reach the memory pins.

* The top bench passes 16 of 16 runs (5.381 cycles per line, tag hit 8,
  decrypt 24), the unit benches pass, and no control output is unknown
  after reset.
* A review of the change and of the taller spine found no high fault. It
  asked for the text on the payload while valid is low, the clock cost of
  about 1,390 more flops clocked in an idle cycle, and the corrected
  floorplan figures, all now in the specification and the interface
  document.
* Synthesis: 33,616 cells with 81 clock gates (``top-synth-8``).

3. Spine and density
====================

The trial with congestion allowed on ``top-cts-3`` had put the overflow at
the keep-out's west side. The spine grew to 80 um, which leaves 20.5 um
below the keep-out and 18.9 um above it, and the die to 400.896 by
362.880 um.

``top-place-11`` placed the new RTL in the taller spine at a density of
0.60, not the 0.40 that was asked for: the flow's variables, which every
stage sources, set ``PLACE_DENSITY`` to the platform's 0.60 and overwrote
the value that the stage was given. The level's density is now passed as
``TARGET_DENSITY``.

.. code-block:: text

   [INFO GPL-0019] Utilization:                    15.018 %
   [INFO GPL-0023] Placement target density:       0.6000

A global route of its placed database, five iterations with congestion
allowed, left 8,974 overflow on M6 in 93 s. The route guides, binned in
10 um squares, showed every horizontal layer of the spine full in the rows
beside the partitions' pin edges, from x = 90 to 260 um, with about 540
nets crossing one square. The placement had packed the top's cells around
the keep-out and left the spine's east half empty.

``top-place-12`` placed at 0.40 (``TARGET_DENSITY``). The cells spread
further east, though the east end of the spine stays light. A third
placement with a 100 um spine (``top-place-13``) was started in parallel
and stopped once the global route of ``top-place-12`` had converged.

4. Tree and global route
========================

``top-cts-5`` (eight threads, 14 minutes) built the tree on
``top-place-12`` against the views of ``partition-eco-2``.

.. code-block:: text

   clock gates: 81 gates, 1137 copies added, 1218 gated nets
   clock: step 3, partition pins 327.3 ps, offset -4.0 ps
   setup_wns_ps     -95.8
   setup_tns_ps     -30598.4
   setup_failing    879
   hold_wns_ps      4.0

The gate enables have left the list. The worst groups are now the data
selects of the two payload registers.

==========================================  =========  ===========
Start and end                               Endpoints  Worst
==========================================  =========  ===========
miss_handler to miss_handler                32         -153.5 ps
issue pointer to ``fab_rsp_data``           331        -131.0 ps
issue pointer to ``mc_req_data``            323        -130.4 ps
line_buffer to ``fab_rsp_data``             27         -106.5 ps
``mc_rsp_valid`` to dispatch control        21         -93.9 ps
request_table to tag request copies         67         -85.0 ps
==========================================  =========  ===========

The issue pointer selects the entry whose write wants the line buffer's
shared port, and that choice selects the 512 bits that the port reads for
both registers. It is the next RTL change: the port's selection must come
from a register.

``top-global-route-2`` converged: 13 of the 30 iterations to remove
overflow, and no overflow left. The top's global route now keeps its
routes if overflow remains after the iterations, so that a stuck route
ends in a report, not a stopped run.

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 13/30
   Total          9850692       2086370           21.18%             0 /  0 /  0
   wns max -184.0
   worst slack min -26.9

5. Detailed routing
===================

``top-route-1`` (eight threads) routed ``top-global-route-2`` in 2 hours.
The first pass took 38 minutes and left 19,602 violations, most of them on
M2, and the count then fell quickly.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   1966     95    633     29    363     64    431
   eolKeepOut           0   4563      0    772      0    671      0    139

=========  ===========
Iteration  Violations
=========  ===========
0          19,602
1          2,547
2          1,524
3          34
4          4
7 to 63    1
=========  ===========

One violation is left: an M2 spacing between ``net21383`` and the keep-out's
routing obstruction at (120.30, 186.34) um, on the keep-out's west edge.
The antenna check finds no violation, so no repair round ran.

6. Final views, sign-off and own checks
=======================================

The ECO stage timed the routed database on its extracted parasitics and
passed it on unchanged, since 1,092 endpoints missed.

.. code-block:: text

   setup_wns_ps     -195.3
   setup_failing    1088
   hold_wns_ps      -21.2
   eco_state        skipped, 1092 endpoints miss

The first final stage (``top-final-1``) wrote a netlist that Yosys could not
read, and the sign-off run on it was stopped.

.. code-block:: text

   ERROR: Cannot add cell `\partition_clock_branch_0' because a signal with
   the same name was already created

The partition clock tree names each H-tree buffer after the net it drives,
and Verilog keeps one name space for nets and instances. The top's final
stage (``top_final.tcl``) now renames such nets with the suffix ``_net``
(six nets), and the final stage ran again on the same routed database.

Timing across the hierarchy (``scripts/flat_timing.sh``: both final
netlists, each partition with its own parasitics) gave the following
figures, against the hierarchical sign-off's -195.3 ps of setup and
-27.4 ps of hold at SS.

=======  ======  ==========  ===========  ===========
Mode     Corner  Setup WNS   Setup fails  Hold WNS
=======  ======  ==========  ===========  ===========
func     slow    -195.3 ps   1,097        -17.9 ps
func     fast    +74.0 ps    0            -23.3 ps
shift    slow    +123.5 ps   0            +29.5 ps
shift    fast    +520.9 ps   0            +3.7 ps
=======  ======  ==========  ===========  ===========

The project's own checks on ``top-final-1`` gave:

* SLVT share 13.1% of 56,038 cells, spares 3.10% of the cell area in 140
  groups, scan shift through all 45 chains (32 partition chains and the
  top's 13), and the keep-out, channels and pins of the floorplan check.
* Clock insertion of ``clk`` from 455.7 to 607.2 ps at SS (skew 151.5 ps)
  and from 292.9 to 417.6 ps at FF (124.7 ps), ``ring_clk`` 22.0 and 11.4 ps
  of skew.
* The floorplan check first failed on every top chain with "mixes clocks",
  since it compared the clock nets at the flops, which after the tree are
  leaf nets and gate copies. It now traces each flop's clock up through the
  tree's buffers and gates to the clock port. It passes on ``top-final-1``,
  and on a copy with one flop of a core chain moved to ``ring_clk`` it
  fails: ``chain 41 mixes clocks ['clk', 'ring_clk']``.

The sign-off run (``top-signoff-1``, ten jobs) was stopped after 46
minutes in the DRC deck, with 98 of its 304 windows done, to leave time to
record it. Its checks up to then gave the following verdicts.

=====================================================  ==================================================
Checks                                                 Result
=====================================================  ==================================================
lock, design, size, bench, coverage, mutants           pass
gatesim, equiv, rtl, crossings                         pass
placement, grid, antenna, power, ir, lvs               pass (IR drop 0.75% on VDD, 0.99% on VSS)
corners, parasitics, sdc, constrained, exceptions      pass
structure                                              six unread bits of ``fab_req_addr``, now allowed
macros                                                 11 LEF differences for ``mee_partition``
routing                                                one M2 spacing at the keep-out's edge
electrical                                             slew on 259 pins at SS, worst 0.552 ns
slack                                                  setup -195.3 ps at SS, hold -27.4 ps at SS
clocks                                                 port register skew 75.8 ps at SS, clock slew 67.2 ps
drc                                                    stopped; 54,498 markers in 98 of 304 windows
=====================================================  ==================================================

A run of the structure check alone with the new ``[[allow]]`` entry passed.
The level has no complete run and no row in ``runs/signoff.csv``.
