# Every level from a clean build to GDS, then the sign-off command at each level, one run at a
# time, and the project's own checks on the final netlists. Every step runs even when an
# earlier one failed, and the target fails if any did.

.PHONY: signoff

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 3

signoff:
	@$(MAKE) --no-print-directory flow
	@status=0; \
	for level in $(SLICE) $(TOP); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	for target in netlist-checks slvt-check flat-timing; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
