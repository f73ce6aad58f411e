include ../cells.mk

RTL := $(addprefix $(ROOT)/rtl/,lds_pkg.sv lds_clock_gate.sv lds_sram_kernel.sv lds_sram_power.sv lds_sram_stats.sv \
	lds_sram_field.sv lds_mac_slice.sv lds_solver.sv lds_field_builder.sv lds_compute.sv)
SRAM_MODELS := $(wildcard $(ROOT)/sram/*.v)
OBJ := $(BUILD)/compute

# CASES=quick runs the committed cases and one generated case.
CASES ?= all

.PHONY: run lint
run: $(OBJ)/Vcompute_tb
	cd $(ROOT) && python3 tests/unit/compute/run_compute.py --bench $(OBJ)/Vcompute_tb --work $(OBJ)/cases --cases $(CASES) | tee $(OBJ)/run.log
	grep -q '^UNIT PASS' $(OBJ)/run.log

$(OBJ)/Vcompute_tb: compute_tb.sv lint.vlt $(RTL) $(SRAM_MODELS) $(CELLS) $(CELLS_WAIVE)
	verilator $(VERILATOR_FLAGS) -Wno-fatal --Mdir $(OBJ) --top-module compute_tb $(CELLS_WAIVE) lint.vlt $(RTL) compute_tb.sv $(SRAM_MODELS) -v $(CELLS)

# The compute unit alone, with the waivers in lint.vlt.
lint: $(CELLS) $(CELLS_WAIVE)
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module lds_compute $(CELLS_WAIVE) lint.vlt \
		$(addprefix $(ROOT)/rtl/,lds_pkg.sv lds_clock_gate.sv lds_mac_slice.sv lds_solver.sv lds_field_builder.sv lds_compute.sv) -v $(CELLS)
