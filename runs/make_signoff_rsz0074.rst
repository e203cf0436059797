make signoff past a stop in the top's ECO, and make-final-11
============================================================

This record covers the fault that ``make signoff`` showed on a clean
checkout of c5a80e7, its mends (08a8ea5 and 6e6a128) and the build
``make-final-11`` on the first mend. Timing figures are sign-off's kind (5% OCV, the SDC's
uncertainty, extracted parasitics) unless a line says otherwise. Every
figure that includes an SRAM arc rests on the SRAMs' typical-only views with
their 10% derate, so it is an estimate (integration notes, section 13.3).

1. The fault
------------

On two machines ``make signoff`` on c5a80e7 built the partition and the
top up to the top's ECO. There the first ``repair_timing`` call in the
session stopped, with the estimate on global routes:
``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'rebuffer38662/Y' and net 'net38649' ...: found route to 1 pins, expected
2``. ``rebuffer38662`` is a buffer that repair itself had made. The resizer
builds a net's buffer tree from the net's global route, and it stops the
session when that route reaches fewer pins than the net has. Since the top's
final stage was a prerequisite of the target, make stopped there. No level
was signed off, including the partition and the A1 partition, which did not
need the top.

2. The mend (08a8ea5)
---------------------

- ``flow/scripts/repair_guard.tcl``, sourced by ``top_eco_route.tcl``:
  ``repair_timing`` and ``repair_design`` are wrapped. On RSZ-0074 the net
  that the message names is marked dont_touch, and the same command runs
  again from the level as the stop left it. A stop of another kind, a
  message without a net, the same net twice, a net that the database does
  not hold, or more than 20 nets still end the session. Before the
  incremental global route ends, the marks are cleared and each such net
  is disconnected at one load pin and connected again, so that the net is
  routed again with the changed nets. The ECO summary gains a
  ``repair_stops`` line. Only the top's ECO key changes.
- ``Makefile``: ``signoff`` builds each level with a make of its own and
  runs a level's sign-off and checks once that level is built. A level
  that fails to build stops only its own checks and those of the levels
  built on it (the top on the partition, A1 on A0), and the target still
  fails.

Probes on the partition's global placement of make-final-11 (scripts not
kept):

- An RSZ-0074 raised by hand on the first call, with a real net named, was
  caught. The net was marked and ``repair_timing`` ran again to its end.
  The same net a second time, a net that the database lacks, and another
  message id each ended the call with an error.
- One load of each of ten drivers on failing paths was moved 40 um while no
  incremental route was open, so that their routes no longer reached it.
  ``repair_timing`` (buffer moves only) then stopped with a real RSZ-0074
  on net ``_00445_`` (6 of 7 pins), and ``repair_design`` stopped with one
  on ``_00128_`` (4 of 5). Each stop was caught, each command ran again to
  its end, and the marks were cleared and the incremental route ended
  without error.
- In a first form of the guard, the net was disconnected and connected
  again at once, during repair. The next ``repair_timing`` then stopped
  with EST-0104 (inconsistent parasitics state), so that step runs after
  repair.

CI (``.ci/run`` on a clean clone of 08a8ea5, empty HOME) passed in about
12 minutes.

3. make-final-11
----------------

A clean clone of c5a80e7, moved to 08a8ea5 before its partition was
placed, in a new build folder on a new machine. The half of the
``signoff`` target that does not need the top was run by its own commands,
beside the top's stages, with the same arguments as the target.

- The partition repeated make-final-10 at every stage: ECO setup +18.7 ps
  at SS, hold +6.9 ps at FF, 22,156 cells (``partition-final-8``).
- ``partition-signoff-10`` (``-j 4``, version 1.6d): SIGNOFF PASS, 28
  checks, setup +18.4 ps and hold +6.9 ps, 34.2 mW, the same figures as
  ``runs/signoff.csv`` holds.
- ``make own-checks`` on the partition passed: SLVT 19.9% of 22,181 cells,
  spares 3.38% in 24 groups, scan shift through 4 chains, clock skew
  27.0 ps at SS and 18.4 ps at FF. ``check_floorplan.py``: 1,280 items
  passed, utilization 53.3% at placement. ``check_x_after_reset.sh``
  passed.
- A1 partition: 5 spare cells (``check-a1-gates`` passed), layout XOR
  against A0 below M1 passed. ``partition-a1-signoff-7``: SIGNOFF OPEN
  on equiv alone, 28 checks passed, setup +18.6 ps and hold +6.9 ps; the
  same 282 of 2,423 registers and 132 of 415 macro inputs of the tag bank
  undecided, in 1,145 s. Its mutants check passed and named survivor 26
  (the queue mask, record ``partition_scrub_queue``) with 90 and 93.
  ``make check-equiv`` was not run on this A1 partition.
- The top repeated make-final-10 to its global route: ``top-place-20``
  (-2.3 ps on 4 endpoints, 44,846 cells), ``top-cts-28`` (setup +9.1 ps,
  hold -24.3 ps at FF on 240 endpoints) and ``top-global-route-17``
  (setup -0.3 ps on one endpoint, hold +14.2 ps at FF, no congested tile,
  59,359 cells).

In a later session the top of ``make-final-11`` was routed in detail and
its ECO run by ``make top-route`` and ``make top-final`` on the same build
folder (section 4).

4. The top's route and ECO in make-final-11
-------------------------------------------

- ``top-route-16``: the detailed route gave the violation counts of
  ``top-route-15`` in its first three passes (22,037, 2,702, 1,805) and
  ended with none after seven, in 93.7 minutes on twelve threads.
- ECO round 1 (``top-eco-16``): extracted before repair, setup -40.5 ps
  at SS on 44 endpoints, hold -18.8 ps at FF, 425 pins over their slew
  limit. Repair ran to its end with no RSZ-0074 stop (``repair_stops 0``)
  and read setup +11.6 ps and hold +10.0 ps on its estimate (675 cells
  new, resized or moved). The level was routed again in 94.7 minutes with
  no marker. Extracted at the start of round 2: setup -42.1 ps at SS on 8
  endpoints (TNS -82.1 ps), hold +6.9 ps at FF and +4.0 ps at SS, 19 pins
  over their slew limit, 59,835 cells.
- ECO round 2 loaded its global routes from the guides that round 1 had
  written. The estimate found no route to a pin on 13 nets (EST-0026),
  eight of them at ``u_intake.intake_data`` registers (six scan inputs,
  two data inputs), and
  ``repair_design`` stopped with RSZ-0074 first on ``net38649`` at
  ``rebuffer38662/Y``, the stop that ``make signoff`` met on c5a80e7, and
  then on 20 more nets. Every one of them is among the 1,046 nets that
  round 1 changed. The guard caught each stop and ended the stage at its
  limit of 20 nets, so ``make top-final`` failed (exit 2) and the final
  stage did not run.

Probes on round 1's database, each stopped before its detailed route
unless a line says otherwise (scripts not kept):

- With the guard's limit raised, it had caught 31 stops after 9 minutes,
  each costing a new start of ``repair_design`` (about 13 s).
- A full global route with the wires in place routed no net (total wire
  length 0). Destroying the wires before the guides were loaded left the
  same 13 nets without a route.
- With every signal wire and guide removed and the level routed globally
  again (29 congestion iterations, 20.0 minutes, no overflow), the
  estimate warned of no missing route, and electrical and timing repair
  ran to their ends with no stop: 19 slew pins to 3, setup +20.1 ps and
  hold +10.0 ps on the estimate, 122 cells new, resized or moved, 186
  nets changed (``top-eco-probe-1``). Its detailed route was still
  running when this record was committed.

6e6a128 makes that the start of each round: ``top_eco_route.tcl``
destroys every signal wire, clears every guide and routes the level
globally with the top's 30 congestion iterations before the incremental
route opens. The round already routed every signal net again in detail.
The guard stays for any stop that still comes. Only the top's ECO key
changes.

5. Not run
----------

- The top's ECO with 6e6a128 through its rounds, and so the top's final
  stage, sign-off, flat timing and own checks on the present sources. Each
  round takes about two hours (global route about 20 minutes, detailed
  route about 95), which did not fit the session after round 1 of the
  earlier form. The top of the present sources therefore has no final
  database and no sign-off.
- The A1 top, which waits on a final A0 top.
- ``make check-equiv`` on the A1 partition of ``make-final-11``.
- ``make signoff`` as one command from a clean checkout; its partition
  half was run by its own commands (section 3), and its top half stopped
  in the ECO as above.
- The top's RTL-level sign-off checks were run alone on the present
  sources (``signoff run ... --only bench,coverage,mutants,rtl``): bench,
  coverage and mutants passed, with mutant survivors 18, 92 and 98, the
  ones the pending list names; rtl could not run without a final
  database.
