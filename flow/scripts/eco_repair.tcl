# ==============================================================================
# eco_repair.tcl  load isolation, setup and hold repair
# ==============================================================================
# Sourced by the ECO stages once timing reads the extracted parasitics and
# the level has global routes, with setup_margin and hold_margin set.

# Load isolation
# The partition's worst path after routing (make-signoff-2) spent 76 ps in
# the M3 wire of a 72-load net to one far load, and repair_timing's own
# load split failed there (RSZ-0075), while its estimate of the touched
# net read the path 36 ps better than the routed result. The other loads
# of such a net are therefore split by place into groups of up to 16,
# each behind a buffer at its centre, so that the driver sees the
# critical load and a few buffers.
# Names go on from an earlier round's buffers.
set isolated 0
set isolated_first [llength [get_cells -quiet eco_isolate_*]]
set isolated_nets {}
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  set driver ""
  set driver_arrival 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      set driver_arrival [get_property $point arrival]
      continue
    }
    set wire_delay [expr {[get_property $point arrival] - $driver_arrival}]
    if {$driver eq "" || $wire_delay < 25} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] < 8 || $net_name in $isolated_nets} {
      continue
    }
    lappend isolated_nets $net_name

    # Loads by place along the net's longer side
    set others {}
    foreach load $loads {
      set iterm [[ord::get_db_block] findITerm [get_full_name $load]]
      if {[get_full_name $load] ne [get_full_name $pin] && $iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        lappend others [list $load $x $y]
      }
    }
    set xs [lmap item $others {lindex $item 1}]
    set ys [lmap item $others {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set others [lsort -integer -index $axis $others]
    set groups [expr {([llength $others] + 15) / 16}]
    set size [expr {([llength $others] + $groups - 1) / $groups}]

    for {set first 0} {$first < [llength $others]} {incr first $size} {
      set group [lrange $others $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      if {[catch {insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $net_name \
                    -load_pins [lmap item $group {lindex $item 0}] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name eco_isolate_[expr {$isolated_first + $isolated}] \
                    -net_name eco_isolate_net_[expr {$isolated_first + $isolated}]} message]} {
        puts "eco: $net_name left as it is, $message"
        break
      }
      incr isolated
    }
    puts "eco: [get_full_name $pin] was [format %.1f $wire_delay] ps behind [get_full_name $driver],\
          [llength $others] other loads in $groups groups"
    set driver ""
  }
}
puts "eco: $isolated isolation buffers"

# Buffer removal stopped repair on signal 11 in its first pass over the
# routed partition (make-signoff-2). Without it the same database went from
# -7.1 to +14.7 ps.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
