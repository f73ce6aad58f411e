source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/settings/scan.tcl

# The placed layout by default; the ECO checks its final one.
set stage [expr {[info exists ::env(FLOORPLAN_CHECK_STAGE)] ? $::env(FLOORPLAN_CHECK_STAGE) : "5_place"}]
read_libraries
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc um {value} { expr {$value / double($::dbu)} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set scale_x [expr {$core_width / $plan_width}]
set scale_y [expr {$core_height / $plan_height}]

# BAD INPUTS
# The self-test spoils the loaded design in one way, and the check must then fail.
if {[info exists ::env(CHECK_FAULT)]} {
    switch $::env(CHECK_FAULT) {
        macro_rotated {
            set inst [dict get [find_macros field] {0 2}]
            $inst setPlacementStatus PLACED
            $inst setOrient R90
        }
        pin_wrong_edge {
            set bpin [lindex [[$block findBTerm stat_valid] getBPins] 0]
            set box [lindex [$bpin getBoxes] 0]
            set layer [$box getTechLayer]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer [expr {[[$block getDieArea] xMax] - 100}] [expr {$y - 12}] \
                [[$block getDieArea] xMax] [expr {$y + 12}]
        }
        default { error "unknown fault $::env(CHECK_FAULT)" }
    }
    puts "FAULT $::env(CHECK_FAULT) planted"
}

# OUTLINE AND UTILIZATION
# The specification's targets: a 1.4:1 outline and 62% starting utilization, with the outline that the RTL
# freeze fixed.
set die_aspect        1.4
set start_utilization 0.62
set frozen_die        {298.24 213.03}
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
check [expr {abs($aspect - $die_aspect) < 0.005}] [format "die %.2f x %.2f um, %.3f:1 (target %.1f:1)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $die_aspect]
check [expr {abs($die_x1 - $die_x0 - [lindex $frozen_die 0]) < 0.01 && abs($die_y1 - $die_y0 - [lindex $frozen_die 1]) < 0.01}] \
    [format "die as frozen (%.2f x %.2f um)" {*}$frozen_die]

set property [odb::dbDoubleProperty_find $block start_utilization]
check [expr {$property ne "NULL" && $property ne ""}] "starting utilization recorded by the floorplan stage"
if {$property ne "NULL" && $property ne ""} {
    set start [$property getValue]
    check [expr {abs($start - $start_utilization) < 0.005}] \
        [format "starting utilization %.2f%% (target %.0f%%)" [expr {100 * $start}] [expr {100 * $start_utilization}]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO  placed utilization %.2f%% (cells, taps and macros over the core)" \
    [expr {100 * $cell_area / ($core_width * $core_height)}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] == 24}] "[llength $macros] macros (24 planned)"

set regions [dict create kernel $kernel_row power $power_block stats $middle_band field $bank_row]
foreach kind {kernel power stats field} {
    set region [dict get $regions $kind]
    set rx0 [expr {$core_x0 + [dict get $region x0] * $scale_x - 0.5}]
    set rx1 [expr {$core_x0 + [dict get $region x1] * $scale_x + 0.5}]
    set ry0 [expr {$core_y0 + [dict get $region y0] * $scale_y - 6.0}]
    set ry1 [expr {$core_y0 + [dict get $region y1] * $scale_y + 6.0}]
    set found [find_macros $kind]
    foreach {key inst} $found {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set name [$inst getName]
        check [expr {[$inst getOrient] in {MY R0}}] "$name orientation [$inst getOrient] (MY or R0)"
        check [expr {[$inst getPlacementStatus] in {LOCKED FIRM}}] "$name fixed ([$inst getPlacementStatus])"
        check [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "$name inside the core"
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        check [expr {$cx >= $rx0 && $cx <= $rx1 && $cy >= $ry0 && $cy <= $ry1}] \
            [format "%s centre (%.1f, %.1f) in the %s region" $name $cx $cy $kind]
    }

    # Facing pairs: index 0 of a pair on the west in MY, its partner east of it in R0, pins towards each other.
    foreach {key inst} $found {
        lassign $key first second
        if {$second % 2} continue
        set partner [dict get $found "$first [expr {$second + 1}]"]
        lassign [box_um [$inst getBBox]] wx0 wy0 wx1 wy1
        lassign [box_um [$partner getBBox]] ex0 ey0 ex1 ey1
        check [expr {[$inst getOrient] eq "MY" && [$partner getOrient] eq "R0" && $ex0 > $wx1}] \
            [format "%s and %s face each other over a %.2f um channel" [$inst getName] [$partner getName] [expr {$ex0 - $wx1}]]
    }
}

# KEEP-OUTS
# No standard cell may lie within the halo of a macro, and no two macros may overlap.
set near 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $macro_halo_x + 0.01 && $x0 < $mx1 + $macro_halo_x - 0.01 &&
            $y1 > $my0 - $macro_halo_y + 0.01 && $y0 < $my1 + $macro_halo_y - 0.01} {
            incr near
            if {$near <= 5} { puts "INFO  [$inst getName] lies within the halo of [$macro getName]" }
        }
    }
}
check [expr {$near == 0}] "$near cells within the $macro_halo_x x $macro_halo_y um halo of a macro"
set overlaps 0
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
        lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
        if {$ax1 > $bx0 + 0.001 && $ax0 < $bx1 - 0.001 && $ay1 > $by0 + 0.001 && $ay0 < $by1 - 0.001} { incr overlaps }
    }
}
check [expr {$overlaps == 0}] "$overlaps macro overlaps"

# PINS
set die_mid_y [expr {($die_y0 + $die_y1) / 2}]
set die_mid_x [expr {($die_x0 + $die_x1) / 2}]
set north_x0 [expr {$core_x0 + $north_pins_x0 * $scale_x - 1.0}]
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {![llength $boxes]} {
        lappend wrong "$name unplaced"
        continue
    }
    lassign [box_um [lindex $boxes 0]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set edge [expr {$x0 <= $die_x0 + 0.01 ? "west" : $x1 >= $die_x1 - 0.01 ? "east" : $y0 <= $die_y0 + 0.01 ? "south" : $y1 >= $die_y1 - 0.01 ? "north" : "inside"}]
    set ok 1
    switch -glob $name {
        stat_*     { set ok [expr {$edge eq "west" && $y >= $die_mid_y}] }
        pix_in_*   { set ok [expr {$edge eq "west" && $y <= $die_mid_y}] }
        pix_out_*  { set ok [expr {$edge eq "east" && $y <= $die_mid_y}] }
        ahb_*      -
        laser_*    { set ok [expr {$edge eq "north" && $x >= $north_x0}] }
        core_clk   { set ok [expr {$edge eq "south" && abs($x - $die_mid_x) <= 0.05 * ($die_x1 - $die_x0)}] }
        fabric_clk { set ok [expr {$edge eq "south" && $x >= $die_x0 + 0.75 * ($die_x1 - $die_x0)}] }
        default    { set ok [expr {$edge eq "south"}] }
    }
    if {!$ok} { lappend wrong [format "%s on the %s edge at (%.1f, %.1f)" $name $edge $x $y] }
}
foreach line [lrange $wrong 0 9] { puts "INFO  $line" }
check [expr {[llength $wrong] == 0}] "signal ports on their edges, [llength $wrong] misplaced"

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
check [expr {$top_level <= 7}] "signals routed up to $top_signal (M7 at most)"
check [expr {[lindex [split $clock_layers -] 1] eq $top_signal}] "clocks routed up to [lindex [split $clock_layers -] 1]"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
check [expr {$high_pins == 0}] "$high_pins signal pins above $top_signal"
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires }
    }
}
check [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_signal"

# POWER LAYERS
# Straps of one net on one layer, as boxes in microns.
proc straps {net layer} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { lappend boxes [box_um $box] }
        }
    }
    return $boxes
}

# Share of the layer's tracks, across a region, that the straps of both nets block.
proc track_share {layer region} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [um [$tech_layer getPitch]]
    set reach [expr {[um [$tech_layer getSpacing]] + [um [$tech_layer getWidth]] / 2 + 0.040}]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    lassign $region x0 y0 x1 y1
    set low  [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set boxes [concat [straps VDD $layer] [straps VSS $layer]]
    set blocked 0
    set total 0
    for {set track [expr {$low + $pitch / 2}]} {$track < $high} {set track [expr {$track + $pitch}]} {
        incr total
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            set across_low  [expr {$horizontal ? $by0 : $bx0}]
            set across_high [expr {$horizontal ? $by1 : $bx1}]
            if {$track > $across_low - $reach && $track < $across_high + $reach} {
                incr blocked
                break
            }
        }
    }
    expr {double($blocked) / $total}
}

set pass_band [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + [dict get $bank_row y0] * $scale_y}]]
foreach layer {M6 M7} {
    set share [track_share $layer $pass_band]
    check [expr {$share <= 0.15}] [format "%s straps block %.1f%% of the tracks over the pass band (15%% at most)" $layer [expr {100 * $share}]]
}
foreach {key west} [find_macros field] {
    if {[$west getOrient] ne "MY"} continue
    lassign $key group bank
    set east [dict get [find_macros field] "$group [expr {$bank + 1}]"]
    lassign [box_um [$west getBBox]] -> y0 x0 y1
    lassign [box_um [$east getBBox]] x1
    foreach layer {M6 M7} {
        set share [track_share $layer [list $x0 $y0 $x1 $y1]]
        check [expr {$share <= 0.15}] [format "%s straps block %.1f%% of the tracks over channel g%s k%s (15%% at most)" \
            $layer [expr {100 * $share}] $group $bank]
    }
}

foreach layer $power_top_layers minimum {0.32 0.38} {
    foreach net {VDD VSS} {
        set area 0.0
        foreach box [straps $net $layer] {
            lassign $box x0 y0 x1 y1
            set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        }
        set share [expr {$area / ($core_width * $core_height)}]
        check [expr {$share >= $minimum}] [format "%s covers %.1f%% of the core on %s (%.0f%% at least)" \
            $net [expr {100 * $share}] $layer [expr {100 * $minimum}]]
    }
}

# SCAN CHAINS
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL" && $input ne ""} { set next [$input getNet] ; break }
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# The scan input and output pins reached from a net, through buffers and inverters that repair put in.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set in_chain {}
set lengths {}
set chain_ok 1
for {set index 0} {$index <= $fabric_chain} {incr index} {
    set expected [expr {$index == $fabric_chain ? "fabric_clk" : "core_clk"}]
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ends {}
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        set flops [lmap load $loads { if {[lindex $load 0] eq "flop"} { lindex $load 1 } else continue }]
        set ends [lmap load $loads { if {[lindex $load 0] eq "port"} { lindex $load 1 } else continue }]
        if {[llength $flops] != 1} {
            if {[llength $flops] > 1} { set chain_ok 0 }
            break
        }
        set inst [lindex $flops 0]
        if {[dict exists $in_chain [$inst getName]]} { set chain_ok 0 ; break }
        dict set in_chain [$inst getName] $index
        lappend clocks [clock_of $inst]
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    set ok [expr {$length > 0 && "$scan_out_port\[$index\]" in $ends && [lsort -unique $clocks] eq $expected}]
    check $ok "chain $index: $length flops on $expected, from $scan_in_port\[$index\] to $scan_out_port\[$index\]"
    if {$index != $fabric_chain} { lappend lengths $length }

    # The last flop must not take its data from a flop of the other clock.
    if {$last ne ""} {
        set foreign 0
        foreach iterm [[[$last findITerm D] getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set source [$iterm getInst]
            if {[[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL" && [clock_of $source] ne $expected} {
                set foreign 1
            }
        }
        check [expr {!$foreign}] "chain $index does not end on a synchronizer's first stage"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
check [expr {$chain_ok && [dict size $in_chain] == $scan_flops}] "[dict size $in_chain] of $scan_flops scan flops in the chains, each once"
# The ECO's new flops join the chains nearest to them, so its level allows their number on top.
set chain_spread [expr {[info exists ::env(FLOORPLAN_CHAIN_SPREAD)] ? $::env(FLOORPLAN_CHAIN_SPREAD) : 1}]
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check [expr {$spread <= $chain_spread}] "core chains balanced within $chain_spread: [tcl::mathfunc::min {*}$lengths] to\
        [tcl::mathfunc::max {*}$lengths] flops"
}

puts "CHECK_FLOORPLAN [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
