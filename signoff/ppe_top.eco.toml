# ===========================================================================
# ppe_top.eco.toml   Metal-only change of the top level
# ===========================================================================

# The patched layout and, after an RTL change, the resynthesized reference
# and the patched design are given by make as -D final, -D synth and -D design.
include = "signoff/ppe_top.toml"
name = "ppe_top-eco"

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

# The start is release 3.0's routed level, rebuilt from the commit that
# release/3.0.tsv names and checked against its hashes (make release-start).

# No spare or tie cell is excepted, because an except entry that matches no
# change fails the check.
[frozen]
start = "build/release/start/ppe_top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# A run on the unpatched layout would compare the release with itself.
[[goal]]
figure = "nets_rerouted"
min = 1
