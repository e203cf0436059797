# ==============================================================================
# a1_eco.tcl  A1 spare-cell rewiring and routing of changed nets
# ==============================================================================

source flow/scripts/read_libraries.tcl
read_db $::env(INPUT)
file delete -force $::env(REPORTS)
file mkdir $::env(REPORTS)

set block [ord::get_db_block]
source $::env(EDITS)

# ------------------------------------------------------------------------------
# Record of the A0 layout
# ------------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
set spare_cells [dict create]
foreach edit $a1_edits {
  lassign $edit kind name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  dict set touched [$net getName] $net

  if {$kind eq "bterm"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "a1_eco: no port $name"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
    }
    $bterm disconnect
    $bterm connect $net
    continue
  }

  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "a1_eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "a1_eco: $name has no pin $pin"
  }
  # Spare gates are dont_touch so that repair leaves them alone. They are
  # freed for the edit and held again after it.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set spare_cells $name $inst
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
}
dict for {name inst} $spare_cells {
  $inst setDoNotTouch 1
}

# A placed layout must stay exactly as it was below M1
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $before]} {
  error "a1_eco: $moved instances changed, [llength [$block getInsts]] against [dict size $before]"
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "a1_eco: [llength $a1_edits] pin edits on [dict size $spare_cells] spare gates, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(REPORTS)/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set markers 0
if {[file exists $::env(REPORTS)/route_drc.rpt]} {
  set markers [regexp -all {violation type} [exec cat $::env(REPORTS)/route_drc.rpt]]
}
set open_nets 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "a1_eco: net $name has no wire"
    incr open_nets
  }
}
set summary [open $::env(REPORTS)/summary.txt w]
puts $summary [format "%-16s %d" pin_edits [llength $a1_edits]]
puts $summary [format "%-16s %d" nets_rerouted $rerouted]
puts $summary [format "%-16s %d" router_markers $markers]
puts $summary [format "%-16s %d" unrouted_nets $open_nets]
close $summary
puts [exec cat $::env(REPORTS)/summary.txt]
if {$markers || $open_nets} {
  error "a1_eco: $markers router markers, $open_nets changed nets without wires"
}

write_db $::env(OUTPUT)
