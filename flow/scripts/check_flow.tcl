# ==============================================================================
# check_flow.tcl  constraints, macros and supplies of a placed block
# ==============================================================================

source flow/scripts/read_libraries.tcl
read_db $::env(INPUT)
source $::env(SET_RC_TCL)

set block    [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The mode's SDC must read without a warning, since OpenSTA only warns when a
# name matches nothing. Every endpoint must be constrained and clocked.
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    lappend failures "$::env(MODE_SDC): $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match {Warning*} $line]} {
    lappend failures "$::env(MODE_SDC): $line"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr unconnected] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
# Cells are not yet on their rows after global placement, so the grid is
# checked for its own connection to the supply pins and the macros, and the
# cells by their supply nets above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_flow: [llength $failures] failures"
  exit 1
}
puts "check_flow: constraints, [llength $macros] macros and supplies pass"
