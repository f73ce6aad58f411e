source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
source flow/scan_reorder.tcl

# CORNERS AND MODES
# Both modes are timed at the slow and the fast corner. Setup is repaired at the slow corner and hold at both.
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
read_db $flow_dir/5_place.odb
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock wires are priced as M5, where the trunk and the upper branches run.
set_wire_rc -clock -layer M5

# The output pin that drives a net, or empty for a port or an undriven net.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Nets from a clock pin up to the port, the pin's own net first.
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $path] < 32} {
        lappend path $net
        set from [driver $net]
        if {$from eq ""} break
        set inst [$from getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet] ; break }
        }
        set net $next
    }
    return $path
}

# Registers that drive a memory's inputs or take its outputs, through buffers that repair put in.
proc memory_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set nets [list $net]
        for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $macro} continue
                    if {[$iterm isInputSignal] != [$other isOutputSignal]} continue
                    set inst [$other getInst]
                    set master [$inst getMaster]
                    if {[$master isSequential]} {
                        dict set found [$inst getName] $inst
                    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                        foreach pin [$inst getITerms] {
                            set onward [expr {[$iterm isInputSignal] ? [$pin isInputSignal] : [$pin isOutputSignal]}]
                            if {$onward && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    dict values $found
}

# MEMORY CLOCK PINS
# Each SRAM clock pin and its clock gate come off the clock before the tree, so that the tree builder neither puts
# the 25 fF pins on a macro tree of their own nor balances them as leaves. They are hung back after the tree.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $macro_masters} continue
    set clock_pin [$inst findITerm clk]
    set gated [$clock_pin getNet]
    set gate_output [driver $gated]
    if {$gate_output eq "" || ![string match ICG* [[[$gate_output getInst] getMaster] getName]]} {
        error "[$inst getName]: the clock pin is not driven by a clock gate"
    }
    if {[llength [$gated getITerms]] != 2 || [llength [$gated getBTerms]]} {
        error "[$inst getName]: its clock gate drives more than the memory"
    }
    set gate [$gate_output getInst]
    $clock_pin disconnect
    [$gate findITerm CLK] disconnect
    lappend memories [list $inst $gate $gated [memory_registers $inst]]
}
puts "CTS [llength $memories] memory clock pins and their gates taken off the clock"

# HARDENED BLOCKS
# A level with hardened blocks takes their clock pins off before the tree too, and hangs each on it after the
# memories, early by the block's own insertion.
if {[info exists block_clocks]} {
    source flow/cts_blocks.tcl
    take_block_clocks
}

# TRUNK
# core_clk enters at the middle of the south edge. A root buffer at the pin drives a trunk straight north over the
# bank row, where M5 to M7 are free, to a branch buffer at the die centre, from which the tree is built.
if {$clock_trunk} {
    set die [$block getDieArea]
    set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    set trunk_buffer BUFx16f_ASAP7_75t_SL
    set clock_net [[$block findBTerm core_clk] getNet]
    set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 4 * $row_height}]
    set root [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$clock_net getName]] -location [list $die_mid_x $root_y] \
        -buffer_name core_clk_root -net_name core_clk_trunk]
    set root [$block findInst [get_full_name $root]]
    set branch [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [[[$root findITerm Y] getNet] getName]] \
        -location [list $die_mid_x $die_mid_y] -buffer_name core_clk_branch -net_name core_clk_tree]
    set branch [$block findInst [get_full_name $branch]]
    detailed_placement
    set_dont_touch [list [$root getName] [$branch getName] [$clock_net getName] [[[$root findITerm Y] getNet] getName]]
    foreach inst [list $root $branch] {
        lassign [$inst getLocation] x y
        puts [format "CTS %s at (%.1f, %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# FABRIC TRUNK
# A level that names fabric_trunk gives that clock a trunk of its own. A root buffer at the pin drives repeaters
# north along the pin's column and then west to a branch buffer at the median of the clock's registers, from
# which the tree is built. Registers farther than fabric_reach from the branch and nearer the root are fed from
# a second buffer beside the root, so that their clock does not run north and back. The released part has no
# such setting and keeps the builder's own tree, so that its netlists stay as released.
if {[info exists fabric_trunk]} {
    set fabric_net [[$block findBTerm $fabric_trunk] getNet]
    set fabric_sinks [lmap iterm [$fabric_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set xs [lsort -real [lmap iterm $fabric_sinks { lindex [$iterm getAvgXY] 1 }]]
    set ys [lsort -real [lmap iterm $fabric_sinks { lindex [$iterm getAvgXY] 2 }]]
    set branch_x [expr {[lindex $xs [expr {[llength $xs] / 2}]] / double($dbu)}]
    set branch_y [expr {[lindex $ys [expr {[llength $ys] / 2}]] / double($dbu)}]

    set pin_box [[lindex [[$block findBTerm $fabric_trunk] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set fabric_root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 4 * $row_height}]

    # Only a register nearer the root than the branch hangs off the root. One beyond the reach on the far side
    # of the branch stays on the branch's tree, which the builder balances.
    set near_pins {}
    set far_pins {}
    foreach iterm $fabric_sinks {
        lassign [$iterm getAvgXY] ok x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set to_branch [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
        set to_root [expr {abs($x - $pin_x) + abs($y - $fabric_root_y)}]
        if {$to_branch > $fabric_reach && $to_root < $to_branch} {
            lappend far_pins $pin
        } else {
            lappend near_pins $pin
        }
    }
    set fabric_root [insert_buffer -buffer_cell $fabric_buffer -net [get_nets [$fabric_net getName]] \
        -location [list $pin_x $fabric_root_y] -buffer_name ${fabric_trunk}_root -net_name ${fabric_trunk}_trunk]
    set fabric_root [$block findInst [get_full_name $fabric_root]]
    set fabric_cells [list $fabric_root]
    set fabric_nets [list [$fabric_net getName] [[[$fabric_root findITerm Y] getNet] getName]]

    if {[llength $far_pins]} {
        set fabric_far [insert_buffer -buffer_cell $fabric_far_buffer -load_pins $far_pins \
            -location [list $pin_x $fabric_root_y] -buffer_name ${fabric_trunk}_south -net_name ${fabric_trunk}_south]
        lappend fabric_cells [$block findInst [get_full_name $fabric_far]]
    }

    # Repeaters stand at equal steps along the path, none farther than fabric_segment from the one before.
    set rise [expr {$branch_y - $fabric_root_y}]
    set length [expr {abs($rise) + abs($pin_x - $branch_x)}]
    set steps [expr {int(ceil($length / $fabric_segment))}]
    set loads $near_pins
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= abs($rise)} {
            set location [list $pin_x [expr {$fabric_root_y + ($rise < 0 ? -$along : $along)}]]
        } else {
            set across [expr {$along - abs($rise)}]
            set location [list [expr {$branch_x < $pin_x ? $pin_x - $across : $pin_x + $across}] $branch_y]
        }
        set name [expr {$step == $steps ? "${fabric_trunk}_branch" : "${fabric_trunk}_repeater_$step"}]
        set buffer [insert_buffer -buffer_cell $fabric_buffer -load_pins $loads -location $location \
            -buffer_name $name -net_name ${name}_out]
        set buffer [$block findInst [get_full_name $buffer]]
        lappend fabric_cells $buffer
        set out [[$buffer findITerm Y] getNet]
        if {$step < $steps} { lappend fabric_nets [$out getName] }
        set loads [lmap iterm [$out getITerms] {
            if {[$iterm isInputSignal]} { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } else continue
        }]
    }
    detailed_placement

    # Every cell and net of the trunk is held, but the branch's and the far buffer's outputs, on which the tree
    # is built.
    set_dont_touch [concat [lmap inst $fabric_cells { $inst getName }] $fabric_nets]
    puts [format "CTS %s: %d registers within %.0f um of the branch at (%.1f, %.1f), %d farther, trunk %.1f um in %d steps" \
        $fabric_trunk [llength $near_pins] $fabric_reach $branch_x $branch_y [llength $far_pins] $length $steps]
    foreach inst $fabric_cells {
        lassign [$inst getLocation] x y
        puts [format "CTS %s at (%.1f, %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# TREE
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer  BUFx16f_ASAP7_75t_SL
set tree_skew    20            ;# ps, the builder's reserve for routing included
set tree_slew    45            ;# ps at the register pins, slow corner, for 60 ps at every tree pin at typical after routing
set tree_reach   70            ;# um between tree cells at most, which keeps the edges on the long inner nets sharp
clock_tree_bounded $tree_skew $tree_slew -buf_list $tree_buffers -root_buf $root_buffer \
    -distance_between_buffers $tree_reach
report_cts

# Copies of tree buffers that the splits below hang on their sources' input nets, by input net.
set feed_copies {}

# LEAVES ACROSS A BLOCK
# The builder clusters registers by distance alone and does not see a hardened block between them. A level that
# sets tree_split_blocks looks at every net of the tree whose loads lie both south and north of one of the
# blocks named in block_clocks, within its width: the loads on the far side of the block from the driver are
# driven from a copy of the driver on the same input net, placed beside the driver, so that the net over the
# block carries those loads alone and the driver's own net no longer reaches over it. At the grade's top a
# leaf net joined three registers of the strip south of the pass with 23 above it and read 62.8 ps at TT at
# its far pins against the 60 ps of every clock pin. A first version placed the copy among the far loads: its
# input net then ran over the pass instead, was split again and read 64.1 ps. This runs before the long inner
# nets are split, so that an input net that the copies load is judged with them.
if {[info exists tree_split_blocks] && $tree_split_blocks && [info exists block_clocks]} {
    set across_count 0
    foreach name [dict keys $block_clocks] {
        set box [[$block findInst $name] getBBox]
        set across {}
        foreach clock_net [$block getNets] {
            if {[$clock_net getSigType] ne "CLOCK" && ![string match clknet_* [$clock_net getName]]} continue
            if {[$clock_net isDoNotTouch]} continue
            set from [driver $clock_net]
            if {$from eq ""} continue
            set source [$from getInst]
            if {![string match BUF* [[$source getMaster] getName]] || [$source isDoNotTouch]} continue
            lassign [$from getAvgXY] ok driver_x driver_y
            set south {}
            set north {}
            foreach iterm [$clock_net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] ok x y
                if {$x < [$box xMin] || $x > [$box xMax]} continue
                if {$y < [$box yMin]} { lappend south $iterm } elseif {$y > [$box yMax]} { lappend north $iterm }
            }
            if {![llength $south] || ![llength $north]} continue
            set far [expr {$driver_y > ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
            lappend across [list $clock_net $source $far [set $far]]
        }
        foreach entry $across {
            lassign $entry clock_net source side group
            lassign [$source getLocation] copy_x copy_y
            set copy [odb::dbInst_create $block [$source getMaster] "[$source getName]_$side"]
            set copy_net [odb::dbNet_create $block "[$clock_net getName]_$side"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$source findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $copy_x $copy_y
            $copy setPlacementStatus PLACED
            dict lappend feed_copies [[[$source findITerm A] getNet] getName] [list $copy $source]
            incr across_count
            puts [format "CTS %s: %d loads of %s %s of %s, from a copy of its driver beside it at (%.1f, %.1f)" \
                [$copy getName] [llength $group] [$clock_net getName] $side $name \
                [expr {$copy_x / double($dbu)}] [expr {$copy_y / double($dbu)}]]
        }
    }
    if {$across_count} { detailed_placement }
    puts "CTS $across_count nets of the tree across a block split"
}

# LONG INNER NETS
# A level that sets tree_split_reach splits every inner net of the tree (one whose loads are all buffers,
# driven by a buffer that a buffer drives) where a load's slew at the slow corner exceeds tree_split_slew or
# that drives more than tree_split_fanout buffers. A copy of the driver on the same input net, halfway to the
# loads of one side beyond tree_split_reach, drives them, so they keep their depth. At the grade's top the
# builder left a net of 13 leaf buffers across 95 um, whose far leaves read 68 ps at TT against the 60 ps of
# every tree pin while the placement estimate gave them less than 55 ps.
if {[info exists tree_split_reach]} {
    estimate_parasitics -placement
    set split_nets {}
    foreach clock_net [$block getNets] {
        if {[$clock_net getSigType] ne "CLOCK" && ![string match clknet_* [$clock_net getName]]} continue
        if {[$clock_net isDoNotTouch]} continue
        set from [driver $clock_net]
        if {$from eq ""} continue
        set source [$from getInst]
        if {![string match BUF* [[$source getMaster] getName]] || [$source isDoNotTouch]} continue
        set loads [lmap iterm [$clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {![llength $loads]} continue
        if {[llength [lsearch -all -inline -not -glob [lmap iterm $loads { [[$iterm getInst] getMaster] getName }] BUF*]]} continue
        set feed [driver [[$source findITerm A] getNet]]
        if {$feed eq "" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} continue
        set slew 0.0
        foreach iterm $loads {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {$slew <= $tree_split_slew && [llength $loads] <= $tree_split_fanout} continue
        puts [format "CTS %s: slew %.1f ps at its %d loads (limits %.1f ps, %d loads)" [$clock_net getName] $slew \
            [llength $loads] $tree_split_slew $tree_split_fanout]
        lappend split_nets [list $clock_net $from $source $loads]
    }

    set split_count 0
    foreach entry $split_nets {
        lassign $entry clock_net from source loads
        lassign [$from getAvgXY] ok driver_x driver_y
        set sides {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            set dx [expr {$x - $driver_x}]
            set dy [expr {$y - $driver_y}]
            if {(abs($dx) + abs($dy)) / double($dbu) <= $tree_split_reach} continue
            if {abs($dx) >= abs($dy)} {
                set side [expr {$dx < 0 ? "west" : "east"}]
            } else {
                set side [expr {$dy < 0 ? "south" : "north"}]
            }
            dict lappend sides $side $iterm
        }
        dict for {side group} $sides {
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $group {
                lassign [$iterm getAvgXY] ok x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set copy_x [expr {int(($driver_x + $sum_x / [llength $group]) / 2)}]
            set copy_y [expr {int(($driver_y + $sum_y / [llength $group]) / 2)}]
            set copy [odb::dbInst_create $block [$source getMaster] "[$source getName]_$side"]
            set copy_net [odb::dbNet_create $block "[$clock_net getName]_$side"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$source findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $copy_x $copy_y
            $copy setPlacementStatus PLACED
            dict lappend feed_copies [[[$source findITerm A] getNet] getName] [list $copy $source]
            incr split_count
            puts [format "CTS %s: %d far loads of %s on its %s side, from a copy of its driver at (%.1f, %.1f)" \
                [$copy getName] [llength $group] [$clock_net getName] $side [expr {$copy_x / double($dbu)}] \
                [expr {$copy_y / double($dbu)}]]
        }
    }
    if {$split_count} { detailed_placement }
    puts "CTS $split_count long inner nets of the tree split"
}

# FEEDS OF THE COPIES
# Every copy is one more load on its source's input net, and a copy halfway to its loads also draws that net
# out, so the copies of several buffers below one large clock gate can slow the gate's root net well past the
# split's own limit. Where a feed's loads exceed tree_split_slew, its copies are moved beside their sources, each resized to the smallest
# tree buffer, up to its source's, that keeps its own loads within tree_split_slew. The arrangement with the
# lower worst slew over the feed and the copies' nets is kept.
proc worst_load_slew {nets} {
    set slew 0.0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return $slew
}

proc place_copies {copies} {
    foreach entry $copies {
        lassign $entry copy master location
        $copy swapMaster [[ord::get_db] findMaster $master]
        $copy setLocation {*}$location
        $copy setPlacementStatus PLACED
    }
    detailed_placement
    estimate_parasitics -placement
}

if {[llength $feed_copies] && [info exists tree_split_slew]} {
    estimate_parasitics -placement
    dict for {feed_name pairs} $feed_copies {
        set feed [$block findNet $feed_name]
        set pairs [lmap pair $pairs { if {[[[[lindex $pair 0] findITerm A] getNet] getName] eq $feed_name} { set pair } else continue }]
        set feed_slew [worst_load_slew [list $feed]]
        if {$feed_slew <= $tree_split_slew} continue
        set nets [concat [list $feed] [lmap pair $pairs { [[lindex $pair 0] findITerm Y] getNet }]]
        set placed [lmap pair $pairs { set copy [lindex $pair 0] ; list $copy [[$copy getMaster] getName] [$copy getLocation] }]
        set placed_slew [worst_load_slew $nets]

        place_copies [lmap pair $pairs { lassign $pair copy source ; list $copy [[$copy getMaster] getName] [$source getLocation] }]
        foreach pair $pairs {
            lassign $pair copy source
            set sizes [lrange $tree_buffers 0 [lsearch $tree_buffers [[$source getMaster] getName]]]
            if {![llength $sizes]} { set sizes [list [[$source getMaster] getName]] }
            foreach master $sizes {
                $copy swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                if {[worst_load_slew [list [[$copy findITerm Y] getNet]]] <= $tree_split_slew} break
            }
        }
        detailed_placement
        estimate_parasitics -placement
        set beside_feed [worst_load_slew [list $feed]]
        set beside_slew [worst_load_slew $nets]
        set kept beside
        if {$beside_slew > $placed_slew} {
            place_copies $placed
            set kept "as placed"
        }
        puts [format "CTS %s: %d copies, feed %.1f ps (%.1f ps with the copies' nets), beside their sources %.1f ps (%.1f ps), %s kept" \
            $feed_name [llength $pairs] $feed_slew $placed_slew $beside_feed $beside_slew $kept]
        foreach pair $pairs {
            set copy [lindex $pair 0]
            lassign [$copy getLocation] x y
            puts [format "CTS   %s %s at (%.1f, %.1f)" [$copy getName] [[$copy getMaster] getName] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}

# FABRIC BALANCE
# The far registers' clock takes the short way along the south edge and comes early. Buffers go in behind the
# far buffer, beside it, as many as bring those registers' mean arrival nearest that of the registers at the
# branch at the slow corner.
if {[info exists fabric_trunk] && [info exists fabric_far]} {
    proc mean_arrival {pins} {
        estimate_parasitics -placement
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
        expr {$sum / [llength $pins]}
    }
    set target [mean_arrival $near_pins]
    set fabric_far [$block findInst [get_full_name $fabric_far]]
    lassign [$fabric_far getLocation] far_x far_y
    set arrival [mean_arrival $far_pins]
    set first $arrival
    set chain {}
    while {$arrival < $target && [llength $chain] < $fabric_chain_limit} {
        set previous $arrival
        set loads [lmap iterm [[[$fabric_far findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } else continue
        }]
        set buffer [insert_buffer -buffer_cell $fabric_chain_buffer -load_pins $loads \
            -location [list [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}]] \
            -buffer_name ${fabric_trunk}_south_delay -net_name ${fabric_trunk}_south_delay]
        lappend chain [get_full_name $buffer]
        set arrival [mean_arrival $far_pins]
    }

    # The last buffer goes again where the registers were nearer the target without it.
    if {[llength $chain] && $target - $previous < $arrival - $target} {
        set buffer [$block findInst [lindex $chain end]]
        set feed [[$buffer findITerm A] getNet]
        set net [[$buffer findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $feed
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set chain [lrange $chain 0 end-1]
        set arrival [mean_arrival $far_pins]
    }
    if {[llength $chain]} {
        set_dont_touch $chain
        detailed_placement
    }
    puts [format "CTS %s: %d far registers at %.1f ps behind %d delay buffers (%.1f ps without), those at the branch at %.1f ps" \
        $fabric_trunk [llength $far_pins] $arrival [llength $chain] $first $target]
}

# SCAN CHAINS ON THE TREE
# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on
# different leaves and their shift paths see the skew between them. They are stitched again so that each
# leaf's or clock gate's flops follow one another.
restitch_by_clock $flow_dir/scan_chains.txt

# MEMORY CLOCK BUFFERS
# Each memory gets its own BUFx12f at its clock pin, after its gate, and the gate stands beside it.
set memory_buffer BUFx12f_ASAP7_75t_L
set memory_buffers {}
foreach memory $memories {
    lassign $memory macro gate gated registers
    [$macro findITerm clk] connect $gated
    lassign [[$macro findITerm clk] getAvgXY] ok x y
    set buffer [insert_buffer -buffer_cell $memory_buffer -load_pins [sta::find_pin "[$macro getName]/clk"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "[$macro getName]_clock_buffer" -net_name "[$macro getName]_clock"]
    lappend memory_buffers [get_full_name $buffer]
    $gate setLocation $x $y
}

# MEMORY CLOCK TAPS
# Each gate is fed from the tree net that brings its memory pin nearest to the mean arrival of the memory's pin
# registers at the slow corner, which hangs the memory at the depth of their leaves. Candidates are the nets on
# those registers' clock paths and the inner tree nets driven from near the memory, each taken directly or through
# one small tap buffer beside the gate, which falls between two levels of the tree. A tap that leaves a slow edge
# at the gate is passed over. A memory clocked late costs hold padding on all its inputs and one clocked early
# only setup slack on them, so lateness counts double.
set tap_reach  70.0             ;# um from the memory clock pin to a candidate's driver
if {![info exists tap_slew]} { set tap_slew 55.0 }   ;# ps at the gate's clock pin, unless the level sets it
if {![info exists tap_slew_shared]} { set tap_slew_shared 0 }
set tap_master BUFx4_ASAP7_75t_SL

proc pin_of {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set inner_nets {}
set nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            if {$net ni $inner_nets} { lappend inner_nets $net }
            lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set nets $next
}

# Hangs a memory's gate on the candidate that brings its clock pin nearest to the target arrival.
proc hang_memory {macro gate taps target} {
    global block tap_master tap_slew tap_slew_shared
    lassign [[$macro findITerm clk] getAvgXY] ok pin_x pin_y
    set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] "[$macro getName]_clock_tap_buffer"]
    set tap_net [odb::dbNet_create $block "[$macro getName]_clock_tap"]
    $tap_buffer setLocation $pin_x $pin_y
    $tap_buffer setPlacementStatus PLACED
    [$tap_buffer findITerm Y] connect $tap_net

    set best ""
    dict for {name net} $taps {
        foreach buffered {0 1} {
            if {$buffered} {
                [$tap_buffer findITerm A] connect $net
                [$gate findITerm CLK] connect $tap_net
            } else {
                [$gate findITerm CLK] connect $net
            }
            estimate_parasitics -placement
            set offset [expr {[get_property [pin_of [$macro findITerm clk]] arrival_max_rise] - $target}]
            set slew [get_property [pin_of [$gate findITerm CLK]] slew_max]
            if {$buffered} { set slew [expr {max($slew, [get_property [pin_of [$tap_buffer findITerm A]] slew_max])}] }
            if {$tap_slew_shared} {
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} { set slew [expr {max($slew, [get_property [pin_of $other] slew_max])}] }
                }
            }
            set cost [expr {($offset > 0 ? 2 * $offset : -$offset) + $buffered + ($slew > $tap_slew ? 1000 : 0)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $buffered $offset $slew] }
            [$gate findITerm CLK] disconnect
            [$tap_buffer findITerm A] disconnect
        }
    }
    lassign $best cost net buffered offset slew
    if {$buffered} {
        [$tap_buffer findITerm A] connect $net
        [$gate findITerm CLK] connect $tap_net
    } else {
        [$gate findITerm CLK] connect $net
        odb::dbInst_destroy $tap_buffer
        odb::dbNet_destroy $tap_net
    }
    return [format "on %s%s of %d taps: %+.1f ps from its target (%.1f ps), slew %.1f ps" \
        [$net getName] [expr {$buffered ? " through a tap buffer" : ""}] [dict size $taps] $offset $target $slew]
}

proc unhang_memory {macro gate} {
    global block
    [$gate findITerm CLK] disconnect
    set tap_buffer [$block findInst "[$macro getName]_clock_tap_buffer"]
    if {$tap_buffer ne "NULL"} {
        set tap_net [[$tap_buffer findITerm Y] getNet]
        odb::dbInst_destroy $tap_buffer
        odb::dbNet_destroy $tap_net
    }
}

estimate_parasitics -placement
set plans {}
foreach memory $memories {
    lassign $memory macro gate gated registers
    if {![llength $registers]} { error "[$macro getName]: no pin registers found" }
    lassign [[$macro findITerm clk] getAvgXY] ok pin_x pin_y
    set taps {}
    set target 0.0
    foreach register $registers {
        set path [clock_path [$register findITerm CLK]]
        foreach net [lrange $path 1 4] { dict set taps [$net getName] $net }
        set target [expr {$target + [get_property [pin_of [$register findITerm CLK]] arrival_max_rise]}]
    }
    set target [expr {$target / [llength $registers]}]
    foreach net $inner_nets {
        if {[driver $net] eq ""} continue
        lassign [[driver $net] getAvgXY] ok x y
        if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) <= $tap_reach} { dict set taps [$net getName] $net }
    }
    lappend plans [list $taps $target]
    puts "CTS [$macro getName] [hang_memory $macro $gate $taps $target] for its [llength $registers] pin registers"
}

# MEMORY CLOCK ADVANCE
# A memory hung at its registers' mean arrival meets its 50 ps input hold with buffers alone, and each of those
# costs the input path as much setup slack as an earlier clock would. A memory whose inputs and gate enable
# have setup slack at the slow corner is therefore hung earlier, by its worst input hold shortfall at most and
# by no more than that slack less a margin kept for repair and routing.
set advance_margin 30.0         ;# ps of setup slack left on the memory's inputs
set advance_step   5.0          ;# ps, smaller advances are not worth a new tap
set hold_margin    10.0         ;# ps, also the margin of hold repair
estimate_parasitics -placement
foreach memory $memories plan $plans {
    lassign $memory macro gate gated registers
    lassign $plan taps target
    set setup [get_property [pin_of [$gate findITerm ENA]] slack_max]
    set hold 1e9
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set setup [expr {min($setup, [get_property [pin_of $iterm] slack_max])}]
        set hold [expr {min($hold, [get_property [pin_of $iterm] slack_min])}]
    }
    set advance [expr {min($setup - $advance_margin, $hold_margin - $hold)}]
    puts [format "CTS %s inputs: setup slack %.1f ps, hold slack %.1f ps, advance %.1f ps" \
        [$macro getName] $setup $hold [expr {max($advance, 0.0)}]]
    if {$advance < $advance_step} continue
    unhang_memory $macro $gate
    puts "CTS [$macro getName] [hang_memory $macro $gate $taps [expr {$target - $advance}]] after the advance"
}
set tap_buffers {}
foreach memory $memories {
    set tap_buffer [$block findInst "[[lindex $memory 0] getName]_clock_tap_buffer"]
    if {$tap_buffer ne "NULL"} { lappend tap_buffers [$tap_buffer getName] }
}

if {[info exists block_clocks]} {
    hang_block_clocks
}

# The memory clock buffers and tap buffers stay as they are through repair.
set_dont_touch [concat $memory_buffers $tap_buffers]
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean register arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
foreach mode {shift func} {
    read_sdc -mode $mode [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
if {$outputs_from_reference} {
    source flow/port_reference.tcl
    count_outputs_in_modes
}
puts [format "CTS before repair: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

hold_back_paths cts
repair_timing -setup
repair_held_paths cts

# THRESHOLD BUDGET
# SLVT may make up at most a quarter of the cells. Repair spends it freely, and then the SLVT cells with the most
# setup slack take their LVT twins until the share is back under the budget, which leaves room for later stages.
# Clock cells keep theirs. From here on no cell becomes SLVT.
set slvt_budget 0.24
set slvt_guard  20.0            ;# ps of setup slack that a cell must have to be swapped

proc slvt_cells {} {
    set cells 0
    set slvt {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {$flavor eq "SL"} { lappend slvt $inst }
    }
    list $cells $slvt
}

lassign [slvt_cells] cells slvt
set excess [expr {[llength $slvt] - int($slvt_budget * $cells)}]
if {$excess > 0} {
    set ranked {}
    foreach inst $slvt {
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[sta::is_clock $pin]} { set slack -1e9 }
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        if {$slack >= $slvt_guard} { lappend ranked [list $slack $inst] }
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$swapped >= $excess} break
        set inst [lindex $entry 1]
        replace_cell [$inst getName] [regsub {_SL$} [[$inst getMaster] getName] _L]
        incr swapped
    }
    puts "CTS swapped $swapped SLVT cells to LVT"
}
lassign [slvt_cells] cells slvt
puts [format "CTS SLVT %d of %d cells (%.1f%%)" [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}]]
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set_opt_config -keep_sizing_vt 1
if {[sta::worst_slack -max] < 0} {
    hold_back_paths cts
    repair_timing -setup
    repair_held_paths cts
}

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
set timing_report $flow_dir/6_cts.timing.txt
set file [open $timing_report w]
puts $file [format "setup wns %.1f ps" [sta::worst_slack -max]]
puts $file [format "setup tns %.1f ps" [sta::total_negative_slack -max]]
puts $file [format "hold wns %.1f ps" [sta::worst_slack -min]]
puts $file [format "hold tns %.1f ps" [sta::total_negative_slack -min]]
close $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $timing_report
report_clock_latency >> $timing_report
report_wns
report_tns
report_worst_slack -min
report_design_area

save_stage 6_cts
