Partition placement with setup repair
=====================================

Run ``partition-place-5`` is the partition's reference placement: the real
RTL, the floorplan of ``partition_floorplan.tcl``, and setup repair after the
first detailed placement. Clocks are ideal and parasitics are estimated from
placement, at the slow corner with 5% OCV and 30 ps setup uncertainty.

.. code-block:: text

   setup_wns_ps   -12.1
   setup_tns_ps   -82.6
   hold_wns_ps    -7.9
   cells          19101
   slvt_pct       21.1
   cell_area_um2  2746.2
   utilization    54.3

Repair inserted 486 buffers and resized 2,175 cells, and left 24 endpoints
failing. The 20 worst start at ``u_tag_bank.check_word`` and end at
``pin_count`` or ``pin_set`` of the tag bank. That path decodes the 64-bit word (six levels of XNOR for the syndrome),
corrects it, compares both tags and updates the pin counters in the single
cycle c+3 of the bank pipeline, through 27 cells. No path misses 909 ps by
more than 45 ps, so none goes back to the RTL yet. The tag bank is the first
place to look when the clock tree and routing add their delay.

The following table compares the synthesized and the placed partition.

=================  ===========  ===========
Figure             Synthesis    Placed
=================  ===========  ===========
Cells              18,272       19,101
Cell area          2,415 um2    2,746 um2
SLVT cells         20.2%        21.1%
Utilization                     54.3%
=================  ===========  ===========

Setup repair took 17 minutes on four threads, most of the stage. Hold, clock
tree, routing and extracted timing were not run.
