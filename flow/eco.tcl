source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/pdn.tcl
source flow/settings/scan.tcl
source flow/scan_reorder.tcl

set start_dir $::env(START_DIR)
set start_stage [expr {[info exists ::env(START_STAGE)] ? $::env(START_STAGE) : "8_final"}]
set eco_hold_margin 10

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
read_db $start_dir/$start_stage.odb
set db    [ord::get_db]
set block [ord::get_db_block]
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
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set_opt_config -keep_sizing_vt 1

proc timing_line {stage} {
    format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]
}

# START
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [lsort [lmap net [$block getNets] { $net getName }]]
set start_fillers [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] FILLER*]]
puts "ECO start: [dict size $start_cells] cells ($start_fillers fillers), [llength $start_nets] nets from $start_dir/$start_stage.odb"

# The fillers come out and the finish stage lays them again. They are named by row and site, so only those
# where new cells now stand change.
remove_fillers
puts "ECO start timing, global routes: [place_route_edits]"

# REGISTERS OF THE RELEASED NETLIST
# Each is found by its RTL name, which synthesis keeps in front of the '$' of the cell's name.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cut [string first "\$" $name]
    if {$cut > 0} {
        dict lappend registers [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "register $name is not found once in the start layout"
    }
    lindex [dict get $::registers $name] 0
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# Bits of cfg_t that the pass reads, in the order of the patch's 40-bit ports: field_norm, height, width.
set set_bits {}
for {set bit 0} {$bit < 16} {incr bit} { lappend set_bits $bit }
for {set bit 62} {$bit < 86} {incr bit} { lappend set_bits $bit }

# PATCH PORTS
# Inputs take the released registers' outputs (QN) and the nets on their data pins; each output becomes the
# new net on a data pin.
set port_nets [dict create]
set inputs_q {
    pass_sof_request_n u_pass.u_pixel_in.pass_sof_request
    pass_active_n      u_sequencer.pass_active
    pass_sof_grant_n   u_sequencer.pass_sof_grant
    field_valid_n      u_sequencer.field_valid
    build_done_n       u_compute.u_field_builder.done
    build_running_n    u_sequencer.build_running
    compute_slot_n     u_sequencer.compute_slot
    pass_done_n        u_pass.u_pixel_in.pass_done
    tap_sof_grant_n    u_sequencer.tap_sof_grant
    next_slot_n        u_sequencer.next_slot
    newest_slot_n      u_sequencer.newest_slot
}
foreach {port name} $inputs_q {
    dict set port_nets $port [pin_net [register $name] QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set port_nets "pass_sof_frame_n\[$bit\]" [pin_net [register "u_pass.u_pixel_in.pass_sof_frame\[$bit\]"] QN]
    dict set port_nets "slot_busy_n\[$bit\]" [pin_net [register "u_sequencer.slot_busy\[$bit\]"] QN]
    dict set port_nets "slot_passed_n\[$bit\]" [pin_net [register "u_sequencer.slot_passed\[$bit\]"] QN]
    dict set port_nets "slot_index0_n\[$bit\]" [pin_net [register "u_sequencer.slot_index\[0\]\[$bit\]"] QN]
    dict set port_nets "slot_index1_n\[$bit\]" [pin_net [register "u_sequencer.slot_index\[1\]\[$bit\]"] QN]
    dict set port_nets "field_index_n\[$bit\]" [pin_net [register "u_sequencer.field_index\[$bit\]"] QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_nets "unity_count_n\[$bit\]" [pin_net [register "u_sequencer.unity_count\[$bit\]"] QN]
}
# The collector's queue: the sof bit (12) and frame index (11:10) of each of its eight entries, its count, its
# read pointer and its state.
for {set entry 0} {$entry < 8} {incr entry} {
    dict set port_nets "queue_sof_n\[$entry\]" [pin_net [register "u_stats.queue\[$entry\]\[12\]"] QN]
    dict set port_nets "queue_frame0_n\[$entry\]" [pin_net [register "u_stats.queue\[$entry\]\[10\]"] QN]
    dict set port_nets "queue_frame1_n\[$entry\]" [pin_net [register "u_stats.queue\[$entry\]\[11\]"] QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set port_nets "queue_count_n\[$bit\]" [pin_net [register "u_stats.queue_count\[$bit\]"] QN]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set port_nets "queue_read_n\[$bit\]" [pin_net [register "u_stats.queue_read\[$bit\]"] QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set port_nets "collect_state_n\[$bit\]" [pin_net [register "u_stats.collect_state\[$bit\]"] QN]
}
foreach cfg_bit $set_bits index [lsearch -all $set_bits *] {
    dict set port_nets "cfg_copy0_n\[$index\]" [pin_net [register "u_sequencer.cfg_copy\[0\]\[$cfg_bit\]"] QN]
    dict set port_nets "cfg_copy1_n\[$index\]" [pin_net [register "u_sequencer.cfg_copy\[1\]\[$cfg_bit\]"] QN]
}
dict set port_nets pass_sof_grant_d [pin_net [register u_sequencer.pass_sof_grant] D]

set retargeted {
    pass_unity    u_sequencer.pass_unity
    build_start   u_sequencer.build_start
    build_running u_sequencer.build_running
    field_valid   u_sequencer.field_valid
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend retargeted "unity_count\[$bit\]" "u_sequencer.unity_count\[$bit\]"
}
foreach cfg_bit $set_bits index [lsearch -all $set_bits *] {
    lappend retargeted "pass_cfg\[$index\]" "u_sequencer.pass_cfg\[$cfg_bit\]"
}
set retargeted_registers {}
foreach {port name} $retargeted {
    regexp {^(\w+)(.*)$} $port -> stem index
    set flop [register $name]
    set d [$flop findITerm D]
    dict set port_nets "${stem}_d$index" [pin_net $flop D]
    set next [odb::dbNet_create $block "eco_${stem}_next$index"]
    $d disconnect
    $d connect $next
    dict set port_nets "${stem}_next$index" $next
    lappend retargeted_registers $flop
}

# The reset reaches the sequencer from the core reset's bypass cell through buffers; the patch takes the buffer
# output nearest to the sequencer's registers.
proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
lassign [centre_of $retargeted_registers] centre_x centre_y
set reset_root [pin_net [$block findInst u_core_reset.u_bypass] Y]
set reset_net $reset_root
set best ""
set queue [list $reset_root]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        lappend queue $out
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set reset_net $out
        }
    }
}
dict set port_nets rst $reset_net
puts "ECO reset taken from [$reset_net getName]"

# PATCH CELLS
# Comb cells and nets are named after the patch netlist with an eco_ prefix. The registers take their RTL
# names and become scan flops of the same drive, as the scan stage made every other flop.
source $flow_dir/eco_patch.tcl
set register_scope {pass_again u_sequencer.gen_decide_released pass_ending u_sequencer.gen_decide_released
                    field_superseded u_sequencer.gen_decide_released field_width u_sequencer field_height u_sequencer
                    field_norm u_sequencer}
set new_cells {}
set new_flops {}
set patch_nets [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> plain flavor]} {
        regexp {^([a-z_]+)} $name -> stem
        set master "[dict get $scan_masters $plain]$flavor"
        set name [string map {[ \\[ ] \\]} "[dict get $register_scope $stem].$name"]
    } else {
        set name "eco_$name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name ($master) could not be made"
    }
    lappend new_cells $inst
    if {[string match SDFH* $master]} {
        lappend new_flops $inst
    }
    foreach {pin net_name} $pins {
        if {$pin eq "CLK"} continue
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } elseif {[dict exists $patch_nets $net_name]} {
            set net [dict get $patch_nets $net_name]
        } else {
            set net [odb::dbNet_create $block "eco_$net_name"]
            dict set patch_nets $net_name $net
        }
        [$inst findITerm $pin] connect $net
    }
}
puts "ECO patch: [llength $new_cells] cells, [llength $new_flops] of them flops, [dict size $patch_nets] nets of its own"

# FIRST PLACES
# Each new cell starts at the mean place of the released cells that it joins, and cells that join only new ones
# at the mean of those, so that the placer puts them into free sites nearby.
set places [dict create]
foreach inst $new_cells {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [dict exists $start_cells [$cell getName]]} {
                lappend others $cell
            }
        }
    }
    if {[llength $others]} {
        dict set places $inst [centre_of [lsort -unique $others]]
    }
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $places $inst]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[dict exists $places [$other getInst]]} {
                    lassign [dict get $places [$other getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set places $inst [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $places $inst]} {
        dict set places $inst [list $centre_x $centre_y]
    }
    $inst setLocation {*}[dict get $places $inst]
    $inst setPlacementStatus PLACED
}

# Start cells keep their places: they are locked while the new cells are legalized into the free sites.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set placed [place_route_edits]
puts "ECO placed and routed globally: $placed"

# CLOCK AND SCAN
# Each new flop joins the clock leaf, scan enable and chain of the nearest chained flop, and is stitched in just
# ahead of it, so the chain stays in one piece.
set chains {}
set chain_of [dict create]
set chain_file [open $start_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
    set words [split $line]
    set index [lindex $words 1]
    set names [lrange $words 4 end]
    lappend chains [list $index [lindex $words 2] $names]
    foreach name $names {
        dict set chain_of $name $index
    }
}
close $chain_file
# Only flops on the free core clock qualify, since the sequencer's registers have no clock gate.
proc gated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || $input eq ""} { return 1 }
        set net [$input getNet]
    }
    return 1
}
set free_leaves [dict create]
set core_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $chain_of [$inst getName]] || [chain_clock [dict get $chain_of [$inst getName]]] ne $clock_port} continue
    set leaf [pin_net $inst CLK]
    if {![dict exists $free_leaves [$leaf getName]]} {
        dict set free_leaves [$leaf getName] [expr {![gated $leaf]}]
    }
    if {[dict get $free_leaves [$leaf getName]]} {
        lappend core_flops $inst
    }
}
puts "ECO [llength $core_flops] chained flops on [llength [lsearch -all [dict values $free_leaves] 1]] leaves of the free core clock"
set stitched [dict create]
foreach flop [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $new_flops] {
    lassign [$flop getLocation] x y
    set nearest ""
    set best ""
    foreach other $core_flops {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $other
        }
    }
    [$flop findITerm CLK] connect [pin_net $nearest CLK]
    [$flop findITerm SE] connect [pin_net $nearest SE]
    set si [$nearest findITerm SI]
    set previous [pin_net $nearest SI]
    $si disconnect
    [$flop findITerm SI] connect $previous
    $si connect [pin_net $flop QN]
    dict lappend stitched [$nearest getName] [$flop getName]
    puts [format "ECO %s on %s, ahead of %s in chain %d (%.1f um away)" [$flop getName] \
        [[pin_net $nearest CLK] getName] [$nearest getName] [dict get $chain_of [$nearest getName]] \
        [expr {$best / 1000.0}]]
}

# The chain list gets each new flop in front of the flop that it was stitched ahead of.
set record [open $flow_dir/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index clock names
    set order {}
    foreach name $names {
        if {[dict exists $stitched $name]} {
            lappend order {*}[dict get $stitched $name]
        }
        lappend order $name
    }
    puts $record "chain $index $clock [llength $order] [join $order]"
}
close $record
set placed [place_route_edits]
puts "ECO clock and scan routed globally: $placed"
puts "ECO [timing_line {placed and routed globally}]"

# REPAIR
# Only new cells and the nets that they join may change: every start cell and every other net is kept.
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend touched [$net getName]
        }
    }
}
set touched [lsort -unique $touched]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst $new_cells { $inst getName }]]
unset_dont_touch [get_nets $touched]
puts "ECO repair open to [llength $new_cells] cells and [llength $touched] nets"
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
set placed [place_route_edits]
puts "ECO repaired and routed globally: $placed"
puts "ECO [timing_line {repaired, global routes}]"

# DETAILED ROUTE
# Only nets without wires are routed: the new ones and those whose pins changed.
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
set routed [place_route_edits -detailed -route_args $route_args -extract_args $extract_args]
global_route -end_incremental
puts "ECO routed in detail: $routed"
puts "ECO [timing_line {detailed route}]"

# REPAIR ON EXTRACTED WIRES
# With the same cells and nets open as before.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    routed_timing_repair -hold_margin 5 -extract_args $extract_args -route_args $route_args
    puts "ECO [timing_line {detailed route, repaired}]"
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# SUPPLIES
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

# FIGURES
# Cells added and nets rerouted against the start; a start cell that moved or went, fillers aside, stops the
# stage.
set added 0
set moved {}
set kept [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    dict set kept $name 1
    lassign [dict get $start_cells $name] master location
    if {[$inst getLocation] ne $location} {
        lappend moved $name
    }
}
set removed {}
dict for {name entry} $start_cells {
    if {![dict exists $kept $name] && ![string match FILLER* [lindex $entry 0]]} {
        lappend removed $name
    }
}
set new_nets 0
foreach net [$block getNets] {
    if {[lsearch -sorted -exact $start_nets [$net getName]] < 0} { incr new_nets }
}
set rerouted [expr {$new_nets + [llength [lsearch -all -inline -not -glob $touched eco_*]]}]
set figures [open $flow_dir/eco_figures.txt w]
puts $figures "cells_added $added"
puts $figures "cells_moved [llength $moved]"
puts $figures "cells_removed [llength $removed]"
puts $figures "nets_new $new_nets"
puts $figures "nets_rerouted $rerouted"
close $figures
puts "ECO figures: $added cells added, [llength $moved] start cells moved, [llength $removed] removed (fillers aside),\
    $new_nets new nets, $rerouted nets routed again"
if {[llength $moved] || [llength $removed]} {
    error "start cells moved or removed: [lrange [concat $moved $removed] 0 19]"
}

set drc_report $flow_dir/7_route.drc.rpt
router_drc_report $drc_report
set violations [detailed_route_num_drvs]
puts "ECO $violations router violations, [wiring_fault_count] wiring faults"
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
