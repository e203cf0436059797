# ==============================================================================
# mee_partition_a1.toml  sign-off configuration of the A1 crypto partition
# ==============================================================================
include = "signoff/mee_partition_a1.limits.toml"
design  = "designs/mee_partition_a1.json"

# files.synth is A1's own synthesized netlist, so equivalence and the RTL
# check compare the rewired layout against A1.
[files]
synth = "build/mee_partition_a1/1_synth.v"
odb   = "build/mee_partition_a1/6_final.odb"
gds   = "build/mee_partition_a1/6_final.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------
# A1 rewires A0's spare cells on M1 and above. No cell is added, removed or
# moved, and the spare flops were clocked and on their chains in A0.
[frozen]
start  = "build/mee_partition/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision A1 is a metal-only change of A0's final layout"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/mee_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/mee_partition_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Both SRAMs simulate with the project's own models, which overwrite on a
# write where the kit's fakeram model ORs the new word in.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Delays outside the partition, from the top's register to the partition pin
# and from the pin to the top's register, as derived in the functional SDC.
[[timing.port]]
name      = ["tag_req_*", "tag_rsp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["reg_in_*", "reg_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# The reset pin feeds a single register, so the top has 0.6 ns to reach it.
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"
