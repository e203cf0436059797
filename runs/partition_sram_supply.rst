Partition check, SRAM supply pins
=================================

Run ``partition-check-1`` was the first run of ``check_flow.tcl`` on the
partition after global placement. The constraint and macro checks passed, and
the grid check failed on both supply nets:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (2.270um, 2.544um) - (35.328um, 2.640um), layer: M4.
   [WARNING PSM-0039] Unconnected instance u_crypto.u_key_ram.u_macro/VDD at location (18.799um, 25.632um).
   [WARNING PSM-0039] Unconnected instance u_tag_bank.gen_way\[0\].u_ram.u_macro/VDD at location (77.480um, 40.512um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL VDD grid: PSM-0069
   FAIL VSS grid: PSM-0069

The SRAM grid had M5 straps of its own. The core's straps stopped at each
SRAM's 2.16 um halo, so the SRAM straps and the M4 rails under them formed
islands that reached no supply pin. The partition has no layer above M5 to
join them.

The fix removes the SRAM grid's straps and builds that grid over the macro
boundary, so the core's M5 straps run on over the SRAMs and the M4 to M5 vias
join the rails to them. The following table gives the check before and after.

=============================  ==========  =========
Item                           Before      After
=============================  ==========  =========
VDD, check_power_grid          fail        pass
VSS, check_power_grid          fail        pass
SRAM supply pins on the grid   0 of 3      3 of 3
=============================  ==========  =========

The placement and timing of ``partition-place-5`` came from the database
before this fix. The grid change moves no cell.
