.. ===========================================================================
.. design_review.rst      Nutria-MEE design review results
.. ===========================================================================

########################
Nutria-MEE Design Review
########################

1 First review
==============

The specification was reviewed against the requirements before any design
work, in three independent readings, of ordinary operation, of limits,
errors and mode changes, and of the budgets. Each finding comes with a
failing case, and the specification was then fixed. The results are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A read overtakes an older write to the same line. A write of line L
       by key A is accepted in cycle 0 and issues after encryption, in cycle
       24 or later, while a read of L accepted in cycle 1 issues at once and
       returns L's old data. Two writes to L can swap in the same way.
     - high
     - Requests leave on ``mc_req`` in acceptance order, and the memory
       controller serves the requests to one line in order.
     - ordering, ``tag_protocol``
   * - R2
     - Owner updates to one tag word race in the bank. Writes to lines L0 by
       key A and L1 by key B of one group arrive back to back. The second
       update reads the word before the first writes it, and writes back an
       old owner for L0, so A's reads of L0 are poisoned. A fill can also
       evict the entry between a lookup and its update.
     - high
     - An operation that writes the bank blocks the next two cycles, so the
       next operation reads the written word. A write's lookup pins its
       entry until the update or release, and a pinned way is never a
       victim.
     - ``tag_pipeline``, ordering, tag_errors
   * - R3
     - A request behind a write to the same line sees the stale owner. A
       write of L by key A is followed by a read of L by A, whose lookup
       precedes the write's update, so A's read of its own data is
       poisoned. Under A1, writes by A and then B to an unowned line both
       see owner 0, and B's write is not dropped.
     - high
     - A request whose lookup leaves before an older write to the line has
       issued takes its owner from that write, in the cycle after the write
       issues. One whose lookup has not left by then waits for the write's
       update or release (rows T12 and T13).
     - ordering, ``tag_protocol``
   * - R4
     - A key write collides with a block's key read on the single-port key
       RAM. A key written in cycle t+11 meets a block whose key is read in
       t+11, so the block uses a wrong key or one partition keeps a stale
       key.
     - medium
     - The key write waits for a cycle without a key read, and a key is
       written only while its key ID is retired.
     - keys
   * - R5
     - The ring node cannot take back-to-back flits. One held flit with a
       four-phase handshake is busy for about 25 ns, so a second flit 5 ns
       later is lost or overwrites the first.
     - medium
     - An asynchronous FIFO of four entries with Gray-coded pointers in each
       direction, single-flit requests, and at most four outstanding
       requests per engine.
     - ring, flow checks (clock-domain crossings)
   * - R6
     - A core reset alone leaves reads and tag fetches in flight. After the
       reset the first new read is paired with an older read's data and
       decrypted with the wrong key and tweak, and a late tag word is filled
       as another group's word.
     - high
     - A drain window of 2,048 cycles after the core reset, in which
       ``mc_rsp`` and ``tf_rsp`` beats are discarded and ``fab_req_ready``
       stays low. The controller answers within 2,048 cycles.
     - core_reset, reset_sweep
   * - R7
     - Returned read data has nowhere to wait. Writes fill all sixteen
       slots, a read returns without a ready and overwrites the previous
       one, and the in-order response stream stops.
     - high
     - ``mc_rsp_ready`` added, with a return buffer of two lines, and
       returned reads are dispatched ahead of new writes.
     - backpressure, workload
   * - R8
     - After a ring reset alone the first access gets a stale response. A
       register read's answer crosses after the reset and is paired with the
       next request.
     - high
     - A ring reset clears the crossing on both sides, and the core drops
       the responses owed to requests accepted before it.
     - ring_reset, reset_sweep
   * - R9
     - Retirement completes while reads with the key ID are in flight. A
       read held at the controller longer than the walk returns after
       firmware has written a new key, and is decrypted with it.
     - medium
     - Completion is reported only after the walk and after all requests
       accepted before the retirement has responded.
     - keys
   * - R10
     - At six or seven partitions a 29-bit tag cannot name every group, and
       seven partitions had no steering or bank map. The throughput goal
       alone did not bound the count.
     - medium
     - The home bank is addr[10:8] modulo the count with a 30th tag bit,
       steering is the rotation (4k + i) modulo the count, and a goal holds
       the count to 6 to 8. Only 8 is built.
     - workload (partition figure), flow checks
   * - R11
     - The cell ceilings of 52,000 and 24,000 are twice the estimates, so a
       partition too large for its outline passes the cell check.
     - medium
     - None. Synthesis settings alone move the count by half, so the ceiling
       is twice each estimate. The size is held by the first synthesis, the
       utilization check and the die-area goal added at RTL freeze.
     - flow checks (first synthesis, utilization)
   * - R12
     - The fabric budgets held the two ready signals to the other channel's
       figure, allowing ``fab_rsp_ready`` 400 ps where the response channel
       has 450 ps.
     - medium
     - ``fab_req_*`` inputs 0.40 ns and outputs 0.45 ns, ``fab_rsp_*``
       0.45 ns both ways.
     - flow checks (port budgets)
   * - R13
     - A 35 um spare grid leaves spine flops beside the monitor 30 to 36 um
       from the nearest group.
     - medium
     - A 25 um grid, with three rows in the spine.
     - flow checks (spare distance on placed positions)
   * - R14
     - The key RAM's clock-to-output delay ahead of round 1 leaves about
       440 ps for the inversion, which needs 480 to 560 ps at SS.
     - medium
     - The key ID is sent one cycle ahead, so the key word comes from a
       register. The worst case stays at 26 cycles.
     - workload (decrypt figure), flow checks (placed timing)
   * - R15
     - The 60 um spine between the rows could be read as a channel wider
       than 12 um.
     - question
     - None. The spine is the top's logic region, the keep-out cannot fit
       in a channel of 12 um, and the channels between partitions are
       10 um.
     - flow checks (channel widths, keep-out)

2 Second review
===============

A second review of the fixed specification found the six cases in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - S1
     - A read misses on a set whose two ways are pinned by younger writes.
       The fill finds no victim, and the writes cannot issue before the read
       because ``mc_req`` keeps acceptance order, so the engine deadlocks.
     - high
     - One outstanding miss. Younger lookups already sent are squashed,
       writes that pinned send RELEASE, and the lookups are repeated after
       the fill. A fill that finds both ways pinned retries, since only
       older writes can then hold pins.
     - misses, ``tag_protocol``, ``tag_pipeline``
   * - S2
     - The walk invalidates entries pinned by the writes of other key IDs,
       whose updates then land on an invalid entry. A write older than the
       RETIRE can also insert the retiring key ID again behind the walk.
     - high
     - The walk starts only after all requests accepted before the RETIRE
       have responded, and lookups of later requests wait until the walk
       ends, so no entry is pinned during the walk.
     - keys, ``tag_protocol``
   * - S3
     - The tag RAMs are not initialized at power-up, so the first lookups
       hit random entries with random owners or report errors.
     - high
     - Each bank clears all 256 sets in the 256 cycles after its reset,
       inside the drain window. A core reset loses all cached ownership and
       retires all key IDs.
     - core_reset, reset_sweep
   * - S4
     - Under the A1 write rule a line can never change owner once its key ID
       is retired, because the writes of all other key IDs are dropped.
     - high
     - In A0 the walk sets the retired key ID's owner fields to 0, with a
       write-back when dirty, and each fill replaces an owner that names a
       retired key ID by 0. Software activates a key ID again only after
       accessing all of its old lines.
     - keys, ``tag_protocol``
   * - S5
     - A core reset alone leaves the ring side of the crossing full, so old
       ring requests are replayed into the reset core, and the responses
       the core owed are lost.
     - high
     - Either reset resets both sides of the crossing. When the core goes
       down, the ring node answers with error the requests that it
       forwarded and had not yet answered.
     - core_reset, ring_reset, reset_sweep
   * - S6
     - Ports without a ready lose transfers, or accept them into logic that
       is in reset.
     - high
     - ``ring_in_ready``, ``ring_out_ready`` and ``tf_rsp_ready`` added.
       All input readies are low during reset, and ``mc_rsp`` and ``tf_rsp``
       beats are discarded only in the drain window after it.
     - core_reset, ring_reset, reset_sweep, backpressure

3 Protocol model findings
=========================

The ``tag_protocol`` and ``tag_pipeline`` models found the following faults
in the working rules before the tag RTL was final. Rows M6 and M7 come from
the testbench and the mutant check on the RTL. Each row gives the fix taken.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The fill rule cleared owners naming a retiring key. A write by key 2,
       then RETIRE(2), then a write by key 1 to the same line: the dirty
       entry is evicted and fetched again, the fill clears owner 2, and a
       request accepted before the RETIRE sees the line unowned.
     - medium
     - The fill clears only retired key IDs. A retiring key stays an owner
       until its walk starts, and the walk removes it from every entry.
     - ``tag_protocol``, keys
   * - M2
     - Counting a line as accessed at acceptance lets ACTIVATE come before
       that access's fill, which then keeps the stale owner.
     - low
     - The software rule counts an access only once its response has
       arrived (integration notes).
     - ``tag_protocol``
   * - M3
     - A FILL of the set, accepted while a correcting LOOKUP is still in the
       pipeline, was later overwritten by the LOOKUP's scrub.
     - medium
     - The scrub is cancelled by any UPDATE, FILL or WALK of the same set
       accepted after the LOOKUP, including one accepted before the scrub
       register loads.
     - ``tag_pipeline``, tag bank unit bench
   * - M4
     - A scrub write could take a ready-low cycle that belongs to an RMW
       operation and meet its RAM write.
     - medium
     - The scrub takes its own ready-low cycle, one cycle ahead of its write.
     - ``tag_pipeline``, tag bank unit bench
   * - M5
     - An invalidation that finds the scrub register busy is dropped, and
       the uncorrectable word keeps answering with errors.
     - low
     - Fixed. An invalidation replaces a correction held in the scrub
       register, and the correction is made again on its word's next read.
       An invalidation that finds another one held waits in a queue of
       three entries, and the bank input stalls from the cycle after an
       uncorrectable word is found until none is held or queued, so at most
       three more can arrive.
     - tag bank unit bench (two invalidations 0 to 3 cycles apart, four
       back to back with a LOOKUP, UPDATE, FILL or WALK last) and the
       partition's tag-port bench, which fills all three entries; both fail
       on the RTL before the fix. ``tag_pipeline`` with the queue, whose
       duplicate finds of one upset fill it, and which reports an overflow.
       The top sends a bank one operation every two cycles at most, so
       tag_errors, whose bursts of broken lines queue one invalidation,
       passes on the old bank too.
   * - M6
     - A read accepted in the cycle a write to its line enters ``mc_req``
       sent its lookup from the port ahead of the write's owner update and
       was poisoned.
     - high
     - The interlock check discards such a lookup and sends it again.
     - ordering
   * - M7
     - The tag bank's owner update wrote a variable part-select, which
       Yosys's reader translated with bits missing, so the synthesized bank
       stored wrong owners although the RTL simulation was right.
     - high
     - The update writes constant slices chosen by field.
     - mutant check (the RTL as Yosys reads it), all bench runs

4 Review of the placement-timing change
=======================================

The registers added at the ports for placed timing (the landing registers
of ``fab_req`` and ``tf_rsp``, output registers that load only when empty,
key reads while a read is armed, merge selects from the dispatch history,
the partition's reset register and the scan stage of the partition chains)
changed the architecture, so the change was reviewed again against the
requirements and the specification, by cycle-by-cycle cases and extra bench
runs. The results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The workload run at a controller latency of 50 cycles gives 6.211
       cycles per line, and 8.839 at 100 cycles, against 6.0. Responses
       leave in order, so with reads in the mix every request holds its
       table entry for about L + 35 cycles, and 16 entries cap the rate at
       (L + 35) / 16. The fault was there before the change (6.13 at 50
       cycles), which moved the first miss from about 48 to about 45 cycles.
     - high
     - Issued reads leave the table. A request leaves it once the memory
       issue has passed it and a write's update or release has left, and
       its response bits wait in a response queue of 32. An issued read
       keeps its key ID and line in a read queue of 32 until its beat, and
       a read issues only while that queue has room. The table stays at 16
       entries, so the partition and its pin bound are unchanged. With the
       write rule of row T9 the rate holds up to 150 cycles for every
       pattern measured.
     - ``workload-latency-2``, workload (specification, section 8.2)
   * - T2
     - Read A is accepted in cycle t and read B in t+1 on an idle engine. B
       finds the lookup path busy with A's check and reaches ``mc_req``
       after 10 cycles. An isolated read takes exactly 8.
     - medium
     - Such a read counts as contention, which the bound excludes; the
       specification says so in section 8.1.
     - none in the bench
   * - T3
     - The specification still described a two-line return buffer, a
       six-line line buffer and ``mc_rsp_ready`` high while a buffer had
       room. A bench written from it would expect ``mc_rsp_ready`` high with
       no read armed.
     - medium
     - Sections 4.1, 4.4 and 8.2 rewritten from the RTL, with the direct
       read as the escape from a full line buffer.
     - workload, backpressure
   * - T4
     - A broadcast KEY_LOAD sent while eight reads wait on a controller of
       2,000 cycles took 2,141 cycles, against 347 before, because the armed
       group reads its key RAMs in every cycle of the wait.
     - low
     - Bounded by the controller's reply limit; the interface, section 5,
       states the wait.
     - none in the bench
   * - T5
     - The interface judged a request by its key ID's state in the cycle of
       its transfer; the spine now sees it one cycle later.
     - low
     - Interface, section 2, corrected. No port-level case differs, since
       a ring command takes at least two cycles to cross.
     - keys
   * - T6
     - The partition's tag bank now clears 257 cycles after its reset pin
       rises, not 256, and its ready falls a cycle after the pin.
     - low
     - Interface, section 6.3, corrected.
     - tag bank unit bench
   * - T7
     - The specification gave the retirement walk one operation per cycle.
       With two in flight an idle retirement took 14,406 cycles.
     - low
     - Specification, section 5.2, corrected.
     - keys
   * - T8
     - The plain scan stages of the partition chains at the top were not
       named in the scan rules, and an old comment still said the chains
       pass straight through.
     - low
     - Specification, section 9, and the RTL comment corrected. The scan
       shift simulation must expect the extra cycle.
     - scan shift simulation
   * - T9
     - Reads arrive in runs of 22, each followed by 4 writes. Reads issue
       on ``mc_req`` up to one every 2 cycles and beats are taken one every
       5, so the read queue fills at any latency. The writes behind the
       next reads are dispatched at once and take 4 of the 5 line-buffer
       entries, but cannot issue before those reads, which wait for room in
       the read queue. The beats then find one free entry, and reads finish
       one every 25 cycles: 8.28 cycles per line at L = 10 to 190, against
       5.20 at L = 10 before the queues were added.
     - high
     - A write stays in the intake register until at most 32 reads accepted
       before it are open (not yet given their beat or passed over without
       an access). Every older read then finds room, so a write never holds
       an entry behind a read waiting for room. The same runs give 5.26.
     - ``workload-latency-2``, workload (fifth mix, runs of 22 reads and 4
       writes)
   * - T10
     - Section 8.2 promised the rate up to about 190 cycles from the read
       queue's (L + 2)/32, which holds for reads alone. It missed that a
       read-queue entry is held until its beat is taken, which the slots
       pace and not L, and that writes held behind a waiting read cost
       line-buffer entries. Random mixes of 90% reads gave 6.05 at L = 180
       and 6.21 at 190 (bench seed 3), and 85% reads gave up to 5.74 at
       L = 30, against 5.25 before the queues were added.
     - medium
     - With T9 fixed the random mixes give at most 5.19 up to L = 150.
       Section 8.2 now derives the limit from runs of just over 32 reads
       followed by writes, which miss the rate from L = 160 (6.05), and the
       integration notes give 150 cycles.
     - ``workload-latency-2``, ``mix`` runs over L = 10 to 190
   * - T11
     - The README still gave row T1 as open, the run record of the change
       was missing, and section 9.2 counted 4,608 flops of line storage
       without the 1,632 of the two queues.
     - low
     - Run record ``workload_latency_2`` written, and section 9.2 counts
       6,240 flops with the synthesized size of the top, and the README's
       status follows the change.
     - ``top-synth-4``
   * - T12
     - A write and then a read of the same line, repeated over new lines,
       all hits. Each read waits before its lookup for its write's UPDATE or
       RELEASE, and lookups leave in acceptance order, so that wait sets the
       pace of the stream: 6.059 cycles per line at L = 10 and 6.006 at 150.
       The RTL before the queues gave 6.004 at L = 10.
     - low
     - Fixed. A request behind a write to its line sends its lookup at once,
       and the write passes on the owner that its update leaves in the cycle
       after it issues. Only a request whose lookup has not left by then
       waits for the update. The pattern gives 5.074 to 5.118 cycles per
       line at L = 10 to 150.
     - workload (sixth mix), ``mix`` with ``+run_reads=1 +run_writes=1
       +reread=1``, ``throughput-patterns-3``
   * - T13
     - Writes to one line back to back. Each write's lookup waits for the
       previous write's RELEASE, so they issue one every 10 cycles: 10.0
       cycles per line at L = 30, as before the change. Writes rotating over
       two to eight lines run at 5.0.
     - medium
     - Fixed with row T12. Each write takes the owner of the write before
       it, and waits at the memory issue only until that write's update has
       left, so owner updates to the line keep their order. The pattern
       gives 5.000 cycles per line at L = 10 to 150.
     - workload (last mix), ordering (second write at every distance),
       ``mix`` with ``+run_reads=0 +run_writes=1 +reread=1 +reread_all``,
       ``throughput-patterns-3``
   * - T14
     - Section 8.2 assumes one latency L for every read. Beats return in
       order, so a slow read stalls those behind it, and once the read queue
       is full issue stops for the rest of its latency. With reads at 60 to
       120 cycles and 2% of them at 300, the rate was 6.00 to 6.86 cycles
       per line; with every read within 150 cycles it stayed at 5.30 or
       less.
     - medium
     - Open. The integration notes bound every read's latency, not only
       its mean, at 150 cycles.
     - bench run ``+test=mix +memory_latency=0 +latency_low=60
       +latency_high=120 +tail_percent=2 +tail_latency=300
       +read_percent=100``, which fails at 6.628 (review-rows-1)

Rows T9 to T11 come from a review of the change that fixed row T1, and rows
T12 to T14 from a second review of the fixed change. Their bench runs
(``mix``, ``queue_depth``, ``retire_held``, ``holding_mc``, ``read_write``,
``reset_queued``, ``pinned_reads``, ``open_reads``, ``reset_intake``,
``retire_intake``, ``retire_many``, ``stress``, ``bursty``, ``edges`` and
``latency_scan``) are kept outside the twelve standard runs. The second
review also added checks that run in every run: at most 32 reads wait for
their beat, at most 49 accepted requests wait for a response, and
``fab_req_ready`` follows the intake's write rule. Run ``review-rows-1``
repeated the failing runs of rows T12 to T14 at seed 1 on the RTL and bench
of 5fee328 and gave 6.059, 10.000 and 6.628 cycles per line. Rows T12 and
T13 pass since the owner passing (``throughput-patterns-3``), and row T14
still fails as its table entry names.

A bench run found one more fault during this change: a request with an
inactive key at the retirement boundary let later lookups pass before the
walk. It was in the RTL before the change and is fixed (record
``bench_retire_boundary`` in ``runs/``).
