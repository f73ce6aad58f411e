.PHONY: grade-equiv grade-equiv-selftest

# Each level of the 240 Hz grade against its RTL at four lanes: the block whole, the top with the block's
# instance as a black box. The jobs follow the released part's (tools/equiv.mk).
GRADE_EQUIV_DIR    := $(GRADE_DIR)/equiv
GRADE_EQUIV_LEVELS := $(GRADE_BLOCK) $(GRADE_TOP)

GRADE_EQUIV_TOP_$(GRADE_BLOCK)   := $(GRADE_BLOCK)
GRADE_EQUIV_TOP_$(GRADE_TOP)     := capricorn_lds
GRADE_EQUIV_FLOW_$(GRADE_BLOCK)  := $(GRADE_BLOCK_FLOW)
GRADE_EQUIV_FLOW_$(GRADE_TOP)    := $(GRADE_TOP_FLOW)
GRADE_EQUIV_BOXES_$(GRADE_BLOCK) :=
GRADE_EQUIV_BOXES_$(GRADE_TOP)   := $(GRADE_BLOCK)
GRADE_EQUIV_CLOCKS_$(GRADE_BLOCK) := 'clk'
GRADE_EQUIV_CLOCKS_$(GRADE_TOP)  := 'core_clk', 'fabric_clk'
# An output whose bits 0 and 1 the self-test swaps in a copy of the netlist
GRADE_EQUIV_FAULT_$(GRADE_BLOCK) := pix_out_data
GRADE_EQUIV_FAULT_$(GRADE_TOP)   := ahb_hrdata

# The checker's inputs stay between runs.
.SECONDARY: $(foreach level,$(GRADE_EQUIV_LEVELS),$(foreach run,in fault/in,\
  $(GRADE_EQUIV_DIR)/$(level)/$(run)/ref.v $(GRADE_EQUIV_DIR)/$(level)/$(run)/net.v $(GRADE_EQUIV_DIR)/$(level)/$(run)/stages/hints.lec))

grade-equiv: $(addprefix $(GRADE_EQUIV_DIR)/,$(addsuffix /verdict.txt,$(GRADE_EQUIV_LEVELS)))
	@cat $^; ! grep -q FAIL $^

grade-equiv-selftest: $(addprefix $(GRADE_EQUIV_DIR)/,$(addsuffix /fault/verdict.txt,$(GRADE_EQUIV_LEVELS)))
	@status=0; for level in $(GRADE_EQUIV_LEVELS); do \
	  verdict=$(GRADE_EQUIV_DIR)/$$level/fault/verdict.txt; \
	  if grep -q "^EQUIV $$level FAIL" $$verdict; then cat $$verdict; \
	    echo "the equivalence check of $$level failed on two swapped output bits, as it must"; \
	  else cat $$verdict; echo "the equivalence check of $$level did not fail on two swapped output bits"; status=1; fi; \
	done; exit $$status

# REFERENCES
# The RTL at four lanes with its scan outputs removed, and the top with the block as a black box.
$(GRADE_EQUIV_DIR)/%/in/ref.v: $(RTL_FILES)
	@mkdir -p $(@D)
	gatesyn ref --top $(GRADE_EQUIV_TOP_$*) -D LDS_LANES=4 $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(GRADE_EQUIV_BOXES_$*)) --ignore-assertions --remove-port scan_out \
	  --findings $(GRADE_EQUIV_DIR)/$*/ref_findings.txt -o $@ $(RTL_FILES) \
	  > $(GRADE_EQUIV_DIR)/$*/ref.log 2>&1 || { tail -20 $(GRADE_EQUIV_DIR)/$*/ref.log; exit 1; }

# STAGES
# From the synthesis of each level's own flow, copied because the checker reads no input through a link.
$(GRADE_EQUIV_DIR)/%/in/stages/hints.lec: FORCE
	@stages=$(GRADE_EQUIV_FLOW_$*)/stages; \
	test -f $$stages/hints.lec -a $$stages/hints.lec -nt $(GRADE_EQUIV_FLOW_$*)/stamps/synth.sum \
	  || { echo "EQUIV $* FAIL: no stage files from the synthesis in $$stages"; exit 1; }; \
	if ! diff -rq $$stages $(@D) > /dev/null 2>&1; then rm -rf $(@D) && mkdir -p $(dir $(@D)) && cp -r $$stages $(@D); fi

# NETLISTS
# Each level's layout written again without its scan outputs, in a session of that level's settings.
GRADE_EQUIV_NETS := $(foreach level,$(GRADE_EQUIV_LEVELS),$(GRADE_EQUIV_DIR)/$(level)/in/net.v)
$(foreach level,$(GRADE_EQUIV_LEVELS),$(eval $(GRADE_EQUIV_DIR)/$(level)/in/net.v: LEVEL := $(level)))
$(foreach level,$(GRADE_EQUIV_LEVELS),$(eval $(GRADE_EQUIV_DIR)/$(level)/in/net.v: FLOW_DIR := $(GRADE_EQUIV_FLOW_$(level))))
$(foreach level,$(GRADE_EQUIV_LEVELS),$(eval $(GRADE_EQUIV_DIR)/$(level)/in/net.v: DESIGN_TOP := $(GRADE_EQUIV_TOP_$(level))))
GRADE_EQUIV_STAGE_$(GRADE_BLOCK) := $(GRADE_BLOCK_STAGE)
GRADE_EQUIV_STAGE_$(GRADE_TOP)   := $(GRADE_TOP_STAGE)
$(foreach level,$(GRADE_EQUIV_LEVELS),$(eval $(GRADE_EQUIV_DIR)/$(level)/in/net.v: \
  $(call grade_input,$(GRADE_EQUIV_FLOW_$(level))/$(GRADE_EQUIV_STAGE_$(level)).odb) flow/write_netlist.tcl \
  $(GRADE_EQUIV_DIR)/$(level)/stage.txt))

# The stage that each netlist was written from, renewed only when it changes
$(GRADE_EQUIV_DIR)/%/stage.txt: FORCE
	@mkdir -p $(@D)
	@echo $(GRADE_EQUIV_STAGE_$*) > $@.part; if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

$(GRADE_EQUIV_NETS):
	@mkdir -p $(@D)
	@$(call grade_need,$(FLOW_DIR)/$(GRADE_EQUIV_STAGE_$(LEVEL)).odb,EQUIV $(LEVEL))
	NETLIST_ODB=$(FLOW_DIR)/$(GRADE_EQUIV_STAGE_$(LEVEL)).odb NETLIST_FILE=$@.part NETLIST_DROP_PORTS=scan_out \
	  $(call layout,flow/write_netlist.tcl,$(@D)/../net.log) > /dev/null || { tail -5 $(@D)/../net.log; exit 1; }
	mv $@.part $@

$(GRADE_EQUIV_DIR)/%/fault/in/net.v: $(GRADE_EQUIV_DIR)/%/in/net.v tools/equiv_levels.mk
	@mkdir -p $(@D)
	perl -pe 's/([(,{]\s*)$(GRADE_EQUIV_FAULT_$*)\[0\](\s*[),}])/$${1}SWAPPED_BIT$${2}/g; \
	  s/([(,{]\s*)$(GRADE_EQUIV_FAULT_$*)\[1\](\s*[),}])/$${1}$(GRADE_EQUIV_FAULT_$*)[0]$${2}/g; \
	  s/SWAPPED_BIT/$(GRADE_EQUIV_FAULT_$*)[1]/g' $< > $@
	@! cmp -s $< $@ || { echo "EQUIV $* FAIL: no connection of $(GRADE_EQUIV_FAULT_$*)[0] to swap"; exit 1; }

$(GRADE_EQUIV_DIR)/%/fault/in/ref.v: $(GRADE_EQUIV_DIR)/%/in/ref.v
	@mkdir -p $(@D)
	cp $< $@; cp $<.boxes $@.boxes

$(GRADE_EQUIV_DIR)/%/fault/in/stages/hints.lec: $(GRADE_EQUIV_DIR)/%/in/stages/hints.lec
	@rm -rf $(@D) && mkdir -p $(dir $(@D)) && cp -r $(<D) $(@D)

# JOBS
# As the released part's: scan shift held off, and any value allowed where the reference holds x. With two
# clocks the pulse guard is off and crossings are left to the crossing check.
grade_equiv_job = { echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: '$(GRADE_EQUIV_TOP_$(1))'"; \
	echo "verilog_design2_top: '$(GRADE_EQUIV_TOP_$(1))'"; \
	echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(realpath $(EQUIV_LIBS)))))]"; \
	echo "mode: replace"; \
	echo "golden_x: $$(grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(GRADE_EQUIV_DIR)/$(1)/ref_findings.txt && echo dont_care || echo free)"; \
	echo "coarse_cells: true"; \
	echo "clock: [$(GRADE_EQUIV_CLOCKS_$(1))]"; \
	$(if $(findstring $(comma),$(GRADE_EQUIV_CLOCKS_$(1))),echo "control_rule: off";) \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['in/stages']"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "report_json: report.json"; \
	echo "log_file: check.log"; }

# PROOF
# The checker refuses paths through a symbolic link, so it runs in the real folder. Only exit 0 passes.
# $(call grade_equiv_run,LEVEL,FOLDER)
grade_equiv_run = cd $$(realpath $(2)) && rm -f report.json check.log && \
	/usr/bin/time -f "eqcheck %e s %M KB" -o time.txt eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; cd $(CURDIR); \
	{ cat $(2)/time.txt; tail -5 $(2)/run.log; \
	  if [ $$status -ne 0 ]; then echo "EQUIV $(1) FAIL: exit $$status"; else echo "EQUIV $(1) PASS"; fi; } > $(2)/verdict.txt

$(GRADE_EQUIV_DIR)/%/verdict.txt: $(GRADE_EQUIV_DIR)/%/in/ref.v $(GRADE_EQUIV_DIR)/%/in/net.v \
		$(GRADE_EQUIV_DIR)/%/in/stages/hints.lec tools/equiv_levels.mk
	@$(call grade_equiv_job,$*) > $(@D)/job.yaml
	@$(call grade_equiv_run,$*,$(@D))

$(GRADE_EQUIV_DIR)/%/fault/verdict.txt: $(GRADE_EQUIV_DIR)/%/fault/in/ref.v $(GRADE_EQUIV_DIR)/%/fault/in/net.v \
		$(GRADE_EQUIV_DIR)/%/fault/in/stages/hints.lec tools/equiv_levels.mk
	@$(call grade_equiv_job,$*) > $(@D)/job.yaml
	@$(call grade_equiv_run,$*,$(@D))
