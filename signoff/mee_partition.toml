# ==============================================================================
# mee_partition.toml  sign-off configuration of the crypto partition
# ==============================================================================
include = "signoff/mee_partition.limits.toml"
design  = "designs/mee_partition.json"

[files]
synth = "build/mee_partition/1_synth.v"
odb   = "build/mee_partition/6_final.odb"
gds   = "build/mee_partition/6_final.gds"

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
# Benches
# ------------------------------------------------------------------------------
# The top sends a bank one operation every two cycles at most, which leaves
# at most one invalidation in the queue. This bench drives the tag port at
# full rate and fills all three entries.
[[extra_bench]]
top      = "mee_partition_tb"
files    = ["sim/mee_sim_pkg.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_64x256.sv", "tb/mee_partition_tb.sv"]
plusargs = ["+seed=1"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"
