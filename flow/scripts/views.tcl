# ==============================================================================
# views.tcl  the top's LEF and one corner's timing view
# ==============================================================================
# Run once for each corner, with only that corner loaded, so the fast view
# does not take the slow clock-to-output.

source flow/scripts/read_libraries.tcl
read_db $::env(INPUT)

set block  [ord::get_db_block]
set cell   [$block getName]
set corner $::env(CORNERS)

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc that
# starts there, the clock pins' too, and the top's SDC sets one on every
# input. The view is therefore written from a copy of the mode's SDC
# without its set_driving_cell lines, and the chip adds its own drivers.
set file [open $::env(MODE_SDC)]
set text [read $file]
close $file
set drivers [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $text {} text]
set sdc     $::env(OUTPUT)/[file rootname [file tail $::env(MODE_SDC)]]_view.sdc
set file    [open $sdc w]
puts -nonewline $file $text
close $file
puts "views: $drivers set_driving_cell lines left out of $sdc"

set ::timing_view      1
set ::clock_tree_built 1
read_sdc $sdc

# The functional SDC holds scan_en low. The view keeps the scan arcs, since
# the chip times its shift mode with the same view.
unset_case_analysis [get_ports scan_en]

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(OUTPUT)/${cell}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer that holds a shape is obstructed over the whole outline, as
# in the partition's view, except where the block keeps an area free for
# the chip: the monitor keep-out's routing obstructions on M1 to M5, and its
# placement blockage on the layers that only cells draw (wells, implants
# and threshold layers). Those layers get the outline less those areas.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)/$cell.lef

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]

  set free [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend free [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set placement_free {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend placement_free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Rectangles of a list less one box, in database units
  proc subtract {rectangles box} {
    lassign $box left bottom right top
    set result {}
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$right <= $x0 || $left >= $x1 || $top <= $y0 || $bottom >= $y1} {
        lappend result $rectangle
        continue
      }
      if {$bottom > $y0} { lappend result [list $x0 $y0 $x1 $bottom] }
      if {$top < $y1}    { lappend result [list $x0 $top $x1 $y1] }
      set low  [expr {max($y0, $bottom)}]
      set high [expr {min($y1, $top)}]
      if {$left > $x0}   { lappend result [list $x0 $low $left $high] }
      if {$right < $x1}  { lappend result [list $right $low $x1 $high] }
    }
    return $result
  }

  set file [open $::env(OUTPUT)/$cell.lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end   [string first "\n  END\nEND $cell" $text]
  if {$start < 0 || $end < $start} {
    error "no obstruction section in $::env(OUTPUT)/$cell.lef"
  }

  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set section "\n  OBS\n"
  set layers  0
  set holes   0
  foreach {line name} [regexp -all -inline -line {^[ \t]*LAYER[ \t]+(\S+)[ \t]*;} [string range $text $start $end]] {
    set layer [[ord::get_db_tech] findLayer $name]
    set rectangles [list $outline]
    if {[dict exists $free $name]} {
      set areas [dict get $free $name]
    } elseif {$layer ne "NULL" && [$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} {
      set areas $placement_free
    } else {
      set areas {}
    }
    foreach area $areas {
      set rectangles [subtract $rectangles $area]
      incr holes
    }
    append section "    LAYER $name ;\n"
    foreach rectangle $rectangles {
      append section [format "     RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rectangle {expr {double($value) / $dbu}}]]
    }
    incr layers
  }
  if {$layers == 0} {
    error "no obstructed layer in $::env(OUTPUT)/$cell.lef"
  }

  set file [open $::env(OUTPUT)/$cell.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]][string trimright $section \n][string range $text $end end]"
  close $file
  puts "views: $layers layers obstructed over the outline, $holes keep-out areas left free"
}
