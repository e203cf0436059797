# ==============================================================================
# eco.tcl  timing repair on the routed database, on extracted parasitics
# ==============================================================================
# The last setup and hold misses are repaired here, after detailed routing,
# with the parasitics that the final stage extracts, and the level is then
# routed again. Where nothing misses, the database passes unchanged.

source flow/scripts/read_libraries.tcl
source flow/scripts/summary.tcl
read_db $::env(INPUT)

# Extraction drops the router's patches from the database in memory, so the
# database is written before it: unchanged here, and again after repair.
file copy -force $::env(INPUT) $::env(OUTPUT)
file delete -force $::env(REPORTS)
file mkdir $::env(REPORTS)

set block [ord::get_db_block]
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# A level that misses repairs to targets above zero. Routing the partition
# again after its repair to +5 ps left setup at -13.8 ps, so setup aims 20 ps
# above.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# The platform has one set of extraction rules. Its parasitics are written
# once and read for each corner, since the extraction alone annotates none
# of the timing corners.
#
# Port budgets count from the register nearest the mean clock arrival, which
# is chosen when the SDC is read. Sign-off and the final stage read it after
# the parasitics, so it is read again after each extraction. Read only
# before them, the ECO saw setup -30.1 ps where the final stage read -34.0
# ps (make-final-6).
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS)/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS)/eco.spef
  }
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
}

proc slack_figures {} {
  return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
            [sta::worst_slack -min -corner slow]]
}

extract
lassign [slack_figures] setup hold hold_slow
puts [format "eco: before, setup %.1f ps, hold %.1f ps at fast and %.1f ps at slow" $setup $hold $hold_slow]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS)/setup_slow_before.txt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded > $::env(REPORTS)/hold_fast_before.txt

# An ECO mends the last few misses. Where more endpoints miss than
# ECO_MAX_ENDPOINTS, or setup misses by more than ECO_MAX_SETUP_MISS ps, the
# cause lies in an earlier stage: the database passes unchanged, and the
# summary says why.
set max_endpoints [expr {[info exists ::env(ECO_MAX_ENDPOINTS)] ? $::env(ECO_MAX_ENDPOINTS) : 300}]
set max_setup_miss [expr {[info exists ::env(ECO_MAX_SETUP_MISS)] ? $::env(ECO_MAX_SETUP_MISS) : 60}]
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
set eco_state repaired
if {$setup >= 0 && $hold >= 0 && $hold_slow >= 0} {
  set eco_state clean
} elseif {$failing > $max_endpoints || $setup < -$max_setup_miss} {
  set eco_state "skipped, $failing endpoints miss"
  puts "eco: $failing endpoints miss, setup [format %.1f $setup] ps; left unchanged"
}

# Repair sees a changed net on its global route, and the routed result can
# differ. In make-final-6 one round took the worst setup from -40.6 to
# -30.1 ps, with a new OR5x1 clone driving 16 loads at 187 ps slew on
# routed wires, so the repair runs again on the routed result, up to
# ECO_ROUNDS times.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set round 0
set changed_nets 0
while {$eco_state eq "repaired" && $round < $rounds} {
  incr round
  set changed_nets 0
  # --------------------------------------------------------------------------
  # What each instance is and where it stands
  # --------------------------------------------------------------------------
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------
  # Repair estimates a rebuffered net from global routes, and stopped on
  # signal 11 without them, so the level is routed globally first. Timing
  # still reads the extracted parasitics.
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route -congestion_iterations 30 -allow_congestion

  source flow/scripts/eco_repair.tcl
  detailed_placement
  check_placement -verbose -report_file_name $::env(REPORTS)/check_placement.txt

  # --------------------------------------------------------------------------
  # Routing again
  # --------------------------------------------------------------------------
  # Extraction in this session has dropped the router's patches from the
  # wires in memory, and with the old wires kept the router counted 641,713
  # violations in its first pass over the partition after 46 nets had
  # changed. Every signal wire is therefore removed, and the level is routed
  # globally and in detail again, clock nets too. The top keeps its wires
  # (top_eco_route.tcl).
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed_nets
    }
  }
  puts "eco: $moved instances new, resized or moved, $changed_nets nets routed again"

  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route \
    -output_drc $::env(REPORTS)/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  write_db $::env(OUTPUT)

  extract
  lassign [slack_figures] setup hold hold_slow
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps at fast and %.1f ps at slow" $round $setup $hold $hold_slow]
  if {$setup >= 0 && $hold >= 0 && $hold_slow >= 0} {
    break
  }
}

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS)/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded > $::env(REPORTS)/hold_fast.txt

set markers 0
if {[file exists $::env(REPORTS)/route_drc.rpt]} {
  set markers [regexp -all {violation type} [exec cat $::env(REPORTS)/route_drc.rpt]]
}
write_summary $::env(REPORTS)/summary.txt [list eco_state $eco_state eco_rounds $round eco_nets $changed_nets router_markers $markers]

file delete $::env(REPORTS)/eco.spef
