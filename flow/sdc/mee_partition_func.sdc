# ==============================================================================
# mee_partition_func.sdc  crypto partition, functional mode
# ==============================================================================
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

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
# Views for the top are written with ideal drivers, because the timing model
# would otherwise add the clock driver to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Delays outside the partition at SS with OCV, in ps. The top register's
# clock-to-output is 60, a buffered channel wire 0.65 per um, a 2:1 select or
# a compare stage 40 to 100, setup 25, and skew against the partition's
# registers 30. The rest of each budget is margin for the top.
#
#   group      path outside                         estimate  budget
#   blk_in     dispatch register, select, 75 um          180     300
#   blk_out    75 um, merge select, setup                145     300
#   tag_req    issue register, fanout, 230 um            280     450
#   tag_rsp    230 um, owner check, setup                305     450
#              (tag_req_ready alike)
#   reg_in     neighbouring station, 100 um              160     350
#   reg_out    100 um to the next station                125     350
#   rst_n      reset pipeline stage, 300 um of spine     255     600
#   scan       scan_en tree in the top, chain ports      165     300

# Block channel
set_input_delay  {*}$outside -max 300 [get_ports blk_in_*]
set_input_delay  {*}$outside -min   0 [get_ports blk_in_*]
set_output_delay {*}$outside -max 300 [get_ports blk_out_*]
set_output_delay {*}$outside -min   0 [get_ports blk_out_*]

# Tag channel
set_input_delay  {*}$outside -max 450 [get_ports -filter "direction == input" tag_req_*]
set_input_delay  {*}$outside -min   0 [get_ports -filter "direction == input" tag_req_*]
set_output_delay {*}$outside -max 450 [get_ports {tag_req_ready tag_rsp_*}]
set_output_delay {*}$outside -min   0 [get_ports {tag_req_ready tag_rsp_*}]

# Register ring
set_input_delay  {*}$outside -max 350 [get_ports reg_in_*]
set_input_delay  {*}$outside -min   0 [get_ports reg_in_*]
set_output_delay {*}$outside -max 350 [get_ports reg_out_*]
set_output_delay {*}$outside -min   0 [get_ports reg_out_*]

# Reset and scan
set_input_delay  {*}$outside -max 600 [get_ports rst_n]
set_input_delay  {*}$outside -min   0 [get_ports rst_n]
set_input_delay  {*}$outside -max 300 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]
