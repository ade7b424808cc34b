# ===========================================================================
# release.mk   Release manifests and the rebuilt start of a patch
# ===========================================================================

RELEASE_DIR     ?= release
RELEASE_COMMIT  ?= $(shell git rev-parse HEAD)

# The release whose routed levels the patches in eco/ start from
ECO_RELEASE     ?= 3.0
RELEASE         ?= $(ECO_RELEASE)

RELEASE_MANIFEST = $(RELEASE_DIR)/$(RELEASE).tsv
RELEASE_WORK     = $(BUILD_DIR)/release/$(RELEASE)
RELEASE_START   := $(BUILD_DIR)/release/start
RELEASE_BUILD   ?= $(BUILD_DIR)

# ---------------------------------------------------------------------------
# Release being made and its REVISION
# ---------------------------------------------------------------------------

# REVISION is the major and the minor number in two hex digits each, so
# release 3.0 reads 0300.
RELEASE_NUMBER   := $(shell cat $(RELEASE_DIR)/number)
RELEASE_REVISION := $(shell echo '$(RELEASE_NUMBER)' | awk -F. 'NF == 2 && $$1 ~ /^[0-9]+$$/ && \
                        $$2 ~ /^[0-9]+$$/ && $$1 < 256 && $$2 < 256 { printf "%02X%02X", $$1, $$2 }')
ifeq ($(RELEASE_REVISION),)
$(error $(RELEASE_DIR)/number holds '$(RELEASE_NUMBER)', not MAJOR.MINOR with both below 256)
endif

# Every bench run of the level's design file also carries +revision,
# because the testbench has no expected REVISION of its own. The file paths
# stay relative to the checkout.
define release_design_rule
$(call release_design,$(1)): $(call content,$(RELEASE_DIR)/number $(if $(ECO_RTL_PATCH),,designs/$(1).json)) \
        $(if $(ECO_RTL_PATCH),$(ECO_RTL_STAMP))
	mkdir -p $$(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	    bench["plusargs"] = [run + " " + sys.argv[2] for run in bench["plusargs"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(call eco_source,designs/$(1).json) +revision=$(RELEASE_REVISION) $$@.tmp
	mv $$@.tmp $$@
endef

$(foreach level,ppe_tile ppe_top,$(eval $(call release_design_rule,$(level))))

.PHONY: release-manifest release-start release-check

# Written from the build of a clean checkout and committed with the release,
# or from an earlier release's build with RELEASE_COMMIT set to its commit
release-manifest:
	test -z "$$(git status --porcelain)" || [ "$(RELEASE_COMMIT)" != "$$(git rev-parse HEAD)" ]
	mkdir -p $(RELEASE_DIR)
	python3 scripts/release_manifest.py write --release $(RELEASE) --commit $(RELEASE_COMMIT) \
	    --build $(BUILD_DIR) --out $(RELEASE_MANIFEST) \
	    $(foreach level,ppe_tile ppe_top,--final $(level)=$(patsubst $(BUILD_DIR)/$(level)/%.odb,%,$($(level)_ROUTED)))

# The release's commit is built afresh in a worktree of its own, with an
# empty environment, so that nothing of this checkout's make leaks into it.
# Its routed levels become the start of the frozen checks only once every
# hash of the committed manifest matches. The tile's views are named before
# the top, because the top's synthesis of release 1.2 reads the tile's LEF
# without depending on it. A metal-only release (1.4) names its patched
# databases, which its commit's ECO stage rebuilds.
RELEASE_TARGETS  = final-tile routed-views-tile final-top $(if $(shell grep -s -P '\teco/' $(RELEASE_MANIFEST)),eco)

release-start:
	rm -rf $(RELEASE_START)
	commit=$$(python3 scripts/release_manifest.py commit $(RELEASE_MANIFEST)) && \
	if [ ! -d $(RELEASE_WORK)/src ]; then git worktree add --detach $(RELEASE_WORK)/src $$commit; fi && \
	test "$$(git -C $(RELEASE_WORK)/src rev-parse HEAD)" = "$$commit" && \
	test -z "$$(git -C $(RELEASE_WORK)/src status --porcelain)"
	env -i PATH="$$PATH" HOME="$$HOME" make -C $(RELEASE_WORK)/src $(RELEASE_TARGETS) THREADS=4 \
	    > $(RELEASE_WORK)/build.log 2>&1 || { tail -20 $(RELEASE_WORK)/build.log; exit 1; }
	$(MAKE) release-check RELEASE_BUILD=$(RELEASE_WORK)/src/build
	mkdir -p $(RELEASE_START)/ppe_tile $(RELEASE_START)/ppe_top
	for level in ppe_tile ppe_top; do \
	    def=$$(python3 scripts/release_manifest.py file $(RELEASE_MANIFEST) $$level def) && \
	    cp $(RELEASE_WORK)/src/build/$$level/$$def $(RELEASE_START)/$$level/final.def || exit 1; \
	done

release-check:
	python3 scripts/release_manifest.py check $(RELEASE_MANIFEST) $(RELEASE_BUILD)

# ---------------------------------------------------------------------------
# Timing views of a patched tile against the release's
# ---------------------------------------------------------------------------

# The top's sign-off reads the patched tile's views. A metal-only patch may
# move an arc by no more than VIEWS_TOLERANCE_PS against the release's
# views, rebuilt by release-start.
VIEWS_TOLERANCE_PS ?= 1.0
RELEASE_TILE_VIEWS  = $(RELEASE_WORK)/src/build/ppe_tile/routed
TILE_VIEW_NAMES    := $(foreach corner,ss tt ff,ppe_tile_$(corner).lib ppe_tile_shift_$(corner).lib)

.PHONY: tile-views-compare tile-views-compare-selftest

tile-views-compare: $(TILE_FINAL_VIEWS) $(if $(ppe_tile_ECO),release-start)
	mkdir -p $(BUILD_DIR)/checks
	set -o pipefail; python3 scripts/view_compare.py --tolerance-ps $(VIEWS_TOLERANCE_PS) $(RELEASE_TILE_VIEWS) \
	    $(TILE_FINAL_VIEWS_DIR) $(TILE_VIEW_NAMES) | tee $(BUILD_DIR)/checks/tile_views_compare.txt

# A copy of the release's slow view with one output arc 2 ps later, and one
# without a pin, must both fail.
VIEWS_COMPARE_TEST := $(BUILD_DIR)/tests/views_compare

tile-views-compare-selftest: $(if $(ppe_tile_ECO),release-start)
	rm -rf $(VIEWS_COMPARE_TEST) && mkdir -p $(VIEWS_COMPARE_TEST)/late $(VIEWS_COMPARE_TEST)/pinless
	awk '/pin\("res_valid"\)/ { pin = 1 } pin && !done && match($$0, /values\("[0-9.]+/) { \
	    $$0 = substr($$0, 1, RSTART + 7) (substr($$0, RSTART + 8, RLENGTH - 8) + 2) substr($$0, RSTART + RLENGTH); done = 1 } 1' \
	    $(RELEASE_TILE_VIEWS)/ppe_tile_ss.lib > $(VIEWS_COMPARE_TEST)/late/ppe_tile_ss.lib
	! python3 scripts/view_compare.py $(RELEASE_TILE_VIEWS) $(VIEWS_COMPARE_TEST)/late ppe_tile_ss.lib \
	    > $(VIEWS_COMPARE_TEST)/late.txt
	grep "^MISS ppe_tile_ss.lib: res_valid core_clk rising_edge" $(VIEWS_COMPARE_TEST)/late.txt
	awk '/pin\("res_last"\)/ { skip = 1; depth = 0 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0 && /\}/) skip = 0; next } 1' \
	    $(RELEASE_TILE_VIEWS)/ppe_tile_ss.lib > $(VIEWS_COMPARE_TEST)/pinless/ppe_tile_ss.lib
	! python3 scripts/view_compare.py $(RELEASE_TILE_VIEWS) $(VIEWS_COMPARE_TEST)/pinless ppe_tile_ss.lib \
	    > $(VIEWS_COMPARE_TEST)/pinless.txt
	grep -m 1 "^MISS ppe_tile_ss.lib: res_last .* only in $(RELEASE_TILE_VIEWS)" $(VIEWS_COMPARE_TEST)/pinless.txt
