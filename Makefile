# ===========================================================================
# Makefile   Itacare-PPE build, test and sign-off targets
# ===========================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
BUILD        ?= build
LEVELS       := ppe_tile ppe_top

.PHONY: all model model-selftest bench early early-tile early-top doc-pictures ci signoff signoff-tile signoff-top \
        signoff-levels \
        check-sources clean

all: bench

# ---------------------------------------------------------------------------
# Flow, tools and project checks
# ---------------------------------------------------------------------------
include flow/flow.mk
include flow/views.mk
include flow/release.mk
include scripts/checks.mk
include scripts/flat_timing.mk
include scripts/ir_levels.mk

.DEFAULT_GOAL := all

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

bench-%: $(call release_design,%)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage -D design=$< -j 5 --out $(BUILD)/ci/bench-$*

# ---------------------------------------------------------------------------
# Constraints and taps before routing
# ---------------------------------------------------------------------------
early: early-tile early-top

early-tile: $(BUILD)/ppe_tile/ci/ppe_tile.def $(call release_design,ppe_tile)
	$(SIGNOFF) run signoff/ppe_tile.toml --early $< -D design=$(call release_design,ppe_tile) \
	    --out $(BUILD)/ci/early-ppe_tile

# CI does not route the tile, so the top's early check reads the placed
# tile's views.
early-top: $(CI_TOP_NETLIST) $(PLACED_VIEWS) $(call release_design,ppe_top)
	$(SIGNOFF) run signoff/ppe_top.toml --early $< -D tile_views=$(PLACED_VIEWS_DIR) \
	    -D design=$(call release_design,ppe_top) --out $(BUILD)/ci/early-ppe_top


# ---------------------------------------------------------------------------
# Sign-off of both levels
# ---------------------------------------------------------------------------

# The top's power sources are its bumps. The committed list must match the
# one that the power grid stage writes.
signoff/ppe_top.sources.toml: $(BUILD)/ppe_top/4_grid.odb $(call content,scripts/bump_sources.py)
	$(PYTHON) scripts/bump_sources.py $(BUILD)/ppe_top/bumps.tsv $@

check-sources: $(BUILD)/ppe_top/4_grid.odb $(call content,scripts/bump_sources.py)
	$(PYTHON) scripts/bump_sources.py $(BUILD)/ppe_top/bumps.tsv $(BUILD)/ppe_top/sources.toml
	diff signoff/ppe_top.sources.toml $(BUILD)/ppe_top/sources.toml

SIGNOFF_JOBS    := 8
SIGNOFF_FLAGS   ?=
RECORD          ?=
RECORD_CHECKS   := bench,size,placement,routing,power,slack,constrained,exceptions

# Each level is rebuilt to its GDS and run whole. The top's run reads the
# tile's verdict, so it starts only once the tile's run has ended. The power
# check needs only the layouts and runs beside the sign-off runs; the hand-off
# views and the checks that read sign-off's extraction follow. A release
# compares the main figures with runs/signoff.csv and cannot write it, so
# with RECORD=1 each level's figures are recorded first from the same build:
#   make signoff RECORD=1 SIGNOFF_FLAGS=--release
# A patched level runs its metal-only configuration, which names the
# patched layout and compares it with the rebuilt release. The patched
# tile's timing views are compared with the release's before the top's run.
signoff_run    = $(SIGNOFF) run $(strip $($(1)_SIGNOFF_CONFIG) $($(1)_SIGNOFF_VARS))
signoff_record = $(if $(RECORD),$(call signoff_run,$(1)) --only $(RECORD_CHECKS) --record \
                     -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(1).record)

SIGNOFF_LAYOUTS := final-tile gds-tile routed-views-tile final-top gds-top check-sources \
                   $(ppe_tile_SIGNOFF_INPUTS) $(ppe_top_SIGNOFF_INPUTS)

signoff-tile: final-tile gds-tile routed-views-tile $(ppe_tile_SIGNOFF_INPUTS) $(if $(ppe_tile_ECO),release-start)
	$(call signoff_record,ppe_tile)
	$(call signoff_run,ppe_tile) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: final-top gds-top check-sources routed-views-tile $(ppe_top_SIGNOFF_INPUTS) \
        $(if $(ppe_top_ECO),release-start) $(if $(ppe_tile_ECO),tile-views-compare)
	$(call signoff_record,ppe_top)
	$(call signoff_run,ppe_top) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-levels:
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	$(MAKE) views views-check

signoff:
	$(MAKE) $(SIGNOFF_LAYOUTS)
	$(MAKE) signoff-levels check-power
	$(MAKE) $(CHECKS_AFTER_POWER)

clean:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------------------
# Layout pictures for the documents, made from the routed levels
# ---------------------------------------------------------------------------
doc/images/ppe_tile.png: PICTURE_RESOLUTION := 0.15
doc/images/ppe_top.png: PICTURE_RESOLUTION := 0.5
doc/images/ppe_tile.png: MACRO_LEFS := $(BANK_LEF)
doc/images/ppe_top.png: MACRO_LEFS := $(TILE_FINAL_LEF)
doc/images/ppe_tile.png: $(ppe_tile_ROUTED)
doc/images/ppe_top.png: $(ppe_top_ROUTED) $(TILE_FINAL_LEF)

# Each level's final layout, patched where a patch exists
doc/images/%.png: $(call content,$(FLOW_DIR)/picture.tcl)
	mkdir -p $(@D) $(BUILD)/$*/logs
	DEF_FILE=$(basename $($*_ROUTED)).def PICTURE_FILE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    MACRO_LEFS="$(MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD)/$*/logs/doc_picture.log 2>&1

doc-pictures: doc/images/ppe_tile.png doc/images/ppe_top.png

