# ===========================================================================
# ppe_top.toml   Sign-off configuration of the top level
# ===========================================================================

include = ["signoff/ppe_top.limits.toml", "signoff/ppe_top.sources.toml"]
design = "$design"

# ---------------------------------------------------------------------------
# Corners and modes
# ---------------------------------------------------------------------------

# A macro's Liberty is chosen by corner, never by mode, so shift is timed at
# the kit's other names for the same three corners (WC, TC and BC load the
# SS, TT and FF libraries) and the tiles' shift views are keyed to those.
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "WC"

[[corner]]
name = "TC"

[[corner]]
name = "BC"

[[mode]]
name = "func"
sdc = ["constraints/ppe_top.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_top.shift.sdc"]
corners = ["WC", "TC", "BC"]

# ---------------------------------------------------------------------------
# Scan ends in func (a fifth of each clock's period)
# ---------------------------------------------------------------------------

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]",
        "scan_in[8]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
        "scan_out[5]", "scan_out[6]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 0.1953125]
output_ns = [0.0, 0.1953125]

[[timing.port]]
name = ["scan_in[7]", "scan_in[9]", "scan_out[7]", "scan_out[9]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------------------
# West port registers
# ---------------------------------------------------------------------------

[[timing.offset]]
name = ["u_fft_capture.capture_*", "u_ranging.rng_*"]
reason = "the west port registers hang on a short branch of core_clk for pin timing"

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
scheme = "other"
from = ["core_rst_n"]
to = ["u_tile_*.core_rst_n"]
reason = "asynchronous core reset pin into each tile, whose own synchronizer takes it; the tile's sign-off checks that crossing"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_tile_*.ring_rst_n"]
reason = "asynchronous ring reset pin into each tile, whose own synchronizer takes it; the tile's sign-off checks that crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable_request", "u_regs.enable_acknowledge", "u_regs.responses_request",
        "u_regs.responses_acknowledge"]
reason = "request and acknowledge toggles of the tile enable and response count handshakes between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.enable_hold"]
to = ["u_regs.tile_enable"]
reason = "tile enable mask held stable by the ring side while the synchronized request loads it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.responses_hold"]
to = ["u_regs.responses_ring"]
reason = "response count held stable by the core side, which answers every request through a core reset too and changes it only with its acknowledge, while the synchronized acknowledge loads it"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan; the top's own registers are stitched by location into chain 9 (ring_clk) and behind each tile's core_clk chains into chains 0 to 6 and 8, which then drive scan_out"

# The spare cells (spare_*) have inputs tied low and open outputs. The
# structure check finds no constant output among them, and an allowance
# that matches no finding fails it, so they need no [[allow]] entry.

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# REVISION of the previous release in the RTL
[[fault]]
name = "revision_previous_release_bench"
patch = "tests/faults/revision_previous_release.patch"
fails = "bench"

[[fault]]
name = "revision_previous_release_source"
patch = "tests/faults/revision_previous_release.patch"
command = "make check-revision-source"
says = "REVISION FAIL: the RTL constant 0200 differs from"

[[fault]]
name = "responses_acknowledge_in_reset"
patch = "tests/faults/responses_acknowledge_in_reset.patch"
command = "make check-crossings"
says = "CROSSING FAIL"

# ---------------------------------------------------------------------------
# Macros and layout
# ---------------------------------------------------------------------------

[vars]
design = "designs/ppe_top.json"
tile_views = "build/ppe_tile/routed"
final = "build/ppe_top/13_final"
synth = "build/ppe_top/synth/ppe_top.v"

[[macro]]
name = "ppe_tile"
lef = "$tile_views/ppe_tile.lef"
gds = "build/ppe_tile/ppe_tile.gds"
lib.SS = "$tile_views/ppe_tile_ss.lib"
lib.TT = "$tile_views/ppe_tile_tt.lib"
lib.FF = "$tile_views/ppe_tile_ff.lib"
lib.WC = "$tile_views/ppe_tile_shift_ss.lib"
lib.TC = "$tile_views/ppe_tile_shift_tt.lib"
lib.BC = "$tile_views/ppe_tile_shift_ff.lib"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The tiles' timing views carry no power, so each tile draws its own
# sign-off run's workload power (run T3) in the power and IR checks.
[power]
corner = "TT"
macro_mw.ppe_tile = 30.5

[files]
synth = "$synth"
def = "$final.def"
gds = "build/ppe_top/ppe_top.gds"
