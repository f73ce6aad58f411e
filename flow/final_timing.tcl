source flow/settings/common.tcl

# ONE CORNER, ONE MODE
# Each corner and mode is timed in a session of its own, as at sign-off. With both corners in one session, the
# SRAMs' single view is read twice and the reference registers of the port delays are chosen over both corners.
set corner $::env(TIMING_CORNER)
set mode   $::env(TIMING_MODE)
# The final stage with its own extraction, or the stage that TIMING_STAGE names with the parasitics in TIMING_SPEF.
set stage  [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "8_final"}]
set process [dict get {slow SS fast FF} $corner]
set sdc_file [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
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
read_db $flow_dir/$stage.odb
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS AND CONSTRAINTS
# The kit has one set of extraction rules, so both corners read the same SPEF. It is read before the constraints,
# so that the reference registers of the port delays are found with wires, and again after them, because a load
# set later is not timed until the parasitics are read again.
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : "$flow_dir/$stage.spef"}]
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# OUTPUT BUDGETS
# Counted from the reference register's arrival on the side of each check, as at sign-off.
source flow/port_reference.tcl
count_outputs_from_reference $mode

# REPORT
set report $flow_dir/$stage.timing_${corner}_$mode.txt
set summary [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner $mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
set file [open $report w]
puts $file $summary
close $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} >> $report
puts "TIMING $summary"
