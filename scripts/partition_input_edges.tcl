# ==============================================================================
# partition_input_edges.tcl  edges that the top delivers at partition inputs
# ==============================================================================
# Usage (one corner a session):
#   ORFS_VARS=... BLOCK_VIEWS=build/mee_partition/abstract CORNERS=slow \
#   INPUT=build/nutria_mee/6_final.odb SPEF=build/nutria_mee/6_final_slow.spef \
#   OUTPUT=edges_slow.txt openroad -exit scripts/partition_input_edges.tcl
#
# Writes one line a partition input: the port, the worst transition in ps at
# that port over the eight partition instances, and the instance that gives
# it (record top_pass_13, section 5). It fails where a pin has no
# transition or the level does not hold eight partitions.

source flow/scripts/read_libraries.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set worst [dict create]
set instances 0
foreach inst [get_cells -filter "ref_name == mee_partition"] {
  incr instances
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "partition_input_edges: no transition at [get_full_name $pin] ($slew)"
    }
    if {![dict exists $worst $port] || $slew > [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $slew [get_full_name $inst]]
    }
  }
}
if {$instances != 8 || [dict size $worst] == 0} {
  error "partition_input_edges: $instances partition instances, [dict size $worst] inputs"
}
set file [open $::env(OUTPUT) w]
dict for {port item} [lsort -stride 2 -index 0 $worst] {
  lassign $item slew inst
  puts $file [format "%s %.1f %s" $port $slew $inst]
}
close $file
puts "partition_input_edges: [dict size $worst] inputs of $instances instances written to $::env(OUTPUT)"
