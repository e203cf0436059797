Top check, constraints by mode
==============================

Run ``top-check-1`` was the first run of ``check_flow.tcl`` on the top after
global placement, once for each mode. Two faults showed.

In the functional mode the two reset synchronizers' first stages were
unconstrained:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_reset_ctrl.u_core_reset_sync.capture$_DFF_P_/D
     u_reset_ctrl.u_ring_reset_sync.capture$_DFF_P_/D

``set_max_delay -from`` on a port without an input delay gives OpenSTA no
start for the bound. Each reset pin now has an input delay on its own domain's
clock, and keeps its bound and its hold exception.

In the shift mode the port lists took outputs among the inputs:

.. code-block:: text

   [WARNING STA-0440] set_input_delay not allowed on output port 'fab_req_ready'.
   [WARNING STA-0440] set_output_delay not allowed on input port 'fab_rsp_ready'.

The lists now filter the ports by direction. The same run showed that the
stage scripts had read the functional SDC in both modes, because the ORFS
variable file sets ``SDC_FILE`` again. The scripts now take the mode's SDC
from ``MODE_SDC``.

=====================  =======================  ==========
Mode                   Before                   After
=====================  =======================  ==========
Top, func              2 unconstrained          pass
Top, shift             STA-0440 warnings        pass
Partition, shift       not read                 pass
=====================  =======================  ==========
