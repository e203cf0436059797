# ==============================================================================
# a1_eco.tcl  A1 spare-cell rewiring on A0's final database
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
# Changed nets
# ------------------------------------------------------------------------------
# Their wires go, and a1_route.py routes them again with every other net
# held as it is.
set list [open $::env(REPORTS)/touched_nets.txt w]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list
puts "a1_eco: [llength $a1_edits] pin edits on [dict size $spare_cells] spare gates, [dict size $touched] nets to route again"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
