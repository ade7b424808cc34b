# ===========================================================================
# flow.mk   Synthesis, layout stages, pictures and CI targets
# ===========================================================================

BUILD_DIR       ?= build
FLOW_DIR        ?= flow
THREADS         := 4

include $(FLOW_DIR)/content.mk

TOOLS_DIR       ?= tools
include $(TOOLS_DIR)/tools.mk

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR ?= /opt/signoff

TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS         := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VT_FLAVOURS     := LVT RVT SLVT

# $(call corner_libs,CORNER): the cell libraries of one corner (SS, TT, FF)
corner_libs     = $(foreach vt,$(VT_FLAVOURS), \
                     $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                     $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS            := $(call corner_libs,SS)

# The kit ships one view of the bank, at the typical corner.
BANK_LEF        := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
BANK_LIB        := $(KIT_LIB_DIR)/fakeram_256x128.lib
BANK_MASTER     := fakeram_256x128

DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR SIGNOFF_SDC_DIR TECH_LEF SC_LEFS LIBS DONT_USE THREADS FLOW_DIR

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

RTL_FILES       ?= $(sort $(wildcard rtl/*.sv))
export RTL_FILES

# The top places the routed tile from its LEF and timing views.
TILE_VIEWS_DIR  := $(BUILD_DIR)/ppe_tile/routed
TILE_LEF        := $(TILE_VIEWS_DIR)/ppe_tile.lef
TILE_LIB        := $(TILE_VIEWS_DIR)/ppe_tile_ss.lib
TILE_FAST_LIB   := $(TILE_VIEWS_DIR)/ppe_tile_ff.lib

ppe_tile_MACRO_LEFS      := $(BANK_LEF)
ppe_tile_MACRO_LIBS      := $(BANK_LIB)
ppe_tile_MACRO_FAST_LIBS := $(BANK_LIB)
ppe_tile_BOXES           :=
ppe_tile_STAGES          := tile_floorplan tile_banks tile_pins tile_grid

ppe_top_MACRO_LEFS       := $(TILE_LEF)
ppe_top_MACRO_LIBS       := $(TILE_LIB)
ppe_top_MACRO_FAST_LIBS  := $(TILE_FAST_LIB)
ppe_top_BOXES       := ppe_tile
ppe_top_STAGES      := top_floorplan top_tiles top_pins top_grid

# Databases in the order of the stages; each stage reads the one before.
DATABASES       := 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place
SHARED_STAGES   := scan_swap global_place scan_stitch detail_place

# Sections of the settings that each stage reads, counted from the top of
# the file: floorplan, bank row or tiles, pins, power grid, placement, scan,
# clock tree and routing. A stage reruns only when one of those changes.
# The tile's floorplan derives its width from the bank row.
ppe_tile_SECTIONS        := 2 2 3 4 6 6 6 5
ppe_top_SECTIONS         := 1 2 3 4 6 6 6 5
ROUTE_SECTIONS           := 7 8 8 8 8
ECO_SECTION              := 9
SECTIONS_DIR             := $(CONTENT_DIR)/sections

# ---------------------------------------------------------------------------
# Rules of one level
# ---------------------------------------------------------------------------

# $(call stage_rule,LEVEL,INDEX): the first stage reads the netlist, the
# others the database of the stage before.
define stage_rule
$(1)_DB$(2) := $$($(1)_DIR)/$$(word $(2),$(DATABASES)).odb
$$($(1)_DB$(2)): STAGE_SCRIPT := $(FLOW_DIR)/$$(word $(2),$$($(1)_SCRIPTS)).tcl
$$($(1)_DB$(2)): STAGE_INPUT := $$($(1)_DB$$(word $(2),0 1 2 3 4 5 6 7))
$$($(1)_DB$(2)): $$(or $$($(1)_DB$$(word $(2),0 1 2 3 4 5 6 7)),$$($(1)_NETLIST))
$$($(1)_DB$(2)): $$(call content,$(FLOW_DIR)/$$(word $(2),$$($(1)_SCRIPTS)).tcl)
$$($(1)_DB$(2)): $(SECTIONS_DIR)/$(1).$$(word $(2),$$($(1)_SECTIONS))
endef

define level_rules
$(1)_DIR     := $(BUILD_DIR)/$(1)
$(1)_NETLIST := $$($(1)_DIR)/synth/$(1).v
$(1)_SCRIPTS := $$($(1)_STAGES) $(SHARED_STAGES)

$$($(1)_DIR)/%: export DESIGN     := $(1)
$$($(1)_DIR)/%: export SDC_FILE   := constraints/$(1).func.sdc
$$($(1)_DIR)/%: export MACRO_LEFS := $$($(1)_MACRO_LEFS)
$$($(1)_DIR)/%: export MACRO_LIBS := $$($(1)_MACRO_LIBS)
$$($(1)_DIR)/%: export NETLIST    := $$($(1)_NETLIST)
$$($(1)_DIR)/%: export BLACKBOXES := $$($(1)_BOXES)

# Synthesis
$$($(1)_NETLIST): $$(call content,$(RTL_FILES) constraints/$(1).func.sdc $(TOOLS_DIR)/synth.tcl) $$($(1)_MACRO_LIBS) \
        $$($(1)_MACRO_LEFS)
	mkdir -p $$(@D)
	SYNTH_DIR=$$(@D) $$(call synthesize,$$(@D)/synth.log)

# Layout stages
$$(foreach index,1 2 3 4 5 6 7 8,$$(eval $$(call stage_rule,$(1),$$(index))))

$$(foreach database,$(DATABASES),$$($(1)_DIR)/$$(database).odb): \
        $$(call content,$(FLOW_DIR)/open.tcl constraints/$(1).func.sdc)
	mkdir -p $$(@D)/logs
	$$(if $$(STAGE_INPUT),IN_DB=$$(STAGE_INPUT)) OUT_DB=$$@ \
	    $$(call layout,$$(STAGE_SCRIPT),$$(@D)/logs/$$(basename $$(@F)).log)
endef

$(foreach level,ppe_tile ppe_top,$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------------------
# Stages after detailed placement
# ---------------------------------------------------------------------------

# These load the fast corner beside the slow one, for hold repair.
ROUTE_DATABASES := 9_clock_tree 10_global_route 11_fill 12_detail_route 13_final
ppe_tile_ROUTE_SCRIPTS := clock_tree global_route fill detail_route final
ppe_top_ROUTE_SCRIPTS  := top_clock_tree global_route fill detail_route final

# $(call route_rule,LEVEL,INDEX): the first stage reads the placed database,
# the others the database of the stage before.
define route_rule
$(1)_ROUTE_DB$(2) := $$($(1)_DIR)/$$(word $(2),$(ROUTE_DATABASES)).odb
$$($(1)_ROUTE_DB$(2)): STAGE_SCRIPT := $(FLOW_DIR)/$$(word $(2),$$($(1)_ROUTE_SCRIPTS)).tcl
$$($(1)_ROUTE_DB$(2)): STAGE_INPUT := $$(or $$($(1)_ROUTE_DB$$(word $(2),0 1 2 3 4)),$$($(1)_DB8))
$$($(1)_ROUTE_DB$(2)): $$(or $$($(1)_ROUTE_DB$$(word $(2),0 1 2 3 4)),$$($(1)_DB8))
$$($(1)_ROUTE_DB$(2)): $$(call content,$(FLOW_DIR)/$$(word $(2),$$($(1)_ROUTE_SCRIPTS)).tcl)
$$($(1)_ROUTE_DB$(2)): $(SECTIONS_DIR)/$(1).$$(word $(2),$(ROUTE_SECTIONS))
endef

define route_level
$$(foreach index,1 2 3 4 5,$$(eval $$(call route_rule,$(1),$$(index))))
$(1)_ROUTED := $$($(1)_ROUTE_DB5)

$$(foreach database,$(ROUTE_DATABASES),$$($(1)_DIR)/$$(database).odb): private export FAST_LIBS := $$(call corner_libs,FF)
$$(foreach database,$(ROUTE_DATABASES),$$($(1)_DIR)/$$(database).odb): private export MACRO_FAST_LIBS := $$($(1)_MACRO_FAST_LIBS)
$$(foreach database,$(ROUTE_DATABASES),$$($(1)_DIR)/$$(database).odb): $$($(1)_MACRO_FAST_LIBS)
# Detailed routing takes the most time and gets eight threads.
$$($(1)_ROUTE_DB4): private THREADS := 8

# The final stage reports shift as well.
$$($(1)_ROUTE_DB5): $$(call content,constraints/$(1).shift.sdc)

$$(foreach database,$(ROUTE_DATABASES),$$($(1)_DIR)/$$(database).odb): \
        $$(call content,$(FLOW_DIR)/open.tcl constraints/$(1).func.sdc)
	mkdir -p $$(@D)/logs
	IN_DB=$$(STAGE_INPUT) OUT_DB=$$@ $$(call layout,$$(STAGE_SCRIPT),$$(@D)/logs/$$(basename $$(@F)).log)
endef

$(foreach level,ppe_tile ppe_top,$(eval $(call route_level,$(level))))

# Each stage's share of the settings, rewritten only when its text changes.
# The script fails when a stage reads a setting of a later section than its
# own, or when a section or script is missing.
section_stages   = $(1):$(subst $(eval) ,$(comma),$(join $(addsuffix =,$($(1)_SECTIONS) $(ROUTE_SECTIONS) $(ECO_SECTION)), \
                       $(addsuffix .tcl,$($(1)_SCRIPTS) $($(1)_ROUTE_SCRIPTS) eco)))
comma           := ,

.PHONY: settings-sections
settings-sections: $(call content,scripts/settings_sections.py $(FLOW_DIR)/settings/ppe_tile.tcl \
                       $(FLOW_DIR)/settings/ppe_top.tcl)
	+@python3 scripts/settings_sections.py --out $(SECTIONS_DIR) --flow $(FLOW_DIR) \
	    $(call section_stages,ppe_tile) $(call section_stages,ppe_top)

$(SECTIONS_DIR)/%: settings-sections
	+@$(content_none)

# Adopting a build folder dates its settings cuts at the epoch as well.
.PHONY: adopt-sections
content-adopt: adopt-sections
adopt-sections: settings-sections
	touch -d @0 $(SECTIONS_DIR)/*

# The top's floorplan, chains and tree find the west port registers and the
# stages next to them by query.
$(ppe_top_DB2) $(ppe_top_DB7) $(ppe_top_ROUTE_DB1): $(call content,$(FLOW_DIR)/west_stages.tcl)

# The tile's floorplan and the flop swap of both levels take the scan twins
# of the kit's flip-flops.
$(ppe_tile_DB1) $(ppe_tile_DB5) $(ppe_top_DB5): $(call content,$(FLOW_DIR)/scan_cells.tcl)

# Global placement of both levels adds the spare groups.
$(ppe_tile_DB6) $(ppe_top_DB6): $(call content,$(FLOW_DIR)/spares.tcl)

# $(call routed_views,FOLDER,DATABASE,LOGS): the LEF and the timing views of
# a routed tile, each mode and corner in a session of its own. The
# functional views keep the plain names, which the top's layout reads. The
# top is built against the views of the tile's own final stage, so that a
# patch of the tile leaves the top's build as it was.
ROUTED_VIEWS_DIR := $(ppe_tile_DIR)/routed
ROUTED_VIEWS     := $(ROUTED_VIEWS_DIR)/ppe_tile.lef \
                    $(foreach corner,ss tt ff,$(ROUTED_VIEWS_DIR)/ppe_tile_$(corner).lib \
                        $(ROUTED_VIEWS_DIR)/ppe_tile_shift_$(corner).lib)

define routed_views
$(1)/ppe_tile_ss.lib $(1)/ppe_tile_shift_ss.lib: LIBS := $$(call corner_libs,SS)
$(1)/ppe_tile_tt.lib $(1)/ppe_tile_shift_tt.lib: LIBS := $$(call corner_libs,TT)
$(1)/ppe_tile_ff.lib $(1)/ppe_tile_shift_ff.lib: LIBS := $$(call corner_libs,FF)

$(1)/ppe_tile.lef: $(2) $$(call content,$(FLOW_DIR)/tile_views.tcl)
	mkdir -p $$(@D)
	IN_DB=$$< OUT_LEF=$$@ $$(call layout,$(FLOW_DIR)/tile_views.tcl,$(3)/routed_lef.log)

$(1)/ppe_tile_%.lib: $(2) $$(call content,$(FLOW_DIR)/tile_views.tcl)
	mkdir -p $$(@D)
	IN_DB=$$< OUT_LIB=$$@ SPEF_FILE=$$(basename $$<).spef DESIGN=ppe_tile SDC_FILE=constraints/ppe_tile.func.sdc \
	    MACRO_LEFS="$(BANK_LEF)" MACRO_LIBS="$(BANK_LIB)" LIBS="$$(LIBS)" \
	    $$(call layout,$(FLOW_DIR)/tile_views.tcl,$(3)/routed_views_$$*.log)

$(1)/ppe_tile_shift_%.lib: $(2) $$(call content,$(FLOW_DIR)/tile_views.tcl constraints/ppe_tile.shift.sdc)
	mkdir -p $$(@D)
	IN_DB=$$< OUT_LIB=$$@ SPEF_FILE=$$(basename $$<).spef DESIGN=ppe_tile SDC_FILE=constraints/ppe_tile.shift.sdc \
	    MACRO_LEFS="$(BANK_LEF)" MACRO_LIBS="$(BANK_LIB)" LIBS="$$(LIBS)" \
	    $$(call layout,$(FLOW_DIR)/tile_views.tcl,$(3)/routed_views_shift_$$*.log)
endef

# Patches of the routed levels
include $(FLOW_DIR)/eco.mk

# GDS from the final DEF, the kit's cells kept as instances. The bank ships
# no layout and stays an empty cell.
TILE_GDS := $(ppe_tile_DIR)/ppe_tile.gds

$(TILE_GDS): $(ppe_tile_ROUTED) $(call content,$(FLOW_DIR)/stream_gds.py)
	klayout -zz -rd design=ppe_tile -rd def_file=$(basename $<).def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(BANK_LEF)" \
	    -rd gds_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd empty_cells="$(BANK_MASTER)" \
	    -r $(FLOW_DIR)/stream_gds.py > $(ppe_tile_DIR)/logs/gds.log 2>&1 || { tail $(ppe_tile_DIR)/logs/gds.log; exit 1; }

# The top's GDS takes the tile's GDS in for each tile instance.
TOP_GDS := $(ppe_top_DIR)/ppe_top.gds

$(TOP_GDS): $(ppe_top_ROUTED) $(TILE_GDS) $(TILE_FINAL_LEF) $(call content,$(FLOW_DIR)/stream_gds.py)
	klayout -zz -rd design=ppe_top -rd def_file=$(basename $<).def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(abspath $(TILE_FINAL_LEF))" \
	    -rd gds_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd block_gds_files="$(TILE_GDS)" -rd empty_cells="$(BANK_MASTER)" \
	    -r $(FLOW_DIR)/stream_gds.py > $(ppe_top_DIR)/logs/gds.log 2>&1 || { tail $(ppe_top_DIR)/logs/gds.log; exit 1; }

# The routed tile's LEF and timing views
$(eval $(call routed_views,$(ROUTED_VIEWS_DIR),$(ppe_tile_ROUTE_DB5),$(ppe_tile_DIR)/logs))

$(ppe_tile_DIR)/routed.png: $(ppe_tile_ROUTED) $(call content,$(FLOW_DIR)/picture.tcl)
	DEF_FILE=$(basename $<).def PICTURE_FILE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) MACRO_LEFS="$(BANK_LEF)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/picture.tcl > $(ppe_tile_DIR)/logs/routed_picture.log 2>&1

$(ppe_top_DIR)/routed.png: PICTURE_RESOLUTION := 0.5
$(ppe_top_DIR)/routed.png: $(ppe_top_ROUTED) $(call content,$(FLOW_DIR)/picture.tcl)
	DEF_FILE=$(basename $<).def PICTURE_FILE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) MACRO_LEFS="$(TILE_LEF)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/picture.tcl > $(ppe_top_DIR)/logs/routed_picture.log 2>&1

.PHONY: cts-tile route-tile final-tile gds-tile routed-views-tile picture-routed-tile \
        cts-top route-top final-top gds-top picture-routed-top

cts-tile: $(ppe_tile_ROUTE_DB1)
route-tile: $(ppe_tile_ROUTE_DB4)
final-tile: $(ppe_tile_ROUTED)
gds-tile: $(TILE_GDS)
routed-views-tile: $(ROUTED_VIEWS) $(TILE_FINAL_VIEWS)
picture-routed-tile: $(ppe_tile_DIR)/routed.png
cts-top: $(ppe_top_ROUTE_DB1)
route-top: $(ppe_top_ROUTE_DB4)
final-top: $(ppe_top_ROUTED)
gds-top: $(TOP_GDS)
picture-routed-top: $(ppe_top_DIR)/routed.png

# ---------------------------------------------------------------------------
# Targets by level
# ---------------------------------------------------------------------------

# um a pixel, for pictures of about 1,500 pixels across
PICTURE_RESOLUTION := 0.1
$(BUILD_DIR)/ppe_top/picture.png: PICTURE_RESOLUTION := 0.5

$(BUILD_DIR)/%/picture.png: $(BUILD_DIR)/%/8_detail_place.odb $(call content,$(FLOW_DIR)/picture.tcl)
	DEF_FILE=$(BUILD_DIR)/$*/8_detail_place.def PICTURE_FILE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/$*/logs/picture.log 2>&1

# Views of the placed tile, for the top's early check in CI, which does not
# wait for the tile's routing. Each mode and corner's view is written in a
# session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output and hides hold misses.
PLACED_VIEWS_DIR := $(BUILD_DIR)/ppe_tile
PLACED_VIEWS     := $(foreach corner,ss tt ff,$(PLACED_VIEWS_DIR)/ppe_tile_$(corner).lib \
                        $(PLACED_VIEWS_DIR)/ppe_tile_shift_$(corner).lib) $(PLACED_VIEWS_DIR)/ppe_tile.lef

$(PLACED_VIEWS_DIR)/ppe_tile_ss.lib $(PLACED_VIEWS_DIR)/ppe_tile_shift_ss.lib: LIBS := $(call corner_libs,SS)
$(PLACED_VIEWS_DIR)/ppe_tile_tt.lib $(PLACED_VIEWS_DIR)/ppe_tile_shift_tt.lib: LIBS := $(call corner_libs,TT)
$(PLACED_VIEWS_DIR)/ppe_tile_ff.lib $(PLACED_VIEWS_DIR)/ppe_tile_shift_ff.lib: LIBS := $(call corner_libs,FF)

$(PLACED_VIEWS_DIR)/ppe_tile.lef: $(ppe_tile_DB8) $(call content,$(FLOW_DIR)/tile_views.tcl)
	IN_DB=$< OUT_LEF=$@ $(call layout,$(FLOW_DIR)/tile_views.tcl,$(BUILD_DIR)/ppe_tile/logs/views.log)

$(PLACED_VIEWS_DIR)/ppe_tile_%.lib: $(ppe_tile_DB8) $(call content,$(FLOW_DIR)/tile_views.tcl)
	IN_DB=$< OUT_LIB=$@ DESIGN=ppe_tile SDC_FILE=constraints/ppe_tile.func.sdc MACRO_LEFS="$(BANK_LEF)" \
	    MACRO_LIBS="$(BANK_LIB)" LIBS="$(LIBS)" \
	    $(call layout,$(FLOW_DIR)/tile_views.tcl,$(BUILD_DIR)/ppe_tile/logs/views_$*.log)

$(PLACED_VIEWS_DIR)/ppe_tile_shift_%.lib: $(ppe_tile_DB8) $(call content,$(FLOW_DIR)/tile_views.tcl constraints/ppe_tile.shift.sdc)
	IN_DB=$< OUT_LIB=$@ DESIGN=ppe_tile SDC_FILE=constraints/ppe_tile.shift.sdc MACRO_LEFS="$(BANK_LEF)" \
	    MACRO_LIBS="$(BANK_LIB)" LIBS="$(LIBS)" \
	    $(call layout,$(FLOW_DIR)/tile_views.tcl,$(BUILD_DIR)/ppe_tile/logs/views_shift_$*.log)

.PHONY: synth floorplan place pictures synth-tile synth-top floorplan-tile floorplan-top \
        place-tile place-top picture-tile picture-top tile-views

synth-tile: $(ppe_tile_NETLIST)
synth-top: $(ppe_top_NETLIST)
floorplan-tile: $(ppe_tile_DB4)
floorplan-top: $(ppe_top_DB4)
place-tile: $(ppe_tile_DB8)
place-top: $(ppe_top_DB8)
picture-tile: $(BUILD_DIR)/ppe_tile/picture.png
picture-top: $(BUILD_DIR)/ppe_top/picture.png
tile-views: $(PLACED_VIEWS)

synth: synth-tile synth-top
floorplan: floorplan-tile floorplan-top
place: place-tile place-top
pictures: picture-tile picture-top

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# The top's early check in CI takes a netlist synthesized against the placed
# tile's view, so that CI does not route the tile.
CI_TOP_NETLIST := $(BUILD_DIR)/ppe_top/ci/synth/ppe_top.v

$(CI_TOP_NETLIST): export MACRO_LIBS := $(PLACED_VIEWS_DIR)/ppe_tile_ss.lib
$(CI_TOP_NETLIST): export MACRO_LEFS := $(PLACED_VIEWS_DIR)/ppe_tile.lef
$(CI_TOP_NETLIST): $(call content,$(RTL_FILES) constraints/ppe_top.func.sdc $(TOOLS_DIR)/synth.tcl) \
        $(PLACED_VIEWS_DIR)/ppe_tile_ss.lib $(PLACED_VIEWS_DIR)/ppe_tile.lef
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) $(call synthesize,$(@D)/synth.log)

# The tile through global placement and scan stitching, held to its
# constraints, macros and supplies; then the floorplan and scan check.
CI_DIR := $(BUILD_DIR)/ppe_tile/ci

.PHONY: ci-place eqcheck floorplan-check floorplan-check-test

# The netlist of the CI flow against the RTL
$(BUILD_DIR)/ppe_tile/eqcheck/%: export MACRO_LIBS := $(BANK_LIB)
$(eval $(call equivalence_rules,eqcheck,ppe_tile,$(CI_DIR)/ppe_tile.v,$(BUILD_DIR)/ppe_tile/synth,$(BUILD_DIR)/ppe_tile/eqcheck))

CHECK_LEFS := $(TECH_LEF) $(SC_LEFS) $(BANK_LEF)

ci-place: $(CI_DIR)/checks.rpt
	python3 scripts/floorplan_check.py --global ppe_tile $(CI_DIR)/ppe_tile.def $(FLOW_DIR)/settings/ppe_tile.tcl \
	    signoff/ppe_tile.limits.toml $(CHECK_LEFS)

$(CI_DIR)/checks.rpt $(CI_DIR)/ppe_tile.v $(CI_DIR)/ppe_tile.def &: $(ppe_tile_DB7) \
        $(call content,$(FLOW_DIR)/ci_checks.tcl constraints/ppe_tile.shift.sdc)
	mkdir -p $(CI_DIR)
	IN_DB=$< SHIFT_SDC_FILE=constraints/ppe_tile.shift.sdc OUT_REPORT=$(CI_DIR)/checks.rpt \
	    OUT_NETLIST=$(CI_DIR)/ppe_tile.v OUT_DEF=$(CI_DIR)/ppe_tile.def \
	    $(call layout,$(FLOW_DIR)/ci_checks.tcl,$(CI_DIR)/checks.log) \
	    || { grep FAULT $(CI_DIR)/checks.log; rm -f $(CI_DIR)/checks.rpt; exit 1; }

# The placed levels against their floorplan and scan targets
floorplan-check: $(ppe_tile_DB8) $(ppe_top_DB8)
	python3 scripts/floorplan_check.py ppe_tile $(BUILD_DIR)/ppe_tile/8_detail_place.def \
	    $(FLOW_DIR)/settings/ppe_tile.tcl signoff/ppe_tile.limits.toml $(CHECK_LEFS)
	python3 scripts/floorplan_check.py ppe_top $(BUILD_DIR)/ppe_top/8_detail_place.def \
	    $(FLOW_DIR)/settings/ppe_top.tcl signoff/ppe_top.limits.toml $(TECH_LEF) $(SC_LEFS) $(TILE_LEF)

# The check must fail on a tile with a turned bank, a pin on the wrong
# edge, a cell in a halo, no grid and a chain across both clocks.
FLOORPLAN_CASE := tests/cases/floorplan/misplaced_tile

floorplan-check-test:
	mkdir -p $(BUILD_DIR)/tests
	! python3 scripts/floorplan_check.py ppe_tile $(FLOORPLAN_CASE).def $(FLOW_DIR)/settings/ppe_tile.tcl \
	    signoff/ppe_tile.limits.toml $(CHECK_LEFS) > $(BUILD_DIR)/tests/misplaced_tile.out
	grep -F -x -f $(FLOORPLAN_CASE).expected $(BUILD_DIR)/tests/misplaced_tile.out | diff - $(FLOORPLAN_CASE).expected
