Top placement with an 80 um wire limit
======================================

Run ``top-place-2`` repeated the top's placement by ``make top-place``, with
electrical repair limiting every wire to 80 um, the RTL of that day (40,856
cells at synthesis) and the partition of ``partition-place-6``.

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0037] Found 3455 long wires.
   [INFO RSZ-0038] Inserted 11325 buffers in 3533 nets.
   setup_wns_ps   -827.4
   setup_tns_ps   -3581265.5
   setup_failing  12647

The limit cut the total negative slack by 30% but moved the worst slack by
only 42 ps, and it cost 11,325 buffers. The following table compares the two
runs.

=====================  ===============  ===============
Figure                 Run 1            Run 2
=====================  ===============  ===============
Setup WNS              -869.6 ps        -827.4 ps
Setup TNS              -5,081,523 ps    -3,581,266 ps
Failing endpoints      14,415           12,647
Hold WNS               -137.7 ps        -137.7 ps
Cells                  44,401           52,671
Cell area              6,726 um2        7,312 um2
=====================  ===============  ===============

The worst paths were now those from ``scan_en`` to the scan enable pins of the
top's 8,191 flops (-827 ps), and the request table's ``head`` pointer into the
write data of ``u_mc_issue`` (-704 ps). Two changes followed. Repair now cuts
wires at 150 um, the spacing that the resizer gives as the fastest. The
functional SDCs hold ``scan_en`` low, since the enable changes only between
shift and capture, which run at the 10 ns of the shift mode.
