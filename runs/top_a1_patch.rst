Top A1 patch by rectification
=============================

The A1 write rule of the top (specification, section 10.3) changes the
issue terms in ``mee_mc_issue`` and one error bit per request table entry.
``a1_patch.py`` maps the difference between A0's final database and the A1
synthesis onto A0's spare cells, under the limit of 29 spare cells for each
change. The runs below used the A0 top and partition of the previous RTL,
whose top differs from this tree only in the request table's lookup order,
which the A1 logic does not touch, and the A1 netlists synthesized from it.

1. Cause
--------

Run ``top-a1-patch-2`` repeated the failing call of ``make top-a1``:

.. code-block:: text

   changed points: 32
   A1 cone: 59 cells, 106 leaves
   ABC mapping: 111 gates
   a1_patch: FAIL the patch takes 111 spare cells, over 29

The script cut the A1 cone of each changed register input at A1 nets that
equal an A0 net. A1's added terms sit deep in each entry's next-state logic
(reset, allocation and hold wrap them), so no A1 net between the new term
and the register equals an A0 net, and each of the 16 entries rebuilt its
whole next-state function. Mapping then minimized ASAP7 area, not the
number of spare cells.

The simulation also missed changed points. ``check_equiv.py`` on A0's final
netlist against the A1 synthesis found 39 differing register inputs, where
the simulation found 32: ``entry_tag_error`` of entries 3, 5, 9 and 12 and
``entry_update_release`` of entries 3, 5 and 9 were never excited by the
random patterns. The patch was checked by the same simulation only.

2. Fix
------

Each changed register input is now mended at an A0 net ahead of it. The
loads of that net (all of them, those inside the changed cones, or the
changed register alone) are moved to a new net whose function is built
from existing nets: an A1 net near the change, an A0 net, or either of
them with the net it replaces, in one or two gates. Candidates are scored
by the points they mend per new cell, and every candidate that is kept is
first proved against A1 by ABC's ``&cec`` at the registers that it reaches.
A refuted candidate puts its counterexample into one bit of the
simulation, so the next choice cannot repeat it. Points that no candidate
mends keep the former cone cut.

The patched A0 is then proved against A1 at every point that the edits
reach and every point that A1's new logic reaches, where the new logic is
the A1 cone of the changed points down to nets that A0 has. A point that
the simulation missed lies in that scope. A failing proof derives the
patch again with the counterexamples among the patterns, four attempts at
most, and an undecided proof fails the patch. The remaining points are
A0's logic on both sides and are left to the equivalence check of
sign-off.

Mapping now counts every spare as one cell. The AO22 spare with tied
inputs also serves as AND2, OR2, AO21 and OA21, and ABC sees these as
cells of their own. An inverted leaf enters the mapped logic as its A0
net, so that ABC can fold the inverter into a NAND, NOR or AOI spare.

In ``top-a1-patch-6`` the write release reaching the 16 update-release
inputs (``_23995_``) moved to A1's issue release in one substitution, and
the owner passed on and the error bits each took one or two gates:

.. code-block:: text

   rectification: 32 of 32 points mended at 20 A0 nets, 1772 candidates, 78 proofs, 58 refuted
     _23995_ (16 loads) <= A1:_24250_
     _13382_ (1 loads) <= A1:issue_owner[0]
     _28635_ (1 loads) <= (_28635_ & (A1:_32135_ | _24268_))
     _28630_ (1 loads) <= (_28630_ | (~_24224_ & _32059_))
   A1 cone: 14 cells, 46 leaves
   ABC mapping: 31 gates
   a1_patch: FAIL the patch takes 31 spare cells, over 29

The 58 refuted candidates are substitutions that the simulation accepted
and the proof rejected, which shows the per-candidate proof failing on
bad input.

3. Results
----------

The following table lists the runs. The gate count is of spare cells,
flops included.

=====================  =========  ===================================================  ===========
Run                    Level      Patch                                                Spare cells
=====================  =========  ===================================================  ===========
top-a1-patch-2         top        cone cut, ASAP7 area                                 111
top-a1-patch-3         top        substitutions checked by simulation only             40
top-a1-patch-4         top        substitutions proved one by one                      36
top-a1-patch-5         top        and OA21 from the AO22 spare                         33
top-a1-patch-6         top        and inverted leaves mapped, changed register alone   31
partition-a1-patch-2   partition  cone cut, ASAP7 area (as before)                     7
partition-a1-patch-4   partition  unit-count mapping, proof of 331 points              5
=====================  =========  ===================================================  ===========

At the partition the patch takes a flop and four gates of group
``spare_2_4``, against a flop and six gates before:

.. code-block:: text

   check: patched A0 against A1 at 3102 registers, macro pins and ports, 0 differ
   proof: patched A0 against A1 at 331 points, 331 proved, 0 differ (13754 AIG nodes, &cec -C 100000)
   patch: 5 spare cells, 4 gates and 1 flops

A proof of all 3,102 partition points took 726 s in ABC, nearly all of it
in the tag bank's SEC-DED logic, which the A1 synthesis maps otherwise
than A0. Its scope was therefore narrowed as described above, and the
partition's proof takes 119 s.

4. Points that the patterns missed
----------------------------------

The top's patch is still over the limit, at 31 spare cells, and the
proof of the top was not reached, since the gate limit stops the script
first. The four ``entry_tag_error`` points that the simulation missed are
not yet among its changed points, so a complete patch will need about one
gate more for each of them. A count by construction with these spares is
about 30 cells: 16 error-bit gates, 6 for the owner passed on (the A0
netlist has no owner-select multiplexer to reuse, because A0's synthesis
folded it into the key), about 5 for the OR of the six owner bits, and 2
or 3 for the issue terms. The 23 of ``top_a1_write_rule`` leaves out the
owner passed on and counts three-input gates. Whether the change fits the
limit of 29 at all is therefore undecided.

Run ``top-a1-patch-7`` repeated ``top-a1-patch-6`` with the limit raised
to 99 for the run only, to reach the checks. It gave 31 spare cells again,
with the write release moved at 13 loads instead of 16, because the
candidates' order then followed Python's string hashing (the candidate
groups are now sorted, which was not run again). The simulation check on
its second set of patterns stopped it:

.. code-block:: text

   check: patched A0 against A1 at 14102 registers, macro pins and ports, 6 differ
   a1_patch: FAIL the patched A0 differs from A1 at u_request_table.entry_tag_error[12]$_SDFF_PN0_/D, ...

These are the points that the first patterns missed. The simulation check
stops the script before the proof, so its mismatches bring no
counterexamples to a further attempt. Passing them to the proof instead
is the next change. Each top run takes 15 to 18 minutes.

The ECO stage (``a1_eco.tcl``) and the route of the changed nets were not
run at either level, since the top's patch fails and the partition's
database was not rebuilt in this folder.

5. Counterexamples in place of a stop
-------------------------------------

The simulation check no longer stops the script. Its differences are
listed, the proof runs anyway, and a proof that differs passes its
counterexamples to the next derivation. Run ``top-a1-patch-10`` shows the
loop at work. Its first derivation found 32 changed points, the check by
simulation differed at the 6 points above, and the proof at 9:

.. code-block:: text

   attempt 1:
     changed points: 32
     ABC mapping: 28 gates
       differs u_request_table.entry_tag_error[12]$_SDFF_PN0_/D
       differs u_request_table.entry_update_release[3]$_DFF_P_/D
     proof: patched A0 against A1 at 191 points, 182 proved, 9 differ (17326 AIG nodes, &cec -C 100000)
     7 counterexamples taken into the patterns

The second derivation found all 39 changed register inputs that
``check_equiv.py`` reports, but its proof still differed at 2 error bits.
With those patterns as well the third patch was proved:

.. code-block:: text

   rectification: 39 of 39 points mended at 24 A0 nets, 2169 candidates, 151 proofs, 127 refuted, 0 chosen again, 0 derived again
   ABC mapping: 32 gates
   check: patched A0 against A1 at 14102 registers, macro pins and ports, 0 differ
   proof: patched A0 against A1 at 179 points, 179 proved, 0 differ (10630 AIG nodes, &cec -C 100000)
   a1_patch: FAIL the patch takes 32 spare cells, over 29

The spare limit is now checked after the proof, so a run over the limit
still reports whether its patch is right.

Three more changes lowered the count and the run time. An input pin whose
cone reaches only changed points is a candidate of its own. The error bits
of entries 4, 9, 10, 13 and 15, which read their own register through an
inverter or a gate of their own, then take one gate at that pin, and the
memory request takes one gate at the input of the existing issue inverter.
After a refuted candidate only the best ones are scored again, which cut
the rectification of the test netlists from 929 s to 96 s and a top run of
three derivations to 18 minutes, where the earlier scoring had not ended
its second one after 65 minutes. Once all substitutions are made, each is
chosen again with the others in place.

6. Count by construction
------------------------

Every error bit, every bit of the owner passed on and the memory request
need a new function of their own, so each takes at least one gate. The
error bit of entry 7 takes two, because its own register reaches its next
state only through an inverter that the issue multiplexer also reads, so
it can be mended only by an OR with a new term. The OR of the six owner
bits needs four two-input gates for two partial terms. Their join can
also take the release compare in one AND-OR gate, which gives 1 where the
owner is zero or ``write_release`` is set. That term serves the owner passed on (``owner | key & term``), the error
bits and, ANDed with the issue at the inverter's input, the memory
request. The release select then takes one OR gate of that inverter's
output and ``write_release``. The count is 17 error-bit gates, 6 owner
gates, 5 for the OR and its join, and 2 for the request and the release
select, 30 in all. The A0 netlist has no partial OR of the owner bits, no
inverted ``write_release`` and no positive issue decode of entry 7 that
would remove a gate, so the change does not fit the limit of 29 without
changing A0, and 30 is the best count known.

7. Results
----------

The following table adds the runs of this record. The gate count is of
spare cells, flops included, for patches that cover all 39 points.

=====================  =====  ==================================================  ===========  ============
Run                    Seed   Patch                                               Spare cells  Proof
=====================  =====  ==================================================  ===========  ============
top-a1-patch-8         1      counterexamples retried, full scoring               stopped      first differs
top-a1-patch-10        1      and private pins, lazy scoring, choice again        32           179 proved
top-a1-patch-11        2      as top-a1-patch-10                                  31           179 proved
top-a1-patch-12        2      and inverted leaves counted only when chosen again  30           179 proved
top-a1-patch-13        1      as top-a1-patch-12                                  30           179 proved
=====================  =====  ==================================================  ===========  ============

Run ``top-a1-patch-8`` scored every candidate again after each refuted
proof. Its first derivation mapped 28 gates for 32 points, its proof
differed at 6, and its second derivation was stopped after 65 minutes.
Run ``top-a1-patch-9`` was stopped at its start because the script changed
under it. Every run with the retry needed three derivations. The proof refuted the
first two patches at 2 to 9 points each.

In ``top-a1-patch-11`` the release select took the positive OR of the
owner bits (``_23995_ | A1:_28656_``) while the owner passed on took the
inverted OR from A1's own multiplexer, and the mapping paid an inverter
between the two. The first choices had counted an inverted A1 leaf as half
a cell, which made that OR look cheaper than A1's own release select. Now
the inverted leaves count only when a substitution is chosen again. In
``top-a1-patch-12`` and ``top-a1-patch-13`` the memory request then took
A1's term at the issue inverter's input, the error bits read the same
term, and the release select was chosen again as one OR gate with that
inverter's output, which is the construction of section 6:

.. code-block:: text

   _23995_ (16 loads) <= (_23995_ | _32058_)
   net38847 (1 loads) <= A1:_32135_
   _28629_ (1 loads) <= (_28629_ & (A1:_32135_ | _24216_))
   _28634_ (1 loads) <= (_28634_ | (~_24264_ & _32058_))
   ABC mapping: 30 gates
   proof: patched A0 against A1 at 179 points, 179 proved, 0 differ (10629 AIG nodes, &cec -C 100000)
   a1_patch: FAIL the patch takes 30 spare cells, over 29

The 30 spares are 16 AO22 used as OA21, 7 as AO21, 2 as OR2 and 1 as AND2,
2 NOR2, a NAND2 and an inverter. The check by simulation found no
difference at 14,102 registers, macro pins and ports. Each of these runs
took 18 to 23 minutes, most of it in the second derivation.

8. What was not run
-------------------

No top patch fits the limit, so the script writes no edits, and the ECO
stage, the route of the changed nets, the final stage and sign-off of the
top A1 were not run. The proof covers the points that the edits and A1's
new logic reach. The other points are A0's logic on both sides and were
left to sign-off's equivalence check, which was not run for the top A1.
The A1 RTL and the bench were not changed.

9. One error flag in place of sixteen
-------------------------------------

Sixteen of the 30 gates of section 6, and a second gate for entry 7, set
the error bit in the dropped write's own request table entry. The runs of
this section look for an A1 form whose difference from A0 lies at one
shared register instead. They use the same A0 inputs as the runs above.

A dropped write must make no memory access, send RELEASE in place of its
UPDATE, pass on the owner it found, and answer with ``fab_rsp_error`` and
data 0 in acceptance order. It leaves the table only after its RELEASE has
left and every older request has left. Other requests issue meanwhile, so
several dropped writes can wait in the table at once, and each must be
told apart when it leaves. At the head A0 reads the entry's key error, tag
error, write bit and owner match. A dropped write and a served write to an
unowned line by a nonzero key ID agree in all four, so the head logic of
A0 cannot tell them apart. The error must then be kept in each entry, or
by position, or only one dropped write may wait at a time.

The tag issue's registered error bit (``u_tag_issue.result_error``) would
judge the write at its lookup result, which does not give the specified
outcome, for two reasons:

* The owner of a write is the one left by the older writes to its line
  (specification, section 4.1). A write whose lookup left before an older
  write to the line issued takes that owner in the cycle after the older
  write issues, in its own ``entry_owner``. In the case of writes by A,
  then B, to an unowned line (interface reference, section 3.2), B's
  lookup result reads owner 0 while A still waits for its ciphertext, so
  a rule at the result serves B where A1 must drop it.
* A write with a tag error passes the issue through ``write_drop``, which
  sends neither UPDATE nor RELEASE, so the pin that the write's LOOKUP set
  in its bank would never be removed.

Judging the passed owner needs a compare in each entry again, so that
form saves nothing.

9.1 Dropped write at the head
-----------------------------

In the form that was tried, a write that the rule drops issues only when
the issue pointer equals the head. It then stays the head until it
leaves, so one flag (``dropped_head`` in ``mee_response``) carries its
error bit into the response queue. The request table loses its A1 code.

.. code-block:: systemverilog

   assign issue_write = write_go && memory_free && (!owner_foreign || issue_pointer == head);

   queue_error[s] <= head_error || dropped_head;

The cycles of a dropped write are listed in the following table.

==========  ===============================================================
Cycle       Step
==========  ===============================================================
t           the write is at the issue pointer with its ciphertext, and its
            owner is nonzero and differs from its key ID
t to i      it waits until every older request has left the table
i           issue: ``mc_req_valid`` stays low, the ciphertext leaves the
            line buffer, RELEASE is pending with the owner found
i+1         ``dropped_head`` set, younger requests to the line take the
            owner found
i+1 on      RELEASE leaves the issue point, the pending owner bit clears
p           the entry leaves the table, its queue slot takes the error bit,
            ``dropped_head`` clears
later       ``fab_rsp`` with error, write bit and data 0, in order
==========  ===============================================================

The A0 source was unchanged by the edit: ``verilator -E -P`` of A0's file
list gave the same bytes before and after (source key 5a53fa5960ae825d of this tree).
The A1 bench (``a1-bench-3``) passed 11 of its 12 runs, with up to 714
writes dropped in a run, and failed the workload's throughput:

.. code-block:: text

   mix 50% reads: 8.175 cycles per line
   BENCH FAIL cycle 15642: mix 2: 8.175 cycles per line, above the required 6.0

The present A1 RTL passed all 12 runs on the same bench (``a1-bench-4``),
with 4.646 cycles per line in that mix and a workload figure of 5.090. In the
workload run, a count added to a copy of the RTL found 1,304 cycles in which a dropped
write waited for the head, 1,150 of them with the response queue full.
The wait inverts the order that the issue relies on. The dropped write
holds its line-buffer entry, and the younger writes behind it hold theirs,
while the older requests can leave the table only into a full response
queue. That queue drains only as the older reads get their plaintext,
which needs line-buffer entries. Only the read that answers next can start
without one, so the reads pass one at a time until the dropped write is
the head.

The patch of the flag form (``top-a1-patch-14``, seed 1, the call of
``top-a1-patch-13`` on the new A1 netlist) found 85 changed points by
simulation in its first derivation, against 32 in the first derivation
and 39 in all for the present A1 RTL. Apart from the new flop and 20 of
the 32 error bits of the response queue, the changed issue decision
reaches 23 inputs of the line buffer's pointers, counts and flags, the
issue pointer, the payload flags, ``mc_req_valid``, the owner passed on,
and 26 update bits of the request table's entries. The run stopped after 107 minutes in its first
derivation, before any mapping or proof:

.. code-block:: text

   changed points: 85
   a1_patch: FAIL rectification ran out of pattern bits

Every refuted candidate puts its counterexample into one bit of the
simulation's patterns, and the candidates for 85 points used them all up.
The run therefore gives no spare count and no proof.

9.2 Count by construction
-------------------------

The write rule itself takes 13 gates (section 6): 6 for the owner passed
on, 5 for the OR of the owner bits and its join with the release compare,
and 2 for the memory request and the release select. Keeping the error
then costs as follows:

=======================================  ======  ==========================
Error bit kept                           Cells   Throughput
=======================================  ======  ==========================
in each entry (present A1 RTL)           17      met, 5.090 cycles per line
in one flag, dropped write at the head   4 or 5  missed, 8.175 in one mix
by position, one dropped write waiting   18      not built
=======================================  ======  ==========================

The flag form's 4 or 5 cells are the flop, one or two gates for its set,
clear and reset, the hold at the issue, and the OR into the queue's error
bit. That count holds only if A0 has one net for the write issue decision
that all 85 points read, which ``top-a1-patch-14`` did not reach to show.
With the rule it would be 17 or 18 cells, inside the limit of 29, but the
form misses the throughput target.

The form by position keeps the dropped write's entry number in four spare
flops, which need a load multiplexer each because a spare flop has no
enable, and a valid flop with its set and clear gate. It compares the
number with the head's in 4 XOR and 3 gates and joins the result into the
error bit in one gate, 18 cells in all, or 31 with the rule. A second
dropped write must still wait until the first has left, so the inversion
remains in part. No form was found whose difference from A0 sits at one
shared register and that keeps the throughput, and 30 remains the best
count of a form that meets every run.

9.3 What was not run
--------------------

The flag form is not kept in the RTL, since it misses the throughput
target. Its bench runs used this tree with the flag form applied. Its
synthesis (``a1-top-synth-3``, 36,751 cells and 5,647.7 um2) and patch
used the RTL of the A0 database, which is the tree before the request
table's lookup-order change, with the same edit, so that the patch maps
the A1 change alone. The patch was not run again at another seed or with
more pattern bits. Bench runs at other seeds, coverage, mutants and the
netlist simulations of the flag form were not run, and neither were the
ECO stage, the route and the sign-off of the top A1.
