# Flat timing of the top with its four slices linked in, in laypnr, one session for each
# mode and corner (flow/checks/flat_timing.tcl). With several corners in one session a
# view gets the wrong delays.

.PHONY: flat-timing

FLAT_TIMING := $(BUILD)/flat_timing
FLAT_MODES := func slices_off shift
FLAT_CORNERS := slow fast
FLAT_CONSTRAINTS ?= constraints/$(TOP)
FLAT_TOP_NETLIST ?= $(BUILD_TOP)/final.v
FLAT_SLICE_NETLIST ?= $(BUILD_SLICE)/final.v
# Each level's parasitics as sign-off extracted them for the corner, which a % in these names
# stands for (SS or FF), so that flat timing reads the clock and wires that each level's
# sign-off timed. The flow's own final SPEF reads the top's clock differently (run 71: -1.9 ps
# on ahb_hrdata[14] with it, where sign-off's parasitics read the same output as met), and
# FLAT_TOP_SPEF=$(BUILD_TOP)/final.spef FLAT_SLICE_SPEF=$(BUILD_SLICE)/final.spef still take it.
FLAT_TOP_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/%.spef
FLAT_SLICE_SPEF ?= $(BUILD)/signoff/$(SLICE)/parasitics/%.spef
FLAT_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
FLAT_TOP_SUMMARIES ?= $(foreach stage,final route cts place,$(BUILD_TOP)/reports/$(stage)_summary.txt)

# Each session runs even when an earlier one failed, so that the table shows every mode and
# corner; the target fails on any failed session, missing result or negative slack.
flat-timing:
	@rm -rf $(FLAT_TIMING)/results
	@mkdir -p $(FLAT_TIMING)/logs
	@failed=""; \
	for corner in $(FLAT_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIBS) $(MACRO_LIBS)"; extraction=SS;; \
	    fast) libs="$(FAST_LIBS) $(MACRO_LIBS)"; extraction=FF;; \
	    *) libs=""; extraction="";; \
	  esac; \
	  for mode in $(FLAT_MODES); do \
	    echo "$(LAYOUT): flat timing $$mode $$corner"; \
	    TOP=$(TOP) SLICE=$(SLICE) MODE=$$mode CORNER=$$corner THREADS=$(THREADS) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    TOP_SPEF=$(subst %,$$extraction,$(FLAT_TOP_SPEF)) SLICE_SPEF=$(subst %,$$extraction,$(FLAT_SLICE_SPEF)) \
	    SDC=$(FLAT_CONSTRAINTS)/$$mode.sdc LIB_FILES="$$libs" TYPICAL_ONLY_CELLS="$(MACROS)" \
	    RESULTS=$(FLAT_TIMING)/results \
	    /usr/bin/time -f "wall %e s, peak %M kB" -o $(FLAT_TIMING)/logs/$${mode}_$$corner.time \
	    $(LAYOUT) -threads $(THREADS) -exit flow/checks/flat_timing.tcl > $(FLAT_TIMING)/logs/$${mode}_$$corner.log 2>&1 \
	    || { grep -h "^Error" $(FLAT_TIMING)/logs/$${mode}_$$corner.log || tail -5 $(FLAT_TIMING)/logs/$${mode}_$$corner.log; \
	         failed="$$failed $${mode}_$$corner"; }; \
	  done; \
	done; \
	flow/checks/flat_timing_table.py --results $(FLAT_TIMING)/results --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --signoff-report $(FLAT_SIGNOFF_REPORT) --summaries $(FLAT_TOP_SUMMARIES) --table $(FLAT_TIMING)/flat_timing.txt \
	  || failed="$$failed table"; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# Clock arrival at the top's port registers by group, one corner a session
# (flow/checks/port_arrivals.tcl); PORT_DB and PORT_SPEF pick another build's database.
.PHONY: port-arrivals
PORT_ARRIVALS := $(BUILD)/port_arrivals
PORT_DB ?= $(BUILD_TOP)/final.odb
PORT_SPEF ?= $(BUILD_TOP)/final.spef
PORT_CORNERS := SS TT FF
port-arrivals:
	@mkdir -p $(PORT_ARRIVALS)
	@for corner in $(PORT_CORNERS); do \
	  case $$corner in \
	    SS) view=slow; libs="$(SLOW_LIBS)";; TT) view=typical; libs="$(TYPICAL_LIBS)";; FF) view=fast; libs="$(FAST_LIBS)";; \
	  esac; \
	  CORNER=$$corner THREADS=$(THREADS) DATABASE=$(PORT_DB) SPEF=$(PORT_SPEF) SDC=$(TOP_SDC) \
	  LIB_FILES="$$libs $(MACRO_LIBS) $(BUILD_SLICE)/views/$(SLICE)_$$view.lib" \
	  OUT=$(PORT_ARRIVALS)/$$corner.txt \
	  $(LAYOUT) -threads $(THREADS) -exit flow/checks/port_arrivals.tcl > $(PORT_ARRIVALS)/$$corner.log 2>&1 \
	  || { tail -5 $(PORT_ARRIVALS)/$$corner.log; exit 1; }; \
	  cat $(PORT_ARRIVALS)/$$corner.txt; \
	done

# Worst setup path from each memory port's ready pin at SS, stage by stage
# (flow/checks/ready_paths.tcl); READY_DB and READY_SPEF pick another build's database.
.PHONY: ready-paths
READY_PATHS := $(BUILD)/ready_paths.txt
READY_DB ?= $(BUILD_TOP)/final.odb
READY_SPEF ?= $(BUILD_TOP)/final.spef
ready-paths:
	@THREADS=$(THREADS) DATABASE=$(READY_DB) SPEF=$(READY_SPEF) SDC=$(TOP_SDC) \
	  LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS) $(BUILD_SLICE)/views/$(SLICE)_slow.lib" OUT=$(READY_PATHS) \
	  $(LAYOUT) -threads $(THREADS) -exit flow/checks/ready_paths.tcl > $(BUILD)/ready_paths.log 2>&1 \
	  || { tail -5 $(BUILD)/ready_paths.log; exit 1; }
	@cat $(READY_PATHS)

# Setup and hold of a level's final database in every mode and corner, one a session
# (flow/checks/level_timing.tcl), for the comparison with sign-off's slack
.PHONY: level-timing
LEVEL_TIMING = $(BUILD)/level_timing/$(LEVEL_NAME)
LEVEL_NAME ?= $(TOP)
level-timing:
	@mkdir -p $(LEVEL_TIMING)
	@for corner in SS TT FF; do \
	  case $$corner in \
	    SS) view=slow; libs="$(SLOW_LIBS)";; TT) view=typical; libs="$(TYPICAL_LIBS)";; FF) view=fast; libs="$(FAST_LIBS)";; \
	  esac; \
	  if [ $(LEVEL_NAME) = $(TOP) ]; then libs="$$libs $(BUILD_SLICE)/views/$(SLICE)_$$view.lib"; fi; \
	  for sdc in constraints/$(LEVEL_NAME)/func.sdc constraints/$(LEVEL_NAME)/slices_off.sdc constraints/$(LEVEL_NAME)/shift.sdc; do \
	    [ -f $$sdc ] || continue; \
	    mode=$$(basename $$sdc .sdc); \
	    MODE=$$mode CORNER=$$corner THREADS=$(THREADS) DATABASE=$(BUILD)/$(LEVEL_NAME)/final.odb \
	    SPEF=$(BUILD)/$(LEVEL_NAME)/final.spef SDC=$$sdc LIB_FILES="$$libs $(MACRO_LIBS)" \
	    OUT=$(LEVEL_TIMING)/$${mode}_$$corner.txt \
	    $(LAYOUT) -threads $(THREADS) -exit flow/checks/level_timing.tcl > $(LEVEL_TIMING)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(LEVEL_TIMING)/$${mode}_$$corner.log; exit 1; }; \
	    cat $(LEVEL_TIMING)/$${mode}_$$corner.txt; \
	  done; \
	done
