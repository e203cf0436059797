# ==============================================================================
# top_clock_tree.tcl  top clock trees, partition clock pins, repair
# ==============================================================================

source flow/scripts/read_libraries.tcl
source flow/scripts/summary.tcl
read_db $::env(INPUT)

set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
read_sdc $::env(MODE_SDC)
source $::env(SET_RC_TCL)
file delete -force $::env(REPORTS)
file mkdir $::env(REPORTS)

# The platform estimates clock wires at 51 ohm/um. The trunks run on M5 and
# above, and M5 has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]

# Mean insertion delay inside the partition at the slow corner, in ps, as its
# views were written
set file [open $::env(PARTITION_INSERTION)]
set partition_insertion [string trim [read $file]]
close $file
if {![string is double -strict $partition_insertion]} {
  error "no partition insertion delay in $::env(PARTITION_INSERTION)"
}

# ------------------------------------------------------------------------------
# Clock gates at the leaves
# ------------------------------------------------------------------------------
# Synthesis gives each enable one clock gate, some with 512 flops across the
# spine. Such a gate sits above a deep subtree of its own, sees the clock
# 250 to 430 ps before the registers that drive its enable, and the tree
# builder balances its branch against the free ones only coarsely (274 ps of
# spread in top-cts-2). Here every gate is copied until each copy drives at
# most CLOCK_GATE_SINKS flops within CLOCK_GATE_SPAN um, and stands at their
# centre. The copies are then leaves of the register tree like the flops, and
# drive their flops without a tree of their own: the enable registers and
# the gates see the clock at about the same time, and the gated flops follow
# by one gate's delay.
set max_sinks [expr {[info exists ::env(CLOCK_GATE_SINKS)] ? $::env(CLOCK_GATE_SINKS) : 24}]
set max_span  [ord::microns_to_dbu [expr {[info exists ::env(CLOCK_GATE_SPAN)] ? $::env(CLOCK_GATE_SPAN) : 16.0}]]

# Splits a list of sink pins, each given as {iterm x y}, at the median of the
# longer side of their bounding box until every group is small enough.
proc split_sinks {sinks max_sinks max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $width <= $max_span && $height <= $max_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

# The copy's drive follows its load: a flop's clock pin takes 0.46 fF. ICGx2
# with 7 to 12 flops reached 67.6 ps of clock slew at TT in make-final-3, and
# ICGx3 with up to 24 flops 53.3 ps.
proc gate_master {sinks} {
  set name [expr {[llength $sinks] > 6 ? "ICGx3_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]
  return [[ord::get_db] findMaster $name]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_copies 0
set gated_nets {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set copy 0
  foreach group [split_sinks $sinks $max_sinks $max_span] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$copy == 0} {
      $gate swapMaster [gate_master $group]
      set net $gated_net
      set clone $gate
    } else {
      set name "[$gate getName]_copy_$copy"
      set clone [odb::dbInst_create $block [gate_master $group] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend gated_nets [$net getName]
    incr copy
  }
}
detailed_placement
puts "clock gates: [llength $gates] gates, $gate_copies copies added, [llength $gated_nets] gated nets"

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
# The partitions' clock pins leave the clock net, so that the tree builder
# does not put them on a macro tree of their own. They get a tree of their
# own below, timed against the partitions' insertion delay.
set clock_net [$block findNet clk]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "[$inst getName]/clk is not on clk"
    }
    $pin disconnect
    lappend partition_pins $pin
  }
}
if {[llength $partition_pins] != 8} {
  error "found [llength $partition_pins] partition clock pins, not 8"
}

# ------------------------------------------------------------------------------
# Tree plan
# ------------------------------------------------------------------------------
# One tree from the clock pin serves every register and the eight partition
# pins. A trunk runs along the spine below the monitor keep-out, an H of
# buffers from the west end to a low tap in every column, and each low tap
# drives a high tap above the keep-out. A tap feeds its partition's clock pin
# and the heads of its regions: the strip beyond the partition, reached over
# it on M6 and M7, and its half of the spine. The tree builder grows each
# region from its head. One trunk for both rows keeps the clock paths of
# most register pairs common up to a column tap or the H, which the 5% of
# OCV otherwise charges on both sides (two trunks parted at the root left
# 4.4 ps of reconvergence credit on a path of 620 ps, top-cts-12).
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_buffer {name net_in net_out x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

set core [$block getCoreArea]
set lower_top    0
set upper_bottom [$core yMax]
set lower_bottom [$core yMax]
set upper_top    0
foreach pin $partition_pins {
  set box [[$pin getInst] getBBox]
  if {[$box yMin] < [$core yMax] / 2} {
    set lower_top    [expr {max($lower_top, [$box yMax])}]
    set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    set upper_top    [expr {max($upper_top, [$box yMax])}]
  }
}
set lower_top    [ord::dbu_to_microns $lower_top]
set lower_bottom [ord::dbu_to_microns $lower_bottom]
set upper_bottom [ord::dbu_to_microns $upper_bottom]
set upper_top    [ord::dbu_to_microns $upper_top]
set spine_middle [expr {($lower_top + $upper_bottom) / 2}]

# The keep-out is the routing obstruction on M1.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
if {$keepout eq ""} {
  error "no keep-out obstruction on M1"
}
lassign $keepout keep_left keep_bottom keep_right keep_top

set trunk_low  [expr {$lower_top + 5.4}]
set trunk_high [expr {$upper_bottom - 5.4}]
if {$trunk_low > $keep_bottom - 2.0 || $trunk_high < $keep_top + 2.0} {
  error "the trunks at $trunk_low and $trunk_high um do not clear the keep-out"
}

# Column centres from the partitions' clock pins. A column whose centre lies
# over the keep-out takes its branches past the keep-out's east edge.
set column_pins {}
foreach pin $partition_pins {
  set box [$pin getBBox]
  dict lappend column_pins [expr {round([ord::dbu_to_microns [$box xCenter]] * 1000)}] $pin
}
if {[dict size $column_pins] != 4} {
  error "partition clock pins stand in [dict size $column_pins] columns, not 4"
}
set column_x {}
set branch_x {}
foreach key [lsort -integer [dict keys $column_pins]] {
  set x [expr {$key / 1000.0}]
  lappend column_x $x
  if {$x > $keep_left - 5.0 && $x < $keep_right + 5.0} {
    lappend branch_x [expr {$keep_right + 5.0}]
  } else {
    lappend branch_x $x
  }
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Every clock pin on clk joins the region of its column and zone, and
# channel registers join the strip or the spine half that lies nearer. Gate
# copies form regions apart from the registers, because the tree builder
# grows them as a tree of their own and their flops saw the clock 10 to 50 ps
# after the free ones of the same place. The balance below then evens out
# the two kinds as it does the places.
set zones {south spine_low spine_high north}
proc zone_of {y} {
  upvar lower_bottom lower_bottom lower_top lower_top upper_bottom upper_bottom upper_top upper_top \
    spine_middle spine_middle
  if {$y < ($lower_bottom + $lower_top) / 2} {
    return south
  } elseif {$y < $spine_middle} {
    return spine_low
  } elseif {$y < ($upper_bottom + $upper_top) / 2} {
    return spine_high
  }
  return north
}

set region_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set column 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $column_x $index]) < abs($x - [lindex $column_x $column])} {
      set column $index
    }
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  dict lappend region_sinks "[zone_of $y] $column $kind" [list $iterm $x $y]
}

set region_nets {}
set region_heads [dict create]
foreach zone $zones {
  for {set column 0} {$column < 4} {incr column} {
    foreach kind {registers gates} {
      if {![dict exists $region_sinks "$zone $column $kind"]} {
        continue
      }
      set sinks [dict get $region_sinks "$zone $column $kind"]
      set net [new_clock_net clock_${zone}_${column}_$kind]
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $sinks {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set head_x [expr {$sum_x / [llength $sinks]}]
      set head_y [expr {$sum_y / [llength $sinks]}]
      if {$head_x > $keep_left - 2.0 && $head_x < $keep_right + 2.0 && $head_y > $keep_bottom - 2.0 && $head_y < $keep_top + 2.0} {
        set head_x [lindex $branch_x $column]
      }
      dict set region_heads "$zone $column $kind" [list clock_head_${zone}_${column}_$kind $net $head_x $head_y [llength $sinks]]
      lappend region_nets [$net getName]
    }
  }
}
if {[llength [lsearch -all -inline [lmap term [$clock_net getITerms] {$term isInputSignal}] 1]] != 0} {
  error "clock pins left on clk after the regions took theirs"
}

# ------------------------------------------------------------------------------
# Trunks and column taps
# ------------------------------------------------------------------------------
set clock_pin_box [[$block findBTerm clk] getBBox]
set west_x [expr {[ord::dbu_to_microns [$core xMin]] + 3.0}]
set root_net [new_clock_net clock_root]
place_buffer clock_root_buffer $clock_net $root_net [expr {[ord::dbu_to_microns [$clock_pin_box xMax]] + 2.0}] \
  [ord::dbu_to_microns [$clock_pin_box yMin]]
set center_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]

# A trunk segment longer than 110 um gets repeaters at equal steps, since a
# BUFx12 across 194 um of wire took 60 ps and passed a slow edge on, while a
# repeater every 70 um made the trunk eight stages deep (top-cts-16: 330 ps
# to a low tap). Returns the net at the far end.
proc trunk_segment {name net_in x_from x_to y} {
  set steps [expr {int(ceil(abs($x_to - $x_from) / 110.0))}]
  for {set step 1} {$step < $steps} {incr step} {
    set net [new_clock_net ${name}_repeated_$step]
    place_buffer ${name}_repeater_$step $net_in $net [expr {$x_from + ($x_to - $x_from) * $step / $steps}] $y
    set net_in $net
  }
  return $net_in
}

set partition_leaves {}
set trunk [trunk_segment clock_trunk $root_net $west_x $center_x $trunk_low]
set center [new_clock_net clock_center]
place_buffer clock_center_buffer $trunk $center $center_x $trunk_low
foreach half {0 1} {
  set left    [lindex $column_x [expr {2 * $half}]]
  set right   [lindex $column_x [expr {2 * $half + 1}]]
  set half_x  [expr {($left + $right) / 2}]
  set half_in [trunk_segment clock_center_$half $center $center_x $half_x $trunk_low]
  set half_net [new_clock_net clock_half_$half]
  place_buffer clock_half_buffer_$half $half_in $half_net $half_x $trunk_low
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set taps [dict create]
    dict set taps low [new_clock_net clock_tap_low_$column]
    place_buffer clock_tap_buffer_low_$column $half_net [dict get $taps low] [lindex $branch_x $column] $trunk_low
    dict set taps high [new_clock_net clock_tap_high_$column]
    place_buffer clock_tap_buffer_high_$column [dict get $taps low] [dict get $taps high] [lindex $branch_x $column] $trunk_high
    foreach side {low high} zones_here {{south spine_low} {spine_high north}} {
      set tap [dict get $taps $side]
      foreach zone $zones_here {
        foreach kind {registers gates} {
          if {[dict exists $region_heads "$zone $column $kind"]} {
            lassign [dict get $region_heads "$zone $column $kind"] name net x y
            place_buffer $name $tap $net $x $y
          }
        }
      }
      foreach pin [dict get $column_pins [expr {round([lindex $column_x $column] * 1000)}]] {
        set pin_y [ord::dbu_to_microns [[$pin getBBox] yCenter]]
        if {($side eq "low") == ($pin_y < $spine_middle)} {
          $pin connect $tap
          lappend partition_leaves $pin
        }
      }
    }
  }
}
if {[llength $partition_leaves] != 8} {
  error "the column taps took [llength $partition_leaves] partition clock pins, not 8"
}
detailed_placement

# ------------------------------------------------------------------------------
# Region trees
# ------------------------------------------------------------------------------
# Leaf clusters span at most 20 um, so a spare group far from other flops
# gets a leaf of its own instead of a long wire (make-signoff-1: 135.2 ps of
# clock slew at TT on spare_7_0_flop_0/CLK).
clock_tree_synthesis \
  -clk_nets [concat $region_nets [[[$block findBTerm ring_clk] getNet] getName]] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 20 \
  -obstruction_aware

# ------------------------------------------------------------------------------
# Leaf placement
# ------------------------------------------------------------------------------
# In make-final-3, 47 of the tree builder's 271 leaves had flops more than
# 30 um from their buffer (clkbuf_4_15__f_clock_south_0_registers at x = 16
# um for 18 flops at x = 73 to 93 um), and a few leaves reach spare groups in
# the channels. That gave 98 clock pins over 60 ps of slew at TT. Each leaf
# buffer moves to the centre of its flops. A leaf whose flops spread over
# more than 30 um is split at the median, and each further part gets a new
# leaf buffer on the same parent net, so that its flops keep their depth.
set leaf_span  [ord::microns_to_dbu 30.0]
set leaf_moves 0
set leaf_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_*leaf* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
                [split_sinks $sinks 1000000 $leaf_span]]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      set buffer $driver
    } else {
      set name "[$driver getName]_split_$index"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      [$buffer findITerm A] connect $parent
      set split_net [new_clock_net clknet_leaf_split_[$driver getName]_$index]
      [$buffer findITerm Y] connect $split_net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $split_net
      }
      incr leaf_splits
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set x [expr {$x - [[$buffer getMaster] getWidth] / 2}]
    if {$index > 0 || abs($x - $buffer_x) + abs($y - $buffer_y) > [ord::microns_to_dbu 5.0]} {
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr leaf_moves
    }
    incr index
  }
}
puts "leaf placement: $leaf_moves leaf buffers placed at their flops, $leaf_splits leaves split"
detailed_placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Puts one small buffer ahead of an input pin, and returns the buffer's input
# pin. insert_buffer appends a number to the name that it is given.
proc delay_ahead {pin buffer_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
  insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $pin] \
    -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $buffer_name
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return "[[$term getInst] getName]/A"
    }
  }
  error "no buffer ahead of $pin after inserting $buffer_name"
}

# Mean latest rising arrival of clk at the register clock pins below a net's
# tree, in ps, at one corner
proc tree_arrival {net_name corner} {
  sta::worst_slack_cmd max
  set times {}
  set nets [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          set vertex [lindex [[sta::get_port_pin_error pin "[$inst getName]/[[$iterm getMTerm] getName]"] vertices] 0]
          set arrival [::clock_arrival::at_vertex $vertex rise 1]
          if {[dict exists $arrival clk $corner]} {
            lappend times [sta::time_sta_ui [dict get $arrival clk $corner]]
          }
        } else {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $times] == 0} {
    error "no register below $net_name"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc partition_pin_arrival {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set vertex [lindex [[sta::get_port_pin_error pin "[[$pin getInst] getName]/clk"] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise 1]
    lappend times [sta::time_sta_ui [dict get $arrival clk $corner]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc region_arrivals {region_heads} {
  set arrivals [dict create]
  dict for {key head} $region_heads {
    dict set arrivals $key [tree_arrival [[lindex $head 1] getName] slow]
  }
  return $arrivals
}

proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin "[[$pin getInst] getName]/clk"] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  return [sta::time_sta_ui [dict get $arrival clk $corner]]
}

# Each partition pin must lead the top's registers by the partition's own
# insertion. The pins take their small buffers first, aimed at the latest
# region, since a pin's chain also unloads its tap and moved the strips on
# the same taps by up to 35 ps (top-cts-14). A chain takes one buffer for
# each 35 ps it needs, rounded down, because the buffer that drives the pin
# gives more than the 21 ps of the others, and two more rounds add one where
# a pin is still over 15 ps early. Each early region then takes a chain of
# small buffers ahead of its head, about 17 ps each, for its distance to the
# latest region, and up to two more rounds add one where a region is still
# over 9 ps early. The target stays fixed, so a region that lands past it
# raises no other. Every round measures the legalized placement, and a last
# round adds one buffer to a pin still over 15 ps early.
proc pad_pins {pins target rounds} {
  set added 0
  foreach pin $pins {
    set offset [expr {$target - $::partition_insertion - [pin_arrival $pin slow]}]
    set count [expr {$rounds == 0 ? max(0, int($offset / 35.0)) : ($offset > 15.0 ? 1 : 0)}]
    for {set index 0} {$index < $count} {incr index} {
      delay_ahead "[[$pin getInst] getName]/clk" "clock_delay_[[$pin getInst] getName]_${rounds}_$index"
      incr added
    }
  }
  if {$added > 0} {
    refresh_parasitics
  }
  return $added
}

# Legalizes the buffers just added and estimates their nets again
proc refresh_parasitics {} {
  detailed_placement
  estimate_parasitics -placement
}

# Evens out the regions against a fixed target, in up to three rounds, and
# returns the number of buffers added. A region that lands past the target
# raises no other.
proc balance_regions {target} {
  set arrivals [region_arrivals $::region_heads]
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    puts [format "clock: balance round %d, regions from %.1f to %.1f ps against %.1f ps" $round \
      [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target]
    set added 0
    dict for {key arrival} $arrivals {
      set count [expr {$round == 0 ? int(round(($target - $arrival) / 17.0)) : ($target - $arrival > 9.0 ? 1 : 0)}]
      for {set index 0} {$index < $count} {incr index} {
        dict set ::heads $key [delay_ahead [dict get $::heads $key] "clock_delay_[join $key _]_${round}_$index"]
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    incr total $added
    refresh_parasitics
    set arrivals [region_arrivals $::region_heads]
  }
  set ::balance_rounds $round
  return $total
}

# Insertion of every region and of the partition pins at both corners
proc report_regions {path} {
  set file [open $path w]
  puts $file [format "%-16s %6s %10s %10s" region sinks slow_ps fast_ps]
  dict for {key head} $::region_heads {
    set net_name [[lindex $head 1] getName]
    puts $file [format "%-16s %6d %10.1f %10.1f" [join $key _] [lindex $head 4] \
      [tree_arrival $net_name slow] [tree_arrival $net_name fast]]
  }
  puts $file [format "%-16s %6d %10.1f %10.1f" partition_pins 8 \
    [partition_pin_arrival $::partition_leaves slow] [partition_pin_arrival $::partition_leaves fast]]
  close $file
}

set heads [dict create]
dict for {key head} $region_heads {
  dict set heads $key "[lindex $head 0]/A"
}
set arrivals [region_arrivals $region_heads]
set pin_buffers 0
for {set round 0} {$round < 3} {incr round} {
  incr pin_buffers [pad_pins $partition_leaves [tcl::mathfunc::max {*}[dict values $arrivals]] $round]
}
set arrivals [region_arrivals $region_heads]
set latest_pin [tcl::mathfunc::max {*}[lmap pin $partition_leaves {pin_arrival $pin slow}]]
set target [tcl::mathfunc::max {*}[dict values $arrivals] [expr {$latest_pin + $partition_insertion}]]
set balance_buffers [balance_regions $target]
incr pin_buffers [pad_pins $partition_leaves [mean_clock_arrival clk slow] 3]

set top_mean       [mean_clock_arrival clk slow]
set partition_mean [partition_pin_arrival $partition_leaves slow]
set offset [expr {$top_mean - $partition_insertion - $partition_mean}]
puts [format "clock: top registers %.1f ps, partition pins %.1f ps, offset %.1f ps, %d pin buffers" \
  $top_mean $partition_mean $offset $pin_buffers]
detailed_placement
report_regions $::env(REPORTS)/regions.txt

report_clock_latency -clocks clk -scenes slow -include_internal_latency > $::env(REPORTS)/latency_slow.txt
report_clock_latency -clocks clk -scenes fast -include_internal_latency > $::env(REPORTS)/latency_fast.txt
report_clock_skew -setup -scenes slow > $::env(REPORTS)/skew_slow.txt
report_clock_skew -hold -scenes fast > $::env(REPORTS)/skew_fast.txt
report_cts -out_file $::env(REPORTS)/cts.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Parasitics from a global route
# ------------------------------------------------------------------------------
# Global routing takes the tree's nets that cross the monitor keep-out around
# it, at up to three times their Steiner length (top-global-route-3:
# clknet_1_0_0_clk, 47.6 um between its pins and 154.5 um routed), and the
# registers of one port bus then saw the clock up to 90 ps apart. Repair
# therefore starts from the parasitics of a global route of the whole level,
# and only the nets that it changes are estimated from placement.
write_db [file rootname $::env(OUTPUT)]_tree.odb
source $::env(FASTROUTE_TCL)
source flow/scripts/top_layer_adjustment.tcl
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt
estimate_parasitics -global_routing
report_regions $::env(REPORTS)/regions_global_route.txt

# Guide lengths of the clock nets by layer, in um, apart for nets that reach
# registers (leaves) and nets between buffers. A guide's long side counts.
proc report_clock_layers {path} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set kind between_buffers
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set kind leaves
        break
      }
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set key "$kind [[$guide getLayer] getName]"
      set length [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
      dict set lengths $key [expr {([dict exists $lengths $key] ? [dict get $lengths $key] : 0.0) + $length}]
    }
  }
  set file [open $path w]
  puts $file [format "%-16s %-6s %12s" nets layer guide_um]
  foreach key [lsort [dict keys $lengths]] {
    puts $file [format "%-16s %-6s %12.1f" {*}$key [dict get $lengths $key]]
  }
  close $file
}
report_clock_layers $::env(REPORTS)/clock_layers.txt

# Clock nets between buffers take M5 to M7 (the level's lowest clock
# layer), as the estimate assumes. With a tenth of M6 and M7 held back, the
# regions lay within 48 ps at SS and 26 ps at FF on this route (top-cts-19).
# With a quarter, the west half's regions came about 60 ps later than the
# east half's at SS and 50 ps at FF (top-cts-20), as in make-signoff-2.
# Buffers that even out SS would widen the spread at FF, so the regions are
# only measured.
estimate_parasitics -global_routing -spef_file $::env(REPORTS)/global_route.spef
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded > $::env(REPORTS)/hold_fast_global_route.txt
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORTS)/global_route_$corner.spef
}
file delete {*}[glob $::env(REPORTS)/global_route_*.spef]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The SDC was read again with the tree built, so port budgets count from the
# registers' mean arrival. Electrical repair leaves a net under case analysis
# alone, and one buffer drives every SE pin after placement, so scan_en is
# free for electrical and hold repair.
# Electrical repair runs without a slew margin. With 40% of margin it found
# 2,089 nets over on the placement of top-place-8 and strung their loads on
# chains of up to 11 buffers, undoing the trees that timing repair had built
# at placement. The gate copies share their enable nets, which need it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# Setup repair follows the tree. It was left out while the misses came from
# the RTL's structure (after the tree on top-place-8: 1,727 endpoints down
# to -260.7 ps, 100 iterations not ended after 26 minutes). After the tree of
# top-cts-6 (RTL of 00a6d42), 635 endpoints missed by up to 92.0 ps, mostly
# on wires that electrical repair had buffered with BUFx2 and on gates with
# fanouts of 16 to 50. In a trial on that database, one thread took it to
# -23.6 ps in 230 iterations and 13 minutes, the rest being output ports
# whose registers stand in the spine.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
# Ring paths carry 150 ps of hold uncertainty, so thousands of them need
# delay. The hold-buffer cells (HB*), which the platform bars with the other
# *xp* cells, give it in fewer cells, and the buffer allowance is raised.
# The margin is that of global route, where each buffer costs a reroute. At
# 10 ps here, global route still found 2,725 endpoints below its 15 ps and
# inserted 2,851 buffers, and its stage took 61 minutes (top-global-route-4).
# In make-signoff-2, hold repair without a setup margin put two HB4xp67
# cells (258 ps at SS) on the output net of u_dispatch.key_valid[0], which
# also feeds setup paths, and setup went from -57.7 to -213.4 ps at 553
# endpoints. A hold buffer now has to leave 20 ps of setup on its path.
unset_dont_use [get_lib_cells */HB*]
unset_case_analysis [get_ports scan_en]
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS)/check_placement.txt

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS)/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded > $::env(REPORTS)/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/electrical.txt
report_clock_skew -setup -scenes slow >> $::env(REPORTS)/skew_slow.txt

# Hold buffers on the worst setup paths: each cell that hold repair added,
# with the worst setup slack through its output.
set file [open $::env(REPORTS)/hold_buffers.txt w]
set hold_buffers 0
set hold_buffers_failing 0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} {
    continue
  }
  incr hold_buffers
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack < 0} {
        incr hold_buffers_failing
        puts $file [format "%-32s %-14s %8.1f" [$inst getName] [[$inst getMaster] getName] $slack]
      }
    }
  }
}
puts $file "hold buffers $hold_buffers, on failing setup paths $hold_buffers_failing"
close $file
report_clock_skew -hold -scenes fast >> $::env(REPORTS)/skew_fast.txt

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]]} {
    incr clock_buffers
  }
}
write_summary $::env(REPORTS)/summary.txt [list clock_buffers $clock_buffers \
  partition_offset_ps [format %.1f $offset] partition_pin_buffers $pin_buffers \
  balance_rounds $balance_rounds balance_buffers $balance_buffers \
  hold_buffers $hold_buffers hold_buffers_on_failing_setup $hold_buffers_failing]

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
write_db $::env(OUTPUT)
