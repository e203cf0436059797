# ==============================================================================
# nutria_mee_shift.sdc  top level, scan shift mode
# ==============================================================================
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup  30 [get_clocks clk]
set_clock_uncertainty -hold    8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  150 [get_clocks ring_clk]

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

# The partitions' SRAMs get the partition's derate where they are loaded,
# which is in flat timing across both levels. The partition views carry it
# already.
foreach sram_name {fakeram_256x64 fakeram7_64x256} {
  set sram_cells [get_lib_cells -quiet */$sram_name]
  if {[llength $sram_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late  -cell_delay 1.10 $sram_cells
    set_timing_derate -early -cell_check 1.10 $sram_cells
    set_timing_derate -late  -cell_check 1.10 $sram_cells
  }
}

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The tester drives and samples every port at 3 ns from the clock edge. Chain
# 44 and the ring port belong to ring_clk, the rest to clk.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_inputs  [concat [get_ports -filter "direction == input" {fab_* mc_* tf_* scan_en}] [get_ports $core_scan_inputs]]
set core_outputs [concat [get_ports -filter "direction == output" {fab_* mc_* tf_*}] [get_ports $core_scan_outputs]]
set ring_inputs  [get_ports -filter "direction == input" {ring_in_* ring_out_* scan_in[44]}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_* scan_out[44]}]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs
set_input_delay  {*}$ring -max 3000 $ring_inputs
set_input_delay  {*}$ring -min    0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min    0 $ring_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous at the pins and each feeds only the
# first stage of a two-flop synchronizer in its own domain. Each is bounded to
# one shift period, and hold is not checked because the pin follows no clock.
# The input delay gives the bound a start.
set_input_delay  {*}$core -max 3000 [get_ports rst_n]
set_input_delay  {*}$core -min    0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set_input_delay  {*}$ring -max 3000 [get_ports ring_rst_n]
set_input_delay  {*}$ring -min    0 [get_ports ring_rst_n]
# Ring reset pin into its synchronizer, bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Ring reset pin follows no clock, so no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Ring crossing, clk and ring_clk
# ------------------------------------------------------------------------------
# The clocks stay unrelated while shifting. Chains never mix them, so the only
# paths between them are the synchronizers' first stages, which keep the
# functional bound of one core period and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
