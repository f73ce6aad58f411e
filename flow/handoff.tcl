source flow/settings/common.tcl

# ONE CORNER
# Each timing model is written in a session of its own. With several corners loaded, the fast model can take
# the slow clock-to-output, which hides hold misses at the top. The SRAMs have a typical view only, which
# every corner reads.
set corner $::env(HANDOFF_CORNER)
set process [string toupper $corner]
foreach lib [string map [list _SS_ _${process}_] $slow_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $flow_dir/8_final.odb

# CONSTRAINTS
# The functional constraints without set_driving_cell. The model would otherwise count the input driver into
# every arc from the clock ports, which makes hold at the top look better than it is.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so every corner is timed on the same extracted SPEF.
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $::env(HANDOFF_LIB)
