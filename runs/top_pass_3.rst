Top, third placement, clock gates at the leaves
==============================================

The top was placed again on the RTL of 3ef21bc against the views of the
partition's third pass, and its tree was built with the clock gates copied
to the leaves. Trials on the placement of ``top-place-8`` came first, outside
the make targets.

1. Trials on top-place-8
========================

The trials built the tree with the new gate copies and then ran one repair
step at a time, each on three threads.

* Copies of each gate, at most 24 flops within 16 um each, gave 632 copies
  for 46 gates. The gates then saw the clock about 90 ps ahead of the
  registers that drive their enables (the register tree's leaves at
  504 ps, the copies at about 410 ps), against 250 to 430 ps with one gate
  for each enable.
* Electrical repair with a slew margin of 40% inserted 4,254 buffers in
  1,878 nets and strung high-fanout nets on chains of up to 11 buffers.
  Without the margin it inserted 942 buffers in 376 nets. Setup read
  -264.5 and -260.7 ps, 1,475 and 1,727 endpoints at the start of repair.
* Setup repair took more than 15 s an iteration, since each re-times the
  whole level (``findRequireds`` at every step), and 100 iterations had not
  ended after 26 minutes. Hold repair took 475 s, inserted 6,759 hold
  buffers and left -8.8 ps at 37 endpoints (RSZ-0064), with setup
  unchanged.

The endpoints that missed after electrical repair fall in the groups of
the following table.

==========================================  =========  ===========
Endpoints                                   Count      Worst
==========================================  =========  ===========
Gate enables of the line buffer             23         -260.7 ps
Gate enable of the memory request register  84         -255.0 ps
Block data into partitions 0, 3, 4 and 7    505        -228.9 ps
Tag request fields into partitions 3 and 7  45         -154.7 ps
Response data to the fabric                 234        -106.0 ps
Memory request data                         228        -101.4 ps
==========================================  =========  ===========

The block data paths start at one register, ``block_write``, that selects
all 512 multiplexers of ``blk_in_data``, and the tag request fields drive
the same pin of all eight partitions. The memory request register's gate
enable is nine to thirteen gates deep from the tag result and the issue
pointer. Setup repair at the top was therefore left out after placement
(``top_clock_tree.tcl`` and ``top_global_route.tcl``), and the copies of the
next section were added to the RTL.

2. Placement and tree
=====================

Run ``top-place-9`` (six threads) placed the top of 34,022 synthesized cells.
Its global placement took 91 minutes, most of it in the timing-driven
passes' electrical repair, and its detailed placement 20 minutes.

.. code-block:: text

   setup_wns_ps   -0.0
   hold_wns_ps    -140.8
   cells          42866
   slvt_pct       16.1
   utilization    73.4

The density picture (``nutria_mee_placed.png``, of ``top-place-10`` below)
looks the same for this run: the spine's east half is again nearly empty,
and the channels between partitions are dense.

Run ``top-cts-3`` (ten threads, 14 minutes) built the tree against the views
of ``partition-eco-1``.

.. code-block:: text

   clock gates: 78 gates, 995 copies added, 1073 gated nets
   clock: top registers 475.8 ps, partition pins 263.0 ps, partition inside 148.1 ps, offset 64.7 ps
   clock: step 3, partition pins 330.6 ps, offset -2.9 ps
   [INFO RSZ-0038] Inserted 1590 buffers in 715 nets.
   [INFO RSZ-0046] Found 5723 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 244 hold buffers.
   setup_wns_ps     -228.0
   setup_failing    1045
   hold_wns_ps      3.8
   cells            54357
   utilization      74.5

Before electrical repair setup read -1,396.2 ps, since the gate copies
share enable nets that had no buffers yet. The registers' arrivals spread
from 403.4 to 614.4 ps at SS, the extremes at spare flops. The worst
remaining paths are given in the following table.

============================================  =====================  ===========
Start                                         End                    Slack
============================================  =====================  ===========
``u_tag_issue.tag_req_owners[5]``             partition 7            -228.0 ps
``u_tag_issue.tag_req_owners[5]``             partition 3            -216.8 ps
``u_mc_issue.issue_pointer[0]``               request gate copies    -201.0 ps
``u_line_buffer.write_queue[6]``              line buffer gate       -194.7 ps
============================================  =====================  ===========

3. Global route
===============

Run ``top-global-route-1`` on ``top-cts-3`` did not converge. In 101 minutes
on one thread it ran 67 iterations to remove overflow, and after each 30 it
dropped the non-default rule of one clock net (GRT-0273) and started again.
It was stopped, so the top has no routing.

A trial on the same database, with five iterations, congestion allowed and
the 29 clock nets' non-default rules taken off, took 230 s and left
overflow at 9,832 GCell edges, 9,233 of them on M6. Usage was 15% on M6 and
25 to 41% on M2 to M5, so the overflow is local. The congestion report puts
1,460 of its overflow units in the following 20 um squares.

==========================  ========  ===========================================
Square (x, y)               Overflow  Where
==========================  ========  ===========================================
120 to 140, 140 to 160 um   719       south-west corner of the monitor keep-out
120 to 140, 180 to 200 um   186       north-west corner of the keep-out
120 to 140, 120 to 140 um   142       below it, at partition 1's pin edge
120 to 140, 160 to 180 um   87        west edge of the keep-out
140 to 160, 180 to 200 um   57        north edge of the keep-out
==========================  ========  ===========================================

The keep-out with its halo is 40 um tall in the 60 um spine, so the spine's
east-west traffic on M2 to M5 has two lanes of 10 um beside it, and the rest
must climb to M6 and M7 at its west edge, where the densest logic of the
spine also stands. The next placement must keep the logic away from the
keep-out's west side and use the spine's empty east half, or the spine must
grow.

4. RTL copies and the next placement
====================================

Commit fe4b420 gives the block data select a copy of ``block_write`` for
each 64 bits and the broadcast tag request fields a copy for each column of
two partitions, and lets the memory request enable read the stale bit by
issue pointer. The top's ports match the old RTL cycle for cycle in all 12
bench runs, and it synthesizes to 33,220 cells with 81 clock gates
(``top-synth-6``).

Run ``top-place-10`` placed it against the views of ``partition-eco-2`` in 73
minutes (global placement 51), and ``top-cts-4`` built its tree in 13. The
figures against the old RTL are given in the following table, at SS with
parasitics estimated from placement.

=====================================  ==============  ==============
Figure                                 RTL 3ef21bc     RTL fe4b420
=====================================  ==============  ==============
Placed setup WNS, ideal clock          -0.0 ps         +0.1 ps
Placed cells                           42,866          41,617
Gate copies                            995             1,044
Setup WNS after the tree               -228.0 ps       -335.3 ps
Failing setup endpoints                1,045           894
Setup TNS                              -45,583 ps      -41,206 ps
Worst slack into blk_in_data           -228.9 ps       +185.2 ps
Worst slack into tag_req_*             -228.0 ps       +281.0 ps
Hold WNS at FF                         +3.8 ps (0)     -2.8 ps (2)
=====================================  ==============  ==============

The first column's two partition rows come from the trial of section 1 and
from ``top-cts-3``. The copies take the block data and tag request paths off
the list. The worst path is now the memory request register's gate enable,
from ``u_mc_issue.issue_pointer[0]`` through thirteen levels and a buffered
net to 85 gate copies, at -335.3 ps. Its enable has to be formed a cycle
earlier, without adding a cycle to the tag hit latency, which has none to
spare (8 of 8). The top has not been routed on this RTL.
