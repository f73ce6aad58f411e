ROOT        ?= $(abspath ../../..)
BUILD       ?= $(ROOT)/build/unit
KIT_SEQ     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELLS       := $(BUILD)/cells/asap7_seq_lvt.v
CELLS_WAIVE := $(BUILD)/cells/waive.vlt

VERILATOR_FLAGS := --binary --timing -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -j 2

# The kit models the clock-gating cell only in its RVT variant. The design
# instantiates the LVT one, which has the same function, so the benches take
# a renamed copy made under build/ at run time.
$(CELLS): $(KIT_SEQ)
	mkdir -p $(dir $@)
	sed 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/g' $< > $@

$(CELLS_WAIVE):
	mkdir -p $(dir $@)
	printf '`verilator_config\nlint_off -file "$(BUILD)/cells/*"\n' > $@
