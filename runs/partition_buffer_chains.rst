Partition placement, buffer chains
==================================

Runs ``partition-place-1`` to ``partition-place-4`` placed the partition with
electrical repair only. Each failed setup at the slow corner by hundreds of
picoseconds, and each time the worst path was a chain of buffers rather than
logic.

In run 1 the timing-driven global placer kept its own repair, which strung
the 2,300 loads of ``scan_en`` along one chain of 21 buffers:

.. code-block:: text

   300.00  300.00 v input external delay
    59.51  362.03 v input4716/Y (BUFx8_ASAP7_75t_L)
    75.33  437.36 v load_slew102/Y (BUFx16f_ASAP7_75t_R)
   ...
    62.64 1427.39 v load_slew54/Y (BUFx16f_ASAP7_75t_R)
  -605.12   slack (VIOLATED)

Run 2 added gain-based buffering before placement. It put 3,050 buffers on
7,540 nets and made every path slower. Run 3 kept neither, and the worst path
became a chain of four ``BUFx2`` from synthesis on the decrypt select of the
round unit. Run 4 removed the synthesis buffers at the floorplan and set a
fanout limit of 24, and repair then built chains of ``BUFx2`` on every net
over the limit.

The fix kept the removal of synthesis buffers and dropped the fanout limit
and the kept placer repair, and added setup repair after the first detailed
placement (run ``partition-place-5``). The following table gives the slow
corner figures with ideal clocks.

======  =====================================  ========  ===========  =======
Run     Change                                 WNS ps    TNS ps       Hold ps
======  =====================================  ========  ===========  =======
1       repair_design only                     -605.1    -244,170     -6.8
2       plus gain buffering before placement   -793.5    -518,514     -5.4
3       no placer repair kept                  -199.6    -104,634     -6.0
4       no synthesis buffers, fanout 24        -662.2    -395,395     -8.1
5       no synthesis buffers, repair_timing    -12.1     -83          -7.9
======  =====================================  ========  ===========  =======

Hold is reported for information only. Hold repair belongs after the clock
tree, which these runs did not build.
