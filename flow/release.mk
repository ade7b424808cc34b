# ===========================================================================
# release.mk   Release manifests and the rebuilt start of a patch
# ===========================================================================

RELEASE_DIR     ?= release
RELEASE_COMMIT  ?= $(shell git rev-parse HEAD)

# The release whose routed levels the patches in eco/ start from
ECO_RELEASE     ?= 1.3
RELEASE         ?= $(ECO_RELEASE)

RELEASE_MANIFEST = $(RELEASE_DIR)/$(RELEASE).tsv
RELEASE_WORK     = $(BUILD_DIR)/release/$(RELEASE)
RELEASE_START   := $(BUILD_DIR)/release/start
RELEASE_BUILD   ?= $(BUILD_DIR)

.PHONY: release-manifest release-start release-check

# Written from the build of a clean checkout and committed with the release,
# or from an earlier release's build with RELEASE_COMMIT set to its commit
release-manifest:
	test -z "$$(git status --porcelain)" || [ "$(RELEASE_COMMIT)" != "$$(git rev-parse HEAD)" ]
	mkdir -p $(RELEASE_DIR)
	python3 scripts/release_manifest.py write --release $(RELEASE) --commit $(RELEASE_COMMIT) \
	    --build $(BUILD_DIR) --out $(RELEASE_MANIFEST)

# The release's commit is built afresh in a worktree of its own, with an
# empty environment, so that nothing of this checkout's make leaks into it.
# Its routed levels become the start of the frozen checks only once every
# hash of the committed manifest matches. The tile's views are named before
# the top, because the top's synthesis of release 1.2 reads the tile's LEF
# without depending on it.
release-start:
	rm -rf $(RELEASE_START)
	commit=$$(python3 scripts/release_manifest.py commit $(RELEASE_MANIFEST)) && \
	if [ ! -d $(RELEASE_WORK)/src ]; then git worktree add --detach $(RELEASE_WORK)/src $$commit; fi && \
	test "$$(git -C $(RELEASE_WORK)/src rev-parse HEAD)" = "$$commit" && \
	test -z "$$(git -C $(RELEASE_WORK)/src status --porcelain)"
	env -i PATH="$$PATH" HOME="$$HOME" make -C $(RELEASE_WORK)/src final-tile routed-views-tile final-top THREADS=4 \
	    > $(RELEASE_WORK)/build.log 2>&1 || { tail -20 $(RELEASE_WORK)/build.log; exit 1; }
	$(MAKE) release-check RELEASE_BUILD=$(RELEASE_WORK)/src/build
	mkdir -p $(RELEASE_START)/ppe_tile $(RELEASE_START)/ppe_top
	for level in ppe_tile ppe_top; do \
	    cp $(RELEASE_WORK)/src/build/$$level/13_final.def $(RELEASE_START)/$$level/13_final.def || exit 1; \
	done

release-check:
	python3 scripts/release_manifest.py check $(RELEASE_MANIFEST) $(RELEASE_BUILD)
