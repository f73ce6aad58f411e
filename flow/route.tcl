source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/pdn.tcl

# CORNERS AND MODES
set fast_libs [string map {_SS_ _FF_} $slow_libs]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $flow_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# No cell becomes SLVT after the tree stage, which left the share under its budget.
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set_opt_config -keep_sizing_vt 1

proc timing_line {stage} {
    format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]
}

# GLOBAL ROUTE
set layer_adjustment  0.25
set congestion_report $flow_dir/7_route.congestion.rpt
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
    puts "ROUTE global route overflows: $message"
    puts "ROUTE congestion markers in $congestion_report"
    save_stage 7_groute_overflow
    exit 1
}

# REPAIR ON GLOBAL ROUTES
set hold_margin 10
estimate_parasitics -global_routing
if {$outputs_from_reference} {
    source flow/port_reference.tcl
    count_outputs_in_modes
}
puts "ROUTE [timing_line {global route}]"
global_route -start_incremental
hold_back_paths route
repair_timing -setup
repair_held_paths route
repair_timing -hold -hold_margin $hold_margin

# A level may repair setup once more after hold, whose resizing can take setup slack on long nets.
if {[info exists setup_after_hold] && $setup_after_hold} {
    hold_back_paths route
    repair_timing -setup
    repair_held_paths route
}
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
if {$outputs_from_reference} {
    count_outputs_in_modes
}
puts "ROUTE [timing_line {global route, repaired}]"

# Detailed routing starts only from a clean global route with timing nearly met.
# Paths held back from repair are left out of the gate too, for setup and for hold, since the level repairs
# them on their own or not at all.
set setup_gate -14.0            ;# 2% of the core period
set hold_gate  0.0
hold_back_paths route
set gate_hold_paths [expr {"route" in $held_stages ? $held_paths : {}}]
foreach mode {shift func} {
    set_mode $mode
    foreach path $gate_hold_paths {
        lassign $path from to
        set_false_path -hold -from [get_ports $from] -to [get_ports $to]
    }
}
set gate_slack [sta::worst_slack -max]
set gate_hold  [sta::worst_slack -min]
foreach mode {shift func} {
    set_mode $mode
    foreach path $gate_hold_paths {
        lassign $path from to
        unset_path_exceptions -hold -from [get_ports $from] -to [get_ports $to]
    }
}
restore_paths route
if {$gate_slack < $setup_gate || $gate_hold < $hold_gate} {
    puts [format "ROUTE timing too far from met after global route (setup %.1f ps, hold %.1f ps without the held paths); detailed routing not started" \
        $gate_slack $gate_hold]
    save_stage 7_groute_timing
    exit 1
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
detailed_route {*}$route_args
extract_for_timing {*}$extract_args
if {$outputs_from_reference} {
    count_outputs_in_modes
}
puts "ROUTE [timing_line {detailed route}]"

# REPAIR ON EXTRACTED WIRES
# A level that sets routed_limits_trigger repairs there also when a slew or load limit is broken on the extracted
# wires, which the repair before detailed routing judged on estimates. At the grade's top two single-load nets
# of 84 um from RVT drivers read 329 and 320 ps at SS against 320 after routing, with timing met.
set routed_hold_margin 5
if {![info exists routed_limits_trigger]} { set routed_limits_trigger 0 }
set routed_limits 0
if {$routed_limits_trigger} {
    set routed_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "ROUTE $routed_limits slew or load limits broken after detailed route"
}
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $routed_hold_trigger || $routed_limits} {
    hold_back_paths route
    routed_timing_repair -hold_margin $routed_hold_margin -extract_args $extract_args -route_args $route_args
    restore_paths route
    puts "ROUTE [timing_line {detailed route, repaired}]"
}

# SUPPLIES
# The scan flops swapped in after the grid and the buffers of every repair join the supply nets here.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set drc_report $flow_dir/7_route.drc.rpt
router_drc_report $drc_report
set violations [detailed_route_num_drvs]
puts "ROUTE $violations router violations, [wiring_fault_count] wiring faults"
save_stage 7_route

# TIMING
set timing_report $flow_dir/7_route.timing.txt
set file [open $timing_report w]
puts $file [timing_line {detailed route}]
puts $file "router violations $violations"
close $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $timing_report
report_design_area
