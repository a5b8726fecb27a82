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
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.stage1"]
reason = "asynchronous core reset pin, released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_register_ring.u_ring_reset_synchronizer.stage1"]
reason = "asynchronous ring reset pin, released through the ring_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.u_sync.q"]
reason = "the synchronized core reset clears the ring side's core-facing state through a ring_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_ring.u_registers.control", "u_register_ring.u_registers.tile_enable",
          "u_register_ring.u_requester.state", "u_register_ring.u_responder.acknowledge",
          "u_register_ring.u_responder.blocked"]
reason = "static enables and the snapshot handshake cross between ring_clk and core_clk through two-flop synchronizers (Registers, sections 6 and 8)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_ring.u_readback_requester.state", "u_register_ring.u_readback_responder.acknowledge",
          "u_register_ring.u_readback_responder.blocked"]
reason = "the read-back request, flush, acknowledge and blocked levels cross between ring_clk and core_clk through two-flop synchronizers (Registers, section 8.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.u_responder.held_counters"]
to     = ["u_register_ring.u_registers.snapshot"]
reason = "the counter copy is held in core_clk while the snapshot registers take it, after the acknowledge has crossed (Registers, section 8)"

[[crossing]]
scheme = "qualified"
from   = ["u_readback_register.data"]
to     = ["u_register_ring.u_registers.readback_word"]
reason = "the read-back slice is held in core_clk while the ring's data registers take it, after the read-back acknowledge has crossed (Registers, section 8.2)"

# Synthesis names the slot and slice copies of the arbiter (select_slot and
# select_slice in the RTL) after the outputs that they drive.
[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.u_registers.readback_memory", "u_register_ring.u_registers.readback_slot",
          "u_register_ring.u_registers.readback_slice"]
to     = ["u_arbiter.select_memory", "u_arbiter.readback_node_slot", "u_arbiter.readback_node_slice"]
reason = "the select copy changes only at a start, and the core samples it only at the join edge, after the read-back request has crossed; this holds while the core_clk period is less than a third of the ring_clk period, as the integration notes require (Interface, section 7.3; Integration, section 5.1)"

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
