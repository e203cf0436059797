Top, second placement and clock tree
====================================

The top was placed again on the flow of commit 559a271 (RTL of 99b7369),
beside the partition's second pass (``partition_pass_2``), and its tree was
built on the views of the routed partition from ``partition-final-2``.

Placement against the early views
---------------------------------

Run ``top-place-7`` read, for its detailed placement and repair, the views
that the partition's global placement gives. Repair started from -1,235.8 ps
at ``u_partition_4/blk_in_decrypt``. Those views come from a partition whose
input trees are not buffered yet, so they ask up to 1.2 ns more at such pins
than the placed partition does. The run was stopped, and the flow now writes
a third set of views from the placed partition (``partition-abstract-placed``)
for the top's detailed placement. The floorplan and global placement still
read the early views, which the top can have after the partition's global
placement.

Run ``top-place-8`` read the placed partition's views. The following lines
give its repair and summary.

.. code-block:: text

   [INFO RSZ-0038] Inserted 6814 buffers in 2261 nets.
   [INFO RSZ-0094] Found 2308 endpoints with setup violations.
        0* | ... | -721.342 | ... | 2308 | u_mc_issue.mc_req_data\[29\]$_DFF...
   setup_wns_ps   -0.0
   setup_failing  1
   hold_wns_ps    -140.8
   cells          36843
   slvt_pct       17.7
   utilization    72.4

The density picture (``nutria_mee_placed.png``) shows the top's cells packed
in the west half of the spine, beside the ring pins and the key and request
logic, while its east half is nearly empty.

Clock tree
----------

Run ``top-cts-2`` built the register trees on ten threads. Their mean
insertion at SS is 583.8 ps, against 452.7 ps in ``top-cts-1``, with the
registers' arrivals spread from 453.7 to 727.4 ps (273.8 ps). The latest
sinks are spare flops at the edges. The partition H-tree then needed ten
delay steps of 17.4 ps each to bring the partitions' registers to the top's
mean.

.. code-block:: text

   clock: top registers 583.8 ps, partition pins 262.4 ps, partition inside 147.7 ps, offset 173.8 ps
   clock: step 9, partition pins 434.4 ps, offset 1.4 ps

Before repair, setup read -325.3 ps, worst at clock-gate enables
(``_47088_/ENA``). Synthesis gives each enable one clock gate, and a gate
with hundreds of flops across the spine sits at the top of a deep subtree,
so it sees the clock some 300 ps before the registers that drive its
enable. Setup repair ran 108 minutes and left -68.1 ps, hold repair started
from -186.9 ps at 7,080 endpoints (the ``tf_rsp`` landing register), and the
second setup repair started from -106.5 ps at 599 endpoints. That repair had
run for more than 70 minutes without a result when this record was written,
so the stage has no database or summary yet, and the top has no routing.
Repair of more than three hours in one stage is not workable, so the
enables need a later clock rather than more repair.

An experiment on the same placement, outside the flow, copied every clock
gate so that each copy drives the flops of one 40 um patch and stands at
their centre. It added 206 copies, lowered the register trees' mean to
507.8 ps, and setup before repair read -242.2 ps at 1,396 endpoints
(against -329.9 ps at 1,541). It was stopped before its repair ended.

The flow now makes these copies (``top_clock_tree.tcl``), and both levels
must be placed again anyway, since the RTL has changed since this pass.
