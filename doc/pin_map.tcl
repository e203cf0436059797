# ==============================================================================
# pin_map.tcl  generates the pin table of the integration notes
# ==============================================================================
# openroad -no_init -exit doc/pin_map.tcl, with env(INPUT) naming the top's
# final database. The table is printed between two marker lines, to be
# pasted into section 2 of the integration notes.

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

# Edge, layer and position along the edge of every signal pin
set pins {}
set supplies [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supplies [list $name $layer] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        continue
      }
      if {[$box yMax] == [$die yMax]} {
        lappend pins [list north $x $layer $name]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend pins [list south $x $layer $name]
      } elseif {[$box xMin] == [$die xMin]} {
        lappend pins [list west $y $layer $name]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend pins [list east $y $layer $name]
      } else {
        error "pin $name at ($x, $y) lies on no edge"
      }
    }
  }
}

# Runs of one bus with consecutive bits, in order along each edge and layer
set rows {}
foreach edge {north south west east} {
  set on_edge [lsearch -all -inline -index 0 $pins $edge]
  foreach layer [lsort -unique [lmap pin $on_edge {lindex $pin 2}]] {
    set run {}
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 2 $on_edge $layer]] {
      lassign $pin side along layer name
      if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
        set bit {}
      }
      if {[llength $run]} {
        lassign $run run_bus first last start end count
        if {$bus eq $run_bus && $bit ne {} && $last ne {} && abs($bit - $last) == 1} {
          set run [list $bus $first $bit $start $along [incr count]]
          continue
        }
        lappend rows [list $edge $layer {*}$run]
      }
      set run [list $bus $bit $bit $along $along 1]
    }
    if {[llength $run]} {
      lappend rows [list $edge $layer {*}$run]
    }
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set table {}
foreach row $rows {
  lassign $row edge layer bus first last start end count
  if {$first eq {}} {
    set label "``$bus``"
  } elseif {$first == $last} {
    set label "``$bus\[$first\]``"
  } else {
    set label "``$bus\[$first:$last\]``"
  }
  lappend table [list $label $edge $layer [microns $start] [microns $end] $count]
}
dict for {key boxes} $supplies {
  lassign $key name layer
  set left  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
  lappend table [list "``$name`` straps" area $layer [microns $left] [microns $right] [llength $boxes]]
}

set heading {Ports Edge Layer From To Pins}
set widths {}
foreach column {0 1 2 3 4 5} {
  set width [string length [lindex $heading $column]]
  foreach line $table {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {widths values} {
  set cells {}
  foreach width $widths value $values {
    lappend cells [format "%-${width}s" $value]
  }
  return [string trimright [join $cells "  "]]
}

puts "pin_map: table begins"
puts $rule
puts [table_line $widths $heading]
puts $rule
foreach line $table {
  puts [table_line $widths $line]
}
puts $rule
puts "pin_map: table ends, [llength $pins] signal pins"
