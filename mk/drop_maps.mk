# Drop maps of both levels from their sign-off runs' voltage files, for the run records:
# make drop-maps RUN=N redraws the pictures in runs/drop_maps from build/signoff

.PHONY: drop-maps

DROP_MAPS := runs/drop_maps
PYTHON_EXE ?= python3

drop-maps:
	@test -n "$(RUN)" || { echo "drop-maps: name the sign-off run, make drop-maps RUN=N"; exit 1; }
	$(PYTHON_EXE) flow/checks/drop_map.py $(SIGNOFF_OUT)/$(TOP)/ir $(DROP_MAPS)/$(TOP) --width 1600 \
		--def $(BUILD_TOP)/final.def --lef $(MACRO_LEFS) $(BUILD_SLICE)/views/$(SLICE).lef \
		--title "top, run $(RUN) sign-off"
	$(PYTHON_EXE) flow/checks/drop_map.py $(SIGNOFF_OUT)/$(SLICE)/ir $(DROP_MAPS)/$(SLICE) --width 600 --limit 0.4 \
		--def $(BUILD_SLICE)/final.def --lef $(MACRO_LEFS) \
		--title "slice, run $(RUN) sign-off"
