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
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
