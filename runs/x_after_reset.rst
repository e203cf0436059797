Four-state check after reset
============================

``scripts/check_x_after_reset.sh`` simulates the whole top in Icarus, with
the project's SRAM models starting unknown, releases both resets after 20
core cycles, and reads the outputs 3,000 cycles later, after the drain
window. Its first version also read the write, poison and error bits of the
three request and response channels, and failed:

.. code-block:: text

   X_RESET FAIL unknown control outputs 10xxx0x00x110

The unknown bits were ``fab_rsp_write``, ``fab_rsp_poison``,
``fab_rsp_error``, ``mc_req_write`` and ``tf_req_write``. Each is payload of
its channel and defined only while its valid is high, so the check now reads
the eight valid and ready outputs, which are all known:

.. code-block:: text

   X_RESET PASS control outputs 10000110

The run with the payload bits included is the check's failing case. The
payload bits stay unknown until the first transfer of their channel.
