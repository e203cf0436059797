# ==============================================================================
# global_route.tcl  global route, repair on its parasitics, antennas
# ==============================================================================

source flow/scripts/read_libraries.tcl
source flow/scripts/summary.tcl
read_db $::env(INPUT)

set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
file delete -force $::env(REPORTS)
file mkdir $::env(REPORTS)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Signals from M2 and clocks from M4, up to the level's top routing layer,
# with a quarter of each layer's tracks held back as the platform sets it.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS)/setup_slow_before_repair.txt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Wire parasitics from the routes replace the placement estimate. Cells that
# repair adds or moves are legalized and their nets routed again.
# As after the tree, electrical and hold repair run with scan_en free.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# Extracted setup read 18 ps worse than these parasitics on the partition
# (partition-final-1), so repair aims 25 ps above them. Hold inside a block
# reads a few ps worse in flat timing than alone, so hold keeps 15 ps.
repair_timing -setup -setup_margin 25 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas -iterations 5
check_antennas -report_file $::env(REPORTS)/antennas.txt
check_placement -verbose -report_file_name $::env(REPORTS)/check_placement.txt

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS)/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded > $::env(REPORTS)/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/electrical.txt

# The router reports overflow only in its log, so the summary counts the
# congestion report's markers instead.
set overflow 0
if {[file exists $::env(REPORTS)/congestion_repair.rpt]} {
  set overflow [regexp -all {violation type} [exec cat $::env(REPORTS)/congestion_repair.rpt]]
}
write_summary $::env(REPORTS)/summary.txt [list congested_tiles $overflow]

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
write_db $::env(OUTPUT)
