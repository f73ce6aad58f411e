source flow/settings/common.tcl
source flow/settings/pdn.tcl

set stage [expr {[info exists ::env(ROUTE_CHECK_STAGE)] ? $::env(ROUTE_CHECK_STAGE) : "7_route"}]
set drc_report $flow_dir/$stage.drc.rpt

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# The first item of a list, for the end of a report line.
proc first {items} {
    expr {[llength $items] ? " (first: [lindex $items 0])" : ""}
}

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
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# BAD INPUTS
# The self-test spoils the loaded layout or its constraints in one way, and the check must then fail.
set sdc_files [dict create func $func_sdc shift $shift_sdc]
if {[info exists ::env(ROUTE_FAULT)]} {
    switch $::env(ROUTE_FAULT) {
        unrouted_net {
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" &&
                    [llength [$net getITerms]] >= 2} break
            }
            odb::dbWire_destroy [$net getWire]
            set victim [$net getName]
        }
        supply_open {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} continue
                set power_pins [lmap pin [$inst getITerms] {
                    if {[[$pin getMTerm] getSigType] eq "POWER" && [$pin getNet] ne "NULL"} { set pin } else continue
                }]
                if {[llength $power_pins]} break
            }
            set iterm [lindex $power_pins 0]
            set victim "[$inst getName]/[[$iterm getMTerm] getName]"
            $iterm disconnect
        }
        sdc_no_match {
            set handle [open $func_sdc]
            set text [read $handle]
            close $handle
            set copy $flow_dir/check_route_fault.sdc
            set handle [open $copy w]
            puts $handle $text
            puts $handle {set_false_path -through [get_pins u_no_such_cell/A]}
            close $handle
            dict set sdc_files func $copy
            set victim $copy
        }
        macro_off_grid {
            set inst [dict get [find_macros field] {0 0}]
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + [[$tech findLayer $pin_layer_hor] getPitch] / 2}]
            set victim [$inst getName]
        }
        router_marker {
            set copy $flow_dir/check_route_fault.drc.rpt
            file copy -force $drc_report $copy
            set handle [open $copy a]
            puts $handle "violation type: Short"
            puts $handle "\tsrcs: net:_000001_ net:_000002_"
            puts $handle "\tbbox = (10.0000, 10.0000) - (10.0180, 10.0200) on Layer M2"
            close $handle
            set drc_report $copy
            set victim $copy
        }
        output_reference {
            set victim "an output budget from the falling clock edge at a reference register"
        }
        default { error "unknown fault $::env(ROUTE_FAULT)" }
    }
    puts "FAULT $::env(ROUTE_FAULT) planted on $victim"
}

# CONSTRAINTS
# Every get_* that finds nothing prints a warning as the file is read, and each such warning is a constraint that
# matches nothing.
set ::clock_tree_built 1
foreach mode {func shift} {
    set file [dict get $sdc_files $mode]
    set messages ""
    if {[catch {tee -variable messages [list read_sdc -mode $mode $file]} error]} {
        check 0 "$mode constraints read from $file: $error"
        continue
    }
    set misses [lmap {-> miss} [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\] (.* not found)\.?$} $messages] { set miss }]
    check [expr {[llength $misses] == 0}] "[llength $misses] object lookups in the $mode constraints match nothing[first $misses]"
}

define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# An output budget that the slack section below cannot count from its reference register.
if {[info exists ::env(ROUTE_FAULT)] && $::env(ROUTE_FAULT) eq "output_reference"} {
    set_mode func
    set_output_delay -clock [lindex [all_clocks] 0] -clock_fall -max 100 -add_delay \
        -reference_pin [lindex [all_registers -clock_pins] 0] [lindex [all_outputs] 0]
}

# UNCONSTRAINED ENDPOINTS
# The timer lists every endpoint without a clocked path. An endpoint that set_max_delay bounds still gets a slack
# (scan enable, scan inputs and reset pins), so it counts as constrained. An input port that drives nothing is
# no endpoint.
set_mode func
tee -quiet -variable listing {check_setup -unconstrained_endpoints -verbose}
set open_endpoints {}
set unread_inputs {}
foreach {-> name} [regexp -all -inline -line {^\s+(\S+)$} $listing] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        lappend unread_inputs $name
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "" && $pin ne "NULL" && [get_property $pin slack_max] ne "INF"} continue
    lappend open_endpoints $name
}
if {[llength $unread_inputs]} {
    puts "INFO  [llength $unread_inputs] input ports drive nothing: [join $unread_inputs]"
}
check [expr {[llength $open_endpoints] == 0}] "[llength $open_endpoints] unconstrained endpoints in the func mode[first $open_endpoints]"

# PLACEMENT
# check_placement writes its faults by kind, with the instances at fault. A fault that involves a macro counts
# against the macros.
set placement_report $flow_dir/check_route_placement.json
file delete $placement_report
set placement_ok [expr {![catch {check_placement -report_file_name $placement_report} placement_error]}]
set macro_faults {}
set cell_faults {}
if {[file exists $placement_report]} {
    set handle [open $placement_report]
    set text [read $handle]
    close $handle
    set kind ""
    foreach {-> name sources} [regexp -all -inline {"([A-Za-z_]+)": \{"description"|"sources": (\[[^\]]*\])} $text] {
        if {$name ne ""} {
            set kind $name
            continue
        }
        set names [lmap {-> inst_name} [regexp -all -inline {"name": "([^"]+)"} $sources] { set inst_name }]
        set macro 0
        foreach inst_name $names {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { set macro 1 }
        }
        lappend [expr {$macro ? "macro_faults" : "cell_faults"}] "$kind [join $names]"
    }
}
if {!$placement_ok && [llength $macro_faults] + [llength $cell_faults] == 0} {
    lappend cell_faults "check_placement: $placement_error"
}
check [expr {[llength $macro_faults] == 0}] "[llength $macro_faults] placement faults at macros[first $macro_faults]"
check [expr {[llength $cell_faults] == 0}] "[llength $cell_faults] standard cell placement faults[first $cell_faults]"

# MACROS
# A macro is on the placement grid when every signal pin lies on a routing track of its layer, across the
# layer's direction.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set outside {}
set off_grid {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$macro getName]
    }
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set pin [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set doubled_centre [expr {[$pin yMin] + [$pin yMax]}]
            set tracks [[$block findTrackGrid $layer] getGridY]
        } else {
            set doubled_centre [expr {[$pin xMin] + [$pin xMax]}]
            set tracks [[$block findTrackGrid $layer] getGridX]
        }
        if {$doubled_centre % 2 || [lsearch -sorted -integer -exact $tracks [expr {$doubled_centre / 2}]] < 0} {
            lappend off_grid "[$macro getName]/[$mterm getName]"
        }
    }
}
check [expr {[llength $outside] == 0}] "[llength $outside] macros reach outside the core[first $outside]"
check [expr {[llength $off_grid] == 0}] "[llength $off_grid] pins of [llength $macros] macros off their routing tracks[first $off_grid]"

set overlaps {}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a xMax] > [$box_b xMin] && [$box_a xMin] < [$box_b xMax] &&
            [$box_a yMax] > [$box_b yMin] && [$box_a yMin] < [$box_b yMax]} {
            lappend overlaps "[$a getName] and [$b getName]"
        }
    }
}
check [expr {[llength $overlaps] == 0}] "[llength $overlaps] macro overlaps[first $overlaps]"

# SUPPLIES
set supply_nets [dict create POWER $power_net GROUND $ground_net]
set open_supplies {}
set open_masters {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supply_nets $type]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq [dict get $supply_nets $type]} continue
        lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        dict incr open_masters [[$inst getMaster] getName]
    }
}
if {[dict size $open_masters]} {
    set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing $open_masters] 0 9]
    puts "INFO  unconnected supply pins by master: [join [lmap {master count} $largest { string cat $master " " $count }] {, }]"
}
check [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] unconnected supply pins[first $open_supplies]"

foreach net [list $power_net $ground_net] {
    set grid_report $flow_dir/check_route_$net.grid.rpt
    file delete $grid_report
    set grid_ok [expr {![catch {check_power_grid -net $net -error_file $grid_report} grid_error]}]
    check [expr {$grid_ok && ![file exists $grid_report]}] \
        "$net grid connected[expr {$grid_ok ? "" : " ($grid_error, faults in $grid_report)"}]"
}

# ROUTING
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
check [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted signal nets of $signal_nets[first $unrouted]"

set wiring_listing ""
if {[catch {tee -variable wiring_listing wiring_fault_count} wiring_faults]} {
    check 0 "wiring faults not counted: $wiring_faults"
} else {
    set first_fault [lindex [split [string trim $wiring_listing] \n] 0]
    check [expr {$wiring_faults == 0}] "$wiring_faults wiring faults[expr {$wiring_faults ? " (first: $first_fault)" : ""}]"
}

# ROUTER MARKERS
if {![file exists $drc_report]} {
    check 0 "router marker report $drc_report missing"
} else {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set kinds {}
    foreach {-> kind} [regexp -all -inline -line {^violation type: (.*)$} $text] {
        dict incr kinds $kind
    }
    set markers [tcl::mathop::+ 0 {*}[dict values $kinds]]
    if {$markers} {
        puts "INFO  router markers by kind: [join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]"
        set worst " (first: [lindex [dict keys $kinds] 0])"
        if {[regexp {violation type: ([^\n]*)\n[^\n]*\n\s*bbox = ([^\n]*)} $text -> kind place]} {
            set worst " (first: $kind at $place)"
        }
    } elseif {[string trim $text] ne ""} {
        set markers 1
        set worst " (not in the router's format: [lindex [split [string trim $text] \n] 0])"
    } else {
        set worst ""
    }
    check [expr {$markers == 0}] "$markers router markers in $drc_report$worst"
}

# SLACK
# Setup and hold on extracted parasitics, both modes at both corners. A row of signoff/pending under the
# level's slack check, or the level's own row check-route-LEVEL, turns a miss into a note.
# Output budgets count from the reference register's arrival on the side of each check, as at sign-off. That
# arrival differs between the corners, and a budget holds one value in a mode, so each corner is timed in a
# pass of its own with the budgets set from its scenes.
source flow/port_reference.tcl
set level_name [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : $design_top}]
set waiver ""
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)} $line -> key]
            && ([string match "$level_name:slack*" $key] || $key eq "check-route-$level_name")} {
            set waiver $key
        }
    }
    close $handle
}

set spef $flow_dir/check_route.spef
if {[catch {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} error]} {
    check 0 "parasitics not extracted ($error), so setup and hold were not timed"
} else {
    foreach {scene mode corner} {slow func slow slow_shift shift slow fast func fast fast_shift shift fast} {
        if {![info exists counted($corner)]} {
            set counted($corner) 1
            foreach {budget_mode budget_scene} [list func $corner shift ${corner}_shift] {
                set_mode $budget_mode
                if {[catch {count_outputs_from_reference $budget_mode $budget_scene $budget_scene} error]} {
                    check 0 "$budget_mode output budgets at the $corner corner not counted from the reference register: $error"
                }
            }
        }
        set scene_object [sta::find_scene $scene]
        foreach {kind min_max} {setup max hold min} {
            set worst [expr {1e12 * [sta::worst_slack_scene $scene_object $min_max]}]
            set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object $min_max]}]
            if {$worst > 1e20} {
                check 0 "$mode $kind at the $corner corner: no timed paths"
                continue
            }
            set text [format "%s %s at the %s corner: WNS %.1f ps, TNS %.1f ps" $mode $kind $corner $worst $total]
            if {$worst < 0} {
                set path [lindex [find_timing_paths -scenes $scene -path_delay $min_max -sort_by_slack -group_path_count 1] 0]
                append text " (worst: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]])"
            }
            if {$worst < 0 && $waiver ne ""} {
                puts "NOTE  $text, listed as pending under $waiver"
            } else {
                check [expr {$worst >= 0}] $text
            }
        }
    }
}
file delete $spef

puts "CHECK_ROUTE [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
