Partition, first synthesis
==========================

Run ``partition-synth-1`` is the first synthesis of the partition RTL, with
the settings of ``flow/mee_partition/config.mk`` at the slow corner.

.. code-block:: text

       18272 5.31E+03 cells
        2250         DFFHQNx1_ASAP7_75t_L
           1 1.52E+03 fakeram7_64x256
           2 1.38E+03 fakeram_256x64
   Chip area for module '\mee_partition': 5314.799400

The count decides the partition count and the outline. The following table
compares it with the plan's estimate.

=====================  ==========  ============
Figure                 Plan        Synthesis
=====================  ==========  ============
Cells                  26,000      18,272
Flops                              2,250
Standard cell area                 2,415 um2
SLVT cells                         3,696 (20.2%)
=====================  ==========  ============

The count is 30% under the estimate, so the partition stays at eight copies
and the outline shrinks to 83.70 x 125.55 um of core at 52%. The SLVT share
leaves room below the limit of 32%. The top was not yet synthesized, so the
total against 220,000 cells is in the top's record.
