Partition, second pass to GDS
=============================

The committed flow (commit 6be1a95, RTL of 99b7369) placed, routed and
signed off the partition again, this time with the spare groups at the core's
edges, the tie net of the scan outputs renamed after stitching, and route
repair that aims 25 ps above setup and keeps 15 ps of hold. Every stage ran
on six threads, from synthesis at 06:13 to the views at 07:50.

The following table gives the figures of each stage, at SS for setup and at
FF for hold, with the tree's parasitics estimated from placement and those of
the routes from global routing, and extracted parasitics for the last column.

=========================  =========  =========  ==========  ===========  ==========
Figure                     place-9    cts-7      groute-3    route-2      final-2
=========================  =========  =========  ==========  ===========  ==========
Setup WNS                  +0.2 ps    +7.8 ps    +2.7 ps                  -3.1 ps
Failing setup endpoints    0          0          0                        4
Hold WNS                   -4.9 ps    +7.0 ps    +11.5 ps                 +7.3 ps
Cells                      18,540     21,157     21,866                   21,866
Utilization                53.6%      56.1%      56.7%                    56.7%
Router violations                                            0
Stage time                 27 min     4 min      12 min      45 min       9 min
=========================  =========  =========  ==========  ===========  ==========

The place column's time includes synthesis, floorplan and global placement;
the final column's includes the three timing views. Global routing read
-41.4 ps before repair, and repair sized 199 cells, added 53 buffers and 653
hold buffers. It did not reach its 25 ps aim, and stopped at +2.7 ps. The
router's passes left 5,546, 936, 656, 88, 24, 22, 22 and 0 violations.

Sign-off
--------

Run ``partition-signoff-2`` (every check, 43 min on three cores) gave
SIGNOFF FAIL, and the failures are the pending rows that nothing fails under
any more: equiv, rtl, structure and record. The open items are slack and
gatesim. Its main lines follow.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2218 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  routing      6 of 6 items passed, 400 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  mutants      2 of 2 items passed, 2558 s
   OPEN  slack        35 of 36 items passed, 905 s
         fail setup/func/SS: -0.003092 ns (at least 0), reg_in_index[4] to
         u_reg_station/key_word[2][9]$_SDFFCE_PN0P_/D; 4 of 5229 endpoints miss
   OPEN  gatesim      12 of 24 items passed, 2204 s
         fail final/test=workload: fails from seed1: %Error: mee_tag_issue.sv:273:
         Assertion failed in nutria_mee_tb.dut.u_tag_issue: two tag banks answered
         in one cycle

The figures against the first run are given in the following table.

===========================  ====================  ====================
Figure                       partition-signoff-1   partition-signoff-2
===========================  ====================  ====================
Setup WNS at SS              -18.3 ps (7)          -3.1 ps (4)
Hold WNS at FF               +3.1 ps               +7.3 ps
IR drop, worst rail          0.68%                 0.66%
Power at TT, workload        33.6 mW               33.64 mW
Clock skew at SS             29 ps                 34.5 ps
Port skew at SS                                    18.4 ps
Clock slew at TT                                   35.4 ps
DRC, LVS, routing            pass                  pass
equiv, rtl, structure        fail                  pass
===========================  ====================  ====================

The tie net fix cleared structure and equiv. The rtl check now pairs every
register and passes, with 428 of 7,828 compare points (the tag RAMs' inputs)
resting on 20,000 random cycles rather than a proof.

Open
----

The four failing endpoints are the register station's key words, reached
from ``reg_in_index[4]`` through the station's index tree, as in the first
run. No repair runs after detailed routing yet.

Every gate-level run passes on the synthesized netlist. On the final
netlist the twelve runs from random start 1 stop at the second clock edge
(the message's ``[1000]`` is in ps), and starts 2 and 3 and all ones pass.
The netlist is not at fault. The top's check in ``mee_tag_issue`` (and the
one in ``mee_line_buffer``) armed after the first edge with the core reset
low, but the synchronizer's power-up value let the core reset rise for one
cycle at the second edge, while the partitions' reset registers still held
their power-up values. The outputs then read the random start, which differs
between the two netlists only because the flattened registers are named
differently. A later change arms the checks only after the reset has been
low for four edges, the length that the specification gives.
