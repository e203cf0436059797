# ==============================================================================
# top_floorplan.tcl  top outline, partitions, keep-out, pins and grid
# ==============================================================================

source flow/scripts/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design nutria_mee
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
source flow/scripts/scan_swap.tcl

# Clock gates come out of synthesis with their test enable tied low. They
# take scan_en instead, so that every gated flop shifts. A tie cell left
# without loads goes too.
set scan_enable [$block findNet scan_en]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net     [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
puts "clock gates: $gates take scan_en as test enable"

# Synthesis buffers go, so that repair after placement builds the fanout trees
# from the real distances.
remove_buffers

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Four columns of two partitions with 10 um channels, an 80 um spine between
# the rows, and strips of about 8 um along the north and south edges for the
# port buffers. The step of 0.432 um is common to the sites and the M5
# tracks, so every partition lands on both. The spine leaves about 20 um
# above and below the monitor keep-out. With 10 um, the spine's horizontal
# layers overflowed beside the keep-out and along the partitions' pin edges
# (top-global-route-1).
set partition_master [$db findMaster mee_partition]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set channel     10.0
set spine       80.0
set margin      2.16
set edge_x      9.072
set edge_y      10.8
set grid_x      0.432
set grid_y      2.16

set column_pitch [expr {round(($partition_width + $channel) / $grid_x) * $grid_x}]
set upper_y      [expr {round(($edge_y + $partition_height + $spine) / $grid_y) * $grid_y}]
set die_width    [expr {2 * $edge_x + 3 * $column_pitch + $partition_width}]
set die_width    [expr {ceil($die_width / $grid_x) * $grid_x}]
set die_height   [expr {ceil(($upper_y + $partition_height + $edge_y) / $grid_y) * $grid_y}]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      asap7sc7p5t
source $::env(MAKE_TRACKS)

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Partition i+4 stands above partition i. The upper row is mirrored about the
# x axis, so both rows turn their pin edge to the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$edge_x + $column * $column_pitch}]
  place_macro -macro_name u_partition_$column -location [list $x $edge_y] -orientation R0
  place_macro -macro_name u_partition_[expr {$column + 4}] -location [list $x $upper_y] -orientation MX
}

# ------------------------------------------------------------------------------
# Monitor keep-out
# ------------------------------------------------------------------------------
# The 30 um monitor and its 5 um halo sit at 35% of the width and half the
# height, inside the spine over column 1. No cell may be placed there and no
# wire may use M1 to M5.
# Its edges go outward to the 0.432 um step, which the M1 to M5 pitches
# divide. At 35% of the width the west edge fell at 120.3136 um, off the
# manufacturing grid, and the two M2 spacing markers of make-final-3 and the
# one of make-signoff-1 all lie on that edge (x = 120.306 um).
set keepout_x [expr {0.35 * $die_width}]
set keepout_y [expr {0.5 * $die_height}]
set keepout   [list [expr {floor(($keepout_x - 20) / $grid_x) * $grid_x}] \
                    [expr {floor(($keepout_y - 20) / $grid_x) * $grid_x}] \
                    [expr {ceil(($keepout_x + 20) / $grid_x) * $grid_x}] \
                    [expr {ceil(($keepout_y + 20) / $grid_x) * $grid_x}]]
# The placement blockage reaches one site row past the routing obstruction
# on every side. With one outline for both, cells stood against the
# obstruction and a pin's wire left an M2 spacing error at its west edge
# (make-signoff-1, net26581 at 120.306, 181.359 um).
set keepout_cells [list [expr {[lindex $keepout 0] - 0.54}] [expr {[lindex $keepout 1] - 0.54}] \
                        [expr {[lindex $keepout 2] + 0.54}] [expr {[lindex $keepout 3] + 0.54}]]
create_blockage -region $keepout_cells
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout {ord::microns_to_dbu $value}]
}

# ------------------------------------------------------------------------------
# Spare cell groups
# ------------------------------------------------------------------------------
# The top's flops lie in the spine, in the strips along the north and south
# edges beside the port pins, and in the channels. Spare groups stand every
# 25 um along three rows of the spine (through the middle of the strips
# below and above the keep-out, and along the spine's middle), along the
# middle of each edge strip, and down the middle of each channel and of the
# west and east edges.
set spine_low  [expr {$edge_y + $partition_height}]
set core_right [expr {$die_width - $margin}]
set core_top   [expr {$die_height - $margin}]
set strip      [expr {($upper_y - $spine_low - 40.0) / 2}]
set rows [list \
  [expr {($margin + $edge_y) / 2}] \
  [expr {$spine_low + $strip / 2}] [expr {($spine_low + $upper_y) / 2}] [expr {$upper_y - $strip / 2}] \
  [expr {($upper_y + $partition_height + $core_top) / 2}]]
set columns [expr {int(ceil(($core_right - $margin) / 25.0))}]
set spare_points {}
for {set row 0} {$row < [llength $rows]} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend spare_points [list $column $row \
      [expr {$margin + ($column + 0.5) * ($core_right - $margin) / $columns}] [lindex $rows $row]]
  }
}
set channel_x [list [expr {($margin + $edge_x) / 2}]]
for {set column 0} {$column < 3} {incr column} {
  lappend channel_x [expr {$edge_x + $column * $column_pitch + $partition_width + $channel / 2}]
}
lappend channel_x [expr {($edge_x + 3 * $column_pitch + $partition_width + $core_right) / 2}]
set steps [expr {int(ceil($partition_height / 25.0))}]
set row [llength $rows]
foreach bottom [list $edge_y $upper_y] {
  for {set step 0} {$step < $steps} {incr step} {
    set y [expr {$bottom + ($step + 0.5) * $partition_height / $steps}]
    for {set column 0} {$column < [llength $channel_x]} {incr column} {
      lappend spare_points [list [expr {$columns + $column}] $row [lindex $channel_x $column] $y]
    }
    incr row
  }
}
odb::dbStringProperty_create $block spare_points $spare_points

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Data bits 128i to 128i+127 of the fabric and memory buses cross column i on
# M5, fabric from the north edge and memory from the south edge. The other
# fabric, memory and tag fetch pins are on M7 over the middle of the same
# edges. Ring, clock, reset and scan pins are on M4 at the west end of the
# spine.
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}

proc bus_bits {buses patterns {first 0} {last 100000}} {
  set names {}
  foreach pattern $patterns {
    foreach bus [lsort [dict keys $buses $pattern]] {
      foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
        if {[lindex $bit 0] >= $first && [lindex $bit 0] <= $last} {
          lappend names [lindex $bit 1]
        }
      }
    }
  }
  return $names
}

# Pins spread evenly along one edge between two positions, on that layer's
# tracks.
proc place_pin_row {names edge layer low high} {
  set pitch [expr {$layer eq "M7" ? 0.064 : 0.048}]
  set size  [expr {$layer eq "M7" ? {0.032 0.288} : ($layer eq "M4" ? {0.288 0.024} : {0.024 0.288})}]
  set step  [expr {max(2 * $pitch, floor(($high - $low) / [llength $names] / $pitch) * $pitch)}]
  set along [expr {round(($low + $step / 2) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      north { set location [list $along $::die_height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

for {set column 0} {$column < 4} {incr column} {
  set left  [expr {$edge_x + $column * $column_pitch}]
  set right [expr {$left + $partition_width}]
  set first [expr {128 * $column}]
  set last  [expr {$first + 127}]
  place_pin_row [bus_bits $buses {fab_req_data fab_rsp_data} $first $last] north M5 $left $right
  place_pin_row [bus_bits $buses {mc_req_data mc_rsp_data} $first $last] south M5 $left $right
}

set middle_left  [expr {$edge_x + $column_pitch}]
set middle_right [expr {$edge_x + 3 * $column_pitch - $channel}]
place_pin_row [lsearch -all -inline -not -regexp [bus_bits $buses fab_*] {_data\[}] north M7 $middle_left $middle_right
place_pin_row [concat [lsearch -all -inline -not -regexp [bus_bits $buses mc_*] {_data\[}] [bus_bits $buses tf_*]] \
  south M7 $middle_left $middle_right

set spine_bottom [expr {$edge_y + $partition_height + 2}]
set spine_top    [expr {$upper_y - 2}]
place_pin_row [concat [bus_bits $buses {ring_in_* ring_out_*}] [bus_bits $buses {clk rst_n ring_clk ring_rst_n}] \
  [bus_bits $buses {scan_en scan_in scan_out}]] west M4 $spine_bottom $spine_top

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# Rows through the keep-out are cut, so neither cells nor the M1 and M2 rails
# that follow the rows enter it.
lassign [lmap value $keepout_cells {ord::microns_to_dbu $value}] keep_left keep_bottom keep_right keep_top
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_bottom || [$box yMin] >= $keep_top
      || [$box xMax] <= $keep_left || [$box xMin] >= $keep_right} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set left   [$box xMin]
  set right  [$box xMax]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_left - $left) / $site_width}]
  set east_start [expr {$left + int(ceil(double($keep_right - $left) / $site_width)) * $site_width}]
  set east_sites [expr {($right - $east_start) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
}
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    2.16 \
  -halo_width_y    2.16

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# A register that takes a fabric, memory or tag-fetch input straight from its
# pin, or drives such an output directly or through one inverter of its own,
# stands in the edge strip beside its pin. An output register may have other
# loads (the memory address registers feed the line compares). Placed freely, the memory request registers
# followed their multiplexers into the spine and drove the south pins across
# the partition row (make-signoff-1: -254.2 ps at mc_req_data). They are
# fixed for global placement only.
proc port_registers {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set sinks [$net getITerms]
    if {[llength $sinks] != 1} {
      return {}
    }
    set iterm [lindex $sinks 0]
    set inst  [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      return [list $inst]
    }
    return {}
  }
  set chain {}
  while {[llength $chain] < 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ([llength $chain] > 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] != 2)} {
      return {}
    }
    lappend chain $driver
    if {[[$driver getMaster] isSequential]} {
      return $chain
    }
    if {![string match INV* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Rows of each strip, nearest the die edge first, leaving the outermost four
# rows to the port buffers
set strip_rows [dict create south {} north {}]
set north_floor [expr {$upper_y + $partition_height}]
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if {$y < $edge_y} {
    dict lappend strip_rows south [list $y $row]
  } elseif {$y >= $north_floor} {
    dict lappend strip_rows north [list $y $row]
  }
}
dict set strip_rows south [lrange [lsort -real -index 0 [dict get $strip_rows south]] 4 15]
dict set strip_rows north [lrange [lsort -real -decreasing -index 0 [dict get $strip_rows north]] 4 15]

# Sites taken in a row by fixed cells (taps and end caps), as {left right}
proc row_blocked {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  return [lsort -integer -index 0 $taken]
}

set registers [dict create south {} north {}]
set placed_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(fab|mc|tf)_} $name prefix]} {
    continue
  }
  set chain [port_registers $bterm]
  if {$chain eq ""} {
    continue
  }
  set edge [expr {$prefix eq "fab_" ? "north" : "south"}]
  set pin_x [[$bterm getBBox] xCenter]
  dict lappend registers $edge [list $pin_x $chain]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {edge entries} $registers {
  set rows [dict get $strip_rows $edge]
  set row_count [llength $rows]
  set cursors {}
  set blocked {}
  foreach entry $rows {
    set row [lindex $entry 1]
    lappend cursors [[$row getBBox] xMin]
    lappend blocked [row_blocked $row]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry pin_x chain
    foreach inst $chain {
      set slot   [expr {$index % $row_count}]
      set row    [lindex $rows $slot 1]
      set origin [[$row getBBox] xMin]
      set width  [[$inst getMaster] getWidth]
      set x [expr {max([lindex $cursors $slot], $pin_x - $width / 2)}]
      set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
      foreach span [lindex $blocked $slot] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set x [expr {$origin + (([lindex $span 1] - $origin + $site_width - 1) / $site_width) * $site_width}]
        }
      }
      if {$x + $width > [[$row getBBox] xMax]} {
        error "port registers overflow the $edge strip at [$inst getName]"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lset cursors $slot [expr {$x + $width}]
      lappend placed_registers [$inst getName]
      incr index
    }
  }
  puts "port registers: [llength $entries] pins of the $edge edge, $index cells in $row_count rows"
}
odb::dbStringProperty_create $block port_registers $placed_registers

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The top's rows take M1 and M2 rails and M5 straps, as in the partitions.
# M6 and M7 straps cover the whole die, and M6 joins each partition's M5
# straps, which are its supply pins. The top's own M5 straps stop at the
# keep-out's routing blockage, and its rows are cut there, so no supply metal
# below M6 enters it.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins {M7}
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Static drop analysis draws a partition's current from its supply pins
# along their middle row, about 3 mA on each of its 16 VDD straps at TT. Two
# wide M6 pairs cross both partition rows there, so that current reaches the
# top's grid without running along the 0.12 um M5 straps. Each strap stays
# within the 0.64 um maximum width of M6 (M6.W.2), which one pair of 0.864 um
# broke (make-final-3), and the two pairs carry 1.152 um a net. They sit in
# the gap between the two regular pairs nearest each row's middle, because
# pdngen drops a strap that would touch one of the other net.
foreach row_bottom [list $edge_y $upper_y] {
  set center [expr {$row_bottom + $partition_height / 2 - $margin}]
  set gap_middle [expr {3.549 + 5.4 * round(($center - 3.549) / 5.4)}]
  add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 1.344 -number_of_straps 2 \
    -offset [format %.3f [expr {$gap_middle - 1.296}]]
}
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name partition -macro -cells mee_partition -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
write_db $::env(OUTPUT)
