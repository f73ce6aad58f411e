source flow/settings/common.tcl
source flow/settings/place.tcl

# THRESHOLD SWAPS ON THE ROUTED LAYOUT
# The route stage repairs with both corners in one session, where the reference register of each port budget is
# chosen over both corners. The final timing and sign-off time one corner a session, on OpenROAD's extraction, and
# their slow corner's reference can lie a few ps later: at the grade's top an input budget that met by 0.7 ps after
# routing missed by 4.6 ps in the final timing. This stage times the routed layout as the final timing does and,
# where the functional mode's setup slack at the slow corner is under the margin, lets the repair change cells on
# the late paths to another threshold flavor, and nothing else. A cell's flavors share its footprint, pins and
# obstructions, and differ only in the implant layers, so no wire changes. The stage fails if an instance was
# added, removed, moved or changed other than in flavor, or if any mode misses hold at either corner afterwards.
# The flat timing of both levels counts the port budgets from the mean arrival over the registers of both, about
# 13 ps later at the slow corner than over the top's own, so an input path keeps 15 ps here to meet there too.
set margin 15.0                 ;# ps, 2.1% of the core period

# PARASITICS
# OpenROAD's extraction of the routed DEF, as in the final stage; the swaps change no wire, so it serves after
# them too.
set spef $flow_dir/7_route.spef
set ::env(EXTRACT_STAGE) 7_route
exec openroad -no_init -no_splash -threads 1 -exit -log $flow_dir/7_route.extract.log flow/extract.tcl \
    > /dev/null 2>@ stderr

# SLOW CORNER, FUNCTIONAL MODE
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $flow_dir/7_route.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef
source flow/port_reference.tcl
count_outputs_from_reference func

set block [ord::get_db_block]
proc flavorless {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

set slack_before [sta::worst_slack -max]
puts [format "SWAP slow func before: setup wns %.1f ps, tns %.1f ps" $slack_before [sta::total_negative_slack -max]]
if {$slack_before < $margin} {
    set_dont_use $dont_use_cells
    set_opt_config -keep_sizing_vt 0
    repair_timing -setup -sequence vt_swap -setup_margin $margin -skip_last_gasp
}
puts [format "SWAP slow func after: setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# PLANTED FAULT
# make swap-selftest resizes one buffer here, which the guard must refuse.
set swap_list $flow_dir/7_swap.swaps.txt
if {[info exists ::env(SWAP_FAULT)]} {
    set swap_list $flow_dir/7_swap_selftest.swaps.txt
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
            $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
            puts "SWAP planted fault: [$inst getName] resized to BUFx4_ASAP7_75t_R"
            break
        }
    }
}

# GUARD
set swaps {}
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lappend faults "added $name ($master)"
        continue
    }
    lassign [dict get $before $name] old_master location orient
    dict unset before $name
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend faults "moved $name"
    }
    if {$master ne $old_master} {
        if {[flavorless $master] ne [flavorless $old_master]} {
            lappend faults "resized $name ($old_master to $master)"
        } else {
            lappend swaps "$name $old_master $master"
        }
    }
}
foreach name [dict keys $before] {
    lappend faults "removed $name"
}
if {[llength [$block getNets]] != $nets_before} {
    lappend faults "net count changed from $nets_before to [llength [$block getNets]]"
}
set file [open $swap_list w]
puts $file "# Threshold swaps of the stage 7_swap (flow/swap.tcl): instance, old master, new master"
foreach swap $swaps {
    puts $file $swap
}
close $file
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "SWAP not a threshold swap: $fault"
    }
    puts "SWAP FAIL: [llength $faults] changes other than threshold swaps"
    error "SWAP [llength $faults] changes other than threshold swaps"
}
puts "SWAP [llength $swaps] cells changed flavor"
save_stage 7_swap

# TIMING AFTER THE SWAPS
# Each corner and mode in a session of its own, on the same parasitics. Hold must be met everywhere.
set lines {}
set missed {}
foreach {corner mode} {slow func slow shift fast func fast shift} {
    set report $flow_dir/7_swap.timing_${corner}_$mode.txt
    file delete $report
    set ::env(TIMING_CORNER) $corner
    set ::env(TIMING_MODE) $mode
    set ::env(TIMING_STAGE) 7_swap
    set ::env(TIMING_SPEF) $spef
    exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit \
        -log $flow_dir/7_swap.timing_${corner}_$mode.log flow/final_timing.tcl > /dev/null 2>@ stderr
    set file [open $report]
    set line [gets $file]
    close $file
    lappend lines $line
    if {![regexp {hold wns (-?[0-9.]+) ps} $line -> hold]} {
        error "SWAP timing summary not understood: $line"
    }
    if {$hold < 0} {
        lappend missed "$corner $mode"
    }
}
set file [open $flow_dir/7_swap.timing.txt w]
puts $file [join $lines \n]
puts $file "swaps [llength $swaps]"
close $file
foreach line $lines {
    puts "SWAP $line"
}
if {[llength $missed]} {
    error "SWAP hold missed after the swaps: [join $missed {, }]"
}
