Workload against controller latency, with the response queue
============================================================

Run ``workload-latency-2`` measured the cycles per line at the ports with
the controller's fixed read latency L set by ``+memory_latency=N``. It used
the bench's ``mix`` run (runs of 20 to 48 reads, each followed by 4 to 8
writes, and random mixes of 85 to 95% reads at bench seeds 1 to 3) and its
``workload`` run (the worst of five mixes, at bench seeds 1 and 2), at
L = 10, 30, 60, 100, 150 and 190. Runs of 33 to 35 reads were added once
they proved the worst, and the final RTL was also run at 160, 170 and 180.
The bench was built with Verilator 5.046 on one thread from three sets of
sources, each with the same bench: the RTL of commit 646c92d (before), the
response-queue change (first change), and that change with the write rule
below (fix).

First change
------------

Run ``workload-latency-1`` had found the rate limited to (L + 35) / 16
cycles per line above about 45 cycles of latency (design review, row T1),
because every request held one of the 16 request-table entries until its
response. The first change lets a request leave the table once the memory
issue has passed it and, for a write, its UPDATE or RELEASE has left. Its
write, poison and error bits wait in a response queue of 32 slots in
``mee_response``. An issued read keeps its key ID and line in a read queue
of 32 entries in ``mee_dispatch`` until its beat, and a read issues only
while that queue has room. The table stays at 16 entries, so the partition
and its tag port are unchanged. With the bench's four mixes of the time it
gave 5.377 cycles per line at L = 150 and 5.996 at 190.

Fault in the first change
-------------------------

A review of the first change found that reads sent in runs miss the rate at
any latency (design review, row T9). The bench's ``mix`` run shows it:

.. code-block:: text

   mix 75% reads (runs 22/4) at latency 30: 8.282 cycles per line
   BENCH FAIL cycle 13429: 8.282 cycles per line, above the required 6.0

Reads issue on ``mc_req`` up to one every 2 cycles, while the slots take a
beat only every 5, so a run of reads fills the read queue whatever L is.
The next reads then wait for room. The 4 writes behind them were dispatched
at once and took 4 of the 5 line-buffer entries, but a write issues only
after every older read. The beats that would make room in the read queue
found one free entry, held for about 24 cycles by each read, so reads
finished one every 25 cycles until the run drained. The direct path (a read
that answers next takes no line) does not help, since it needs no read
between its beat and its response.

Fix
---

A write now stays in the intake register until at most 32 reads accepted
before it are open. ``mee_dispatch`` counts open reads in a 6-bit register
(up at each accepted read, down at each beat and at each read passed over
at the memory issue), and a write is chosen for a group only while the
count is at most 32. The fabric port takes no request while a write waits
in the intake, so every counted read is older than the write and each of
them finds room in the read queue. A line-buffer entry therefore never
belongs to a write that waits for a read that waits for room. Two new
assertions check the count against underflow and against the 48 reads that
the table and the read queue can hold, and each was seen to fire on a copy
of the RTL with its count broken. Reserving line-buffer entries for beats
would not have been enough, because a read holds its entry for about 23
cycles and the slots need all five entries to keep up.

The same case after the fix, and the workload at its default latency of 30:

.. code-block:: text

   mix 75% reads (runs 22/4) at latency 30: 5.263 cycles per line
   mix 100% reads: 5.000 cycles per line
   mix 0% reads: 5.000 cycles per line
   mix 50% reads: 5.283 cycles per line
   mix 25% reads: 5.381 cycles per line
   mix 85% reads in runs of 22 and 4: 5.300 cycles per line
   FIGURE cycles_per_line 5.381
   FIGURE tag_hit_cycles 8
   FIGURE decrypt_cycles 24

Results
-------

The worst figure of each group at each latency is given in the following
table, in cycles per line against 6.0 required. A dash marks a latency that
was not run.

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
\      Read and write runs     Random mixes            Workload
-----  ----------------------  ----------------------  ----------------------
L      Before  First   Fix     Before  First   Fix     Before  First   Fix
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
10     5.431   8.282   5.431   5.096   5.843   5.118   5.484   7.991   5.417
30     6.059   8.282   5.431   5.245   5.842   5.171   5.717   7.991   5.448
60     7.234   8.282   5.431   6.427   5.847   5.118   6.753   7.991   5.372
100    8.884   8.282   5.431   8.560   5.847   5.118   8.839   7.991   5.439
150    11.746  8.639   5.551   11.580  5.847   5.186   11.655  7.991   5.377
160    --      --      6.053   --      --      5.359   --      --      5.534
170    --      --      6.330   --      --      5.556   --      --      5.413
180    --      --      6.606   --      --      5.801   --      --      5.682
190    14.250  9.641   6.882   14.087  6.208   6.070   14.117  7.991   5.996
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======

With the fix every pattern holds 6.0 up to L = 150, where the worst is 5.551
(33 reads and 6 writes). The first misses are runs of 33 reads followed by
5 or 7 writes at 160 (6.053 and 6.013), and at 190 runs of 33 to 44 reads
and random mixes of 95% reads miss it. For runs longer than 32 reads the
writes wait for the beat of the run's first read, and the next run's reads
wait on ``mc_req`` for the writes' encryption. A run of 33 reads and 5
writes repeats every L + 70 to L + 72 cycles from L = 160 on, which
specification section 8.2 uses as its budget row. Runs of at most 32 reads
do not depend on L up to 150. The committed design already missed 6.0 at
L = 30 with runs of 20 reads and 8 writes (6.059), a case the bench's own
runs do not send.

The tag hit stayed at 8 cycles and the decryption at 24 in every workload
run. Every other run of the fix passed its checks: the bench's twelve
standard runs through ``signoff run --only lock,design,bench`` at both
levels (5.381 cycles per line), the same runs at bench seeds 3 to 6, and the
runs ``queue_depth``, ``retire_held``, ``holding_mc``, ``read_write``,
``reset_queued`` and ``pinned_reads`` at seeds 1 to 4. In ``queue_depth``
the engine issued 32 reads before the first beat at L = 1,500 and held at
most 48 requests open, and 49 with ``fab_rsp`` held.

Size
----

The top was synthesized for each set of sources (``make top-synth``, one
thread, runs ``top-synth-2`` to ``top-synth-4``) and counted by the sign-off
command's ``size`` check, as in the following table.

=====================  ==========  ==========  ==========  ==========
Figure                 Before      First       Fix         Limit
=====================  ==========  ==========  ==========  ==========
Counted cells          29,458      34,123      34,014      36,000
Registers              8,402       9,990       9,996
Clock gates            46          78          78
Cell area, um2         4,558.9     5,230.0     5,281.9
=====================  ==========  ==========  ==========  ==========

The 1,536 flops of the read queue, one clock gate per entry and its 32-way
select make up most of the growth. The write rule adds six flops and a
compare, and the rest of the difference between the first change and the
fix is synthesis noise. The partition was not synthesized again, since none
of its files changed.

Timing, and what was not run
----------------------------

A timing report of the synthesized netlists at the slow corner, with ideal
clocks and no wires, at 909 ps with 30 ps of uncertainty, gives a worst
register-to-register slack of 353.2 ps before, 346.8 ps after the first
change and 348.4 ps with the fix. With the fix the open-read count has
353.1 ps, the response queue 359.1 ps and the dispatch key stage 448.2 ps.
This is logic depth only.

The top was not placed again, so its placed timing with the queues is not
known. Coverage, mutants, simulation of the netlists, equivalence and the
Murphi models were not run on either change. The unit testbenches
(``tb/unit/run_all.sh``), the reference model's tests (``make model-test``)
and the four-state reset check (``make xreset``) pass with the fix.
