.PHONY: cts route finish clock-report clock-report-selftest

CTS_INPUTS    := flow/cts.tcl flow/scan_reorder.tcl flow/port_reference.tcl $(COMMON_INPUTS) flow/settings/place.tcl flow/settings/scan.tcl \
                 $(FUNC_SDC) $(SHIFT_SDC)
ROUTE_INPUTS  := flow/route.tcl flow/port_reference.tcl $(COMMON_INPUTS) flow/settings/place.tcl flow/settings/pdn.tcl $(FUNC_SDC)
FINISH_INPUTS := flow/finish.tcl flow/merge_gds.py flow/extract.tcl flow/final_timing.tcl flow/port_reference.tcl $(COMMON_INPUTS) \
                 flow/settings/pdn.tcl $(FUNC_SDC) $(SHIFT_SDC)
PLACE_INPUTS  += flow/scan_reorder.tcl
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

$(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.def $(FLOW_DIR)/8_final.v $(FLOW_DIR)/8_final.gds $(FLOW_DIR)/8_final.spef &: \
		$(FLOW_DIR)/7_route.odb $(STAMPS)/finish.sum
	$(call layout,flow/finish.tcl,$(FLOW_DIR)/8_final.log)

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
