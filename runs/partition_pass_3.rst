Partition, third pass and the ECO stage
=======================================

The partition was hardened again on the RTL of 3ef21bc, whose tag bank
takes an invalidation ahead of a held correction. Synthesis to global route
ran on the flow of 92bfa18, detailed routing after it, and a new stage
between detailed routing and the final views (``eco.tcl``) then repaired
timing on the routed database. Every stage ran on six threads.

1. Stages
=========

The following table gives the figures of each stage, at SS for setup and at
FF for hold. Placement and the tree use parasitics estimated from
placement, global routing its routes, and the ECO and final columns the
extracted parasitics.

=========================  =========  =========  ==========  ==========  ==========  ==========
Figure                     place-10   cts-8      groute-4    eco-1       eco-2       final-4
=========================  =========  =========  ==========  ==========  ==========  ==========
Setup WNS                  -1.4 ps    -3.1 ps    +0.5 ps     -13.8 ps    +18.9 ps    +18.9 ps
Failing setup endpoints    1          5          0           8           0           0
Hold WNS                   -4.2 ps    +5.4 ps    +14.3 ps    +5.9 ps     +5.7 ps     +5.7 ps
Cells                      18,582     21,186     21,888      21,890      21,890      21,890
Cell area                  2,705 um2  2,969 um2  3,026 um2   3,026 um2   3,027 um2   3,027 um2
Router violations                                            0           0
=========================  =========  =========  ==========  ==========  ==========  ==========

Synthesis gave 18,058 cells. Detailed routing (``partition-route-3``) took
29 minutes and ended with no violations. Timed on its extracted parasitics
it read -11.2 ps of setup at 3 endpoints and -1.3 ps of hold at FF, all on
the register station's ``reg_in_index`` paths and the key RAM's write
enable.

2. ECO stage
============

The stage extracts the routed database, repairs it where it misses, and
routes the level again. Its first runs found four faults in the stage
itself:

* Extraction alone annotated none of the timing corners, so the first run
  timed the partition without wire parasitics (setup +104.8 ps, hold
  -33.1 ps). The parasitics are now written and read for each corner.
* With the untouched nets' wires kept and only 46 nets destroyed, the
  router's first pass counted 641,713 violations. The stage now removes
  every signal wire and routes globally and in detail as the routing
  stages do.
* Setup repair stopped on signal 11 in its buffer-removal move, which
  estimates nets from global routes that the session did not have. The
  level is now routed globally ahead of repair.
* ``eco-1`` repaired 22 cells to +5.0 ps, and routing again left -13.8 ps at
  8 endpoints. It also wrote its database after the second extraction,
  which drops the router's patches, and the sign-off run below found them
  missing.

Run ``partition-eco-2`` (commit 73069d2) writes the database before any
extraction and repairs setup to 20 ps above zero. It repaired 39 cells,
routed the partition again (5,532 violations in the first pass, none at the
end) and read +18.9 ps of setup and +5.7 ps of hold afterwards. The stage
took 43 minutes with the final views.

.. code-block:: text

   eco: before, setup -11.2 ps, hold -1.3 ps at fast and 29.1 ps at slow
   eco: 39 instances new, resized or moved, 21495 nets routed again
   eco: after, setup 18.9 ps, hold 5.7 ps at fast and 29.5 ps at slow

3. Sign-off
===========

Run ``partition-signoff-3`` judged the database of ``eco-1`` (25 min on four
cores). Setup was -12.6 ps at SS on the ``reg_in_index`` paths, gate-level
simulation passed every run from every start, and routing, DRC and LVS
failed on the missing patches:

.. code-block:: text

   FAIL  routing      5 of 16 items passed, 385 s
         fail rules/Min_Area/M2: 7211 in .../routing/violations.txt
         note: no wire has a patch: extract_parasitics drops them, so write
         the database and the DEF before it
   FAIL  lvs          6 of 7 items passed, 110 s
         fail gds/wires: 2 wires, vias or pins of the database are missing
         from the GDS
   FAIL  gatesim      24 of 25 items passed, 1333 s
         fail pending/*: nothing fails under the pending row
         mee_partition:gatesim: remove the row

Run ``partition-signoff-4`` judged the database of ``eco-2`` (21 min on four
cores, flow of 73069d2, RTL of 3ef21bc) with the partition's two pending
rows removed, and signed the partition off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 534 s
   PASS  drc          3 of 3 items passed, 1083 s
   PASS  lvs          7 of 7 items passed, 97 s
   PASS  gatesim      24 of 24 items passed, 1128 s
   PASS  mutants      2 of 2 items passed, 1256 s
   SIGNOFF PASS mee_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The figures against the earlier runs are given in the following table.

=========================  ====================  ====================  ====================
Figure                     partition-signoff-2   partition-signoff-3   partition-signoff-4
=========================  ====================  ====================  ====================
Setup WNS at SS            -3.1 ps (4)           -12.6 ps              +18.9 ps
Hold WNS at FF             +7.3 ps               +5.9 ps               +5.7 ps
IR drop                    0.66%                                       0.68% (VSS)
Power, workload at TT      33.6 mW               33.8 mW               33.8 mW
Routing, DRC, LVS          pass                  fail (patches)        pass
Gate-level runs            12 of 24              pass                  24 of 24
Verdict                    FAIL                  FAIL                  PASS
=========================  ====================  ====================  ====================

The LVS pass traces the GDS's metal to the cells' pins, since the kit has no
LVS deck, and the DRC deck ran on 36 of the die's 126 windows. Both SRAMs are
black boxes with typical timing views only. Mutants 90 and 93 survive, as
listed in the open items.

The routed picture (``mee_partition_routed.png``) is of ``eco-2``'s final
database.

4. Own checks
=============

``make own-checks`` on the final database of ``eco-2`` passed: SLVT 18.3% of
21,915 cells, spares 3.38% of the cell area in 24 groups (776 cells), scan
shift through all four chains, and clock skew 27.9 ps at SS and 19.1 ps at FF
(mean insertion 206.0 and 119.9 ps). On the database of ``eco-1`` the same
checks gave the same figures, with SLVT at 18.2%.
