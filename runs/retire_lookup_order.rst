Lookup order after a retirement boundary
========================================

During a key retirement the request table's lookup pointer holds at the
retirement boundary, the first request accepted after the RETIRE, until the
walk ends. When that request carries an inactive or retiring key it is
resolved at acceptance without a lookup. It then left the table as soon as
the older requests had answered, while the pointer stayed at its position.
With sixteen more requests accepted during the walk, the newest took the
freed entry, and when the walk ended the pointer looked that request up
first. Fetches then no longer followed acceptance order (Nutria-MEE
Interface, section 3.1), and a miss of that request would have moved the
pointer past the fifteen requests behind it, which were never looked up.
The fault was found while writing the proof ``pin_limit`` (record
``top_mutant_92``).

1. Bench phase
==============

The ``keys`` run gained a last phase written from the specification. Eight
reads of key ID 1 are held at ``fab_rsp``, key ID 2 is retired, one read of
key ID 2 follows as the first request after the RETIRE, and then twenty
reads of key ID 0 to groups that are not cached. The table fills while the
walk holds lookups, and the bench expects the fetches of the twenty misses
in acceptance order. On the RTL before the fix (584769b) the run failed at
seeds 1, 2 and 3. At seed 1:

.. code-block:: text

   BENCH FAIL cycle 123056: tf_req fetch of group 8dbdd82531, expected group
   9b74a793d6 (request 640)

Request 639 was the read of key ID 2, and group ``8dbdd82531`` belongs to
request 655, the sixteenth after it. The other eleven standard runs passed.

2. Fix
======

The head of the table now leaves only once the lookup pointer has moved
past it (``lookup_at_head`` from ``mee_request_table`` into the pop
condition of ``mee_response``). The request at the boundary therefore stays
until the walk ends, and the table holds one request fewer for the traffic
behind it. Outside a retirement the pointer steps over a resolved request
in the first cycle that shows the resolution, and the memory issue passes
that request no earlier, so the gate never delays a pop. The other eleven
runs gave exactly the cycle counts of the RTL before the fix, and the
workload figures are unchanged.

The alternative, moving the pointer to the head when its entry leaves, was
not taken. It moves the pointer off the boundary, so lookups after the
RETIRE would start during the walk (the fault of record
``bench_retire_boundary``) unless the boundary moved as well, and the move
would compete with the restart at a missing request and the restart after a
discard. With the gate, the pointer always lies between head and tail: a
miss restarts it at an unresolved request, which cannot have left, a
discard restarts it at the newest request, a bypass takes it from the tail
together with the accepted request, and skips and lookups move it only
while it is short of the tail. A new assertion in the request table checks
this. With the gate taken out, it fired in the new phase at 98,609 ns,
about 14,500 cycles before the out-of-order fetch. The specification now
says that requests accepted after a RETIRE stay in the table until the walk
ends, including those that need no lookup.

3. Results
==========

The after runs were made on a4a6beb with
``signoff run CONFIG --only lock,design,bench,mutants,coverage -j 3`` for
both levels, and with ``--only lock,design,bench`` for the A1 top. The
results before and after the fix are given in the following table.

==============================  ==================================  ==================================
Check                           Before                              After
==============================  ==================================  ==================================
``keys`` run, new phase         fails at seeds 1 to 3               passes at seeds 1 to 3
Top bench, twelve runs          ``keys`` fails, 11 pass             16 of 16 items, 22.8 s of runs
Top mutants, all                29 of 30, survivor 18               29 of 30, 1 proved equivalent,
                                                                    survivor 18
Top mutants, control            18 of 20, survivors 92, 98          18 of 20, survivors 92, 98
Top coverage                    not run                             lines 99.79%, branches 99.24%
Partition bench                 not run                             15 of 15 items
Partition mutants               30 of 30 and 18 of 20,              30 of 30 and 18 of 20,
                                survivors 90, 93                    survivors 90, 93
Partition coverage              not run                             lines and branches 100%
Workload figures                5.318, tag hit 8, decrypt 24        5.318, tag hit 8, decrypt 24
A1 top bench                    ``keys`` fails at cycle 122616,     16 of 16 items, workload 5.090
                                workload 5.090
``make unit``                   not run                             crypto, tag and ring pass, 104 s
``make xreset``                 not run                             pass
``make formal``                 not run                             ``tag_retry`` and ``write_lines``
                                                                    pass, the three broken copies
                                                                    fail, 358 s
==============================  ==================================  ==================================

The before figures of the mutant checks come from the CI run of 5f03e3e,
whose RTL differs from the present one only by this fix. The survivors
after the fix are the same mutants as before, as described in
``signoff/pending``. The before
runs of the bench used the bench and RTL of 584769b, built with Verilator
5.046 (``--binary --timing``), for A0 and with ``MEE_REVISION_A1`` for A1.
Built in the same way from the fixed RTL, the fifteen review runs that stand
outside the twelve (``retire_held``, ``retire_many``, ``retire_intake`` and
the others) passed at seed 1, and ``keys`` passed at seeds 2 and 3.

4. Not run
==========

Netlist simulation, equivalence and the physical checks were not run, since
no netlist was built from the fixed RTL. Coverage and mutants of the A1 top,
``make model`` and the flow were not run either. The partition's RTL is unchanged,
so its A0 netlist is not affected. The proof ``pin_limit`` as committed
states nothing about the lookup pointer's position against the head. The
form whose step failed on such states was not kept, so no committed step
was expected to change. The four steps that passed before (``step_top``,
``step_flight``, ``step_apart`` and ``step_bound``) were run again on the
fixed RTL and pass, ``step_top`` in 449 s. Its base and open steps, and
``free_search``, were not run.
