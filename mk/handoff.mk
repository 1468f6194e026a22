# Hand-off views of both levels, copied into one folder with a manifest of their sums

.PHONY: handoff handoff-views

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVEL_VIEWS := final.gds final.v final.spef
HANDOFF_SLICE_VIEWS := $(SLICE).lef $(foreach corner,slow typical fast,$(SLICE)_$(corner).lib)

# Both levels through their GDS and the slice's views, then the copies
handoff:
	@$(MAKE) --no-print-directory gds-top views-slice
	@$(MAKE) --no-print-directory handoff-views

# The folder is emptied first, so that no view of an earlier build stays behind, and a
# missing view stops the target with its name.
handoff-views:
	@rm -rf $(HANDOFF)
	@for view in $(foreach level,$(TOP) $(SLICE),$(addprefix $(BUILD)/$(level)/,$(HANDOFF_LEVEL_VIEWS))) \
	  $(addprefix $(BUILD_SLICE)/views/,$(HANDOFF_SLICE_VIEWS)); do \
	  if [ ! -s $$view ]; then echo "handoff: $$view is missing"; exit 1; fi; \
	done
	@for level in $(TOP) $(SLICE); do \
	  mkdir -p $(HANDOFF)/$$level/constraints; \
	  cp $(addprefix $(BUILD)/$$level/,$(HANDOFF_LEVEL_VIEWS)) $(HANDOFF)/$$level/; \
	  cp constraints/$$level/*.sdc $(HANDOFF)/$$level/constraints/; \
	done
	@cp $(addprefix $(BUILD_SLICE)/views/,$(HANDOFF_SLICE_VIEWS)) $(HANDOFF)/$(SLICE)/
	@cp -r upf $(HANDOFF)/upf
	@git rev-parse HEAD > $(HANDOFF)/revision.txt
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF), sums in MANIFEST.sha256"
