# 240 HZ GRADE
# Checks over both levels of the grade together: flat timing and clocks, scan shift through the joined chains,
# the reset check at four lanes, equivalence of each level, the SLVT share, both floorplans, the IR sum and the
# flat drop.
# They run from the released part's make (no LEVEL given) and read each level's layout where its own flow left
# it. GRADE_STAGE names an earlier stage for a trial; only the final one is signed off.
.PHONY: grade-checks grade-selftests grade-timing grade-timing-selftest grade-clock grade-clock-selftest \
        grade-scan grade-scan-selftest grade-reset-x grade-reset-x-selftest grade-vt grade-vt-selftest \
        grade-floorplan grade-floorplan-selftest grade-ir grade-ir-selftest grade-ir-flat grade-ir-flat-selftest

GRADE_DIR        ?= build/grade
GRADE_SIGNOFF_DIR ?= build/signoff
GRADE_STAGE      ?= 8_final
GRADE_TOP_STAGE  ?= $(GRADE_STAGE)
GRADE_BLOCK_STAGE ?= $(GRADE_STAGE)
GRADE_TOP        := capricorn_lds_240
GRADE_BLOCK      := lds_pass
GRADE_INSTANCE   := u_pass
GRADE_TOP_FLOW   ?= build/capricorn_lds_240/flow
GRADE_BLOCK_FLOW ?= build/lds_pass/flow
GRADE_CHAINS     := 17
GRADE_BLOCK_CHAINS := 8
GRADE_RTL        := tests/hier/grade_lanes.sv $(RTL_FILES)

GRADE_CHECKS     := grade-timing grade-clock grade-scan grade-reset-x grade-equiv grade-vt grade-floorplan grade-ir grade-ir-flat
grade-checks:
	@failed=; for target in $(GRADE_CHECKS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "GRADE FAIL:$$failed"; exit 1; fi; echo "GRADE PASS"

grade-selftests:
	@failed=; for target in $(addsuffix -selftest,$(GRADE_CHECKS)); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "GRADE SELFTESTS FAIL:$$failed"; exit 1; fi; echo "GRADE SELFTESTS PASS"

# $(call grade_input,FILE): the file as a prerequisite, or FORCE where it is missing, so that the recipe runs
# and names it
grade_input = $(or $(wildcard $(1)),FORCE)
grade_need  = for file in $(1); do [ -f $$file ] || { echo "$(2) FAIL: no $$file"; exit 1; }; done

# NETLISTS
# Each level's layout written without taps and fillers, in a session of that level's settings.
GRADE_TOP_NETLIST   := $(GRADE_DIR)/netlist/$(GRADE_TOP)_$(GRADE_TOP_STAGE).v
GRADE_BLOCK_NETLIST := $(GRADE_DIR)/netlist/$(GRADE_BLOCK)_$(GRADE_BLOCK_STAGE).v
GRADE_NETLISTS      := $(GRADE_TOP_NETLIST) $(GRADE_BLOCK_NETLIST)

$(GRADE_TOP_NETLIST): LEVEL := $(GRADE_TOP)
$(GRADE_TOP_NETLIST): FLOW_DIR := $(GRADE_TOP_FLOW)
$(GRADE_TOP_NETLIST): DESIGN_TOP := capricorn_lds
$(GRADE_TOP_NETLIST): LEVEL_STAGE := $(GRADE_TOP_STAGE)
$(GRADE_BLOCK_NETLIST): LEVEL := $(GRADE_BLOCK)
$(GRADE_BLOCK_NETLIST): FLOW_DIR := $(GRADE_BLOCK_FLOW)
$(GRADE_BLOCK_NETLIST): DESIGN_TOP := $(GRADE_BLOCK)
$(GRADE_BLOCK_NETLIST): LEVEL_STAGE := $(GRADE_BLOCK_STAGE)

$(GRADE_TOP_NETLIST): $(call grade_input,$(GRADE_TOP_FLOW)/$(GRADE_TOP_STAGE).odb) flow/write_netlist.tcl
$(GRADE_BLOCK_NETLIST): $(call grade_input,$(GRADE_BLOCK_FLOW)/$(GRADE_BLOCK_STAGE).odb) flow/write_netlist.tcl
$(GRADE_NETLISTS):
	@mkdir -p $(@D)
	@$(call grade_need,$(FLOW_DIR)/$(LEVEL_STAGE).odb,GRADE_NETLIST)
	NETLIST_ODB=$(FLOW_DIR)/$(LEVEL_STAGE).odb NETLIST_FILE=$@ \
	  $(call layout,flow/write_netlist.tcl,$(@:.v=.log)) > /dev/null || { tail -5 $(@:.v=.log); exit 1; }

# FLAT TIMING AND CLOCKS
# Both netlists linked flat, each level's own parasitics (the block's under its instance), the top's sign-off
# constraints of each mode, one corner a session.
GRADE_CORNERS := slow typical fast
GRADE_MODES   := func shift
GRADE_CASES   := $(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),$(corner)_$(mode)))
GRADE_SIGNOFF    := signoff/$(GRADE_TOP).toml
# The constraints of each mode as the top's sign-off configuration names them
grade_mode_sdc = $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", []); \
	print(" ".join(sdc for mode in modes if mode.get("name") == sys.argv[2] for sdc in mode.get("sdc", [])))' \
	$(GRADE_SIGNOFF) $(1) 2> /dev/null)
GRADE_SDC_func  = $(or $(call grade_mode_sdc,func),$(GRADE_SIGNOFF)-has-no-func-mode)
GRADE_SDC_shift = $(or $(call grade_mode_sdc,shift),$(GRADE_SIGNOFF)-has-no-shift-mode)
GRADE_TOP_SPEF   ?= $(GRADE_TOP_FLOW)/8_final.spef
GRADE_BLOCK_SPEF ?= $(GRADE_BLOCK_FLOW)/8_final.spef
HIER_INPUTS = flow/hier_load.tcl flow/port_reference.tcl flow/settings/common.tcl $(wildcard $(GRADE_SIGNOFF) $(GRADE_SDC_func) $(GRADE_SDC_shift)) \
	$(SDC_PROCEDURES)

# $(call grade_flat,SCRIPT,CORNER,MODE,REPORT,LOG[,BLOCK_SPEF])
grade_flat = HIER_CORNER=$(2) HIER_MODE=$(3) HIER_INSTANCE=$(GRADE_INSTANCE) HIER_BLOCK_MODULE=$(GRADE_BLOCK) \
	HIER_TOP_NETLIST=$(GRADE_TOP_NETLIST) HIER_BLOCK_NETLIST=$(GRADE_BLOCK_NETLIST) \
	HIER_TOP_SPEF=$(GRADE_TOP_SPEF) HIER_BLOCK_SPEF=$(or $(6),$(GRADE_BLOCK_SPEF)) HIER_SDC="$(GRADE_SDC_$(3))" \
	HIER_TOP_REPORTS=$(GRADE_TOP_FLOW) HIER_BLOCK_REPORTS=$(GRADE_BLOCK_FLOW) HIER_REPORT=$(4) \
	$(call layout,$(1),$(5))

# Every corner and mode runs, whichever fails.
GRADE_TIMING_REPORTS := $(foreach case,$(GRADE_CASES),$(GRADE_DIR)/timing/flat_$(case).txt)
GRADE_CLOCK_REPORTS  := $(foreach case,$(GRADE_CASES),$(GRADE_DIR)/clock/flat_$(case).txt)

grade-timing:
	@$(MAKE) --no-print-directory -k $(GRADE_TIMING_REPORTS); status=$$?; \
	grep -h '^HIER_TIMING [a-z]* [a-z]* \(PASS\|FAIL\)' $(GRADE_TIMING_REPORTS:.txt=.log); exit $$status

$(GRADE_DIR)/timing/flat_%.txt: $(GRADE_NETLISTS) $(HIER_INPUTS) flow/hier_timing.tcl \
		$(call grade_input,$(GRADE_TOP_SPEF)) $(call grade_input,$(GRADE_BLOCK_SPEF))
	@mkdir -p $(@D)
	@$(call grade_flat,flow/hier_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@.part,$(@:.txt=.log)) \
	  > /dev/null; status=$$?; \
	grep '^HIER_TIMING' $(@:.txt=.log) | sed -n '3,7p;/ worst .* paths /{p;n;n;p};/MISS/p;/ \(PASS\|FAIL\)/p' | head -30; \
	grep -q '^HIER_TIMING .* PASS$$' $(@:.txt=.log) && [ $$status = 0 ] || { echo "HIER_TIMING $* FAIL"; exit 1; }; \
	mv $@.part $@

# The check must fail on a cell inside the block slowed by 1 ns on the worst crossing path, and on the
# block's parasitics left out.
grade-timing-selftest: $(GRADE_NETLISTS) $(HIER_INPUTS) flow/hier_timing.tcl
	@mkdir -p $(GRADE_DIR)/timing/selftest
	@for fault in slow_block_cell no_block_parasitics; do \
	  log=$(GRADE_DIR)/timing/selftest/$$fault.log; \
	  spef=$(GRADE_BLOCK_SPEF); [ $$fault = no_block_parasitics ] && spef=$(GRADE_DIR)/timing/selftest/none.spef; \
	  if HIER_FAULT=$$fault $(call grade_flat,flow/hier_timing.tcl,slow,func,$(GRADE_DIR)/timing/selftest/$$fault.txt,$$log,$$spef) \
	     > /dev/null 2>&1; then \
	    echo "flat timing passed with the fault $$fault"; exit 1; \
	  elif grep -q '^FAULT '$$fault' planted' $$log && grep -q '^HIER_TIMING slow func FAIL' $$log \
	       && grep -q "$$(case $$fault in slow_block_cell) echo '^MISS flat setup slack';; \
	                  *) echo '^MISS no block parasitics';; esac)" $(GRADE_DIR)/timing/selftest/$$fault.txt \
	       && { [ $$fault != slow_block_cell ] || grep '^HIER fault:' $$log \
	            | awk '{ if ($$(NF-6) - $$(NF-2) < 500) exit 1 }'; }; then \
	    grep '^HIER fault:' $$log; \
	    echo "flat timing failed on the fault $$fault, as it must"; grep '^MISS' $(GRADE_DIR)/timing/selftest/$$fault.txt | head -3; \
	  else echo "flat timing did not run to its verdict with the fault $$fault"; exit 1; fi; \
	done

grade-clock:
	@$(MAKE) --no-print-directory -k $(GRADE_CLOCK_REPORTS); status=$$?; \
	grep -h '^HIER_CLOCK [a-z]* [a-z]* \(PASS\|FAIL\)' $(GRADE_CLOCK_REPORTS:.txt=.log); exit $$status

$(GRADE_DIR)/clock/flat_%.txt: $(GRADE_NETLISTS) $(HIER_INPUTS) flow/hier_clock.tcl \
		$(call grade_input,$(GRADE_TOP_SPEF)) $(call grade_input,$(GRADE_BLOCK_SPEF))
	@mkdir -p $(@D)
	@$(call grade_flat,flow/hier_clock.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@.part,$(@:.txt=.log)) \
	  > /dev/null; status=$$?; \
	grep '^HIER_CLOCK' $(@:.txt=.log) | sed -n '3,5p;7,11p;/MISS/p;/ \(PASS\|FAIL\)/p' | head -40; \
	grep -q '^HIER_CLOCK .* PASS$$' $(@:.txt=.log) && [ $$status = 0 ] || { echo "HIER_CLOCK $* FAIL"; exit 1; }; \
	mv $@.part $@

# The report must fail on a memory clock behind a weak buffer and on a pixel port register inside the block
# clocked 100 ps late.
grade-clock-selftest: $(GRADE_NETLISTS) $(HIER_INPUTS) flow/hier_clock.tcl
	@mkdir -p $(GRADE_DIR)/clock/selftest
	@for fault in weak_memory_buffer late_block_port_register; do \
	  log=$(GRADE_DIR)/clock/selftest/$$fault.log; \
	  if HIER_FAULT=$$fault $(call grade_flat,flow/hier_clock.tcl,typical,func,$(GRADE_DIR)/clock/selftest/$$fault.txt,$$log) \
	     > /dev/null 2>&1; then \
	    echo "flat clock report passed with the fault $$fault"; exit 1; \
	  elif grep -q '^FAULT '$$fault' planted' $$log && grep -q '^HIER_CLOCK typical func FAIL' $$log \
	       && grep -q "$$(case $$fault in weak_memory_buffer) echo '^MISS core_clk: slew .*/clk, over';; \
	          *) echo "^MISS core_clk: port register $$(sed -n 's/^HIER fault: 100 ps on the clock wire of //p' $$log)/CLK";; \
	          esac)" $(GRADE_DIR)/clock/selftest/$$fault.txt; then \
	    echo "flat clock report failed on the fault $$fault, as it must"; grep '^HIER fault:' $$log; \
	  else echo "flat clock report did not run to its verdict with the fault $$fault"; exit 1; fi; \
	done

# SCAN SHIFT THROUGH BOTH LEVELS
# The chains are traced in both netlists, from each scan input of the top through the block's chains to its scan
# output, and shifted as the released part's test does.
GRADE_SCAN_DIR     := $(GRADE_DIR)/scan
GRADE_SCAN_SOURCES  = $(KIT_MODELS) $(KIT_MODEL_COPIES) $(SRAM_MODELS)
GRADE_BROKEN_CHAIN := 3

# $(call grade_scan_run,BLOCK_NETLIST,FOLDER): the chain table of both netlists as built, and the shift run with
# the block's netlist given
grade_scan_run = mkdir -p $(2) \
	&& python3 tests/hier/chain_table.py $(GRADE_TOP_NETLIST) $(GRADE_BLOCK_NETLIST) --instance $(GRADE_INSTANCE) \
	   --chains $(GRADE_CHAINS) --block-chains $(GRADE_BLOCK_CHAINS) --output $(2)/chains.svh > $(2)/chains.txt \
	&& printf '%s\n' $(abspath $(GRADE_SCAN_SOURCES) $(GRADE_TOP_NETLIST)) $(abspath $(1)) \
	   $(abspath tests/scan/scan_tb.sv) > $(2)/files.f \
	&& $(call simulate,$(2)/files.f,scan_tb,$(2)/scan.log,$(SIM_CELL_OPTIONS) $(call sim_include,$(2)))

grade-scan: $(GRADE_SCAN_DIR)/scan.log

$(GRADE_SCAN_DIR)/scan.log: $(GRADE_NETLISTS) $(GRADE_SCAN_SOURCES) tests/scan/scan_tb.sv tests/hier/chain_table.py
	@$(call grade_need,$(GRADE_NETLISTS),SCAN)
	$(call grade_scan_run,$(GRADE_BLOCK_NETLIST),$(GRADE_SCAN_DIR)) \
	  || { cat $(GRADE_SCAN_DIR)/chains.txt; grep '^SCAN\|rror' $@ | head -40; echo "SCAN FAIL"; mv $@ $@.failed; exit 1; }
	@cat $(GRADE_SCAN_DIR)/chains.txt; grep '^SCAN' $@
	@grep -q '^SCAN PASS' $@ || { mv $@ $@.failed; exit 1; }

# A flop in the middle of one of the block's chains loses its scan input in a copy of the block's netlist. The
# run must fail on the top's chain through it and on no other.
grade-scan-selftest: $(GRADE_NETLISTS) $(GRADE_SCAN_SOURCES) tests/scan/scan_tb.sv tests/hier/chain_table.py
	@$(call grade_need,$(GRADE_NETLISTS),SCAN)
	@mkdir -p $(GRADE_SCAN_DIR)/broken
	python3 tests/hier/chain_table.py $(GRADE_TOP_NETLIST) $(GRADE_BLOCK_NETLIST) --instance $(GRADE_INSTANCE) \
	  --chains $(GRADE_CHAINS) --block-chains $(GRADE_BLOCK_CHAINS) --break-block-chain $(GRADE_BROKEN_CHAIN) \
	  --broken $(GRADE_SCAN_DIR)/broken/$(GRADE_BLOCK).v | grep '^BREAK' | tee $(GRADE_SCAN_DIR)/broken/break.txt
	@chain=$$(sed -n 's/^BREAK chain \([0-9]*\) .*/\1/p' $(GRADE_SCAN_DIR)/broken/break.txt); \
	if $(call grade_scan_run,$(GRADE_SCAN_DIR)/broken/$(GRADE_BLOCK).v,$(GRADE_SCAN_DIR)/broken); then \
	  echo "the shift test passed on a broken chain"; exit 1; fi; \
	log=$(GRADE_SCAN_DIR)/broken/scan.log; \
	if [ -z "$$chain" ] || ! grep -q "^SCAN chain $$chain .*FAIL$$" $$log || ! grep -q 'SCAN FAIL 1 of' $$log; then \
	  echo "the shift test did not fail on chain $$chain alone"; grep '^SCAN\|rror' $$log | head -40; exit 1; fi; \
	grep "^SCAN chain $$chain \|SCAN FAIL" $$log; \
	echo "the shift test failed on chain $$chain, broken inside $(GRADE_INSTANCE), as it must"

# RESETS AT FOUR LANES
# The released four-state check on the RTL, built with four lanes by a define file read first.
GRADE_RESET_DIR := $(GRADE_DIR)/reset_x

grade-reset-x: $(addprefix $(GRADE_RESET_DIR)/,$(addsuffix .log,$(RESET_X_FIRSTS)))
	@grep -h '^RESET_X \(first\|.*unknown\|PASS\|FAIL\|EXIT\)' $^
	@for log in $^; do grep -q '^RESET_X PASS' $$log && grep -q '^RESET_X EXIT 0' $$log \
	  || { echo "RESET_X FAIL in $$log"; failed=1; }; done; test -z "$$failed"

$(GRADE_RESET_DIR)/%.log: $(GRADE_RTL) $(SRAM_MODELS) $(RESET_X_CELLS) $(RESET_X_BENCH)
	$(call reset_x_run,$(GRADE_RTL),$(GRADE_RESET_DIR),$*) || true

# A copy of the pixel output inside the pass loses the reset of pix_out_valid. The check must name that output.
GRADE_RESET_PATCHED := $(GRADE_RESET_DIR)/patched/lds_pixel_out.sv
GRADE_RESET_PATCHED_RTL = $(foreach file,$(GRADE_RTL),$(if $(filter lds_pixel_out.sv,$(notdir $(file))),$(GRADE_RESET_PATCHED),$(file)))

grade-reset-x-selftest: $(GRADE_RTL) $(SRAM_MODELS) $(RESET_X_CELLS) $(RESET_X_BENCH)
	@mkdir -p $(dir $(GRADE_RESET_PATCHED))
	sed '/^ *pix_out_valid <= 1.b0;$$/d' $(filter %/lds_pixel_out.sv,$(GRADE_RTL)) > $(GRADE_RESET_PATCHED)
	@if cmp -s $(GRADE_RESET_PATCHED) $(filter %/lds_pixel_out.sv,$(GRADE_RTL)); then \
	  echo "the reset of pix_out_valid was not found in the pixel output"; exit 1; fi
	@if $(call reset_x_run,$(GRADE_RESET_PATCHED_RTL),$(GRADE_RESET_DIR)/patched,both); then \
	  echo "the reset check passed with pix_out_valid unreset"; exit 1; fi
	@log=$(GRADE_RESET_DIR)/patched/both.log; \
	if ! grep -q '^RESET_X pix_out_valid unknown' $$log || ! grep -q 'RESET_X FAIL' $$log; then \
	  echo "the reset check did not name pix_out_valid"; grep '^RESET_X\|rror' $$log | head -20; exit 1; fi; \
	grep -m3 '^RESET_X pix_out_valid' $$log; echo "the reset check failed on the unreset pix_out_valid, as it must"

# EQUIVALENCE OF EACH LEVEL
include tools/equiv_levels.mk

# SLVT SHARE OVER BOTH LEVELS
# The cells of both netlists counted together. The top's instance of the block is no cell of its own.
GRADE_VT_DIR := $(GRADE_DIR)/vt

# $(call grade_vt_run,BLOCK_NETLIST,FOLDER)
grade_vt_run = mkdir -p $(2) && grep -hv '^ *$(GRADE_BLOCK) $(GRADE_INSTANCE) ' $(GRADE_TOP_NETLIST) $(1) > $(2)/both.v \
	&& python3 flow/count_vt.py $(2)/both.v > $(2)/both.txt

grade-vt: $(GRADE_NETLISTS) flow/count_vt.py
	@$(call grade_need,$(GRADE_NETLISTS),VT)
	@for netlist in $(GRADE_NETLISTS); do \
	  python3 flow/count_vt.py $$netlist | grep '^\(SLVT\|standard\)' | sed "s|^|$$(basename $$netlist .v): |"; done; \
	$(call grade_vt_run,$(GRADE_BLOCK_NETLIST),$(GRADE_VT_DIR)); status=$$?; cat $(GRADE_VT_DIR)/both.txt; \
	[ $$status = 0 ] || { echo "VT FAIL over both levels"; exit 1; }; echo "VT PASS over both levels"

# A copy of the block's netlist with every cell in SLVT must fail.
grade-vt-selftest: $(GRADE_NETLISTS) flow/count_vt.py
	@$(call grade_need,$(GRADE_NETLISTS),VT)
	@mkdir -p $(GRADE_VT_DIR)/selftest
	sed 's/_ASAP7_75t_[LR]\b/_ASAP7_75t_SL/g' $(GRADE_BLOCK_NETLIST) > $(GRADE_VT_DIR)/selftest/$(GRADE_BLOCK).v
	@if $(call grade_vt_run,$(GRADE_VT_DIR)/selftest/$(GRADE_BLOCK).v,$(GRADE_VT_DIR)/selftest); then \
	  echo "the SLVT share passed with the block all in SLVT"; exit 1; fi; \
	grep -q '^FAIL: SLVT is' $(GRADE_VT_DIR)/selftest/both.txt || { echo "the SLVT count gave no verdict"; exit 1; }; \
	grep '^FAIL' $(GRADE_VT_DIR)/selftest/both.txt; echo "the SLVT share failed with the block all in SLVT, as it must"

# FLOORPLANS OF BOTH LEVELS
# Each level's placed layout, in a session of that level's settings: outline, macros and the block's place
# under the bank row, keep-outs, pins by edge and field slot, routing and power layers, and the chains, the
# top's through the block's.
GRADE_FLOORPLAN_STAGE ?= 5_place
GRADE_FLOORPLAN_DIR   := $(GRADE_DIR)/floorplan
GRADE_FLOORPLAN_RUNS  := $(addprefix grade-floorplan-,$(GRADE_BLOCK) $(GRADE_TOP))
GRADE_FAULT_$(GRADE_BLOCK) := field_pin_wrong_slot
GRADE_FAULT_$(GRADE_TOP)   := pass_moved
GRADE_FAULT_LINE_$(GRADE_BLOCK) := ^FAIL  signal ports on their edges and slots
GRADE_FAULT_LINE_$(GRADE_TOP)   := ^FAIL  $(GRADE_INSTANCE) at
.PHONY: $(GRADE_FLOORPLAN_RUNS) $(addsuffix -selftest,$(GRADE_FLOORPLAN_RUNS))

grade-floorplan-$(GRADE_BLOCK) grade-floorplan-$(GRADE_BLOCK)-selftest: LEVEL := $(GRADE_BLOCK)
grade-floorplan-$(GRADE_BLOCK) grade-floorplan-$(GRADE_BLOCK)-selftest: FLOW_DIR := $(GRADE_BLOCK_FLOW)
grade-floorplan-$(GRADE_BLOCK) grade-floorplan-$(GRADE_BLOCK)-selftest: DESIGN_TOP := $(GRADE_BLOCK)
grade-floorplan-$(GRADE_TOP) grade-floorplan-$(GRADE_TOP)-selftest: LEVEL := $(GRADE_TOP)
grade-floorplan-$(GRADE_TOP) grade-floorplan-$(GRADE_TOP)-selftest: FLOW_DIR := $(GRADE_TOP_FLOW)
grade-floorplan-$(GRADE_TOP) grade-floorplan-$(GRADE_TOP)-selftest: DESIGN_TOP := capricorn_lds

# $(call grade_floorplan_run,LOG): the check of the level that the target names
grade_floorplan_run = HIER_STAGE=$(GRADE_FLOORPLAN_STAGE) HIER_BLOCK_LEVEL=$(GRADE_BLOCK) \
	HIER_BLOCK_CHAINS=$(GRADE_BLOCK_FLOW)/scan_chains.txt $(call layout,flow/hier_floorplan.tcl,$(1))

grade-floorplan:
	@failed=; for level in $(GRADE_BLOCK) $(GRADE_TOP); do \
	  $(MAKE) --no-print-directory grade-floorplan-$$level || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "HIER_FLOORPLAN FAIL:$$failed"; exit 1; fi

$(GRADE_FLOORPLAN_RUNS):
	@mkdir -p $(GRADE_FLOORPLAN_DIR)
	@$(call grade_need,$(FLOW_DIR)/$(GRADE_FLOORPLAN_STAGE).odb,HIER_FLOORPLAN $(LEVEL))
	@$(call grade_floorplan_run,$(GRADE_FLOORPLAN_DIR)/$(LEVEL).log) > /dev/null; status=$$?; \
	grep '^\(FAIL\|INFO\|HIER_FLOORPLAN\)' $(GRADE_FLOORPLAN_DIR)/$(LEVEL).log; \
	grep -q '^HIER_FLOORPLAN $(LEVEL) PASS' $(GRADE_FLOORPLAN_DIR)/$(LEVEL).log && [ $$status = 0 ] \
	  || { grep -q '^HIER_FLOORPLAN' $(GRADE_FLOORPLAN_DIR)/$(LEVEL).log || echo "HIER_FLOORPLAN $(LEVEL) FAIL (no verdict)"; exit 1; }

# The check must fail, with its own verdict, on the block's first field request pin moved to the last slot,
# and on the block's instance lifted 30 um off its place at the top.
grade-floorplan-selftest: $(addsuffix -selftest,$(GRADE_FLOORPLAN_RUNS))

$(addsuffix -selftest,$(GRADE_FLOORPLAN_RUNS)):
	@mkdir -p $(GRADE_FLOORPLAN_DIR)
	@fault=$(GRADE_FAULT_$(LEVEL)); log=$(GRADE_FLOORPLAN_DIR)/$(LEVEL)_$$fault.log; \
	if HIER_FAULT=$$fault $(call grade_floorplan_run,$$log) > /dev/null 2>&1; then \
	  echo "the floorplan check of $(LEVEL) passed with the fault $$fault"; exit 1; \
	elif grep -q "^FAULT $$fault planted" $$log && grep -q '^HIER_FLOORPLAN $(LEVEL) FAIL' $$log \
	     && grep -q '$(GRADE_FAULT_LINE_$(LEVEL))' $$log; then \
	  grep '^FAIL' $$log | head -5; echo "the floorplan check of $(LEVEL) failed on the fault $$fault, as it must"; \
	else echo "the floorplan check of $(LEVEL) did not run to its verdict with the fault $$fault"; exit 1; fi

# IR SUM
# The top's drop at the block's supply pins, from the top's runs at both workloads, plus the block's own worst
# drop from its run, against the specification's limit on each rail.
GRADE_IR_DIR      := $(GRADE_DIR)/ir
GRADE_IR_TOP      ?= build/signoff/$(GRADE_TOP)/ir build/signoff/$(GRADE_TOP)-solve/ir
GRADE_IR_BLOCK    ?= build/signoff/$(GRADE_BLOCK)/ir
GRADE_IR_INSTANCE ?= $(GRADE_INSTANCE)

grade-ir: flow/hier_ir_sum.py
	@mkdir -p $(GRADE_IR_DIR)
	@python3 flow/hier_ir_sum.py --top $(GRADE_IR_TOP) --block $(GRADE_IR_BLOCK) --instance $(GRADE_IR_INSTANCE) \
	  --limit-pct $(IR_LIMIT_PCT) > $(GRADE_IR_DIR)/sum.txt; status=$$?; cat $(GRADE_IR_DIR)/sum.txt; exit $$status

# A copy of the top's first run with the block's pins 17 mV deeper on VDD must fail.
grade-ir-selftest: flow/hier_ir_sum.py
	@mkdir -p $(GRADE_IR_DIR)/deeper
	@top=$(firstword $(GRADE_IR_TOP)); \
	[ -f $$top/VDD.voltage.csv ] && [ -f $$top/VSS.voltage.csv ] || { echo "IR_SUM FAIL: no run in $$top"; exit 1; }; \
	awk -F, -v OFS=, -v instance=$(GRADE_IR_INSTANCE) '{ name = $$1; gsub(/\\/, "", name) } \
	  NR > 1 && name == instance { $$6 = sprintf("%.6f", $$6 - 0.017) } { print }' \
	  $$top/VDD.voltage.csv > $(GRADE_IR_DIR)/deeper/VDD.voltage.csv; \
	cp $$top/VSS.voltage.csv $(GRADE_IR_DIR)/deeper/VSS.voltage.csv; \
	if python3 flow/hier_ir_sum.py --top $(GRADE_IR_DIR)/deeper --block $(GRADE_IR_BLOCK) \
	   --instance $(GRADE_IR_INSTANCE) --limit-pct $(IR_LIMIT_PCT) > $(GRADE_IR_DIR)/deeper/sum.txt; then \
	  echo "the IR sum passed with a drop 17 mV deeper"; cat $(GRADE_IR_DIR)/deeper/sum.txt; exit 1; fi; \
	if grep -q '^MISS VDD in $(GRADE_IR_DIR)/deeper' $(GRADE_IR_DIR)/deeper/sum.txt && grep -q '^IR_SUM FAIL' $(GRADE_IR_DIR)/deeper/sum.txt; then \
	  cat $(GRADE_IR_DIR)/deeper/sum.txt; echo "the IR sum failed on the deeper drop, as it must"; \
	else echo "the IR sum did not fail on the deeper VDD drop"; cat $(GRADE_IR_DIR)/deeper/sum.txt; exit 1; fi

# FLAT DROP
# Static drop of both levels laid out flat, a session for each rail: the top's final layout with the block's
# own cells and grid in place of its instance, fed at the bumps alone, each cell at its power from the
# workload's sign-off runs and each memory at the workload's figure. The top's sign-off run takes the block as
# one terminal on each of its straps, so this check stands for the drop at the block's cells. The top's M6-M7
# vias over the block meet the block's own M6 straps, so the two grids join without a pin between them.
# The analysis runs in OpenROAD, as sign-off's does. The router's own analysis draws a macro's current at every
# via on its pins and builds a third of sign-off's resistors, and read the top alone 1.74 mV (VDD) and
# 0.90 mV (VSS) above sign-off at the top's cells, with sign-off's resistances and feed.
.PHONY: grade-ir-flat grade-ir-flat-selftest grade-ir-flat-calibrate
GRADE_IR_FLAT_DIR         ?= $(GRADE_DIR)/ir_flat
GRADE_IR_FLAT_THREADS     ?= 1
GRADE_IR_FLAT_LAYOUT      := $(GRADE_IR_FLAT_DIR)/layout
GRADE_IR_FLAT_TOP_LAYOUT  := $(GRADE_IR_FLAT_DIR)/top_layout
GRADE_IR_FLAT_WORKLOADS   := pass solve
GRADE_IR_FLAT_POWER_pass  := build/signoff/$(GRADE_TOP)/power/instances.tsv
GRADE_IR_FLAT_POWER_solve := build/signoff/$(GRADE_TOP)-solve/power/instances.tsv
GRADE_IR_FLAT_SIGNOFF_pass  := build/signoff/$(GRADE_TOP)/ir
GRADE_IR_FLAT_SIGNOFF_solve := build/signoff/$(GRADE_TOP)-solve/ir
GRADE_IR_FLAT_BLOCK_POWER := build/signoff/$(GRADE_BLOCK)/power/instances.tsv
GRADE_IR_FLAT_BUMPS       := signoff/$(GRADE_TOP).bumps.toml
GRADE_IR_FLAT_LIMITS      := signoff/$(GRADE_TOP).limits.toml
GRADE_IR_FLAT_TOP_ODB     := $(GRADE_TOP_FLOW)/$(GRADE_TOP_STAGE).odb
GRADE_IR_FLAT_TOP_DEF     := $(GRADE_TOP_FLOW)/$(GRADE_TOP_STAGE).def
GRADE_IR_FLAT_BLOCK_DEF   := $(GRADE_BLOCK_FLOW)/$(GRADE_BLOCK_STAGE).def
GRADE_IR_FLAT_SCRIPTS     := flow/hier_ir_flat.py flow/hier_ir_flat.tcl flow/hier_ir_flat_place.tcl
GRADE_IR_FLAT_SUPPLY      := 0.7
# Sign-off feeds the top at a 4 um square on the M9 strap around each bump point, and so does the analysis.
GRADE_IR_FLAT_SOURCE_UM   := 4.0
GRADE_IR_FLAT_TOLERANCE_MV := 0.5
GRADE_IR_FLAT_SIGNOFF_SCRIPTS := $(foreach workload,$(GRADE_IR_FLAT_WORKLOADS),$(addprefix \
	$(GRADE_IR_FLAT_SIGNOFF_$(workload))/,VDD.tcl VSS.tcl))
GRADE_IR_FLAT_RESISTANCE  := $(GRADE_IR_FLAT_DIR)/resistance.tsv

$(GRADE_IR_FLAT_LAYOUT)/placement.txt: LEVEL := $(GRADE_TOP)
$(GRADE_IR_FLAT_LAYOUT)/placement.txt: FLOW_DIR := $(GRADE_TOP_FLOW)
$(GRADE_IR_FLAT_LAYOUT)/placement.txt: DESIGN_TOP := capricorn_lds
$(GRADE_IR_FLAT_LAYOUT)/placement.txt: BUMP_FILE := $(GRADE_IR_FLAT_BUMPS)
$(GRADE_IR_FLAT_LAYOUT)/placement.txt: THREADS := $(GRADE_IR_FLAT_THREADS)

# The block instance's place and orientation, from the top's database
$(GRADE_IR_FLAT_LAYOUT)/placement.txt: $(call grade_input,$(GRADE_IR_FLAT_TOP_ODB)) flow/hier_ir_flat_place.tcl
	@mkdir -p $(@D)
	@$(call grade_need,$(GRADE_IR_FLAT_TOP_ODB),IR_FLAT)
	@IR_FLAT_ODB=$(GRADE_IR_FLAT_TOP_ODB) IR_FLAT_PLACEMENT=$@ $(call layout,flow/hier_ir_flat_place.tcl,$(@:.txt=.log)) \
	  > /dev/null || { grep '^IR_FLAT' $(@:.txt=.log); echo "IR_FLAT FAIL: no place of $(GRADE_INSTANCE)"; exit 1; }

# Sign-off's table of resistances, which every run of both workloads must state alike
$(GRADE_IR_FLAT_RESISTANCE): $(foreach script,$(GRADE_IR_FLAT_SIGNOFF_SCRIPTS),$(call grade_input,$(script))) \
		flow/hier_ir_flat.py
	@mkdir -p $(@D)
	@$(call grade_need,$(GRADE_IR_FLAT_SIGNOFF_SCRIPTS),IR_FLAT)
	@python3 flow/hier_ir_flat.py resistance --signoff-script $(GRADE_IR_FLAT_SIGNOFF_SCRIPTS) --out $@.part \
	  > $(@:.tsv=.txt); status=$$?; cat $(@:.tsv=.txt); [ $$status = 0 ] && mv $@.part $@

# $(call grade_ir_flat_layout,FOLDER[,FAULT]): the flat supply layout, its cell list and the pin boxes
grade_ir_flat_layout = python3 flow/hier_ir_flat.py layout --top-def $(GRADE_IR_FLAT_TOP_DEF) \
	--block-def $(GRADE_IR_FLAT_BLOCK_DEF) --placement $(GRADE_IR_FLAT_LAYOUT)/placement.txt \
	--bumps $(GRADE_IR_FLAT_BUMPS) --source-um $(GRADE_IR_FLAT_SOURCE_UM) --supply $(GRADE_IR_FLAT_SUPPLY) \
	--def-out $(1)/flat.def --cells $(1)/cells.txt --sources-prefix $(1)/ $(if $(2),--fault $(2)) > $(1)/flat.txt; \
	status=$$?; cat $(1)/flat.txt; exit $$status

$(GRADE_IR_FLAT_LAYOUT)/flat.def: $(GRADE_IR_FLAT_LAYOUT)/placement.txt $(call grade_input,$(GRADE_IR_FLAT_TOP_DEF)) \
		$(call grade_input,$(GRADE_IR_FLAT_BLOCK_DEF)) $(call grade_input,$(GRADE_IR_FLAT_BUMPS)) flow/hier_ir_flat.py
	@$(call grade_need,$(GRADE_IR_FLAT_TOP_DEF) $(GRADE_IR_FLAT_BLOCK_DEF) $(GRADE_IR_FLAT_BUMPS),IR_FLAT)
	@$(call grade_ir_flat_layout,$(@D))

# The top alone, with the block kept as its macro, as sign-off reads it
$(GRADE_IR_FLAT_TOP_LAYOUT)/flat.def: $(call grade_input,$(GRADE_IR_FLAT_TOP_DEF)) $(call grade_input,$(GRADE_IR_FLAT_BUMPS)) \
		flow/hier_ir_flat.py
	@mkdir -p $(@D)
	@$(call grade_need,$(GRADE_IR_FLAT_TOP_DEF) $(GRADE_IR_FLAT_BUMPS),IR_FLAT)
	@python3 flow/hier_ir_flat.py layout --top-def $(GRADE_IR_FLAT_TOP_DEF) --instance $(GRADE_INSTANCE) \
	  --block-master $(GRADE_BLOCK) --bumps $(GRADE_IR_FLAT_BUMPS) --source-um $(GRADE_IR_FLAT_SOURCE_UM) \
	  --supply $(GRADE_IR_FLAT_SUPPLY) --def-out $@ --cells $(@D)/cells.txt --sources-prefix $(@D)/ > $(@D)/flat.txt; \
	status=$$?; cat $(@D)/flat.txt; exit $$status

# $(call grade_ir_flat_rail,RUN,LAYOUT,RAIL,RESISTANCE[,CURRENTS])
grade_ir_flat_rail = IR_FLAT_NET=$(3) IR_FLAT_RUN=$(1) IR_FLAT_SUPPLY=$(GRADE_IR_FLAT_SUPPLY) \
	IR_FLAT_DEF=$(2)/flat.def IR_FLAT_POWER=$(1)/power.tsv IR_FLAT_PINS=$(2)/$(3).pins IR_FLAT_RESISTANCE=$(4) \
	$(if $(5),IR_FLAT_CURRENTS=$(1)/$(3).current.csv) LEVEL=$(GRADE_TOP) FLOW_DIR=$(GRADE_TOP_FLOW) \
	DESIGN_TOP=capricorn_lds PLATFORM_DIR=$(PLATFORM_DIR) BUMP_FILE=$(GRADE_IR_FLAT_BUMPS) \
	nice openroad -no_init -no_splash -threads $(GRADE_IR_FLAT_THREADS) -exit -log $(1)/$(3).log flow/hier_ir_flat.tcl \
	> /dev/null 2>&1

# $(call grade_ir_flat_power,RUN,LAYOUT,WORKLOAD[,OPTIONS])
grade_ir_flat_power = python3 flow/hier_ir_flat.py power --top-power $(GRADE_IR_FLAT_POWER_$(3)) \
	--block-power $(GRADE_IR_FLAT_BLOCK_POWER) --macros signoff/$(GRADE_TOP).power_$(3).toml --instance $(GRADE_INSTANCE) \
	--block-master $(GRADE_BLOCK) --cells $(2)/cells.txt --supply $(GRADE_IR_FLAT_SUPPLY) --out $(1)/power.tsv $(4) \
	> $(1)/power.txt

# Old results go first, so that no rail is judged on them.
grade_ir_flat_clean = rm -f $(1)/power.tsv $(1)/report.txt $(addprefix $(1)/,$(foreach rail,$(2),$(rail).log \
	$(rail).voltage.csv $(rail).current.csv $(rail).errors)); mkdir -p $(1)

# $(call grade_ir_flat_run,RUN,LAYOUT,WORKLOAD,RAILS[,POWER_OPTIONS]): the power table, the rails side by side
# and the report, whose verdict is the status
grade_ir_flat_run = $(call grade_ir_flat_clean,$(1),$(4)); $(call grade_ir_flat_power,$(1),$(2),$(3),$(5)); \
	$(foreach rail,$(4),( $(call grade_ir_flat_rail,$(1),$(2),$(rail),$(GRADE_IR_FLAT_RESISTANCE)) ) &) wait; \
	{ cat $(1)/power.txt; python3 flow/hier_ir_flat.py report --run $(1) --power $(1)/power.tsv --cells $(2)/cells.txt \
	  --instance $(GRADE_INSTANCE) --rails $(4) --supply $(GRADE_IR_FLAT_SUPPLY) --limits $(GRADE_IR_FLAT_LIMITS); } \
	  > $(1)/report.txt; status=$$?; cat $(1)/report.txt; exit $$status

# $(call grade_ir_flat_calibrate_run,RUN,WORKLOAD,RESISTANCE): the top alone, the block at its own run's power
# as one macro, against sign-off's run of the workload
grade_ir_flat_calibrate_run = $(call grade_ir_flat_clean,$(1),VDD VSS); \
	$(call grade_ir_flat_power,$(1),$(GRADE_IR_FLAT_TOP_LAYOUT),$(2),--block-as-macro); \
	$(foreach rail,VDD VSS,( $(call grade_ir_flat_rail,$(1),$(GRADE_IR_FLAT_TOP_LAYOUT),$(rail),$(3),currents) ) &) wait; \
	{ cat $(1)/power.txt; python3 flow/hier_ir_flat.py calibrate --run $(1) --signoff $(GRADE_IR_FLAT_SIGNOFF_$(2)) \
	  --power $(1)/power.tsv --cells $(GRADE_IR_FLAT_TOP_LAYOUT)/cells.txt --instance $(GRADE_INSTANCE) \
	  --supply $(GRADE_IR_FLAT_SUPPLY) --tolerance-mv $(GRADE_IR_FLAT_TOLERANCE_MV); } > $(1)/report.txt; \
	status=$$?; cat $(1)/report.txt; exit $$status

# The top alone must read sign-off's drop at its own cells, at both workloads, before the flat figures count.
grade-ir-flat-calibrate: $(GRADE_IR_FLAT_TOP_LAYOUT)/flat.def $(GRADE_IR_FLAT_RESISTANCE) $(GRADE_IR_FLAT_SCRIPTS)
	@failed=; $(foreach workload,$(GRADE_IR_FLAT_WORKLOADS),echo "=== calibration at workload $(workload)"; \
	  ( $(call grade_ir_flat_calibrate_run,$(GRADE_IR_FLAT_DIR)/calibrate/$(workload),$(workload),$(GRADE_IR_FLAT_RESISTANCE)) ) \
	  > /dev/null || failed="$$failed $(workload)"; \
	  grep -v 'sign-off current file:' $(GRADE_IR_FLAT_DIR)/calibrate/$(workload)/report.txt;) \
	[ -z "$$failed" ] || { echo "IR_FLAT_CALIBRATE FAIL:$$failed"; exit 1; }

grade-ir-flat: $(GRADE_IR_FLAT_LAYOUT)/flat.def $(GRADE_IR_FLAT_TOP_LAYOUT)/flat.def $(GRADE_IR_FLAT_RESISTANCE) \
		$(GRADE_IR_FLAT_SCRIPTS)
	@failed=; $(MAKE) --no-print-directory grade-ir-flat-calibrate || failed=" calibration"; \
	$(foreach workload,$(GRADE_IR_FLAT_WORKLOADS),echo "=== workload $(workload)"; \
	  ( $(call grade_ir_flat_run,$(GRADE_IR_FLAT_DIR)/$(workload),$(GRADE_IR_FLAT_LAYOUT),$(workload),VDD VSS) ) \
	  || failed="$$failed $(workload)";) \
	{ cat $(GRADE_IR_FLAT_RESISTANCE:.tsv=.txt) $(GRADE_IR_FLAT_LAYOUT)/flat.txt; \
	  for workload in $(GRADE_IR_FLAT_WORKLOADS); do echo "=== calibration at workload $$workload"; \
	    cat $(GRADE_IR_FLAT_DIR)/calibrate/$$workload/report.txt; done; \
	  for workload in $(GRADE_IR_FLAT_WORKLOADS); do \
	    echo "=== workload $$workload"; cat $(GRADE_IR_FLAT_DIR)/$$workload/report.txt; done; \
	  if [ -n "$$failed" ]; then echo "IR_FLAT FAIL:$$failed"; else echo "IR_FLAT PASS"; fi; } \
	  > $(GRADE_IR_FLAT_DIR)/report.txt; \
	tail -1 $(GRADE_IR_FLAT_DIR)/report.txt; [ -z "$$failed" ]

# The check must fail on the block's cells at ten times their power and on the top's M6-M7 vias over the block
# left out, each on VDD at the pass workload and each for its own reason. The calibration must fail on the
# platform's wire values and the grid settings' M8 and M9, which put the top's VSS drop 0.9 mV under
# sign-off's.
GRADE_IR_FLAT_SELFTEST := $(GRADE_IR_FLAT_DIR)/selftest

grade-ir-flat-selftest: $(GRADE_IR_FLAT_LAYOUT)/flat.def $(GRADE_IR_FLAT_TOP_LAYOUT)/flat.def $(GRADE_IR_FLAT_RESISTANCE) \
		$(GRADE_IR_FLAT_SCRIPTS)
	@mkdir -p $(GRADE_IR_FLAT_SELFTEST)/no_block_vias_layout $(GRADE_IR_FLAT_SELFTEST)/platform_table
	@( $(call grade_ir_flat_layout,$(GRADE_IR_FLAT_SELFTEST)/no_block_vias_layout,no_block_vias) ) > /dev/null \
	  || { cat $(GRADE_IR_FLAT_SELFTEST)/no_block_vias_layout/flat.txt; \
	       echo "the fault no_block_vias was not planted"; exit 1; }
	@for fault in block_power_x10 no_block_vias; do \
	  run=$(GRADE_IR_FLAT_SELFTEST)/$$fault; \
	  case $$fault in \
	    block_power_x10) layout=$(GRADE_IR_FLAT_LAYOUT); options="--fault $$fault"; \
	                     reason='^FAIL VDD cells of $(GRADE_INSTANCE): worst drop';; \
	    no_block_vias)   layout=$(GRADE_IR_FLAT_SELFTEST)/no_block_vias_layout; options=; \
	                     reason='^FAIL VDD connectivity: ';; \
	  esac; \
	  if ( $(call grade_ir_flat_run,$$run,$$layout,pass,VDD,$$options) ) > /dev/null; then \
	    echo "the flat drop passed with the fault $$fault"; exit 1; \
	  elif grep -q "^FAULT $$fault planted" $$run/report.txt $$layout/flat.txt && grep -q "$$reason" $$run/report.txt \
	       && grep -q '^IR_FLAT FAIL' $$run/report.txt; then \
	    grep -h "^FAULT $$fault\|$$reason" $$layout/flat.txt $$run/report.txt; \
	    echo "the flat drop failed on the fault $$fault, as it must"; \
	  else echo "the flat drop did not fail on the fault $$fault for its reason"; cat $$run/report.txt; exit 1; fi; \
	done
	@table=$(GRADE_IR_FLAT_SELFTEST)/platform_table/resistance.tsv; run=$(GRADE_IR_FLAT_SELFTEST)/platform_table/pass; \
	python3 flow/hier_ir_flat.py resistance --signoff-script $(GRADE_IR_FLAT_SIGNOFF_SCRIPTS) --out $$table \
	  --fault platform_table > $$table.txt || { cat $$table.txt; echo "the fault platform_table was not planted"; exit 1; }; \
	reason='^FAIL VSS cells of the top: own worst drop'; \
	if ( $(call grade_ir_flat_calibrate_run,$$run,pass,$$table) ) > /dev/null; then \
	  echo "the calibration passed with the fault platform_table"; exit 1; \
	elif grep -q '^FAULT platform_table planted' $$table.txt && grep -q "$$reason" $$run/report.txt \
	     && grep -q '^IR_FLAT_CALIBRATE FAIL' $$run/report.txt; then \
	  grep -h '^FAULT' $$table.txt; grep -h "$$reason\|cells of the top: own" $$run/report.txt; \
	  echo "the calibration failed on the fault platform_table, as it must"; \
	else echo "the calibration did not fail on the fault platform_table for its reason"; cat $$run/report.txt; exit 1; fi

# INTEGRATION TABLES OF THE GRADE
# The scan chain, clock and power tables of the grade's part of doc/integration.rst, from the scan check and
# the flat clock check of both levels, both of the top's sign-off runs (make signoff-240) and the flat drop.
# The name of the run goes into the captions.
GRADE_FIGURES_RUN ?= make signoff-240 --record of run record "Release 1.1"
.PHONY: grade-tables
grade-tables: doc/integration_240_chains.rst

doc/integration_240_chains.rst doc/integration_240_clocks.rst doc/integration_240_power.rst &: flow/grade_figures.py \
		$(GRADE_DIR)/scan/chains.txt $(GRADE_DIR)/scan/scan.log \
		$(foreach corner,slow typical fast,$(GRADE_DIR)/clock/flat_$(corner)_func.txt) \
		$(GRADE_SIGNOFF_DIR)/capricorn_lds_240/report.json $(GRADE_SIGNOFF_DIR)/capricorn_lds_240-solve/report.json \
		$(GRADE_DIR)/ir_flat/report.txt $(GRADE_DIR)/ir_flat/pass/report.txt $(GRADE_DIR)/ir_flat/solve/report.txt
	python3 flow/grade_figures.py --chains $(GRADE_DIR)/scan/chains.txt --scan-log $(GRADE_DIR)/scan/scan.log \
	  --clock-dir $(GRADE_DIR)/clock --pass-report $(GRADE_SIGNOFF_DIR)/capricorn_lds_240/report.json \
	  --solve-report $(GRADE_SIGNOFF_DIR)/capricorn_lds_240-solve/report.json --flat-dir $(GRADE_DIR)/ir_flat \
	  --run '$(GRADE_FIGURES_RUN)' \
	  doc/integration_240_chains.rst doc/integration_240_clocks.rst doc/integration_240_power.rst
