# ==============================================================================
# nutria_mee_a1.toml  sign-off configuration of the A1 top level
# ==============================================================================
include = "signoff/nutria_mee_a1.limits.toml"
design  = "designs/nutria_mee_a1.json"

# Eight partitions' layouts flattened into the top's take several times a
# partition's tool time.
patience = 4

# The A1 top is timed against the A1 partition's views
[vars]
partition_views = "build/mee_partition_a1/abstract"

# files.synth is A1's own synthesized netlist, so equivalence and the RTL
# check compare the rewired layout against A1.
[files]
synth = "build/nutria_mee_a1/1_synth.v"
odb   = "build/nutria_mee_a1/6_final.odb"
gds   = "build/nutria_mee_a1/6_final.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------
# A1 rewires A0's spare cells on M1 and above. No cell is added, removed or
# moved, and the spare flops were clocked and on their chains in A0. The
# partitions stand where A0 placed them, with A0's pins and outline.
[frozen]
start  = "build/nutria_mee/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision A1 is a metal-only change of A0's final layout"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/nutria_mee_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/nutria_mee_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "mee_partition"
lef  = "$partition_views/mee_partition.lef"
gds  = "build/mee_partition_a1/6_final.gds"
lib  = { slow = "$partition_views/mee_partition_slow.lib", typical = "$partition_views/mee_partition_typical.lib", fast = "$partition_views/mee_partition_fast.lib" }

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "A0 has no reset bypass, so shifting leaves the reset synchronizers as in function"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_request_fifo.write_gray", "u_ring.u_request_fifo.read_gray",
          "u_ring.u_response_fifo.write_gray", "u_ring.u_response_fifo.read_gray"]
reason = "Gray-coded pointers of the ring FIFOs, one bit changing per push or pop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.drain_late", "u_reset_ctrl.u_ring_reset_sync.q"]
reason = "core-down level into the ring domain and ring reset into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_request_fifo.entry", "u_ring.u_response_fifo.entry"]
reason = "FIFO words, read only behind the synchronized write pointer"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["fab_req_addr[0]", "fab_req_addr[1]", "fab_req_addr[2]", "fab_req_addr[3]",
          "fab_req_addr[4]", "fab_req_addr[5]"]
reason = "requests are whole lines, so the byte offset in fab_req_addr[5:0] is ignored (Nutria-MEE Interface, section 1.2)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"
