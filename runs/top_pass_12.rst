Top pass 12: make-final-5 routed, and the ECO with clock balance
=================================================================

``make-final-5`` is the clean clone of 7c44994 of record ``top_pass_11``,
with the partition of ``make-final-3``. Its global route and detailed
route ran on that commit. Its ECO stage ran the ECO scripts of cc959e1
(``top_eco_route.tcl``, ``top_clock_balance.tcl``, ``eco_repair.tcl`` and
``eco_timing.tcl``, with the top's ECO rule of ``flow/flow.mk``), copied
into the folder so that the partition's stage keys stayed those of
7c44994. A clean clone of the present tree would also run the partition's
ECO stage again, whose script was split into ``eco.tcl`` and
``eco_repair.tcl`` since.

1. Global and detailed route
----------------------------

The table lists the stage figures. The routed level was extracted by the
ECO stage's first session (``eco_timing.tcl``), as sign-off reads it.

==========================  =======================  =====================
Figure                      ``top-global-route-12``  ``top-route-12``
==========================  =======================  =====================
Setup WNS at SS             +2.6 ps                  -35.7 ps
Setup TNS at SS             0.0 ps                   -691.7 ps
Setup endpoints failing     0                        56
Hold WNS at FF              +14.1 ps                 -13.4 ps
Hold WNS at SS              +17.8 ps                 +10.9 ps
Pins over the slew limit    not counted              447 at SS
Router markers                                       0
Cell area                   9,145.2 um2              9,145.2 um2
==========================  =======================  =====================

Detailed routing took 47.7 minutes at 12 threads and ended with no marker.
The two M2 markers that every earlier run left on the keep-out's west
edge are gone, which agrees with their cause, the edge off the
manufacturing grid (record ``top_pass_11``). The router's count is not
sign-off's: the deck and the M6 width rule were not run on this level.

The global route's first pass again overflowed on M6 (3,405, against
4,154 in ``make-final-4``) along the partitions' pin edges, and its final
incremental route ended with no overflowing routing cell.

The regions of the tree spread from 592.9 to 714.7 ps at SS once routed
and extracted, against 567.3 to 637.3 ps on the tree stage's global
route. The leaf placement of 7c44994 therefore did not stop the drift
between the global route and the routed wires.

2. ECO trial on make-final-4
----------------------------

The ECO's new steps were first run on the routed database of
``make-final-4`` (``top-eco-trial-1``, 3 threads), from the same
extraction as ``top-route-11``:

.. code-block:: text

   eco: before, setup -38.7 ps, hold -14.6 ps at fast and -12.4 ps at slow, 545 pins over their slew limit
   clock balance: 32 regions from 580.6 to 681.6 ps at SS, registers' mean 644.0 ps
   clock balance: 30 buffers added, 8 removed
   eco: 0 pins over their slew limit after electrical repair, against 545
   eco: on the estimate, setup 20.0 ps, hold -1.8 ps

Hold repair left one scan shift path between two spare flops at -1.8 ps
(RSZ-0064), behind a region head that the balance had made later. The
stage now puts one buffer ahead of each such endpoint where setup has
room. Its first form kept timing path objects across the edit and stopped
on signal 11; the endpoints are now collected before any edit. With it
the trial read setup +20.0 ps and hold +3.4 ps on the estimate, and 1,134
nets were to be routed again. Its detailed route was stopped unfinished
to leave memory to ``top-route-12``.

3. ECO of make-final-5
----------------------

The ECO (``top-eco-12``) read the routed level as in section 1 and
changed it as follows.

.. code-block:: text

   clock balance: 32 regions from 592.9 to 714.7 ps at SS, registers' mean 662.6 ps
   clock balance: 38 buffers added, 11 removed
   eco: 1 pins over their slew limit after electrical repair, against 447
   eco: 51 isolation buffers
   eco: on the estimate, setup 20.4 ps, hold 5.0 ps
   eco: 752 instances new, resized or moved, 1185 nets routed again

Its first run stopped after the first detailed route, where the router
reported DRT-1231 at a pin whose instance name holds Verilog escapes
(``u_request_table.entry_line\[510\]$_DFFE_PP_/SE``). The database keeps
the escapes, and the stage looked the name up without them. That lookup
is fixed (cc959e1).

Run again, detailed routing stopped with DRT-1231 in each run, each time
at another scan pin of an unchanged flop, and the stage routed that net
again in the next run:

==========  =================================================  ==========
Route run   DRT-1231 at                                        Minutes
==========  =================================================  ==========
1           ``u_request_table.entry_line[510]`` SE             6.2
2           ``u_miss_handler.tf_req_data[35]`` SE              36.2
3           ``u_line_buffer.line_data[1190]`` SI               36.1
4           none, stopped at 64 iterations with 3,312 markers  44.4
==========  =================================================  ==========

Each run repeats the router's first pass over the whole level, so each
miss costs about half an hour at 12 threads. None of the three flops has
a cell that the ECO placed or moved among its neighbours within 2 um in
the ECO's global route database, so the cause is not the legalization of
new cells next to them. It is not yet known why their pins lose the
access points that the router found in the route stage.

The fourth run, the last that the stage allows, ran all 64 iterations
and stalled at 3,313 markers from the 9th on. Its first pass had found
17,890. The 3,312 markers that it left are 1,655 shorts, 726 metal
spacing, 648 end-of-line keep-out and 105 cut spacing markers, spread over
the spine (x = 100 to 250 um), and 604 of them involve VDD or VSS. The
route stage had left none on the same level, so the markers come from the
ECO's changes or from the router's runs on kept wires, which was not
separated here. The stage wrote its database anyway, and the extraction
after it read the following, on a level with shorts:

.. code-block:: text

   setup_wns_ps     -19.7
   setup_failing    13
   hold_wns_ps      -9.8
   hold_failing     559

The ECO stage now fails when its route leaves a marker, so that such a
database does not reach the final stage. The final stage and sign-off of
``make-final-5`` were stopped and not run. That form was then tried as a
probe outside the stage (``top-eco-full-1``): on the ECO's database every
signal wire was destroyed (61,961 nets, each with its stored global route
kept) and the router ran once at 12 threads. It ended with no marker
(17,292 after its first pass). Its timing was not extracted, and the
stage does not yet take this form.

4. Flat timing and the partition's views
----------------------------------------

The flat-only setup miss of ``make-final-3`` (-60.3 ps, path
u_dispatch.capture[182] into u_partition_1) has its cause in the
partition's timing views. write_timing_model writes each input's setup
and hold constraint as one value, with no table over the input edge:

.. code-block:: text

   pin("blk_in_decrypt") {
       timing_type : setup_rising;
       rise_constraint(scalar) {
         values("331.59018");

The top therefore times a partition input alike at any edge, while flat
timing gives the partition's first hold buffer (hold4627, BUFx2) 126.5 ps
behind the 259.8 ps edge that the top delivers there. On the routed and
extracted top of ``make-final-4``, 1,414 of the 2,536 partition inputs
see an edge over 150 ps at SS, 670 over 200 ps and 126 over 250 ps, so a
slew limit on those pins would take more than a thousand buffers. Views
written at the edges that the top delivers (set_input_transition for each
input ahead of write_timing_model) are the change considered next. It
changes the partition's views and so every top stage from the tree on,
and was not made in this pass.

5. Sign-off
-----------

The partition of this folder passed sign-off again
(``partition-signoff-7``, SIGNOFF PASS, the same partition and figures as
``make-final-3``). The top was not signed off in this pass, and its
deck, clock and electrical checks did not read a routed
``make-final-5``.
