Top A1 write rule in the RTL
============================

Revision A1's write rule (specification, section 10.3) was written into the
top's RTL behind the define ``MEE_REVISION_A1`` (commit 664a137), in the same
files as A0. The rule acts at the write issue on the two nets that A0 keeps
for it, ``write_owner[5:0]`` and ``write_release``. This record covers the
RTL and its simulation. The metal-only change itself, its spare cells and the
layout XOR are not part of it.

1. Change
=========

At the issue pointer a write whose owner is nonzero and differs from its key
ID is dropped. The following logic is added, in ``mee_mc_issue`` unless noted:

* the OR of the six ``write_owner`` bits, and with ``write_release`` low the
  foreign-owner term;
* ``issue_release`` taken as ``write_release`` or a nonzero owner, so that
  the owner update becomes a RELEASE;
* ``mc_req_valid`` set only for a write without a foreign owner;
* in ``mee_request_table``, the issued entry's error bit set for a dropped
  write, which the response copies to ``fab_rsp_error``.

The owner that a dropped write passes on to younger requests on its line is
the owner it found, because the owner mux of the passing takes
``issue_release`` as its select. A cell count by construction is three
cells for the OR, four for the issue terms and one per request table entry
(an AND-OR into each error bit's set term), 23 in all. The gates of
the memory payload are unchanged, so the payload still loads a dropped
write's ciphertext while ``mc_req_valid`` stays low, as the interface
reference states.

2. Synthesis
============

The top was synthesized with ``make top-synth`` for A0 and with the same
ORFS settings and ``VERILOG_DEFINES=-D MEE_REVISION_A1`` into a separate
folder for A1. A0's netlist is unchanged by the A1 code.
``top-synth-12``, the first synthesis with the A1 code in place, gave the
netlist of ``top-synth-11`` line for line once the source-line attributes
were removed, and ``top-synth-14`` (4f65d67) equals the synthesis of the
same files with the A1 blocks cut out.

The figures of the two revisions are listed in the following table, for
4f65d67 and for f9664a1 before it.

=================  ==============  ==============  ========  ========
Figure             A0              A1              A1 - A0   A1 - A0
                   top-synth-14    a1-top-synth-2            f9664a1
=================  ==============  ==============  ========  ========
Cells              36,401          36,474          +73       -130
Cell area, um2     5,609.3         5,621.0         +11.7     +14.3
Flops              10,327          10,327          0         0
Clock gates        81              81              0         0
=================  ==============  ==============  ========  ========

Synthesis restructures the whole netlist around a small change, and the
same A1 code gave -130 cells on f9664a1 (``a1-top-synth-1`` against
``top-synth-13``) and +73 on 4f65d67, so the difference of the cell counts
is not the size of the change. The two
changed modules synthesized alone with yosys into ASAP7 RVT cells gave
+34 cells for ``mee_request_table`` and -32 for ``mee_mc_issue``, and into
generic two-input gates +52 and +19. The count by construction of section
1 is the one that the metal-only change will have to meet against its
limit of 30 gates.

3. Verification
===============

The bench's reference model applies the rule under the same define, and
``model/nutria_mee_model.py`` takes the revision as an argument. The model's
unit tests run the write rule cases in both revisions (owner zero, owner
equal, owner different, and a write after the key's retirement set the
owner to zero). They failed once, as intended, with the model's rule
narrowed to the owner's own key. The bench runs these cases in the ordering
run (one at a time, and a second write at every distance behind a first,
which includes design review row R3's A1 case) and in the keys run (a write
to a line that a retirement left unowned).

A temporary sign-off configuration under the build folder included
``signoff/nutria_mee_a1.limits.toml`` and named
``designs/nutria_mee_a1.json``. Its bench check passed the twelve standard
runs on 664a137 (``a1-bench-1``) and on 4f65d67 (``a1-bench-2``), with
``FIGURE cycles_per_line`` 5.090. The runs dropped
between 0 and 758 writes each (tag_errors, ring and core_reset dropped
none). The A1 bench built against the RTL of 5fee328, which has no A1 code,
failed the ordering run at cycle 4410 on a write that A1 drops.

The A1 workload figure is not a rate of the same traffic as in A0. A
quarter of its mixes' writes change a line's key, which A1 drops, so more of
the later reads are poisoned and make no memory access.

4. What was not run
===================

Coverage, mutants and the netlist simulations were not run for A1, and the
A1 bench ran only at the bench's seeds of the standard runs. The count of
section 1 has not been checked against a netlist patch. The ``tag_protocol``
model leaves out the A1 write rule, as before.
