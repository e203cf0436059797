Top placement with the scan enable held
=======================================

Run ``top-place-3`` placed the top with the two changes of
``partition_scan_enable.rst``: ``scan_en`` held low in the functional SDC and
wires cut at 150 um. It used the RTL of that day (40,856 cells at synthesis)
and the views of ``partition-place-7``. The whole chain from the partition's
synthesis took 49 minutes on four threads, and the partition's figures came
out equal to those of run 7.

.. code-block:: text

   setup_wns_ps   -310.5
   setup_tns_ps   -437030.4
   setup_failing  4034
   hold_wns_ps    -137.3
   cells          50217
   slvt_pct       15.4
   cell_area_um2  7092.5
   utilization    73.6

Repair began from 6,357 failing endpoints, against 14,632 in run 1, and left
4,034. The following table compares the three runs.

=====================  ===============  ===============  ===============
Figure                 Run 1            Run 2            Run 3
=====================  ===============  ===============  ===============
Setup WNS              -869.6 ps        -827.4 ps        -310.5 ps
Setup TNS              -5,081,523 ps    -3,581,266 ps    -437,030 ps
Failing endpoints      14,415           12,647           4,034
Hold WNS               -137.7 ps        -137.7 ps        -137.3 ps
Cells                  44,401           52,671           50,217
=====================  ===============  ===============  ===============

What remains is the RTL's. Each group's worst path starts at a port or a
partition output and ends behind logic or a wide enable in the same cycle:

============================  ==========================================  ========
Start                         End                                         Slack ps
============================  ==========================================  ========
``mc_rsp_valid``              ``u_partition_4/blk_in_key_valid``          -310.5
``fab_rsp_ready``             ``u_response.fab_rsp_data[43]``             -260.0
``u_miss_handler.fetched_*``  ``u_miss_handler.owners[22]``               -247.9
``fab_req_valid``             ``u_request_table.entry_owner_pending[2]``  -243.9
``mc_req_ready``              ``u_mc_issue.mc_req_data[498]``             -239.1
``fab_req_valid``             ``u_tag_issue.tag_req_tag[27]``             -235.6
``u_partition_0/blk_out_*``   ``u_line_buffer.line_data[1462]``           -235.2
``fab_req_key_id[0]``         ``u_intake.accept_key_ok``                  -229.0
============================  ==========================================  ========

The first is set by the schedule. The key ID goes to the partitions in the
cycle of the transfer on ``mc_rsp``, and inside the partition
``blk_in_key_valid`` drives the key RAM, which lies 100 um from the pin in the
south-west corner. The view gives that pin a setup time of 517 ps, so with
the port's 350 ps nothing is left for the top. The ready inputs and
``blk_out_valid`` each enable 512 flops in the same cycle, and the valid and
key ID of the fabric request reach the request table, tag issue and intake
logic before any register.

Failing endpoints by module, at the slow corner:

=====================  =========
Module                 Endpoints
=====================  =========
``u_request_table``    1,012
``u_line_buffer``      925
``u_response``         492
``u_mc_issue``         444
``u_intake``           427
``u_miss_handler``     222
other                  512
=====================  =========

Hold still fails by up to 137 ps in the ring domain, whose hold uncertainty is
150 ps. No clock tree, hold repair or routing was run.
