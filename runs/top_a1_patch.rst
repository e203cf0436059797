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

4. Open
-------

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
