# ==============================================================================
# bullhead_rtu.toml : sign-off configuration of the block
# ==============================================================================

include  = ["signoff/bullhead_rtu.limits.toml", "signoff/bullhead_rtu.bumps.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/bullhead_rtu/orfs/results/asap7/bullhead_rtu/base/1_2_yosys.v"
odb   = "build/bullhead_rtu/final.odb"
gds   = "build/bullhead_rtu/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "box_tile"
lef  = "build/box_tile/box_tile.lef"
gds  = "build/box_tile/final.gds"
lib  = { slow = "build/box_tile/box_tile_ss.lib", typical = "build/box_tile/box_tile_tt.lib", fast = "build/box_tile/box_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bullhead_rtu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bullhead_rtu_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------
# The scan ports carry no functional data, but the functional SDC still gives
# them the request interface's budget so that no port is left unconstrained.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# ------------------------------------------------------------------------------
# Bench power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "snapshot_requester"
text   = ["default: begin"]
reason = "reset loads FLUSH_START and every arm moves to one of the five state codes, so the default arm is never reached"
