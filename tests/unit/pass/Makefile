include ../cells.mk

LANES ?= 4
SUITE ?= shapes
GAP   ?= 0
STALL ?= 0
GRANT ?= 0
SEED  ?= 1
RESET ?= -1

RTL := $(addprefix $(ROOT)/rtl/,lds_pkg.sv lds_clock_gate.sv lds_sram_field.sv lds_pixel_in.sv lds_field_fetch.sv lds_lane.sv lds_pixel_out.sv lds_pass.sv)
OBJ := $(BUILD)/pass/lanes$(LANES)
VECTORS := $(BUILD)/pass/$(SUITE)

.PHONY: all run vectors lane

# Every lane count on both suites, with input gaps, output stalls, slow grants
# and a core reset in traffic, then the lane over every field level. Grants
# 300 cycles late show that a sof waits outside for its grant.
all:
	$(MAKE) lane
	for lanes in 4 2 3; do \
	  $(MAKE) run LANES=$$lanes SUITE=shapes || exit 1; \
	  $(MAKE) run LANES=$$lanes SUITE=shapes GAP=15 STALL=25 GRANT=5 SEED=11 || exit 1; \
	  $(MAKE) run LANES=$$lanes SUITE=protocol || exit 1; \
	  $(MAKE) run LANES=$$lanes SUITE=small || exit 1; \
	  $(MAKE) run LANES=$$lanes SUITE=protocol GAP=40 STALL=50 GRANT=2 SEED=12 || exit 1; \
	  $(MAKE) run LANES=$$lanes SUITE=protocol GAP=10 STALL=10 SEED=13 RESET=4500 || exit 1; \
	  $(MAKE) run LANES=$$lanes SUITE=protocol SEED=14 RESET=500 || exit 1; \
	  $(MAKE) run LANES=$$lanes SUITE=protocol GRANT=300 SEED=15 || exit 1; \
	  $(MAKE) run LANES=$$lanes SUITE=small GAP=30 GRANT=300 SEED=16 || exit 1; \
	done
run: $(OBJ)/Vpass_tb $(VECTORS)/sizes.txt
	cd $(ROOT) && $(OBJ)/Vpass_tb +suite=$(VECTORS) +gap=$(GAP) +stall=$(STALL) +grant_delay=$(GRANT) +seed=$(SEED) +reset_at=$(RESET) | tee $(OBJ)/run_$(SUITE).log
	grep -q '^UNIT PASS' $(OBJ)/run_$(SUITE).log

vectors: $(VECTORS)/sizes.txt

$(VECTORS)/sizes.txt: make_vectors.py $(ROOT)/model/lds_model.py
	python3 make_vectors.py --out $(BUILD)/pass $(SUITE)

# LANE OVER EVERY FIELD LEVEL
LANE_OBJ := $(BUILD)/pass/lane
GAINS    := $(BUILD)/pass/gains

lane: $(LANE_OBJ)/Vlane_tb $(GAINS)/norms.hex
	cd $(ROOT) && $(LANE_OBJ)/Vlane_tb +gains=$(GAINS) +seed=$(SEED) | tee $(LANE_OBJ)/run.log
	grep -q '^UNIT PASS' $(LANE_OBJ)/run.log

$(GAINS)/norms.hex: make_vectors.py $(ROOT)/model/lds_model.py
	python3 make_vectors.py --out $(BUILD)/pass gains

$(LANE_OBJ)/Vlane_tb: lane_tb.sv $(ROOT)/rtl/lds_clock_gate.sv $(ROOT)/rtl/lds_lane.sv $(CELLS) $(CELLS_WAIVE)
	mkdir -p $(LANE_OBJ)
	verilator $(VERILATOR_FLAGS) -Wno-fatal --assert --Mdir $(LANE_OBJ) --top-module lane_tb $(CELLS_WAIVE) $(ROOT)/rtl/lds_clock_gate.sv $(ROOT)/rtl/lds_lane.sv lane_tb.sv -v $(CELLS) > $(LANE_OBJ)/build.log 2>&1 || { tail -30 $(LANE_OBJ)/build.log; exit 1; }

$(OBJ)/Vpass_tb: pass_tb.sv $(RTL) $(ROOT)/sram/fakeram_256x64.v $(CELLS) $(CELLS_WAIVE)
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) -Wno-fatal --assert -GLANES=$(LANES) --Mdir $(OBJ) --top-module pass_tb $(CELLS_WAIVE) $(RTL) pass_tb.sv $(ROOT)/sram/fakeram_256x64.v -v $(CELLS) > $(OBJ)/build.log 2>&1 || { tail -30 $(OBJ)/build.log; exit 1; }
