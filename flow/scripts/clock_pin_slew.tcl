# ==============================================================================
# clock_pin_slew.tcl  register clock pins near the clock slew limit at TT
# ==============================================================================
# Run by the top's ECO with CORNERS=typical, on the routed level and its
# extracted parasitics (env SPEF), ahead of each round's repair. Sign-off
# holds each register clock pin to 60 ps of slew at the typical corner; the
# ECO loads only the slow and fast corners, so this session lists the pins
# over the limit less a margin of 5 ps, one "pin slew_ps" a line (the
# database's names, brackets escaped), in
# env(OUTPUT). top_eco_route.tcl gives each of them a buffer of its own.

source flow/scripts/read_libraries.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set limit 55.0
set pins 0
set listed {}
foreach pin [all_registers -clock_pins] {
  incr pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $limit} {
    set iterm [sta::sta_to_db_pin $pin]
    lappend listed [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slew]
  }
}
if {$pins == 0} {
  error "clock pin slew: no register clock pin"
}
set file [open $::env(OUTPUT) w]
foreach item [lsort -real -decreasing -index 1 $listed] {
  puts $file [format "%s %.1f" {*}$item]
}
close $file
puts "clock pin slew: [llength $listed] of $pins register clock pins over $limit ps at TT"
