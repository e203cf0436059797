Top, first synthesis
====================

Run ``top-synth-1`` is the first synthesis of the top RTL, with the eight
partitions as black boxes and the settings of ``flow/nutria_mee/config.mk``.

.. code-block:: text

       41986 5.08E+04 cells
        8191         DFFHQNx1_ASAP7_75t_L
           8 4.51E+04 mee_partition
   Chip area for module '\nutria_mee': 50778.690160

The top is 3.5 times the plan's estimate, as the following table shows.

===========================  ==========  ============
Figure                       Plan        Synthesis
===========================  ==========  ============
Top cells                    12,000      41,978
Top flops                                8,191
Top standard cell area                   5,655 um2
SLVT cells                               9,184 (21.9%)
Planned size (limit 1.5x)    24,000      36,000 at most
Total, with 8 partitions     220,000     188,154
===========================  ==========  ============

The excess is storage: the write buffer, return buffer and response buffer
hold 512-bit lines, and the request table holds 16 entries of line address,
key and state. The total of both levels stays under the plan's 220,000, but
the top alone is over the size check's 36,000, which stands in
``signoff/pending``. The floorplan has room for it: the top's cells fill
about a quarter of the spine, channels and edge strips.

Synthesis also merged two kinds of equal registers across the ring crossing.
The top bit of each FIFO's Gray pointer is the same flop as the top bit of its
binary pointer, and ``u_ring.core_down_source`` became ``u_dispatch.discard``.
Both still sample correctly, but the crossing check will look for the names
in the RTL.
