# ==============================================================================
# read_libraries.tcl  technology, cells, macros and corners
# ==============================================================================

source $::env(ORFS_VARS)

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
