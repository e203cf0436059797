# ==============================================================================
# top_final.tcl  the top's final stage, net names apart from instances
# ==============================================================================
# Verilog readers reject a module in which a net and an instance share a
# name, and the top's partition clock tree names each H-tree buffer after
# the net that it drives (top-signoff-1: yosys stopped on
# partition_clock_branch_0). Every such net gets the suffix _net as the
# database is read, so that the netlist, DEF and parasitics agree.

rename read_db read_db_stage
proc read_db {args} {
  read_db_stage {*}$args
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "top: $renamed nets renamed apart from instances"
}

source flow/scripts/final.tcl
