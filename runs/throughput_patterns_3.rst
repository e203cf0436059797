Throughput patterns 3: owner passed on at the write issue
=========================================================

Run ``throughput-patterns-3`` measured the traffic patterns of design review
rows T12 to T14 on commit 2cce8a9, which passes the owner of an issued write
to the younger requests on its line, and again on the frozen RTL (5fee328)
with the same bench. Commit 4f65d67, the last form of the change, gave the
same figures in every case. Rows T12 and T13 now keep the rate. Row T14 is
unchanged.

1. Cause and fix
================

A request behind an older write to its line waited before its lookup until
that write's UPDATE or RELEASE had left the issue point. The write issues on
``mc_req`` only after its encryption, so the wait took most of the write's
27 cycles, and lookups leave in acceptance order, so it held back every
younger lookup as well. A write and then a read of the same line settled at
exactly 6.0 cycles per line, and writes to one line ran one every 10 cycles.

The request now sends its lookup at once and marks it as waiting for the
older write's owner. In the cycle after the write issues, the request table
loads the owner that the write's update leaves into each such request, in
place of the bank's owner. That owner is the write's key ID, or the owner
that it found when it sends RELEASE (Nutria-MEE Specification, section
4.1). A
lookup that has not left by then follows the update, because the issue
point takes owner updates ahead of lookups. A port lookup that an issued
write can still change is discarded and sent again. A write waits at the
memory issue until the older write's update has left, so that owner updates
to one line keep acceptance order. The owner, the issue entry and a valid
bit are registered at the issue, so the issue decision drives one flop more
than before.

2. Runs
=======

The bench was built with Verilator 5.046 as in ``throughput-patterns-2``,
with ``make -j 3``, from the bench of 2cce8a9 and either RTL. Each pattern
was run with the plusargs of that record, three simulations at a time.

The figures for rows T12 and T13 are given in the following table, in
cycles per line against 6.0 required. Every seed gave the same figure. The
frozen RTL gave the figures of ``throughput-patterns-2`` in every case.

===========================  ====  ==============  ==============
Pattern                      L     Before          After
                                   (5fee328)       (2cce8a9)
===========================  ====  ==============  ==============
Write, read of same line     10    6.059           5.090
\                            30    6.044           5.118
\                            60    6.044           5.087
\                            100   6.013           5.074
\                            150   6.006           5.083
Same, 6,400 lines            10    6.005           5.099
\                            150   6.000           5.099
Writes to one line           10    10.000          5.000
\                            30    10.000          5.000
\                            150   10.000          5.000
Same, 6,400 lines            30    10.000          5.000
Writes over 2, 3, 4 or 8     30    5.000           5.000
lines
===========================  ====  ==============  ==============

The review's own T13 command (``+run_reads=0 +reread=1 +reread_all``, a
random mix of 75% reads to one line) gave 5.363 before and 5.092 after.

Both patterns are now phases of the standard workload run, whose
``FIGURE cycles_per_line`` is the worst over its mixes, and the run fails
when any mix is above 6.0. On 2cce8a9 the workload run printed the
following lines. On the frozen RTL it failed at the sixth mix with 6.184.

.. code-block:: text

   mix of writes each followed by a read of its line: 5.143 cycles per line
   mix of writes to one line: 5.000 cycles per line
   FIGURE cycles_per_line 5.318

Row T14 gave the same figures on both RTLs, listed in the following table
(seeds 1, 2 and 3, then the run of 6,400 lines at seed 1). Reads with a
controller latency drawn from 60 to 120 cycles and 2% of them at 300 still
miss the rate, because beats return in order and a read held for 300
cycles stops issue once the read queue is full. The integration notes bound
every read's latency at 150 cycles, and with every read within 150 cycles
the same mixes gave at most 5.263 (``throughput-patterns-2``). T14 stays
open in ``signoff/pending``.

=================  ===================  ======
Mix                S = 1 to 3           6,400
=================  ===================  ======
50% reads          6.123  5.700  6.374  --
75% reads          5.869  5.998  5.998  6.164
85% reads          6.335  6.394  6.519  --
90% reads          6.442  7.168  6.346  --
95% reads          6.790  6.536  6.326  --
100% reads         6.628  7.639  6.619  6.847
Runs of 22 and 4   6.547  6.245  6.790  6.402
=================  ===================  ======

3. Checks and size
==================

The twelve standard runs pass on 2cce8a9 and on 4f65d67 and take about 22 s
of simulation in all, and the fifteen review runs outside them pass as well.
The ordering run now sends a second write to the line at every distance from
0 to 40 cycles behind a write, by the same key and by another, and then
reads by both keys. That covers a second write whose lookup leaves before,
in and after the first write's issue cycle. The sign-off command's function
checks (lock, design, bench, coverage and mutants) passed at both levels on
2cce8a9 (``top-function-1``, ``partition-function-1``) and on 4f65d67
(``top-function-3``, ``partition-function-3``), with the top's mutant
survivors 18, 92 and 109 and the partition's 90 and 93, the same as on the
frozen RTL (``top-function-0``).

The ``tag_protocol`` model now sends a lookup ahead of an older write to its
line and passes the write's owner on at its issue. It passed with 5,344,504
states in 163 s on two threads (``tag-protocol-1``). With the passing turned
off by its constant, so that the lookup keeps the bank's owner, it failed
after 6,279 states on a second write to a line whose lookup read owner 0.

The change took three steps. The first form (2cce8a9) judged a port lookup
behind an issued write after this cycle's owner effects, which lengthened
the path from the tag result to the stale bits. The second (f9664a1) takes
that term beside the owner effects. The third (4f65d67) removes a flag per
entry that held back a lookup behind an issued write, which the issue
point's priority for owner updates made redundant. The top was synthesized
with ``make top-synth`` on three threads, and the frozen RTL with the same
script into a separate folder. Timing was estimated with OpenSTA on each
netlist at the SS corner, with ideal clocks, no wires and the 30 ps setup
uncertainty, over the register paths of ``clk``. The results are listed in
the following table.

=======================  =============  =============  =============  =============
Figure                   5fee328        2cce8a9        f9664a1        4f65d67
                                        top-synth-11   top-synth-13   top-synth-14
=======================  =============  =============  =============  =============
Cells                    36,948         36,731         36,476         36,401
Cell area, um2           5,617.7        5,645.6        5,615.3        5,609.3
Flops                    10,283         10,343         10,343         10,327
Clock gates              81             81             81             81
Worst register path, ps  506.1          588.6          489.8          509.8
=======================  =============  =============  =============  =============

The worst paths end at ``entry_depends``, ``entry_stale``,
``entry_owner_match`` and the miss handler's owner register, in the order
of the table. The frozen figure of ``top-synth-10`` is 36,940 cells and
5,619.2 um2. The 44 new flops are two bits per entry, the passed owner,
entry and valid registers, and the payload's key flag. The cell count moves
by several hundred between runs of the same script on small changes, so it
does not measure the change. On 4f65d67 the paths through the new registers
end at 495.9 ps at most (``entry_forward``), and ``payload_key_ok`` at
482.9 ps. The estimate has no wires, while the routed top of
``make-signoff-1`` missed setup by 122.3 ps on a path without these changes.

4. What was not run
===================

The ``tag_protocol`` model passes the owner in the step of the write's
issue, so the cycle after the issue and the discard of a port lookup are
covered by the bench alone. The ``tag_pipeline`` model was not run again,
since the bank is unchanged. The latency sweep of ``workload-latency-2`` was
not repeated, only the RTL was simulated, not the netlists, and the
synthesized netlists were timed without wires or placement.
