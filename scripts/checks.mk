# ===========================================================================
# checks.mk   Four-state, gating, scan, REVISION and power checks
# ===========================================================================

BUILD           ?= build
CHECKS_DIR      := $(BUILD)/checks
FLOW_HOME       ?= /opt/orfs/flow
CELL_MODELS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The checks read the netlists and chain files that the flow left, so run
# them after the layout targets: each level's final netlist, else its
# placed one.
level_netlist    = $(firstword $(wildcard $(basename $($(1)_ROUTED)).v) $(BUILD)/$(1)/8_detail_place.v)
TILE_NETLIST_LAID     := $(call level_netlist,ppe_tile)
TOP_NETLIST_LAID      := $(call level_netlist,ppe_top)
TILE_CHAINS     := $(BUILD)/ppe_tile/scan_chains.tsv
TOP_CHAINS      := $(BUILD)/ppe_top/scan_chains.tsv

.PHONY: checks checks-selftest check-power-ir check-fourstate check-fourstate-selftest \
        check-slot-reset check-slot-reset-selftest check-crossings \
        check-gating check-gating-selftest check-scan check-scan-selftest check-revision check-revision-selftest \
        check-spares check-spares-selftest check-equivalence check-equivalence-tile check-equivalence-top \
        check-equivalence-selftest equivalence-fault check-crossings-selftest

# The IR check loads the largest full load that the power check measured.
CHECKS_AFTER_POWER := check-fourstate check-gating check-scan check-spares check-spare-skew check-revision check-ir \
                      check-flat-timing check-slot-reset check-crossings check-equivalence

checks: check-fourstate check-gating check-scan check-spares check-spare-skew check-revision check-power-ir \
        check-flat-timing check-slot-reset check-crossings check-equivalence

check-power-ir:
	$(MAKE) check-power
	$(MAKE) check-ir
checks-selftest: check-fourstate-selftest check-gating-selftest check-scan-selftest check-spares-selftest \
                 check-revision-selftest check-slot-reset-selftest check-crossings-selftest \
                 check-spare-skew-selftest check-power-selftest check-ir-selftest check-flat-timing-selftest \
                 check-equivalence-selftest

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
# Slot registers through a core reset, from random starts
# ---------------------------------------------------------------------------

# Each seed draws a new start state, the core reset synchronizer included.
# Its four flops let 0 to 3 core_clk edges pass before the tile samples its
# reset, and the seeds must cover each of these start latencies.
SLOT_RESET_FILES     := tests/slot_reset/slot_reset.f
SLOT_RESET_DIR       := $(CHECKS_DIR)/slot_reset
SLOT_RESET_SEEDS     := 1 2 3 4 5 6 7 8
SLOT_RESET_LATENCIES := 0 1 2 3
SLOT_RESET_FAULT     := tests/faults/slot_load_without_reset.patch
SLOT_RESET_FAULT_DIR := $(SLOT_RESET_DIR)/fault

# $(call slot_reset_run,FILE_LIST,SEED,LOG)
slot_reset_run   = $(call simulate_random_start,$(2),ppe_tile) -f $(1) --top slot_reset_tb +seed=$(2) > $(3) 2>&1

check-slot-reset:
	mkdir -p $(SLOT_RESET_DIR)
	rm -f $(SLOT_RESET_DIR)/seed*.log
	for seed in $(SLOT_RESET_SEEDS); do \
	    $(call slot_reset_run,$(SLOT_RESET_FILES),$$seed,$(SLOT_RESET_DIR)/seed$$seed.log) \
	        || { grep -h "expected\|pending\|SLOT RESET" $(SLOT_RESET_DIR)/seed$$seed.log; exit 1; }; \
	    grep -q "^SLOT RESET PASS" $(SLOT_RESET_DIR)/seed$$seed.log || exit 1; \
	    grep -h "^seed\|start latency\|with a slot load pending\|mismatches" $(SLOT_RESET_DIR)/seed$$seed.log; \
	done
	for latency in $(SLOT_RESET_LATENCIES); do \
	    grep -q "^start latency $$latency edges" $(SLOT_RESET_DIR)/seed*.log \
	        || { echo "no seed starts with a latency of $$latency edges"; exit 1; }; \
	done

# The same seeds on a copy of the RTL whose slot registers load in reset
check-slot-reset-selftest:
	rm -rf $(SLOT_RESET_FAULT_DIR)
	mkdir -p $(SLOT_RESET_FAULT_DIR)
	cp -r rtl $(SLOT_RESET_FAULT_DIR)/rtl
	patch -p1 -s -d $(SLOT_RESET_FAULT_DIR) < $(SLOT_RESET_FAULT)
	sed 's#^rtl/#$(SLOT_RESET_FAULT_DIR)/rtl/#' rtl/ppe_tile.f > $(SLOT_RESET_FAULT_DIR)/rtl/ppe_tile.f
	sed 's#^-f rtl/#-f $(SLOT_RESET_FAULT_DIR)/rtl/#' $(SLOT_RESET_FILES) > $(SLOT_RESET_FAULT_DIR)/slot_reset.f
	grep -q "^-f $(SLOT_RESET_FAULT_DIR)/rtl/ppe_tile.f" $(SLOT_RESET_FAULT_DIR)/slot_reset.f
	! grep -q "^rtl/" $(SLOT_RESET_FAULT_DIR)/rtl/ppe_tile.f
	for seed in $(SLOT_RESET_SEEDS); do \
	    ! $(call slot_reset_run,$(SLOT_RESET_FAULT_DIR)/slot_reset.f,$$seed,$(SLOT_RESET_FAULT_DIR)/seed$$seed.log) \
	        || { echo "seed $$seed passes with the slot load in reset"; exit 1; }; \
	    grep "^SLOT RESET FAIL" $(SLOT_RESET_FAULT_DIR)/seed$$seed.log || exit 1; \
	    grep -h "start latency" $(SLOT_RESET_FAULT_DIR)/seed$$seed.log; \
	    grep -m 1 "slot_i is" $(SLOT_RESET_FAULT_DIR)/seed$$seed.log || exit 1; \
	done

# ---------------------------------------------------------------------------
# Register crossings through core and ring resets
# ---------------------------------------------------------------------------

# tile_regs and top_regs alone, with 400 core resets of the minimum length,
# longer core resets and ring resets at random spacing. Every ring-side and
# core-side load must find its word stable for a core period, every request
# must be answered before the next, the status must read cleared from 8
# ring cycles after a core reset acts, and from the fourth ring edge after
# a ring reset the ring-side copies must hold a value of the last 8 ring
# cycles. The run from unknowns is followed by runs whose registers of both
# modules start at random values, as after power-up. Make does not echo
# the loop of random starts, whose text holds the words of a failure: the
# output says CROSSING FAIL only when a run fails.
CROSSING_FILES  := tests/crossing/crossing.f
CROSSING_DIR    := $(CHECKS_DIR)/crossing
CROSSING_SEED   ?= 1
CROSSING_LOG    := $(CROSSING_DIR)/crossing.log
CROSSING_LINES  := ^seed\|^resets\|loads:\|^request toggles\|^core copies\|^status in held\|^ring copies\|^CROSSING
CROSSING_RANDOM_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

check-crossings:
	mkdir -p $(CROSSING_DIR)
	$(SIMULATE_RTL) -f $(CROSSING_FILES) --top crossing_tb +seed=$(CROSSING_SEED) > $(CROSSING_LOG) 2>&1 \
	    || { grep -h -m 20 "^violation" $(CROSSING_LOG); grep -h "$(CROSSING_LINES)" $(CROSSING_LOG); \
	         tail -2 $(CROSSING_LOG); exit 1; }
	grep -h "$(CROSSING_LINES)" $(CROSSING_LOG)
	grep -q "^CROSSING PASS" $(CROSSING_LOG)
	@for seed in $(CROSSING_RANDOM_SEEDS); do \
	    log=$(CROSSING_DIR)/random$$seed.log; \
	    $(call simulate_random_start,$$seed,tile_regs top_regs) -f $(CROSSING_FILES) --top crossing_tb \
	        +seed=$$seed > $$log 2>&1 \
	        || { grep -h -m 20 "^violation" $$log; tail -2 $$log; echo "CROSSING FAIL: random start $$seed"; exit 1; }; \
	    grep -q "^CROSSING PASS" $$log || { echo "CROSSING FAIL: random start $$seed has no verdict"; exit 1; }; \
	    echo "random start $$seed: $$(grep -h '^power-up: primed' $$log)"; \
	    echo "random start $$seed: $$(grep -h '^ring copies from' $$log)"; \
	done
	echo "CROSSING PASS: the run from unknowns and $(words $(CROSSING_RANDOM_SEEDS)) random starts"

# Copies of the RTL in which a core reset forces one acknowledge low, and
# in which a handshake takes its acknowledge a ring cycle late, so that the
# copy lags a frame behind the interface's rule after a ring reset
CROSSING_FAULTS := status_acknowledge_in_reset responses_acknowledge_in_reset status_sample_late \
                   responses_sample_late
crossing_says_status_sample_late    := ring edges after a ring reset, ring_status
crossing_says_responses_sample_late := ring edges after a ring reset, responses_ring

check-crossings-selftest:
	for fault in $(CROSSING_FAULTS); do \
	    rm -rf $(CROSSING_DIR)/$$fault && mkdir -p $(CROSSING_DIR)/$$fault && cp -r rtl $(CROSSING_DIR)/$$fault/rtl && \
	    patch -p1 -s -d $(CROSSING_DIR)/$$fault < tests/faults/$$fault.patch && \
	    sed 's#^rtl/#$(CROSSING_DIR)/'$$fault'/rtl/#' $(CROSSING_FILES) > $(CROSSING_DIR)/$$fault/crossing.f && \
	    grep -q "^$(CROSSING_DIR)/$$fault/rtl/tile_regs.sv" $(CROSSING_DIR)/$$fault/crossing.f || exit 1; \
	    ! $(SIMULATE_RTL) -f $(CROSSING_DIR)/$$fault/crossing.f --top crossing_tb +seed=$(CROSSING_SEED) \
	        > $(CROSSING_DIR)/$$fault/crossing.log 2>&1 || { echo "$$fault passes the crossing test"; exit 1; }; \
	    grep "^CROSSING FAIL" $(CROSSING_DIR)/$$fault/crossing.log || exit 1; \
	done
	$(foreach fault,$(filter %_sample_late,$(CROSSING_FAULTS)), \
	    grep -m 1 "^violation: .*$(crossing_says_$(fault))" $(CROSSING_DIR)/$(fault)/crossing.log &&) true

# ---------------------------------------------------------------------------
# Clock-gated flops and SLVT share
# ---------------------------------------------------------------------------

check-gating:
	python3 scripts/gating_check.py $(TILE_NETLIST_LAID)
	python3 scripts/gating_check.py $(TOP_NETLIST_LAID) $(TILE_NETLIST_LAID)

# Copies of the tile with every flop on the free clock and every cell SLVT
check-gating-selftest:
	mkdir -p $(CHECKS_DIR)/gating
	sed -E '/^ *(SDF|DFF)/ s/\.CLK\([^)]*\)/.CLK(core_clk)/' $(TILE_NETLIST_LAID) > $(CHECKS_DIR)/gating/free_clock.v
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(TILE_NETLIST_LAID) > $(CHECKS_DIR)/gating/all_slvt.v
	! python3 scripts/gating_check.py $(CHECKS_DIR)/gating/free_clock.v > $(CHECKS_DIR)/gating/free_clock.out
	grep "MISS gated_flops_pct" $(CHECKS_DIR)/gating/free_clock.out
	! python3 scripts/gating_check.py $(CHECKS_DIR)/gating/all_slvt.v > $(CHECKS_DIR)/gating/all_slvt.out
	grep "MISS slvt_cells_pct" $(CHECKS_DIR)/gating/all_slvt.out

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------

SCAN_SHIFT      = python3 scripts/scan_shift.py --simulate "$(SIMULATE_NETLIST)" --cells $(CELL_MODELS) \
                      --sram sim/fakeram_256x128.v --package tb/ppe_bench_pkg.sv

# Each core_clk chain of the top runs through the seven core_clk chains of
# one tile, and the core_clk chains must come within 2% of their mean.
TOP_THROUGH     := $(foreach chain,0 1 2 3 4 5 6,--through $(chain):u_tile_$(chain):0-6) --through 8:u_tile_7:0-6
TOP_BALANCE     := --balance 0,1,2,3,4,5,6,8 --balance-pct 2

check-scan:
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_tile ppe_tile:$(TILE_NETLIST_LAID):$(TILE_CHAINS)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_top $(TOP_THROUGH) $(TOP_BALANCE) \
	    ppe_top:$(TOP_NETLIST_LAID):$(TOP_CHAINS) ppe_tile:$(TILE_NETLIST_LAID):$(TILE_CHAINS)

# One scan input cut in the middle of chain 3 of the tile, and the tile's
# core_clk chain 0 against its far shorter ring_clk chain 7
check-scan-selftest:
	! $(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_cut --cut-chain 3 \
	    ppe_tile:$(TILE_NETLIST_LAID):$(TILE_CHAINS) > $(CHECKS_DIR)/scan_cut.out
	cat $(CHECKS_DIR)/scan_cut.out
	grep -q "^    3 .*BROKEN" $(CHECKS_DIR)/scan_cut.out
	! $(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_unbalanced --balance 0,7 --balance-pct 2 \
	    ppe_tile:$(TILE_NETLIST_LAID):$(TILE_CHAINS) > $(CHECKS_DIR)/scan_unbalanced.out
	grep "^MISS scan_longest_over_mean_pct" $(CHECKS_DIR)/scan_unbalanced.out

# ---------------------------------------------------------------------------
# Spare groups of both routed levels
# ---------------------------------------------------------------------------

SPARE_CHECK     = python3 scripts/spare_check.py --lef $(SC_LEFS)
TILE_DEF_LAID   := $(basename $(ppe_tile_ROUTED)).def
TOP_DEF_LAID    := $(basename $(ppe_top_ROUTED)).def

# A patched level's spares that its patch put to use are named by the
# patch's report.
spares_used      = $(if $($(1)_ECO),--used $($(1)_ECO_DIR)/reports/eco.rpt)

check-spares:
	$(SPARE_CHECK) --def $(TILE_DEF_LAID) --chains $(TILE_CHAINS) --settings flow/settings/ppe_tile.tcl \
	    $(call spares_used,ppe_tile)
	$(SPARE_CHECK) --def $(TOP_DEF_LAID) --chains $(TOP_CHAINS) --settings flow/settings/ppe_top.tcl \
	    $(call spares_used,ppe_top)

# Copies of the tile's DEF with every spare moved to the die's corner, and
# with one spare NAND2 input taken off its tie net. A patched tile must fail
# without its patch report, and with a report that names a missing spare.
check-spares-selftest:
	mkdir -p $(CHECKS_DIR)/spares
	awk '/^ *- spare_/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 0 0 )") } 1' $(TILE_DEF_LAID) \
	    > $(CHECKS_DIR)/spares/moved.def
	! $(SPARE_CHECK) --def $(CHECKS_DIR)/spares/moved.def --chains $(TILE_CHAINS) \
	    --settings flow/settings/ppe_tile.tcl > $(CHECKS_DIR)/spares/moved.out
	grep "^MISS register group finalize_slot: nearest spare" $(CHECKS_DIR)/spares/moved.out
	sed 's/( spare_03_nand2_0 A ) //' $(TILE_DEF_LAID) > $(CHECKS_DIR)/spares/untied.def
	! $(SPARE_CHECK) --def $(CHECKS_DIR)/spares/untied.def --chains $(TILE_CHAINS) \
	    --settings flow/settings/ppe_tile.tcl > $(CHECKS_DIR)/spares/untied.out
	grep -x "MISS group 03: input spare_03_nand2_0/A is open" $(CHECKS_DIR)/spares/untied.out
ifneq ($(ppe_tile_ECO),)
	! $(SPARE_CHECK) --def $(TILE_DEF_LAID) --chains $(TILE_CHAINS) --settings flow/settings/ppe_tile.tcl \
	    > $(CHECKS_DIR)/spares/unlisted.out
	grep -m 1 "^MISS group [0-9]*: input spare_.* not on the tie net" $(CHECKS_DIR)/spares/unlisted.out
	printf 'cells changed    1\n  spare_99_inv_0    rewired\n' > $(CHECKS_DIR)/spares/stray.rpt
	! $(SPARE_CHECK) --def $(TILE_DEF_LAID) --chains $(TILE_CHAINS) --settings flow/settings/ppe_tile.tcl \
	    --used $(CHECKS_DIR)/spares/stray.rpt > $(CHECKS_DIR)/spares/stray.out
	grep -x "MISS used spare spare_99_inv_0 is not in $(TILE_DEF_LAID)" $(CHECKS_DIR)/spares/stray.out
endif

# ---------------------------------------------------------------------------
# Clock skew that the spare flops add
# ---------------------------------------------------------------------------

# Each spare flop hangs on the gated leaf of a register near it, so it may
# widen the spread of clock arrival at the slow corner by SPARE_SKEW_PS at
# most. The flow's own extraction of each final layout is read.
SPARE_SKEW_PS   ?= 2.0
SPARE_SKEW_DIR  := $(CHECKS_DIR)/spare_skew

# $(call spare_skew,TOP,NETLIST,SPEF,SDC,LIBS,OUT)
spare_skew       = SKEW_TOP=$(strip $(1)) SKEW_NETLIST=$(strip $(2)) SKEW_SPEF=$(strip $(3)) SKEW_SDC=$(strip $(4)) \
                   SKEW_LIBS="$(strip $(5))" \
                   SKEW_CLOCKS="core_clk ring_clk" SKEW_PREFIX=$(spare_prefix) SKEW_LIMIT_PS=$(SPARE_SKEW_PS) \
                   sta -no_splash -threads 2 -exit scripts/spare_skew.tcl > $(strip $(6)) 2>&1; \
                   status=$$?; grep "^SKEW" $(strip $(6)); exit $$status
spare_prefix    := spare_
TILE_SKEW_LIBS   = $(call corner_libs,SS) $(BANK_LIB)
TOP_SKEW_LIBS    = $(call corner_libs,SS) $(TILE_FINAL_VIEWS_DIR)/ppe_tile_ss.lib

.PHONY: check-spare-skew check-spare-skew-selftest

check-spare-skew:
	mkdir -p $(SPARE_SKEW_DIR)
	$(call spare_skew,ppe_tile,$(basename $(ppe_tile_ROUTED)).v,$(basename $(ppe_tile_ROUTED)).spef,\
	    constraints/ppe_tile.func.sdc,$(TILE_SKEW_LIBS),$(SPARE_SKEW_DIR)/ppe_tile.log)
	$(call spare_skew,ppe_top,$(basename $(ppe_top_ROUTED)).v,$(basename $(ppe_top_ROUTED)).spef,\
	    constraints/ppe_top.func.sdc,$(TOP_SKEW_LIBS),$(SPARE_SKEW_DIR)/ppe_top.log)

# A copy of the tile's netlist with one spare flop on the clock port, ahead
# of every gate and buffer of the tree, must fail.
check-spare-skew-selftest:
	mkdir -p $(SPARE_SKEW_DIR)
	awk '/^ *SDFH.* spare_05_flop / { flop = 1 } flop && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(core_clk)"); flop = 0 } 1' \
	    $(basename $(ppe_tile_ROUTED)).v > $(SPARE_SKEW_DIR)/early_spare.v
	test $$(diff $(basename $(ppe_tile_ROUTED)).v $(SPARE_SKEW_DIR)/early_spare.v | grep -c '^>') -eq 1
	! ( $(call spare_skew,ppe_tile,$(SPARE_SKEW_DIR)/early_spare.v,$(basename $(ppe_tile_ROUTED)).spef,\
	    constraints/ppe_tile.func.sdc,$(TILE_SKEW_LIBS),$(SPARE_SKEW_DIR)/early_spare.log) )
	grep "^SKEW core_clk .* FAIL$$" $(SPARE_SKEW_DIR)/early_spare.log

# ---------------------------------------------------------------------------
# REVISION of the release, with each bit moved to its spare tie
# ---------------------------------------------------------------------------

# Both routed netlists, the tiles included, since every ring word passes
# them. A synthesized top can stand in before the layout exists, for
# example REVISION_NETLIST=build/ppe_top/synth/ppe_top.v.
REVISION_NETLIST      ?= $(basename $(ppe_top_ROUTED)).v
REVISION_TILE_NETLIST ?= $(basename $(ppe_tile_ROUTED)).v
REVISION_RTL          := $(call eco_source,rtl/top_regs.sv)
REVISION_DIR          := $(CHECKS_DIR)/revision

# The expected value comes from the release number, never from the RTL.
REVISION_SOURCE = python3 scripts/revision_check.py --release-file $(RELEASE_DIR)/number
REVISION_CHECK  = $(REVISION_SOURCE) --rtl $(REVISION_RTL) --simulate "$(SIMULATE_NETLIST)" --cells $(CELL_MODELS) \
                      --sram sim/fakeram_256x128.v --package tb/ppe_bench_pkg.sv \
                      --testbench tests/revision/revision_tb.sv

.PHONY: check-revision-source check-revision-source-selftest

check-revision-source: $(if $(ECO_RTL_PATCH),$(ECO_RTL_STAMP))
	$(REVISION_SOURCE) --rtl $(REVISION_RTL)

check-revision: $(if $(ECO_RTL_PATCH),$(ECO_RTL_STAMP))
	$(REVISION_CHECK) --work $(REVISION_DIR) $(REVISION_NETLIST) $(REVISION_TILE_NETLIST)

# The RTL of release 1.4 against the release being made
check-revision-source-selftest:
	mkdir -p $(REVISION_DIR)
	sed "s/REVISION = 16'h[0-9A-Fa-f]*;/REVISION = 16'h0104;/" $(REVISION_RTL) > $(REVISION_DIR)/top_regs_0104.sv
	! $(REVISION_SOURCE) --rtl $(REVISION_DIR)/top_regs_0104.sv > $(REVISION_DIR)/previous_release.out
	grep "^REVISION FAIL: the RTL constant 0104 differs from $(RELEASE_REVISION) of release $(RELEASE_NUMBER)$$" \
	    $(REVISION_DIR)/previous_release.out

# Copies with bit 5 read from its spare tie and with the spare tie of bit 9
# removed, and a top netlist that does not exist
check-revision-selftest: check-revision-source-selftest
	! $(REVISION_CHECK) --work $(REVISION_DIR)/spare_fed --fault feed-from-spare:5 \
	    $(REVISION_NETLIST) $(REVISION_TILE_NETLIST) > $(REVISION_DIR)/spare_fed.out
	grep "^REVISION FAIL: after reset" $(REVISION_DIR)/spare_fed.out
	grep -q "^REVISION FAIL: bit 5: the tie in use" $(REVISION_DIR)/spare_fed.out
	! $(REVISION_CHECK) --work $(REVISION_DIR)/spare_removed --fault remove-spare:9 \
	    $(REVISION_NETLIST) $(REVISION_TILE_NETLIST) > $(REVISION_DIR)/spare_removed.out
	grep "^FAIL: bit 9: no instance u_regs.u_revision.g_bit\[9\].u_tie_" $(REVISION_DIR)/spare_removed.out
	! $(REVISION_CHECK) --work $(REVISION_DIR)/missing $(REVISION_DIR)/missing/ppe_top.v \
	    $(REVISION_TILE_NETLIST) > $(REVISION_DIR)/missing.out
	grep "^FAIL: .*ppe_top.v does not exist" $(REVISION_DIR)/missing.out

# ---------------------------------------------------------------------------
# Equivalence of the final netlists
# ---------------------------------------------------------------------------

# Each level's final netlist against the RTL, or against its patched copy
# where there is an RTL patch, with scan held off. The top keeps the tile as
# a black box compared at its pins, and the tile's own proof covers what
# lies inside.
EQUIVALENCE_DIR    := $(CHECKS_DIR)/equivalence
EQUIVALENCE_RTL    := $(if $(ECO_RTL_PATCH),$(ECO_RTL_FILES))
EQUIVALENCE_STAMP  := $(if $(ECO_RTL_PATCH),$(ECO_RTL_STAMP))
TILE_NETLIST_FINAL := $(basename $(ppe_tile_ROUTED)).v
TOP_NETLIST_FINAL  := $(basename $(ppe_top_ROUTED)).v

$(EQUIVALENCE_DIR)/ppe_tile/%: export MACRO_LIBS := $(BANK_LIB)
$(EQUIVALENCE_DIR)/ppe_top/%: export MACRO_LIBS :=

$(eval $(call equivalence_rules,check-equivalence-tile,ppe_tile,$(TILE_NETLIST_FINAL),$(ppe_tile_DIR)/synth,$\
    $(EQUIVALENCE_DIR)/ppe_tile,,$(EQUIVALENCE_RTL),$(EQUIVALENCE_STAMP)))
$(eval $(call equivalence_rules,check-equivalence-top,ppe_top,$(TOP_NETLIST_FINAL),$(ppe_top_DIR)/synth,$\
    $(EQUIVALENCE_DIR)/ppe_top,ppe_tile,$(EQUIVALENCE_RTL),$(EQUIVALENCE_STAMP)))

# One proof at a time, so that the pinned thread count holds under make -j
check-equivalence-top: check-equivalence-tile
check-equivalence: check-equivalence-tile check-equivalence-top

# A copy of the final tile with its first AND2 turned into an OR2 must be
# found different.
EQUIVALENCE_FAULT  := $(EQUIVALENCE_DIR)/and_to_or

$(EQUIVALENCE_FAULT).v: $(TILE_NETLIST_FINAL)
	mkdir -p $(@D)
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $@
	diff $< $@ | grep "^> "

$(EQUIVALENCE_FAULT)/%: export MACRO_LIBS := $(BANK_LIB)

$(eval $(call equivalence_rules,equivalence-fault,ppe_tile,$(EQUIVALENCE_FAULT).v,$(ppe_tile_DIR)/synth,$\
    $(EQUIVALENCE_FAULT),,$(EQUIVALENCE_RTL),$(EQUIVALENCE_STAMP)))

check-equivalence-selftest: $(EQUIVALENCE_FAULT)/job.yaml
	! $(call prove_equivalence,$(EQUIVALENCE_FAULT),ppe_tile with one AND2 made an OR2)
	grep -qx "not equivalent" $(EQUIVALENCE_FAULT)/verdict

# ---------------------------------------------------------------------------
# Idle and two-channel power against full load, in each configuration
# ---------------------------------------------------------------------------

POWER_DIR       := $(BUILD)/power
POWER_BENCH     := $(POWER_DIR)/bench/power_bench
# A patched level is measured with the patched RTL and testbench.
POWER_TESTBENCH := $(call eco_source,tb/ppe_tb.sv)
POWER_FILES     := tb/ppe_bench_pkg.sv tb/ppe_ref_pkg.sv tb/ppe_stim_pkg.sv sim/fakeram_256x128.v \
                   sim/ICGx1_ASAP7_75t_R.v sim/TIEHIx1_ASAP7_75t_R.v sim/TIELOx1_ASAP7_75t_R.v \
                   sim/AND2x2_ASAP7_75t_R.v -f $(call eco_source,rtl/ppe_top.f) $(POWER_TESTBENCH) \
                   scripts/power_trace.cpp
POWER_SOURCES   := $(filter-out -f $(ECO_RTL_ROOT)/%,$(POWER_FILES)) rtl/ppe_tile.f $(wildcard rtl/*.sv) \
                   $(if $(ECO_RTL_PATCH),$(ECO_RTL_STAMP))

# The RTL bench gives each workload's window, and the routed netlists run
# that window again for their activity. The fields in braces of
# SIMULATE_ACTIVITY are filled in by the script.
POWER_NETLIST_SOURCES := tb/ppe_bench_pkg.sv tb/ppe_ref_pkg.sv tb/ppe_stim_pkg.sv sim/fakeram_256x128.v
POWER_TABLE     ?= $(POWER_DIR)/power_figures.rst
POWER_LOAD      := $(POWER_DIR)/full_load.json
POWER_RUN       ?=
# A netlist run keeps about one core busy in 1.8 GB, so six go side by side.
POWER_JOBS      ?= 6

# Each level's newest final layout, else its placed one. The check copies
# it first, because a layout run may rewrite it meanwhile.
power_source     = $(if $(wildcard $(basename $($(1)_ROUTED)).def),$(basename $($(1)_ROUTED)),$(BUILD)/$(1)/8_detail_place)
power_layout     = $(notdir $(call power_source,$(1)))
power_spef       = $(if $(wildcard $(basename $($(1)_ROUTED)).spef),$(POWER_DIR)/layout/$(1)/$(notdir $(basename $($(1)_ROUTED))).spef)
TILE_POWER       = $(POWER_DIR)/layout/ppe_tile/$(call power_layout,ppe_tile)
TOP_POWER        = $(POWER_DIR)/layout/ppe_top/$(call power_layout,ppe_top)
TT_LIBS          = $(call corner_libs,TT)

POWER_SESSION   := openroad -no_splash -exit -threads 1
POWER_SHARES     = python3 scripts/power_shares.py --work $(POWER_DIR)

.PHONY: check-power check-power-selftest power-layouts

$(POWER_BENCH): $(call content,$(POWER_SOURCES))
	rm -rf $(@D) && mkdir -p $(POWER_DIR)
	$(call build_traced_bench,$(@D),$(POWER_FILES))

power-layouts:
	rm -rf $(POWER_DIR)/layout && mkdir -p $(POWER_DIR)/layout/ppe_tile $(POWER_DIR)/layout/ppe_top
	cp $(wildcard $(foreach kind,def v spef,$(call power_source,ppe_tile).$(kind))) \
	    $(POWER_DIR)/layout/ppe_tile
	cp $(wildcard $(foreach kind,def v spef,$(call power_source,ppe_top).$(kind))) \
	    $(POWER_DIR)/layout/ppe_top
	ls -l --time-style=+%H:%M $(call power_source,ppe_tile).* $(call power_source,ppe_top).*

check-power: $(POWER_BENCH) power-layouts
	PLATFORM_DIR=$(PLATFORM_DIR) $(POWER_SHARES) measure --bench $(POWER_BENCH) \
	    --plusarg +revision=$(RELEASE_REVISION) --simulate "$(SIMULATE_ACTIVITY)" --cells $(CELL_MODELS) --sources $(POWER_NETLIST_SOURCES) \
	    --testbench $(POWER_TESTBENCH) --top-netlist $(TOP_POWER).v --tile-netlist $(TILE_POWER).v \
	    --layout "$(POWER_SESSION)" --script scripts/power_level.tcl --jobs $(POWER_JOBS) \
	    --top-env "POWER_DEF=$(TOP_POWER).def POWER_SPEF=$(call power_spef,ppe_top) \
	        POWER_SDC=constraints/ppe_top.func.sdc 'POWER_LEFS=$(TECH_LEF) $(SC_LEFS) $(TILE_FINAL_LEF)' \
	        'POWER_LIBS=$(strip $(TT_LIBS)) $(TILE_FINAL_VIEWS_DIR)/ppe_tile_tt.lib'" \
	    --tile-env "POWER_DEF=$(TILE_POWER).def POWER_SPEF=$(call power_spef,ppe_tile) \
	        POWER_SDC=constraints/ppe_tile.func.sdc 'POWER_LEFS=$(TECH_LEF) $(SC_LEFS) $(BANK_LEF)' \
	        'POWER_LIBS=$(strip $(TT_LIBS)) $(BANK_LIB)'"
	set -o pipefail; $(POWER_SHARES) report --table $(POWER_TABLE) --run "$(POWER_RUN)" --load $(POWER_LOAD) \
	    | tee $(POWER_DIR)/shares.txt

# Full-load activity in place of idle must break the idle target, one input
# at X must stop the activity, a channel sending twice as often as its rate
# must fail the bench, and a breakdown without its combinational group must
# fail the sum against the report's total.
POWER_X_TEST    := $(POWER_DIR)/selftest_x
POWER_GROUP_TEST := $(POWER_DIR)/selftest_groups
POWER_GROUP_CUT  = $(notdir $(firstword $(wildcard $(POWER_DIR)/power/top/*.groups.json)))
POWER_TILE_SCOPES := ppe_tb/dut/u_tile_0,ppe_tb/dut/u_tile_1,ppe_tb/dut/u_tile_2,ppe_tb/dut/u_tile_3,$\
                     ppe_tb/dut/u_tile_4,ppe_tb/dut/u_tile_5,ppe_tb/dut/u_tile_6,ppe_tb/dut/u_tile_7

check-power-selftest:
	! $(POWER_SHARES) report --substitute idle=workload@1 > $(POWER_DIR)/selftest.txt
	cat $(POWER_DIR)/selftest.txt
	grep -q "^MISS 4096_idle_power_share_pct" $(POWER_DIR)/selftest.txt
	rm -rf $(POWER_X_TEST) && mkdir -p $(POWER_X_TEST)
	sed '/^(fft_valid (/s/(TX 0)/(TX 7)/' $(POWER_DIR)/gates/4096_idle.activity > $(POWER_X_TEST)/idle.activity
	! python3 scripts/power_activity.py --activity $(POWER_X_TEST)/idle.activity --period-ns 0.9765625 \
	    --out $(POWER_X_TEST) --netlist $(TOP_POWER).v --netlist $(TILE_POWER).v --level ppe_top:ppe_tb/dut \
	    --level ppe_tile:$(POWER_TILE_SCOPES) \
	    > $(POWER_X_TEST)/activity.txt
	grep "^X: " $(POWER_X_TEST)/activity.txt
	grep -q "^X: 1 nets of ppe_tb/dut are unknown for part of the window, 0 of them throughout; for example fft_valid$$" \
	    $(POWER_X_TEST)/activity.txt
	! $(POWER_BENCH) +verilator+seed+1 +test=workload +rate_fault +revision=$(RELEASE_REVISION) \
	    > $(POWER_DIR)/selftest_rate.txt
	grep -m 1 "channel 0: symbol" $(POWER_DIR)/selftest_rate.txt
	grep -q "BENCH FAIL" $(POWER_DIR)/selftest_rate.txt
	rm -rf $(POWER_GROUP_TEST) && mkdir -p $(POWER_GROUP_TEST)
	cp -r $(POWER_DIR)/power $(POWER_DIR)/windows.json $(POWER_GROUP_TEST)
	ln -s $(abspath $(POWER_DIR)/activity) $(POWER_GROUP_TEST)/activity
	grep -q '^ "combinational"' $(POWER_GROUP_TEST)/power/top/$(POWER_GROUP_CUT)
	sed -i '/^ "combinational"/d' $(POWER_GROUP_TEST)/power/top/$(POWER_GROUP_CUT)
	! python3 scripts/power_shares.py --work $(POWER_GROUP_TEST) report > $(POWER_GROUP_TEST)/report.txt 2>&1
	cat $(POWER_GROUP_TEST)/report.txt
	grep -q "^breakdown of .*/$(basename $(basename $(POWER_GROUP_CUT))): the groups' total power adds up to" \
	    $(POWER_GROUP_TEST)/report.txt
