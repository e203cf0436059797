# ==============================================================================
# top_eco_route.tcl  top timing repair on the routed level, routed again whole
# ==============================================================================

source flow/scripts/read_libraries.tcl
source flow/scripts/summary.tcl
read_db $::env(INPUT)

file copy -force $::env(INPUT) $::env(OUTPUT)
file mkdir $::env(REPORTS)

set block [ord::get_db_block]
set destroyed 0
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

set step_start [clock seconds]
set step_times {}
proc step_done {name} {
  global step_start step_times
  set minutes [expr {([clock seconds] - $step_start) / 60.0}]
  puts [format "top_eco: %s took %.1f minutes" $name $minutes]
  lappend step_times [format "%s %.1f" $name $minutes]
  set step_start [clock seconds]
}

# Each pin of a net with its cell, master pin and place
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend pins [list [[$term getInst] getName] [[$term getMTerm] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The level is routed globally again from the database as it stands, and
# the estimate on those routes is set up first so that repair estimates
# each net that it changes from its new global route. Without an estimate
# repair saw every new or changed net with no wire at all (EST-0027) and
# read setup 67 ps better than the routed result (make-final-3). The
# extracted parasitics, written by the session before this one, then
# replace the estimate on every net.
#
# Routes loaded from the database's guides do not serve once an earlier
# round has changed and routed the level: on the guides that such a round
# wrote, 13 nets lacked a route to a pin (EST-0026) and repair stopped with
# RSZ-0074 on more than 20 nets, each one a net that the round had changed
# (make-final-11, round 2). The global router routes no net that has wires,
# so every signal wire and guide is removed first. The round routes every
# signal net again in detail in any case.
remove_fillers
source $::env(FASTROUTE_TCL)
source flow/scripts/top_layer_adjustment.tcl
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  $net clearGuides
}
global_route -allow_congestion -congestion_iterations 30
step_done "global route before repair"
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# Port budgets count from the register whose clock arrival lies nearest the
# registers' mean (at_mean_arrival), chosen when the SDC is read. Sign-off
# reads the SDC after the parasitics, so the SDC is read again here, and
# again after the clock balance has moved the arrivals. Read only before the
# parasitics, the choice fell on another register, 48 ps earlier at FF than
# some port registers, and input hold read -7.3 ps at sign-off's choice
# where repair had seen +5.0 ps (probe top-eco-full-1).
proc read_constraints {} {
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  puts "eco: port budgets count from [lsort [array names ::clock_arrival::chosen]]"
  array unset ::clock_arrival::chosen
}
array unset ::clock_arrival::chosen
read_constraints

proc slack_figures {} {
  return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
            [sta::worst_slack -min -corner slow]]
}
lassign [slack_figures] setup hold hold_slow
set slew_pins [sta::max_slew_violation_count]

# Register clock pins over the clock slew limit at TT less a margin, which
# clock_pin_slew.tcl lists from a session at the typical corner
# (top-signoff-14: 14 pins over 60 ps, worst 86.4 ps at a spare flop on a
# long leaf wire).
set clock_slew_pins {}
set file [open $::env(CLOCK_SLEW_PINS)]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} {
    error "eco: unparsed line in $::env(CLOCK_SLEW_PINS): $line"
  }
  lappend clock_slew_pins $name
}
close $file
puts "eco: [llength $clock_slew_pins] register clock pins near the clock slew limit at TT"
puts [format "eco: before, setup %.1f ps, hold %.1f ps at fast and %.1f ps at slow, %d pins over their slew limit" \
        $setup $hold $hold_slow $slew_pins]
step_done parasitics

# An ECO mends the last few misses. Where more endpoints miss than
# ECO_MAX_ENDPOINTS, or setup misses by more than ECO_MAX_SETUP_MISS ps, the
# cause lies in an earlier stage: the database passes unchanged, and the
# summary says why.
set max_endpoints [expr {[info exists ::env(ECO_MAX_ENDPOINTS)] ? $::env(ECO_MAX_ENDPOINTS) : 300}]
set max_setup_miss [expr {[info exists ::env(ECO_MAX_SETUP_MISS)] ? $::env(ECO_MAX_SETUP_MISS) : 60}]
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
set eco_state repaired
if {$setup >= 0 && $hold >= 0 && $hold_slow >= 0 && $slew_pins == 0 && [llength $clock_slew_pins] == 0} {
  set eco_state clean
} elseif {$failing > $max_endpoints || $setup < -$max_setup_miss} {
  set eco_state "skipped, $failing endpoints miss"
  puts "eco: $failing endpoints miss, setup [format %.1f $setup] ps; left unchanged"
}

set changed_insts 0
set changed_nets 0
set clock_slew_buffers 0
set skew_added 0
set skew_registers 0
set skew_left {}
set estimate "not repaired"
set repair_guard_nets {}
set route_runs 0
set markers 0
if {$eco_state eq "repaired"} {
  # --------------------------------------------------------------------------
  # Layout before repair
  # --------------------------------------------------------------------------
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  step_done "layout before"

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------
  # With estimates on global routes, repair legalizes each buffer that it
  # inserts. The placer's rows must be read first, or insert_buffer stops on
  # signal 8 in dpl::Opendp::pointOffMacro.
  check_placement -report_file_name $::env(REPORTS)/check_placement_before.txt
  source flow/scripts/repair_guard.tcl

  # The clock regions, balanced on the tree stage's global route, spread
  # once routed (make-final-4: 580.6 to 679.9 ps at SS); their heads'
  # chains are evened out first, since every later repair reads the new
  # arrivals.
  source flow/scripts/top_clock_balance.tcl
  read_constraints
  step_done "clock balance"

  # Each listed clock pin gets a small buffer of its own beside its register,
  # so that the long leaf wire ends at one buffer input and the register's
  # pin sees a short wire. The register's clock comes later by the buffer's
  # delay, which the repair below reads.
  foreach name $clock_slew_pins {
    set pin [sta::get_port_pin_error pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_clock_slew_$clock_slew_buffers -net_name eco_clock_slew_net_$clock_slew_buffers
    incr clock_slew_buffers
  }
  if {$clock_slew_buffers > 0} {
    read_constraints
  }
  puts "eco: $clock_slew_buffers clock pins behind a buffer of their own"
  step_done "clock slew"

  # Long nets that detailed routing took other ways than their global
  # routes break the slew limit of 0.32 ns (make-final-4 routed: 545 pins
  # at SS, the worst an SDFHx1 in the north strip driving 141 um without a
  # buffer). They are buffered before timing repair, with a margin of 10%.
  repair_design -slew_margin 10 -cap_margin 10
  set slew_after [sta::max_slew_violation_count]
  puts "eco: $slew_after pins over their slew limit after electrical repair, against $slew_pins"
  step_done "electrical repair"

  source flow/scripts/eco_repair.tcl
  source flow/scripts/eco_skew.tcl

  # Hold endpoints that repair leaves (RSZ-0064)
  # On make-final-4 routed, repair left one scan shift path between two
  # spare flops at -1.8 ps, behind a region head that the balance had made
  # later. Each such endpoint gets a buffer of its own ahead of its pin,
  # where setup leaves room for one.
  unset_case_analysis [get_ports scan_en]
  set hold_misses [dict create]
  foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                        -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {![dict exists $hold_misses [get_full_name $pin]]} {
        dict set hold_misses [get_full_name $pin] [list $pin [format "%.1f ps at %s" [get_property $path_end slack] $scene]]
      }
    }
  }
  set hold_mended 0
  dict for {pin_name miss} $hold_misses {
    lassign $miss pin miss
    set setup_paths [find_timing_paths -path_delay max -scenes slow -to $pin]
    if {[llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < $setup_margin + 20} {
      puts "eco: hold at $pin_name left, setup has no room"
      continue
    }
    if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] \
                  -load_pins $pin -buffer_name eco_hold_$hold_mended -net_name eco_hold_net_$hold_mended} message]} {
      puts "eco: hold at $pin_name left, $message"
      continue
    }
    puts "eco: hold at $pin_name, $miss, one buffer ahead"
    incr hold_mended
  }
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: $hold_mended hold endpoints mended by a buffer"
  step_done repair

  # Only new and resized cells move. The others are locked for legalization
  # and placed again after it.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $::env(REPORTS)/check_placement.txt
  global_connect
  step_done placement

  # --------------------------------------------------------------------------
  # Check after repair
  # --------------------------------------------------------------------------
  # Hold counts with scan_en free, which adds the shift paths to the
  # functional ones. The endpoint count of the summary stopped on signal 11
  # once repair had edited the network (top-eco-inc-1), so the stage fails
  # here, before it.
  set setup [sta::worst_slack -max -corner slow]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: on the estimate, setup %.1f ps, hold %.1f ps" $setup $hold]
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $::env(REPORTS)/setup_slow_estimate.txt
  report_checks -path_delay min -group_path_count 20 \
    -format full_clock_expanded > $::env(REPORTS)/hold_estimate.txt
  # A miss left here is routed all the same, so that the routed and
  # extracted level, and sign-off on it, give the figure.
  set estimate [format "setup %.1f ps, hold %.1f ps" $setup $hold]
  if {$setup < 0 || $hold < 0} {
    puts "eco: repair left $estimate on the estimate; the level is routed with that miss"
  }

  # --------------------------------------------------------------------------
  # Nets to route again
  # --------------------------------------------------------------------------
  # A net counts as changed where it is new or one of its pins is new, gone,
  # moved or of another shape. Routing only those, and keeping every other
  # wire, failed at the top (top-eco-12): three router runs stopped on
  # DRT-1231 at unchanged scan pins with no moved cell within 2 um, and the
  # fourth left 3,312 markers. The level's signal wires were therefore
  # destroyed as the round began, the global routes of the unchanged nets
  # are those of the round's first global route, and the router routes the
  # whole level again in one run (make-final-11, round 1: 94.7 minutes at
  # 12 threads, no marker).
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr changed_insts
    }
  }
  set reroute [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net])} {
      continue
    }
    dict set reroute $name $net
  }
  set changed_nets [dict size $reroute]
  puts "eco: $changed_insts instances new, resized or moved, $changed_nets nets changed"

  repair_guard_release
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt
  step_done "global route"

  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      error "eco: net [$net getName] has wires before the detailed route"
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  puts "eco: $destroyed signal wires destroyed, [llength $unguided] nets of two pins or more without a global route"
  if {[llength $unguided] > 0} {
    error "eco: nets without a global route, first [lrange $unguided 0 9]"
  }
  write_db $::env(REPORTS)/global_route.odb

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set route_runs 1
  utl::teeFileBegin $::env(REPORTS)/detailed_route.log
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  utl::teeFileEnd
  if {$failed} {
    error "eco: detailed route stopped, $message"
  }
  set report [open $::env(REPORTS)/changed_nets.txt w]
  puts $report [join [lsort [dict keys $reroute]] \n]
  close $report
  step_done "detailed route"
  write_db $::env(OUTPUT)

  if {![file exists $::env(REPORTS)/route_drc.rpt]} {
    error "eco: the router wrote no marker report"
  }
  set markers [regexp -all {violation type} [exec cat $::env(REPORTS)/route_drc.rpt]]
}

set summary [open $::env(REPORTS)/summary.txt w]
if {![info exists balance_added]} {
  set balance_added 0
  set balance_removed 0
  set slew_after $slew_pins
}
foreach {name value} [list eco_state $eco_state eco_instances $changed_insts eco_nets $changed_nets \
                        routed_again "$destroyed signal nets" \
                        clock_balance "$balance_added added, $balance_removed removed" \
                        clock_slew "[llength $clock_slew_pins] pins listed at TT, $clock_slew_buffers buffers" \
                        useful_skew "$skew_added buffers at $skew_registers registers, [llength $skew_left] left" \
                        estimate $estimate \
                        repair_stops [string trim "[llength $repair_guard_nets] nets kept after RSZ-0074 $repair_guard_nets"] \
                        slew_pins "$slew_pins before, $slew_after on the estimate after repair" \
                        route_runs $route_runs router_markers $markers step_minutes [join $step_times {, }]] {
  puts $summary [format "%-16s %s" $name $value]
}
close $summary
puts [exec cat $::env(REPORTS)/summary.txt]

# A route with markers left is not passed on to the final stage
# (top-eco-12 ended with 3,312 after four router runs).
if {$markers > 0} {
  error "eco: detailed route left $markers markers, see $::env(REPORTS)/route_drc.rpt"
}
