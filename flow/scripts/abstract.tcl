# ==============================================================================
# abstract.tcl  partition LEF and one corner's timing view
# ==============================================================================
# Run once for each corner, with only that corner loaded, so the fast view
# does not take the slow clock-to-output.

source flow/scripts/read_libraries.tcl
read_db $::env(INPUT)

# A routed partition comes with its extracted parasitics in env(SPEF). Its
# view then carries the clock tree's insertion delay.
set routed [info exists ::env(SPEF)]
set ::timing_view 1
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)

# The functional SDC holds scan_en low. The view keeps the scan arcs, since
# the top times its shift mode with the same view.
unset_case_analysis [get_ports scan_en]

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
write_timing_model -library_name mee_partition_$corner -cell_name mee_partition \
  $::env(OUTPUT)/mee_partition_$corner.lib

# The top balances its tree against the mean clock arrival at the
# partition's registers, counted from the clock pin, in ps.
if {$routed} {
  set file [open $::env(OUTPUT)/mee_partition_$corner.insertion w]
  puts $file [format %.1f [mean_clock_arrival clk]]
  close $file
}

# Every layer that holds a shape is obstructed over the whole block. A
# placed block has no signal wires yet, so its LEF must still keep the top's
# router off M1 to M5 by obstructions added for this view only.
if {$corner eq "slow"} {
  if {!$routed} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    foreach name {M1 M2 M3 M4 M5} {
      set layer [[ord::get_db_tech] findLayer $name]
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)/mee_partition.lef

  # The bloat covers the bounding box of each layer's shapes, which left
  # strips of up to 2.1 um open along the west, east and south edges of the
  # routed partition (0.229 to 86.099 by 1.957 to 130.14 um of an 88.182 by
  # 130.14 um outline), while sign-off derives obstructions over the whole
  # outline from the layout (top-signoff-1, macros). Every obstruction of the
  # view therefore covers the outline.
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set die   [[ord::get_db_block] getDieArea]
  set box   [format "RECT %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
               [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
               [expr {double([$die yMax]) / $dbu}]]
  set file  [open $::env(OUTPUT)/mee_partition.lef]
  set text  [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end   [string first "\n  END\nEND mee_partition" $text]
  if {$start < 0 || $end < $start} {
    error "no obstruction section in $::env(OUTPUT)/mee_partition.lef"
  }
  set obstructions [string range $text $start $end]
  set count [regsub -all {RECT[^;]*;} $obstructions $box obstructions]
  if {$count == 0} {
    error "no obstruction in $::env(OUTPUT)/mee_partition.lef"
  }
  set file [open $::env(OUTPUT)/mee_partition.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text [expr {$end + 1}] end]"
  close $file
  puts "abstract: $count obstructions cover the outline, $box"
}
