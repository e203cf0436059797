Top mutant survivors 20 and 92, later 18, 92 and 109
====================================================

The mutant check of ``nutria_mee`` on the RTL in which the memory request
payload, the response payload and the tag request copies load in every
cycle in which they are empty drew the same two survivors as on fe4b420.
The figures below come from a run before the memory request data took
``port_write``; the CI run of 00bcb9e, which has it, drew the same
survivors at both levels:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 987 s
     note: survivor 20 (all): rtl/top/mee_tag_issue.sv:228:
       u_partition_5.u_tag_bank.tag_rsp_valid stuck at 1 as the condition of
       'if (tag_rsp_valid[b]) begin', in the logic of u_tag_issue.any_retry
     note: survivor 92 (control): rtl/partition/mee_tag_bank.sv:322:
       'pin_count[i] == 5'd0' stuck at 0 in 'taken || pin_count[i] == 5'd0',
       in the logic of u_partition_6.u_tag_bank.free_first

Neither can be seen at the ports, for the reasons below.

Mutant 20 ORs bank 5's retry bit into the tag issue's result whether or not
bank 5 answers in that cycle. A bank answers each operation once, four cycles
after it was taken, and its retry bit is 1 only after a FILL that found both
ways pinned. The bit holds until the bank's next answer, so a stale 1 can
only follow a retried FILL in bank 5. The top keeps one outstanding miss and,
after a retry, sends the same FILL to the same home bank until it is taken
without retry, and it reads the retry bit only with a FILL result. No FILL
of another bank can therefore answer while bank 5 holds a stale retry bit. A
core reset returns the miss handling to idle and resets the partitions, which
clears the bit before the drain window ends.

Mutant 92 removes entry 7 from the running "an earlier entry is free" term of
the pin table's free search. When entries 0 to 6 all hold pins and entry 7 is
free, a new pin is written into entry 7 and into the next free entry. The two
copies match the same set and way, so they count up and down together, and a
pin could only be lost once all sixteen entries were in use. The mutant thus
changes the table only at the eighth pin held at once in one bank. A write
holds its pin from its lookup until its memory request is registered and its
update leaves the issue point, which takes updates first. Pins are therefore
held by at most the write in the intake register, the five in the line buffer
and one update waiting to leave, seven in all.

A probe bound into the tag issue and the banks measured both conditions over
all 27 runs of the top-level bench (the twelve of sign-off and fifteen more)
and over three rounds of 16 writes to distinct sets of bank 6, sent back to
back with ``mc_req_ready`` low, high and at 30%. The probe and that run were
scratch work and are not kept.

.. code-block:: text

   misses      FILL answers 323, retried 72, cycles with bank 5's retry bit
               stale 50, FILL answers from another bank in those cycles 0
   all runs    most pin entries in use in one bank 6 (core_reset and the
               write flood), allocations with entries 0 to 6 in use 0

The pin table can be filled at the tag bank's own ports, so the tag bank
unit bench now holds sixteen pins at once, one way in each of sixteen sets.
Each set takes two fills while pinned and two after the updates have removed
the pins, and then sixteen pins on one way are released one at a time
between fills. Copies of the bank with entry 7 left out of the free search
(the bank's own form of top 92) or with entry 10's way compare held at 1
(partition 90) pass the 20,000 random operations and fail the new case at
seeds 1 to 3. A copy with the scrub flag held at 1 (partition 93) fails the
earlier scrub cases. The sign-off runs of both levels use only the top-level
bench, so their counts do not change.

===============================  =====================  =====================
Check                            Before                 After
===============================  =====================  =====================
Mutants, top, all modules        29 of 30, survivor 20  29 of 30, survivor 20
Mutants, top, control logic      19 of 20, survivor 92  19 of 20, survivor 92
Tag bank unit bench, seeds 1-3   pass                   pass
Bank with top 92 at entry 7      passes unit bench      fails unit bench
Bank with partition 90           passes unit bench      fails unit bench
===============================  =====================  =====================

The top's bench and coverage (``--only lock,design,bench,coverage``) passed
after the change, in 138 s and 172 s. The partition's mutant check on the
same RTL caught 30 of 30 and 18 of 20, with survivors 90 and 93.

Draw on the two-port line buffer
================================

On the RTL with a line buffer port for each direction (00a6d42, and again on
5fee328 with the registered port selects), the top's mutant check drew three
survivors. Survivor 18 is the mutant that was 20 before (bank 5's retry bit
in the tag issue's retry term) and 92 is unchanged; their analysis above
stands. Survivor 109 is new.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
     all      29 of 30 caught (1 others proved equivalent)
     control  18 of 20 caught
     note: survivor 109 (control): rtl/partition/mee_tag_bank.sv:392: bit 0 of
       a constant inverted in 'else if (way_pinned[0] && way_pinned[1]) begin',
       in the logic of u_partition_3.u_tag_bank.fill_way

Mutant 109 turns the "both ways pinned" test of the fill rule into "way 1
pinned". A FILL that finds way 1 pinned and way 0 free is then retried
instead of filling way 0. The top sends the same FILL again after each
retry, so the fill still happens once way 1's pin is released, later and
possibly into the other way. At the ports that changes only when a line's
lookup hits and which tag words are written back, which the top-level bench
does not predict cycle by cycle. The specification's fill rule (section 4.5,
step 5) retries only while both ways are pinned, so the mutant breaks it.

The tag bank unit bench catches it. A copy of the bank with the mutation
fails its random operations at seed 1, with a retried FILL where the model
expects a fill of way 0:

.. code-block:: text

   ERROR cycle 13795: op 3 set 255 accepted in cycle 13791: response id 17
     hit 0 way 0 owner 0 error 0 retry 1 wb 0 ..., expected id 17 hit 0 way 0
     owner 0 error 0 retry 0 wb 1 ...
   tag: FAIL (seed 1)

As with partition 90 and 93, sign-off runs only the top-level bench, so its
count does not change. The partition's own draw was not run again; its RTL
is unchanged since the run above.
