include ../cells.mk

# MODELS=kit runs the bench on the kit's fakeram_256x64 model, which ORs each
# write into the old word, and must fail.
MODELS ?= project
ifeq ($(MODELS),kit)
SRAM_MODELS := $(ROOT)/sram/fakeram7_64x256.v $(ROOT)/sram/fakeram7_128x64.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
else
SRAM_MODELS := $(wildcard $(ROOT)/sram/*.v)
endif

RTL := $(addprefix $(ROOT)/rtl/,lds_clock_gate.sv lds_sram_kernel.sv lds_sram_power.sv lds_sram_stats.sv lds_sram_field.sv)
OBJ := $(BUILD)/sram_$(MODELS)

.PHONY: run
run: $(OBJ)/Vsram_tb
	cd $(ROOT) && $(OBJ)/Vsram_tb | tee $(OBJ)/run.log
	grep -q '^UNIT PASS' $(OBJ)/run.log

$(OBJ)/Vsram_tb: sram_tb.sv $(RTL) $(SRAM_MODELS) $(CELLS) $(CELLS_WAIVE)
	verilator $(VERILATOR_FLAGS) -Wno-fatal --Mdir $(OBJ) --top-module sram_tb $(CELLS_WAIVE) sram_tb.sv $(RTL) $(SRAM_MODELS) -v $(CELLS)
