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
names = ["ahb_hburst", "ahb_hprot"]
reason = "the AHB-Lite subordinate handles every beat alone and grants every protection level"
