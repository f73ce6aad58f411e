.PHONY: scan-sim scan-sim-selftest

SCAN_DIR   := $(VERIFY_DIR)/scan
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt
SCAN_SOURCES = $(KIT_MODELS) $(KIT_MODEL_COPIES) $(SRAM_MODELS)

# $(call scan_run,NETLIST,FOLDER): the chain table and the shift run of one netlist
scan_run = mkdir -p $(2) \
	&& python3 tests/scan/chain_table.py $(SCAN_CHAIN_LIST) $(1) $(2)/chains.svh > $(2)/chains.txt \
	&& printf '%s\n' $(abspath $(SCAN_SOURCES) $(1) tests/scan/scan_tb.sv) > $(2)/files.f \
	&& $(call simulate,$(2)/files.f,scan_tb,$(2)/scan.log,$(SIM_CELL_OPTIONS) $(call sim_include,$(2)))

# SHIFT THROUGH EVERY CHAIN
scan-sim: $(SCAN_DIR)/scan.log

$(SCAN_DIR)/scan.log: $(LAST_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_SOURCES) tests/scan/scan_tb.sv tests/scan/chain_table.py
	$(call scan_run,$<,$(SCAN_DIR)) || { grep '^SCAN\|rror' $@ | head -40; mv $@ $@.failed; exit 1; }
	@grep '^SCAN' $@
	@grep -q '^SCAN PASS' $@ || { mv $@ $@.failed; exit 1; }

# BROKEN CHAIN
# One flop in the middle of chain 5 gets its scan input tied low in a copy of the netlist. The run must fail
# on that chain and on no other.
SCAN_BROKEN_CHAIN := 5

scan-sim-selftest: $(LAST_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_SOURCES) tests/scan/scan_tb.sv tests/scan/break_chain.py
	@mkdir -p $(SCAN_DIR)/broken
	python3 tests/scan/break_chain.py --chain $(SCAN_BROKEN_CHAIN) $(SCAN_CHAIN_LIST) $< $(SCAN_DIR)/broken/netlist.v
	@if $(call scan_run,$(SCAN_DIR)/broken/netlist.v,$(SCAN_DIR)/broken); then \
	  echo "the shift test passed on a broken chain"; exit 1; fi
	@log=$(SCAN_DIR)/broken/scan.log; \
	if ! grep -q '^SCAN chain $(SCAN_BROKEN_CHAIN) .*FAIL$$' $$log || ! grep -q 'SCAN FAIL 1 of' $$log; then \
	  echo "the shift test did not fail on chain $(SCAN_BROKEN_CHAIN) alone"; grep '^SCAN\|rror' $$log | head -40; exit 1; fi; \
	grep '^SCAN chain $(SCAN_BROKEN_CHAIN) \|SCAN FAIL' $$log; \
	echo "the shift test failed on the broken chain $(SCAN_BROKEN_CHAIN), as it must"
