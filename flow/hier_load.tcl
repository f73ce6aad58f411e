source flow/settings/common.tcl

set corner        $::env(HIER_CORNER)
set mode          $::env(HIER_MODE)
set instance      $::env(HIER_INSTANCE)
set block_module  $::env(HIER_BLOCK_MODULE)
set top_netlist   $::env(HIER_TOP_NETLIST)
set block_netlist $::env(HIER_BLOCK_NETLIST)
set top_spef      $::env(HIER_TOP_SPEF)
set block_spef    $::env(HIER_BLOCK_SPEF)
set sdc_files     $::env(HIER_SDC)

# Inputs that are missing are reported as misses, and the session goes as far as it can without them.
set failures {}
proc fail {text} {
    lappend ::failures $text
}
foreach {what file} [list "top netlist" $top_netlist "block netlist" $block_netlist \
                         "top parasitics" $top_spef "block parasitics" $block_spef] {
    if {![file isfile $file]} { fail "no $what ($file)" }
}
foreach netlist [list $top_netlist $block_netlist] {
    if {![file isfile $netlist]} {
        puts "$check_name $corner $mode FAIL (no netlist $netlist)"
        exit 1
    }
}
if {![llength $sdc_files]} { fail "no constraints of the $mode mode" }
foreach sdc $sdc_files {
    if {![file isfile $sdc]} { fail "no constraints ($sdc)" }
}

# ONE CORNER, ONE MODE
# The block is read as its netlist, so its abstract and its timing models stay out of the session.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib [string map [list _SS_ _${process}_] $slow_libs] {
    if {[string match *$block_module* [file tail $lib]]} continue
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    if {[string match *$block_module* [file tail $lef]]} continue
    read_lef $lef
}
foreach macro [lsearch -all -inline -not -exact $macro_masters $block_module] {
    read_lef $platform_dir/lef/$macro.lef
}

# DESIGN
# Both final netlists, linked flat: the top's instance of the block takes the block's own netlist.
read_verilog $top_netlist
read_verilog $block_netlist
link_design -hier $design_top
set block [ord::get_db_block]
set block_cells 0
foreach inst [$block getInsts] {
    if {[string first "$instance/" [$inst getName]] == 0} { incr block_cells }
}
if {$block_cells == 0} {
    fail "no cell of $block_module under $instance: the block is not linked from its netlist"
}
puts "HIER linked $design_top: [llength [$block getInsts]] cells, $block_cells of them in $instance"

# PARASITICS AND CONSTRAINTS
# Each level's own extraction, the block's under the instance's path. They are read again after the
# constraints, because a load set later is not timed until the parasitics are read again.
proc read_parasitics {} {
    global top_spef block_spef instance
    if {[file isfile $top_spef]} { read_spef $top_spef }
    if {[file isfile $block_spef]} { read_spef -path $instance $block_spef }
}
read_parasitics
set ::clock_tree_built 1
foreach sdc $sdc_files {
    if {[file isfile $sdc]} { read_sdc $sdc }
}
set_propagated_clock [all_clocks]
read_parasitics
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# OUTPUT BUDGETS
# Counted from the reference register's arrival on the side of each check, as at sign-off, so that the
# port-to-port path is timed against its budgets and not against the reference's own clock derate.
source flow/port_reference.tcl
if {[catch {count_outputs_from_reference $mode} error]} {
    fail "output budgets not counted from the reference register: $error"
}

# Every driver whose net has a load must carry parasitics. Unconnected outputs, such as spare SRAM read bits,
# have none at either level.
proc unannotated_loaded_drivers {} {
    set text [with_output_to_variable report { report_parasitic_annotation -report_unannotated }]
    set listing 0
    set found {}
    foreach line [split $report \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} { set listing 1 ; continue }
        if {[regexp {^Found} $line]} { set listing 0 ; continue }
        set name [string trim $line]
        if {!$listing || $name eq ""} continue
        set object [get_pins -quiet $name]
        if {$object eq ""} { set object [get_ports -quiet $name] }
        if {$object eq ""} { lappend found $name ; continue }
        set net [get_nets -quiet -of_objects $object]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend found $name
        }
    }
    return $found
}
set unannotated [unannotated_loaded_drivers]
set unannotated_block [llength [lsearch -all -glob $unannotated "$instance/*"]]
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers without parasitics ($unannotated_block in $instance), such as [lindex $unannotated 0]"
}
puts "HIER parasitics: [llength $unannotated] loaded drivers unannotated"

proc in_block {name} {
    regexp "^[string map {. \\.} $::instance]\[/.\]" $name
}
