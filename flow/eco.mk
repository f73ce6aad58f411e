# FUNCTIONAL ECO OF RELEASE 1.0
# The patch module is synthesized on its own and written as a table of cells, which the ECO stage takes into
# release 1.0's final layout (START_DIR, built by make finish at the default level; CI starts from the routed
# layout, START_STAGE=7_route). The finish stage then lays fill, writes the GDS and times the result.
ifeq ($(LEVEL),capricorn_lds_eco)
START_STAGE   ?= 8_final
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_RTL := eco/lds_sequencer_eco.sv
ECO_PATCH_SDC := constraints/lds_sequencer_eco.sdc
ECO_INPUTS    := flow/eco.tcl flow/scan_reorder.tcl $(COMMON_INPUTS) flow/settings/place.tcl flow/settings/pdn.tcl \
                 flow/settings/scan.tcl $(FUNC_SDC) $(SHIFT_SDC)
PATCH_INPUTS  := $(ECO_PATCH_RTL) $(ECO_PATCH_SDC) tools/synth.tcl
.PHONY: eco-stage

eco-stage: $(FLOW_DIR)/7_route.odb

# Sign-off reads the patched sources and the synthesis of the patched RTL, and make signoff starts the whole run
# beside the own checks, so both are made with the hand-off views, ahead of them.
handoff signoff-run signoff-solve: $(ECO_SOURCE_DIR)/rtl/.patched $(ECO_SOURCE_DIR)/tb/.patched $(FLOW_DIR)/1_synth.v

$(ECO_PATCH_DIR)/lds_sequencer_eco.v: DESIGN_TOP := lds_sequencer_eco
$(ECO_PATCH_DIR)/lds_sequencer_eco.v: FLOW_DIR := $(ECO_PATCH_DIR)
$(ECO_PATCH_DIR)/lds_sequencer_eco.v: MACROS :=
$(ECO_PATCH_DIR)/lds_sequencer_eco.v: RTL_FILES := $(ECO_PATCH_RTL)
$(ECO_PATCH_DIR)/lds_sequencer_eco.v: FUNC_SDC := $(ECO_PATCH_SDC)
$(ECO_PATCH_DIR)/lds_sequencer_eco.v: export SYNTH_STAGES :=
$(ECO_PATCH_DIR)/lds_sequencer_eco.v: $(STAMPS)/patch.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) > $(ECO_PATCH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/synth.log; exit 1; }
	@grep 'cells, .* registers' $(ECO_PATCH_DIR)/synth.log

$(FLOW_DIR)/eco_patch.tcl: $(ECO_PATCH_DIR)/lds_sequencer_eco.v flow/eco_patch.py
	@mkdir -p $(@D)
	python3 flow/eco_patch.py $< $@

$(FLOW_DIR)/7_route.odb $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/eco_figures.txt &: $(START_DIR)/$(START_STAGE).odb \
		$(START_DIR)/scan_chains.txt $(FLOW_DIR)/eco_patch.tcl $(STAMPS)/eco.sum
	START_DIR=$(START_DIR) START_STAGE=$(START_STAGE) $(call layout,flow/eco.tcl,$(FLOW_DIR)/7_route.log)

# TIMING MODELS AGAINST RELEASE 1.0
# Each committed model of the ECO against release 1.0's, arc by arc at the first point of each table.
.PHONY: eco-model-delta
ECO_MODEL_PAIRS := $(foreach mode,func shift,$(foreach corner,ss tt ff,views/capricorn_lds_$(mode)_$(corner).lib \
                     $(VIEWS_DIR)/capricorn_lds_$(mode)_$(corner).lib))

eco-model-delta: flow/compare_models.py $(ECO_MODEL_PAIRS)
	@mkdir -p $(HANDOFF_WORK)
	python3 flow/compare_models.py $(ECO_MODEL_PAIRS) | tee $(HANDOFF_WORK)/model_delta.txt

# PICTURE
# The final layout with the new cells in red.
.PHONY: picture-eco
picture-eco: doc/layout_eco.png

doc/layout_eco.png: $(START_DIR)/8_final.def $(FLOW_DIR)/8_final.def flow/eco_map.py
	python3 flow/eco_map.py $(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) $(START_DIR)/8_final.def \
	  $(FLOW_DIR)/8_final.def $(FLOW_DIR)/eco_map.png
	convert $(FLOW_DIR)/eco_map.png -resize 800x -colors 64 $@

# INTEGRATION TABLE
# The scan chains of the ECO's final layout, for the integration notes.
.PHONY: eco-tables
eco-tables: doc/integration_eco_chains.rst

doc/integration_eco_chains.rst: $(HANDOFF_STEM).v $(FLOW_DIR)/scan_chains.txt flow/chain_report.py
	@mkdir -p $(HANDOFF_WORK)
	python3 flow/chain_report.py --layout 'final layout of run record "Release 1.2"' \
	  --target 'make LEVEL=capricorn_lds_eco eco-tables' $(HANDOFF_STEM).v \
	  $(FLOW_DIR)/scan_chains.txt $@ > $(HANDOFF_WORK)/chains.log || { cat $(HANDOFF_WORK)/chains.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/chains.log
endif
