# ==============================================================================
# box_tile.toml : sign-off configuration of the hardened box-test tile
# ==============================================================================

include = "signoff/box_tile.limits.toml"
design  = "designs/box_tile.json"

[files]
synth = "build/box_tile/orfs/results/asap7/box_tile/base/1_2_yosys.v"
odb   = "build/box_tile/final.odb"
gds   = "build/box_tile/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/box_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/box_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The tile's budgets are derived from the block's in the constraints document,
# section on the tile; they are the tile's own and are not locked.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["ray_in_*", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]

[[timing.port]]
name      = ["child_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["hit*"]
modes     = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["hold"]
modes     = ["func"]
input_ns  = [0.0, 0.80]

[[timing.port]]
name      = ["scan_en"]
modes     = ["func"]
input_ns  = [0.0, 1.30]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The window is the workload's stream of random ray-node pairs of set a, one
# test a cycle, which stands for traversal. The crafted cases before it and
# the edge pairs after it are left out, since they are picked for special values.
[power]
workload = "test=workload"
from_ns  = "stream_start_ns"
to_ns    = "stream_end_ns"
