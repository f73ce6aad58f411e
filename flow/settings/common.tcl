# TOOL HOOKS
source tools/layout_hooks.tcl

# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set design_top   $::env(DESIGN_TOP)
set lib_dir      $platform_dir/lib/NLDM

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [lmap flavor {L R SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set site         asap7sc7p5t
set row_height   0.270
set site_width   0.054

# MACROS
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}

# CONSTRAINTS
set func_sdc     constraints/capricorn_lds_func.sdc
set shift_sdc    constraints/capricorn_lds_shift.sdc

# CLOCKS
set clock_names  {core_clk fabric_clk}
set clock_port   core_clk       ;# the core clock's port, where the tree starts

# LIBRARIES, SLOW CORNER
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        lappend slow_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro $macro_masters {
    lappend slow_libs $lib_dir/$macro.lib
}

# LAYERS
set signal_layers    M2-M7
set clock_layers     M4-M7
set power_top_layers {M8 M9}
set pin_layer_hor    M4
set pin_layer_ver    M5

# HIERARCHY
# Macros are found by master and by the name of their wrapper instance.
set macro_wrappers {
    kernel {u_kernel_s(\d)_c(\d)}
    power  {u_power_b(\d)_s(\d)}
    stats  {u_stats_b(\d)_s(\d)}
    field  {u_field_g(\d)_k(\d)}
}

proc read_libraries {} {
    global tech_lef cell_lefs macro_masters platform_dir slow_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# Loads a saved stage with its constraints and wire values.
proc load_stage {odb} {
    global platform_dir func_sdc signal_layers clock_layers
    read_libraries
    read_db $odb
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

# Finds the macros of one wrapper kind: a dict from the wrapper's two indices to the instance.
proc find_macros {kind} {
    global macro_wrappers macro_masters
    set pattern "^[dict get $macro_wrappers $kind]\[./\]u_macro$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} continue
        if {[regexp $pattern [$inst getName] -> first second]} {
            dict set found "$first $second" $inst
        }
    }
    return $found
}

# OUTPUT BUDGETS IN REPAIR
# A level of the 240 Hz grade counts its output budgets in the repair stages as sign-off does (flow/port_reference.tcl).
# The released part keeps the reading that built release 1.0.
set outputs_from_reference 0

# REPAIR ON EXTRACTED WIRES
# Routing repairs again once the extracted hold slack falls below this (ps).
set routed_hold_trigger 0.0

# PATHS HELD BACK FROM REPAIR
# A level can name paths, each as a list of start and end ports, that repair cannot close, so that they do not
# hold up the repair of the rest in the stages named. Their cells and nets are kept as they are while the rest
# is repaired, and the paths are then repaired on their own.
set held_paths  {}
set held_stages {place cts route}
set held_objects {}

proc hold_back_paths {stage} {
    if {$stage ni $::held_stages || ![llength $::held_paths]} return
    set objects {}
    foreach path $::held_paths {
        lassign $path from to
        set ends [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max \
            -group_path_count 16 -endpoint_path_count 16 -unique_paths_to_endpoint]
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                lappend objects [get_full_name [get_nets -quiet -of_objects $pin]]
                lappend objects [get_full_name [get_cells -quiet -of_objects $pin]]
            }
        }
        set_false_path -setup -from [get_ports $from] -to [get_ports $to]
    }
    set ::held_objects [lsearch -all -inline -not -exact [lsort -unique $objects] {}]
    set_dont_touch $::held_objects
}

proc restore_paths {stage} {
    if {$stage ni $::held_stages || ![llength $::held_paths]} return
    foreach path $::held_paths {
        lassign $path from to
        unset_path_exceptions -setup -from [get_ports $from] -to [get_ports $to]
    }
    unset_dont_touch $::held_objects
}

proc repair_held_paths {stage args} {
    if {$stage ni $::held_stages || ![llength $::held_paths]} return
    restore_paths $stage
    repair_timing -setup {*}$args
}

# LEVEL
# A level of the 240 Hz grade overrides these settings, and those of each stage, from its own folder.
proc level_settings {stage} {
    if {![info exists ::env(LEVEL)]} {
        return
    }
    set file flow/settings/$::env(LEVEL)/$stage.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

level_settings common
