# ==============================================================================
# eco_timing.tcl  extracted timing of a routed database
# ==============================================================================
# Extraction rewrites every wire in memory and drops the router's patches
# (97,884 at the top), so it runs in a session of its own, and the database
# read here is never written back.

source flow/scripts/read_libraries.tcl
source flow/scripts/summary.tcl
read_db $::env(INPUT)
file delete -force $::env(REPORTS)
file mkdir $::env(REPORTS)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The platform has one set of extraction rules. Its parasitics are written
# once and read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
# Port budgets count from the register nearest the mean clock arrival, which
# the SDC chooses when it is read: read again on the parasitics, as sign-off
# does.
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS)/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded > $::env(REPORTS)/hold_fast.txt
write_summary $::env(REPORTS)/summary.txt
