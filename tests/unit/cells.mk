ROOT        ?= $(abspath ../../..)
BUILD       ?= $(ROOT)/build/unit
KIT_SEQ     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_AO      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
CELLS       := $(BUILD)/cells/asap7_lvt_cells.v
CELLS_WAIVE := $(BUILD)/cells/waive.vlt

VERILATOR_FLAGS := --binary --timing -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -j 2

# The kit models the clock-gating and AND-OR cells only in their RVT variant.
# The design instantiates the LVT ones, which have the same function, so the
# benches take renamed copies made under build/ at run time.
$(CELLS): $(KIT_SEQ) $(KIT_AO)
	mkdir -p $(dir $@)
	sed 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/g' $(KIT_SEQ) > $@
	sed 's/\bAO22x1_ASAP7_75t_R\b/AO22x1_ASAP7_75t_L/g' $(KIT_AO) >> $@

$(CELLS_WAIVE):
	mkdir -p $(dir $@)
	printf '`verilator_config\nlint_off -file "$(BUILD)/cells/*"\n' > $@
