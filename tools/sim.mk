# Testbench runs: Poppy for single tests, Verilator for the whole set as sign-off builds it

SIM_BUILD := $(BUILD)/sim
SIM_TESTS := workload latency races protocol random resets reset_crossing power registers bist ports sequence
SIM_PERIOD_NS := 0.714
SIM_THREADS ?= 4
TEST ?= workload
SEED ?= 1

KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := tb/gather_model.sv tb/gather_unit_tb.sv
SIM_SOURCES := $(MACRO_MODELS) $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(BENCH_FILES)

.PHONY: sim sim-all sim-verilator

$(SIM_BUILD)/files.f: $(SIM_SOURCES) Makefile tools/sim.mk
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(KIT_CELL_MODELS) $(SIM_SOURCES) > $@

# One test: make sim TEST=name SEED=n, and START=random for every register and memory of the
# design drawn from the seed at time 0 instead of unknown
START ?= unknown
SIM_START_OPTIONS := $(if $(filter random,$(START)),--two-state=random:$(SEED) --two-state-module $(TOP))
SIM_LOG = $(SIM_BUILD)/poppy/$(TEST)$(if $(filter random,$(START)),_random$(SEED)).log

sim: $(SIM_BUILD)/files.f
	mkdir -p $(SIM_BUILD)/poppy
	poppy sim -f $< --top gather_unit_tb --timescale 1ns/1ps -nospecify --seed $(SEED) \
		--threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache $(SIM_START_OPTIONS) \
		+test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD_NS) \
		| tee $(SIM_LOG)
	grep -q '^BENCH PASS$$' $(SIM_LOG)
	! grep -q 'BENCH FAIL' $(SIM_LOG)

sim-all: $(SIM_BUILD)/files.f
	status=0; \
	for test in $(SIM_TESTS); do \
		$(MAKE) --no-print-directory sim TEST=$$test SEED=$(SEED) > /dev/null 2>&1 || status=1; \
		echo "$$test: $$(tail -n 1 $(SIM_BUILD)/poppy/$$test.log)"; \
	done; \
	exit $$status

# Every test in Verilator, as sign-off runs them, with each run's time
$(SIM_BUILD)/verilator/sim: $(SIM_BUILD)/files.f
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module gather_unit_tb -j $(SIM_THREADS) --Mdir $(SIM_BUILD)/verilator -o sim \
		-f $< > $(SIM_BUILD)/verilator/build.log 2>&1 || (tail -n 40 $(SIM_BUILD)/verilator/build.log; exit 1)

sim-verilator: $(SIM_BUILD)/verilator/sim
	status=0; \
	for test in $(SIM_TESTS); do \
		start=$$(date +%s.%N); \
		$(SIM_BUILD)/verilator/sim +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/verilator/$$test.log 2>&1 || status=1; \
		end=$$(date +%s.%N); \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/verilator/$$test.log | tail -n 1 || true); \
		grep -q '^BENCH PASS$$' $(SIM_BUILD)/verilator/$$test.log && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/verilator/$$test.log || status=1; \
		printf '%-16s %-11s %6.1f s\n' $$test "$${result:-no verdict}" $$(awk "BEGIN { print $$end - $$start }"); \
	done; \
	exit $$status
