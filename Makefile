# Tributary-GU build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8

RTL_COMMON := rtl/common/gu_pkg.sv $(filter-out rtl/common/gu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
MACRO_MODELS := $(sort $(wildcard macros/*.sv))

.PHONY: help
help:
	@echo "make ci       the checks that run on every landing"
	@echo "make signoff  every level from a clean checkout to GDS, then sign-off"
	@echo "make model    the protocol model checks"
	@echo "make synth-slice, synth-top      synthesis of one level at the slow corner"
	@echo "make place-slice, place-top      floorplan, power grid, scan and placement of one level"
	@echo "make views-slice                 the slice's LEF and timing views for the top"
	@echo "make views-top                   the top's LEF and timing views for the chip"
	@echo "make cts-slice, route-slice      the slice's clock tree and routing"
	@echo "make cts-top, route-top          the top's clock tree and routing"
	@echo "make eco-slice, eco-top          each level's timing ECO on its routed database"
	@echo "make gds-slice, gds-top          each level's final database and GDS"
	@echo "make flow                        both levels to GDS"
	@echo "make equiv                       each level's last netlist proved equal to the RTL"
	@echo "make floorplan-check             the placed levels held to the floorplan and scan targets"
	@echo "make picture                     pictures of the placed levels"
	@echo "make slack-check                 slack and router violations held to the pending list"
	@echo "make handoff RUN=N               the hand-off views of the current build in build/handoff"
	@echo "make drop-maps RUN=N             drop maps of both levels from build/signoff, into runs/drop_maps"

# Kit
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
THRESHOLDS := RVT LVT SLVT
kit_libs = $(foreach vt,$(THRESHOLDS),$(addprefix $(KIT_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The SRAM macros have one timing view, typical, which serves every corner
MACROS := fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS := $(foreach m,$(MACROS),$(KIT_LIB)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(KIT)/lef/$(m).lef)

# Cells kept out of synthesis: the kit's weakest cells, the scan flops (the floorplan swaps
# them in), flops without a scan twin, and clock gates other than those the RTL places
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Levels and constraints
SLICE := gather_slice
TOP := gather_unit
BUILD_SLICE := $(BUILD)/$(SLICE)
BUILD_TOP := $(BUILD)/$(TOP)
SLICE_SDC ?= constraints/$(SLICE)/func.sdc
TOP_SDC ?= constraints/$(TOP)/func.sdc
SLICE_SDC_FILES = $(SLICE_SDC) $(filter-out $(SLICE_SDC),$(wildcard $(dir $(SLICE_SDC))*.sdc $(dir $(SLICE_SDC))*.tcl))
# The top's views SDC is read by its timing views alone, so a change to it rewrites the views
# and leaves the top's layout as it is
TOP_VIEWS_SDC := constraints/$(TOP)/views.sdc
TOP_SDC_FILES = $(TOP_SDC) $(filter-out $(TOP_SDC) $(TOP_VIEWS_SDC),$(wildcard $(dir $(TOP_SDC))*.sdc $(dir $(TOP_SDC))*.tcl))
FLOW_COMMON := $(addprefix flow/common/,setup.tcl report.tcl run_floorplan.tcl run_place.tcl scan.tcl taps.tcl)
FLOW_SLICE := $(sort $(wildcard flow/$(SLICE)/*.tcl))
FLOW_TOP := $(sort $(wildcard flow/$(TOP)/*.tcl))

# A stage's stamp holds the sums of its inputs and settings and is rewritten only when they
# change, so a stage reruns on a change of content and never on a file date alone.
.PHONY: FORCE
FORCE:
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | cut -c1-64; echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Checks on every landing
.PHONY: ci slack-check
ci:
	THREADS=$(THREADS) scripts/ci.sh

slack-check: flow
	scripts/slack_check.py $(BUILD) signoff/pending gather_slice:place,eco gather_unit:place,cts,eco

# Tool recipes
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
