Top pass 11: make-final-4 to detailed routing, and the clock tree as routed
===========================================================================

``make-final-4`` is a clean clone of ab720ea: the request table fix of
8368856, and the global route stage that keeps its repair after antenna
repair (record ``top_pass_10``). It was built from the top's placement in
a new folder, with the partition of ``make-final-3`` copied in (its stage
keys were unchanged). Its tree stage used the tree script of
``top-cts-21``.

1. Results
----------

The stages gave the figures below. The routed level was extracted in a
session of its own (the platform's extraction rules), as sign-off reads
it.

=========================  ==============  =====================  ===============
Figure                     ``top-cts-22``  ``top-global-route-11``  ``top-route-11``
=========================  ==============  =====================  ===============
Setup WNS at SS            +10.1 ps        +8.5 ps                -38.7 ps
Setup TNS at SS            0.0 ps          0.0 ps                 -440.8 ps
Setup endpoints failing    0               0                      32
Hold WNS at FF             -21.8 ps        +9.8 ps                -14.6 ps
Hold WNS at SS             -36.7 ps        +17.6 ps               -12.4 ps
Cell area                  9,045.9 um2     9,107.9 um2            not read
Router markers                                                    2
=========================  ==============  =====================  ===============

The global route ended without an overflowing routing cell, and with the
same layer-assignment overflow on M6 along the partitions' pin edges as
before (4,154), which detailed routing resolved. The global route stage
kept its repair, where ``top-global-route-9`` had lost 67 ps to a second
full route. Its electrical report still listed 31 pins over the 0.32 ns
slew limit at SS, worst wire36471/A at 352.9 ps.

Detailed routing ended with two markers, both M2 spacing against the
monitor keep-out's obstruction at x = 120.299 to 120.314 um (nets net36594
and blk_in_data[240]), on the same west edge as every earlier marker of
that kind.

The routed level read as follows.

.. code-block:: text

   ROUTE setup -38.7 ps tns -440.8 failing 32, hold fast -14.6 slow -12.4 failing 26

The worst setup path is an input (mc_rsp_valid into
u_dispatch.reads_started[2]), whose budget counts from the registers' mean
clock arrival, captured by a register of the spine's column 2 at 537 ps,
where the reference register saw the clock at 657 ps. The worst hold paths
are scan inputs into the partition scan input registers (scan_in[20],
-14.6 ps). Slew at SS was over the limit on 545 pins, the worst on nets
from the north strip's intake_data registers (SDFHx1) straight down over
a partition to the spine, 141 um of wire without a buffer (_43362_/B at
547 ps).

2. The tree as routed
---------------------

The register clock arrivals of the routed and extracted level at SS were
read pin by pin. The 10,419 registers on clk arrive from 557 to 719 ps,
and the regions' means spread from 580.6 ps (north_2_registers) to
679.9 ps (spine_low_1_registers), where the same regions lay within
50 ps (571.9 to 622.2 ps) on the tree stage's global route. Within a leaf
the spread was at most 38.2 ps. The tree's regions therefore move apart
by about 100 ps between the global route and the extracted routing, which
is what the port registers' window (45.45 ps about the mean) and the
input budgets see.

The table gives some regions, in ps at SS.

======================  ======  ============  ============
Region                  Flops   Global route  Routed
======================  ======  ============  ============
north_2_registers       36      not read      580.6
south_2_registers       234     not read      603.9
spine_high_2_registers  358     not read      610.6
south_0_registers       140     588.6         657.7
spine_low_1_registers   203     not read      679.9
======================  ======  ============  ============

Two changes follow from this. The tree stage now places each leaf buffer
at its flops and splits leaves that spread over more than 30 um
(7c44994). A trial of that code on the placement of ``make-final-3``
moved 181 leaf buffers and split 101 leaves, after which 2 of 372 leaves
had a flop beyond 30 um of its buffer, against 47 of 271 before. And a
clock balance on routed parasitics (``flow/scripts/top_clock_balance.tcl``)
lengthens or shortens each region head's chain of small buffers towards
the registers' mean at SS. Tried on ``top-route-11`` it found 32 regions
from 580.6 to 681.6 ps against a mean of 644.0 ps, added 30 buffers and
removed 8, and the legalization moved no cell more than 1.1 um. The
balance is not yet called by the ECO stage, and its result after routing
has not been measured.

3. Next build
-------------

``make-final-5`` is a clean clone of 7c44994 with the partition of
``make-final-3`` (unchanged stage keys). It carries the leaf placement and
the clock gate drive above, the M6 pairs split to 0.576 um straps
(8186b9c) and the keep-out's edges on the 0.432 um step. Its floorplan's
grid had all eight wide M6 straps in a probe of the same commands on the
floorplan of ``make-final-3``.

Its tree stage (``top-cts-23``) added 1,259 gate copies, placed 195 leaf
buffers at their flops and split 106 leaves. The table compares it with
``top-cts-22``.

==============================  ==============  ==============
Figure                          ``top-cts-22``  ``top-cts-23``
==============================  ==============  ==============
Setup WNS at SS                 +10.1 ps        -7.6 ps
Setup endpoints failing         0               3
Hold WNS at FF                  -21.8 ps        -24.5 ps
Clock buffers                   654             740
Regions at SS, global route     571.9-622.2 ps  567.3-637.3 ps
Regions at FF, global route     360.4-384.1 ps  352.9-404.8 ps
Cell area                       9,045.9 um2     8,981.7 um2
==============================  ==============  ==============

The regions spread wider than before on the tree stage's global route,
the latest again spine_low_1_gates. The tree is drawn in
``nutria_mee_tree_top_cts_23.png``. Its global route was running when
this was written.
