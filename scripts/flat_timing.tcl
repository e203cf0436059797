# ==============================================================================
# flat_timing.tcl  timing across the hierarchy from both final netlists
# ==============================================================================
# Run by scripts/flat_timing.sh in OpenSTA, once for each mode and corner.
# The partitions are read from their own netlist and parasitics, not from
# their timing views, so the clock runs through both trees.

set corner $::env(CORNER)
set mode   $::env(MODE)

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nutria_mee

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == mee_partition" *]
if {[llength $partitions] != 8} {
  error "found [llength $partitions] partitions, not 8"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Every net must be annotated, or the figures are estimates.
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts [format "FLAT %s %s setup_wns_ps %.1f setup_tns_ps %.1f setup_failing %d hold_wns_ps %.1f hold_failing %d" \
  $mode $corner $setup [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  $hold [sta::endpoint_violation_count min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
