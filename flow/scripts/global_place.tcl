# ==============================================================================
# global_place.tcl  global placement, spare cells and scan chains
# ==============================================================================

source flow/scripts/read_libraries.tcl
read_db $::env(INPUT)

# Scan flops may be resized from here on. Only synthesis must not use them.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
read_sdc $::env(MODE_SDC)
source $::env(SET_RC_TCL)

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The placer's own repair is not kept, because it strings the loads of
# scan_en along a single chain of buffers. Each level names its target
# density (env TARGET_DENSITY). ORFS sets PLACE_DENSITY itself.
set density $::env(TARGET_DENSITY)
if {![string is double -strict $density] || $density <= 0.0 || $density > 1.0} {
  error "TARGET_DENSITY must be a fraction, not $density"
}
global_placement -density $density -timing_driven -routability_driven -keep_resize_below_overflow 0

# The partial blockages at the macros' pin sides serve the global placer only.
# The detailed placer takes any blockage as hard and would reject the taps
# under them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Groups stand on a grid of at most 25 um, so every flop is within 18 um of
# the nearest group centre. A floorplan whose flops lie only in some regions
# names its group points in the block property spare_points instead. Each
# group holds a tie cell and the same number of NAND, NOR, AOI, XOR, AO22
# (the library has no multiplexer), inverter, buffer and scan flop cells,
# sized together to at least the spare fraction of the cell area. Gates are
# dont_touch with tied inputs. The flops stay free for the clock tree and
# join the chains below.
set spare_masters {
  nand NAND2x1_ASAP7_75t_R
  nor  NOR2x1_ASAP7_75t_R
  aoi  AOI21x1_ASAP7_75t_R
  xor  XOR2x1_ASAP7_75t_R
  mux  AO22x1_ASAP7_75t_R
  inv  INVx1_ASAP7_75t_R
  buf  BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
}
# The spares must stay above 3% of the final cell area, and the tree and
# repair add to it after this point, so each level sets its own start
# (env SPARE_FRACTION).
set spare_fraction $::env(SPARE_FRACTION)
if {![string is double -strict $spare_fraction] || $spare_fraction < 0.03} {
  error "SPARE_FRACTION must be a fraction of at least 0.03, not $spare_fraction"
}
set grid_pitch     25.0

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set set_area 0.0
dict for {kind name} $spare_masters {
  set set_area [expr {$set_area + [master_area [$db findMaster $name]]}]
}

set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
# Group points as {column row x y}: a grid over the core, or the points that
# the floorplan named in the block property spare_points.
set points {}
set property [odb::dbStringProperty_find $block spare_points]
if {$property ne "NULL"} {
  set points [$property getValue]
} else {
  set columns [expr {int(ceil(($core_x1 - $core_x0) / $grid_pitch))}]
  set rows    [expr {int(ceil(($core_y1 - $core_y0) / $grid_pitch))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend points [list $column $row \
        [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}] \
        [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]]
    }
  }
}
# The sets are spread evenly over the groups, some holding one more, so the
# total comes to the fraction rather than a whole number of sets a group.
set sets   [expr {max([llength $points], int(ceil($spare_fraction * $cell_area / $set_area)))}]
set copies [expr {$sets / [llength $points]}]
set extra  [expr {$sets % [llength $points]}]

# A grid point that falls on a macro, its halo or a hard blockage moves to the
# nearest side of it, so the group still serves the cells along that edge. A
# group is laid out eastwards from its point and is about 3 um long, hence the
# wider step to the west.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - 3}] [expr {[ord::dbu_to_microns [$box yMin]] - 3}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + 3}] [expr {[ord::dbu_to_microns [$box yMax]] + 3}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set clock_net   [$block findNet $::env(CORE_CLOCK)]
set scan_enable [$block findNet scan_en]
set spare_area  0.0
set group 0
foreach point $points {
  lassign $point column row x y
  set group_copies [expr {$copies + ($group + 1) * $extra / [llength $points] - $group * $extra / [llength $points]}]
  incr group
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list \
        [list [expr {$x - $left}]   [expr {$left - 5}] $y] \
        [list [expr {$right - $x}]  [expr {$right + 2}] $y] \
        [list [expr {$y - $bottom}] $x [expr {$bottom - 2}]] \
        [list [expr {$top - $y}]    $x [expr {$top + 2}]]]
      foreach move [lsort -real -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x > $core_x0 && $new_x < $core_x1 && $new_y > $core_y0 && $new_y < $core_y1} {
          set x $new_x
          set y $new_y
          break
        }
      }
    }
  }

  set prefix spare_${column}_${row}
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]

  for {set copy 0} {$copy < $group_copies} {incr copy} {
    dict for {kind name} $spare_masters {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_${copy}]
      set spare_area [expr {$spare_area + [master_area $master]}]
      lappend placed $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK     { $iterm connect $clock_net }
          SE      { $iterm connect $scan_enable }
          SI      { }
          default { $iterm connect $tie_net }
        }
      }
    }
  }

  set offset 0.0
  foreach inst $placed {
    $inst setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 0.054}]
  }
}
global_connect

# Gates and ties are dont_touch only now, because global_connect skips such
# cells.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "spare cells: %d groups, %d sets, %.1f um2 (%.2f%% of %.1f um2)" \
  [llength $points] $sets $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each clock's flops, spares included, are cut into vertical stripes of equal
# count, one chain per stripe. A chain runs through 5 um columns of its stripe,
# down one and up the next, from the north edge where the partition's scan
# ports are.
# SDFH has only QN, so every flop inverts the shifted data.
set chain_limit  1000
set column_width 5.0

# With SCAN_ORDER = west, as at the top, whose scan pins lie at the west end
# of the spine, each chain is a horizontal band run out and back instead.
set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "stripes"}]
foreach domain $::env(SCAN_CHAINS) {
  lassign $domain clock_name chain_count first_port

  # A clock's flops include those behind its clock gates
  set clock_nets [list [$block findNet $clock_name]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && [[$inst findITerm CLK] getNet] eq [lindex $clock_nets 0]} {
      lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$inst findITerm CLK] getNet] in $clock_nets} {
        lassign [$inst getLocation] x y
        lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
      }
    }
  }
  if {[llength $flops] > $chain_count * $chain_limit} {
    error "$clock_name has [llength $flops] scan flops, over $chain_count chains of $chain_limit"
  }

  set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
  if {$scan_order eq "west"} {
    set flops [lsort -real -index 1 $flops]
  } else {
    set flops [lsort -real -index 0 $flops]
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered {}
    if {$scan_order eq "west"} {
      # A horizontal band, east along its upper half and back west along its
      # lower half, so both ends lie beside the scan pins
      set half [expr {[llength $stripe] / 2}]
      set lower [lrange $stripe 0 [expr {$half - 1}]]
      set upper [lrange $stripe $half end]
      foreach flop [lsort -real -index 0 $upper] {
        lappend ordered [list 0 0 [lindex $flop 2]]
      }
      foreach flop [lsort -real -decreasing -index 0 $lower] {
        lappend ordered [list 0 0 [lindex $flop 2]]
      }
    } else {
      set stripe_left [lindex $stripe 0 0]
      foreach flop $stripe {
        set column [expr {int(([lindex $flop 0] - $stripe_left) / $column_width)}]
        set key [expr {$column % 2 ? [lindex $flop 1] : -[lindex $flop 1]}]
        lappend ordered [list $column $key [lindex $flop 2]]
      }
      set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]
    }

    set port  [expr {$first_port + $chain}]
    set shift [$block findNet "scan_in\[$port\]"]
    foreach entry $ordered {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $shift
      set output [$inst findITerm QN]
      set shift [$output getNet]
      if {$shift eq "NULL"} {
        set shift [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $shift
      }
    }

    # The RTL ties each scan output low. The tie cell goes once it drives nothing.
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $shift
    # The tie may feed other pins too (the reserved status bit). Its net must
    # not keep the port's name, or the written netlist joins them to the port.
    if {[$tied getName] eq "scan_out\[$port\]"} {
      $tied rename "scan_out_tie_$port"
    }
    if {[llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[llength [$tied getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts "scan chain $port: [llength $ordered] flops on $clock_name"
  }
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
write_db $::env(OUTPUT)
