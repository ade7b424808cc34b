# ===========================================================================
# ppe_tile.toml   Sign-off configuration of the channel tile
# ===========================================================================

include = "signoff/ppe_tile.limits.toml"
design = "designs/ppe_tile.json"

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
# Macros and layout
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[files]
synth = "build/ppe_tile/synth/ppe_tile.v"
def = "build/ppe_tile/13_final.def"
gds = "build/ppe_tile/ppe_tile.gds"
