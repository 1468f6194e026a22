# The netlist checks on bad inputs, run on demand: each target passes only when its check fails
# on the planted fault and the failure names it. Faults live in copies of the top's netlist and
# in plusargs of the harness, never in the design or the default runs.

.PHONY: netlist-bad-inputs bad-clamp-removed bad-buffer-before-clamp bad-clamp-on-switched-supply \
	bad-slice-output-unclamped bad-sram-slice bad-sram-buffer bad-element-dropped bad-request-dropped

NETLIST_BAD = $(BUILD)/netlist_checks/bad
BAD_INPUTS := bad-clamp-removed bad-buffer-before-clamp bad-clamp-on-switched-supply \
	bad-slice-output-unclamped bad-sram-slice bad-sram-buffer bad-element-dropped bad-request-dropped

netlist-bad-inputs:
	@status=0; \
	for target in $(BAD_INPUTS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

$(NETLIST_BAD)/%.v: $(TOP_NETLIST) scripts/netlist_fault.py
	@mkdir -p $(@D)
	PYTHONDONTWRITEBYTECODE=1 scripts/netlist_fault.py $* $(TOP_NETLIST) $@

$(NETLIST_BAD)/%.def: $(TOP_NETLIST_DEF) scripts/netlist_fault.py
	@mkdir -p $(@D)
	PYTHONDONTWRITEBYTECODE=1 scripts/netlist_fault.py $* $(TOP_NETLIST_DEF) $@

# One run: $(1) name, $(2) target and settings, $(3) log of the check, $(4) what the failure must show
define bad_input
	@mkdir -p $(NETLIST_BAD)/$(1)
	@if $(MAKE) --no-print-directory $(2) NETLIST_BUILD=$(NETLIST_BAD)/$(1) > $(NETLIST_BAD)/$(1)/make.log 2>&1; then \
	  echo "$(1): FAIL, the check passed on the bad input"; exit 1; \
	fi; \
	if grep -m 3 -E '$(4)' $(NETLIST_BAD)/$(1)/$(3); then \
	  echo "$(1): PASS, the check failed on the bad input"; \
	else \
	  tail -n 5 $(NETLIST_BAD)/$(1)/make.log; \
	  echo "$(1): FAIL, the check failed without showing the fault"; exit 1; \
	fi
endef

bad-clamp-removed: $(NETLIST_BAD)/clamp_removed.v
	$(call bad_input,clamp_removed,clamp-check TOP_NETLIST=$<,clamp_check.log,^ERROR u_slice1/mem_req_valid)

bad-buffer-before-clamp: $(NETLIST_BAD)/buffer_before_clamp.v
	$(call bad_input,buffer_before_clamp,clamp-check TOP_NETLIST=$<,clamp_check.log,fault_buffer|buffer before the clamp: 1$$)

bad-clamp-on-switched-supply: $(NETLIST_BAD)/clamp_on_switched_supply.def
	$(call bad_input,clamp_on_switched_supply,clamp-check TOP_NETLIST_DEF=$<,clamp_check.log,u_mem_req_valid.g_bit.0..u_clamp is on VDD_SW)

bad-slice-output-unclamped: $(NETLIST_BAD)/clamp_removed.v
	$(call bad_input,slice_output_unclamped,netlist-sim TOP_NETLIST=$< NETLIST_TESTS=power,bench_power.log,with the slices off:.* mem1_req_valid)

bad-sram-slice:
	$(call bad_input,sram_slice,netlist-sim NETLIST_TESTS=bist NETLIST_PLUSARGS=+fault=sram_slice,bench_bist.log,first test: DONE 1 FAIL 0000001000000000000000000000$$)

bad-sram-buffer:
	$(call bad_input,sram_buffer,netlist-sim NETLIST_TESTS=bist NETLIST_PLUSARGS=+fault=sram_buffer,bench_bist.log,first test: DONE 1 FAIL 0000000000000000000000000100$$)

bad-element-dropped:
	$(call bad_input,element_dropped,netlist-sim NETLIST_TESTS=power NETLIST_PLUSARGS=+fault=drop_element,bench_power.log,^FAULT drop_element|power state 0 not reached|^BENCH FAIL)

bad-request-dropped:
	$(call bad_input,request_dropped,netlist-sim NETLIST_TESTS=ports NETLIST_PLUSARGS=+fault=drop_request,bench_ports.log,^FAULT drop_request|not reached|^BENCH FAIL)

# Every one of the 28 SRAMs in turn, each with its own FAIL bit alone, the fault planted once
# RUN reaches the clk domain, since a waiter store's fault stops the traffic before the first
# test; on demand only, for its time (about 20 s a memory)
.PHONY: bad-sram-each
bad-sram-each:
	@mkdir -p $(NETLIST_BAD)/sram_each
	@status=0; \
	for bit in $$(seq 0 27); do \
	  expected=$$(python3 -c "print(format(1 << $$bit, '028b'))"); \
	  $(MAKE) --no-print-directory netlist-sim NETLIST_TESTS=bist NETLIST_PLUSARGS="+fault=sram_$$bit +fault_from=run" \
	    NETLIST_BUILD=$(NETLIST_BAD)/sram_each > $(NETLIST_BAD)/sram_each/make.log 2>&1 || true; \
	  log=$(NETLIST_BAD)/sram_each/bit_$$bit.log; \
	  cp $(NETLIST_BAD)/sram_each/bench_bist.log $$log; \
	  if grep -q "first test: DONE 1 FAIL $$expected$$" $$log; then \
	    echo "sram_$$bit: PASS, reported alone at FAIL bit $$bit"; \
	  else \
	    echo "sram_$$bit: FAIL, $$(grep -o 'first test: DONE . FAIL [01]*' $$log || echo 'no status line')"; status=1; \
	  fi; \
	done; \
	exit $$status
