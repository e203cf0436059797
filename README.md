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

![Top level after detailed placement, cell density (top-place-10)](runs/nutria_mee_placed.png)

## Status

Revision A0 is not signed off. The partition is signed off: its third pass,
with timing repaired on the routed database, gave SIGNOFF PASS
(`partition-signoff-4`, RTL of 3ef21bc). The top has been placed again and
its clock tree built with the clock gates copied to the leaves, but setup
misses after the tree, and the global route of the earlier RTL did not
converge, with its overflow packed at the west side of the monitor
keep-out. The top therefore has no routing, GDS or sign-off run yet. Register
copies on the broadcast tag request fields and the block data select
(fe4b420) took those paths off the list; the memory request register's
clock gate enable, 335 ps short, is now the worst path. Three traffic
patterns still miss the rate (design review, rows T12 to T14). Every check
that the sign-off command cannot judge yet, or that fails, stands in
`signoff/pending` with its figure and reason.

The table compares the targets of the specification with the figures
measured so far. Figures name the run that made them (records in `runs/`)
and the commit whose sources they came from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, worst read/write mix | 6.0 cycles per line | 5.381 at a controller latency of 30 cycles; at most 5.551 up to 150 cycles; three address and latency patterns miss (open) | bench `test=workload`, `workload-latency-2`, 95af21c |
| Tag hit to `mc_req` | 8 cycles | 8 | bench `test=workload`, 95af21c |
| Ciphertext to plaintext | 27 cycles | 24 | bench `test=workload`, 95af21c |
| Partition count | 6 to 8 | 8 | bench `test=workload`, 95af21c |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench`, 95af21c |
| Line and branch coverage | 90% | passed at both levels | `signoff run --only coverage`, 3ef21bc |
| Mutants caught | 26 of 30 and 14 of 20 | 30 and 18 at each level | `signoff run --only mutants`, fe4b420 (CI) |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS | `partition-signoff-4`, RTL of 3ef21bc, flow of 73069d2 |
| Partition setup and hold, routed and extracted | 0 ps | setup +18.9 ps at SS, hold +5.7 ps at FF | `partition-signoff-4` |
| Partition DRC, LVS, IR drop | none, match, 1.5% | 0, match, 0.68% | `partition-signoff-4` |
| Partition power, workload at TT | none | 33.8 mW | `partition-signoff-4` |
| Partition utilization | 52% | 53.7% placed, 56.7% routed | `partition-place-10`, `partition-eco-2` |
| Partition spares | 3% of cell area | 3.38% in 24 groups | `make own-checks`, `partition-eco-2` |
| Partition cells (size check) | 52,000 planned, 78,000 ceiling | 17,048 | `partition-signoff-4` |
| Top cells (synthesized, buffers and ties counted) | 24,000 planned, 36,000 ceiling | 33,220, with 81 clock gates | `top-synth-6`, fe4b420 |
| All levels, eight partitions | about 220,000 | about 170,000 | from the two rows above |
| SLVT share of cells | 32% | 18.3% partition (routed), 12.6% top (tree built) | `partition-eco-2`, `top-cts-4` |
| Top setup at SS, placed, ideal clock | WNS no worse than -45 ps | +0.1 ps | `top-place-10`, RTL of fe4b420 |
| Top setup and hold after the tree | 0 ps | setup -335.3 ps (894 endpoints), hold -2.8 ps (2 endpoints) | `top-cts-4`, RTL of fe4b420 |
| Top setup and hold after routing, IR drop, DRC, LVS | see limits | not judged yet, global route did not converge | `top-global-route-1`, RTL of 3ef21bc |

## Tools

The project needs the tools of an ASAP7 OpenROAD installation on the path:
OpenROAD-flow-scripts (`$FLOW_HOME`) and the ASAP7 platform files, OpenROAD,
Yosys with `read_slang`, Verilator 5, Python 3.11 with pytest, and the
installed sign-off command `signoff`, which is the project's sign-off (only
SIGNOFF PASS is signed off). `make model` also needs Debian's `rumur`.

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
shift simulation, spare cells, SLVT share, clock insertion and skew); and
`make signoff`, which builds both levels to GDS from the checkout and runs
the sign-off command on each, timing across the hierarchy
(`scripts/flat_timing.sh`) and the project's own checks. It takes hours and
has not been run whole yet.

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
