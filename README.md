# Nutria-MEE

Nutria-MEE is the memory encryption and key-ownership engine for one
LPDDR5X-6400 channel, built in ASAP7 at 1.1 GHz. Every 64-byte line between
the fabric and the memory controller is encrypted with AES-128 under the key
of its 6-bit key ID, with an address tweak, and every access is checked
against the line's owner key ID held in a SEC-DED protected tag cache. The
block has two levels: eight hardened crypto partitions (`mee_partition`, one
round unit, one key RAM and one tag-cache bank each) and the top level
(`nutria_mee`) with the request path, tag-miss handling, key retirement and
the register ring. The specification is `doc/specification.rst`, the port and
register reference `doc/interface.rst`.

![Top level routed, with cell density (top-final-14 in make-final-5)](runs/nutria_mee_routed_make_final_5.png)

## Status

The present sources carry the ring master's wait for its own flit after a
ring reset and the SRAMs' derated setup and hold checks (add5ad8), and the
dispatch's late select of `mc_rsp_valid` (5d01d92), which changes no
function and shortens that port's path, whose budget the top had missed. The bench run
`ring_reset_flit` fails on the master before add5ad8 and passes on it. The
layout of these sources is `make-final-11`, in a new build folder, with the
top's ECO stage of a08e5fa and the RSZ-0074 guard of 08a8ea5 (record
`runs/make_signoff_rsz0074.rst`). The top's ECO now routes the level
globally again as each round begins (6e6a128); no build has yet run it
through its rounds.

The SRAMs have typical views only, derated by 10% (integration notes,
section 13.3). Every timing, power and IR drop figure below that includes
an SRAM arc is therefore an estimate.

The partition `mee_partition` of revision A0 is signed off on the present
sources: SIGNOFF PASS, every check and the die-area goal
(`partition-signoff-10` in `make-final-11`), with setup +18.4 ps at SS and
hold +6.9 ps at FF (estimates). The A1 partition, derived again from it
by the metal-only stage with 5 spare cells, passes every check of the
sign-off command except equivalence (`partition-a1-signoff-7` in
`make-final-11`: setup +18.6 ps, hold +6.9 ps), which the command cannot decide for its tag bank and the
project's own `make check-equiv` stands in for; its layout matches A0's
below M1.

The top `nutria_mee` of the present sources is not laid out to a final
database and not signed off. In `make-final-11` it is placed
(`top-place-20`), its tree built (`top-cts-28`: setup +9.1 ps, no failing
endpoint), globally routed (`top-global-route-17`: setup -0.3 ps on one
endpoint, hold +14.2 ps at FF, no congested tile), the same figures as
`make-final-10`, and routed in detail with no violation (`top-route-16`;
extracted, setup -40.5 ps at SS on 44 endpoints, hold -18.8 ps at FF).
The first round of its ECO repaired and routed the level again with no
marker (`top-eco-16`; extracted, setup -42.1 ps at SS on 8 endpoints,
hold +6.9 ps at FF). The second round, on global routes loaded from the
first round's guides, stopped on RSZ-0074 at more than 20 nets, and the
stage failed. With the level routed globally again first, as 6e6a128 now
does, that round's repair ran to its end in a probe (`top-eco-probe-1`:
setup +20.1 ps, hold +10.0 ps on the estimate); the ECO has not been run
through its rounds with it.
So the top of the present sources has no final database, sign-off, flat
timing or own checks, and neither sign-off nor flat timing has timed it
with the derated SRAM checks.
The last finished top is that of `make-final-5` (the sources of 7c44994,
with later ECO scripts), whose RTL is that before add5ad8 and still has
the ring-reset fault that add5ad8 mends, and whose constraints predate the
SRAM derate. Its sign-off (`top-signoff-14`) read setup -33.8 ps at SS on 16
endpoints, hold -5.9 ps at SS on one, 11 pins over the slew limit at SS,
clock slew over 60 ps at TT on 14 pins, and no routing marker; IR drop,
power, LVS and equivalence passed; its drc and mutants checks did not end
(`runs/top_pass_13.rst`). Flat timing was last run on `make-final-3`
(b078a94), also before the derate. The A1 top is not built: it waits on a
final A0 top, and its patch takes 30 spare cells against 29
(`runs/top_a1_patch.rst`). Every
check that the sign-off command cannot judge yet, or that fails, stands in
`signoff/pending` with its figure and reason.

## RTL freeze

The RTL was frozen at commit 5fee328. Later RTL changes need a reason from a
report, a review or a failing test, and six have one: owner passing at the
write issue for design review rows T12 and T13 (`throughput-patterns-3`),
the memory payload gated by the entry's key state (pending row
`inactive_key_ciphertext`), the tag bank's invalidation queue for row M5
(`runs/partition_scrub_queue.rst`), a kept tie on the reserved STATUS
bit for A1, the ring master's wait for its own flit after a ring reset
(add5ad8, bench run `ring_reset_flit`, which fails on the master before it),
and the dispatch's late select of `mc_rsp_valid` (5d01d92), whose port
budget its decode path missed at the top (record `ring_reset_sram_derate`,
sections 5 and 6). That last change leaves the function as it was: each
register that a memory read beat changes has its next value formed for a
cycle without a beat and for one with `mc_rsp_valid` high, and
`mc_rsp_valid` selects at the register; `make formal` proves it equal to
the form before, register for register (`formal/late_select.sby`). The A1 changes stand behind `MEE_REVISION_A1` and leave A0's
netlists as they were. The synthesized levels and the outlines
that 52% utilization (cells and macros over the core) gives are listed in
the following table. Cell counts include buffers and ties, and areas are
the cells' own, without the macros.

| Item | Partition (`mee_partition`) | Top (`nutria_mee`) |
|---|---|---|
| RTL | scrub queue and reserved-bit tie, after the freeze | owner passing, payload gate, the ring master's wait and the late select of `mc_rsp_valid`, after the freeze |
| Synthesized cells | 18,254 and 3 SRAM macros (18,055 at the freeze) | 36,401 (36,940 at the freeze) |
| Cell area | 2,416.0 um2, and 2,960.6 um2 of macros | 5,609.3 um2 |
| Core at 52% | 10,358.5 um2, 83.10 x 124.65 um at 1:1.5 | spine set by routing, see below |
| Die at 52% | 87.42 x 128.97 um (now 88.182 x 130.14) | 397.9 x 360.5 um = 143,440 um2 (now 400.896 x 362.880 = 145,477) |

The top's die follows from four partitions across and two high, with the
present channels (9.9 um), edge strips (9.1 to 12.4 um) and 79.4 um spine.
At 52% the top's own cells would fill a spine of about 31 um beside the
monitor keep-out, but the keep-out and its halo are 40 um high, and a 60 um
spine overflowed in global routing (`top-global-route-1`). The die-area goal
is therefore 143,440 um2 at the 52% partition outline, and 145,477 um2 as
built. Synthesis runs: the stages of `make-signoff-2` (`top-synth-14` gave the same top).

The table compares the targets of the specification with the figures
measured so far. Figures name the run that made them (records in `runs/`)
and the commit whose sources they came from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, worst read/write mix | 6.0 cycles per line | 5.318 in the workload run, whose mixes now include writes to one line (5.000) and a write then a read of one line (5.143); reads with 2% at 300 cycles miss (design review T14, open) | bench `test=workload`, `throughput-patterns-3`, 2cce8a9 |
| Tag hit to `mc_req` | 8 cycles | 8 | bench `test=workload`, 95af21c |
| Ciphertext to plaintext | 27 cycles | 24 | bench `test=workload`, 95af21c |
| Partition count | 6 to 8 | 8 | bench `test=workload`, 95af21c |
| Bench runs | all pass | 16 of 16 at the top, with `ring_reset_flit` in place of the random run's second seed, since the bench allows twelve runs (`bench-ring-reset-1`, 3b3ff81); 15 of 15 in the partition (CI of 715f9c0); 5.318 cycles per line | as named |
| Line and branch coverage | 90% | passed at both levels | `signoff run --only coverage`, 3ef21bc |
| Mutants caught | 26 of 30 and 14 of 20 | partition 30 and 18 (survivors 90, 93), top 29 and 18 (survivors 18, 92, 98); 18 proved unseen by `make formal` | CI of 5f03e3e |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks and the die-area goal (11,476 um2) | `partition-signoff-10` in `make-final-11`, the partition's sources unchanged since 44e2165 |
| Partition setup and hold, routed and extracted | 0 ps | setup +18.4 ps at SS, hold +6.9 ps at FF (estimates: SRAM views typical only) | `partition-signoff-10` |
| Partition DRC, LVS, IR drop | none, match, 1.5% | 0, match, 0.69% (estimate) | `partition-signoff-10` |
| Partition power, workload at TT | none | 34.2 mW (estimate) | `partition-signoff-10` |
| Partition utilization | 52% at placement | 53.3% placed (52 ± 2% checked), grown by 0.5% for the tree and 2.5% for repair by the final database | floorplan check in `make-final-7` |
| Partition spares | 3% of cell area | 3.38% in 24 groups (792 cells) | `make own-checks` in `make-final-7` |
| Partition cells (size check) | 52,000 planned, 78,000 ceiling | 18,251 synthesized with buffers and ties, 22,181 in the final database | `partition-signoff-8`, `make own-checks` in `make-final-7` |
| Top cells (size check, buffers and ties aside) | 24,000 planned, 36,000 ceiling | 32,648 (36,940 with buffers and ties), 81 clock gates | `top-synth-10`, RTL of 5fee328 |
| All levels, eight partitions | about 220,000 | about 170,000 | from the two rows above |
| SLVT share of cells | 32% | 19.9% partition (`make-final-7`), 7.4% top (`make-signoff-1`), both routed | `make own-checks` |
| Top setup at SS, placed, ideal clock | WNS no worse than -45 ps | -2.3 ps (4 endpoints) on the present sources | `top-place-19` in `make-final-10`, 5d01d92 (`top-place-18` in `make-final-9` the same) |
| Top setup and hold after the tree | 0 ps | setup +9.1 ps (no failing endpoint) and hold -24.3 ps at FF (240 endpoints, repaired at global routing); -78.4 ps on the `mc_rsp_valid` budget before the late select (`top-cts-25`) | `top-cts-27` in `make-final-10`, 5d01d92 (`top-cts-26` the same) |
| Top setup and hold after global routing | 0 ps | setup -0.3 ps (1 endpoint, `u_mc_issue.mc_req_addr[4]`) and hold +14.2 ps at FF, no congested tile; -63.8 ps on 30 endpoints before the late select (`top-global-route-14`) | `top-global-route-16` in `make-final-10`, 5d01d92 (`top-global-route-15` the same) |
| Top setup and hold, routed and extracted | 0 ps | present sources: not yet routed to an extracted result (`top-route-15` in `make-final-10` had not ended); not signed off on the present sources, and not timed with the derated SRAM checks. Last sign-off, of the RTL before add5ad8 and without the derate: setup -33.8 ps at SS (16 endpoints), hold -5.9 ps at SS (1 endpoint) | `top-signoff-14` in `make-final-5`, 7c44994 |
| Top setup and hold, flat across both levels | 0 ps | not run on the present sources, and so not with the derated SRAM checks (a miss); last run: setup -60.3 ps at SS (78 endpoints), hold -5.3 ps at FF in function and -5.7 ps in shift | `scripts/flat_timing.sh` in `make-final-3`, b078a94 |
| Top IR drop, LVS, gate-level runs | 1.5%, match, all pass | 1.35% VSS and 1.35% VDD with the partitions' power counted, match, pass | `make-final-3` sign-off |
| Top spares, SLVT, clock skew | 3%, 32%, none | 3.13% in 140 groups, 7.4%, 185.8 ps at SS | `make own-checks` in `make-signoff-1` |
| Top port skew and clock slew | 45.45 ps, 60 ps at TT | within 45.45 ps at every corner, clock slew over 60 ps at TT on 14 pins (86.4 ps at worst, a spare flop); RTL before add5ad8 | `top-signoff-14` in `make-final-5`, 7c44994 |
| Top DRC | no class beyond a stock block's | fails: 4 markers of M6.W.2 on the wide M6 pair (0.864 um against 0.64 um), the other 96,649 markers in 16 rules that stock blocks break, 304 of 1,517 windows | `make-final-3` sign-off |

## Tools

The project needs the tools of an ASAP7 OpenROAD installation on the path:
OpenROAD-flow-scripts (`$FLOW_HOME`) and the ASAP7 platform files, OpenROAD,
Yosys with `read_slang`, Verilator 5, Python 3.11 with pytest, and the
installed sign-off command `signoff`, which is the project's sign-off (only
SIGNOFF PASS is signed off). `make model` also needs Debian's `rumur`.

One item is open against the sign-off command itself. Its equivalence
check leaves points of the A1 partition's tag bank undecided, where A1's
resynthesis maps the SEC-DED logic otherwise than A0's, although ABC
proves the same cones in minutes by another strategy (`runs/a1_partition_equiv.rst`).
Version 1.6d of the command left the same points open on the built A1
partition (`partition-a1-signoff-1`, `runs/a1_partition_signoff.rst`), and
again on the A1 partitions of `make-final-7` (`partition-a1-signoff-4`),
`make-final-8` (`partition-a1-signoff-5`), `make-final-10`
(`partition-a1-signoff-6`) and `make-final-11` (`partition-a1-signoff-7`).
The row `mee_partition_a1:equiv` in `signoff/pending` gives the reason,
and the project's own `make check-equiv` (`scripts/check_equiv.py`) stands
in for the check there. It proves that A1 partition against A1's synthesis
at all 5,507 points (`check-equiv-11`), and the A1 partition of
`make-final-7` likewise (`check-equiv-13`).

## Test command

    make test

It runs, in order: `signoff lock`; the unit testbenches of the round unit,
the tag bank and the ring (`tb/unit/run_all.sh`); the reference model's
tests (`make model-test`); a four-state simulation of the top in Icarus in
which no valid or ready output may be unknown after reset
(`scripts/check_x_after_reset.sh`); `signoff run --only
lock,design,bench,mutants,coverage` at both levels; the flow of
`mee_partition` through global placement with its constraint and supply checks and the floorplan check
(`scripts/check_floorplan.py`); and `signoff run --early` on the placed
partition and on the top's synthesized netlist. CI runs `.ci/run`, which
installs what it needs and calls this command.

Other targets: `make model` (the Murphi models of the tag protocol and of
the bank pipeline, outside CI); the flow stages of each level,
`make partition-place` to `partition-final` and `partition-abstract`, and
`make top-place` to `top-final`; `make own-checks LEVEL=... ODB=...` (scan
shift simulation, spare cells, SLVT share, clock insertion and skew, and
at the top the nets across the monitor keep-out); `make check-equiv`
(equivalence of a final and a synthesized netlist, the stand-in above); and
`make signoff`, which builds both levels to GDS from the checkout and runs
the sign-off command on each, timing across the hierarchy
(`scripts/flat_timing.sh`) and the project's own checks. It builds each
level with a make of its own and checks each level that builds, so a level
that fails to build stops only its own checks and those of the levels built
on it (the top on the partition, A1 on A0), and the target then fails. It takes hours: the run
from a clean clone of 43f79e6 (`make-signoff-1`) took about 9 hours of
stages, resumed twice in its build folder. `scripts/clock_routes.tcl`
lists each clock net's routed length against its pin box from any database
with route guides. `make handoff` collects the hand-off views of both
revisions and levels with a manifest (`doc/integration.rst`, section 13),
`make layout-xor` compares A1's GDS with A0's below M1, `make formal` runs
the tag-retry, write-lines and late-select proofs, each with a broken copy
that must fail, and `scripts/drop_map.py` draws a rail's drop map from
the sign-off voltages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `partition/`, `top/`, and `common/` wrappers of the SRAMs and synchronizers |
| `sim/` | behavioural models of the two SRAM macros, for simulation only |
| `tb/` | the top-level testbench and the unit testbenches |
| `model/` | Python reference model and the two Murphi models |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `flow/` | ORFS synthesis settings, constraints by mode, and the project's own Tcl stages |
| `designs/`, `signoff/` | sign-off configuration of each level, locked limits and open items |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | table of runs, run records and layout pictures |
