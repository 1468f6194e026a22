# Implementation through placement: gatesyn for synthesis, laypnr for layout, eqcheck for
# equivalence and openroad for pictures and the clock nets' parasitics. Every stage writes under build/LEVEL/ and reruns
# only when its stamp (the Makefile's stamp) changes.

SYNTH := gatesyn
LAYOUT := laypnr
PICTURE := openroad
EXTRACT := openroad

.PHONY: synth-slice synth-top place-slice place-top views-slice views-top flow equiv floorplan-check picture drop-estimate

# Synthesis

SLICE_RTL := $(RTL_COMMON) $(RTL_SLICE)
TOP_RTL := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)

# The top reads the slice's slow view once it exists, else the slice is a black box
# without timing
SLICE_VIEW_LIB := $(wildcard $(BUILD_SLICE)/views/$(SLICE)_slow.lib)

synth-slice: $(BUILD_SLICE)/synth/synth.v
synth-top: $(BUILD_TOP)/synth/synth.v

$(BUILD_SLICE)/synth/inputs.sha256: tools/synth.tcl $(SLICE_RTL) $(SLICE_SDC_FILES) $(SLOW_LIBS) $(MACRO_LIBS) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_TOP)/synth/inputs.sha256: tools/synth.tcl $(TOP_RTL) $(TOP_SDC_FILES) $(SLOW_LIBS) $(MACRO_LIBS) $(SLICE_VIEW_LIB) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_SLICE)/synth/synth.v: $(BUILD_SLICE)/synth/inputs.sha256
	@rm -rf $(@D)/stages
	@echo "synthesis of $(SLICE)"
	@SYNTH_OUT=$(@D) TOP=$(SLICE) BLACKBOXES= RTL_FILES="$(SLICE_RTL)" SDC=$(SLICE_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@flow/checks/cell_count.sh $@ > $(@D)/cell_report.txt
	@cat $(@D)/cell_report.txt

$(BUILD_TOP)/synth/synth.v: $(BUILD_TOP)/synth/inputs.sha256
	@rm -rf $(@D)/stages
	@echo "synthesis of $(TOP)"
	@SYNTH_OUT=$(@D) TOP=$(TOP) BLACKBOXES=$(SLICE) RTL_FILES="$(TOP_RTL)" SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(SLICE_VIEW_LIB)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@flow/checks/cell_count.sh $@ > $(@D)/cell_report.txt
	@cat $(@D)/cell_report.txt

# Layout: floorplan and placement

LAYOUT_ENV = LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) THREADS=$(THREADS) DONT_USE="$(DONT_USE)"
SLICE_LAYOUT_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
TOP_LAYOUT_LIBS = $(SLOW_LIBS) $(MACRO_LIBS) $(BUILD_SLICE)/views/$(SLICE)_slow.lib
SLICE_LEFS := $(KIT_LEFS) $(MACRO_LEFS)
TOP_LEFS = $(KIT_LEFS) $(MACRO_LEFS) $(BUILD_SLICE)/views/$(SLICE).lef

# The top needs the slice's views; the second call sees them, so the top is synthesized
# against the slice's slow view and not as a black box
place-slice: $(BUILD_SLICE)/place.odb
place-top:
	@$(MAKE) --no-print-directory views-slice
	@$(MAKE) --no-print-directory $(BUILD_TOP)/place.odb

$(BUILD_SLICE)/floorplan.sha256: $(BUILD_SLICE)/synth/synth.v $(FLOW_COMMON) $(FLOW_SLICE) $(SLICE_SDC_FILES) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_SLICE)/floorplan.odb: $(BUILD_SLICE)/floorplan.sha256
	@echo "$(LAYOUT): $@"
	@$(call LAYOUT_ENV,$(SLICE)) NETLIST=$(BUILD_SLICE)/synth/synth.v SDC=$(SLICE_SDC) \
	LIB_FILES="$(SLICE_LAYOUT_LIBS)" LEF_FILES="$(SLICE_LEFS)" \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_floorplan.tcl > $(BUILD_SLICE)/floorplan.log 2>&1 || { tail -30 $(BUILD_SLICE)/floorplan.log; exit 1; }

$(BUILD_SLICE)/place.sha256: $(BUILD_SLICE)/floorplan.odb $(FLOW_COMMON) $(FLOW_SLICE) $(SLICE_SDC_FILES) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_SLICE)/place.odb: $(BUILD_SLICE)/place.sha256
	@echo "$(LAYOUT): $@"
	@$(call LAYOUT_ENV,$(SLICE)) SDC=$(SLICE_SDC) LIB_FILES="$(SLICE_LAYOUT_LIBS)" \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_place.tcl > $(BUILD_SLICE)/place.log 2>&1 || { tail -30 $(BUILD_SLICE)/place.log; exit 1; }

# Slice views, one corner a session

SLICE_VIEWS_SDC := constraints/$(SLICE)/views.sdc
SLICE_VIEWS := $(foreach c,slow typical fast,$(BUILD_SLICE)/views/$(SLICE)_$(c).lib) $(BUILD_SLICE)/views/$(SLICE).lef
views-slice: $(SLICE_VIEWS)

# The views always come from the final slice, so they carry its clock tree latency, which
# the top's tree is matched to, and a clean build and a later one read the same views. A
# change to the slice reroutes it before its views, the top's synthesis and layout.
SLICE_VIEWS_DATABASE := final

$(BUILD_SLICE)/views/inputs.sha256: $(BUILD_SLICE)/$(SLICE_VIEWS_DATABASE).odb flow/common/run_views.tcl flow/common/setup.tcl $(SLICE_SDC_FILES) FORCE
	$(call stamp,$(SLICE_VIEWS_DATABASE))

$(BUILD_SLICE)/views/$(SLICE)_%.lib: $(BUILD_SLICE)/views/inputs.sha256
	@echo "$(LAYOUT): $@"
	@$(call LAYOUT_ENV,$(SLICE)) CORNER=$* VIEWS_SDC=$(SLICE_VIEWS_SDC) VIEWS_DATABASE=$(SLICE_VIEWS_DATABASE) \
	LIB_FILES="$(call kit_libs,$(if $(filter slow,$*),SS,$(if $(filter fast,$*),FF,TT))) $(MACRO_LIBS)" \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_views.tcl > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }

$(BUILD_SLICE)/views/$(SLICE).lef: $(BUILD_SLICE)/views/$(SLICE)_slow.lib

# Each view's session also records the mean clock latency of the slice's registers, which the
# top's ECO counts into the unit's mean
SLICE_LATENCIES := $(foreach c,slow typical fast,$(BUILD_SLICE)/views/$(SLICE)_$(c)_latency.txt)
$(SLICE_LATENCIES): $(BUILD_SLICE)/views/$(SLICE)_%_latency.txt: $(BUILD_SLICE)/views/$(SLICE)_%.lib ;

# Top views for the chip, one corner a session, from the final top with the slice's view of
# the same corner

TOP_VIEWS := $(foreach c,slow typical fast,$(BUILD_TOP)/views/$(TOP)_$(c).lib) $(BUILD_TOP)/views/$(TOP).lef
views-top: $(TOP_VIEWS)

$(BUILD_TOP)/views/inputs.sha256: $(BUILD_TOP)/final.odb flow/common/run_views.tcl flow/common/setup.tcl $(TOP_VIEWS_SDC) $(TOP_SDC_FILES) $(SLICE_VIEWS) FORCE
	$(call stamp,final)

$(BUILD_TOP)/views/$(TOP)_%.lib: $(BUILD_TOP)/views/inputs.sha256
	@echo "$(LAYOUT): $@"
	@$(call LAYOUT_ENV,$(TOP)) CORNER=$* VIEWS_SDC=$(TOP_VIEWS_SDC) VIEWS_DATABASE=final \
	LIB_FILES="$(call kit_libs,$(if $(filter slow,$*),SS,$(if $(filter fast,$*),FF,TT))) $(MACRO_LIBS) $(BUILD_SLICE)/views/$(SLICE)_$*.lib" \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_views.tcl > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }

$(BUILD_TOP)/views/$(TOP).lef: $(BUILD_TOP)/views/$(TOP)_slow.lib

$(BUILD_TOP)/floorplan.sha256: $(BUILD_TOP)/synth/synth.v $(SLICE_VIEWS) $(FLOW_COMMON) $(FLOW_TOP) $(TOP_SDC_FILES) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_TOP)/floorplan.odb: $(BUILD_TOP)/floorplan.sha256
	@echo "$(LAYOUT): $@"
	@$(call LAYOUT_ENV,$(TOP)) NETLIST=$(BUILD_TOP)/synth/synth.v SDC=$(TOP_SDC) \
	LIB_FILES="$(TOP_LAYOUT_LIBS)" LEF_FILES="$(TOP_LEFS)" \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_floorplan.tcl > $(BUILD_TOP)/floorplan.log 2>&1 || { tail -30 $(BUILD_TOP)/floorplan.log; exit 1; }

$(BUILD_TOP)/place.sha256: $(BUILD_TOP)/floorplan.odb $(FLOW_COMMON) $(FLOW_TOP) $(TOP_SDC_FILES) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_TOP)/place.odb: $(BUILD_TOP)/place.sha256
	@echo "$(LAYOUT): $@"
	@$(call LAYOUT_ENV,$(TOP)) SDC=$(TOP_SDC) LIB_FILES="$(TOP_LAYOUT_LIBS)" \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_place.tcl > $(BUILD_TOP)/place.log 2>&1 || { tail -30 $(BUILD_TOP)/place.log; exit 1; }

# Both levels through their ECO stage to GDS

flow: gds-top

# Pictures of the placed levels

# openroad leaves out cells under a pixel, so the top is drawn wide and then shrunk
PICTURE_WIDTH_$(SLICE) := 600
PICTURE_WIDTH_$(TOP) := 2000
SMALL_WIDTH_$(SLICE) := 300
SMALL_WIDTH_$(TOP) := 900
picture: place-top
	@$(MAKE) --no-print-directory $(BUILD_SLICE)/reports/place.png $(BUILD_TOP)/reports/place.png

$(BUILD)/%/reports/place.png: $(BUILD)/%/place.odb flow/common/picture.tcl
	@echo "$(PICTURE): $@"
	@LEF_FILES="$(if $(filter $(TOP),$*),$(TOP_LEFS),$(SLICE_LEFS))" DEF=$(BUILD)/$*/place.def IMAGE=$@ \
	WIDTH=$(PICTURE_WIDTH_$*) QT_QPA_PLATFORM=offscreen \
	$(PICTURE) -threads $(THREADS) -exit flow/common/picture.tcl > $(BUILD)/$*/reports/picture.log 2>&1 || { tail -20 $(BUILD)/$*/reports/picture.log; exit 1; }
	@convert $@ -resize $(SMALL_WIDTH_$*)x -colors 32 $(@D)/place_small.png

# The same picture of each level's final database, routed and filled
.PHONY: picture-final
picture-final:
	@$(MAKE) --no-print-directory $(BUILD_SLICE)/reports/final.png $(BUILD_TOP)/reports/final.png

$(BUILD)/%/reports/final.png: $(BUILD)/%/final.odb flow/common/picture.tcl
	@echo "$(PICTURE): $@"
	@LEF_FILES="$(if $(filter $(TOP),$*),$(TOP_LEFS),$(SLICE_LEFS))" DEF=$(BUILD)/$*/final.def IMAGE=$@ ROUTED=1 \
	WIDTH=$(PICTURE_WIDTH_$*) QT_QPA_PLATFORM=offscreen \
	$(PICTURE) -threads $(THREADS) -exit flow/common/picture.tcl > $(BUILD)/$*/reports/picture_final.log 2>&1 || { tail -20 $(BUILD)/$*/reports/picture_final.log; exit 1; }
	@convert $@ -resize $(SMALL_WIDTH_$*)x -colors 32 $(@D)/final_small.png

# Floorplan and scan check of the placed levels, read by openroad from their DEF

FLOORPLAN_CHECK = LEVEL=$(1) LEF_FILES="$(2)" DEF=$(3) \
	$(PICTURE) -threads $(THREADS) -exit flow/checks/floorplan_check.tcl

floorplan-check: place-top
	@$(call FLOORPLAN_CHECK,$(SLICE),$(SLICE_LEFS),$(BUILD_SLICE)/place.def) 2>&1 | grep -E "^(PASS|FAIL|floorplan check|Error)"
	@$(call FLOORPLAN_CHECK,$(TOP),$(TOP_LEFS),$(BUILD_TOP)/place.def) 2>&1 | grep -E "^(PASS|FAIL|floorplan check|Error)"

# Equivalence with the RTL of each level's synthesized netlist and of its last one in flow,
# the routed slice and the routed top

equiv: flow
	@THREADS=$(THREADS) tools/equiv.sh $(BUILD_SLICE) $(SLICE) clk "" "$(SLOW_LIBS) $(MACRO_LIBS)" "synth/synth.v eco.odb" $(SLICE_RTL)
	@THREADS=$(THREADS) tools/equiv.sh $(BUILD_TOP) $(TOP) "clk tck" $(SLICE) "$(SLOW_LIBS) $(MACRO_LIBS) $(BUILD_SLICE)/views/$(SLICE)_slow.lib" "synth/synth.v eco.odb" $(TOP_RTL)

# Drop estimate of every rail with guessed powers (not sign-off): the final slice first,
# whose power the top's estimate takes for each slice, then the placed top

drop-estimate: place-top
	@$(call LAYOUT_ENV,$(SLICE)) SDC=$(SLICE_SDC) LIB_FILES="$(SLICE_LAYOUT_LIBS)" DATABASE=final \
	$(LAYOUT) -threads $(THREADS) -exit flow/checks/drop_estimate.tcl > $(BUILD_SLICE)/reports/drop_estimate.log 2>&1 || { tail -20 $(BUILD_SLICE)/reports/drop_estimate.log; exit 1; }
	@$(call LAYOUT_ENV,$(TOP)) SDC=$(TOP_SDC) LIB_FILES="$(TOP_LAYOUT_LIBS)" DATABASE=place \
	$(LAYOUT) -threads $(THREADS) -exit flow/checks/drop_estimate.tcl > $(BUILD_TOP)/reports/drop_estimate.log 2>&1 || { tail -20 $(BUILD_TOP)/reports/drop_estimate.log; exit 1; }
	@grep -B1 -A8 "worst pin of each part" $(BUILD_SLICE)/reports/drop_estimate.txt $(BUILD_TOP)/reports/drop_estimate.txt

# Clock tree and routing of the slice, outside flow and ci until the slice routes clean.
# Both stages time the slow and fast corners together in one laypnr session, so the
# libraries go by corner and LIB_FILES stays empty.

.PHONY: cts-slice route-slice
SLICE_CORNER_LIBS := SLOW_LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS)" \
	TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(MACRO_LIBS)" LIB_FILES=
cts-slice: $(BUILD_SLICE)/cts.odb
route-slice: $(BUILD_SLICE)/route.odb

$(BUILD_SLICE)/cts.sha256: $(BUILD_SLICE)/place.odb flow/common/run_cts.tcl flow/common/setup.tcl flow/common/report.tcl $(FLOW_SLICE) $(SLICE_SDC_FILES) $(FAST_LIBS) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_SLICE)/cts.odb: $(BUILD_SLICE)/cts.sha256
	@echo "$(LAYOUT): $@"
	@$(call LAYOUT_ENV,$(SLICE)) SDC=$(SLICE_SDC) $(SLICE_CORNER_LIBS) \
	/usr/bin/time -f "cts wall %e s, peak %M kB" -o $(BUILD_SLICE)/reports/cts_run.txt \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_cts.tcl > $(BUILD_SLICE)/cts.log 2>&1 || { tail -30 $(BUILD_SLICE)/cts.log; exit 1; }
	@cat $(BUILD_SLICE)/reports/cts_run.txt

$(BUILD_SLICE)/route.sha256: $(BUILD_SLICE)/cts.odb flow/common/run_route.tcl flow/common/setup.tcl flow/common/report.tcl $(FLOW_SLICE) $(SLICE_SDC_FILES) FORCE
	$(call stamp,$(DONT_USE))

# The route stops with an error after global routing when that leaves overflow or setup
# far from met; groute.odb and its reports stay for a look. laypnr prints the overflow of
# each global route only in its log (GRT-0096, the last column of the Total row), so the
# rule copies it into the summaries: the first route, then the one after repair.
$(BUILD_SLICE)/route.odb: $(BUILD_SLICE)/route.sha256
	@echo "$(LAYOUT): $@"
	@status=0; $(call LAYOUT_ENV,$(SLICE)) SDC=$(SLICE_SDC) $(SLICE_CORNER_LIBS) \
	/usr/bin/time -f "route wall %e s, peak %M kB" -o $(BUILD_SLICE)/reports/route_run.txt \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_route.tcl > $(BUILD_SLICE)/route.log 2>&1 || status=$$?; \
	overflow=($$(awk '/GRT-0096/ {table = 1} table && /^Total/ {print $$NF; table = 0}' $(BUILD_SLICE)/route.log)); \
	stages=(groute grepair); \
	for i in 0 1; do \
	  if [ -n "$${overflow[$$i]}" ]; then echo "groute_overflow $${overflow[$$i]}" >> $(BUILD_SLICE)/reports/$${stages[$$i]}_summary.txt; fi; \
	done; \
	echo "global route overflow: $${overflow[*]}"; \
	cat $(BUILD_SLICE)/reports/route_run.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(BUILD_SLICE)/route.log; exit 1; fi

# Clock tree of the top, outside flow and ci. The top's clock is matched to the latency in
# the slice's views, which only the routed slice gives, so the slice is routed first and
# the top is synthesized and placed again against those views.

.PHONY: cts-top
TOP_CORNER_LIBS = SLOW_LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS) $(BUILD_SLICE)/views/$(SLICE)_slow.lib" \
	FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS) $(BUILD_SLICE)/views/$(SLICE)_fast.lib" \
	TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(MACRO_LIBS) $(BUILD_SLICE)/views/$(SLICE)_typical.lib" LIB_FILES=
cts-top:
	@$(MAKE) --no-print-directory route-slice
	@$(MAKE) --no-print-directory place-top
	@$(MAKE) --no-print-directory $(BUILD_TOP)/cts.odb

$(BUILD_TOP)/cts.sha256: $(BUILD_TOP)/place.odb flow/common/run_cts.tcl flow/common/setup.tcl flow/common/report.tcl $(FLOW_TOP) $(TOP_SDC_FILES) $(FAST_LIBS) $(SLICE_VIEWS) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_TOP)/cts.odb: $(BUILD_TOP)/cts.sha256
	@echo "$(LAYOUT): $@"
	@$(call LAYOUT_ENV,$(TOP)) SDC=$(TOP_SDC) $(TOP_CORNER_LIBS) \
	/usr/bin/time -f "cts wall %e s, peak %M kB" -o $(BUILD_TOP)/reports/cts_run.txt \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_cts.tcl > $(BUILD_TOP)/cts.log 2>&1 || { tail -30 $(BUILD_TOP)/cts.log; exit 1; }
	@cat $(BUILD_TOP)/reports/cts_run.txt

# Routing of the top, on the same stage script as the slice's

.PHONY: route-top
route-top:
	@$(MAKE) --no-print-directory cts-top
	@$(MAKE) --no-print-directory $(BUILD_TOP)/route.odb

$(BUILD_TOP)/route.sha256: $(BUILD_TOP)/cts.odb flow/common/run_route.tcl flow/common/setup.tcl flow/common/report.tcl $(FLOW_TOP) $(TOP_SDC_FILES) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_TOP)/route.odb: $(BUILD_TOP)/route.sha256
	@echo "$(LAYOUT): $@"
	@status=0; $(call LAYOUT_ENV,$(TOP)) SDC=$(TOP_SDC) $(TOP_CORNER_LIBS) \
	/usr/bin/time -f "route wall %e s, peak %M kB" -o $(BUILD_TOP)/reports/route_run.txt \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_route.tcl > $(BUILD_TOP)/route.log 2>&1 || status=$$?; \
	overflow=($$(awk '/GRT-0096/ {table = 1} table && /^Total/ {print $$NF; table = 0}' $(BUILD_TOP)/route.log)); \
	stages=(groute grepair); \
	for i in 0 1; do \
	  if [ -n "$${overflow[$$i]}" ]; then echo "groute_overflow $${overflow[$$i]}" >> $(BUILD_TOP)/reports/$${stages[$$i]}_summary.txt; fi; \
	done; \
	echo "global route overflow: $${overflow[*]}"; \
	cat $(BUILD_TOP)/reports/route_run.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(BUILD_TOP)/route.log; exit 1; fi

# ECO stage of each level on its routed database, in three laypnr sessions of one corner
# each: the fast corner's hold ends, repair and an incremental route at the slow corner,
# then the fast corner again for the summary. At the top the first three rounds run twice
# more on the ECO's database, and a last pair of slow sessions mends slew by threshold
# voltage alone.

.PHONY: eco-slice eco-top
ECO_ROUNDS := fast typical slow check check_typical
# The top's branches and trim rounds read the routed database's clock nets; the trim round
# routes the branch trims, and every round after it reads the clock nets of its database
TOP_ECO_TRIM_ROUNDS := branches trim
TOP_ECO_ROUNDS := fast typical slow second_fast second_typical second_slow third_fast third_typical third_slow slew slew_apply check check_typical
eco-slice: $(BUILD_SLICE)/eco.odb
eco-top:
	@$(MAKE) --no-print-directory route-top
	@$(MAKE) --no-print-directory $(BUILD_TOP)/eco.odb

$(BUILD_SLICE)/eco.sha256: $(BUILD_SLICE)/route.odb flow/common/run_eco.tcl flow/common/setup.tcl flow/common/report.tcl $(FLOW_SLICE) $(SLICE_SDC_FILES) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_SLICE)/eco.odb: $(BUILD_SLICE)/eco.sha256
	@echo "$(LAYOUT): $@"
	@mkdir -p $(BUILD_SLICE)/reports
	@rm -f $(BUILD_SLICE)/eco.log $(BUILD_SLICE)/reports/eco_run.txt
	@for round in $(ECO_ROUNDS); do \
	  $(call LAYOUT_ENV,$(SLICE)) SDC=$(SLICE_SDC) $(SLICE_CORNER_LIBS) ECO_ROUND=$$round \
	  /usr/bin/time -a -f "eco $$round wall %e s, peak %M kB" -o $(BUILD_SLICE)/reports/eco_run.txt \
	  $(LAYOUT) -threads $(THREADS) -exit flow/common/run_eco.tcl >> $(BUILD_SLICE)/eco.log 2>&1 || { tail -30 $(BUILD_SLICE)/eco.log; exit 1; }; \
	done
	@cat $(BUILD_SLICE)/reports/eco_run.txt

# The top's clock nets as sign-off extracts them, by openroad from the routed, the trim round's
# and the ECO's DEF (flow/common/clock_parasitics.tcl), which the ECO and the final stage read
# over the router's extraction
$(BUILD_TOP)/%_clock.spef: $(BUILD_TOP)/%.odb flow/common/clock_parasitics.tcl
	@echo "$(EXTRACT): $@"
	@LEF_FILES="$(TOP_LEFS)" DEF=$(BUILD_TOP)/$*.def SPEF=$@ FLOW_HOME=$(FLOW_HOME) \
	$(EXTRACT) -exit -no_init flow/common/clock_parasitics.tcl > $(BUILD_TOP)/$*_clock.log 2>&1 || { tail -20 $(BUILD_TOP)/$*_clock.log; exit 1; }
	@tail -1 $(BUILD_TOP)/$*_clock.log

$(BUILD_TOP)/eco.sha256: $(BUILD_TOP)/route.odb $(BUILD_TOP)/route_clock.spef $(SLICE_LATENCIES) flow/common/run_eco.tcl flow/common/setup.tcl flow/common/report.tcl $(FLOW_TOP) $(TOP_SDC_FILES) FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_TOP)/eco.odb: $(BUILD_TOP)/eco.sha256
	@echo "$(LAYOUT): $@"
	@mkdir -p $(BUILD_TOP)/reports
	@rm -f $(BUILD_TOP)/eco.log $(BUILD_TOP)/reports/eco_run.txt $(BUILD_TOP)/trim.odb $(BUILD_TOP)/trim_clock.spef
	@for round in $(TOP_ECO_TRIM_ROUNDS); do \
	  $(call LAYOUT_ENV,$(TOP)) SDC=$(TOP_SDC) $(TOP_CORNER_LIBS) ECO_ROUND=$$round CLOCK_SPEF=$(BUILD_TOP)/route_clock.spef \
	  /usr/bin/time -a -f "eco $$round wall %e s, peak %M kB" -o $(BUILD_TOP)/reports/eco_run.txt \
	  $(LAYOUT) -threads $(THREADS) -exit flow/common/run_eco.tcl >> $(BUILD_TOP)/eco.log 2>&1 || { tail -30 $(BUILD_TOP)/eco.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory $(BUILD_TOP)/trim_clock.spef
	@for round in $(TOP_ECO_ROUNDS); do \
	  $(call LAYOUT_ENV,$(TOP)) SDC=$(TOP_SDC) $(TOP_CORNER_LIBS) ECO_ROUND=$$round CLOCK_SPEF=$(BUILD_TOP)/trim_clock.spef \
	  /usr/bin/time -a -f "eco $$round wall %e s, peak %M kB" -o $(BUILD_TOP)/reports/eco_run.txt \
	  $(LAYOUT) -threads $(THREADS) -exit flow/common/run_eco.tcl >> $(BUILD_TOP)/eco.log 2>&1 || { tail -30 $(BUILD_TOP)/eco.log; exit 1; }; \
	done
	@cat $(BUILD_TOP)/reports/eco_run.txt

# Final stage of each level: fill, the final database, DEF, netlist and parasitics, then the
# GDS merged by klayout from the kit's cell layouts and, at the top, the slice's own GDS

.PHONY: final-slice final-top gds-slice gds-top
final-slice: $(BUILD_SLICE)/final.odb
final-top:
	@$(MAKE) --no-print-directory eco-top
	@$(MAKE) --no-print-directory $(BUILD_TOP)/final.odb
gds-slice: $(BUILD_SLICE)/final.gds
gds-top:
	@$(MAKE) --no-print-directory final-top
	@$(MAKE) --no-print-directory $(BUILD_TOP)/final.gds

$(BUILD_SLICE)/final.sha256: $(BUILD_SLICE)/eco.odb flow/common/run_final.tcl flow/common/setup.tcl flow/common/report.tcl FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_TOP)/final.sha256: $(BUILD_TOP)/eco.odb $(BUILD_TOP)/eco_clock.spef flow/common/run_final.tcl flow/common/setup.tcl flow/common/report.tcl FORCE
	$(call stamp,$(DONT_USE))

$(BUILD_SLICE)/final.odb: $(BUILD_SLICE)/final.sha256
	@echo "$(LAYOUT): $@"
	@$(call LAYOUT_ENV,$(SLICE)) SDC=$(SLICE_SDC) $(SLICE_CORNER_LIBS) \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_final.tcl > $(BUILD_SLICE)/final.log 2>&1 || { tail -30 $(BUILD_SLICE)/final.log; exit 1; }

$(BUILD_TOP)/final.odb: $(BUILD_TOP)/final.sha256
	@echo "$(LAYOUT): $@"
	@$(call LAYOUT_ENV,$(TOP)) SDC=$(TOP_SDC) $(TOP_CORNER_LIBS) CLOCK_SPEF=$(BUILD_TOP)/eco_clock.spef \
	$(LAYOUT) -threads $(THREADS) -exit flow/common/run_final.tcl > $(BUILD_TOP)/final.log 2>&1 || { tail -30 $(BUILD_TOP)/final.log; exit 1; }

KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Each merge has a stamp too, so that a fresh checkout, whose files are all newer than the
# build, merges nothing again
$(BUILD_SLICE)/gds.sha256: $(BUILD_SLICE)/final.odb flow/common/gds.py $(KIT_GDS) FORCE
	$(call stamp,$(MACROS))

$(BUILD_TOP)/gds.sha256: $(BUILD_TOP)/final.odb $(BUILD_SLICE)/final.gds flow/common/gds.py $(KIT_GDS) FORCE
	$(call stamp,$(MACROS))

$(BUILD_SLICE)/final.gds: $(BUILD_SLICE)/gds.sha256
	@echo "klayout: $@"
	@LEF_FILES="$(SLICE_LEFS)" GDS_FILES="$(KIT_GDS)" DEF=$(BUILD_SLICE)/final.def OUT=$@ \
	LAYOUT_TECH=$(KIT)/KLayout/asap7.lyt EMPTY_ALLOWED="fakeregfile_128x64 fakeram7_64x256" \
	$(PYTHON_EXE) flow/common/gds.py > $(BUILD_SLICE)/gds.log 2>&1 || { tail -20 $(BUILD_SLICE)/gds.log; exit 1; }
	@tail -3 $(BUILD_SLICE)/gds.log

$(BUILD_TOP)/final.gds: $(BUILD_TOP)/gds.sha256
	@echo "klayout: $@"
	@LEF_FILES="$(TOP_LEFS)" GDS_FILES="$(KIT_GDS) $(BUILD_SLICE)/final.gds" DEF=$(BUILD_TOP)/final.def OUT=$@ \
	LAYOUT_TECH=$(KIT)/KLayout/asap7.lyt EMPTY_ALLOWED="fakeregfile_128x64 fakeram7_64x256" \
	$(PYTHON_EXE) flow/common/gds.py > $(BUILD_TOP)/gds.log 2>&1 || { tail -20 $(BUILD_TOP)/gds.log; exit 1; }
	@tail -3 $(BUILD_TOP)/gds.log
