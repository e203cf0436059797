# ==============================================================================
# partition_floorplan.tcl  partition outline, macros, pins, taps and grid
# ==============================================================================

source flow/scripts/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design mee_partition
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
source flow/scripts/scan_swap.tcl

# Synthesis buffers go, so that repair after placement builds the fanout trees
# from the real distances.
remove_buffers

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core was sized at the RTL freeze for 52% utilization at 1.5:1 (83.862
# by 125.820 um, a die of 11,476 um2 within the die-area goal of 11,200 to
# 11,500 um2), and it stays so. Sized again from the later RTL's 2% more
# cell area it gave 11,573 um2 (make-signoff-2), so the utilization that
# the fixed core gives is only checked against 52 +- 2%.
set core_width  83.862
set core_height 125.820
set site_width  0.054

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
if {abs($utilization - 0.52) > 0.02} {
  error [format "utilization %.1f%% of the frozen core is outside 52 +- 2%%" [expr {100.0 * $utilization}]]
}

# The margin is a multiple of both the row height and the M4 pitch, so a
# macro placed on the M4 grid also starts on a row.
set margin 2.16
set core_right [expr {$margin + $core_width}]
set core_top   [expr {$margin + $core_height}]
set die_width  [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top] \
  -site      asap7sc7p5t
source $::env(MAKE_TRACKS)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# All fakeram pins sit on the left edge on M4. The key RAM is mirrored so its
# pins face east into the round unit, and the tag RAMs keep theirs facing west
# into the tag logic.
set key_rams {}
set tag_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend key_rams [$inst getName] }
    fakeram_256x64  { lappend tag_rams [$inst getName] }
  }
}
set tag_rams [lsort $tag_rams]
if {[llength $key_rams] != 1 || [llength $tag_rams] != 2} {
  error "expected one key RAM and two tag RAMs, found $key_rams and $tag_rams"
}

# Rows are cut 2.16 um (40 sites) from each macro. The key RAM's east edge
# and the tag RAMs' west edge lie on the site grid, so the cut rows keep it.
set key_width [ord::dbu_to_microns [[[$block findInst [lindex $key_rams 0]] getMaster] getWidth]]
set key_x     [expr {ceil(($margin + $key_width) / $site_width) * $site_width - $key_width}]
place_macro -macro_name [lindex $key_rams 0] -location [list $key_x $margin] -orientation MY

set tag_width  [ord::dbu_to_microns [[[$block findInst [lindex $tag_rams 0]] getMaster] getWidth]]
set tag_height [ord::dbu_to_microns [[[$block findInst [lindex $tag_rams 0]] getMaster] getHeight]]
set tag_x      [expr {floor(($core_right - $tag_width) / $site_width) * $site_width}]
set north_band 20.0
set tag_gap    4.32
set upper_y    [expr {floor(($core_top - $north_band - $tag_height) / 0.048) * 0.048}]
set lower_y    [expr {floor(($upper_y - $tag_gap - $tag_height) / 0.048) * 0.048}]
place_macro -macro_name [lindex $tag_rams 0] -location [list $tag_x $lower_y] -orientation R0
place_macro -macro_name [lindex $tag_rams 1] -location [list $tag_x $upper_y] -orientation R0

# Each macro's pin side gets a channel where cells may fill only a third of
# the space, to leave room for the hold buffers on its inputs.
set channel 8.0
foreach name [concat $key_rams $tag_rams] {
  set box [[$block findInst $name] getBBox]
  set left   [ord::dbu_to_microns [$box xMin]]
  set right  [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top    [ord::dbu_to_microns [$box yMax]]
  if {$name in $key_rams} {
    create_blockage -region [list $right $bottom [expr {$right + $channel}] $top] -max_density 33
  } else {
    create_blockage -region [list [expr {$left - $channel}] $bottom $left $top] -max_density 33
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every port is on the north edge, which faces the spine, with the clock
# exactly mid-edge because the top balances its tree to that point. The block
# channel lies west of it over the round unit. Reset, scan and the register
# ring lie east of it, then the tag channel over the tag RAMs. Each bus keeps
# its bits together and in order, on M5 tracks spread evenly over each half.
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

proc bus_bits {buses patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bus [lsort [dict keys $buses $pattern]] {
      foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
        lappend names [lindex $bit 1]
      }
    }
  }
  return $names
}

proc place_pin_row {names left right} {
  set pitch [expr {max(0.096, floor(($right - $left) / [llength $names] / 0.048) * 0.048)}]
  set x [expr {round(($left + $pitch / 2) / 0.048) * 0.048}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $::die_height] -pin_size {0.024 0.288} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set middle [expr {round($die_width / 2 / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -pin_size {0.024 0.288} -force_to_die_boundary
place_pin_row [bus_bits $buses {blk_in_key* blk_in_valid blk_in_decrypt blk_in_addr blk_in_data blk_out_*}] \
  1.0 [expr {$middle - 0.5}]
place_pin_row [bus_bits $buses {rst_n scan_* reg_in_* reg_out_* tag_req_* tag_rsp_*}] \
  [expr {$middle + 0.5}] [expr {$die_width - 1.0}]

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    2.16 \
  -halo_width_y    2.16

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# M1 and M2 follow the rows, and the M5 straps are the supply pins that the
# top joins from M6. The SRAMs' M4 rails join the straps that cross them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M5
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The core's straps run on over the SRAMs. Straps of a macro grid of their own
# would stop at the halo and leave the SRAMs apart from the supply pins.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -halo {2.16 2.16 2.16 2.16} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
write_db $::env(OUTPUT)
