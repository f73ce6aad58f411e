.PHONY: cts route swap finish clock-report clock-report-selftest

CTS_INPUTS    := flow/cts.tcl flow/scan_reorder.tcl flow/port_reference.tcl $(COMMON_INPUTS) flow/settings/place.tcl flow/settings/scan.tcl \
                 $(FUNC_SDC) $(SHIFT_SDC)
ROUTE_INPUTS  := flow/route.tcl flow/port_reference.tcl $(COMMON_INPUTS) flow/settings/place.tcl flow/settings/pdn.tcl $(FUNC_SDC)
FINISH_INPUTS := flow/finish.tcl flow/merge_gds.py flow/extract.tcl flow/final_timing.tcl flow/port_reference.tcl $(COMMON_INPUTS) \
                 flow/settings/pdn.tcl $(FUNC_SDC) $(SHIFT_SDC)
PLACE_INPUTS  += flow/scan_reorder.tcl
SWAP_INPUTS   := flow/swap.tcl flow/extract.tcl flow/final_timing.tcl flow/port_reference.tcl $(COMMON_INPUTS) \
                 flow/settings/place.tcl $(FUNC_SDC) $(SHIFT_SDC)
CLOCK_INPUTS  := flow/clock_report.tcl $(COMMON_INPUTS) $(FUNC_SDC) $(SHIFT_SDC)

# CLOCK TREE, ROUTING, FILL AND GDS
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
finish: $(FLOW_DIR)/8_final.gds

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_place.odb $(STAMPS)/cts.sum
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/6_cts.log)

# The ECO's routed layout comes from its own stage (flow/eco.mk).
ifneq ($(LEVEL),capricorn_lds_eco)
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_cts.odb $(STAMPS)/route.sum
	$(call layout,flow/route.tcl,$(FLOW_DIR)/7_route.log)
endif

# THRESHOLD SWAPS
# A level that sets SWAP = 1 mends the last setup misses of its routed layout by threshold swaps alone
# (flow/swap.tcl), and the final stage starts from that layout.
ifeq ($(SWAP),1)
FINISH_SOURCE := 7_swap
$(FLOW_DIR)/7_swap.odb $(FLOW_DIR)/7_swap.def $(FLOW_DIR)/7_swap.timing.txt &: \
		$(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_route.def $(STAMPS)/swap.sum
	$(call layout,flow/swap.tcl,$(FLOW_DIR)/7_swap.log)
else
FINISH_SOURCE := 7_route
endif
swap: $(FLOW_DIR)/$(FINISH_SOURCE).odb

# The stage must refuse a change other than a threshold swap: one buffer resized after the repair.
.PHONY: swap-selftest
swap-selftest: $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_route.def
	@log=$(FLOW_DIR)/7_swap_selftest.log; \
	if SWAP_FAULT=resize $(call layout,flow/swap.tcl,$$log) > /dev/null 2>&1; then \
	  echo "swap stage passed with a resized buffer"; exit 1; \
	elif ! grep -q 'changes other than threshold swaps' $$log; then \
	  echo "swap stage stopped on the resized buffer without its verdict"; exit 1; \
	else echo "swap stage refused the resized buffer, as it must"; fi

$(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.def $(FLOW_DIR)/8_final.v $(FLOW_DIR)/8_final.gds $(FLOW_DIR)/8_final.spef &: \
		$(FLOW_DIR)/$(FINISH_SOURCE).odb $(STAMPS)/finish.sum
	FINISH_SOURCE=$(FINISH_SOURCE) $(call layout,flow/finish.tcl,$(FLOW_DIR)/8_final.log)

$(FLOW_DIR)/6_cts.def: $(FLOW_DIR)/6_cts.odb
$(FLOW_DIR)/7_route.def: $(FLOW_DIR)/7_route.odb

# CLOCK REPORT
# Insertion, port-register spread and clock slew at every corner and mode. A miss fails the target.
CLOCK_STAGE   ?= 8_final
CLOCK_CORNERS := slow typical fast
CLOCK_MODES   := func shift
CLOCK_REPORTS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(FLOW_DIR)/clock_$(CLOCK_STAGE)_$(corner)_$(mode).txt))

clock-report: $(CLOCK_REPORTS)

$(FLOW_DIR)/clock_$(CLOCK_STAGE)_%.txt: $(FLOW_DIR)/$(CLOCK_STAGE).odb $(STAMPS)/clock.sum
	CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$(word 1,$(subst _, ,$*)) CLOCK_MODE=$(word 2,$(subst _, ,$*)) \
	$(call layout,flow/clock_report.tcl,$(FLOW_DIR)/clock_$(CLOCK_STAGE)_$*.log) > /dev/null \
	|| { grep '^CLOCK' $(FLOW_DIR)/clock_$(CLOCK_STAGE)_$*.log | tail -25; exit 1; }
	@sed -n 2,5p $@

# The report must fail, with its own verdict, on each fault of the level: a memory clock behind a weak buffer,
# and a port register or a fabric register clocked late.
CLOCK_FAULTS ?= weak_memory_buffer late_port_register
clock-report-selftest: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@for fault in $(CLOCK_FAULTS); do \
	  log=$(FLOW_DIR)/clock_selftest_$$fault.log; \
	  if CLOCK_FAULT=$$fault CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=typical CLOCK_MODE=func \
	     $(call layout,flow/clock_report.tcl,$$log) > /dev/null 2>&1; then \
	    echo "clock report passed with the fault $$fault"; exit 1; \
	  elif ! grep -q 'CLOCK_REPORT .* FAIL' $$log; then \
	    echo "clock report stopped on the fault $$fault without a verdict"; exit 1; \
	  else echo "clock report failed on the fault $$fault, as it must"; fi; \
	done
