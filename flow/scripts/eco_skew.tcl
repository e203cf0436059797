# ==============================================================================
# eco_skew.tcl  useful skew on registers that setup repair leaves missing
# ==============================================================================
# Sourced by top_eco_route.tcl after timing repair, on the routed parasitics,
# with the SDC read and the level's global routes loaded.
#
# An input budget counts from the register whose clock arrives nearest the
# registers' mean, so a capture register whose clock arrives early loses
# that much of its budget: on make-final-9's tree stage the mc_rsp_ready
# register's clock arrived 59.6 ps before the reference register's, and its
# mc_rsp_valid path read -29.4 ps. A register whose setup still misses after
# repair gets small buffers ahead of its clock pin, about 16 to 18 ps each at
# SS, as many as close its miss with a
# margin and no more than three, where
#   - the paths that it launches keep the added delay and a margin at SS,
#   - the hold paths into its data pin keep the added delay and a margin at
#     both corners (a shift path into its scan input that misses after it
#     gets a buffer of its own from the ECO's hold step, where setup has
#     room), and
#   - its clock arrival stays inside the window of 5% of the period around
#     the registers' mean at both corners, less a margin (sign-off's port
#     window), whether or not it lies on a port path.
# Each step is timed again before the next register is taken.

set skew_step    18.0
set skew_margin  10.0
set skew_most    3
set skew_buffer  BUFx2_ASAP7_75t_L
set skew_window  [expr {0.05 * [get_property [get_clocks clk] period] - $skew_margin}]

proc skew_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrival clk $corner]} {
    error "eco skew: no arrival of clk at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $arrival clk $corner]]
}

proc skew_worst {paths {none 1e6}} {
  if {[llength $paths] == 0} {
    return $none
  }
  return [get_property [lindex $paths 0] slack]
}

set skew_means [dict create]
foreach corner {slow fast} {
  dict set skew_means $corner [mean_clock_arrival clk $corner]
}

set skew_registers 0
set skew_added 0
set skew_left {}
set skew_candidates {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  set clock_pin [get_property $path_end endpoint_clock_pin]
  if {$clock_pin eq "" || [string first / [get_full_name $endpoint]] < 0} {
    continue
  }
  set cell [get_cells -of_objects $endpoint]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend skew_candidates [list $endpoint $clock_pin $cell $inst]
}

foreach candidate $skew_candidates {
  lassign $candidate endpoint clock_pin cell inst
  set name [get_full_name $endpoint]
  set miss [expr {-[skew_worst [find_timing_paths -path_delay max -scenes slow -to $endpoint] 0]}]
  if {$miss <= 0} {
    continue
  }
  set launch [skew_worst [find_timing_paths -path_delay max -scenes slow -from $clock_pin]]
  set hold [expr {min([skew_worst [find_timing_paths -path_delay min -scenes fast -to $endpoint]],
                      [skew_worst [find_timing_paths -path_delay min -scenes slow -to $endpoint]])}]
  set room [expr {min($launch, $hold) - $skew_margin}]
  foreach corner {slow fast} {
    set room [expr {min($room, [dict get $skew_means $corner] + $skew_window - [skew_arrival $clock_pin $corner])}]
  }
  set wanted [expr {int(ceil(($miss + $skew_margin / 2) / $skew_step))}]
  set count [expr {min($wanted, $skew_most, int(floor($room / $skew_step)))}]
  if {$count < 1} {
    lappend skew_left [format "%s %.1f ps, room %.1f ps" $name $miss $room]
    continue
  }
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set iterm [sta::sta_to_db_pin $clock_pin]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [[$iterm getNet] getName] -load_pins $clock_pin \
      -buffer_cell $skew_buffer -location $location \
      -buffer_name eco_skew_[expr {$skew_added + $index}] -net_name eco_skew_net_[expr {$skew_added + $index}]
  }
  incr skew_added $count
  incr skew_registers
  set after [skew_worst [find_timing_paths -path_delay max -scenes slow -to $endpoint] 0]
  puts [format "eco skew: %s missed by %.1f ps, %d buffers ahead of its clock, now %.1f ps (room was %.1f ps)" \
          $name $miss $count $after $room]
}
foreach item $skew_left {
  puts "eco skew: left, $item"
}
puts "eco skew: $skew_added buffers ahead of $skew_registers registers' clock pins, [llength $skew_left] registers left"
