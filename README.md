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

![Top level routed, with cell density (top-final-1)](runs/nutria_mee_routed.png)

## Status

Revision A0 is not signed off. The partition is signed off: its third pass,
with timing repaired on the routed database, gave SIGNOFF PASS
(`partition-signoff-4`, RTL of 3ef21bc). The top has been taken to GDS once
(`top-final-1`, RTL of 00bcb9e) and judged by the sign-off command
(`top-signoff-1`), whose DRC deck was stopped unfinished. Its payload registers now load while empty, so their
clock gates no longer wait for the issue decisions, and its spine is 80 um
high with the top's cells placed at a density of 0.40, which let its global
route converge. Its setup misses by 195.3 ps at SS: the line buffer port's
selection, formed from the issue pointer, reaches 654 bits of the two
payload registers and must come from a register. RTL freeze is therefore
not declared. Three traffic patterns still miss the rate (design review,
rows T12 to T14). Every check that the sign-off command cannot judge yet,
or that fails, stands in `signoff/pending` with its figure and reason.

The table compares the targets of the specification with the figures
measured so far. Figures name the run that made them (records in `runs/`)
and the commit whose sources they came from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, worst read/write mix | 6.0 cycles per line | 5.381 at a controller latency of 30 cycles; at most 5.551 up to 150 cycles; three address and latency patterns miss (open) | bench `test=workload`, `workload-latency-2`, 95af21c |
| Tag hit to `mc_req` | 8 cycles | 8 | bench `test=workload`, 95af21c |
| Ciphertext to plaintext | 27 cycles | 24 | bench `test=workload`, 95af21c |
| Partition count | 6 to 8 | 8 | bench `test=workload`, 95af21c |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench`, e649adb |
| Line and branch coverage | 90% | passed at both levels | `signoff run --only coverage`, 3ef21bc |
| Mutants caught | 26 of 30 and 14 of 20 | partition 30 and 18 (survivors 90, 93), top 29 and 19 (survivors 20, 92) | `signoff run --only mutants`, 00bcb9e (CI) |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS | `partition-signoff-4`, RTL of 3ef21bc, flow of 73069d2 |
| Partition setup and hold, routed and extracted | 0 ps | setup +18.9 ps at SS, hold +5.7 ps at FF | `partition-signoff-4` |
| Partition DRC, LVS, IR drop | none, match, 1.5% | 0, match, 0.68% | `partition-signoff-4` |
| Partition power, workload at TT | none | 33.8 mW | `partition-signoff-4` |
| Partition utilization | 52% | 53.7% placed, 56.7% routed | `partition-place-10`, `partition-eco-2` |
| Partition spares | 3% of cell area | 3.38% in 24 groups | `make own-checks`, `partition-eco-2` |
| Partition cells (size check) | 52,000 planned, 78,000 ceiling | 17,048 | `partition-signoff-4` |
| Top cells (synthesized, buffers and ties counted) | 24,000 planned, 36,000 ceiling | 33,616, with 81 clock gates | `top-synth-8`, RTL of 00bcb9e |
| All levels, eight partitions | about 220,000 | about 170,000 | from the two rows above |
| SLVT share of cells | 32% | 18.3% partition (routed), 13.1% top (globally routed) | `partition-eco-2`, `top-global-route-2` |
| Top setup at SS, placed, ideal clock | WNS no worse than -45 ps | +0.5 ps | `top-place-12`, RTL of 00bcb9e |
| Top setup and hold after the tree | 0 ps | setup -95.8 ps (879 endpoints), hold +4.0 ps | `top-cts-5`, RTL of 00bcb9e |
| Top setup and hold after global routing | 0 ps | setup -182.8 ps (1,079 endpoints), hold +14.2 ps, no overflow | `top-global-route-2`, RTL of 00bcb9e |
| Top setup and hold, routed and extracted | 0 ps | setup -195.3 ps at SS (931 endpoints), hold -27.4 ps at SS and -22.9 ps at FF (2 to 5 endpoints) | `top-signoff-1`, RTL of 00bcb9e |
| Top setup and hold, flat across both levels | 0 ps | setup -195.3 ps at SS, hold -23.3 ps at FF | `scripts/flat_timing.sh` on `top-final-1` |
| Top IR drop, LVS, gate-level runs | 1.5%, match, all pass | 0.75% VDD and 0.99% VSS, match, pass | `top-signoff-1` |
| Top spares, SLVT, clock skew | 3%, 32%, none | 3.10% in 140 groups, 13.1%, 151.5 ps at SS | `make own-checks`, `top-final-1` |
| Top DRC | no class beyond a stock block's | not judged: the run was stopped with 98 of 304 windows checked (54,498 markers) | `top-signoff-1` |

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
