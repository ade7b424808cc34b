# ===========================================================================
# views.mk   Hand-off views of both routed levels
# ===========================================================================

VIEWS_DIR       ?= $(BUILD_DIR)/views
VIEWS_WORK      := $(VIEWS_DIR)/work
VIEW_CORNERS    := ss tt ff
kit_corner_ss   := SS
kit_corner_tt   := TT
kit_corner_ff   := FF

VIEW_MODES      := func shift

# Liberty views are LEVEL_CORNER.lib in func, as the layout flow and
# sign-off read them, and LEVEL_shift_CORNER.lib in shift.
mode_end_func   :=
mode_end_shift  := _shift
view_lib_ends   := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode_end_$(mode))_%.lib))

# $(call view_files,LEVEL): every file that the level hands off
view_files      = $(addprefix $(VIEWS_DIR)/$(1)/$(1), .gds .lef $(view_lib_ends) .v .pg.v .spef .func.sdc .shift.sdc)

.PHONY: views views-check views-check-selftest

views: $(VIEWS_DIR)/ppe_tile/manifest.tsv $(VIEWS_DIR)/ppe_top/manifest.tsv

# ---------------------------------------------------------------------------
# Copies of the final stage's files and the constraints
# ---------------------------------------------------------------------------

$(VIEWS_DIR)/ppe_tile/ppe_tile.gds: $(TILE_GDS)
$(VIEWS_DIR)/ppe_top/ppe_top.gds: $(TOP_GDS)
$(VIEWS_DIR)/ppe_tile/ppe_tile.lef: $(TILE_FINAL_LEF)
$(VIEWS_DIR)/ppe_tile/ppe_tile.gds $(VIEWS_DIR)/ppe_top/ppe_top.gds $(VIEWS_DIR)/ppe_tile/ppe_tile.lef:
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ppe_tile/ppe_tile.spef: $(ppe_tile_ROUTED)
$(VIEWS_DIR)/ppe_top/ppe_top.spef: $(ppe_top_ROUTED)
$(VIEWS_DIR)/ppe_tile/ppe_tile.spef $(VIEWS_DIR)/ppe_top/ppe_top.spef:
	mkdir -p $(@D)
	cp $(basename $<).spef $@

$(foreach level,ppe_tile ppe_top,$(foreach mode,func shift,$(VIEWS_DIR)/$(level)/$(level).$(mode).sdc)): \
        $(VIEWS_DIR)/%: $(call content,$(foreach level,ppe_tile ppe_top,$(foreach mode,func shift,constraints/$(level).$(mode).sdc)))
	mkdir -p $(@D)
	cp constraints/$(notdir $@) $@

# ---------------------------------------------------------------------------
# Abstract and netlists
# ---------------------------------------------------------------------------

$(VIEWS_DIR)/ppe_tile/ppe_tile.v $(VIEWS_DIR)/ppe_tile/ppe_tile.pg.v &: $(ppe_tile_ROUTED) $(call content,$(FLOW_DIR)/views.tcl)
	mkdir -p $(@D) $(VIEWS_WORK)
	IN_DB=$< OUT_NETLIST=$(@D)/ppe_tile.v OUT_SUPPLY_NETLIST=$(@D)/ppe_tile.pg.v DESIGN=ppe_tile \
	    SDC_FILE=constraints/ppe_tile.func.sdc MACRO_LEFS="$(BANK_LEF)" MACRO_LIBS="$(BANK_LIB)" \
	    $(call layout,$(FLOW_DIR)/views.tcl,$(VIEWS_WORK)/ppe_tile_netlists.log)

# The top's timing views are written without the input drivers, as the
# tile's are, because a timing model may count a port's driver into every
# arc. Its sessions read a copy of the constraints without them.
TOP_VIEW_SDC       := $(VIEWS_WORK)/ppe_top.func.sdc
TOP_SHIFT_VIEW_SDC := $(VIEWS_WORK)/ppe_top.shift.sdc

$(TOP_VIEW_SDC): $(call content,constraints/ppe_top.func.sdc)
$(TOP_SHIFT_VIEW_SDC): $(call content,constraints/ppe_top.shift.sdc)
$(TOP_VIEW_SDC) $(TOP_SHIFT_VIEW_SDC):
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell ' constraints/$(@F) > $@.tmp
	! grep -n set_driving_cell $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/ppe_top/ppe_top.lef $(VIEWS_DIR)/ppe_top/ppe_top.v $(VIEWS_DIR)/ppe_top/ppe_top.pg.v &: \
        $(ppe_top_ROUTED) $(call content,$(FLOW_DIR)/views.tcl) $(TOP_VIEW_SDC) $(TILE_FINAL_LEF) \
        $(TILE_FINAL_VIEWS_DIR)/ppe_tile_ss.lib
	mkdir -p $(@D)
	IN_DB=$< OUT_LEF=$(@D)/ppe_top.lef OUT_NETLIST=$(@D)/ppe_top.v OUT_SUPPLY_NETLIST=$(@D)/ppe_top.pg.v \
	    DESIGN=ppe_top SDC_FILE=$(TOP_VIEW_SDC) MACRO_LEFS="$(TILE_FINAL_LEF)" \
	    MACRO_LIBS="$(TILE_FINAL_VIEWS_DIR)/ppe_tile_ss.lib" \
	    $(call layout,$(FLOW_DIR)/views.tcl,$(VIEWS_WORK)/ppe_top_abstract.log)

# ---------------------------------------------------------------------------
# Timing views, each corner in a session of its own
# ---------------------------------------------------------------------------

# With several corners loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the level above. Each mode's view
# of the top reads the tile's view of the same mode.
$(VIEWS_WORK)/ppe_top_%.lib: $(ppe_top_ROUTED) $(call content,$(FLOW_DIR)/views.tcl) $(TOP_VIEW_SDC) $(TILE_FINAL_LEF) \
        $(TILE_FINAL_VIEWS_DIR)/ppe_tile_%.lib
	IN_DB=$< OUT_LIB=$@ SPEF_FILE=$(basename $<).spef DESIGN=ppe_top SDC_FILE=$(TOP_VIEW_SDC) \
	    LIBS="$(call corner_libs,$(kit_corner_$*))" MACRO_LEFS="$(TILE_FINAL_LEF)" \
	    MACRO_LIBS="$(TILE_FINAL_VIEWS_DIR)/ppe_tile_$*.lib" \
	    $(call layout,$(FLOW_DIR)/views.tcl,$(VIEWS_WORK)/ppe_top_$*.log)

$(VIEWS_WORK)/ppe_top_shift_%.lib: $(ppe_top_ROUTED) $(call content,$(FLOW_DIR)/views.tcl) $(TOP_SHIFT_VIEW_SDC) \
        $(TILE_FINAL_LEF) $(TILE_FINAL_VIEWS_DIR)/ppe_tile_shift_%.lib
	IN_DB=$< OUT_LIB=$@ SPEF_FILE=$(basename $<).spef DESIGN=ppe_top SDC_FILE=$(TOP_SHIFT_VIEW_SDC) \
	    LIBS="$(call corner_libs,$(kit_corner_$*))" MACRO_LEFS="$(TILE_FINAL_LEF)" \
	    MACRO_LIBS="$(TILE_FINAL_VIEWS_DIR)/ppe_tile_shift_$*.lib" \
	    $(call layout,$(FLOW_DIR)/views.tcl,$(VIEWS_WORK)/ppe_top_shift_$*.log)

# The views as written stay beside the copies with the outline's area
.SECONDARY: $(view_lib_ends:%=$(VIEWS_WORK)/ppe_top%)

# The timing model gives the cell the area of its instances. A block is
# charged its outline, which the view takes from the level's LEF.
set_outline_area = area=$$(awk '$$1 == "SIZE" && $$3 == "BY" { printf "%.3f", $$2 * $$4; exit }' $(2)) && \
    test -n "$$area" && sed '0,/^\( *\)area : [0-9.]* *;/s//\1area : '"$$area"';/' $(1) > $(3).tmp && \
    grep -q "^ *area : $$area;" $(3).tmp && mv $(3).tmp $(3)

$(VIEWS_DIR)/ppe_tile/ppe_tile_%.lib: $(TILE_FINAL_VIEWS_DIR)/ppe_tile_%.lib $(VIEWS_DIR)/ppe_tile/ppe_tile.lef
	$(call set_outline_area,$<,$(word 2,$^),$@)

$(VIEWS_DIR)/ppe_top/ppe_top_%.lib: $(VIEWS_WORK)/ppe_top_%.lib $(VIEWS_DIR)/ppe_top/ppe_top.lef
	$(call set_outline_area,$<,$(word 2,$^),$@)

# ---------------------------------------------------------------------------
# Manifests
# ---------------------------------------------------------------------------

# Sources of the views that are not plain copies; the Liberty sources take
# the mode and the corner.
ppe_tile_lef_source     := $(TILE_FINAL_LEF)
ppe_top_lef_source      := $(ppe_top_ROUTED)
ppe_tile_lib_source      = $(TILE_FINAL_VIEWS_DIR)/ppe_tile$(mode_end_$(1))_$(2).lib with the outline as area
ppe_top_lib_source       = $(ppe_top_ROUTED), $(notdir $(basename $(ppe_top_ROUTED))).spef, constraints/ppe_top.$(1).sdc \
                           and $(TILE_FINAL_VIEWS_DIR)/ppe_tile$(mode_end_$(1))_$(2).lib with the outline as area

# $(call manifest_row,FILE,MODE,CORNER,SOURCE)
manifest_row = printf '%s\t%s\t%s\t%s\t%s\t%s\n' $(notdir $(1)) $$(stat -c %s $(1)) \
    $$(sha256sum $(1) | cut -c1-64) '$(2)' '$(3)' '$(4)'

$(VIEWS_DIR)/%/manifest.tsv:
	commit=$$(git rev-parse HEAD) && \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi && \
	{ printf '# Hand-off views of %s\n' $*; \
	  printf '# commit    %s\n' $$commit; \
	  printf '# database  %s  %s bytes  sha256 %s\n' $($*_ROUTED) $$(stat -c %s $($*_ROUTED)) \
	      $$(sha256sum $($*_ROUTED) | cut -c1-64); \
	  printf '# Each Liberty view is of one mode (func or shift) and one corner, on the extracted wires,\n'; \
	  printf '# and was written from the constraints of that mode without the input drivers. The views\n'; \
	  printf '# of the top in a mode read the views of the tile in the same mode.\n'; \
	  printf '# The kit has one set of extraction rules (rcx_patterns.rules), with a single nominal\n'; \
	  printf '# corner, so the one SPEF serves the SS, TT and FF views of both modes alike.\n'; \
	  printf '# The constraints source %s for at_mean_arrival.\n' $(SIGNOFF_SDC_DIR)/sdc.tcl; \
	  printf 'file\tbytes\tsha256\tmode\tcorner\tsource\n'; \
	  $(call manifest_row,$(@D)/$*.gds,-,-,$($*_GDS_SOURCE)); \
	  $(call manifest_row,$(@D)/$*.lef,-,-,$($*_lef_source)); \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call manifest_row, \
	      $(@D)/$*$(mode_end_$(mode))_$(corner).lib,$(mode),$(corner),$(call $*_lib_source,$(mode),$(corner)));)) \
	  $(call manifest_row,$(@D)/$*.v,-,-,$($*_ROUTED)); \
	  $(call manifest_row,$(@D)/$*.pg.v,-,-,$($*_ROUTED) with supplies); \
	  $(call manifest_row,$(@D)/$*.spef,func shift,ss tt ff,$(basename $($*_ROUTED)).spef); \
	  $(foreach mode,$(VIEW_MODES),$(call manifest_row,$(@D)/$*.$(mode).sdc,$(mode),-,constraints/$*.$(mode).sdc);) \
	} > $@.tmp && mv $@.tmp $@

ppe_tile_GDS_SOURCE     := $(TILE_GDS)
ppe_top_GDS_SOURCE      := $(TOP_GDS)

$(VIEWS_DIR)/ppe_tile/manifest.tsv: $(ppe_tile_ROUTED) $(call view_files,ppe_tile)
$(VIEWS_DIR)/ppe_top/manifest.tsv: $(ppe_top_ROUTED) $(call view_files,ppe_top)

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

views-check: $(VIEWS_DIR)/ppe_tile/manifest.tsv $(VIEWS_DIR)/ppe_top/manifest.tsv scripts/views_check.py
	python3 scripts/views_check.py $(VIEWS_DIR)/ppe_tile ppe_tile
	python3 scripts/views_check.py $(VIEWS_DIR)/ppe_top ppe_top

# Copies of the tile's views, linked to the real files but for the one
# changed: a pin renamed in the typical view, the cells' area kept in it,
# a constraint added after the manifest was written, the same two faults
# in shift views, a shift view listed as func, a shift view missing with
# its row, and a stray view listed. Each must fail the check with its own
# fault.
VIEWS_SELFTEST  := $(VIEWS_DIR)/selftest
TILE_VIEWS      := $(VIEWS_DIR)/ppe_tile

# $(call restamp,FOLDER,FILE): the manifest row of FILE updated
restamp = size=$$(stat -c %s $(1)/$(2)) && sum=$$(sha256sum $(1)/$(2) | cut -c1-64) && \
    awk -F'\t' -v OFS='\t' -v size=$$size -v sum=$$sum '$$1 == "$(2)" { $$2 = size; $$3 = sum } 1' \
    $(1)/manifest.tsv > $(1)/manifest.tmp && mv $(1)/manifest.tmp $(1)/manifest.tsv

views-check-selftest: $(TILE_VIEWS)/manifest.tsv scripts/views_check.py
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)
	python3 scripts/views_check.py $(TILE_VIEWS) ppe_tile > $(VIEWS_SELFTEST)/intact.out

	cp -al $(TILE_VIEWS) $(VIEWS_SELFTEST)/renamed_pin
	sed 's/pin("scan_mode")/pin("scan_mode_n")/' $(TILE_VIEWS)/ppe_tile_tt.lib > $(VIEWS_SELFTEST)/renamed_pin.lib
	mv $(VIEWS_SELFTEST)/renamed_pin.lib $(VIEWS_SELFTEST)/renamed_pin/ppe_tile_tt.lib
	$(call restamp,$(VIEWS_SELFTEST)/renamed_pin,ppe_tile_tt.lib)
	! python3 scripts/views_check.py $(VIEWS_SELFTEST)/renamed_pin ppe_tile > $(VIEWS_SELFTEST)/renamed_pin.out
	grep -x 'FAULT ppe_tile_tt.lib: pin scan_mode of the LEF is missing' $(VIEWS_SELFTEST)/renamed_pin.out
	grep -x 'FAULT ppe_tile_tt.lib: pin scan_mode_n is not in the LEF' $(VIEWS_SELFTEST)/renamed_pin.out
	test $$(grep -c '^FAULT' $(VIEWS_SELFTEST)/renamed_pin.out) -eq 2

	cp -al $(TILE_VIEWS) $(VIEWS_SELFTEST)/cell_area
	cp $(ROUTED_VIEWS_DIR)/ppe_tile_tt.lib $(VIEWS_SELFTEST)/cell_area.lib
	mv $(VIEWS_SELFTEST)/cell_area.lib $(VIEWS_SELFTEST)/cell_area/ppe_tile_tt.lib
	$(call restamp,$(VIEWS_SELFTEST)/cell_area,ppe_tile_tt.lib)
	! python3 scripts/views_check.py $(VIEWS_SELFTEST)/cell_area ppe_tile > $(VIEWS_SELFTEST)/cell_area.out
	grep -x 'FAULT ppe_tile_tt.lib: area .* off the outline.*' $(VIEWS_SELFTEST)/cell_area.out
	test $$(grep -c '^FAULT' $(VIEWS_SELFTEST)/cell_area.out) -eq 1

	cp -al $(TILE_VIEWS) $(VIEWS_SELFTEST)/stale_manifest
	{ cat $(TILE_VIEWS)/ppe_tile.shift.sdc; echo 'set_load 6 [all_outputs]'; } > $(VIEWS_SELFTEST)/stale_manifest.sdc
	mv $(VIEWS_SELFTEST)/stale_manifest.sdc $(VIEWS_SELFTEST)/stale_manifest/ppe_tile.shift.sdc
	! python3 scripts/views_check.py $(VIEWS_SELFTEST)/stale_manifest ppe_tile > $(VIEWS_SELFTEST)/stale_manifest.out
	grep -x 'FAULT ppe_tile.shift.sdc: sha256 differs from the manifest' $(VIEWS_SELFTEST)/stale_manifest.out

	cp -al $(TILE_VIEWS) $(VIEWS_SELFTEST)/shift_pin
	sed 's/pin("scan_en")/pin("scan_enable")/' $(TILE_VIEWS)/ppe_tile_shift_ss.lib > $(VIEWS_SELFTEST)/shift_pin.lib
	mv $(VIEWS_SELFTEST)/shift_pin.lib $(VIEWS_SELFTEST)/shift_pin/ppe_tile_shift_ss.lib
	$(call restamp,$(VIEWS_SELFTEST)/shift_pin,ppe_tile_shift_ss.lib)
	! python3 scripts/views_check.py $(VIEWS_SELFTEST)/shift_pin ppe_tile > $(VIEWS_SELFTEST)/shift_pin.out
	grep -x 'FAULT ppe_tile_shift_ss.lib: pin scan_en of the LEF is missing' $(VIEWS_SELFTEST)/shift_pin.out
	grep -x 'FAULT ppe_tile_shift_ss.lib: pin scan_enable is not in the LEF' $(VIEWS_SELFTEST)/shift_pin.out
	test $$(grep -c '^FAULT' $(VIEWS_SELFTEST)/shift_pin.out) -eq 2

	cp -al $(TILE_VIEWS) $(VIEWS_SELFTEST)/shift_area
	cp $(ROUTED_VIEWS_DIR)/ppe_tile_shift_ff.lib $(VIEWS_SELFTEST)/shift_area.lib
	mv $(VIEWS_SELFTEST)/shift_area.lib $(VIEWS_SELFTEST)/shift_area/ppe_tile_shift_ff.lib
	$(call restamp,$(VIEWS_SELFTEST)/shift_area,ppe_tile_shift_ff.lib)
	! python3 scripts/views_check.py $(VIEWS_SELFTEST)/shift_area ppe_tile > $(VIEWS_SELFTEST)/shift_area.out
	grep -x 'FAULT ppe_tile_shift_ff.lib: area .* off the outline.*' $(VIEWS_SELFTEST)/shift_area.out
	test $$(grep -c '^FAULT' $(VIEWS_SELFTEST)/shift_area.out) -eq 1

	cp -al $(TILE_VIEWS) $(VIEWS_SELFTEST)/wrong_mode
	awk -F'\t' -v OFS='\t' '$$1 == "ppe_tile_shift_tt.lib" { $$4 = "func" } 1' $(TILE_VIEWS)/manifest.tsv \
	    > $(VIEWS_SELFTEST)/wrong_mode.tsv
	mv $(VIEWS_SELFTEST)/wrong_mode.tsv $(VIEWS_SELFTEST)/wrong_mode/manifest.tsv
	! python3 scripts/views_check.py $(VIEWS_SELFTEST)/wrong_mode ppe_tile > $(VIEWS_SELFTEST)/wrong_mode.out
	grep -x 'FAULT manifest.tsv: ppe_tile_shift_tt.lib is listed as func tt, not shift tt' $(VIEWS_SELFTEST)/wrong_mode.out
	test $$(grep -c '^FAULT' $(VIEWS_SELFTEST)/wrong_mode.out) -eq 1

	cp -al $(TILE_VIEWS) $(VIEWS_SELFTEST)/missing_view
	rm $(VIEWS_SELFTEST)/missing_view/ppe_tile_shift_ss.lib
	awk -F'\t' '$$1 != "ppe_tile_shift_ss.lib"' $(TILE_VIEWS)/manifest.tsv > $(VIEWS_SELFTEST)/missing_view.tsv
	mv $(VIEWS_SELFTEST)/missing_view.tsv $(VIEWS_SELFTEST)/missing_view/manifest.tsv
	! python3 scripts/views_check.py $(VIEWS_SELFTEST)/missing_view ppe_tile > $(VIEWS_SELFTEST)/missing_view.out
	grep -x 'FAULT ppe_tile_shift_ss.lib: missing' $(VIEWS_SELFTEST)/missing_view.out
	grep -x 'FAULT manifest.tsv: no row for ppe_tile_shift_ss.lib' $(VIEWS_SELFTEST)/missing_view.out
	test $$(grep -c '^FAULT' $(VIEWS_SELFTEST)/missing_view.out) -eq 2

	cp -al $(TILE_VIEWS) $(VIEWS_SELFTEST)/stray_view
	ln $(TILE_VIEWS)/ppe_tile_shift_tt.lib $(VIEWS_SELFTEST)/stray_view/ppe_tile_capture_tt.lib
	{ cat $(TILE_VIEWS)/manifest.tsv; \
	  $(call manifest_row,$(VIEWS_SELFTEST)/stray_view/ppe_tile_capture_tt.lib,capture,tt,-); \
	} > $(VIEWS_SELFTEST)/stray_view.tsv
	mv $(VIEWS_SELFTEST)/stray_view.tsv $(VIEWS_SELFTEST)/stray_view/manifest.tsv
	! python3 scripts/views_check.py $(VIEWS_SELFTEST)/stray_view ppe_tile > $(VIEWS_SELFTEST)/stray_view.out
	grep -x 'FAULT ppe_tile_capture_tt.lib: not the Liberty view of a mode and corner' $(VIEWS_SELFTEST)/stray_view.out
	test $$(grep -c '^FAULT' $(VIEWS_SELFTEST)/stray_view.out) -eq 1
	cat $(VIEWS_SELFTEST)/*.out
