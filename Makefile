# ===========================================================================
# Makefile   Itacare-PPE build, test and sign-off targets
# ===========================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
BUILD        ?= build
LEVELS       := ppe_tile ppe_top

.PHONY: all model bench ci signoff clean

all: bench

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------
model:
	$(PYTHON) model/check_model.py

# ---------------------------------------------------------------------------
# Testbench at both levels
# ---------------------------------------------------------------------------
bench: $(LEVELS:%=bench-%)

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/ci/bench-$*

# ---------------------------------------------------------------------------
# Flow and tools
# ---------------------------------------------------------------------------
include flow/flow.mk
include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
