include ../cells.mk

RTL := $(addprefix $(ROOT)/rtl/,lds_pkg.sv lds_sync.sv lds_reset_sync.sv lds_clock_gate.sv lds_sram_kernel.sv lds_regs.sv lds_cfg_cdc.sv lds_kernel_cdc.sv)
OBJ := $(BUILD)/regs

.PHONY: run
run: $(OBJ)/Vregs_tb
	cd $(ROOT) && $(OBJ)/Vregs_tb | tee $(OBJ)/run.log
	grep -q '^UNIT PASS' $(OBJ)/run.log

$(OBJ)/Vregs_tb: regs_tb.sv $(RTL) $(ROOT)/sram/fakeram7_64x256.v $(CELLS) $(CELLS_WAIVE)
	verilator $(VERILATOR_FLAGS) -Wno-fatal --Mdir $(OBJ) --top-module regs_tb $(CELLS_WAIVE) $(RTL) regs_tb.sv $(ROOT)/sram/fakeram7_64x256.v -v $(CELLS)
