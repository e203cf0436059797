Top pass 5: two line buffer ports, a south clock tree, the partition view
========================================================================

This record follows ``top-final-1`` (RTL of 00bcb9e, record ``top_pass_4``)
and its sign-off. Runs are named as in ``runs/runs.csv``; timing figures
are at SS unless a corner is named.

1. What top-final-1 called for
==============================

An OpenSTA session on the final database of ``top-final-1`` with its slow
parasitics listed every failing endpoint with its worst path (3,000 paths,
one per endpoint). Grouped by start and end register, the largest groups
were these:

==========================================================  =========  ========
Start and end                                               Endpoints  Worst
==========================================================  =========  ========
``u_response.queued`` to ``fab_rsp_data``                   52         -195.3
issue pointer to ``mc_req_data``                            314        -158.7
issue pointer to ``fab_rsp_data``                           238        -138.1
miss handler ``owners`` to ``fill_dirty``, ``fill_owners``  25         -134.6
request table lookup pointer to the tag request copies     59         -119.7
payload registers to ``fab_rsp_data``, ``mc_req_data``      161        -97.7
==========================================================  =========  ========

The worst path to ``mc_req_data`` spent 290 ps in the issue decision and
575 ps in the buffer tree that carried it to 512 flops spread over 320 um of
the spine. The shared line buffer port's select came from that decision, so
every path from the issue pointer or the response queue count reached the
512 multiplexers of both payloads.

The owners register stood beside the tag-fetch pins (x 207 to 248 um, y 7
to 8 um), the fill registers beside the key state in the spine (x 83 to
90 um, y 148 to 154 um): the path crossed a partition row on six wire
buffers.

The clock arrivals at the registers (same session) ran from 440 to 500 ps
for most registers and up to 560 ps for 340 registers, nearly all of them
in the strip below the south partition row: the miss handler's
``landed_word``, ``fetched_word``, ``tf_req_data``, ``tf_req_addr`` and
``owners``, and the spare flops there.

2. RTL changes (00a6d42)
========================

* The line buffer has a read port for each direction. The write port reads
  the oldest waiting write's line once it has arrived, the read port the
  oldest waiting read's, and each reads zero otherwise. Each port's select
  comes from its queue head, through a few gates from registers. The issue
  and response decisions no longer reach any of the 512 multiplexers, and a
  write can issue in the cycle in which a read answers.
* The memory payload's write flag (``payload_write``) is a register formed a
  cycle ahead from the entry at the issue pointer and the next one, either
  of which the table may be allocating. An assertion checks it against the
  pointer's entry in every cycle in which an entry is there; with the flag
  formed from the current entry alone, the bench fails at that assertion in
  four runs (ring_reset, reset_sweep, random, random with seed 2).
* The miss handler has a carry cycle between the decode and the screen, so
  the owners cross the partition row in a cycle of their own.
* (5fee328, after ``top-cts-6``.) The port selects and the matches that tell
  whether a head's line is arriving from the partitions are registers,
  loaded with their next-cycle value in one form for a head that stays and
  one for a head that is popped, chosen by the pop. Assertions compare them
  with the queue heads in every cycle. With the pop choice taken out of the
  write select, 12 bench runs fail at the first assertion; with it taken out
  of the read arrival match, 8 fail at the second.

The top-level bench passes 16 of 16 runs at 5.318 cycles per line (5.381
before) on both commits; tag hits take 8 cycles and decryption 24. The unit
benches and the four-state reset check pass. A review of the changes by
reading found no high or medium fault. It noted that a write whose key ID
is inactive is still encrypted with whatever its key RAM word holds, and its
ciphertext can load into the memory payload while ``mc_req_valid`` is low
(listed in ``signoff/pending``).

3. Partition view
=================

The macros check of ``top-signoff-1`` found 11 differences between the
partition's LEF and the one it derives from the layout: every obstruction
layer of the view covered 0.229 to 86.099 um by 1.957 to 130.14 um of the
88.182 by 130.14 um outline, because ``write_abstract_lef
-bloat_occupied_layers`` bloats each layer to its shapes' bounding box.
The abstract stage now writes every obstruction over the whole outline
(72efb3e), and prints what it changed:

.. code-block:: text

   abstract: 11 obstructions cover the outline, RECT 0.000 0.000 88.182 130.140 ;

4. South strip clock tree
=========================

The strip's registers now hang on a tree of their own (c5415af). The tree
builder took the new root buffer's input for a sink of the spine's tree and
put it on a leaf; in the first trial the strip then stood 330.4 ps after the
registers' mean. The stage now puts that input back on the clock pin's net.
On the placement of ``top-place-12`` (RTL of 00bcb9e, a trial not kept):

.. code-block:: text

   clock: 277 registers below 10.8 um on clock_south
   clock: south strip -71.3 ps from the registers' mean
   clock: south step 3, offset 1.5 ps
   setup_wns_ps     -92.5      (top-cts-5 on the same placement: -95.8)
   hold_wns_ps      9.4        (4.0)

The spread of the register clock arrivals (placement parasitics) narrowed
from 560 to 780 ps for free flops and 520 to 720 ps for gated ones to 520 to
700 ps and 460 to 600 ps.

5. The whole sign-off run of top-final-1
========================================

``top-signoff-2`` ran every check on ``top-final-1`` with six jobs in 91
minutes, DRC included, and recorded its figures in ``runs/signoff.csv``.
The DRC deck ran on 304 of the die's 1,517 windows. The 96,621 markers it
found lie in 16 rules that stock blocks also break, which the check does
not judge, so DRC passes.

.. code-block:: text

   PASS  drc          deck ran 258 rules
         note: 96621 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  levels       mee_partition: no run of its own has judged this GDS
   SIGNOFF FAIL nutria_mee (not signed off): 22 passed; failed: drc, record;
         open: macros, routing, slack, clocks, electrical, levels

The two failures are the pending rows for DRC and the record, which had
nothing left to hold open and are removed. The largest of the 16 rule
classes are V4.M5.AUX.2 (32,934), V2.M3.AUX.2 (15,906), V5.M6.AUX.2
(11,431), M1.S.2 (10,872) and LIG.S.4-5 (10,451). The open checks and
their figures are those of ``top-signoff-1`` (record ``top_pass_4``): setup
-195.3 ps, port register skew 75.8 ps, clock slew 67.2 ps, slew on 259
pins, 11 LEF differences and one M2 spacing. The levels check wants the
partition's own passing run in the same build folder as the top's, which
``make signoff`` provides.

6. Trees and setup repair on the new RTL
========================================

``top-place-13`` placed the RTL of 00a6d42 at -7.5 ps with an ideal clock,
and ``top-cts-6`` built its trees with the south strip's own tree.
Setup after the tree was -92.0 ps on 602 endpoints. The worst groups were
no longer the issue decision:

===========================================================  =======
Start and end                                                Worst
===========================================================  =======
request table lookup pointer to the tag request copies       -92.0
``u_intake.accept`` to ``u_dispatch.key_line``               -90.1
line buffer write tail and write queue to ``mc_req_data``    -78.4
line buffer arrival queue to ``fab_rsp_data``                -74.6
===========================================================  =======

The first two ran through chains of BUFx2 wire buffers (seven on the
``accept`` path, about 300 ps) and gates driving 16 to 50 loads, left by
electrical repair, which setup repair would mend. The last two still
carried the queue heads to the 512 port multiplexers, so the port selects
and the arrival matches became registers (5fee328, section 2). A trial of
``repair_timing -setup`` on the database of
``top-cts-6`` (one thread) gave:

.. code-block:: text

   Iter  | Resized | Inserted |   WNS    | Viol
       0 |       0 |        0 |  -92.032 |  757
     230 |     196 |       33 |  -23.600 |  757
     365 |     278 |       48 |  -22.619 |  757

The tree stage now repairs setup after the tree (7bf20b2). On the RTL of
5fee328, ``top-cts-7`` repaired 453 endpoints from -88.0 to +10.0 ps, and
hold repair then added 6,942 buffers, most of them on the ring's paths with
their 150 ps of hold uncertainty:

.. code-block:: text

   clock: south strip ... south step 2, offset -8.0 ps
   final |  12 |  286 |  21 |  4 |  0 | +0.0% |  10.018 | ...
   [INFO RSZ-0032] Inserted 6942 hold buffers.
   setup_wns_ps     -15.7
   setup_failing    2
   hold_wns_ps      9.4

=============  =========  =========  ==========  =========
Run            RTL        Setup      Endpoints   Hold
=============  =========  =========  ==========  =========
top-cts-5      00bcb9e    -95.8 ps   879         +4.0 ps
top-cts-6      00a6d42    -92.0 ps   602         +8.0 ps
top-cts-7      5fee328    -15.7 ps   2           +9.4 ps
=============  =========  =========  ==========  =========

The two left are ``mc_req_addr`` at its output (-15.7 ps) and the path from
``fab_req_write`` to ``fab_req_ready`` (-14.4 ps). The RTL is frozen at
5fee328.

On the global routes of ``top-cts-7`` setup read -115.7 ps before repair,
and the top's global route stage left setup repair out. That run was
stopped, and the stage now repairs setup as the partition's does
(9822389).

7. Global route of the frozen RTL
=================================

``top-global-route-3`` (eight threads) took 1 hour 55 minutes. Setup repair
took the 758 failing endpoints from -115.7 to +24.2 ps in 1,400 iterations
(about 30 minutes). Hold repair then found 3,611 endpoints, most of them
ring paths with their 150 ps of hold uncertainty, and inserted 1,608
buffers. It took about 75 minutes, because each buffer routes its nets
again globally. The routes converged with no overflow.

.. code-block:: text

   final |  1 | 1358 | 39 | 7 | 12 | +0.0% |  24.176 | ... |  5 | fab_rsp_data[447]
   [INFO RSZ-0032] Inserted 1608 hold buffers.
   setup_wns_ps     -117.8
   setup_failing    5
   hold_wns_ps      -17.3
   hold_failing     2
   congested_tiles  0

The five setup misses are all at the memory request outputs, and the two
hold misses are fabric inputs into the intake register:

=================================================  ========
Path                                               Slack
=================================================  ========
``mc_req_data[210]`` register to its pin           -117.8
``mc_req_addr`` register to its pin                -52.4
``mc_req_data`` registers to their pins, two more  -44.3
``fab_req_data[142]`` to the intake register       -17.3
=================================================  ========

On the worst, an INVx1 after the register drives 27 fF of wire at a slew of
306 ps, followed by four BUFx2 repeaters to the output buffer. These paths
were repaired before the hold buffers went in, and hold repair and
legalization moved them. Detailed routing started at once. The ECO stage
that follows is skipped while setup misses by more than 60 ps, however few
endpoints miss. The top's ECO now keeps only the bound of 300 endpoints
(0e69547); the run in progress was started before that change and will pass
its routed database on unrepaired, so its ECO stage must run again.

=====================  =========  ==========  =========  ========
Run                    Setup      Endpoints   Hold       Overflow
=====================  =========  ==========  =========  ========
top-global-route-2     -182.8 ps  1,079       +14.2 ps   0
(RTL of 00bcb9e)
top-global-route-3     -117.8 ps  5           -17.3 ps   0
(RTL of 5fee328)
=====================  =========  ==========  =========  ========

The density picture of ``top-place-14`` (RTL of 5fee328) is
``nutria_mee_placed_5fee328.png``. The top's cells fill the western 60% of
the spine, around the keep-out, and the spine between partitions 3 and 7
is nearly empty.
