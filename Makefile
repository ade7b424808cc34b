# ===========================================================================
# Makefile   Itacare-PPE build, test and sign-off targets
# ===========================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
BUILD        ?= build
LEVELS       := ppe_tile ppe_top

.PHONY: all model model-selftest bench early early-tile early-top ci signoff clean

all: bench

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------
model:
	$(PYTHON) model/check_model.py

# The self-check must fail on a model with a shifted pattern index
model-selftest:
	! $(PYTHON) model/check_model.py --inject-fault pattern-index > /dev/null

# ---------------------------------------------------------------------------
# Testbench at both levels
# ---------------------------------------------------------------------------
bench: $(LEVELS:%=bench-%)

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/ci/bench-$*

# ---------------------------------------------------------------------------
# Constraints and taps before routing
# ---------------------------------------------------------------------------
early: early-tile early-top

early-tile: $(BUILD)/ppe_tile/ci/ppe_tile.def
	signoff run signoff/ppe_tile.toml --early $< --out $(BUILD)/ci/early-ppe_tile

early-top: $(BUILD)/ppe_top/synth/ppe_top.v
	signoff run signoff/ppe_top.toml --early $< --out $(BUILD)/ci/early-ppe_top

# ---------------------------------------------------------------------------
# Flow and tools
# ---------------------------------------------------------------------------
include flow/flow.mk
include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
