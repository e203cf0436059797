Tag bank as Yosys reads it
==========================

The first mutant check of ``nutria_mee`` (``signoff run --only mutants``)
stopped before drawing any mutant, because the bench failed on the RTL as
Yosys reads it, with no mutant switched on:

.. code-block:: text

   error run: with no mutant on, run test=workload of nutria_mee_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL cycle 4180: fab_rsp of
   request 2: write 0 poison 1 error 0 data 0..0, expected write 0 poison 0
   error 0 data 8de9e9ab179129c7..61acf793acd002d4

The same RTL passed every run in Verilator, so the difference lay in the
translation, which synthesis shares. Each module in turn was replaced by its
Yosys translation (``read_slang``, ``proc``, ``flatten``) beside the RTL of
the others. Only ``mee_tag_bank`` failed. A differential bench then drove the
RTL bank and its translation with the same 20,000 random operations and
compared the responses. The first difference was a WALK write-back that the
RTL did not make; the stored word of that way already differed in the owner
field that an earlier UPDATE had written:

.. code-block:: text

   RTL         way 0 word 0600000020e2369   field 3 = 3
   translated  way 0 word 060000002022369   field 3 = 0

The UPDATE wrote the owner with a variable part-select,
``update_data[6 * check_request.field +: 6] = check_request.owner``. Written
as a case over the field with constant slices, the translated bank matches
the RTL, the bench passes on it, and the mutant check passes. Whether the
fault lies in the reader or in a later pass was not isolated further.

======================================  ==============  ==============
Check                                   Before          After
======================================  ==============  ==============
Bench on the translated tag bank        4 of 4 fail     4 of 4 pass
Differential bench, 20,000 operations   1,731 differ    not rerun
Mutants, ``nutria_mee``                 error           pass
======================================  ==============  ==============

The differential bench and the per-module translation were scratch work and
are not kept. The flow's synthesized netlists from before the fix carry the
fault; the partition was synthesized again after it.
