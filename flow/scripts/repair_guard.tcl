# ==============================================================================
# repair_guard.tcl  repair that goes on past a net whose global route the
#                   resizer cannot read (RSZ-0074)
# ==============================================================================
# Sourced by top_eco_route.tcl once the level has its global routes and the
# estimate on them. While repair estimates nets from global routes, the
# resizer builds a net's buffer tree from its route and stops the session
# with RSZ-0074 where that route reaches fewer of the net's pins than the
# net has. The stop can come on a net that repair itself made, such as a
# rebuffer output net, so no list made before repair can hold it.
#
# repair_timing and repair_design are therefore wrapped. When one of them
# stops with RSZ-0074, the net that the message names is marked dont_touch,
# so that repair leaves it as it is, and the same command runs again from
# the level as the stop left it. A stop of another kind, a message without a
# net, the same net twice or more than repair_guard_limit nets ends the
# session as before.
#
# repair_guard_release, called once every repair and timing read is done
# and before the incremental global route ends, clears the marks and
# disconnects each such net at one load pin and connects it again, so that
# the end of the incremental route takes the net as changed and routes it
# again before the detailed route. It waits until then because a net changed
# outside repair is left without parasitics, and the next repair then stops
# with EST-0104. The nets stay on ::repair_guard_nets for the summary.

set repair_guard_limit 20
set repair_guard_nets {}

proc repair_guard_run {command arguments} {
  global repair_guard_limit repair_guard_nets
  while 1 {
    utl::teeStringBegin
    set failed [catch {uplevel #0 [list $command {*}$arguments]} message options]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$message ne "RSZ-0074"} {
      return -options $options $message
    }
    set names [regexp -all -inline {\[ERROR RSZ-0074\][^\n]* and net '([^']+)'} $log]
    if {[llength $names] == 0} {
      error "repair guard: RSZ-0074 from $command without a net in its message"
    }
    set name [lindex $names end]
    if {$name in $repair_guard_nets} {
      error "repair guard: RSZ-0074 again on net $name, which is already kept"
    }
    if {[llength $repair_guard_nets] >= $repair_guard_limit} {
      error "repair guard: RSZ-0074 on more than $repair_guard_limit nets, the last $name"
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "repair guard: RSZ-0074 names net $name, which the database does not hold"
    }
    $net setDoNotTouch 1
    lappend repair_guard_nets $name
    puts "repair guard: $command stopped with RSZ-0074 on net $name; the net is kept as it is,\
          and $command runs again ([llength $repair_guard_nets] nets so far)"
  }
}

proc repair_guard_release {} {
  foreach name $::repair_guard_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "repair guard: net $name is gone from the database"
    }
    $net setDoNotTouch 0
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} {
      error "repair guard: net $name has no load pin"
    }
    $load disconnect
    $load connect $net
    puts "repair guard: net $name released and marked for routing again"
  }
}

foreach command {repair_timing repair_design} {
  rename $command repair_guard_$command
  proc $command {args} "repair_guard_run repair_guard_$command \$args"
}
