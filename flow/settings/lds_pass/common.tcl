# MACROS
set macro_masters {}

# CONSTRAINTS
set func_sdc     constraints/lds_pass_func.sdc
set shift_sdc    constraints/lds_pass_shift.sdc

# CLOCKS
# The pass has the core clock alone, on its port clk.
set clock_names  {core_clk}
set clock_port   clk

# LIBRARIES, SLOW CORNER
set slow_libs [lsearch -all -inline -not -glob $slow_libs *fakeram*]

# LAYERS
# Signals stay on M1 to M6, since the top crosses the pass on M7 with its clock trunk and the south pins' nets.
set signal_layers    M2-M6
set clock_layers     M4-M6
set power_top_layers {M6}

# OUTPUT BUDGETS IN REPAIR
set outputs_from_reference 1

# PATHS HELD BACK FROM REPAIR
# None: with its output budget counted as sign-off counts it, the same-cycle sof term of pix_in_ready is
# repaired with every other path.
set held_paths  {}
