# EQUIVALENCE OF A MUTANT WITH ITS MODULE
# The original RTL at four lanes is the reference, and the mutated copy is synthesized as the candidate. Both
# start from a reset of one cycle, registers are free, and every power-up of the candidate must act as one of
# the reference's at every output in every cycle. A register may then hold another value than the reference's
# as long as no output shows it. Where a mutant reaches a macro's pins, the macro's own simulation model is
# among the sources, and its words count as registers.
MUTANT_LIBS   := $(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(EQUIV_LIBS))
MUTANT_WALL_S ?= 1800

# With both designs started from the reset alone, the checker related no registers of the pixel input joined
# with the sequencer even with no mutant, since their datapath registers have no reset. This mode proved the
# same pair equal in a second.
MUTANT_MODE   ?= replace

$(MUTANT_DIR)/%/in/ref.v: $(MUTANT_DIR)/%/golden.f
	@mkdir -p $(@D)
	gatesyn ref --top $$(cat $(MUTANT_DIR)/$*/top.txt) -D LDS_LANES=4 $(addprefix --lib ,$(MUTANT_LIBS)) \
	  --ignore-assertions --findings $(MUTANT_DIR)/$*/ref_findings.txt -o $@ $$(cat $<) \
	  > $(MUTANT_DIR)/$*/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/ref.log; exit 1; }

# A macro's model is built from registers, so the memory limit is raised above the largest macro.
$(MUTANT_DIR)/%/in/net.v: $(MUTANT_DIR)/%/candidate.f
	@mkdir -p $(@D)
	gatesyn --top $$(cat $(MUTANT_DIR)/$*/top.txt) -D LDS_LANES=4 $(addprefix --lib ,$(MUTANT_LIBS)) \
	  --same-polarity --mem-max-bits 65536 --threads $(THREADS) -o $@ $$(cat $<) \
	  > $(MUTANT_DIR)/$*/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/synth.log; exit 1; }

$(MUTANT_DIR)/%/job.yaml: $(MUTANT_DIR)/%/in/ref.v $(MAKEFILE_LIST)
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$$(cat $(MUTANT_DIR)/$*/top.txt)'"; \
	   echo "verilog_design2_top: '$$(cat $(MUTANT_DIR)/$*/top.txt)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(realpath $(MUTANT_LIBS)))))]"; \
	   echo "mode: $(MUTANT_MODE)"; \
	   echo "reset: {rst: 1}"; \
	   echo "reset_cycles: 1"; \
	   echo "golden_x: $$(grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(MUTANT_DIR)/$*/ref_findings.txt && echo dont_care || echo free)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "trace_vcd: difference.vcd"; \
	   echo "log_file: check.log"; } > $@

# Exit 0 is a proof and 1 a difference; anything else is no answer. The checker refuses paths through a
# symbolic link, so it runs in the real folder.
$(MUTANT_DIR)/%/verdict.txt: $(MUTANT_DIR)/%/job.yaml $(MUTANT_DIR)/%/in/ref.v $(MUTANT_DIR)/%/in/net.v
	@cd "$$(realpath $(MUTANT_DIR)/$*)" && rm -f report.json check.log && \
	  /usr/bin/time -f "%e s %M KB" -o time.txt eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  cd $(CURDIR); why=$$(python3 -c "import json; print(json.load(open('$(MUTANT_DIR)/$*/report.json'))['why'])" 2>/dev/null); \
	  case $$status in \
	    0) echo "MUTANT $* EQUIVALENT ($$(cat $(MUTANT_DIR)/$*/time.txt))";; \
	    1) echo "MUTANT $* DIFFERENT: $$why";; \
	    *) echo "MUTANT $* NO ANSWER (exit $$status): $$why";; \
	  esac > $@; cat $@
