Top mutant survivors 18, 92 and 109 on the frozen RTL
=====================================================

The mutant check of ``nutria_mee`` on the RTL of 5fee328 leaves three
survivors, which the record ``top_mutant_survivors`` analysed. This record
gives a bench change, a formal proof for survivors 18 and 109, and a new
reading of survivor 109. The RTL is unchanged.

1. Runs
=======

The runs in the following table were made on the worktree's branch. The
sign-off runs used ``signoff run CONFIG --only
lock,design,bench,mutants,coverage -j 2``, each with its own output folder.

==========================  ==========================================================
Run                         Content
==========================  ==========================================================
``function-1``              sign-off function checks of the top on 621c8bd (before)
``function-2``              the same on 01c9fc7, with the bench change (after)
``partition-function-1``    the partition's function checks on 621c8bd (before)
``partition-function-2``    the same on c55fe97, whose RTL and bench are those of
                            01c9fc7 (after)
``m109-replay-1``           mutant 109 of ``function-1`` replayed on ``+test=misses``
                            with ``+trace``, against the same run without a mutant
``fill-rule-1``             bench runs on copies of the RTL with a fault in one
                            partition's tag bank (section 2)
``survivors-bench-1``       the twelve bench runs on the frozen RTL with the new bench
``unit-109-1``              ``tb/unit/run_tag.sh`` on a copy of the RTL with mutant
                            109 in the tag bank
``tag-retry-1``             ``make formal`` (section 3)
==========================  ==========================================================

The partition's before run was made on an export of 621c8bd, since the
branch already held the bench change. Run ``m109-replay-1`` used the mutant
bench that ``function-1`` built. The
benches of ``fill-rule-1`` and ``survivors-bench-1`` were built with
Verilator 5.046 in the way the sign-off command builds its bench, as in the
record ``throughput_patterns_2``, and every run used seed 1.

2. Survivor 109 and the victim bit
==================================

The sign-off command describes survivor 109 as follows.

.. code-block:: text

   note: survivor 109 (control): rtl/partition/mee_tag_bank.sv:392: bit 0 of
     a constant inverted in 'else if (way_pinned[0] && way_pinned[1]) begin',
     in the logic of u_partition_3.u_tag_bank.fill_way

The earlier record read this as a retry whenever way 1 is pinned, which
would break the fill rule. The inverted constant is instead the way that
the retry branch assigns to ``fill_way`` (0, now 1), and the note names the
logic of ``fill_way``. A retried FILL writes nothing, evicts nothing and
leaves the victim bit alone, so the mutant changes only ``tag_rsp_way`` of
a retried FILL, from 0 to 1. Run ``m109-replay-1`` confirms this. With the
mutant, the trace of ``+test=misses`` matches the unmutated trace line for
line, although that run retries FILLs in bank 3 and fills bank 3 beside a
pinned way 0 and beside a pinned way 1. The two readings that invert an
index of the condition fail the same run with the bench as it stood, in run
``fill-rule-1``. The earlier reading (``way_pinned[1] && way_pinned[1]`` in
partition 3) gives the first line below, and ``way_pinned[0] &&
way_pinned[0]`` the second:

.. code-block:: text

   BENCH FAIL cycle 34194: tf_req write-back of group bceb89f21b word
     1bceb89e80002006 with none expected
   BENCH FAIL cycle 33506: tf_req write-back of group 60130c821b word
     160130c900000145 with none expected

The bench's model therefore already predicts the victim from the fill rule
and checks every write-back on ``tf_req``. The top keeps the way of a tag
result only for a lookup that hits (``entry_way`` in the request table), so
the way of a retried FILL never reaches a port of the top. The proof of
section 3 shows that no retried answer is taken as a lookup result, and the
specification (section 3.4) now states that a retried FILL answers way 0,
which the partition's own ports show. The tag bank unit bench already
expected way 0 there. In run ``unit-109-1`` a copy of the bank with the
mutant failed it at seed 1:

.. code-block:: text

   ERROR cycle 13934: op 3 set 2 accepted in cycle 13930: response id 13
     hit 0 way 1 owner 0 error 0 retry 1 ..., expected id 13 hit 0 way 0
     owner 0 error 0 retry 1 ...
   tag: FAIL (seed 1)

The specification left the value of the victim bit after reset open, so the
model learned it from the first eviction in each bank and accepted either
way there. Section 3.4 now gives 0 after the bank's reset, as the RTL
resets it, and a toggle on every eviction of a valid way, and the model
starts each bank at way 0. In run ``fill-rule-1``, a copy of the RTL whose
partition 2 resets its victim bit to 1 passed all twelve runs with the old
bench and fails with the new one:

.. code-block:: text

   BENCH FAIL cycle 7764: tf_req write-back of group 5cb1dab002 word
     15cb1daa80010024 with none expected

Run ``survivors-bench-1`` passed all twelve runs on the frozen RTL in 24.4 s
together. It also passed the fourteen runs kept outside the twelve other
than ``latency_scan``, ``random`` at seeds 3 to 5 and ``stress`` at seed 2,
so the model's prediction from reset holds in the longer eviction sequences
too.

3. Proof of the retry answers
=============================

The proof ``tag_retry`` (``make formal``, outside CI) joins
``mee_reset_ctrl``, ``mee_tag_issue``, ``mee_miss_handler`` and eight
``mee_partition`` instances as the top connects them, with blocks and ring
flits idle. The request table's side of the tag issue, the walk's
operations and write-backs, the key state and the tag fetch port are free
inputs, so they may act in any cycle. The RAM words and five signals are
cut free, so the proof holds for any value of them in any cycle: each
bank's retry, write-back and ready, the fetched word's check and the drain
window. The design's own assertions are left to the benches. The environment holds ``rst_n`` low for at least 16
cycles at a time (Nutria-MEE Specification, section 6.2) and starts a miss only
while none is outstanding, which the miss handler's own assertion checks in
every bench run. The three properties are listed in the following table.

=====================  =========================================================
Property               Statement
=====================  =========================================================
``stale_unseen``       no bank holds its retry bit from an earlier answer while
                       another bank answers a FILL
``result_retry_own``   a FILL result carries the retry bit of the answering
                       bank alone, so the retry term of one bank can never
                       change it (mutant 18)
``retry_way_unused``   no result of a retried answer is a lookup result, so its
                       way is never kept (mutant 109)
=====================  =========================================================

abc pdr proved all three in 49 s. The target then applies two patches from
``formal/faults`` to copies of the RTL and requires each proof to fail. Both
failed, which shows that the properties can see the cases they exclude:

.. code-block:: text

   formal: tag_retry (PASS)
   formal: tag_retry on formal/faults/stale_retry.patch (FAIL, must fail)
   formal: tag_retry on formal/faults/fill_id.patch (FAIL, must fail)

The first patch lets the miss handler leave a miss after a retry and adds
mutant 18 to the tag issue, and ``result_retry_own`` fails at step 47. The
second gives FILL operations an identifier without bit 4, and
``retry_way_unused`` fails at step 31.

4. Survivor 92
==============

Survivor 92 leaves entry 7 out of the free search of partition 6's pin
table. When entries 0 to 6 hold pins and entry 7 is free, a new pin is
written to entry 7 and to the next free entry, and the two copies count
together. At most one such pair exists at a time, because both entries
free together, so the bank loses a pin only when it holds 16 different set
and way pins at once. The earlier record argued that a bank holds at most
seven. Note also that the issue point takes every UPDATE and RELEASE ahead
of lookups, so no new pin is sent while one of them waits. No proof was
completed, because the bound needs the intake, the line buffer and the
request table, which the harness of section 3 does not hold. A trial on the
whole top, with the same free RAM words and cut bank decisions, asked abc
pdr for at most 13 pins per bank in the request table's own count. It was
stopped undecided after 16 minutes at frame 14, and its harness is not kept.

5. Results
==========

The caught counts and outcomes are given in the following table. The before
column comes from ``function-1`` and ``partition-function-1``, the after
column from ``function-2`` and ``partition-function-2``. The sign-off command
counts a survivor as caught only by a failing run, so the proofs do not change
its counts.

====================================  ========================  ========================
Check                                 Before                    After
====================================  ========================  ========================
Top, all modules                      29 of 30, survivor 18     29 of 30, survivor 18
Top, control logic                    18 of 20, survivors 92    18 of 20, survivors 92
                                      and 109                   and 109
Partition, all modules                30 of 30                  30 of 30
Partition, control logic              18 of 20, survivors 90    18 of 20, survivors 90
                                      and 93                    and 93
Top survivor 18                       argued                    proved unseen
Top survivor 109                      read as the fill rule     proved unseen
Top survivor 92                       argued                    argued, not proved
Victim bit reset to 1 (partition 2)   passes twelve runs        fails ``+test=misses``
Either index of the condition         fails ``+test=misses``    not run
====================================  ========================  ========================

Each level drew the same mutants with the same verdicts before and after,
except that the top's mutant 8 was caught by ``+test=misses`` instead of
``+test=random``. Coverage was the same in both runs of each level: 99.784%
of lines and 99.213% of branches at the top, and 100% of both in the
partition. The bench checks took 199 s to 330 s with the build, while other
jobs loaded the machine.

6. What was not done
====================

No proof covers survivor 92. The partition's survivors 90 and 93 were read
but not attempted. Survivor 90 holds entry 10's way compare at 1, which
matters only while entry 10 holds a pin, that is with eleven pins in one
bank. Survivor 93 marks the scrub register busy after a read whose error
lies in the way that the operation writes itself, so a scrub that writes
nothing still takes a ready cycle and the register.

The proof ``tag_retry`` runs outside CI. It covers the tag issue and the
miss handler with the rest of the top as free inputs, and it relies on the
one assumption about misses above. The readings that break the fill rule
were run with the old bench only, and netlists were not simulated.
