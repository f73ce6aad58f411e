# ECO BENCH
# The released bench with the runs of eco/tb.patch, on the patched RTL of the ECO by default. ECO_BENCH_RTL=rtl runs
# it on release 1.0's RTL, where test=latency_restart must fail, and eco-bench-restart-selftest checks that it does.
.PHONY: eco-bench eco-bench-restart eco-bench-restart-selftest eco-bench-restarts

ECO_BENCH_RTL     ?= $(ECO_SOURCE_DIR)/rtl
ECO_BENCH_DIR     ?= build/eco_bench
ECO_BENCH_SEED    ?= 1
ECO_BENCH_RUN_DIR  = $(ECO_BENCH_DIR)/$(subst /,_,$(ECO_BENCH_RTL))
ECO_BENCH          = $(ECO_SOURCE_DIR)/tb/capricorn_lds_tb.sv
ECO_BENCH_CELLS    = $(VERIFY_DIR)/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v $(VERIFY_DIR)/cells/asap7sc7p5t_AO_RVT_TT_201020_L.v
ECO_BENCH_INPUTS   = $(ECO_SOURCE_DIR)/rtl/.patched $(ECO_SOURCE_DIR)/tb/.patched $(wildcard rtl/*.sv) $(SRAM_MODELS) \
                     $(ECO_BENCH_CELLS)
ECO_RESTART_TESTS := restart_pending restart_skip restart_superseded restart_window
ECO_BENCH_RESTARTS ?= $(ECO_RESTART_TESTS)
ECO_BENCH_TESTS   := workload solve config backpressure core_reset cdc_reset kernel registers skip cut random_start \
                     latency_restart $(ECO_RESTART_TESTS)

# $(call eco_bench_files,FOLDER): the package first, then every other module of rtl/, all from that folder
eco_bench_files = $(patsubst rtl/%,$(1)/%,rtl/lds_pkg.sv $(filter-out rtl/lds_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# $(call eco_bench_run,FOLDER,RUN FOLDER,TEST): one run on the RTL of that folder. The simulator's exit status goes
# into the log, and the run passes only with status 0 and the bench's BENCH PASS.
eco_bench_run = mkdir -p $(2) \
	&& printf '%s\n' $(abspath $(ECO_BENCH_CELLS) $(SRAM_MODELS) $(call eco_bench_files,$(1)) $(ECO_BENCH)) > $(2)/$(3).f \
	&& { $(call simulate,$(2)/$(3).f,capricorn_lds_tb,$(2)/$(3).log,$(SIM_CELL_OPTIONS) +test=$(3) +seed=$(ECO_BENCH_SEED)); \
	     status=$$?; echo "SIMULATOR EXIT $$status" >> $(2)/$(3).log; test $$status -eq 0 && grep -qx 'BENCH PASS' $(2)/$(3).log; }

# SAME-INDEX RESTARTS
eco-bench-restart: $(ECO_BENCH_INPUTS)
	@$(call eco_bench_run,$(ECO_BENCH_RTL),$(ECO_BENCH_RUN_DIR),latency_restart) \
	  || { grep -a '^ERROR' $(ECO_BENCH_RUN_DIR)/latency_restart.log | head -40; tail -3 $(ECO_BENCH_RUN_DIR)/latency_restart.log; \
	       echo "test=latency_restart failed on $(ECO_BENCH_RTL)"; exit 1; }
	@grep -a '^pass [0-9]* (\|^STATE\|^field of\|^largest' $(ECO_BENCH_RUN_DIR)/latency_restart.log
	@echo "test=latency_restart passed on $(ECO_BENCH_RTL)"

# Release 1.0 passes these sofs at unity, so the run must fail there on the outcome of its passes.
eco-bench-restart-selftest: $(ECO_BENCH_INPUTS)
	@if $(call eco_bench_run,rtl,$(ECO_BENCH_DIR)/rtl,latency_restart); then \
	  echo "test=latency_restart passed on release 1.0's RTL, which has the erratum"; exit 1; fi
	@log=$(ECO_BENCH_DIR)/rtl/latency_restart.log; \
	if ! grep -qx 'BENCH FAIL' $$log || ! grep -q 'came out unity, expected compensated' $$log; then \
	  echo "test=latency_restart did not fail on the erratum"; tail -20 $$log; exit 1; fi; \
	grep -a '^ERROR.*\(came out\|STATE\|built\)' $$log; echo "test=latency_restart failed on release 1.0's RTL, as it must"

# RESTART EDGES
# The four runs of the edges of a same-index restart, or those that ECO_BENCH_RESTARTS names. A run that fails
# shows its errors and the others still run.
eco-bench-restarts: $(ECO_BENCH_INPUTS)
	@failed=; for test in $(ECO_BENCH_RESTARTS); do \
	  log=$(ECO_BENCH_RUN_DIR)/$$test.log; \
	  if $(call eco_bench_run,$(ECO_BENCH_RTL),$(ECO_BENCH_RUN_DIR),$$test); then \
	    grep -a '^pass [0-9]* (' $$log; echo "test=$$test: pass"; \
	  else \
	    grep -a '^ERROR' $$log | head -20; tail -2 $$log; echo "test=$$test: FAIL"; failed="$$failed $$test"; fi; done; \
	if [ -n "$$failed" ]; then echo "restart runs failed on $(ECO_BENCH_RTL):$$failed"; exit 1; fi; \
	echo "restart runs passed on $(ECO_BENCH_RTL)"

# EVERY RUN
eco-bench: $(ECO_BENCH_INPUTS)
	@failed=; for test in $(ECO_BENCH_TESTS); do \
	  if $(call eco_bench_run,$(ECO_BENCH_RTL),$(ECO_BENCH_RUN_DIR),$$test); then echo "test=$$test: pass"; \
	  else echo "test=$$test: FAIL"; failed="$$failed $$test"; fi; done; \
	if [ -n "$$failed" ]; then echo "ECO BENCH FAIL on $(ECO_BENCH_RTL):$$failed"; exit 1; fi; \
	echo "ECO BENCH PASS on $(ECO_BENCH_RTL)"
