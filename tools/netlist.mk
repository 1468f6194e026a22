# Checks on the final netlists: scan shift, unknown outputs after reset, slice outputs forced
# unknown with the slices off, the clamp structure, and the testbench's power, bist and ports runs.
# Poppy runs the simulations, openroad writes netlists from DEF before the final stage exists.

TOP_NETLIST ?= $(BUILD_TOP)/final.v
SLICE_NETLIST ?= $(BUILD_SLICE)/final.v
TOP_NETLIST_DEF ?= $(BUILD_TOP)/final.def
SLICE_VIEW_LEF ?= $(BUILD_SLICE)/views/$(SLICE).lef
NETLIST_BUILD ?= $(BUILD)/netlist_checks
NETLIST_SEED ?= 1
NETLIST_THREADS ?= 4
NETLIST_TIMEOUT ?= 900
NETLIST_TESTS := power bist ports
# Drains that must begin with a request held in a strip's spare stage, by test
NETLIST_SKID_DRAINS_ports := 1

.PHONY: netlist-checks scan-check xcheck clamp-check netlist-sim netlist-from-def

netlist-checks:
	@status=0; \
	for target in clamp-check scan-check xcheck netlist-sim; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Cell models: the kit has models of its RVT cells only. The LVT and SLVT cells have the same
# function, so their models are the RVT ones renamed, written outside the repository.
KIT_MODELS := $(KIT)/verilog/stdcell
KIT_RVT_MODELS := $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v))

$(NETLIST_BUILD)/cells/asap7_%.v: $(KIT_RVT_MODELS)
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1$*/' $^ > $@

NETLIST_CELL_MODELS = $(KIT_RVT_MODELS) $(KIT_MODELS)/empty.v $(NETLIST_BUILD)/cells/asap7_L.v $(NETLIST_BUILD)/cells/asap7_SL.v
NETLIST_DESIGN = $(NETLIST_CELL_MODELS) $(MACRO_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST)
NETLIST_LEFS = $(filter-out %_tech_1x_201209.lef,$(KIT_LEFS)) $(MACRO_LEFS)

# A file that is not there fails the check that needs it; the checks never start the flow
netlist_need = @for file in $(1); do [ -f $$file ] || { echo "missing: $$file"; exit 1; }; done

POPPY_NETLIST = poppy sim -nospecify --timescale 1ns/1ps --seed $(NETLIST_SEED) --threads $(NETLIST_THREADS) \
	--cache $(NETLIST_BUILD)/poppy/cache +incdir+$(NETLIST_BUILD)

# Enables of the clamps and the slices' outputs, the slices' sequential cells, the strips' skid
# buffers and the planted faults, for the simulations
netlist_probes = PYTHONDONTWRITEBYTECODE=1 scripts/clamp_check.py --probes-only --monitor $(NETLIST_BUILD)/clamp_monitor.svh \
	--forces $(NETLIST_BUILD)/slice_forces.svh $(TOP_NETLIST) $(NETLIST_LEFS) $(SLICE_VIEW_LEF) > $(NETLIST_BUILD)/probes.log && \
	PYTHONDONTWRITEBYTECODE=1 scripts/power_probes.py $(TOP_NETLIST) $(SLICE_NETLIST) $(NETLIST_BUILD)/power_probes.svh \
	>> $(NETLIST_BUILD)/probes.log

# Recipes run under -e and pipefail: a failing step is caught with ||, and only a verdict line
# of a log passes a check.
netlist_show = { grep '^ERROR' $(2) | head -n 12; grep -E '$(1)' $(2); } || true
netlist_simulate = timeout $(NETLIST_TIMEOUT) $(POPPY_NETLIST) -f $(1) --top $(2) $(3) > $(4) 2>&1 || echo "simulator exit $$?" >> $(4)

# Clamp structure of the top's netlist, with the clamps' supplies from its DEF
clamp-check:
	$(call netlist_need,$(TOP_NETLIST) $(TOP_NETLIST_DEF) $(SLICE_VIEW_LEF))
	@mkdir -p $(NETLIST_BUILD)
	@status=0; \
	PYTHONDONTWRITEBYTECODE=1 scripts/clamp_check.py --def $(TOP_NETLIST_DEF) $(TOP_NETLIST) $(NETLIST_LEFS) $(SLICE_VIEW_LEF) \
		> $(NETLIST_BUILD)/clamp_check.log || status=$$?; \
	head -n 9 $(NETLIST_BUILD)/clamp_check.log; \
	grep '^errors, ' $(NETLIST_BUILD)/clamp_check.log || true; \
	tail -n 1 $(NETLIST_BUILD)/clamp_check.log; \
	exit $$status

# Scan: the chains traced in the netlists, then shifted through in simulation
scan-check: $(NETLIST_CELL_MODELS)
	$(call netlist_need,$(TOP_NETLIST) $(SLICE_NETLIST) $(SLICE_VIEW_LEF))
	@$(netlist_probes)
	@trace=0; \
	PYTHONDONTWRITEBYTECODE=1 scripts/scan_chains.py $(TOP_NETLIST) $(SLICE_NETLIST) $(NETLIST_BUILD)/scan_expected.svh $(NETLIST_LEFS) \
		> $(NETLIST_BUILD)/scan_chains.log || trace=1; \
	tail -n 2 $(NETLIST_BUILD)/scan_chains.log; \
	printf '%s\n' $(NETLIST_DESIGN) tests/netlist/power_controller.sv tests/scan/scan_shift_tb.sv > $(NETLIST_BUILD)/scan.f; \
	$(call netlist_simulate,$(NETLIST_BUILD)/scan.f,scan_shift_tb,,$(NETLIST_BUILD)/scan_shift.log); \
	$(call netlist_show,^(SCAN [0-9]|SCAN pwr|SCAN SHIFT|simulator),$(NETLIST_BUILD)/scan_shift.log); \
	shift=0; grep -q '^SCAN SHIFT PASS$$' $(NETLIST_BUILD)/scan_shift.log || shift=1; \
	exit $$((trace || shift))

# Control outputs after reset, from an unknown start
xcheck: $(NETLIST_CELL_MODELS)
	$(call netlist_need,$(TOP_NETLIST) $(SLICE_NETLIST))
	@printf '%s\n' $(NETLIST_DESIGN) tests/netlist/power_controller.sv tests/netlist/reset_x_tb.sv > $(NETLIST_BUILD)/xcheck.f
	@$(call netlist_simulate,$(NETLIST_BUILD)/xcheck.f,reset_x_tb,,$(NETLIST_BUILD)/xcheck.log)
	@$(call netlist_show,^(XCHECK|simulator),$(NETLIST_BUILD)/xcheck.log)
	@grep -q '^XCHECK PASS$$' $(NETLIST_BUILD)/xcheck.log

# The testbench's power, bist and ports runs, with the slices' outputs unknown while they are
# off. A run that does not end within NETLIST_TIMEOUT seconds fails. Request addresses unknown
# in a power-up count as open while the pending list names the miss, and fail once it is listed
# and no run shows it.
NETLIST_PENDING ?= signoff/pending
NETLIST_OPEN_KEY := gather_unit.netlist_slices_off

netlist-sim: $(NETLIST_CELL_MODELS)
	$(call netlist_need,$(TOP_NETLIST) $(SLICE_NETLIST) $(SLICE_VIEW_LEF))
	@$(netlist_probes)
	@printf '%s\n' $(NETLIST_DESIGN) $(BENCH_FILES) tests/netlist/slice_off_harness.sv > $(NETLIST_BUILD)/bench.f
	@status=0; open=0; \
	listed=$$(grep -s '^$(NETLIST_OPEN_KEY) ' $(NETLIST_PENDING) || true); \
	for test in $(NETLIST_TESTS); do \
		log=$(NETLIST_BUILD)/bench_$$test.log; \
		case $$test in ports) skid=$(NETLIST_SKID_DRAINS_ports);; *) skid=0;; esac; \
		$(call netlist_simulate,$(NETLIST_BUILD)/bench.f,slice_off_harness,+test=$$test +seed=$(NETLIST_SEED) +period_ns=$(SIM_PERIOD_NS) +skid_drains=$$skid $(NETLIST_PLUSARGS),$$log); \
		grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log || status=1; \
		if grep -q '^SLICE OFF OPEN' $$log && [ -n "$$listed" ]; then open=1; \
		else grep -q '^SLICE OFF PASS$$' $$log || status=1; fi; \
		echo "$$test: $$(grep -E '^(BENCH|SLICE OFF) (PASS|FAIL|OPEN)|^simulator' $$log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$listed" ] && [ $$open = 0 ]; then echo "$(NETLIST_OPEN_KEY) is listed in $(NETLIST_PENDING), but no run shows it"; status=1; fi; \
	if [ $$open = 1 ]; then echo "open: $(NETLIST_OPEN_KEY), listed in $(NETLIST_PENDING)"; fi; \
	exit $$status

# Netlists written from the slice's routed DEF and the top's latest DEF, for the checks before
# the final stage. The checks then take them with
#   TOP_NETLIST=DIR/gather_unit.v SLICE_NETLIST=DIR/gather_slice.v TOP_NETLIST_DEF=DIR/gather_unit.def
#   SLICE_VIEW_LEF=DIR/gather_slice.lef
# where DIR is $(NETLIST_BUILD)/from_def. The inputs are copied first, since the flow may
# rewrite them meanwhile.
SLICE_SOURCE_DEF ?= $(BUILD_SLICE)/route.def
TOP_SOURCE_DEF ?= $(BUILD_TOP)/cts.def
FROM_DEF = $(NETLIST_BUILD)/from_def

netlist-from-def:
	$(call netlist_need,$(SLICE_SOURCE_DEF) $(TOP_SOURCE_DEF) $(SLICE_VIEW_LEF))
	@mkdir -p $(FROM_DEF)
	cp $(SLICE_SOURCE_DEF) $(FROM_DEF)/$(SLICE).def
	cp $(TOP_SOURCE_DEF) $(FROM_DEF)/$(TOP).def
	cp $(SLICE_VIEW_LEF) $(FROM_DEF)/$(SLICE).lef
	LEF_FILES="$(KIT_LEFS) $(MACRO_LEFS)" DEF=$(FROM_DEF)/$(SLICE).def NETLIST=$(FROM_DEF)/$(SLICE).v \
		openroad -threads $(NETLIST_THREADS) -exit flow/checks/write_netlist.tcl > $(FROM_DEF)/$(SLICE).log 2>&1
	LEF_FILES="$(KIT_LEFS) $(MACRO_LEFS) $(FROM_DEF)/$(SLICE).lef" DEF=$(FROM_DEF)/$(TOP).def NETLIST=$(FROM_DEF)/$(TOP).v \
		openroad -threads $(NETLIST_THREADS) -exit flow/checks/write_netlist.tcl > $(FROM_DEF)/$(TOP).log 2>&1
	@sha256sum $(FROM_DEF)/*.def $(FROM_DEF)/*.lef | cut -c1-16,65-
