# OUTPUT BUDGETS FROM THE REFERENCE REGISTER
# The constraints count every port budget from the clock arrival at one reference register. Sign-off reads that
# arrival on the side of the check at both ends of a path, late for setup and early for hold, so that a path from
# an input to an output spends none of the reference's clock derate. This timer reads it so at an input, but at an
# output it takes the capture side (early for setup, late for hold), which costs the port-to-port path about 40 ps
# at the slow corner. Each output budget with a reference pin is therefore set again as a plain delay on its
# clock, less the reference's arrival on the check's side. Input budgets, the derates on data paths and those on
# the registers' own clock paths stay as the constraints set them.

# {mode {{port clock flags min_max delay reference} ...}}, the output budgets with a reference pin as first read
set reference_outputs {}

# Every output delay in the mode of commands, read back from the timer's own constraints, as
# {port clock flags min_max delay reference}, with an empty reference where the delay has none.
proc output_delays {} {
    set file [file tempfile path .sdc]
    close $file
    write_sdc -digits 6 $path
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    file delete $path

    # Each line is run in an interpreter of its own, where the commands only hand back their words.
    set ::output_delay_calls {}
    set parser [interp create -safe]
    $parser alias set_output_delay record_output_delay
    $parser eval {
        proc get_clocks {name} { return [list clock $name] }
        proc get_pins {name} { return [list pin $name] }
        proc get_ports {name} { return [list port $name] }
    }
    foreach line $lines {
        if {[string match "set_output_delay *" $line]} { $parser eval $line }
    }
    interp delete $parser

    set found {}
    foreach call $::output_delay_calls {
        set delay [lindex $call 0]
        set clock ""
        set reference {pin ""}
        set object ""
        set flags {}
        set min_max ""
        for {set index 1} {$index < [llength $call]} {incr index} {
            set word [lindex $call $index]
            switch -- $word {
                -clock         { set clock [lindex $call [incr index]] }
                -reference_pin { set reference [lindex $call [incr index]] }
                -max - -min    { set min_max [string range $word 1 end] }
                -rise - -fall  { lappend flags $word }
                -add_delay     {}
                default {
                    if {$index != [llength $call] - 1} { error "output delay not understood at $word: $call" }
                    set object $word
                }
            }
        }
        if {[lindex $clock 0] ne "clock" || [lindex $reference 0] ne "pin" || [lindex $object 0] ne "port"
            || $min_max eq "" || ![string is double -strict $delay]} {
            error "output delay not understood: $call"
        }
        lappend found [list [lindex $object 1] [lindex $clock 1] $flags $min_max $delay [lindex $reference 1]]
    }
    return $found
}

proc record_output_delay {args} {
    lappend ::output_delay_calls $args
}

proc referenced {delays} {
    lmap delay $delays { if {[lindex $delay 5] ne ""} { set delay } else continue }
}

# {early late} of the rising clock edge at a pin, in the scene named or the session's only one.
proc reference_arrival {pin clock scene} {
    set options [list -digits 6]
    if {$scene ne ""} { lappend options -scene $scene }
    with_output_to_variable text [list report_arrival {*}$options [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at the reference pin $pin[expr {$scene ne "" ? " in scene $scene" : ""}]: $text"
    }
    list $early $late
}

# Sets the output budgets of a mode against the reference's arrival: setup from its late arrival in max_scene,
# hold from its early arrival in min_scene. The mode's budgets are found the first time, and a later call after
# new parasitics measures the arrivals again. Gives the number of budgets set.
proc count_outputs_from_reference {mode {max_scene ""} {min_scene ""}} {
    global reference_outputs
    if {![dict exists $reference_outputs $mode]} {
        dict set reference_outputs $mode [referenced [output_delays]]
    }
    set before [llength [output_delays]]
    set budgets [dict get $reference_outputs $mode]

    set arrivals {}
    foreach budget $budgets {
        lassign $budget port clock flags min_max delay reference
        set scene [expr {$min_max eq "max" ? $max_scene : $min_scene}]
        if {![dict exists $arrivals $reference,$scene]} {
            dict set arrivals $reference,$scene [reference_arrival $reference $clock $scene]
        }
        lassign [dict get $arrivals $reference,$scene] early late
        set shift [expr {$min_max eq "max" ? $late : $early}]
        set_output_delay -clock [get_clocks $clock] {*}$flags -$min_max [expr {$delay - $shift}] [get_ports $port]
        dict set used $reference $min_max $scene $shift
    }

    # Every budget must now be a plain delay, and no other output delay may have gone with the ones replaced.
    set after [output_delays]
    set left [referenced $after]
    if {[llength $left]} {
        error "[llength $left] output budgets in the mode $mode still count from a reference pin, such as [lindex $left 0]"
    }
    if {[llength $after] != $before} {
        error "the mode $mode had $before output delays and has [llength $after] after its budgets were set again"
    }
    if {[info exists used]} {
        dict for {reference sides} $used {
            set words {}
            dict for {min_max scenes} $sides {
                dict for {scene shift} $scenes {
                    lappend words [format "%s from %s %.2f ps%s" [expr {$min_max eq "max" ? "setup" : "hold"}] \
                        [expr {$min_max eq "max" ? "late" : "early"}] $shift [expr {$scene ne "" ? " ($scene)" : ""}]]
                }
            }
            puts "PORT_REFERENCE $mode: output budgets counted from $reference, [join $words {, }]"
        }
    }
    puts "PORT_REFERENCE $mode: [llength $budgets] output budgets set as plain delays"
    return [llength $budgets]
}

# Both modes of a repair session, with setup counted from the slow scene and hold from the fast one.
proc count_outputs_in_modes {} {
    foreach mode {shift func} {
        set_mode $mode
        set suffix [expr {$mode eq "func" ? "" : "_shift"}]
        count_outputs_from_reference $mode slow$suffix fast$suffix
    }
}
