# ==============================================================================
# top_global_route.tcl  the top's global route, keeping overflowed routes
# ==============================================================================
# The top runs the global route stage of both levels, setup repair included,
# with one difference: the routes are kept when overflow remains after the
# congestion iterations. The spine's horizontal layers beside the
# partitions' pin edges were full (top-global-route-1 ran 67 iterations in
# 101 minutes without converging), and the detailed router and sign-off then
# show what is left. Setup repair was left out here until top-cts-7, whose
# setup of -15.7 ps after the tree read -115.7 ps on the global routes.

rename global_route global_route_stage
proc global_route {args} {
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    source flow/scripts/top_layer_adjustment.tcl
  }
  if {"-start_incremental" ni $args} {
    lappend args -allow_congestion
  }
  global_route_stage {*}$args
}

# Hold repair leaves 20 ps of setup on each path that it delays, as in the
# tree stage (make-signoff-2: hold buffers on shared driver nets cost up to
# 155 ps of setup there).
rename repair_timing repair_timing_stage
proc repair_timing {args} {
  if {"-hold" in $args && "-setup_margin" ni $args} {
    lappend args -setup_margin 20
  }
  repair_timing_stage {*}$args
}

# Antenna repair drops the global routes when congestion remains, and the
# estimate after it then stops with EST-0005 (a congested test of the
# partition: kept after the incremental route, lost after repair_antennas,
# while check_antennas keeps them). An empty incremental route afterwards
# restores them without routing the level again.
rename repair_antennas repair_antennas_stage
proc repair_antennas {args} {
  repair_antennas_stage {*}$args
  global_route -start_incremental -allow_congestion
  global_route -end_incremental
}

# With a tenth of M6 held back, layer assignment puts up to 19 routes a
# routing cell on M6 along the partitions' pin edges, where the other
# horizontal layers are full, and the route ends with congestion on M6
# alone. Estimation then found no routes (EST-0005 in make-final-3). Where
# that still happens, the level is routed again in full before the
# parasitics are estimated.
rename estimate_parasitics estimate_parasitics_stage
proc estimate_parasitics {args} {
  if {[catch {estimate_parasitics_stage {*}$args} message]} {
    if {"-global_routing" ni $args || ![string match *EST-0005* $message]} {
      error $message
    }
    puts "global route: no routes after the incremental route, routing the level again"
    global_route -congestion_iterations 30
    estimate_parasitics_stage {*}$args
  }
}

source flow/scripts/global_route.tcl
