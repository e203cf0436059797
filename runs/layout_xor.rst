Layout XOR of A1 against A0
===========================

Revision A1 must match A0 on every layer below M1. ``make layout-xor``
runs ``scripts/layout_xor.py``, which reads the two GDS files of one level
with the klayout module and XORs the flat top cells in square tiles on two
threads. The layers are named by the ASAP7 platform's KLayout layer
properties and technology files, read where they lie. M1 to M9 and V1 to V9,
with all their datatypes, are reported as the layers from M1 up. Every other
mapped layer is compared as below M1: the front-end layers (well, fin, gate,
gate cut, active, selects, SDT and the VT implants), the middle-of-line
layers (LIG, LISD and V0) and the BOUNDARY and DIEAREA markers. A layer in
either file that the map does not name stops the comparison.

Below M1 the check fails on any XOR polygon, on a different flat shape count
and on a different set of text labels. The fakeram macros have no layout in
the platform and are empty cells in the GDS, so the XOR cannot see them. Their
flat placements are compared instead. The exit codes are given in the
following table.

====  ==========================================================================
Code  Meaning
====  ==========================================================================
0     no difference below M1
1     a difference below M1
2     no comparison: a missing or unreadable file, a layer outside the map,
      differing top cells or database units, or no shapes below M1
====  ==========================================================================

Test data
---------

No A1 GDS exists yet, so every run compares the A0 GDS of ``make-signoff-1``
with itself or with a copy changed by klayout in the build folder. One copy
of each level has one NAND2x1 of its top cell moved by one placement site
(0.054 um) in x with the following lines:

.. code-block:: python

   layout = db.Layout()
   layout.read(a0_gds)
   top = layout.top_cell()
   moved = next(instance for instance in top.each_inst() if instance.cell.name == "NAND2x1_ASAP7_75t_R")
   moved.transform(db.DTrans(0.054, 0.0))
   layout.write(moved_gds)

The moved cell stands at (43.902, 113.94) in the partition and at
(227.34, 181.44) in the top. A third copy of the partition was read and
written by klayout unchanged, to show that a rewrite alone is no difference.

Unmapped blockage layer
-----------------------

The first run on the top (``xor-top-1``) stopped before the XOR:

.. code-block:: text

   FAIL layers outside the layer map: 31/0
   layout_xor FAIL

Layer 31/0 holds one 40 x 40 um box at (120.314, 161.44), the monitor
keep-out with its halo. The final DEF carries it as a placement blockage,
which the stream step writes on the technology's ``PLACEMENT_BLK`` layer.
The platform map gives that layer no number, so the GDS writer picks 31/0.
The make target now names it with ``--extra-layer 31/0=PLACEMENT_BLK`` at
the top, where it is compared as below M1. If A1's GDS carried the blockage
on another number, the check would stop on it in the same way.

Results
-------

Both levels pass against themselves and fail on the moved cell. The moved
NAND2x1 shows on every front-end and middle-of-line layer it draws, and not
on SLVT or LVT, since it is an RVT cell. The top's report of ``xor-top-3``
begins as follows:

.. code-block:: text

   layer   name                 shapes_a0   shapes_a1  texts_a0  texts_a1     xor_um2  xor_count
   1/0     well drawing           1288262     1288262         0         0      0.0073          1
   1/251   well pin                     0           0   1240020   1240020      0.0000          0
   2/0     fin drawing           12903660    12903660         0         0      0.0038         10
   7/0     Gate drawing          13419667    13419667         0         0      0.0052          1
   11/0    Active drawing         2791356     2791356         0         0      0.0175          4
   18/0    V0 drawing            36295160    36295160         0         0      0.0058         18
   100/0   BOUNDARY drawing       1288262     1288262         0         0      0.0146          1

   From M1 up
   19/0    M1 drawing        XOR 0.0175 um2 in 9 polygons
   19/251  M1 pin            XOR 0.0000 um2 in 0 polygons, texts differ

   First differences below M1
   1/0     well drawing      (227.34,181.575;227.394,181.71)
   2/0     fin drawing       (227.34,181.45;227.394,181.457)

   FAIL 1/0 well drawing: XOR 0.0073 um2 in 1 polygons
   FAIL 1/251 well pin: texts differ
   layout_xor FAIL

The runs are listed in the following table. Times are wall-clock on two
threads, with the machine's load average between 9 and 16.

========================  ========================  =========  ===========  ========
Run                       A1 input                  Exit code  Time         Memory
========================  ========================  =========  ===========  ========
``xor-partition-1``       A0 itself                 0          72 s         0.4 GB
``xor-partition-2``       A0, NAND2x1 moved         1          60 s         0.4 GB
``xor-partition-3``       A0 rewritten              0          57 s         0.4 GB
``xor-partition-4``       missing file              2          not timed
``xor-partition-5``       truncated at 1 MB         2          not timed
``xor-partition-6``       empty top cell            2          not timed
``xor-top-1``             A0 itself, 31/0 unnamed   2          12 s         0.5 GB
``xor-top-2``             A0 itself                 0          1,077 s      2.0 GB
``xor-top-3``             A0, NAND2x1 moved         1          1,220 s      2.0 GB
``xor-top-4``             A0 itself, 50 um tiles    0          1,215 s      2.0 GB
========================  ========================  =========  ===========  ========

The failing runs ``xor-partition-2`` and ``xor-top-3`` are the check's
failing cases. Runs 4 to 6 gave these lines:

.. code-block:: text

   FAIL build/xor/absent.gds not found
   FAIL cannot read build/xor/truncated.gds: Unexpected end-of-file (position=999964, ...)
   FAIL no shapes below M1 in either file

Limits of the check
-------------------

* The top takes about 18 to 20 minutes on two threads. Tiles of 50 um
  (``xor-top-4``) gave no gain over the 25 um of the other runs.
* A swap of two cells whose layers below M1 are the same, or a move onto a
  spot with exactly the same shapes, gives no XOR and no count difference.
  Placement is compared only for the empty fakeram cells.
* The XOR count is summed over tiles, so a polygon that crosses a tile edge
  counts once in each tile. Only zero against non-zero decides the result.
* The layer number 31/0 of the blockage is the writer's choice, not the
  platform's.
* No A1 GDS was compared, because none has been built.
