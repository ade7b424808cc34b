# ===========================================================================
# checks.mk   Four-state, clock-gating and scan shift checks
# ===========================================================================

BUILD           ?= build
CHECKS_DIR      := $(BUILD)/checks
FLOW_HOME       ?= /opt/orfs/flow
CELL_MODELS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The checks read the netlists and chain files that the flow left, so run
# them after the layout targets.
TILE_PLACED     := $(BUILD)/ppe_tile/8_detail_place.v
TOP_PLACED      := $(BUILD)/ppe_top/8_detail_place.v
TILE_CHAINS     := $(BUILD)/ppe_tile/scan_chains.tsv
TOP_CHAINS      := $(BUILD)/ppe_top/scan_chains.tsv

.PHONY: checks checks-selftest check-fourstate check-fourstate-selftest \
        check-gating check-gating-selftest check-scan check-scan-selftest

checks: check-fourstate check-gating check-scan
checks-selftest: check-fourstate-selftest check-gating-selftest check-scan-selftest

# ---------------------------------------------------------------------------
# Four-state simulation from X
# ---------------------------------------------------------------------------

FOURSTATE       := tests/fourstate/fourstate.f --top fourstate_tb

check-fourstate:
	mkdir -p $(CHECKS_DIR)/fourstate
	$(SIMULATE_RTL) -f $(FOURSTATE) > $(CHECKS_DIR)/fourstate/open.log 2>&1 \
	    || { grep -m 20 ERROR $(CHECKS_DIR)/fourstate/open.log; exit 1; }
	grep -q "FOURSTATE PASS" $(CHECKS_DIR)/fourstate/open.log
	$(SIMULATE_RTL) -f $(FOURSTATE) +gates_closed > $(CHECKS_DIR)/fourstate/closed.log 2>&1 \
	    || { grep -m 20 ERROR $(CHECKS_DIR)/fourstate/closed.log; exit 1; }
	grep -q "FOURSTATE PASS" $(CHECKS_DIR)/fourstate/closed.log
	grep -h "clock gates held\|checked\|unknown control" $(CHECKS_DIR)/fourstate/open.log $(CHECKS_DIR)/fourstate/closed.log

# Without a core reset the outputs stay unknown, and the check must say so.
check-fourstate-selftest:
	mkdir -p $(CHECKS_DIR)/fourstate
	! $(SIMULATE_RTL) -f $(FOURSTATE) +core_reset_cycles=0 > $(CHECKS_DIR)/fourstate/no_reset.log 2>&1
	grep -m 2 "m_axis_tvalid is x" $(CHECKS_DIR)/fourstate/no_reset.log

# ---------------------------------------------------------------------------
# Clock-gated flops and SLVT share
# ---------------------------------------------------------------------------

check-gating:
	python3 scripts/gating_check.py $(TILE_PLACED)
	python3 scripts/gating_check.py $(TOP_PLACED) $(TILE_PLACED)

# Copies of the tile with every flop on the free clock and every cell SLVT
check-gating-selftest:
	mkdir -p $(CHECKS_DIR)/gating
	sed -E '/^ *(SDF|DFF)/ s/\.CLK\([^)]*\)/.CLK(core_clk)/' $(TILE_PLACED) > $(CHECKS_DIR)/gating/free_clock.v
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(TILE_PLACED) > $(CHECKS_DIR)/gating/all_slvt.v
	! python3 scripts/gating_check.py $(CHECKS_DIR)/gating/free_clock.v > $(CHECKS_DIR)/gating/free_clock.out
	grep "MISS gated_flops_pct" $(CHECKS_DIR)/gating/free_clock.out
	! python3 scripts/gating_check.py $(CHECKS_DIR)/gating/all_slvt.v > $(CHECKS_DIR)/gating/all_slvt.out
	grep "MISS slvt_cells_pct" $(CHECKS_DIR)/gating/all_slvt.out

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------

SCAN_SHIFT      = python3 scripts/scan_shift.py --simulate "$(SIMULATE_NETLIST)" --cells $(CELL_MODELS) \
                      --sram sim/fakeram_256x128.v --package tb/ppe_bench_pkg.sv

check-scan:
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_tile ppe_tile:$(TILE_PLACED):$(TILE_CHAINS)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_top ppe_top:$(TOP_PLACED):$(TOP_CHAINS) \
	    ppe_tile:$(TILE_PLACED):$(TILE_CHAINS)

# One scan input cut in the middle of chain 3 of the tile
check-scan-selftest:
	! $(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_cut --cut-chain 3 \
	    ppe_tile:$(TILE_PLACED):$(TILE_CHAINS) > $(CHECKS_DIR)/scan_cut.out
	cat $(CHECKS_DIR)/scan_cut.out
	grep -q "^    3 .*BROKEN" $(CHECKS_DIR)/scan_cut.out
