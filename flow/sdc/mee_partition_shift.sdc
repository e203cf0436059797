# ==============================================================================
# mee_partition_shift.sdc  crypto partition, scan shift mode
# ==============================================================================
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays get 10% both ways and
# their setup and hold checks 10% more. The margin is derived in the
# integration notes, section 13.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The tester drives and samples every port at 3 ns from the clock edge.
set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min    0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]
