# ===========================================================================
# Makefile   Itacare-PPE build, test and sign-off targets
# ===========================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
BUILD        ?= build
LEVELS       := ppe_tile ppe_top

.PHONY: all model model-selftest bench early early-tile early-top doc-pictures ci signoff clean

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
# Testbench and its mutants at both levels
# ---------------------------------------------------------------------------
bench: $(LEVELS:%=bench-%)

# The flow exports LIBS for its stages, and the bench's C++ build would take
# it as linker input, so the sign-off runs start without it.
SIGNOFF         := env -u LIBS -u MACRO_LIBS signoff

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/ci/bench-$*

# ---------------------------------------------------------------------------
# Constraints and taps before routing
# ---------------------------------------------------------------------------
early: early-tile early-top

early-tile: $(BUILD)/ppe_tile/ci/ppe_tile.def
	$(SIGNOFF) run signoff/ppe_tile.toml --early $< --out $(BUILD)/ci/early-ppe_tile

early-top: $(BUILD)/ppe_top/synth/ppe_top.v $(BUILD)/ppe_tile/ppe_tile_tt.lib $(BUILD)/ppe_tile/ppe_tile_ff.lib
	$(SIGNOFF) run signoff/ppe_top.toml --early $< --out $(BUILD)/ci/early-ppe_top

# ---------------------------------------------------------------------------
# Flow and tools
# ---------------------------------------------------------------------------
include flow/flow.mk
include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------------------
# Layout pictures for the documents, made from the placed levels
# ---------------------------------------------------------------------------
doc/images/ppe_tile.png: PICTURE_RESOLUTION := 0.15
doc/images/ppe_top.png: PICTURE_RESOLUTION := 0.25
doc/images/ppe_tile.png: MACRO_LEFS := $(BANK_LEF)
doc/images/ppe_top.png: MACRO_LEFS := $(TILE_LEF)

doc/images/%.png: $(BUILD)/%/8_detail_place.odb $(FLOW_DIR)/picture.tcl
	mkdir -p $(@D) $(BUILD)/$*/logs
	DEF_FILE=$(BUILD)/$*/8_detail_place.def PICTURE_FILE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    MACRO_LEFS="$(MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD)/$*/logs/doc_picture.log 2>&1

doc-pictures: doc/images/ppe_tile.png doc/images/ppe_top.png

