# ===========================================================================
# ppe_tile.toml   Sign-off configuration of the channel tile
# ===========================================================================

include = "signoff/ppe_tile.limits.toml"
design = "$design"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/ppe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_tile.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the tile (specification section 10)
# ---------------------------------------------------------------------------

[[timing.port]]
name = ["in_*", "res_*", "rgr_*"]
modes = ["func"]
input_ns = [0.0, 0.48828125]
output_ns = [0.0, 0.48828125]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.48828125]
output_ns = [0.0, 0.48828125]

[[timing.port]]
name = ["ring_*", "scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_first", "u_core_reset.release_second"]
reason = "asynchronous core reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_first", "u_ring_reset.release_second"]
reason = "asynchronous ring reset pin into its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "request and acknowledge toggles of the register handshake between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer"]
to = ["u_regs.m_minus_one", "u_regs.seed", "u_regs.threshold"]
reason = "configuration words held stable by the ring side while the synchronized request loads them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold"]
to = ["u_regs.ring_status"]
reason = "status words held stable by the core side, which answers every request through a core reset too and changes them only with its acknowledge, while the synchronized acknowledge loads them"

# ---------------------------------------------------------------------------
# Scan and synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# The spare cells (spare_*) have inputs tied low and open outputs. The
# structure check finds no constant output among them, and an allowance
# that matches no finding fails it, so they need no [[allow]] entry.

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile's clock gates take scan_en at their test pin and its resets need no bypass in shift, so scan_mode is not read inside the tile"

[[retimed]]
registers = ["u_finalize.u_equalize.u_reciprocal.*", "u_finalize.u_equalize.mantissa_3*",
             "u_finalize.u_cordic.stage_x*", "u_finalize.u_cordic.stage_y*",
             "u_ingest.stage4_state*", "u_banks.g_bank*.bank_write_data*"]
reason = "synthesis renamed the divider stages of the reciprocal and merged register bits that are equal from reset on; the equivalence check of the landing script proves the netlist equal to the RTL"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/slot_load_without_reset.patch"
command = "make check-slot-reset"
says = "SLOT RESET FAIL"

[[fault]]
name = "disable_notice_ignored"
patch = "tests/faults/disable_notice_ignored.patch"
fails = "bench"

[[fault]]
name = "status_acknowledge_in_reset"
patch = "tests/faults/status_acknowledge_in_reset.patch"
command = "make check-crossings"
says = "CROSSING FAIL"

# ---------------------------------------------------------------------------
# Macros and layout
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[vars]
design = "designs/ppe_tile.json"
synth = "build/ppe_tile/synth/ppe_tile.v"
final = "build/ppe_tile/13_final"

[files]
synth = "$synth"
def = "$final.def"
gds = "build/ppe_tile/ppe_tile.gds"
