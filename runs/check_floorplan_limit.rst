Floorplan check against a wrong limit
=====================================

Run ``partition-check-2`` shows that ``scripts/check_floorplan.py`` fails
when the placed partition breaks a limit. The chain limit was set to 500
flops on the command line, where the specification allows 1,000:

.. code-block:: text

   $ python3 scripts/check_floorplan.py --level mee_partition \
       --odb build/mee_partition/3_global_place.odb \
       --vars build/mee_partition/orfs/objects/asap7/mee_partition/base/vars.tcl --max-chain 500
   scan: 2322 flops on 4 chains, longest 581
   FAIL chain 0 holds 581 flops, over 500
   FAIL chain 1 holds 581 flops, over 500
   FAIL chain 2 holds 581 flops, over 500
   FAIL chain 3 holds 579 flops, over 500
   check_floorplan: 1284 passed, 4 failed

The exit status was 1. With the default limits the same database gives
1,288 passed and none failed, with exit status 0. A database that does not
exist gives ``cannot read`` and exit status 1, so the check fails when it
cannot run.

The following table sums up the three runs.

=====================  ===============  ===========
Input                  Result           Exit status
=====================  ===============  ===========
Default limits         1,288 passed     0
``--max-chain 500``    4 failed         1
Missing database       cannot read      1
=====================  ===============  ===========
