source flow/settings/common.tcl
source flow/settings/pdn.tcl

read_libraries
# The routed layout, or that of the threshold swaps after it where the level runs them.
read_db $flow_dir/$::env(FINISH_SOURCE).odb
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
# A level with hardened blocks names their layouts, which fill the blocks' cells.
set block_args {}
if {[info exists block_gds]} {
    lappend block_args -rd block_files=[join $block_gds ,]
}
exec klayout -zz -r flow/merge_gds.py \
    -rd def_file=$flow_dir/8_final.def \
    -rd gds_file=$flow_dir/8_final.gds \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join $lefs ,] \
    -rd cell_files=[join $cell_gds ,] \
    -rd black_boxes=[join $macro_masters ,] {*}$block_args >@ stdout 2>@ stderr

# FINAL TIMING
# The router's own extraction reads about a tenth more wire capacitance than OpenROAD's extractor with the same
# rules, which sign-off runs, and so left the worst setup slack 9 ps under sign-off's. The final figures are
# therefore timed on OpenROAD's extraction of the written DEF, each corner and mode in a session of its own.
exec openroad -no_init -no_splash -threads 1 -exit -log $flow_dir/8_final.extract.log flow/extract.tcl > /dev/null 2>@ stderr

set lines {}
foreach {corner mode} {slow func slow shift fast func fast shift} {
    set report $flow_dir/8_final.timing_${corner}_$mode.txt
    file delete $report
    set ::env(TIMING_CORNER) $corner
    set ::env(TIMING_MODE) $mode
    exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit \
        -log $flow_dir/8_final.timing_${corner}_$mode.log flow/final_timing.tcl > /dev/null 2>@ stderr
    set file [open $report]
    lappend lines [gets $file]
    close $file
}
set file [open $flow_dir/8_final.timing.txt w]
puts $file [join $lines \n]
close $file
foreach line $lines {
    puts "FINISH $line"
}
