# ===========================================================================
# eco.mk   Patches of the routed levels
# ===========================================================================

# A level takes a patch when eco/LEVEL.tcl exists, and an RTL change comes
# as eco/rtl.patch. The patch edits the routed database that the level's
# own rules rebuild, so that the base layers stay those of the release.
ECO_DIR          ?= eco
ECO_RTL_PATCH    ?= $(wildcard $(ECO_DIR)/rtl.patch)
ppe_tile_ECO     ?= $(wildcard $(ECO_DIR)/ppe_tile.tcl)
ppe_top_ECO      ?= $(wildcard $(ECO_DIR)/ppe_top.tcl)

# Sign-off's parasitics of the start, from a run of its own
ECO_START_SIGNOFF = $(BUILD_DIR)/signoff/$(1)-eco-start

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The patch applies to a copy of the RTL, the testbench and the designs'
# file lists, whose paths are moved into the copy. The copy's synthesis is
# the reference of the equivalence check, and sign-off's bench, coverage and
# mutants run on the copy.
ECO_RTL_ROOT     := $(BUILD_DIR)/eco
ECO_RTL_SOURCES  := $(sort $(wildcard rtl/* tb/*)) designs/ppe_tile.json designs/ppe_top.json
ECO_RTL_FILES    := $(patsubst %,$(ECO_RTL_ROOT)/%,$(RTL_FILES))
ECO_RTL_STAMP    := $(ECO_RTL_ROOT)/rtl.stamp

# $(call eco_source,PATH): a source file, from the patched copy when there is
# an RTL patch
eco_source        = $(if $(ECO_RTL_PATCH),$(ECO_RTL_ROOT)/$(1),$(1))

# $(call release_design,LEVEL): the design file that sign-off reads, written
# by the release rules from the committed one or from its patched copy
release_design    = $(BUILD_DIR)/designs/$(1).json

$(ECO_RTL_STAMP): $(call content,$(ECO_RTL_SOURCES) $(ECO_RTL_PATCH))
	test -n "$(ECO_RTL_PATCH)"
	rm -rf $(ECO_RTL_ROOT)/rtl $(ECO_RTL_ROOT)/tb $(ECO_RTL_ROOT)/tests $(ECO_RTL_ROOT)/designs
	mkdir -p $(ECO_RTL_ROOT)
	cp -r --parents $(ECO_RTL_SOURCES) $(ECO_RTL_ROOT)/
	patch -d $(ECO_RTL_ROOT) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	sed -i -e 's#^\(-f \)\?\(rtl\|tb\|tests\)/#\1$(ECO_RTL_ROOT)/\2/#' $$(find $(ECO_RTL_ROOT) -name '*.f')
	sed -i -e 's#"\(rtl\|tb\)/#"$(ECO_RTL_ROOT)/\1/#' $(ECO_RTL_ROOT)/designs/*.json
	touch $@

# ---------------------------------------------------------------------------
# Rules of one level
# ---------------------------------------------------------------------------

define eco_level
$(1)_ECO_DIR     := $$($(1)_DIR)/eco
$(1)_ECO_ROUTE   := $$($(1)_ECO_DIR)/14_eco_route.odb
$(1)_ECO_FINAL   := $$($(1)_ECO_DIR)/14_eco.odb
$(1)_ECO_SPEF    := $$(call ECO_START_SIGNOFF,$(1))/parasitics
$(1)_ECO_NETLIST := $$($(1)_ECO_DIR)/synth/$(1).v

# The start's own sign-off run extracts it as sign-off does.
$$($(1)_ECO_SPEF)/SS.spef $$($(1)_ECO_SPEF)/FF.spef &: $$($(1)_ROUTE_DB5) $$($(1)_START_INPUTS) \
        $$(call content,signoff/$(1).toml) | $$(call release_design,$(1))
	$$(SIGNOFF) run signoff/$(1).toml --only parasitics -D final=$$(basename $$<) $$($(1)_START_VIEWS) \
	    -D design=$$(call release_design,$(1)) -j 4 --out $$(call ECO_START_SIGNOFF,$(1))
	test -s $$($(1)_ECO_SPEF)/SS.spef && test -s $$($(1)_ECO_SPEF)/FF.spef

$$($(1)_ECO_ROUTE) $$($(1)_ECO_FINAL): private export FAST_LIBS := $$(call corner_libs,FF)
$$($(1)_ECO_ROUTE) $$($(1)_ECO_FINAL): private export MACRO_FAST_LIBS := $$($(1)_ECO_MACRO_FAST_LIBS)
$$($(1)_ECO_ROUTE) $$($(1)_ECO_FINAL): export MACRO_LEFS := $$($(1)_ECO_MACRO_LEFS)
$$($(1)_ECO_ROUTE) $$($(1)_ECO_FINAL): export MACRO_LIBS := $$($(1)_ECO_MACRO_LIBS)

$$($(1)_ECO_ROUTE): $$($(1)_ROUTE_DB5) $$($(1)_ECO_SPEF)/SS.spef $$($(1)_ECO_SPEF)/FF.spef \
        $$($(1)_ECO_MACRO_LEFS) $$($(1)_ECO_MACRO_LIBS) $$($(1)_ECO_MACRO_FAST_LIBS) $(SECTIONS_DIR)/$(1).9 \
        $$(call content,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/open.tcl constraints/$(1).func.sdc $$($(1)_ECO))
	mkdir -p $$(@D)/logs
	IN_DB=$$< OUT_DB=$$@ ECO_PATCH=$$($(1)_ECO) ECO_SPEF_SLOW=$$($(1)_ECO_SPEF)/SS.spef \
	    ECO_SPEF_FAST=$$($(1)_ECO_SPEF)/FF.spef $$(call layout,$(FLOW_DIR)/eco.tcl,$$(@D)/logs/14_eco_route.log) \
	    || { grep -m 5 'ECO:\|ERROR' $$(@D)/logs/14_eco_route.log; exit 1; }

# The final stage's script writes the DEF, netlist and SPEF beside it.
$$($(1)_ECO_FINAL): $$($(1)_ECO_ROUTE) $(SECTIONS_DIR)/$(1).8 \
        $$(call content,$(FLOW_DIR)/final.tcl $(FLOW_DIR)/open.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc)
	IN_DB=$$< OUT_DB=$$@ $$(call layout,$(FLOW_DIR)/final.tcl,$$(@D)/logs/14_eco.log)

# Synthesis of the patched RTL
$$($(1)_ECO_NETLIST): export RTL_FILES := $(ECO_RTL_FILES)
$$($(1)_ECO_NETLIST): $(ECO_RTL_STAMP) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS) \
        $$(call content,constraints/$(1).func.sdc $(TOOLS_DIR)/synth.tcl)
	mkdir -p $$(@D)
	SYNTH_DIR=$$(@D) $$(call synthesize,$$(@D)/synth.log)

# A patched level hands on its patched database from here on.
ifneq ($$($(1)_ECO),)
$(1)_ROUTED      := $$($(1)_ECO_FINAL)
endif

# Sign-off names the design file of the release, the final layout and,
# after an RTL change, the resynthesized reference. The design file names
# the patched sources where there is a patch.
$(1)_SIGNOFF_VARS := -D design=$$(call release_design,$(1)) \
                     $$(if $$($(1)_ECO),-D final=$$(basename $$($(1)_ECO_FINAL))) \
                     $$(if $$(ECO_RTL_PATCH),-D synth=$$($(1)_ECO_NETLIST))
$(1)_SIGNOFF_INPUTS := $$(call release_design,$(1)) $$(if $$(ECO_RTL_PATCH),$$($(1)_ECO_NETLIST))
$(1)_SIGNOFF_CONFIG := signoff/$(1)$$(if $$($(1)_ECO),.eco).toml
endef

# The tile is patched on its own views; the top reads the tile's final
# views, those of the patched tile where the tile has a patch.
ppe_tile_ECO_MACRO_LEFS      := $(ppe_tile_MACRO_LEFS)
ppe_tile_ECO_MACRO_LIBS      := $(ppe_tile_MACRO_LIBS)
ppe_tile_ECO_MACRO_FAST_LIBS := $(ppe_tile_MACRO_FAST_LIBS)
ppe_tile_START_INPUTS        :=
ppe_tile_START_VIEWS         :=

$(eval $(call eco_level,ppe_tile))

TILE_FINAL_VIEWS_DIR         := $(if $(ppe_tile_ECO),$(ppe_tile_ECO_DIR)/routed,$(TILE_VIEWS_DIR))
TILE_FINAL_VIEWS             := $(if $(ppe_tile_ECO),$(foreach view,ppe_tile.lef $(foreach corner,ss tt ff,ppe_tile_$(corner).lib \
                                    ppe_tile_shift_$(corner).lib), \
                                    $(TILE_FINAL_VIEWS_DIR)/$(view)))
$(if $(ppe_tile_ECO),$(eval $(call routed_views,$(TILE_FINAL_VIEWS_DIR),$(ppe_tile_ECO_FINAL),$(ppe_tile_ECO_DIR)/logs)))
TILE_FINAL_LEF               := $(TILE_FINAL_VIEWS_DIR)/ppe_tile.lef
ppe_top_ECO_MACRO_LEFS       := $(TILE_FINAL_LEF)
ppe_top_ECO_MACRO_LIBS       := $(TILE_FINAL_VIEWS_DIR)/ppe_tile_ss.lib
ppe_top_ECO_MACRO_FAST_LIBS  := $(TILE_FINAL_VIEWS_DIR)/ppe_tile_ff.lib
ppe_top_START_INPUTS         := $(ROUTED_VIEWS)
ppe_top_START_VIEWS          := -D tile_views=$(TILE_VIEWS_DIR)

$(eval $(call eco_level,ppe_top))

ppe_top_SIGNOFF_VARS         += $(if $(ppe_tile_ECO),-D tile_views=$(TILE_FINAL_VIEWS_DIR))

.PHONY: eco eco-tile eco-top eco-reference eco-selftest

eco-tile: $(ppe_tile_ECO_FINAL)
eco-top: $(ppe_top_ECO_FINAL)
eco: $(if $(ppe_tile_ECO),eco-tile) $(if $(ppe_top_ECO),eco-top)
eco-reference: $(ppe_tile_ECO_NETLIST) $(ppe_top_ECO_NETLIST)

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# The stage must stop on missing sign-off parasitics, on a patch that names
# a cell that is not there, on a load moved off a driven net and on the
# removal of a cell that still drives loads, each with its own message,
# and write no database.
ECO_TESTS       := $(BUILD_DIR)/tests/eco
ECO_CASES       := tests/cases/eco

# The session's settings go on the command line, so that they cannot reach
# a stage that the test's prerequisites rebuild.
ECO_TEST_ENV    := DESIGN=ppe_tile SDC_FILE=constraints/ppe_tile.func.sdc MACRO_LEFS="$(ppe_tile_MACRO_LEFS)" \
                   MACRO_LIBS="$(ppe_tile_MACRO_LIBS)" MACRO_FAST_LIBS="$(ppe_tile_MACRO_FAST_LIBS)" \
                   FAST_LIBS="$(call corner_libs,FF)"

# $(call eco_case,NAME,PATCH,SPEF_FOLDER)
eco_case = rm -f $(ECO_TESTS)/$(1).odb && \
    ! $(ECO_TEST_ENV) IN_DB=$(ppe_tile_ROUTE_DB5) OUT_DB=$(ECO_TESTS)/$(1).odb ECO_PATCH=$(2) ECO_SPEF_SLOW=$(3)/SS.spef \
        ECO_SPEF_FAST=$(3)/FF.spef $(call layout,$(FLOW_DIR)/eco.tcl,$(ECO_TESTS)/$(1).log) && \
    test ! -e $(ECO_TESTS)/$(1).odb && \
    { printf '%s: ' $(1); grep -m 1 -o 'ECO: .*' $(ECO_TESTS)/$(1).log; } >> $(ECO_TESTS)/messages.txt

eco-selftest: $(ppe_tile_ROUTE_DB5) $(ppe_tile_ECO_SPEF)/SS.spef $(ppe_tile_ECO_SPEF)/FF.spef $(SECTIONS_DIR)/ppe_tile.9 \
        $(call content,$(FLOW_DIR)/eco.tcl $(ECO_CASES)/missing_instance.tcl $(ECO_CASES)/driven_pin.tcl \
            $(ECO_CASES)/removed_driver.tcl $(ECO_CASES)/expected.txt)
	mkdir -p $(ECO_TESTS) && rm -f $(ECO_TESTS)/messages.txt
	$(call eco_case,missing_spef,$(ECO_CASES)/missing_instance.tcl,$(ECO_TESTS)/none)
	$(call eco_case,missing_instance,$(ECO_CASES)/missing_instance.tcl,$(ppe_tile_ECO_SPEF))
	$(call eco_case,driven_pin,$(ECO_CASES)/driven_pin.tcl,$(ppe_tile_ECO_SPEF))
	$(call eco_case,removed_driver,$(ECO_CASES)/removed_driver.tcl,$(ppe_tile_ECO_SPEF))
	cat $(ECO_TESTS)/messages.txt
	grep -F -f $(ECO_CASES)/expected.txt $(ECO_TESTS)/messages.txt | diff - $(ECO_TESTS)/messages.txt
	test $$(wc -l < $(ECO_TESTS)/messages.txt) -eq 4
