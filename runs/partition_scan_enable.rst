Partition placement with the scan enable held
=============================================

Run ``partition-place-7`` followed the top's second placement, which ended on
``scan_en`` paths (``top_wire_limit.rst``). Two changes apply to both levels:
the functional SDC holds ``scan_en`` low, and repair cuts wires at 150 um
instead of 80 um. The RTL of that day gave 18,011 cells at synthesis.

.. code-block:: text

   setup_wns_ps   0.1
   setup_tns_ps   0.0
   setup_failing  0
   hold_wns_ps    -7.4
   cells          18344
   slvt_pct       16.3
   cell_area_um2  2683.9
   utilization    53.5

Setup repair started from 728 failing endpoints and met them all. The worst
paths remain in the tag bank, from ``pin_count`` and ``check_word`` to the
response registers and the tag RAMs' inputs, with 0.1 to 2 ps to spare.

The following table compares the run with the one before it.

=================  ===========  ===========
Figure             Run 6        Run 7
=================  ===========  ===========
Setup WNS          +0.2 ps      +0.1 ps
Hold WNS           -4.8 ps      -7.4 ps
Cells              18,456       18,344
SLVT cells         20.0%        16.3%
Cell area          2,707 um2    2,684 um2
Utilization        53.7%        53.5%
=================  ===========  ===========

With ``scan_en`` held, repair no longer sizes the enable's tree, and fewer
cells move to SLVT. The port buffer of ``scan_en`` is inserted by the stage
itself, since ``buffer_ports`` skips an input under case analysis. The
partition's timing views are written with ``scan_en`` free, so the top's
shift mode still sees the scan arcs.
