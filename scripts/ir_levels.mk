# ===========================================================================
# ir_levels.mk   Static IR drop of both levels at 1.25 x full load
# ===========================================================================

BUILD           ?= build
FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
IR_DIR          ?= $(BUILD)/checks/ir

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Each instance's share of its level's power comes from the level's
# sign-off run, whose power check runs the testbench's workload. The totals
# come from the largest full load of the project's power check: every tile
# at the heaviest tile's cell power, and the top's own cells.
IR_TILE_SIGNOFF ?= $(BUILD)/signoff/ppe_tile$(if $(ppe_tile_ECO),-eco)
IR_TOP_SIGNOFF  ?= $(BUILD)/signoff/ppe_top$(if $(ppe_top_ECO),-eco)
IR_TILE_POWER   ?= $(IR_TILE_SIGNOFF)/power/instances.tsv
IR_TOP_POWER    ?= $(IR_TOP_SIGNOFF)/power/instances.tsv
IR_FULL_LOAD    ?= $(BUILD)/power/full_load.json

# The layouts are read from their DEF, because an OpenROAD build may not
# read a database that another build wrote.
IR_TILE_DEF     ?= $(basename $(ppe_tile_ROUTED)).def
IR_TOP_DEF      ?= $(basename $(ppe_top_ROUTED)).def
IR_BUMPS        ?= $(BUILD)/ppe_top/bumps.tsv
IR_TILE_LEFS    ?= $(TECH_LEF) $(SC_LEFS) $(BANK_LEF)
IR_TOP_LEFS     ?= $(TECH_LEF) $(SC_LEFS) $(TILE_FINAL_LEF)

# ---------------------------------------------------------------------------
# Load and limit
# ---------------------------------------------------------------------------

# Every bank is taken at full access, with 2.5 mW added to its Liberty
# power, an estimate. The supply is the kit's typical corner, and the limit
# holds per rail for both levels added.
IR_SCALE        ?= 1.25
IR_BANK_MW      ?= 2.5
IR_SUPPLY_V     := 0.7
IR_LIMIT_PCT    := 3.0
IR_TILE_SHARE_PCT := 0.8
IR_TOP_SHARE_PCT  := 1.6

# The bump list gives feed points 4 um apart along the strap under each
# pad, and each point feeds a square of that size.
IR_BUMP_UM      ?= 4.0

IR_LEVELS       = python3 scripts/ir_levels.py --work $(IR_DIR)
IR_SESSION      := openroad -no_splash -exit -threads 4
IR_MAP          = QT_QPA_PLATFORM=offscreen $(or $(PYTHON_EXE),python3) scripts/ir_map.py --work $(IR_DIR)

# $(call ir_inputs,FILES): fails on the first missing input, so that no
# layout stage is started for it.
ir_inputs        = for file in $(1); do test -s $$file || { echo "IR FAIL: missing input $$file"; exit 1; }; done

.PHONY: check-ir check-ir-selftest

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

# The load files keep their date when their contents stay the same.
$(IR_DIR)/load.json: $(wildcard $(IR_TILE_POWER) $(IR_TOP_POWER) $(IR_FULL_LOAD)) $(call content,scripts/ir_levels.py)
	@$(call ir_inputs,$(IR_TILE_POWER) $(IR_TOP_POWER) $(IR_FULL_LOAD))
	$(IR_LEVELS) load --tile-power $(IR_TILE_POWER) --top-power $(IR_TOP_POWER) --full-load $(IR_FULL_LOAD) \
	    --scale $(IR_SCALE) --bank-master $(BANK_MASTER) --bank-mw $(IR_BANK_MW)

$(IR_DIR)/ppe_tile/load.tsv $(IR_DIR)/ppe_top/load.tsv: $(IR_DIR)/load.json ;

# Each level's layout is copied first, because a layout run may rewrite it
# meanwhile.
$(IR_DIR)/ppe_tile/session.log: $(IR_DIR)/ppe_tile/load.tsv $(wildcard $(IR_TILE_DEF)) $(call content,scripts/ir_grid.tcl)
	@$(call ir_inputs,$(IR_TILE_DEF))
	cp $(IR_TILE_DEF) $(@D)/layout.def
	IR_LEFS="$(IR_TILE_LEFS)" IR_DEF=$(@D)/layout.def IR_LOAD=$(@D)/load.tsv IR_VOLTS=$(IR_SUPPLY_V) \
	    IR_OUT=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) $(IR_SESSION) scripts/ir_grid.tcl > $@.part 2>&1 \
	    || { tail -5 $@.part; exit 1; }
	mv $@.part $@

$(IR_DIR)/ppe_top/session.log: $(IR_DIR)/ppe_top/load.tsv $(wildcard $(IR_TOP_DEF) $(IR_BUMPS)) \
        $(call content,scripts/ir_grid.tcl)
	@$(call ir_inputs,$(IR_TOP_DEF) $(IR_BUMPS))
	cp $(IR_TOP_DEF) $(@D)/layout.def
	IR_LEFS="$(IR_TOP_LEFS)" IR_DEF=$(@D)/layout.def IR_LOAD=$(@D)/load.tsv IR_VOLTS=$(IR_SUPPLY_V) \
	    IR_BUMPS=$(IR_BUMPS) IR_BUMP_UM=$(IR_BUMP_UM) IR_OUT=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(IR_SESSION) scripts/ir_grid.tcl > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	mv $@.part $@

# ---------------------------------------------------------------------------
# Levels added, and the map
# ---------------------------------------------------------------------------

# The map is drawn before the verdict is returned, because a failing rail is
# where it is needed most.
check-ir: $(IR_DIR)/ppe_tile/session.log $(IR_DIR)/ppe_top/session.log
	@$(call ir_inputs,$(IR_TILE_POWER) $(IR_TOP_POWER) $(IR_FULL_LOAD) $(IR_TILE_DEF) $(IR_TOP_DEF) $(IR_BUMPS))
	grep -h "^load:" $^
	set -o pipefail; $(IR_LEVELS) total --tile $(IR_DIR)/ppe_tile --top $(IR_DIR)/ppe_top --load $(IR_DIR)/load.json \
	    --supply $(IR_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) --tile-share-pct $(IR_TILE_SHARE_PCT) \
	    --top-share-pct $(IR_TOP_SHARE_PCT) | tee $(IR_DIR)/levels.txt; \
	    verdict=$$?; $(IR_MAP) && exit $$verdict

# The self-test reads the tile's own results against a top with no drop,
# so its verdict rests on the tile alone. That must pass as it is, fail
# with one tile terminal 3.1% low, and fail as unreadable with a line cut
# short.
IR_SELFTEST     := $(IR_DIR)/selftest

# $(call ir_total_test,CASE,TEST[,OPTIONS]): the sum over CASE, whose exit
# status must pass TEST against 0 (-eq or -ne)
ir_total_test    = python3 scripts/ir_levels.py --work $(IR_SELFTEST)/$(1) total --tile $(IR_SELFTEST)/$(1) \
                       --top $(IR_SELFTEST)/quiet --supply $(IR_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) $(3) \
                       > $(IR_SELFTEST)/$(1).out; status=$$?; cat $(IR_SELFTEST)/$(1).out; test $$status $(2) 0

check-ir-selftest: $(IR_DIR)/ppe_tile/session.log $(IR_DIR)/ppe_top/session.log
	rm -rf $(IR_SELFTEST) && mkdir -p $(IR_SELFTEST)/quiet $(IR_SELFTEST)/same $(IR_SELFTEST)/low $(IR_SELFTEST)/cut
	cp $(IR_DIR)/ppe_top/outline.tsv $(IR_SELFTEST)/quiet
	awk -F, -v OFS=, 'NR > 1 { $$6 = "$(IR_SUPPLY_V)" } { print }' $(IR_DIR)/ppe_top/VDD.voltage.csv \
	    > $(IR_SELFTEST)/quiet/VDD.voltage.csv
	awk -F, -v OFS=, 'NR > 1 { $$6 = "0" } { print }' $(IR_DIR)/ppe_top/VSS.voltage.csv \
	    > $(IR_SELFTEST)/quiet/VSS.voltage.csv
	for folder in same low cut; do cp $(IR_DIR)/ppe_tile/V*.voltage.csv $(IR_SELFTEST)/$$folder; done
	awk -F, -v OFS=, 'NR == 2 { $$6 = sprintf("%.6f", $(IR_SUPPLY_V) * 0.969) } { print }' \
	    $(IR_DIR)/ppe_tile/VDD.voltage.csv > $(IR_SELFTEST)/low/VDD.voltage.csv
	sed -i '3s/,[^,]*$$//' $(IR_SELFTEST)/cut/VSS.voltage.csv
	$(call ir_total_test,same,-eq)
	grep -q "^IR VDD tile .* PASS$$" $(IR_SELFTEST)/same.out
	$(call ir_total_test,low,-ne)
	grep -q "^IR VDD tile 3\.10% + top 0\.00% = 3\.10% of 3\.0% FAIL$$" $(IR_SELFTEST)/low.out
	$(call ir_total_test,cut,-ne)
	grep -q "^IR FAIL: .*VSS.voltage.csv:3: cannot parse" $(IR_SELFTEST)/cut.out
	mkdir -p $(IR_SELFTEST)/share && cp $(IR_DIR)/ppe_tile/V*.voltage.csv $(IR_SELFTEST)/share
	awk -F, -v OFS=, 'NR == 2 { $$6 = sprintf("%.6f", $(IR_SUPPLY_V) * 0.985) } { print }' \
	    $(IR_DIR)/ppe_tile/VDD.voltage.csv > $(IR_SELFTEST)/share/VDD.voltage.csv
	$(call ir_total_test,share,-ne,--tile-share-pct $(IR_TILE_SHARE_PCT) --top-share-pct $(IR_TOP_SHARE_PCT))
	grep -q "^IR VDD tile 1\.50% + top 0\.00% = 1\.50% of 3\.0% PASS$$" $(IR_SELFTEST)/share.out
	grep -q "^IR VDD tile share 1\.50% of 0\.80% .* FAIL$$" $(IR_SELFTEST)/share.out
