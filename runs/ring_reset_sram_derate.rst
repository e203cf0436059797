Layout of the ring master and SRAM derate change
================================================

This record follows the one change of add5ad8 through layout: the ring
master's wait for its own flit after a ring reset (``rtl/top``), and the
SRAM setup and hold checks derated with the delays, in both modes, at the
partition and, for flat timing, at the top (``flow/sdc``). The partition's
RTL did not change; its constraints did. Timing figures are sign-off's kind
(5% OCV, the SDC's uncertainty, extracted parasitics) unless a row says
otherwise, and every figure that includes an SRAM arc rests on the SRAMs'
typical-only views with their 10% derate, so it is an estimate
(integration notes, section 13.3).

1. The test
-----------

Bench run ``ring_reset_flit`` (3b3ff81) applies the input of the fault: a
broadcast KEY_LOAD held in a station behind an armed read, a ring reset of
four ``ring_clk`` cycles at d = 0 to 40 cycles after the load's transfer,
and in the first cycle after the reset either a register read or a second
KEY_LOAD with its ACTIVATE, writes and reads. It runs 36 trials at
controller latencies up to 150 cycles and with reads held 600 to 1,800
cycles. It failed on the master before the change (all 18 held trials, RTL
of f70b03f) and passes on add5ad8 (``bench-ring-reset-1``: the sign-off
command's lock, design and bench checks, 16 of 16 runs).

2. make-final-6 (a clean clone of add5ad8)
------------------------------------------

The partition was routed with no router marker. Its ECO of one round read
setup -30.1 ps on its own extraction, and the final stage read -34.0 ps on
the same database (worst ``reg_in_index[3]`` into ``u_reg_station``, through
an OR5x1 clone with 16 loads and a 187 ps edge that the repair had added on
a global-route estimate). Two causes, both in the ECO stage:

- the ECO read the SDC before the parasitics, so its port budgets counted
  from another reference register than the final stage's and sign-off's;
- one round of repair is judged on global routes, and the routed result
  differs.

44e2165 reads the SDC again after each extraction and repairs in up to three
rounds, each routed and extracted. The session closed during the first
round of that ECO, so make-final-6 has no final database. The top was
placed (``top-place-16``: setup -1.7 ps at SS, ideal clocks).

3. make-final-7 (a clean clone of 44e2165)
------------------------------------------

Every stage up to the detailed route gave make-final-6's figures again
(the flow repeats at a fixed thread count): clock tree setup -2.5 ps and
hold +7.8 ps, global route setup -23.9 ps on 45 endpoints, detailed route
with no marker.

The partition's ECO (``partition-eco-6``), on extracted parasitics with the
SDC read after them:

=========  ==================  ===============  ===============  ==========
Round      Changed instances   Setup at SS      Hold at FF       Markers
=========  ==================  ===============  ===============  ==========
before     none                -46.5 ps         +8.5 ps          0
1          69                  -29.9 ps         +6.5 ps          0
2          23                  +18.7 ps         +6.9 ps          0
=========  ==================  ===============  ===============  ==========

Before the ECO the worst paths ran from ``blk_in_decrypt`` through its
buffer tree (19 to 38 loads at each stage) into ``u_crypto.u_key_step.schedule_word``
and ``u_crypto.entry_key``. Round 1 split three of that tree's nets
(``eco_isolate_*``) and left the worst path from ``reg_in_index[3]`` into
``u_reg_station.key_word`` through ``clone6028``, an OR5x1 that the round's
repair had cloned, driving 16 loads with a 187 ps edge (170 ps of delay).
Round 2 started from that routed figure and closed it. Hold at SS stayed
above +28 ps.

A weakness of the stage was found on the way: its repair reads the
extracted SPEF without an estimate of its own, so a net that it changes
keeps its extracted wire. A probe on round 1's database showed a net that
lost 8 of its 16 loads to a new buffer still carrying 6.3 fF, where the
placement estimate gives 3.6 fF; round 1's repair ended at +20.7 ps on
its own figures, the routed result read -29.9 ps, and a placement estimate
of that same result -23.0 ps. A form with ``estimate_parasitics -placement``
before the SPEF was started in a second build folder and stopped in its
first round once round 2 above had closed; it is not in the tree, and the
stage relies on its rounds measured on routed parasitics.

.. image:: mee_partition_routed_make_final_7.png
   :alt: The final partition of make-final-7 as the layout image script draws it

Final (``partition-final-4``): setup +18.7 ps at SS, hold +6.9 ps at FF and
+29.1 ps at SS, 22,156 cells, 3,090.6 um2 of cells, clock insertion 138.0
to 203.6 ps at SS.

Sign-off of that partition (``partition-signoff-8``, ``signoff run
signoff/mee_partition.toml -j 3 --record``, version 1.6d): SIGNOFF PASS,
28 checks passed and the die-area goal. Figures read from its report:

- slack: setup +18.4 ps at SS (``reg_in_index[3]`` to
  ``u_reg_station/key_word[2][10]``), hold +6.9 ps;
- IR drop 0.69% (VSS) and 0.69% (VDD), 34.2 mW on the workload at TT;
- drc: no marker outside the stock classes; lvs, equiv, gatesim, bench
  (15 of 15), coverage (461 of 461 and 185 of 185) pass;
- mutants: 30 of 30 and 18 of 20 caught.

The slack, IR drop and power figures rest on the SRAMs' typical views with
their 10% derate, so they are estimates. The project's own checks on the
final database (``make own-checks`` and ``scripts/check_floorplan.py``)
passed: SLVT 19.9% of 22,181 cells, spares 3.38% in 24 groups, scan shift
through 4 chains, clock skew 27.0 ps at SS and 18.4 ps at FF, utilization
53.3% at placement (grown by 0.5% for the tree and 2.5% for repair).

What the SRAMs' 10% leaves out was measured on the same database with
``scripts/sram_spread.tcl`` (``sram-spread-1``; one corner a run): with the
kit registers' spread on the macros (delays 1.50 times and setup checks
2.00 times at SS, delays 0.71 times at FF) setup at SS falls from +18.0 ps
to -23.6 ps on 17 endpoints, all at the tag RAMs' write data
(``u_tag_bank.check_word`` into ``u_tag_bank.gen_way[0].u_ram.u_macro``);
hold and setup at FF do not change. The integration notes, section 13.3,
carry the figure and the reason for the 10%.

The A1 partition was derived again from this A0 partition by the metal-only
stage (``make partition-a1-abstract``): 5 spare cells (at most 29, ``make
check-a1-gates`` passed), 55 nets routed again with no router marker, setup
+19.3 ps at SS and hold +6.9 ps at FF on its final stage, and ``make
layout-xor`` against A0 below M1 passed. Its sign-off (``partition-a1-signoff-4``): SIGNOFF OPEN on equiv
alone, 28 checks passed, setup +18.6 ps and hold +6.9 ps; the equivalence
check left the same 282 of 2,423 registers and 132 of 415 macro inputs of
the tag bank undecided in 1,151 s, as in every run since version 1.6d.
The project's stand-in, ``make check-equiv``, proves the pair in full:
2,402 registers matched and 5,507 of 5,507 points (``check-equiv-13``).

4. The top in make-final-7
--------------------------

The top was synthesized, placed against the partition's placed views and
given its tree against the routed partition's views:

=====================  ===========================================================
Run                    Figures
=====================  ===========================================================
``top-place-17``       setup -1.7 ps at SS on 5 endpoints, ideal clocks (the same
                       as ``top-place-16``)
``top-cts-24``         setup -78.4 ps on 34 endpoints, hold -4.6 ps at FF on 7, 766
                       clock buffers, 160 balance buffers, 9,745 hold buffers
=====================  ===========================================================

The tree stage's worst paths start at ``mc_rsp_valid`` and end at
``u_dispatch.g_partition[*].u_control/q[2]`` and ``u_dispatch.reads_open``
(-78.4 to -52.1 ps), an input budget, where ``top-cts-23`` of make-final-5
read -7.6 ps; its hold misses are ``scan_in[1..3]`` into
``partition_scan_in``. The global route stage (``top-global-route-13``)
repaired setup from -64.3 ps on 623 endpoints and hold from -51.1 ps on
1,399 endpoints, and ended at setup -63.8 ps on 30 endpoints (the same
``mc_rsp_valid`` budget), hold +0.8 ps at FF and +9.8 ps at SS, with no
congested tile. Detailed routing had started when this record was
written. So the top of the present sources has no routed, extracted or
signed-off figure, and flat timing was not run. The ``mc_rsp_valid``
budget is the first thing to read on the routed result: at the same stage
make-final-5 met it.

5. make-final-8 (a clean clone of 5c25a7f)
-------------------------------------------

The build folder of make-final-7 was lost with the machine before the top
was routed, so the level was built again from the committed sources in a
new folder (``make -j 2 top-final``, the partition and the top's early
stages side by side). Every stage gave make-final-7's figures again: the
partition's clock tree (-2.5 ps, +7.8 ps), global route (-23.9 ps on 45
endpoints), ECO in two rounds and final (setup +18.7 ps at SS, hold +6.9
ps at FF, 22,156 cells), the same abstract (its content key unchanged),
the top's tree (``top-cts-25``: -78.4 ps on 34 endpoints, hold -4.6 ps on
7, 766 clock buffers, 160 balance buffers, 9,745 hold buffers) and its
global route (``top-global-route-14``: setup -63.8 ps on 30 endpoints, hold
+0.8 ps at FF, no congested tile).

The A1 partition was derived again (5 spare cells, setup +19.3 ps and
hold +6.9 ps on its final stage) and given to the sign-off command once
more, as the command's open row asks (``partition-a1-signoff-5``, version
1.6d, ``-j 3``): SIGNOFF OPEN on equiv alone, 28 checks passed, setup
+18.6 ps and hold +6.9 ps, and the same 282 of 2,423 registers and 132 of
415 macro inputs of the tag bank undecided in 1,219 s.

The ``mc_rsp_valid`` budget, read on the tree stage's database with a
placement estimate (probe ``mc-rsp-probe-1``, a script not kept in the tree,
one session, SS only):
the input counts from ``u_dispatch.capture[257]``, a register of the south
strip behind six BUFx2 delay cells, whose clock arrives at 718.5 ps; the
capture registers ``u_dispatch.g_partition[*].u_control/q[2]`` in the
spine's region ``spine_high_1`` arrive at 625.7 ps. Of the -65.4 ps, 92.8
ps is that difference in clock arrival, and the data path from the pin
(x = 145.8 um on the south edge) to the spine takes 465 ps: the input
buffer, a 78 ps wire buffer, a chain of rebuffers and an OR3, AND4 and
AO21 decode. The ECO's balance of the region heads (``top_clock_balance.tcl``)
moves each region towards the registers' mean arrival at SS on routed
parasitics, and so acts on the larger part of that miss; the ECO reads the
SDC again after it.

The top was then routed in detail (``top-route-13``, 45 minutes on twelve
threads, from 22,545 violations after the first pass to none; no router
marker). On its extraction, read by the ECO before repair
(``top-eco-15``, round 1): setup -116.6 ps at SS on 74 endpoints, hold
-3.3 ps at FF on one (``u_request_table.entry_inflight[0]`` to
``entry_stale[0]``) and +8.8 ps at SS, and 473 pins over the slew limit.
The worst endpoints are the ``mc_rsp_valid`` budget again, into
``u_dispatch.g_partition[*].u_control/q[1..2]`` and
``u_dispatch.reads_open[*]``.

The ECO's clock balance found the 32 regions from 597.8 to 709.4 ps at SS
about a mean of 659.8 ps and added 36 chain buffers and removed 12; the
electrical repair left 1 pin over the slew limit; setup repair then
ended at -75.2 ps on its estimate (hold +10.1 ps), with
``g_partition[0..1].u_control/q[2]`` the worst. The stage stops by design
when repair leaves setup missing, before it routes, so ``top-eco-15`` has
no routed result, and ``make top-final`` ended there: the top of the
present sources has no final database, no sign-off, no flat timing and no
own checks, and the A1 top was not derived.

Where the miss comes from was measured on the routed database and its
extraction, before the ECO, at SS only (probes ``clock-region-probe-1``
and ``ocv-probe-1``, scripts not kept in the tree):

- With the SDC's 5% derates the worst ``mc_rsp_valid`` path reads
  -117.8 ps; with cell and net derates at 1.0 (the SRAMs' 10% kept) it
  reads -33.1 ps, on 17 endpoints. An input budget counts from the
  reference register's clock pin, and the report gives no reconvergence
  credit for the clock path that pin shares with the capture register
  (0.0 ps), so the derate acts on the whole of both insertion delays
  (about 620 to 660 ps at the top) and on the data path: about 85 ps of
  the miss.
- The rest is the data path and the clock's spread. The data path from
  the pin (x = 145.8 um on the south edge) to the spine's control
  registers takes about 509 ps at SS with derates, where the budget
  leaves 501 ps at zero skew (909 ps less 350 ps external delay, 30 ps
  uncertainty and about 28 ps setup). The capture region
  ``spine_high_2_registers`` spread from 569.0 to 630.1 ps at SS, and
  ``spine_low_2_registers`` from 598.3 to 651.7 ps, so a control register
  can sit up to 60 ps before its own region's mean, which the balance of
  region heads does not reach.

The same budget read -38.7 ps on make-final-4's routed top (record
``top_pass_11``) and -7.6 ps at make-final-5's tree stage; why the tree of
the present sources places the control registers earlier was not
analysed. No fix was made in this change: a budget of 350 ps on a port whose
logic fans out across the spine, under a 5% derate on some 650 ps of clock
insertion, needs either the receiving logic moved next to its pin (a
floorplan change), a tree with less insertion, or useful skew on the
control registers, whose own launch paths were not measured (the probe
for that stopped with a segmentation fault in OpenROAD).

6. The late select of mc_rsp_valid, and make-final-9
----------------------------------------------------

The change (307a9bc and 5d01d92, ``rtl/top/mee_dispatch.sv`` and the new
``rtl/top/mee_copy_select_reg.sv``): every register that a memory read
beat changes (the read queue head, the started and open read counts, the
armed group, the last group, the block valid bits, ``mc_rsp_ready`` and the
eight control copies beside the partitions) gets its next value formed
twice from registers and early inputs, for a cycle without a beat and for
one with ``mc_rsp_valid`` high; ``mc_rsp_valid`` selects between the two
in a multiplexer that a module kept in synthesis holds beside each
register. So the port's path no longer runs through the decode of the
group choice and the counters (section 5).

Checks run on the change:

- ``formal/late_select.sby`` (``make formal``): the module against its form
  before the change, register for register, by induction of depth 2:
  PASS in 87 s; its broken copy (``formal/faults/late_ready.patch``, ready
  formed for a cycle without a beat only) FAIL, as it must. The other
  proofs of ``make formal`` pass on the change and their broken copies fail.
- The sign-off command's lock, design, bench, coverage and mutants checks
  at both levels (``make function``): pass, with the same survivors as
  before (top 18, 92 and 98; partition 90 and 93), 16 of 16 bench runs at
  the top.
- The unit benches and the four-state reset check: pass (the first form,
  307a9bc, did not elaborate in Icarus, which 5d01d92 mends).
- CI (``.ci/run`` on a clean clone of 5d01d92, empty HOME): passed, about
  32 minutes beside the layout below.

``make-final-9`` is a clean clone of b5731b7 built in a new folder, moved
to 5d01d92 before its top was synthesized (the partition's stage keys do
not read the top's RTL). The partition gave make-final-8's figures again
at every stage: ECO round 1 -29.9 ps and round 2 +18.7 ps at SS, hold
+6.9 ps at FF, and the same abstract (content key d386763479c76d74).

The top of 5d01d92:

=========================  =======================================================
Run                        Figures
=========================  =======================================================
``top-synth-15``           36,460 cells (36,401 before the change)
``top-place-18``           setup -2.3 ps at SS on 4 endpoints, ideal clocks;
                           44,846 cells, 69.6% utilization of the spine
``top-cts-26``             setup +9.1 ps, no failing endpoint, hold -24.3 ps at FF
                           on 240, 770 clock buffers, 159 balance buffers, 10,429
                           hold buffers; the 32 regions from 565.1 to 585.1 ps at
                           SS on the stage's estimate
``top-global-route-15``   setup -0.3 ps at SS on 1 endpoint (``u_mc_issue.issue_pointer[0]``
                           to ``mc_req_addr[4]``), hold +14.2 ps at FF and +22.6 ps
                           at SS, 1 pin over the slew limit (``wire37772/A``, 344 ps),
                           no congested tile; repair from -82.3 ps on 1,120
                           endpoints and hold from -61.7 ps on 478
=========================  =======================================================

.. image:: nutria_mee_tree_top_cts_26.png
   :alt: The top's clock tree of top-cts-26 as the tree image script draws it

The budget that stopped make-final-8 meets on the tree stage's own
estimate, where ``top-cts-25`` read -78.4 ps on it. Read on the tree stage's database with
a placement estimate (probe ``mc-rsp-probe-2``, a script not kept in the
tree, SS only), the worst ``mc_rsp_valid`` path reads -29.4 ps, into
``u_dispatch.u_beat_state/q[0]`` (``mc_rsp_ready``): input buffer, two
BUFx12f wire buffers (80 and 69 ps), the select's inverter and AO21, and a
wire buffer from the multiplexer to the register, whose D pin then sees a
239 ps edge and a 49 ps setup time; its clock arrives 59.6 ps before the
budget's reference register. The stage's own estimate, on which it
repairs, reads the level at +9.1 ps. Both are estimates; the routed
extraction decides.

The detailed route (``top-route-14``, twelve threads) was still running
when this record was committed: its first pass stood at 60% with 9,754
violations after 22 minutes. So the top of 5d01d92 has no routed or
extracted figure yet; its ECO, final stage, sign-off, flat timing and own
checks wait on that route.

7. The top ECO's new steps, and make-final-10
---------------------------------------------

The build folder of make-final-9 was lost with the machine while
``top-route-14`` was in its first pass, so that route has no result.
make-final-10 is a new build folder, a clean clone of 9ae9e62, moved to
ec6ad07 (a08e5fa and its README) while its partition was placed. a08e5fa changes
the top's ECO stage only, whose key it changes; every earlier stage keeps
its key, and the RTL and constraints are those of 5d01d92.

The change (a08e5fa, ``flow/scripts/top_eco_route.tcl``, the new
``eco_skew.tcl`` and ``clock_pin_slew.tcl``, ``flow/flow.mk``):

- A session at the typical corner (``clock_pin_slew.tcl``) lists, ahead
  of each round's repair, the register clock pins over 55 ps of slew,
  against sign-off's 60 ps at TT, where ``top-signoff-14`` found 14 pins
  over, spare flops on long leaf wires. The ECO gives each a BUFx2 of its
  own beside its register, ahead of timing repair, and a round with such a
  pin left is not clean.
- After timing repair, a register whose setup still misses gets up to
  three BUFx2 ahead of its clock pin (``eco_skew.tcl``), as many as its
  miss needs, where the paths that it launches, the hold paths into its
  data pin and the port window of 45.45 ps less 10 ps leave room for 18 ps
  a buffer. The input budgets count from the register nearest the mean
  clock arrival, and on make-final-9's tree stage the ``mc_rsp_ready``
  register was clocked 59.6 ps before that register (section 6).
- Where repair leaves setup or hold missing on its estimate, the stage now
  routes the level with the miss and gives it in its summary, where before
  it stopped without a routed result (``top-eco-15``, section 5).

Checks run on the change: ``eco_skew.tcl`` on the partition's tree
database of this build with a placement estimate (a probe session, script
not kept): of six registers missing by 0.4 to 4.0 ps, four took one buffer
each and gained 16.2 to 16.3 ps, and two had 8.3 and 12.9 ps of room,
under one buffer's 18 ps, and were left. ``clock_pin_slew.tcl`` and the
ECO's clock-slew insertion ran on the partition's floorplan database (a
probe with the limit raised, since that database has no tree): the list
was written and read back, and each listed pin got its buffer. The
changed ``top_eco_route.tcl`` as a whole runs only on a routed top, so it
had not run when this record was written. CI (``.ci/run`` on a clean clone of
ec6ad07, empty HOME) passed in about 14 minutes.

The partition repeated make-final-9 at every stage (ECO round 1 -29.9 ps
and round 2 +18.7 ps at SS, hold +6.9 ps at FF, 22,156 cells), and the
sign-off command passed it again (``partition-signoff-9``, ``-j 3``,
version 1.6d): SIGNOFF PASS, 28 checks, setup +18.4 ps and hold +6.9 ps,
34.2 mW. The A1
partition was derived again (5 spare cells) and given to the command
once more, as its open row asks (``partition-a1-signoff-6``, ``-j 3``):
SIGNOFF OPEN on equiv alone, 28 checks passed, setup +18.6 ps and hold
+6.9 ps, and the same 282 of 2,423 registers and 132 of 415 macro inputs
of the tag bank undecided, in 1,377 s.

The top repeated make-final-9 to its global route, stage for stage:
``top-synth-16`` (36,460 cells), ``top-place-19`` (-2.3 ps on 4 endpoints,
44,846 cells), ``top-cts-27`` (setup +9.1 ps, hold -24.3 ps at FF on 240
endpoints, 770 clock buffers, 159 balance buffers, 10,429 hold buffers)
and ``top-global-route-16`` (setup -0.3 ps on one endpoint, hold +14.2 ps
at FF, no congested tile, repair from -82.3 ps on 1,120 endpoints).

The detailed route (``top-route-15``, twelve threads) ended its first
pass with 22,037 violations after 36 minutes (make-final-8's route had
22,545 there), its second with 2,702 after 45 minutes and its third with
1,805 after 20, and was in its fourth pass when this record was
committed. The ECO
(``top-eco-16``) follows it in the same make call. So the top of the
present sources has no routed or extracted figure yet, and no final
database, sign-off, flat timing or own checks.

8. Not run
----------

- The end of ``top-route-15``, the ECO ``top-eco-16`` with its new steps,
  the final stage and sign-off, flat timing (``scripts/flat_timing.sh``)
  and the top's own checks on the present sources (section 7). In
  make-final-8 the ECO stopped on the ``mc_rsp_valid`` budget (section 5);
  the ECO of a08e5fa routes such a miss instead, and its useful skew step
  aims at that budget.
- The A1 top, which waits on a final A0 top and whose patch takes 30 spare
  cells against 29 (record ``top_a1_patch``).
- The ``mc_rsp_valid`` probe of section 6 loaded SS only, with a placement
  estimate; hold at FF on make-final-8's routed top was read by the ECO
  only (one endpoint, -3.3 ps).
