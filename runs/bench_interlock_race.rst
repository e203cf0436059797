Same-line interlock race
========================

The ``ordering`` run of the top-level bench failed on its first run against
the RTL:

.. code-block:: text

   BENCH FAIL cycle 13206: fab_rsp of request 140: write 0 poison 1 error 0
   data 0..0, expected write 0 poison 0 error 0 data ab760bbcd9e67d0b..

A write of line 17fcd2aa83b by key 1 was accepted in cycle 13174 and a read
of the same line by key 1 in cycle 13198. The write was loaded into the
``mc_req`` register in cycle 13198 and its owner update left the tag issue
point in 13199. On an idle lookup path the request table sends a lookup
straight from the port in the cycle of acceptance, so the read's lookup had
left in 13198, ahead of the update. The interlock check, one cycle after
acceptance, saw the write's update leaving in that cycle and let the
speculative result stand, so the read saw the old owner and was poisoned.
Distances of 0 to 23 cycles between the two requests passed.

The check now also discards a lookup already sent when an older write to the
same line sends its update in the check cycle, and the lookup is repeated.
All twelve runs then passed with seeds 1 to 3, and the seeds 2 of
``backpressure`` and ``reset_sweep``, which failed from the same cause, passed
too. Workload figures did not move (5.516 cycles per line, tag hit 7, decrypt
24).
