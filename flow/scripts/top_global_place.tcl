# ==============================================================================
# top_global_place.tcl  the top's global placement, port registers released
# ==============================================================================
# The top runs the global placement stage of both levels. Its floorplan fixes
# the port registers beside their pins for the global placer alone, and they
# are free again for repair and detailed placement.

rename global_placement global_placement_stage
proc global_placement {args} {
  global_placement_stage {*}$args
  set block [ord::get_db_block]
  set names [odb::dbStringProperty_find $block port_registers]
  if {$names eq "NULL"} {
    error "the floorplan named no port registers"
  }
  foreach name [$names getValue] {
    [$block findInst $name] setPlacementStatus PLACED
  }
  puts "port registers: [llength [$names getValue]] released after global placement"
}

source flow/scripts/global_place.tcl
