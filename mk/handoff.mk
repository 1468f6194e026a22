# Hand-off views of both levels for chip integration, gathered into one folder with a manifest

.PHONY: handoff handoff-views

HANDOFF := $(BUILD)/handoff
RUN ?=

# Both levels through their GDS and views, then the copies. Every stage keeps its stamp, so
# on a current build only the copies are made.
handoff:
	@$(MAKE) --no-print-directory gds-top views-slice
	@$(MAKE) --no-print-directory views-top
	@$(MAKE) --no-print-directory handoff-views

handoff-views:
	@scripts/handoff.sh $(BUILD) $(HANDOFF) "$(RUN)"
