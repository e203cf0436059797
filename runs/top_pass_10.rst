Top pass 10: ECO, final and sign-off of make-final-3
=====================================================

This record ends the top of ``make-final-3`` (record ``top_pass_9``), a
clean clone of 9dbf88b with the tree and global-route changes up to
b078a94, and gives the first sign-off of both levels from one build
folder. It also gives the global route change of ab720ea, tried on the
same tree, and the build that follows it (``make-final-4``).

1. ECO stage
------------

The first ECO run on ``top-route-9`` held back a quarter of M6 and M7 in
its full route, as the platform sets it, and was stopped. The stage now
takes the top's own layer adjustment in every full route and keeps its
routes under congestion (``flow/scripts/top_eco_route.tcl``). Its second
run (``top-eco-10``) gave the following figures.

.. code-block:: text

   eco: before, setup -77.6 ps, hold -7.8 ps at fast and 4.1 ps at slow
   eco: 34 isolation buffers
   eco: 459 instances new, resized or moved, 61320 nets routed again

Setup repair reached +20.1 ps on its estimate (257 endpoints, 310 cells
resized, 7 buffers, 29 clones) and hold repair +5.1 ps with 8 buffers.
The full global route ended with no overflow (M6 at 10.66%), and
detailed routing with 2 markers. The route lost most of the repair, as
the global route stage had done before ab720ea.

==========================  =================  ================
Figure                      Before the ECO     After the ECO
==========================  =================  ================
Setup WNS at SS             -77.6 ps           -46.9 ps
Setup TNS at SS             not recorded       -615.1 ps
Setup endpoints failing     not recorded       33
Hold WNS at FF              -7.8 ps            -3.0 ps
Hold WNS at SS              +4.1 ps            +12.5 ps
Router markers              3                  2
==========================  =================  ================

The final stage (``top-final-10``) read 59,678 cells, 9,138.2 um2 of cell
area at 71.0% of the top's rows, and SLVT at 9.3%. Insertion delay ran
from 477.9 to 694.0 ps at SS (216.1 ps between the earliest and the
latest clock pin, spare flops and clock gate inputs included) and from
300.7 to 443.9 ps at FF. The routed level is in
``nutria_mee_routed_make_final_3.png``.

2. Sign-off
-----------

``make signoff`` in the same folder ran ``signoff run --record`` on both
levels (signoff 1.6d). The partition passed every check.

=============================  ===============
Figure (``mee_partition``)     make-final-3
=============================  ===============
Verdict                        SIGNOFF PASS
Setup WNS                      +1.1 ps
Hold WNS at FF                 +5.5 ps
Power at TT                    34.27 mW
Static IR drop                 0.68%
DRC                            0
Die area                       11,476 um2
Utilization                    57.5%
Clock skew                     25.5 ps
Port skew                      11.6 ps
Lines and branches             100%
Mutants, all and control       100% and 90%
=============================  ===============

The top failed on the classes below. Every functional check passed
(bench, coverage 99.79% of lines and 99.24% of branches, mutants 29 of 30
and 18 of 20, gate-level simulation, equivalence, RTL check, structure
and crossings), as did placement, macros, grid, LVS, power (293.1 mW at
TT) and the constraint checks.

==============  ==============================================================
Class           ``nutria_mee`` in make-final-3
==============  ==============================================================
slack           setup -46.9 ps at SS (33 endpoints,
                u_dispatch.history_lower[21] to u_response.fab_rsp_data[284]),
                hold -4.5 ps at FF and -2.5 ps at TT (4 endpoints,
                scan_in[21] to partition_scan_in[21])
clocks          port skew 74.8 ps at SS (300 of 2,441 port registers over
                45.45 ps), 56.0 ps at TT (29), 45.65 ps at FF (1); clock
                slew 152.2 ps at TT on spare_17_8_flop_0/CLK, 98 pins over
                60 ps
electrical      slew over 0.32 ns on 551 pins at SS, 59 at TT, 34 at FF, worst
                _42716_/B at 0.552 ns
routing         2 M2 spacing markers against the monitor keep-out's routing
                obstruction, at x = 120.306 um (y = 181.863 and 185.949 um)
drc             4 markers of M6.W.2 (M6 wider than 0.64 um) at x = 199.6 um,
                in 304 of 1,517 windows
ir              passes, 1.35% on VSS and 1.35% on VDD, so the pending row
                fails and is removed
==============  ==============================================================

The static drop now meets its limit with the partitions' own power
counted: 9.45 mV on VSS at a clock buffer of the spine (103.7, 87.5 um)
and 9.42 mV on VDD, against 3.39% in ``make-signoff-1``. The wide M6 pair
over the partitions' middle rows (record ``top_power_grid``) carries that
current, and it is also the cause of the four M6.W.2 markers: its straps
are 0.864 um wide. Splitting each into straps of at most 0.64 um with the
same total width is the fix for the next floorplan. The drop maps of the
run, drawn by ``scripts/drop_map.py`` from the sign-off solver's voltages,
are ``nutria_mee_drop_vdd_make_final_3.png``,
``nutria_mee_drop_vss_make_final_3.png`` and
``mee_partition_drop_vdd_make_final_3.png``. The top's worst points lie in
the channel between the first two columns of the lower row (x = 103 um,
y = 85 to 135 um), among the clock buffers there.

Flat timing (``scripts/flat_timing.sh`` on the final databases) read as
follows.

.. code-block:: text

   FLAT func slow setup_wns_ps -60.3 setup_tns_ps -1422.2 setup_failing 78 hold_wns_ps 5.8 hold_failing 0
   FLAT func fast setup_wns_ps 179.1 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps -5.3 hold_failing 5
   FLAT shift slow setup_wns_ps 266.0 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 9.2 hold_failing 0
   FLAT shift fast setup_wns_ps 613.2 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps -5.7 hold_failing 2

The flat worst path (-60.3 ps) runs from u_dispatch.capture[182] in the
south strip's register tree into u_partition_1/u_crypto.entry_data[54].
Its launch clock passes seven BUFx2 delay cells that balance the south
strip (620 ps at the flop, against 577 ps at the partition's flop), and
its data crosses three BUFx2 wire buffers (259 ps) and an OA21x2 (170 ps)
before the partition's own input and hold buffers. The top timed the
same path to the partition's pin through its view and read it above
-46.9 ps. The flat report with slews (flat timing run again on the same
databases with ``-fields {slew cap fanout}``) shows the edge at the
partition's pin at 259.8 ps, from an OA21x2 driving 31.5 fF, and the
partition's first hold buffer taking 126.5 ps behind it (hold4627).
Whether the partition's view gives the same delay at that edge was not
checked. A maximum transition
on the partition's inputs in its view, which the top's electrical repair
then meets, is the next change for this class.

3. Causes of the clock classes
------------------------------

The clock slew at TT was read pin by pin on the final database with the
sign-off parasitics, by a short STA script that is not kept. It found the
98 register clock pins over 60 ps that sign-off counts.

=====================================================  ======  ==========
Net kind                                               Pins    Worst (ps)
=====================================================  ======  ==========
Leaves reaching spare groups in the channels           33      152.2
Nets of clock gates and their copies, 11 or 12 flops   47      67.6
One leaf of the south strip, 18 flops over 20 um       18      72.3
=====================================================  ======  ==========

The spare groups in the channels (x = 102.7 and 298.8 um) join the
region of the nearest column, and the tree builder hangs them on a leaf
of that region's tree over a long wire. A copy of a clock gate drives its flops
without a tree, and the ICGx2 chosen for 12 flops or fewer is too weak for
60 ps at TT. The port skew at SS follows the same tree: the south strip's
port registers sit behind seven BUFx2 delay cells, the mc_req_data
registers of column 2 behind gate copies near the clock head (514 ps on
extracted parasitics of ``top-route-9``), and the latest at 625 ps.

4. Global route stage, ab720ea
------------------------------

``top-global-route-9`` had lost its repair because antenna repair drops
routes under congestion (EST-0005) and the stage then routed the level
again. The stage now follows antenna repair with an empty incremental
route, which restores them. Tests on the partition's congested route
showed the routes kept after ``global_route -end_incremental``, lost after
``repair_antennas`` (not after ``check_antennas``), and back after the
empty incremental pair. The stage ran again on the tree of
``top-cts-21`` (``top-global-route-10``, a trial build on ab720ea).

=========================  ======================  ======================
Figure                     ``top-global-route-9``  ``top-global-route-10``
=========================  ======================  ======================
Setup WNS at SS            -44.9 ps                -10.1 ps
Setup endpoints failing    66                      1 (mc_req_data[183])
Hold WNS at FF             +12.1 ps                +9.9 ps
Full route after repair    yes                     no
=========================  ======================  ======================

5. Next build
-------------

``make-final-4`` is a clean clone of ab720ea (the request table fix of
8368856 and the global route change above), which was started from its
placement. The floorplan fix of the M6 straps, the clock gate drive and
the leaves to the channel spare groups come after it.
