# ==============================================================================
# nutria_mee_func.sdc  top level, functional mode
# ==============================================================================
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period  909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup  30 [get_clocks clk]
set_clock_uncertainty -hold    8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  150 [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# In function the scan enable is held low. It changes only between scan shift
# and capture, which both run at the 10 ns of the shift mode, so its paths to
# the scan flops are not timed at 909 ps.
set_case_analysis 0 [get_ports scan_en]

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
# Fabric port, clk
# ------------------------------------------------------------------------------
set_input_delay  {*}$core -max 400 [get_ports -filter "direction == input" fab_req_*]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input" fab_req_*]
set_output_delay {*}$core -max 450 [get_ports fab_req_ready]
set_output_delay {*}$core -min   0 [get_ports fab_req_ready]

set_input_delay  {*}$core -max 450 [get_ports fab_rsp_ready]
set_input_delay  {*}$core -min   0 [get_ports fab_rsp_ready]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" fab_rsp_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" fab_rsp_*]

# ------------------------------------------------------------------------------
# Memory controller and tag fetch ports, clk
# ------------------------------------------------------------------------------
set_input_delay  {*}$core -max 350 [get_ports -filter "direction == input" mc_*]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input" mc_*]
set_output_delay {*}$core -max 350 [get_ports -filter "direction == output" mc_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" mc_*]

set_input_delay  {*}$core -max 450 [get_ports -filter "direction == input" tf_*]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input" tf_*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" tf_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" tf_*]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chains 0 to 43 run on clk, chain 44 on ring_clk.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 450 [get_ports [concat scan_en $core_scan_inputs]]
set_input_delay  {*}$core -min   0 [get_ports [concat scan_en $core_scan_inputs]]
set_output_delay {*}$core -max 450 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min   0 [get_ports $core_scan_outputs]
set_input_delay  {*}$ring -max 450 [get_ports {scan_in[44]}]
set_input_delay  {*}$ring -min   0 [get_ports {scan_in[44]}]
set_output_delay {*}$ring -max 450 [get_ports {scan_out[44]}]
set_output_delay {*}$ring -min   0 [get_ports {scan_out[44]}]

# ------------------------------------------------------------------------------
# Register ring port, ring_clk
# ------------------------------------------------------------------------------
set_input_delay  {*}$ring -max 2000 [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set_input_delay  {*}$ring -min    0 [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set_output_delay {*}$ring -max 2000 [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_output_delay {*}$ring -min    0 [get_ports -filter "direction == output" {ring_in_* ring_out_*}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous at the pins and each feeds only the
# first stage of a two-flop synchronizer in its own domain. Each is bounded to
# one period of that domain, and hold is not checked because the pin follows
# no clock. The input delay gives the bound a start.
# The core reset's delay counts from the clock pin, not from the registers'
# mean arrival, because the bound of one period below ignores clock latency.
set_input_delay  -clock clk -max 450 [get_ports rst_n]
set_input_delay  -clock clk -min   0 [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set_input_delay  {*}$ring -max 450 [get_ports ring_rst_n]
set_input_delay  {*}$ring -min   0 [get_ports ring_rst_n]
# Ring reset pin into its synchronizer, bounded to one ring period
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Ring reset pin follows no clock, so no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Ring crossing, clk and ring_clk
# ------------------------------------------------------------------------------
# The domains meet only in the ring node: Gray-coded asynchronous FIFO
# pointers, the FIFO words qualified by them, and the two-flop reset
# synchronizers. Each path is bounded to one core period so that no two
# successive pointer codes overlap at the far side, and hold is not checked
# between unrelated clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
