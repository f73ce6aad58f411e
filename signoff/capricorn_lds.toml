include = ["signoff/capricorn_lds.limits.toml", "signoff/capricorn_lds.bumps.toml",
           "signoff/capricorn_lds.power_$workload.toml"]
design = "design.json"

# The power and drop checks take the workload of the pass by default; -D workload=solve measures the solve
# and field build instead (signoff/capricorn_lds.power_solve.toml).
[vars]
workload = "pass"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/8_final.def"
gds = "build/flow/8_final.gds"

# HAND-OFF VIEWS
# The committed abstract and timing models must equal the ones that make handoff builds from the final layout.
[[rebuilt]]
committed = "views/capricorn_lds.lef"
built = "build/handoff/capricorn_lds.lef"

[[rebuilt]]
committed = "views/capricorn_lds_*.lib"
built = "build/handoff/capricorn_lds_*.lib"

# THE EXTENDED BENCH
# The project's runs beyond the released eleven (the testbench notes, "Restart runs" and "Runs of the faults of
# releases 1.1 and 1.2"). They count in coverage and mutants, but not at a release.
[[extra_bench]]
top = "capricorn_lds_ext_tb"
files = ["tb/capricorn_lds_ext_tb.sv"]
plusargs = ["+test=latency_restart", "+test=restart_pending", "+test=restart_skip", "+test=restart_superseded",
            "+test=restart_window", "+test=commit_reset_edge", "+test=state_fabric_reset",
            "+test=skip_incomplete", "+test=cut_in_flight", "+test=cut_chain", "+test=cut_chain_wait",
            "+test=newest_cut", "+test=newest_complete", "+test=newest_twice", "+test=skip_build_start",
            "+test=skip_waiting_sof", "+test=cut_chain_long", "+test=status_fabric_reset",
            "+test=cut_in_flight_history"]
timescale = "1ns/1ps"

# PLANTED FAULTS
# Each run of the extended bench for these faults fails on the RTL that the patch puts back: the released part's,
# or that of commit 76212da, from which both parts were first laid out for the next release.
[[fault]]
name = "commit_lost"
patch = "tests/faults/cfg_crossing_1_2.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=commit_reset_edge"
says = "ext-bench: commit_reset_edge failed at 2 lanes"

[[fault]]
name = "state_after_fabric_reset"
patch = "tests/faults/cfg_crossing_1_2.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=state_fabric_reset"
says = "ext-bench: state_fabric_reset failed at 2 lanes"

[[fault]]
name = "skip_after_incomplete"
patch = "tests/faults/decision_1_2.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=skip_incomplete"
says = "ext-bench: skip_incomplete failed at 2 lanes"

[[fault]]
name = "cut_not_in_flight"
patch = "tests/faults/decision_1_2.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=cut_in_flight"
says = "ext-bench: cut_in_flight failed at 2 lanes"

[[fault]]
name = "second_queued_sof"
patch = "tests/faults/decision_1_2.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=cut_chain"
says = "ext-bench: cut_chain failed at 2 lanes"

[[fault]]
name = "queued_behind_waiting_sof"
patch = "tests/faults/decision_1_2.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=cut_chain_wait"
says = "ext-bench: cut_chain_wait failed at 2 lanes"

[[fault]]
name = "older_field_after_cut"
patch = "tests/faults/decision_1_2.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=newest_cut"
says = "ext-bench: newest_cut failed at 2 lanes"

[[fault]]
name = "older_field_after_complete"
patch = "tests/faults/decision_1_2.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=newest_complete"
says = "ext-bench: newest_complete failed at 2 lanes"

[[fault]]
name = "older_of_two_pending"
patch = "tests/faults/decision_1_2.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=newest_twice"
says = "ext-bench: newest_twice failed at 2 lanes"

[[fault]]
name = "sof_waiting_for_slot"
patch = "tests/faults/decision_76212da.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=skip_waiting_sof"
says = "ext-bench: skip_waiting_sof failed at 2 lanes"

[[fault]]
name = "third_cutting_sof"
patch = "tests/faults/decision_76212da.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=cut_chain_long"
says = "ext-bench: cut_chain_long failed at 2 lanes"

[[fault]]
name = "status_after_fabric_reset"
patch = "tests/faults/status_crossing_76212da.patch"
command = "make ext-bench EXT_LANES=2 EXT_TESTS=status_fabric_reset"
says = "ext-bench: status_fabric_reset failed at 2 lanes"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/capricorn_lds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capricorn_lds_shift.sdc"]

# MEMORIES
# The project's own models: plain overwrite, whole-word writes.
[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite subordinate handles every beat alone, NONSEQ and SEQ alike, and grants every protection level"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "each reset pin enters its domain through the reset synchronizer, which test_mode bypasses only in test"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_request", "u_cfg_cdc.cfg_want", "u_cfg_cdc.cfg_ack", "u_cfg_cdc.status_request",
        "u_cfg_cdc.status_ack", "u_cfg_cdc.core_reset_level", "u_cfg_cdc.fabric_reset_level",
        "u_kernel_cdc.kernel_request", "u_kernel_cdc.kernel_ack", "u_kernel_cdc.granted_level", "u_regs.kernel_open"]
reason = "request, acknowledge and level flags of the configuration, status and kernel handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_hold", "u_cfg_cdc.status_hold_state", "u_cfg_cdc.status_hold_events",
        "u_cfg_cdc.status_hold_events2", "u_kernel_cdc.kernel_hold_data", "u_kernel_cdc.kernel_hold_index",
        "u_kernel_cdc.kernel_accept"]
reason = "held words of the handshakes: they stay still while the request is up, and the other side loads them on its synchronized request or acknowledge"
