# The functional ECO of release 1.0 (release 1.2): the released part's routed layout, with the patched sequencer
# of eco/rtl.patch taken into it by flow/eco.tcl. The patched RTL and bench are copies under build/eco/.
DESIGN_TOP   := capricorn_lds
ECO_DIR      := build/eco
FLOW_DIR     ?= $(ECO_DIR)/flow
START_DIR    ?= build/flow
MACROS       := fakeram7_64x256 fakeram7_128x64 fakeram_256x64
RTL_FILES    := $(ECO_DIR)/rtl/lds_pkg.sv $(filter-out $(ECO_DIR)/rtl/lds_pkg.sv,$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv))))
FUNC_SDC     := constraints/capricorn_lds_func.sdc
SHIFT_SDC    := constraints/capricorn_lds_shift.sdc
BUMP_FILE    ?= signoff/$(DESIGN_TOP).bumps.toml
HANDOFF_DIR  ?= $(ECO_DIR)/handoff
VERIFY_DIR   ?= $(ECO_DIR)/verify
SIGNOFF_DIR  ?= $(ECO_DIR)/signoff
BENCH_DIR    ?= $(ECO_DIR)/bench
SIGNOFF_CONFIG := signoff/capricorn_lds_eco.toml
VIEWS_DIR    ?= views/capricorn_lds_eco
HANDOFF_NOTES ?= Release 1.2: release 1.0's layout with the sequencer patch of eco/ taken in by the ECO stage.
FLOORPLAN_CHECK_STAGE := 8_final
# The 43 new flops join the chains nearest to them, so the chains may differ by that many more.
FLOORPLAN_CHAIN_SPREAD := 44
# The sixteen runs of the patched bench, at RTL, beside sign-off's.
LEVEL_OWN_CHECKS := eco-bench
