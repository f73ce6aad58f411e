.PHONY: check-route check-route-selftest

ROUTE_CHECK_STAGE ?= 7_route
ROUTE_CHECK_LOG   := $(FLOW_DIR)/check_route.log

# Each fault of the self-test, and a word of the FAIL line that it must bring.
ROUTE_FAULTS := unrouted_net:unrouted supply_open:unconnected sdc_no_match:nothing macro_off_grid:tracks \
                router_marker:markers output_reference:reference

# ROUTED LAYOUT CHECK
# Only the script's own PASS verdict passes: a crash or a stop before the verdict fails as well.
check-route: $(FLOW_DIR)/$(ROUTE_CHECK_STAGE).odb
	@rm -f $(ROUTE_CHECK_LOG); \
	ROUTE_CHECK_STAGE=$(ROUTE_CHECK_STAGE) $(call layout,flow/check_route.tcl,$(ROUTE_CHECK_LOG)) > /dev/null 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|INFO|CHECK_ROUTE) ' $(ROUTE_CHECK_LOG); \
	if ! grep -q '^CHECK_ROUTE ' $(ROUTE_CHECK_LOG); then \
	  echo "check_route stopped without a verdict (exit $$status), see $(ROUTE_CHECK_LOG)"; exit 1; \
	fi; \
	[ $$status -eq 0 ] && grep -qx 'CHECK_ROUTE PASS' $(ROUTE_CHECK_LOG)

# The check must fail on each planted fault with its own verdict and the FAIL line of the check that the fault
# breaks. A crash does not count.
check-route-selftest: $(FLOW_DIR)/$(ROUTE_CHECK_STAGE).odb
	@for entry in $(ROUTE_FAULTS); do \
	  fault=$${entry%%:*}; \
	  word=$${entry#*:}; \
	  log=$(FLOW_DIR)/check_route_selftest_$$fault.log; \
	  rm -f $$log; \
	  if ROUTE_FAULT=$$fault ROUTE_CHECK_STAGE=$(ROUTE_CHECK_STAGE) \
	     $(call layout,flow/check_route.tcl,$$log) > /dev/null 2>&1; then \
	    echo "check_route passed with the fault $$fault"; exit 1; \
	  elif ! grep -q "^FAULT $$fault planted" $$log || ! grep -q '^CHECK_ROUTE FAIL' $$log; then \
	    echo "check_route did not run to its verdict with the fault $$fault, see $$log"; exit 1; \
	  elif ! grep -q "^FAIL .*$$word" $$log; then \
	    echo "check_route failed with the fault $$fault, but not on it, see $$log"; exit 1; \
	  else \
	    echo "check_route failed on the fault $$fault, as it must"; grep "^FAULT\|^FAIL .*$$word" $$log; \
	  fi; \
	done
