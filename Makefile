# LEVEL
# The released part by default; LEVEL=lds_pass or LEVEL=capricorn_lds_240 builds a level of the 240 Hz grade,
# whose names, folders and settings stand in flow/levels/.
LEVEL        ?= capricorn_lds
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES    ?= rtl/lds_pkg.sv $(filter-out rtl/lds_pkg.sv,$(sort $(wildcard rtl/*.sv)))
include flow/levels/$(LEVEL).mk
STAMPS       := $(FLOW_DIR)/stamps
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
LEVEL_SETTINGS := $(sort $(wildcard flow/settings/$(LEVEL)/*.tcl))

include tools/make.mk

.PHONY: flow synth floorplan pdn scan place check-floorplan check-floorplan-selftest early picture picture-routed picture-grade ir-map-240 versions FORCE
.DELETE_ON_ERROR:

flow: place check-floorplan

# CONTENT STAMPS
# A stage reruns when the content of its committed inputs changes, not their dates. Each make writes its own
# temporary file, since make signoff runs two makes over the same stamps at once.
# The constraints source the sign-off installation's mean-arrival procedures.
SDC_PROCEDURES   := /opt/signoff/sdc.tcl
COMMON_INPUTS    := flow/settings/common.tcl tools/layout_hooks.tcl $(SDC_PROCEDURES) $(LEVEL_SETTINGS)
SYNTH_INPUTS     := $(RTL_FILES) $(FUNC_SDC) $(SDC_PROCEDURES) tools/synth.tcl
FLOORPLAN_INPUTS := flow/floorplan.tcl $(COMMON_INPUTS) flow/settings/floorplan.tcl $(FUNC_SDC)
PDN_INPUTS       := flow/pdn.tcl flow/bumps.tcl $(COMMON_INPUTS) flow/settings/pdn.tcl
SCAN_INPUTS      := flow/scan_swap.tcl $(COMMON_INPUTS) flow/settings/scan.tcl
PLACE_INPUTS     := flow/place.tcl flow/scan_stitch.tcl flow/channel_report.tcl $(COMMON_INPUTS) \
                    flow/settings/scan.tcl flow/settings/place.tcl $(FUNC_SDC)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$($(call upper,$*)_INPUTS) DEFINES=$(DEFINES) BLACKBOXES=$(BLACKBOXES) $(STAMP_SETTINGS)"; sha256sum $($(call upper,$*)_INPUTS); } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

upper = $(shell echo $(1) | tr a-z A-Z)

# SYNTHESIS
synth: $(FLOW_DIR)/1_synth.vt.txt

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	mv $(FLOW_DIR)/$(DESIGN_TOP).v $@

$(FLOW_DIR)/1_synth.vt.txt: $(FLOW_DIR)/1_synth.v flow/count_vt.py
	python3 flow/count_vt.py $< > $@ || { cat $@; exit 1; }
	@cat $@

# LAYOUT STAGES
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place: $(FLOW_DIR)/5_place.odb

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.vt.txt $(STAMPS)/floorplan.sum
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)

$(FLOW_DIR)/3_pdn.odb $(BUMP_FILE) &: $(FLOW_DIR)/2_floorplan.odb $(STAMPS)/pdn.sum
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_pdn.odb $(STAMPS)/scan.sum
	$(call layout,flow/scan_swap.tcl,$(FLOW_DIR)/4_scan.log)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_scan.odb $(STAMPS)/place.sum
	$(call layout,flow/place.tcl,$(FLOW_DIR)/5_place.log)

# CHECKS
FLOORPLAN_CHECK_STAGE ?= 5_place
FLOORPLAN_CHAIN_SPREAD ?= 1

check-floorplan: $(FLOW_DIR)/$(FLOORPLAN_CHECK_STAGE).odb
	FLOORPLAN_CHECK_STAGE=$(FLOORPLAN_CHECK_STAGE) FLOORPLAN_CHAIN_SPREAD=$(FLOORPLAN_CHAIN_SPREAD) \
	  $(call layout,flow/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)

# The check must fail on a macro turned by 90 degrees and on a port moved to the wrong edge, and must
# say so itself: a crash does not count.
check-floorplan-selftest: $(FLOW_DIR)/$(FLOORPLAN_CHECK_STAGE).odb
	@for fault in macro_rotated pin_wrong_edge; do \
	  log=$(FLOW_DIR)/check_selftest_$$fault.log; \
	  if CHECK_FAULT=$$fault FLOORPLAN_CHECK_STAGE=$(FLOORPLAN_CHECK_STAGE) FLOORPLAN_CHAIN_SPREAD=$(FLOORPLAN_CHAIN_SPREAD) $(call layout,flow/check_floorplan.tcl,$$log) > /dev/null 2>&1; then \
	    echo "check_floorplan passed with the fault $$fault"; exit 1; \
	  elif grep -q "^CHECK_FLOORPLAN FAIL" $$log && grep -q "^FAULT $$fault planted" $$log; then \
	    echo "check_floorplan failed on the fault $$fault, as it must"; grep "^FAIL" $$log; \
	  else echo "check_floorplan did not run to its verdict with the fault $$fault"; exit 1; fi; \
	done

early: $(FLOW_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

$(FLOW_DIR)/5_place.def: $(FLOW_DIR)/5_place.odb

# PICTURE
picture: doc/layout_placed.png

doc/layout_placed.png: $(FLOW_DIR)/5_place.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(FLOW_DIR)/5_place.png) $(call picture,flow/picture.tcl,$(FLOW_DIR)/picture.log)
	convert $(FLOW_DIR)/5_place.png -resize 800x -colors 64 $@

picture-routed: doc/layout_routed.png

doc/layout_routed.png: $(FLOW_DIR)/8_final.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(FLOW_DIR)/8_final.png) $(call picture,flow/picture.tcl,$(FLOW_DIR)/picture_routed.log)
	convert $(FLOW_DIR)/8_final.png -resize 800x -colors 64 $@

# Routed pictures of the 240 Hz grade's two levels, each drawn with its own level's settings.
picture-grade: doc/layout_240_routed.png doc/layout_pass_routed.png

doc/layout_240_routed.png: LEVEL := capricorn_lds_240
doc/layout_240_routed.png: FLOW_DIR := build/capricorn_lds_240/flow
doc/layout_pass_routed.png: LEVEL := lds_pass
doc/layout_pass_routed.png: FLOW_DIR := build/lds_pass/flow

doc/layout_240_routed.png: build/capricorn_lds_240/flow/8_final.def flow/picture.tcl
doc/layout_pass_routed.png: build/lds_pass/flow/8_final.def flow/picture.tcl

doc/layout_240_routed.png doc/layout_pass_routed.png:
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(FLOW_DIR)/8_final.png) $(call picture,flow/picture.tcl,$(FLOW_DIR)/picture_routed.log)
	convert $(FLOW_DIR)/8_final.png -resize 800x -colors 64 $@

versions:
	@$(TOOL_VERSIONS)

# NETLIST AND RESET CHECKS
# The checks read the last layout of the flow, the final one unless LAST_STAGE names another (CI stops at
# detailed routing).
LAST_STAGE   ?= 8_final
VERIFY_DIR   ?= build/verify
LAST_NETLIST := $(VERIFY_DIR)/$(LAST_STAGE).v

$(LAST_NETLIST): $(FLOW_DIR)/$(LAST_STAGE).odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(call layout,flow/write_netlist.tcl,$(VERIFY_DIR)/$(LAST_STAGE).netlist.log) > /dev/null

# The kit models each cell in its RVT variant only. The netlist also holds LVT and SLVT cells of the same
# function, so these take renamed copies made under build/ at run time.
KIT_MODEL_DIR    := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS       := $(addprefix $(KIT_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
KIT_MODEL_COPIES := $(foreach flavor,L SL,$(patsubst $(KIT_MODEL_DIR)/%.v,$(VERIFY_DIR)/cells/%_$(flavor).v,$(KIT_MODELS)))
SRAM_MODELS      := $(addprefix sram/,$(addsuffix .v,$(MACROS)))

$(VERIFY_DIR)/cells/%_L.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(VERIFY_DIR)/cells/%_SL.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

include tools/sim.mk
include tools/equiv.mk
include tests/scan/scan.mk
include tests/reset_x/reset_x.mk
include tests/ext/ext.mk
include tests/mutants/mutants.mk
include tools/equiv_mutants.mk
include flow/backend.mk
include flow/check_route.mk
include flow/handoff.mk
include flow/grade.mk

# TESTBENCH
# The bench's eleven runs, as sign-off runs them, and the long run on one 3840 x 2160 frame, which is not one of
# them.
BENCH_DIR ?= build/bench
BENCH_FULL4K_FILES = $(RTL_FILES) $(SRAM_MODELS) $(VERIFY_DIR)/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v \
                     $(VERIFY_DIR)/cells/asap7sc7p5t_AO_RVT_TT_201020_L.v \
                     tb/capricorn_lds_tb.sv

.PHONY: bench bench-full4k
bench:
	signoff run $(SIGNOFF_CONFIG) --only bench --out $(BENCH_DIR)/signoff

bench-full4k: $(BENCH_FULL4K_FILES)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(abspath $(BENCH_FULL4K_FILES)) > $(BENCH_DIR)/full4k.f
	$(call simulate,$(BENCH_DIR)/full4k.f,capricorn_lds_tb,$(BENCH_DIR)/full4k.log,$(SIM_CELL_OPTIONS) +test=full4k) \
	  || { tail -20 $(BENCH_DIR)/full4k.log; exit 1; }
	@grep -a 'FIGURE\|full4k:' $(BENCH_DIR)/full4k.log
	@test "$$(tail -1 $(BENCH_DIR)/full4k.log)" = "BENCH PASS" || { tail -5 $(BENCH_DIR)/full4k.log; exit 1; }

# THRESHOLD SHARE OF THE FINAL NETLIST
# Counted on the netlist without taps and fillers, as the checks read it.
vt-final: $(VERIFY_DIR)/8_final.vt.txt

$(VERIFY_DIR)/8_final.vt.txt: $(VERIFY_DIR)/8_final.v flow/count_vt.py
	python3 flow/count_vt.py $< > $@ || { cat $@; exit 1; }
	@tail -5 $@

# SIGN-OFF
# Builds the block to GDS from the checkout, runs the project's own checks on the final layout, builds the
# hand-off views (sign-off compares the committed abstract and timing models with them), then the whole
# sign-off with the pass as the power workload, and the power and drop checks again with the solve. Every step
# runs, and the target fails if any failed.
SIGNOFF_DIR  ?= build/signoff
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv from the whole run, which the record check compares later runs with.
SIGNOFF_ARGS ?=
SIGNOFF_OWN  := check-floorplan check-route clock-report vt-final scan-sim reset-x equiv handoff handoff-check \
                $(LEVEL_OWN_CHECKS)
.PHONY: signoff signoff-run signoff-solve vt-final

# The whole run starts as soon as the layout and the views are built, and the own checks and the solve run go
# on beside it; its log is $(SIGNOFF_DIR)/signoff-run.log.
signoff:
	@echo "=== build and hand-off views"; \
	$(MAKE) --no-print-directory handoff || { echo "make signoff: failed: build"; exit 1; }; \
	mkdir -p $(SIGNOFF_DIR); \
	echo "=== signoff-run (beside the rest, log $(SIGNOFF_DIR)/signoff-run.log)"; \
	$(MAKE) --no-print-directory signoff-run > $(SIGNOFF_DIR)/signoff-run.log 2>&1 & run=$$!; \
	failed=; \
	for target in $(SIGNOFF_OWN) signoff-solve; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target LAST_STAGE=8_final ROUTE_CHECK_STAGE=8_final || failed="$$failed $$target"; \
	done; \
	wait $$run || failed="$$failed signoff-run"; \
	echo "=== signoff-run"; \
	grep -v '^ *note: survivor' $(SIGNOFF_DIR)/signoff-run.log | tail -60; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-run: $(FLOW_DIR)/8_final.gds $(FLOW_DIR)/8_final.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(DESIGN_TOP)

# IR MAPS
# Drawn from the per-pin voltages of the whole run (pass) and of the solve run; red is the drop limit.
IR_LIMIT_PCT := 2.4
.PHONY: ir-map
ir-map: doc/ir_map_pass.png doc/ir_map_solve.png

doc/ir_map_pass.png: $(SIGNOFF_DIR)/$(DESIGN_TOP)/ir/VDD.voltage.csv flow/ir_map.py
	python3 flow/ir_map.py $(<D)/VDD.voltage.csv $(<D)/VSS.voltage.csv $@ --limit-pct $(IR_LIMIT_PCT)

doc/ir_map_solve.png: $(SIGNOFF_DIR)/$(DESIGN_TOP)-solve/ir/VDD.voltage.csv flow/ir_map.py
	python3 flow/ir_map.py $(<D)/VDD.voltage.csv $(<D)/VSS.voltage.csv $@ --limit-pct $(IR_LIMIT_PCT)

# The 240 Hz grade's top at the pass workload and at the solve, from the runs of make signoff-240.
GRADE_SIGNOFF_DIR ?= build/signoff
.PHONY: ir-map-240
ir-map-240: doc/ir_map_240_pass.png doc/ir_map_240_solve.png

doc/ir_map_240_pass.png: $(GRADE_SIGNOFF_DIR)/capricorn_lds_240/ir/VDD.voltage.csv flow/ir_map.py
	python3 flow/ir_map.py $(<D)/VDD.voltage.csv $(<D)/VSS.voltage.csv $@ --limit-pct $(IR_LIMIT_PCT)

doc/ir_map_240_solve.png: $(GRADE_SIGNOFF_DIR)/capricorn_lds_240-solve/ir/VDD.voltage.csv flow/ir_map.py
	python3 flow/ir_map.py $(<D)/VDD.voltage.csv $(<D)/VSS.voltage.csv $@ --limit-pct $(IR_LIMIT_PCT)

# The flat drop of both levels at the pass workload and at the solve, from make grade-ir-flat.
.PHONY: ir-map-240-flat
ir-map-240-flat: doc/ir_map_240_flat.png doc/ir_map_240_flat_solve.png

doc/ir_map_240_flat.png: build/grade/ir_flat/pass/VDD.voltage.csv flow/ir_map.py
	python3 flow/ir_map.py $(<D)/VDD.voltage.csv $(<D)/VSS.voltage.csv $@ --limit-pct $(IR_LIMIT_PCT)

doc/ir_map_240_flat_solve.png: build/grade/ir_flat/solve/VDD.voltage.csv flow/ir_map.py
	python3 flow/ir_map.py $(<D)/VDD.voltage.csv $(<D)/VSS.voltage.csv $@ --limit-pct $(IR_LIMIT_PCT)

signoff-solve: $(FLOW_DIR)/8_final.gds $(FLOW_DIR)/8_final.def
	signoff run $(SIGNOFF_CONFIG) -D workload=solve --only power,ir -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_DIR)/$(DESIGN_TOP)-solve

# SIGN-OFF OF THE 240 HZ GRADE
# Builds the pass to its views and the top around them to the merged GDS and the top's hand-off views (sign-off
# compares the committed abstract and timing models of both levels with them), then runs the pass's whole sign-off,
# and the top's beside the own checks over both levels, the top's clock report and the top's solve run. The
# top's check of its levels reads the pass's run, which therefore ends first, and the flat drop and the IR sum
# read both of the top's runs, so they come last. Every step runs, and the target fails if any failed.
GRADE_LEVELS      := lds_pass capricorn_lds_240
.PHONY: signoff-240

signoff-240:
	@echo "=== build: pass to its views, top to the merged GDS"; \
	$(MAKE) --no-print-directory LEVEL=lds_pass handoff || { echo "make signoff-240: failed: pass build"; exit 1; }; \
	$(MAKE) --no-print-directory LEVEL=capricorn_lds_240 finish || { echo "make signoff-240: failed: top build"; exit 1; }; \
	echo "=== hand-off views of the top"; \
	$(MAKE) --no-print-directory LEVEL=capricorn_lds_240 handoff || { echo "make signoff-240: failed: top hand-off views"; exit 1; }; \
	mkdir -p $(GRADE_SIGNOFF_DIR); failed=; \
	echo "=== signoff lds_pass (log $(GRADE_SIGNOFF_DIR)/lds_pass-run.log)"; \
	signoff run signoff/lds_pass.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_DIR)/lds_pass \
	  > $(GRADE_SIGNOFF_DIR)/lds_pass-run.log 2>&1 || failed="$$failed signoff-lds_pass"; \
	echo "=== signoff capricorn_lds_240 (beside the rest, log $(GRADE_SIGNOFF_DIR)/capricorn_lds_240-run.log)"; \
	signoff run signoff/capricorn_lds_240.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_DIR)/capricorn_lds_240 \
	  > $(GRADE_SIGNOFF_DIR)/capricorn_lds_240-run.log 2>&1 & run=$$!; \
	echo "=== grade-checks"; $(MAKE) --no-print-directory grade-checks GRADE_CHECKS="$(filter-out grade-ir grade-ir-flat,$(GRADE_CHECKS))" \
	  || failed="$$failed grade-checks"; \
	echo "=== clock-report capricorn_lds_240"; $(MAKE) --no-print-directory LEVEL=capricorn_lds_240 clock-report \
	  || failed="$$failed clock-report-capricorn_lds_240"; \
	echo "=== handoff-check capricorn_lds_240"; $(MAKE) --no-print-directory LEVEL=capricorn_lds_240 handoff-check \
	  || failed="$$failed handoff-check-capricorn_lds_240"; \
	echo "=== signoff capricorn_lds_240, solve"; \
	signoff run signoff/capricorn_lds_240.toml -D workload=solve --only power,ir -j $(SIGNOFF_JOBS) \
	  --out $(GRADE_SIGNOFF_DIR)/capricorn_lds_240-solve > $(GRADE_SIGNOFF_DIR)/capricorn_lds_240-solve.log 2>&1 \
	  || failed="$$failed signoff-capricorn_lds_240-solve"; \
	wait $$run || failed="$$failed signoff-capricorn_lds_240"; \
	echo "=== grade-ir-flat"; $(MAKE) --no-print-directory grade-ir-flat || failed="$$failed grade-ir-flat"; \
	echo "=== grade-ir"; $(MAKE) --no-print-directory grade-ir || failed="$$failed grade-ir"; \
	for level in $(GRADE_LEVELS) capricorn_lds_240-solve; do \
	  echo "=== $$level"; grep -v '^ *note: survivor' $(GRADE_SIGNOFF_DIR)/$$level*.log | tail -40; done; \
	if [ -n "$$failed" ]; then echo "make signoff-240: failed:$$failed"; exit 1; fi; \
	echo "make signoff-240: every step passed"

# CONTINUOUS INTEGRATION
# The README's test command; tests/ci.sh lists the steps.
.PHONY: ci
ci:
	bash tests/ci.sh
