Top pass 13: the whole-level route after the ECO, and the port budgets' reference
================================================================================

This record continues ``make-final-5`` (record ``top_pass_12``): the same
routed top and the same partition, with the top's ECO scripts and ECO rule
of the present tree copied into its folder, so that the partition's stage
keys stayed those of 7c44994. Timing figures are sign-off's kind (5% OCV,
the SDC's uncertainty, extracted parasitics), read by the project's own
sessions; sign-off itself had not read these databases when this record
was written.

1. The whole-level route on the kept global routes, extracted
-------------------------------------------------------------

Probe ``top-eco-full-1`` (record ``top_pass_12``) took the database of
``top-eco-12``, destroyed every signal wire, kept the global routes and
routed the level again in one router run: 43.3 minutes at 12 threads, no
marker. Extracted in a session of ``eco_timing.tcl``:

===========================  ===================  ===================  ========================
Figure                       routed, before ECO   ECO estimate         after the whole route
===========================  ===================  ===================  ========================
Setup WNS at SS              -35.7 ps (56)        +20.4 ps             -38.2 ps (15)
Hold WNS at FF               -13.4 ps (28)        +5.0 ps              -9.9 ps (401)
Region means at SS           592.9 to 714.7 ps    balanced             649.6 to 675.3 ps
===========================  ===================  ===================  ========================

The clock balance held once routed: the 32 region heads' mean arrivals at
SS now lie within 25.7 ps of each other, against 121.8 ps before.

Setup: the worst path, ``u_line_buffer.write_select[4]`` to
``u_mc_issue.mc_req_data[15]``, crosses a select tree of seven buffer
stages (fanouts of 18 to 34) and ends on a 28.9 fF wire from a BUFx16f
that electrical repair added (``wire51945``): 88.3 ps of wire and a
268 ps edge at the register's D pin. The estimate on that buffer's global
route read it well inside the 20 ps margin.

Hold: the 401 misses are inputs, such as ``mc_rsp_data[402]`` into
``u_dispatch.capture[402]`` (-7.3 ps at FF) and scan inputs. Their cause
lies in the port budgets, not in the wires.

2. Cause of the input hold misses: the budgets' reference register
------------------------------------------------------------------

The SDC counts every port budget from the register whose clock arrival lies
nearest the registers' mean (``at_mean_arrival``), chosen when the SDC is
read. Every session of the flow read the SDC before the parasitics, so the
choice was made on timing without wires. Sign-off reads the SDC after the
parasitics, one corner a run. On the same database:

=====================================  ======================================  ===============  ======================
SDC read                               reference register of clk               setup at SS      hold at FF
=====================================  ======================================  ===============  ======================
before the parasitics (the flow)       ``u_dispatch.read_queue_line[1116]``    -38.2 ps (15)    -9.9 ps (401)
after the parasitics                   ``u_line_buffer.line_data[2160]``       -38.2 ps (14)    -14.5 ps (599)
=====================================  ======================================  ===============  ======================

In the ``mc_rsp_data[402]`` path the reference's early arrival at FF is
374.8 ps and the capture register's late arrival 422.9 ps: the two lie
near the same mean, and 5% OCV on each side of some 400 ps of tree, with no
common path to credit, makes up the 48 ps. The port budgets therefore move
with every change of the tree, and the ECO's repair, which read the SDC
before the balance moved the arrivals, mended hold against a reference that
sign-off does not use.

Read after the parasitics, ``make-final-5``'s routed level (before any ECO)
reads setup -36.0 ps, hold -37.0 ps at FF and -27.0 ps at SS, against
-13.4 ps and +10.9 ps with the reference chosen without wires
(``top-route-12``).

3. Changes
----------

- The top's ECO reads the SDC again once the parasitics are in, and again
  after the clock balance, and ``eco_timing.tcl`` reads it again after
  extraction, so that repair and the stage's figures count from the
  register that sign-off chooses.
- Hold at the top is repaired with 10 ps to spare (5 before), since the
  whole-level route moved hold by up to 15 ps.
- The stage runs in rounds: extraction, repair and the whole-level route,
  repeated until a round finds nothing to repair, three rounds at most
  (``TOP_ECO_ROUNDS``), since the whole route moves the slack that repair
  left (+20.4 ps on the estimate, -38.2 ps once routed).

4. The first round, ``top-eco-13`` and ``top-eco-14``
-----------------------------------------------------

With these changes the first round read the routed level at setup
-36.0 ps, hold -37.0 ps at FF and -27.0 ps at SS, 447 pins over the slew
limit. The balance added 38 buffers and removed 11, electrical repair left
1 pin over, load isolation added 51 buffers, and repair ended at setup
+1.9 ps and hold +10.0 ps on the estimate: 2,078 instances new, resized or
moved, 3,825 nets changed, 59,220 signal wires destroyed and routed again.
Setup repair did not reach its 20 ps margin once hold took its 10 ps.

The router of ``top-eco-13`` was stopped by the kernel's out-of-memory
killer at 80% of its first iteration (24.6 GB resident), because a
sign-off run of the A1 partition had been started beside it. That was an
error of scheduling, not of the flow: a top's detailed route needs the
machine's memory to itself. ``top-eco-14`` ran the same stage again with
``TOP_ECO_ROUNDS=1`` on the command line, so that the final stage and
sign-off could follow within the session. Its repair was the same (the
stage repeats exactly at 12 threads), and its whole-level route took 47.9
minutes and ended with no marker. Extracted after the stage
(``top-eco-14``) and at the final stage (``top-final-14``):

===========================  ==========================  ========================
Figure                       routed, before the ECO      after one round
===========================  ==========================  ========================
Setup WNS at SS              -36.0 ps (48 endpoints)     -33.8 ps (16 endpoints)
Setup TNS at SS              -633.4 ps                   -133.8 ps
Hold WNS at FF               -37.0 ps (151 endpoints)    -2.3 ps (2 endpoints)
Hold WNS at SS               -27.0 ps                    -6.6 ps
Pins over the slew limit     447 at SS                   not counted
Cell area                    9,145.2 um2                 9,337.9 um2
Router markers               0                           0
===========================  ==========================  ========================

Hold, read against the reference register that sign-off chooses, came
within 2.3 ps, where the same route without the SDC read again had left
401 endpoints. The worst hold path is ``scan_in[7]`` into
``partition_scan_in[7]``. Setup misses on 16 endpoints, the same paths as
in the probe: the wide selects ``u_line_buffer.write_select``,
``read_select`` and ``u_mc_issue.issue_pointer``, each a tree of many
buffer stages from the spine into the south and north strips' port
registers (``mc_req_data``, ``mc_req_addr``, ``fab_rsp_data``), which
the estimate on the new buffers' global routes read 30 to 40 ps better
than routed. A second round repairs on the routed figures of the first;
it is the stage's default (``TOP_ECO_ROUNDS = 3``) and was not run here
for lack of time in the session.

The final stage's clock report reads insertion from 506.4 to 723.3 ps at
SS (217.0 ps of skew over every register clock pin) and from 331.4 to
455.3 ps at FF.

5. Edges at the partition inputs
--------------------------------

The flat-only setup miss of ``make-final-3`` (record ``top_pass_10``) comes
from the partition's views, which give each input's setup and hold
constraint as one value, at an ideal edge. ``scripts/partition_input_edges.tcl``
reads a routed top and writes, for each of the partition's 317 inputs, the
worst transition over the eight instances. On ``make-final-3``'s final top
at SS:

===========  =======
Edge         Inputs
===========  =======
< 100 ps     32
100-150 ps   47
150-200 ps   39
200-250 ps   127
250-320 ps   54
> 320 ps     18
===========  =======

The worst, 468.4 ps at ``blk_in_addr[1]`` of ``u_partition_4``, lies over
the 320 ps limit (that run's electrical misses). Views written at the worst
edge of each input would therefore charge every instance with the slowest
one's edge. A budget is the form considered next: views written at one
edge, with that edge as the inputs' transition limit in the views, so that
the top's repair and sign-off's slew check hold it. Neither is built.

6. The A1 partition on the present patch script
-----------------------------------------------

The A1 partition was derived again in ``make-final-5`` from the same A0
partition, with the present ``a1_patch.py``:

- ``partition-a1-patch-5``: 5 spare cells (4 gates and 1 flop), against 7
  before, all within 7.3 um of the anchor.
- ``partition-a1-route-15``: 61 nets routed, 33 released, 21,635 held, no
  marker.
- ``partition-a1-final-4``: setup +0.8 ps, hold +5.2 ps.
- ``partition-a1-signoff-3``: SIGNOFF OPEN on equivalence alone (28
  checks passed): the same 282 of 2,429 registers and 132 of 415 macro
  inputs undecided, all in ``u_tag_bank``, in 1,390 s. The item stays a
  tool row.
- ``check-equiv-12``: the project's stand-in, ``make check-equiv`` on the
  same final netlist against the A1 synthesis, passed: 2,402 registers
  matched, 5,507 of 5,507 points proved, none undecided, in 329 s.

The script fails where it cannot measure: run on the partition's own final
database, which holds no partition instance, it stopped with
"0 partition instances, 0 inputs" and a nonzero exit.

7. Sign-off of ``make-final-5`` after one round, ``top-signoff-14``
--------------------------------------------------------------------

``signoff run signoff/nutria_mee.toml -D partition_views=build/mee_partition/abstract -j 4``
on ``top-final-14``. The session ended before its drc and mutants checks
(96 of 304 deck windows read after 38 minutes), so this run has no verdict;
the checks that ended:

============  =======  ==============================================================
Check         Result   Figure
============  =======  ==============================================================
slack         OPEN     setup -33.8 ps at SS on 16 of 24,670 endpoints; hold -5.9 ps
                       at SS on one (``scan_in[14]`` to ``partition_scan_in[14]``),
                       none at TT or FF
electrical    OPEN     11 pins over 0.32 ns at SS (worst ``_43334_/B``, 0.394 ns),
                       none at TT or FF
clocks        OPEN     port registers within the 45.45 ps window at every corner;
                       clock slew at TT over 60 ps on 14 of 10,581 pins, worst
                       86.4 ps at ``spare_19_13_flop_0/CLK``
routing       FAIL     every routing item passed; the check fails only because the
                       pending row of the two keep-out markers no longer matches a
                       failure, and the row is removed
ir, power     PASS
grid, lvs     PASS
equiv, rtl    PASS
gatesim       PASS
bench         PASS
coverage      PASS
============  =======  ==============================================================

Against ``make-final-3``'s sign-off (record ``top_pass_10``): setup
-46.9 ps on 33 endpoints to -33.8 ps on 16, slew 551 pins to 11, port
skew 74.8 ps outside the window to inside it, clock slew 98 pins (worst
152.2 ps) to 14 (86.4 ps), routing two markers to none.
