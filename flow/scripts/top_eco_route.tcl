# ==============================================================================
# top_eco_route.tcl  ECO stage with the top's global-route settings
# ==============================================================================
# The shared stage routes the level again after repair, and its global route
# held back a quarter of M6 and M7 as the platform sets it, where the top's
# global route stage holds back a tenth. With a quarter the tree's nets
# between buffers take longer ways and the tree's west half came about 60 ps
# late (top-cts-20). Every full route here therefore takes the top's layer
# adjustment, and keeps its routes where congestion remains, as in the
# global route stage.

rename global_route global_route_stage
proc global_route {args} {
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    source flow/scripts/top_layer_adjustment.tcl
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
  }
  global_route_stage {*}$args
}

source flow/scripts/eco.tcl
