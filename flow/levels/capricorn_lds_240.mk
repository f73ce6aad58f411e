# The 240 Hz grade's top: the block at four lanes around the hardened pixel pass u_pass, a hard macro
# beside the 24 SRAMs.
DESIGN_TOP   := capricorn_lds
FLOW_DIR     ?= build/capricorn_lds_240/flow
DEFINES      := LDS_LANES=4
BLACKBOXES   := lds_pass
MACROS       := fakeram7_64x256 fakeram7_128x64 fakeram_256x64
FUNC_SDC     := constraints/capricorn_lds_240_func.sdc
SHIFT_SDC    := constraints/capricorn_lds_240_shift.sdc
BUMP_FILE    := signoff/capricorn_lds_240.bumps.toml

# The routed layout's last setup misses at the slow corner are mended by threshold swaps (flow/swap.tcl).
SWAP         := 1

# The pixel port registers stand inside the pass, so the clock report's late-register fault is planted on a
# fabric register of the designed fabric tree.
CLOCK_FAULTS := weak_memory_buffer late_fabric_register

# HARDENED PASS
# The pass level's committed abstract and timing models, and its final layout.
PASS_LEF     ?= views/lds_pass.lef
PASS_LIB_SS  ?= views/lds_pass_func_ss.lib
PASS_LIB_TT  ?= views/lds_pass_func_tt.lib
PASS_LIB_FF  ?= views/lds_pass_func_ff.lib
PASS_GDS     ?= build/lds_pass/flow/8_final.gds
PASS_CHAINS  ?= views/lds_pass_chains.txt

# The layout scripts take each corner's Liberty from the slow one's name, by its _SS_, so the pass's views
# are copied into the flow folder under such names, with its chain lengths. Every stage depends on the
# copies, so that a new pass rebuilds the whole top. Only the GDS merge needs the pass's layout. Synthesis reads the abstract alone: it times the
# pass's arcs from an ideal clock pin without the pass's own insertion, so every output of the pass would
# miss by that insertion and synthesis would relax the whole clock for it.
PASS_VIEWS   := $(addprefix $(FLOW_DIR)/pass/,lds_pass.lef lds_pass_SS_func.lib lds_pass_TT_func.lib lds_pass_FF_func.lib \
                scan_chains.txt)
BLOCK_LEFS   := $(FLOW_DIR)/pass/lds_pass.lef
.DEFAULT_GOAL := flow

$(FLOW_DIR)/pass/lds_pass.lef: $(PASS_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/pass/lds_pass_SS_func.lib: $(PASS_LIB_SS)
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/pass/lds_pass_TT_func.lib: $(PASS_LIB_TT)
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/pass/lds_pass_FF_func.lib: $(PASS_LIB_FF)
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/pass/lds_pass.gds: $(PASS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/pass/scan_chains.txt: $(PASS_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/1_synth.v: $(PASS_VIEWS)
$(FLOW_DIR)/8_final.odb: $(FLOW_DIR)/pass/lds_pass.gds

# The clock of the hardened pass is hung in a script of the top's own.
$(FLOW_DIR)/6_cts.odb: flow/cts_blocks.tcl

# HAND-OFF VIEWS
# The grade's views stand apart from the released part's, under the same cell name: built in
# build/capricorn_lds_240/handoff, committed in views/capricorn_lds_240. The pass's own views are those of
# the pass level (make LEVEL=lds_pass handoff), which the top was built and timed with.
HANDOFF_DIR      ?= build/capricorn_lds_240/handoff
VIEWS_DIR        ?= views/capricorn_lds_240
HANDOFF_SDC_STEM := constraints/capricorn_lds_240
HANDOFF_GDS_TEXT := layout of the block with the pixel pass lds_pass merged in, each SRAM an empty cell of its name
define HANDOFF_NOTES
- This is the 240 Hz grade (four compensation lanes). The pixel pass lds_pass is a hard macro inside the
  block, instance u_pass. The netlists name it as a cell; its own netlist, parasitics, abstract, timing
  models and scan chains are the pass level's hand-off views (build/lds_pass/handoff, from
  make LEVEL=lds_pass handoff), and its abstract, timing models and chains are committed in views/.
- The block's timing models time the paths through the pass on the pass's own timing model of the same
  corner. In scan shift, too, they read the pass's model of the functional mode, as the top's layout flow
  and sign-off do. The block's SPEF holds the top's wires only; the pass's wires are in the pass's SPEF.
endef
