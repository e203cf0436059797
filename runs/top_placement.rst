Top, first placement
====================

Run ``top-place-1`` placed the top around the eight partitions, which were
read through the views of the partition's placed database. Clocks are ideal
and parasitics are estimated from placement, at the slow corner with 5% OCV.

.. code-block:: text

   setup_wns_ps   -869.6
   setup_tns_ps   -5081522.9
   hold_wns_ps    -137.7
   cells          44401
   slvt_pct       16.0
   cell_area_um2  6725.7
   utilization    73.1

Setup failed at 14,415 endpoints, and repair gave up after 101 buffers. The
worst paths come from ports and partition outputs that fan out to hundreds of
flops across the spine:

===============================  ==========================================  ========
Start                            End                                         Slack ps
===============================  ==========================================  ========
``fab_req_key_id[1]``            ``u_dispatch.key_line[37]``                 -868.7
``fab_req_key_id[1]``            ``u_tag_issue.tag_req_owners[3]``           -838.3
``fab_req_valid``                ``u_intake.intake_data[10]``                -833.0
``u_partition_0/blk_out_valid``  ``u_response.fab_rsp_data[28]``             -799.3
``scan_en``                      ``u_miss_handler.fetched_word[60]/SE``      -793.5
``fab_req_valid``                ``u_request_table.entry_tagop_pending[6]``  -777.2
``u_partition_0/blk_out_valid``  ``u_line_buffer.line_data[2059]``           -691.7
===============================  ==========================================  ========

The worst stage of the first path is one net from the input buffer of
``fab_req_key_id[1]`` to 34 loads, whose wire took 699 ps:

.. code-block:: text

    34   81.25   25.81   32.23  435.62 v input22187/Y (BUFx10_ASAP7_75t_SL)
     1    0.60   82.84  698.70 1134.32 v _41420_/Y (OA211x2_ASAP7_75t_SL)

The fabric pins are on the north edge, 140 um from the spine across the
upper row of partitions, and electrical repair put no repeater on such a
wire because its slew stayed within the library's limit. The stage now
limits every wire to 80 um. On the RTL side, ``fab_req_valid`` and
``fab_req_key_id`` feed the request table, the tag issue and the dispatch
logic in the cycle of acceptance, and ``blk_out_valid`` of each partition
enables 512 flops of the line and response buffers. Each of these needs a
register next to the pin, or a cycle to spread its fanout, before the top can
meet 909 ps.

Hold fails by up to 138 ps inside the ring domain, which has 150 ps of hold
uncertainty. Hold repair follows the clock tree, which was not built.
