.PHONY: reset-x reset-x-selftest

RESET_X_DIR    := $(VERIFY_DIR)/reset_x
RESET_X_FIRSTS := core fabric both
RESET_X_CELLS  := $(VERIFY_DIR)/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v $(VERIFY_DIR)/cells/asap7sc7p5t_AO_RVT_TT_201020_L.v
RESET_X_BENCH  := tests/reset_x/reset_x_tb.sv

# $(call reset_x_run,RTL,FOLDER,FIRST): one run from power-up, with the named reset first
# The run's exit status goes into its log, since an assertion of the RTL that fails also fails the check.
reset_x_run = mkdir -p $(2) \
	&& printf '%s\n' $(abspath $(RESET_X_CELLS) $(SRAM_MODELS) $(1) $(RESET_X_BENCH)) > $(2)/$(3).f \
	&& { $(call simulate,$(2)/$(3).f,reset_x_tb,$(2)/$(3).log,$(SIM_CELL_OPTIONS) +first=$(3)); \
	     status=$$?; echo "RESET_X EXIT $$status" >> $(2)/$(3).log; test $$status -eq 0; }

# ALL RESETS
reset-x: $(addprefix $(RESET_X_DIR)/,$(addsuffix .log,$(RESET_X_FIRSTS)))
	@grep -h '^RESET_X \(first\|.*unknown\|PASS\|FAIL\|EXIT\)' $^
	@grep -h '^ERROR' $^ | sort | uniq -c | sort -rn | head -20
	@for log in $^; do grep -q '^RESET_X PASS' $$log && grep -q '^RESET_X EXIT 0' $$log \
	  || { echo "RESET_X FAIL in $$log"; failed=1; }; done; test -z "$$failed"

$(RESET_X_DIR)/%.log: $(RTL_FILES) $(SRAM_MODELS) $(RESET_X_CELLS) $(RESET_X_BENCH)
	$(call reset_x_run,$(RTL_FILES),$(RESET_X_DIR),$*) || true

# UNRESET VALID
# A copy of the laser link loses the reset of laser_valid. The check must name that output.
RESET_X_PATCHED := $(RESET_X_DIR)/patched/lds_laser_link.sv
RESET_X_PATCHED_RTL = $(foreach file,$(RTL_FILES),$(if $(filter lds_laser_link.sv,$(notdir $(file))),$(RESET_X_PATCHED),$(file)))

reset-x-selftest: $(RTL_FILES) $(SRAM_MODELS) $(RESET_X_CELLS) $(RESET_X_BENCH)
	@mkdir -p $(dir $(RESET_X_PATCHED))
	sed '/^ *laser_valid <= 1.b0;$$/d' $(filter %/lds_laser_link.sv,$(RTL_FILES)) > $(RESET_X_PATCHED)
	@if cmp -s $(RESET_X_PATCHED) $(filter %/lds_laser_link.sv,$(RTL_FILES)); then \
	  echo "the reset of laser_valid was not found in the laser link"; exit 1; fi
	@if $(call reset_x_run,$(RESET_X_PATCHED_RTL),$(RESET_X_DIR)/patched,both); then \
	  echo "the reset check passed with laser_valid unreset"; exit 1; fi
	@log=$(RESET_X_DIR)/patched/both.log; \
	if ! grep -q '^RESET_X laser_valid unknown' $$log || ! grep -q 'RESET_X FAIL' $$log; then \
	  echo "the reset check did not name laser_valid"; grep '^RESET_X\|rror' $$log | head -20; exit 1; fi; \
	grep '^RESET_X laser_valid' $$log; echo "the reset check failed on the unreset laser_valid, as it must"
