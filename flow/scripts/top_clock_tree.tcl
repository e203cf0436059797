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
# Clock gate copies
# ------------------------------------------------------------------------------
# Synthesis gives each enable one clock gate, some with 512 flops across the
# die. Such a gate sits above a deep subtree and sees the clock 300 ps before
# the registers that drive its enable. Each gate is copied so that every copy
# drives the flops of one 40 um patch, and stands at their centre.
set patch [ord::microns_to_dbu 40.0]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set patches [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend patches "[expr {$x / $patch}] [expr {$y / $patch}]" $iterm
    }
  }
  set copy 0
  dict for {key sinks} $patches {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    if {$copy == 0} {
      $gate setLocation $x $y
    } else {
      set name "[$gate getName]_copy_$copy"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr gate_copies
    }
    incr copy
  }
}
detailed_placement
puts "clock gates: $gate_copies copies added"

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

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# The register tree's roots are what the clock pin's net drives now, before
# the partition tree joins it.
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# ------------------------------------------------------------------------------
# Partition clock tree
# ------------------------------------------------------------------------------
# Partitions i and i + 4 face each other across the spine, their clock pins
# in the middle of column i. The eight pins hang on an H-tree in the spine:
# a trunk from the clock pin to a root buffer at the die's centre, two branch
# buffers between columns 0 and 1 and between 2 and 3, and one buffer per
# column between its two pins. Every pin then sees the same path.
proc place_buffer {name net_in net_out x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set columns {}
foreach pin $partition_pins {
  set box [$pin getBBox]
  dict lappend columns [expr {round([ord::dbu_to_microns [$box xCenter]])}] $pin
}
if {[dict size $columns] != 4} {
  error "partition clock pins stand in [dict size $columns] columns, not 4"
}
set column_x [lsort -real [dict keys $columns]]
set spine_y {}
foreach pin $partition_pins {
  lappend spine_y [ord::dbu_to_microns [[$pin getBBox] yCenter]]
}
set spine_y [expr {([tcl::mathfunc::min {*}$spine_y] + [tcl::mathfunc::max {*}$spine_y]) / 2.0}]

set trunk [new_clock_net partition_clock_trunk]
set root_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
place_buffer partition_clock_root $clock_net $trunk $root_x [expr {$spine_y - 4.0}]
foreach side {0 1} {
  set left  [lindex $column_x [expr {2 * $side}]]
  set right [lindex $column_x [expr {2 * $side + 1}]]
  set branch [new_clock_net partition_clock_branch_$side]
  place_buffer partition_clock_branch_$side $trunk $branch [expr {($left + $right) / 2.0}] [expr {$spine_y - 4.0}]
  foreach x [list $left $right] {
    set column [lsearch -real $column_x $x]
    set leaf [new_clock_net partition_clock_column_$column]
    place_buffer partition_clock_column_$column $branch $leaf $x $spine_y
    foreach pin [dict get $columns $x] {
      $pin connect $leaf
    }
  }
}

# The net from the clock pin to the root crosses half the spine, so it gets
# repeaters like any clock net.
repair_clock_nets
detailed_placement

# ------------------------------------------------------------------------------
# Partition insertion
# ------------------------------------------------------------------------------
# The partitions' registers must see the clock at the mean of the top's
# registers. Their pins therefore need the clock earlier by the partition's
# own insertion, and whichever tree is early gets delay at its root.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc partition_pin_arrival {pins} {
  set times {}
  foreach pin $pins {
    set name "[[$pin getInst] getName]/clk"
    set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise 1]
    lappend times [sta::time_sta_ui [dict get $arrival clk slow]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set top_mean       [mean_clock_arrival clk slow]
set partition_mean [partition_pin_arrival $partition_pins]
set offset [expr {$top_mean - $partition_insertion - $partition_mean}]
puts [format "clock: top registers %.1f ps, partition pins %.1f ps, partition inside %.1f ps, offset %.1f ps" \
  $top_mean $partition_mean $partition_insertion $offset]

# Each step puts one more small buffer ahead of the root buffer of the early
# tree, so that it drives that one input only, until the offset is within
# 12 ps or changes sign, which leaves it within one buffer's delay.
set root_name [lindex $register_roots 0]
set root_iterm [[$block findInst [file dirname $root_name]] findITerm [file tail $root_name]]
set steps 0
while {abs($offset) > 12.0 && $steps < 16} {
  set before $offset
  if {$offset > 0} {
    set root_input [[$block findInst partition_clock_root] findITerm A]
    insert_buffer -net [[$root_input getNet] getName] -load_pins [get_pins partition_clock_root/A] \
      -buffer_cell BUFx2_ASAP7_75t_L -buffer_name partition_clock_delay_$steps
  } else {
    insert_buffer -net [[$root_iterm getNet] getName] -load_pins [get_pins $register_roots] \
      -buffer_cell BUFx2_ASAP7_75t_L -buffer_name register_clock_delay_$steps
  }
  estimate_parasitics -placement
  set top_mean       [mean_clock_arrival clk slow]
  set partition_mean [partition_pin_arrival $partition_pins]
  set offset [expr {$top_mean - $partition_insertion - $partition_mean}]
  puts [format "clock: step %d, partition pins %.1f ps, offset %.1f ps" $steps $partition_mean $offset]
  incr steps
  if {$before * $offset < 0} {
    break
  }
}
detailed_placement

report_clock_latency -clocks clk -scenes slow -include_internal_latency > $::env(REPORTS)/latency_slow.txt
report_clock_latency -clocks clk -scenes fast -include_internal_latency > $::env(REPORTS)/latency_fast.txt
report_clock_skew -setup -scenes slow > $::env(REPORTS)/skew_slow.txt
report_clock_skew -hold -scenes fast > $::env(REPORTS)/skew_fast.txt
report_cts -out_file $::env(REPORTS)/cts.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The SDC was read again with the tree built, so port budgets count from the
# registers' mean arrival. Electrical repair leaves a net under case analysis
# alone, and one buffer drives every SE pin after placement, so scan_en is
# free for electrical and hold repair. Setup at global route reads worse
# than this estimate, so repair aims 20 ps above it, as in the partition.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100
# Ring paths carry 150 ps of hold uncertainty, so thousands of them need
# delay. The hold-buffer cells (HB*), which the platform bars with the other
# *xp* cells, give it in fewer cells, and the buffer allowance is raised.
unset_dont_use [get_lib_cells */HB*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_buffer_removal

detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS)/check_placement.txt

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS)/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded > $::env(REPORTS)/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/electrical.txt
report_clock_skew -setup -scenes slow >> $::env(REPORTS)/skew_slow.txt
report_clock_skew -hold -scenes fast >> $::env(REPORTS)/skew_fast.txt

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match *_clock_* [$inst getName]]} {
    incr clock_buffers
  }
}
write_summary $::env(REPORTS)/summary.txt [list clock_buffers $clock_buffers \
  partition_offset_ps [format %.1f $offset] partition_delay_steps $steps]

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
write_db $::env(OUTPUT)
