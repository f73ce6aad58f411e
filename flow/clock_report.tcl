source flow/settings/common.tcl

set stage  $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)

# TARGETS
set insertion_limit 380.0       ;# core_clk, every register and memory clock pin
set spread_limit    30.0        ;# port registers about their mean, functional mode
set pin_slew_limit  60.0        ;# every clock-tree pin at the typical corner
set fabric_skew_limit 30.0      ;# fabric_clk, between any two of its registers, functional mode

# ONE CORNER, ONE MODE
set process [dict get {slow SS typical TT fast FF} $corner]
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
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set_propagated_clock [all_clocks]

# Memory pins are held to the macros' own Liberty limit at every corner.
set memory_slew_limit {}
foreach macro $macro_masters {
    set text [read [set handle [open $lib_dir/$macro.lib]]]
    close $handle
    regexp {default_max_transition\s*:\s*([\d.]+)} $text -> limit
    dict set memory_slew_limit $macro [expr {1000.0 * $limit}]
}

# BAD INPUTS
# The self-test spoils the loaded tree in one way, and the report must then fail.
if {[info exists ::env(CLOCK_FAULT)]} {
    switch $::env(CLOCK_FAULT) {
        weak_memory_buffer {
            set macro [lindex [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]] 0]
            set driver ""
            foreach iterm [[[[$block findInst $macro] findITerm clk] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            $driver setDoNotTouch 0
            $driver swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
        }
        late_port_register {
            set path [lindex [find_timing_paths -from [get_ports pix_in_valid] -path_delay max] 0]
            set flop [get_full_name [get_property [get_property $path endpoint] instance]]
            insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [sta::find_pin $flop/CLK] \
                -buffer_name clock_fault -net_name clock_fault
        }
        late_fabric_register {
            # The wire to the clock pin of the register behind ahb_hsel gets 100 ps.
            set path [lindex [find_timing_paths -from [get_ports ahb_hsel] -path_delay max] 0]
            set clock_pin [get_pins [get_full_name [get_property [get_property $path endpoint] instance]]/CLK]
            set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
            set_assigned_delay -net -from $driver -to $clock_pin 100
        }
        default { error "unknown fault $::env(CLOCK_FAULT)" }
    }
    puts "FAULT $::env(CLOCK_FAULT) planted"
}

# PARASITICS
if {[design_is_routed]} {
    extract_for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

proc pin_of {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# CLOCK NETWORKS
# From each clock port through buffers, inverters and clock gates to the register and memory clock pins.
set trees {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set nets [list [[$block findBTerm $name] getNet]]
    set tree_pins {}
    set registers {}
    set memories {}
    set blocks {}
    set cells {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                lappend tree_pins $iterm
                if {![$iterm isInputSignal]} continue
                if {[$master isBlock] && [$master getName] in $macro_masters} {
                    lappend memories $iterm
                } elseif {[$master isBlock]} {
                    lappend blocks $iterm
                } elseif {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
                    dict set cells [$inst getName] [regexp {^ICG} [$master getName]]
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } elseif {[$master isSequential]} {
                    lappend registers $iterm
                } else {
                    error "$name reaches [$inst getName] ([$master getName]), which is no clock cell"
                }
            }
        }
        set nets $next
    }
    dict set trees $name [list $tree_pins $registers $memories $blocks $cells]
}

# PORT REGISTERS
# Registers at the far end of a path from or to a port that has a delay on a clock in this mode.
set port_registers {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path startpoint_clock]
    if {$clock eq "" || [get_property $path endpoint_clock] eq "" || [[get_property $path endpoint] is_top_level_port]} continue
    set inst [get_full_name [get_property [get_property $path endpoint] instance]]
    dict set port_registers [get_name $clock] $inst 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [get_property $path startpoint_clock] eq "" || [[get_property $path startpoint] is_top_level_port]} continue
    set inst [get_full_name [get_property [get_property $path startpoint] instance]]
    dict set port_registers [get_name $clock] $inst 1
}

# MEASURE
set failures {}
proc fail {text} {
    lappend ::failures $text
}
set report_name $flow_dir/clock_${stage}_${corner}_$mode
if {[info exists ::env(CLOCK_FAULT)]} { append report_name _$::env(CLOCK_FAULT) }
set report [open $report_name.txt w]
proc line {text} {
    puts $::report $text
    puts "CLOCK $text"
}
line "clock report of $stage at the $corner corner in $mode mode"
line "insertion is the late arrival with derates; port registers count at the midpoint of early and late"
line [format "%-12s %7s %9s %9s %8s %9s %9s %8s %9s %9s" clock sinks min_ps max_ps memories memory_ps port_regs mean_ps spread_ps slew_ps]

set tree_rows {}
foreach clock [dict keys $trees] {
    lassign [dict get $trees $clock] tree_pins registers memories blocks cells
    set period [get_property [get_clocks $clock] period]

    set arrivals {}
    foreach iterm [concat $registers $memories] {
        set pin [pin_of $iterm]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || abs($late) > 1e6} {
            fail "$clock: no clock arrives at [get_full_name $pin]"
            continue
        }
        dict set arrivals [get_full_name $pin] [list $early $late]
    }
    set lates [lmap {pin times} $arrivals { lindex $times 1 }]
    set first [tcl::mathfunc::min {*}$lates]
    set last  [tcl::mathfunc::max {*}$lates]

    set memory_last 0.0
    foreach iterm $memories {
        set name [get_full_name [pin_of $iterm]]
        if {[dict exists $arrivals $name]} { set memory_last [expr {max($memory_last, [lindex [dict get $arrivals $name] 1])}] }
    }

    if {$clock eq "core_clk"} {
        dict for {pin times} $arrivals {
            if {[lindex $times 1] > $insertion_limit} {
                fail [format "%s: insertion %.1f ps at %s, over %.0f ps" $clock [lindex $times 1] $pin $insertion_limit]
            }
        }
    }

    # Port registers are placed by midpoint of early and late arrival, as the port budgets count them.
    set port_times {}
    if {[dict exists $port_registers $clock]} {
        foreach inst [dict keys [dict get $port_registers $clock]] {
            set iterm [[$block findInst $inst] findITerm CLK]
            if {$iterm eq "NULL"} continue
            set name [get_full_name [pin_of $iterm]]
            if {![dict exists $arrivals $name]} continue
            dict set port_times $name [expr {[tcl::mathop::+ {*}[dict get $arrivals $name]] / 2}]
        }
    }
    set mean 0.0
    set spread 0.0
    if {[dict size $port_times]} {
        set mean [expr {[tcl::mathop::+ {*}[dict values $port_times]] / [dict size $port_times]}]
        # Shift-mode ports have budgets of a fifth of the period, so there the sign-off bar of 5% of the period stands.
        set limit [expr {$mode eq "func" ? $spread_limit : 0.05 * $period}]
        dict for {pin time} $port_times {
            set spread [expr {max($spread, abs($time - $mean))}]
            if {abs($time - $mean) > $limit} {
                fail [format "%s: port register %s arrives %.1f ps from the mean, over %.0f ps" $clock $pin [expr {$time - $mean}] $limit]
            }
        }
    }

    set worst_slew 0.0
    foreach iterm $tree_pins {
        set pin [pin_of $iterm]
        set slew [get_property $pin slew_max]
        set worst_slew [expr {max($worst_slew, $slew)}]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [$master getName] in $macro_masters} {
            set limit [dict get $memory_slew_limit [$master getName]]
            if {$corner eq "typical"} { set limit [expr {min($limit, $pin_slew_limit)}] }
        } elseif {$corner eq "typical"} {
            set limit $pin_slew_limit
        } else {
            continue
        }
        if {$slew > $limit} {
            fail [format "%s: slew %.1f ps at %s, over %.0f ps" $clock $slew [get_full_name $pin] $limit]
        }
    }

    line [format "%-12s %7d %9.1f %9.1f %8d %9.1f %9d %8.1f %9.1f %9.1f" $clock [dict size $arrivals] $first $last \
        [llength $memories] $memory_last [dict size $port_times] $mean $spread $worst_slew]

    # The tree's own figures: its cells, the most of them between the port and a sink, the skew over all
    # register and memory pins, and the worst slew at them.
    set levels 0
    set sink_slew 0.0
    foreach iterm [concat $registers $memories] {
        set pin [pin_of $iterm]
        set sink_slew [expr {max($sink_slew, [get_property $pin slew_max])}]
        set depth 0
        set net [$iterm getNet]
        while {$net ne "NULL" && $depth < 64} {
            set from ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set from [$other getInst] }
            }
            if {$from eq "" || ![dict exists $cells [$from getName]]} break
            incr depth
            set input [$from findITerm [expr {[$from findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
            set net [$input getNet]
        }
        set levels [expr {max($levels, $depth)}]
    }
    set gates [llength [lsearch -all [dict values $cells] 1]]
    lappend tree_rows [format "%-12s %8d %6d %7d %8.1f %12.1f" $clock [expr {[dict size $cells] - $gates}] $gates $levels \
        [expr {$last - $first}] $sink_slew]

    if {$clock eq "fabric_clk" && $mode eq "func" && $last - $first > $fabric_skew_limit} {
        fail [format "%s: skew %.1f ps over its registers, over %.0f ps" $clock [expr {$last - $first}] $fabric_skew_limit]
    }

    foreach iterm $blocks {
        set pin [pin_of $iterm]
        lappend tree_rows [format "%-12s block pin %s at %.1f ps, slew %.1f ps" $clock [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
}

# TREES
line ""
line [format "%-12s %8s %6s %7s %8s %12s" clock buffers gates levels skew_ps sink_slew_ps]
foreach row $tree_rows {
    line $row
}

# MEMORIES
# Each memory clock pin against the mean arrival of its own pin registers, with its slew.
line ""
line [format "%-28s %9s %9s %9s %9s" memory late_ps registers_ps offset_ps slew_ps]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set pin [pin_of [$inst findITerm clk]]
    set late [get_property $pin arrival_max_rise]
    set times {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "clk"} continue
        foreach other [$net getITerms] {
            set register [$other getInst]
            if {$register eq $inst || ![[$register getMaster] isSequential]} continue
            set clock_pin [$register findITerm CLK]
            if {$clock_pin ne "NULL"} { lappend times [get_property [pin_of $clock_pin] arrival_max_rise] }
        }
    }
    set mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
    line [format "%-28s %9.1f %9.1f %+9.1f %9.1f" [$inst getName] $late $mean [expr {$late - $mean}] [get_property $pin slew_max]]
}

line ""
foreach text [lrange $failures 0 19] {
    line "MISS $text"
}
if {[llength $failures] > 20} {
    line "MISS and [expr {[llength $failures] - 20}] more"
}
line "CLOCK_REPORT $stage $corner $mode [expr {[llength $failures] ? "FAIL ([llength $failures])" : "PASS"}]"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
