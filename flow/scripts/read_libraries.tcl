# ==============================================================================
# read_libraries.tcl  technology, cells, macros and corners
# ==============================================================================

source $::env(ORFS_VARS)

# A stage may read the partition's views from another folder, named in
# env(BLOCK_VIEWS): the top is placed against the views of the partition's
# global placement, and its tree is built against the routed partition's.
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach name {BLOCK_LEFS BLOCK_SLOW_LIBS BLOCK_FAST_LIBS BLOCK_TYPICAL_LIBS} {
    set ::env($name) [lmap view $::env($name) {file join $::env(BLOCK_VIEWS) [file tail $view]}]
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# Slow and fast corners, or the one named in env(CORNERS)
set libraries(slow) [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(BLOCK_SLOW_LIBS)]
set libraries(fast) [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_FAST_LIBS) $::env(BLOCK_FAST_LIBS)]
set libraries(typical) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(BLOCK_TYPICAL_LIBS)]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libraries($corner) {
    read_liberty -corner $corner $lib
  }
}
