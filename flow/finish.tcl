source flow/settings/common.tcl
source flow/settings/pdn.tcl

read_libraries
read_db $flow_dir/7_route.odb
set block [ord::get_db_block]

# FILL
# Plain fillers of each threshold close every gap in the rows, each beside cells of its own implant. Decap cells
# are left out because, placed under finished wiring, they can break spacing to it.
set fillers [concat {*}[lmap flavor {L R SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
filler_placement $fillers
check_placement

# SUPPLIES
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} {
    error "$unconnected supply pins left unconnected after global_connect"
}

router_drc_report $flow_dir/8_final.drc.rpt
set violations [detailed_route_num_drvs]
puts "FINISH $violations router violations, [wiring_fault_count] wiring faults after fill"

save_stage 8_final
write_verilog $flow_dir/8_final.v

# GDS
# The kit's cell layouts replace the LEF views in the streamed DEF. The SRAMs have no layout in the platform, so
# they stay empty cells for the memory's own GDS at chip level.
set cell_gds [lmap flavor {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
set lefs [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]]
exec klayout -zz -r flow/merge_gds.py \
    -rd def_file=$flow_dir/8_final.def \
    -rd gds_file=$flow_dir/8_final.gds \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join $lefs ,] \
    -rd cell_files=[join $cell_gds ,] \
    -rd black_boxes=[join $macro_masters ,] >@ stdout 2>@ stderr
