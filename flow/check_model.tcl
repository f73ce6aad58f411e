source flow/settings/common.tcl

set side      $::env(HANDOFF_CHECK_SIDE)
set ports     $::env(HANDOFF_CHECK_PORTS)
set figures   $::env(HANDOFF_FLAT_FIGURES)
set tolerance $::env(HANDOFF_TOLERANCE_PS)

# Clock, period and setup and hold uncertainty of each checked port
proc port_clock {port} {
    if {[string match ahb_* $port]} {
        return {fabric_clk 2500 75 75}
    }
    return {core_clk 714 21 8}
}

# DESIGN
# The flat side is the routed block at SS with its extracted parasitics. The model side is the SS functional
# model, instantiated alone in a wrapper that passes the checked buses to its own ports of the same names.
if {$side eq "flat"} {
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
    read_db $::env(HANDOFF_ODB)
    read_spef $::env(HANDOFF_SPEF)
} else {
    set model $::env(HANDOFF_CHECK_LIB)
    read_liberty $model
    set source [open $model]
    set text [read $source]
    close $source
    set buses {}
    set declarations {}
    foreach bus [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]] {
        if {![regexp "type \\(\"?$bus\"?\\) .\[^\}\]*bit_width : (\\d+);" $text -> width]
            || ![regexp "bus\\(\"?$bus\"?\\) .\[^\}\]*?direction : (\\w+);" $text -> direction]} {
            error "the model has no bus $bus"
        }
        lappend buses $bus
        lappend declarations "  $direction \[[expr {$width - 1}]:0\] $bus;"
    }
    set names [concat core_clk fabric_clk $buses]
    set wrapper [file rootname $figures]_wrapper.v
    set file [open $wrapper w]
    puts $file "module model_check ([join $names {, }]);"
    puts $file "  input core_clk;"
    puts $file "  input fabric_clk;"
    puts $file [join $declarations \n]
    puts $file "  $design_top u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design model_check
}

# CONSTRAINTS
# Plain constraints, the same on both sides: propagated clocks from their ports with no source latency or
# input slew, the derates and uncertainty of the functional mode, a 5 fF load, and port delays of zero
# against the clock at its port. A slack difference is then the model's error at that port.
create_clock -name core_clk -period 714 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty 75 [get_clocks fabric_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$side eq "flat"} {
    set_case_analysis 0 [get_ports test_mode]
}
foreach port $ports {
    set clock [lindex [port_clock $port] 0]
    set object [get_ports $port]
    if {[get_property $object direction] eq "output"} {
        set_load 5 $object
        set_output_delay 0 -clock $clock $object
    } else {
        set_input_delay 0 -clock $clock $object
    }
}

# A load set after the parasitics is timed only once they are read again.
if {$side eq "flat"} {
    read_spef $::env(HANDOFF_SPEF)
}

# FIGURES
# Clock-to-output (late and early) at outputs, and setup and hold at inputs, all against the clock edge at
# its port.
set measured {}
foreach port $ports {
    lassign [port_clock $port] clock period setup_margin hold_margin
    set object [get_ports $port]
    set output [expr {[get_property $object direction] eq "output"}]
    foreach delay {max min} {
        set ends [find_timing_paths {*}[expr {$output ? "-to" : "-from"}] $object -path_delay $delay]
        if {![llength $ends]} {
            error "no $delay path at $port"
        }
        set slack [get_property [lindex $ends 0] slack]
        if {$output} {
            set kind [expr {$delay eq "max" ? "clock-to-output late" : "clock-to-output early"}]
            set figure [expr {$delay eq "max" ? $period - $setup_margin - $slack : $slack + $hold_margin}]
        } else {
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            set figure [expr {$delay eq "max" ? $period - $setup_margin - $slack : -$slack - $hold_margin}]
        }
        lappend measured [list $port $delay $kind $figure]
    }
}

if {$side eq "flat"} {
    set file [open $figures w]
    foreach entry $measured {
        puts $file $entry
    }
    close $file
    puts "CHECK_MODEL flat figures of [llength $measured] checks written to $figures"
    exit
}

# COMPARISON
set file [open $figures]
set flat [split [string trim [read $file]] \n]
close $file
if {[llength $flat] != [llength $measured]} {
    error "[llength $flat] flat figures for [llength $measured] model figures"
}
set failed 0
foreach reference $flat entry $measured {
    lassign $reference port delay kind flat_figure
    lassign $entry model_port model_delay - model_figure
    if {$port ne $model_port || $delay ne $model_delay} {
        error "flat figure $port $delay stands against model figure $model_port $model_delay"
    }
    set difference [expr {$model_figure - $flat_figure}]
    set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    incr failed [expr {$verdict eq "FAIL"}]
    puts [format "CHECK_MODEL %s %s %-22s flat %7.1f ps  model %7.1f ps  difference %+5.1f ps  %s" \
        $port $delay $kind $flat_figure $model_figure $difference $verdict]
}
if {$failed} {
    puts "CHECK_MODEL FAIL $failed of [llength $measured] figures differ by more than $tolerance ps"
    exit 1
}
puts "CHECK_MODEL PASS [llength $measured] figures within $tolerance ps of flat timing"
