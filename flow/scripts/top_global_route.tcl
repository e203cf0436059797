# ==============================================================================
# top_global_route.tcl  the top's global route: the level's stage without
#                       setup repair
# ==============================================================================
# The top runs the global route stage of both levels with one difference:
# setup repair is left out, as after its tree (see top_clock_tree.tcl). One
# repair iteration re-times the whole top, over 15 s each, and its misses
# come from the RTL's structure. Electrical and hold repair run as they are.

rename repair_timing repair_timing_stage
proc repair_timing {args} {
  if {"-setup" in $args} {
    puts "top: setup repair left out"
    return
  }
  repair_timing_stage {*}$args
}

source flow/scripts/global_route.tcl
