# ==============================================================================
# sram_spread.tcl  partition timing with the kit's spread on the SRAMs
# ==============================================================================
# Usage (OpenSTA, one corner a run):
#   CORNER=slow BUILD=build sta -no_init -no_splash -exit scripts/sram_spread.tcl
#
# Times the final partition in function as sign-off does, then replaces the
# SRAM derate of the SDC by the spread of the kit's own registers from TT
# (integration notes, section 13.3): at SS their delays 1.50 times and
# their setup checks 2.00 times, at FF their delays 0.71 times. Prints one
# line SPREAD with the worst slack of both kinds before and after.

set corner   $::env(CORNER)
set build    $::env(BUILD)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

switch $corner {
  slow    { set kit SS; set factors {-late -cell_delay 1.50 -late -cell_check 2.00} }
  fast    { set kit FF; set factors {-early -cell_delay 0.71} }
  default { error "sram_spread: corner $corner is not slow or fast" }
}

# Libraries, netlist and parasitics
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${kit}_nldm_*.lib*]]
set libraries [lsearch -all -inline -not $libraries *SRAM*]
if {[llength $libraries] == 0} {
  error "sram_spread: no $kit cell libraries under $platform"
}
foreach lib [concat $libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib] {
  read_liberty $lib
}
foreach file [list $build/mee_partition/6_final.v $build/mee_partition/6_final_$corner.spef] {
  if {![file exists $file]} {
    error "sram_spread: $file missing"
  }
}
read_verilog $build/mee_partition/6_final.v
link_design mee_partition
read_spef $build/mee_partition/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc flow/sdc/mee_partition_func.sdc
set_propagated_clock [all_clocks]

# Slack with the SDC's derate, then with the kit's spread
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
foreach sram {fakeram_256x64 fakeram7_64x256} {
  foreach {edge kind value} $factors {
    set_timing_derate $edge $kind $value [get_lib_cells */$sram]
  }
}
set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]
puts [format "SPREAD %s setup_ps %.1f to %.1f (%d failing) hold_ps %.1f to %.1f (%d failing)" $corner \
  $setup_before $setup_after [sta::endpoint_violation_count max] \
  $hold_before $hold_after [sta::endpoint_violation_count min]]
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 3
