# ===========================================================================
# content.mk   Content stamps of the committed inputs
# ===========================================================================

# Rules depend on the stamp of each committed file that they read, not on
# the file, because a fresh checkout dates every file anew while the build
# folder keeps its databases. A stamp is rewritten only when the file's hash
# changes, so its date moves with the content. Files of the kit and of the
# build folder keep their own dates.
CONTENT_DIR     := $(BUILD_DIR)/.content
content_files   :=

# $(call content,FILES): the stamps of FILES, or a file itself where it is
# absolute or in the build folder
content = $(foreach file,$(1),$(if $(filter /% $(BUILD_DIR)/%,$(file)),$(file), \
              $(eval content_files += $(file))$(CONTENT_DIR)/$(file).sha256))

.PHONY: content-refresh content-adopt content-test

# ---------------------------------------------------------------------------
# Refresh
# ---------------------------------------------------------------------------

# One pass hashes every file that a rule names and rewrites the stamps that
# differ. A missing file stops make here.
content-refresh: export CONTENT_FILES = $(sort $(content_files))
content-refresh:
	+@mkdir -p $(CONTENT_DIR) && sums=$$(sha256sum $$CONTENT_FILES) || exit 1; \
	printf '%s\n' "$$sums" | while IFS= read -r line; do \
	    stamp=$(CONTENT_DIR)/$${line#*  }.sha256; stored=; \
	    [ -f $$stamp ] && read -r stored < $$stamp; \
	    [ "$$stored" = "$$line" ] && continue; \
	    mkdir -p $${stamp%/*} && printf '%s\n' "$$line" > $$stamp.$$$$ && mv $$stamp.$$$$ $$stamp || exit 1; \
	done

# Each stamp has one empty recipe line marked +, so that make -t does not
# touch it and make reads its date again after the refresh, also under -n
# and -q. A stamp that kept its date leaves its dependents alone.
content_none    :=

$(CONTENT_DIR)/%.sha256: content-refresh
	+@$(content_none)

# ---------------------------------------------------------------------------
# Adoption and test
# ---------------------------------------------------------------------------

# A build folder made before the stamps existed is adopted once with make
# content-adopt. It declares the databases there current with the files as
# they are now, writing every stamp dated at the epoch, so that nothing
# reruns until a file changes. The stamp of a file edited since that build
# must then be removed by hand. Without adoption a missing stamp counts as
# a change, so an empty build folder builds everything.
content-adopt: export CONTENT_FILES = $(sort $(content_files))
content-adopt:
	mkdir -p $(CONTENT_DIR) && sums=$$(sha256sum $$CONTENT_FILES) || exit 1; \
	printf '%s\n' "$$sums" | while IFS= read -r line; do \
	    stamp=$(CONTENT_DIR)/$${line#*  }.sha256; \
	    mkdir -p $${stamp%/*} && printf '%s\n' "$$line" > $$stamp && touch -d @0 $$stamp || exit 1; \
	done

# Rebuild decisions in a scratch worktree and build folder, by make -n and
# make -t only, so that no stage runs
content-test:
	tests/content/run.sh
