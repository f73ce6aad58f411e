# EXTENDED BENCH
# The runs of tb/capricorn_lds_ext_tb.sv on rtl/ in the four-state simulator, at either lane count. Sign-off runs
# the same runs in Verilator as the extra bench of each part's configuration, the grade's without EXT_HISTORY.
.PHONY: ext-bench

EXT_BENCH_DIR  ?= build/ext_bench
EXT_LANES      ?= 2
EXT_SEED       ?= 1
EXT_RESTARTS   := latency_restart restart_pending restart_skip restart_superseded restart_window
EXT_FAULTS     := commit_reset_edge state_fabric_reset skip_incomplete cut_in_flight cut_chain cut_chain_wait \
                  newest_cut newest_complete newest_twice skip_build_start skip_waiting_sof cut_chain_long \
                  status_fabric_reset
EXT_HISTORY    := cut_in_flight_history
EXT_TESTS_2    := $(EXT_RESTARTS) $(EXT_FAULTS) $(EXT_HISTORY)
EXT_TESTS_4    := restart_pending restart_skip restart_superseded $(EXT_FAULTS) $(EXT_HISTORY)
EXT_TESTS      ?= $(EXT_TESTS_$(EXT_LANES))
EXT_RUN_DIR     = $(EXT_BENCH_DIR)/lanes$(EXT_LANES)
EXT_BENCH_CELLS = $(VERIFY_DIR)/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v $(VERIFY_DIR)/cells/asap7sc7p5t_AO_RVT_TT_201020_L.v
EXT_BENCH_FILES = $(EXT_BENCH_CELLS) $(SRAM_MODELS) rtl/lds_pkg.sv $(filter-out rtl/lds_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                  tb/capricorn_lds_ext_tb.sv

# $(call ext_run,TEST): one run; the simulator's exit status goes into the log, and the run passes only with
# status 0 and the bench's BENCH PASS.
ext_run = { $(call simulate,$(EXT_RUN_DIR)/$(1).f,capricorn_lds_ext_tb,$(EXT_RUN_DIR)/$(1).log,$(SIM_CELL_OPTIONS) \
	      $(call sim_define,LDS_LANES=$(EXT_LANES)) +test=$(1) +seed=$(EXT_SEED)); \
	    status=$$?; echo "SIMULATOR EXIT $$status" >> $(EXT_RUN_DIR)/$(1).log; \
	    test $$status -eq 0 && grep -qx 'BENCH PASS' $(EXT_RUN_DIR)/$(1).log; }

ext-bench: $(EXT_BENCH_FILES)
	@test -n "$(strip $(EXT_TESTS))" || { echo "ext-bench: no runs named for $(EXT_LANES) lanes"; exit 1; }
	@mkdir -p $(EXT_RUN_DIR); failed=; \
	for test in $(EXT_TESTS); do \
	  printf '%s\n' $(abspath $(EXT_BENCH_FILES)) > $(EXT_RUN_DIR)/$$test.f; \
	  if $(call ext_run,$$test); then echo "ext-bench: $$test passed at $(EXT_LANES) lanes"; \
	  else grep -a '^ERROR' $(EXT_RUN_DIR)/$$test.log | head -10; tail -2 $(EXT_RUN_DIR)/$$test.log; \
	       echo "ext-bench: $$test failed at $(EXT_LANES) lanes"; failed="$$failed $$test"; fi; \
	done; \
	test -z "$$failed" || { echo "ext-bench: failed:$$failed"; exit 1; }
