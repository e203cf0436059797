# ==============================================================================
# top_clock_balance.tcl  region heads evened out on routed parasitics
# ==============================================================================
# Sourced by the top's ECO with the routed level's parasitics read. The tree
# stage balances its regions on its global route, where they lay within
# 50 ps at SS, but after detailed routing and extraction they spread from
# 580.6 to 679.9 ps (make-final-4), and the port registers left the window
# of 45.45 ps around the mean. Each region head's chain of small buffers is
# made longer or shorter here, one buffer for about 18 ps, towards the
# registers' mean arrival at SS. New buffers stand beside the head and are
# legalized and routed by the ECO with its other changes.

set balance_step   18.0
set balance_window 12.0

# Register clock pins below a net's tree
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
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
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {![$master isBlock]} {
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
  return $sinks
}

proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ------------------------------------------------------------------------------
# Regions as routed
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set region_sinks [dict create]
set region_arrival [dict create]
set all_sinks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_head_* $name]} {
    continue
  }
  set sinks [clock_sinks_below [[$inst findITerm Y] getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  dict set region_sinks $name $sinks
  dict set region_arrival $name [mean_arrival $sinks]
  lappend all_sinks {*}$sinks
}
if {[dict size $region_arrival] == 0} {
  error "clock balance: no region heads"
}
set balance_target [mean_arrival $all_sinks]
set balance_before [list [tcl::mathfunc::min {*}[dict values $region_arrival]] \
                         [tcl::mathfunc::max {*}[dict values $region_arrival]]]
puts [format "clock balance: %d regions from %.1f to %.1f ps at SS, registers' mean %.1f ps" \
  [dict size $region_arrival] {*}$balance_before $balance_target]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set balance_added 0
set balance_removed 0
set removable {}
dict for {head arrival} $region_arrival {
  set offset [expr {$balance_target - $arrival}]
  if {abs($offset) <= $balance_window} {
    continue
  }
  set count [expr {int(round(abs($offset) / $balance_step))}]
  set head_inst [$block findInst $head]
  if {$offset > 0} {
    for {set index 0} {$index < $count} {incr index} {
      set net [[$head_inst findITerm A] getNet]
      insert_buffer -net [$net getName] -load_pins [get_pins $head/A] \
        -buffer_cell BUFx2_ASAP7_75t_L -buffer_name clock_balance_[string range $head 11 end]_$index
      incr balance_added
    }
    puts [format "clock balance: %s at %.1f ps, %d buffers ahead" $head $arrival $count]
  } else {
    # The chain's buffers drive one load each, the next buffer or the head.
    set chain {}
    set driver [$head_inst findITerm A]
    while {[llength $chain] < $count} {
      set upstream ""
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set upstream [$iterm getInst]
        }
      }
      if {$upstream eq "" || ![string match clock_delay_* [$upstream getName]] ||
          [llength [[$driver getNet] getITerms]] != 2} {
        break
      }
      lappend chain [$upstream getName]
      set driver [$upstream findITerm A]
    }
    lappend removable {*}$chain
    puts [format "clock balance: %s at %.1f ps, %d of %d chain buffers out" $head $arrival [llength $chain] $count]
  }
}

# remove_buffers with no names strips every buffer, the clock tree too.
if {[llength $removable] > 0} {
  remove_buffers {*}$removable
  set balance_removed [llength $removable]
}
puts "clock balance: $balance_added buffers added, $balance_removed removed"
