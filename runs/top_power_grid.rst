Top floorplan, power grid
=========================

Runs ``top-floorplan-1`` and ``top-floorplan-2`` stopped in pdngen. The first
grid joined the top's M2 rails to M6 by via stacks and left M5 unused, to keep
the monitor keep-out free of metal below M6. M2 and M6 both run across, so
they never cross:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (160.1800, 152.0190) - (398.3040, 191.6910) on M2 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The second joined M2 to M7 through M3 to M6. The stacks then had to pass the
M6 straps of the other net, and every row next to an M6 strap was left out:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (160.1800, 153.3510) - (398.3040, 154.9890) on M2 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The fix gives the top the partitions' scheme, M2 to M5 straps to M6, with M7
over M6. The keep-out's routing blockages on M1 to M5 stop the M5 straps at
its edges, and the rows through it are cut, so the rails stop there too. The
picture of the floorplan showed no M1, M2 or M5 supply metal inside the
keep-out, and M6 and M7 crossing it.

=============  ===========================  ========================
Run            Rails joined to              Result
=============  ===========================  ========================
1              M6 (parallel)                PDN-0179
2              M7 through M6                PDN-0179
3              M5, then M6 and M7           grid built
=============  ===========================  ========================

IR drop was not analysed. The partitions' M5 straps join the top's M6 at
every crossing.
