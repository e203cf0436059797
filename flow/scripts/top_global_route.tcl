# ==============================================================================
# top_global_route.tcl  the top's global route: the level's stage without
#                       setup repair
# ==============================================================================
# The top runs the global route stage of both levels with two differences.
# Setup repair is left out: it runs after the tree (top_clock_tree.tcl),
# where a trial took 13 minutes on one thread, and here each of its moves
# also reroutes globally. Electrical and hold repair run as they are.
# And the routes are kept when overflow remains after the congestion
# iterations: the spine's horizontal layers beside the partitions' pin edges
# are full (top-global-route-1 ran 67 iterations in 101 minutes without
# converging), and the detailed router and sign-off then show what is left.

rename repair_timing repair_timing_stage
proc repair_timing {args} {
  if {"-setup" in $args} {
    puts "top: setup repair left out"
    return
  }
  repair_timing_stage {*}$args
}

rename global_route global_route_stage
proc global_route {args} {
  if {"-start_incremental" ni $args} {
    lappend args -allow_congestion
  }
  global_route_stage {*}$args
}

source flow/scripts/global_route.tcl
