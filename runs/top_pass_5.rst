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

The top-level bench passes 16 of 16 runs at 5.318 cycles per line (5.381
before); tag hits take 8 cycles and decryption 24. The unit benches pass.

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
