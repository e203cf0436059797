Top ECO keeping the untouched routes
====================================

The run ``top-eco-keep-1`` took the routed top of ``make-final-3``
(``5_route.odb`` and the partition's views of that build) through the new
ECO stage, in a build folder of its own, on two threads. The stage was run
session by session with the environment of the ``top-eco`` recipe, not
through make.

1. Cause
--------

In ``make-final-3`` the ECO stage read setup at -77.6 ps and hold at
-7.8 ps at FF, repaired to +20.1 ps, removed every signal wire and routed
the level again, and ended at -46.9 ps and -3.0 ps (``top-eco-10``). Two
things can lie behind the loss. The full route may take other ways than the
routes that repair was estimated on. Repair itself saw no wire at all on the
nets that it changed, because the session read SPEF but never set up an
estimate:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0094] Found 257 endpoints with setup violations.

2. Fix
------

The top's stage now has three sessions. ``eco_timing.tcl`` extracts the
routed database and writes its SPEF. ``top_eco_route.tcl`` reads the
database afresh, so the router's patches are intact, loads the global
routes from the stored guides with ``global_route -start_incremental``, runs
``estimate_parasitics -global_routing`` and then reads the SPEF for each
corner. Unchanged nets keep their extracted parasitics, and each net that
repair changes is estimated on its new global route. Unchanged cells are
locked for legalization. A net loses its wire only where it is new or one
of its pins is new, gone, moved or of another shape. A second
``eco_timing.tcl`` session extracts the result. The partition keeps the
shared ``eco.tcl`` with its full reroute, since that is simpler and was not
in question here, and both stages source the repair from
``eco_repair.tcl``.

With the estimate set up, ``insert_buffer`` stopped on signal 8 in
``dpl::Opendp::pointOffMacro``, since repair then legalizes each new buffer
and the placer had not read its rows. A ``check_placement`` before repair
cured that.

3. Results
----------

Repair took 3.1 minutes and reached the same estimate as before, while the
global route of the 350 changed nets took 0.8 minutes:

.. code-block:: text

   eco: before, setup -77.6 ps, hold -7.8 ps at fast and 4.1 ps at slow
   [INFO RSZ-0051] Resized 288 instances: 99 up, 0 up match, 0 down, 189 VT
   eco: on the estimate, setup 20.5 ps, hold 5.1 ps
   eco: 339 instances new, resized or moved, 350 nets routed again

The detailed router did not finish. Pin access took 6.6 minutes. Its first
pass, in the incremental mode, still went over the whole die and took 83
minutes on two threads, against 18 minutes on twelve for the first pass of
the full route in ``make-final-3``. It ended with 6,980 violations, most of
them shorts and end-of-line keep-outs on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6980.
   Short                0    983     76   1271     16    317     18    109      1     41      0      1
   eolKeepOut           0    927      0    740      0    251      0     24      0     15      0      0
   [INFO DRT-0267] cpu time = 02:44:35, elapsed time = 01:23:06, memory = 20820.30 (MB), peak = 21591.16 (MB)

The second pass, also incremental and over the whole die, was at 60% with
3,380 violations after 53 minutes, when the run was stopped to keep to the
session's time. The following table compares the two stages.

==========================  ==================================  ==================================
Figure                      ``top-eco-10`` (full reroute)        ``top-eco-keep-1``
==========================  ==================================  ==================================
Setup before, SS            -77.6 ps                            -77.6 ps
Hold before, FF             -7.8 ps                             -7.8 ps
Setup on the estimate       +20.1 ps                            +20.5 ps
Hold on the estimate        +5.1 ps                             +5.1 ps (scan_en free)
Instances changed           459                                 339
Nets routed again           61,320                              350
Detailed route              69.9 min, 12 threads, 2 markers     first pass 83.1 min on 2 threads,
                                                                6,980 violations, stopped in the
                                                                second pass at 3,380
Setup after routing, SS     -46.9 ps                            not reached
Hold after routing, FF      -3.0 ps                             not reached
==========================  ==================================  ==================================

4. Clock-gate net of the trial
------------------------------

A trial of the old stage with incremental global routes had read hold at
-346.6 ps on its estimate, where the capture clock passed 372 ps at
``_57960__copy_2/GCLK``. Its output net ``_57960__copy_2_clock`` is a
two-pin net of about 1 um, with guides only at its pins on M1 and M2. The
clock layers (M5 to M7) were set before the incremental route, so that
cause is ruled out. Loaded from the guides, the estimate read the net at
0.2 fF and hold at +12.1 ps. Moving the flop or the gate by one site and
routing it again incrementally left the net at 0.0 to 0.3 fF. In the
report the line at ``GCLK`` also carries the wire to the gate's clock pin,
on ``clknet_2_1_0_clock_south_1_gates`` (20 pins, guides on M1 to M7),
which read 19.3 fF in both tests. The 372 ps was therefore not reproduced,
and its cause is still open. The new stage never estimates an unchanged
net from its global route, and its estimate after repair read no clock
path near that figure.

5. Open and unchecked
---------------------

No timing after detailed routing came from the new stage, so whether its
repair survives routing is not known. The router's first two passes sweep
the whole die in its incremental mode whatever the number of changed nets,
and the 6,980 violations, which lie mostly beside held wires, have to be
removed by the later passes, so on two threads the stage is not shorter
than the full reroute on twelve. The run should be repeated on six or more
threads. The retry on DRT-1231, the check that fails the stage when repair
leaves a miss, and the make target ``top-eco`` itself were not run, and no
database of the stage reached the final stage or sign-off.
