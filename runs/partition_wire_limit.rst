Partition placement with the wire limit
=======================================

Run ``partition-place-6`` is the first run of the whole partition chain by
``make partition-abstract``, 12 minutes on four threads. Against
``partition-place-5`` it has three changes: the RTL of that day (17,954
cells at synthesis), the SRAM grid fix, and electrical repair that limits
every wire to 80 um.

.. code-block:: text

   setup_wns_ps   0.2
   setup_tns_ps   0.0
   setup_failing  0
   hold_wns_ps    -4.8
   cells          18456
   slvt_pct       20.0
   cell_area_um2  2706.9
   utilization    53.7

Setup is met at the slow corner with OCV and ideal clocks. The five worst
paths all lie in the tag bank. Three start at ``check_word`` or
``check_request`` and end at the tag RAMs' inputs or the response registers,
within 7 ps of the limit. The bank's cycle c+3 (decode, correct, compare and
the new word) stays the partition's critical stage.

The following table compares the two runs.

=================  ===========  ===========
Figure             Run 5        Run 6
=================  ===========  ===========
Setup WNS          -12.1 ps     +0.2 ps
Failing endpoints  24           0
Hold WNS           -7.9 ps      -4.8 ps
Cells              19,101       18,456
SLVT cells         21.1%        20.0%
Utilization        54.3%        53.7%
=================  ===========  ===========

The spare cells came to 3.08% of the cell area, in 24 groups of three sets,
and the four chains hold 608 to 610 flops each. Hold was not repaired, and no
clock tree or routing was built.
