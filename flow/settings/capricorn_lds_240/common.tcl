# CONSTRAINTS
set func_sdc     constraints/capricorn_lds_240_func.sdc
set shift_sdc    constraints/capricorn_lds_240_shift.sdc

# HARDENED PASS
# The pass's abstract is read with the cells and its timing models with the slow libraries, so that every
# stage reads them; the flow folder holds copies of the pass level's views.
set pass_master lds_pass
set pass_instance u_pass
# The GDS merge reads LEF paths from the DEF's folder, so the path is absolute.
lappend cell_lefs [file normalize $flow_dir/pass/lds_pass.lef]
lappend slow_libs $flow_dir/pass/lds_pass_SS_func.lib

# OUTPUT BUDGETS IN REPAIR
set outputs_from_reference 1

# REPAIR ON EXTRACTED WIRES
# The final extraction reads hold up to 3 ps below the router's own, and a fabric scan input at FF came out
# at -2.7 ps from +0.2 ps, so the top repairs again below the repair's own margin.
set routed_hold_trigger 5.0

# PATHS HELD BACK FROM REPAIR
# The one port-to-port path runs through the pass's own select, which the top's repair cannot shorten.
set held_paths {{{pix_in_valid pix_in_sof pix_in_frame*} pix_in_ready}}

# LAYOUT OF THE PASS
set block_gds [list $flow_dir/pass/lds_pass.gds]

# The held path is not repaired on its own after each repair: all of its delay but the two port buffers lies
# inside the pass, and a repair aimed at it resizes the whole top for area against its slack. Its port
# buffers take a strong master instead.
set held_port_buffer BUFx6f_ASAP7_75t_SL

proc repair_held_paths {stage args} {
    if {$stage ni $::held_stages || ![llength $::held_paths]} return
    restore_paths $stage
    set block [ord::get_db_block]
    foreach path $::held_paths {
        foreach port [get_ports [concat {*}$path]] {
            set net [[$block findBTerm [get_full_name $port]] getNet]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $::held_port_buffer} {
                    replace_cell [$inst getName] $::held_port_buffer
                }
            }
        }
    }
}
