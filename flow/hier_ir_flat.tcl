source flow/settings/common.tcl
source flow/settings/pdn.tcl

set net    $::env(IR_FLAT_NET)
set run    $::env(IR_FLAT_RUN)
set supply $::env(IR_FLAT_SUPPLY)

# FLAT LAYOUT
# LEF and the merged DEF only: every cell's power comes from the table, so no Liberty is read and no cell
# gets a power of the timer's own.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IR_FLAT_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDefUnits]

# LAYER RESISTANCE
# Sign-off's table, in ohms a square and a cut, goes on the database. No set_layer_rc is given, because the
# analysis takes a layer's estimate value before the database's, and the per-micron values of the platform
# and the grid settings, taken at minimum width, put M8 and M9 16% and 11% under sign-off's.
set table [open $::env(IR_FLAT_RESISTANCE)]
set applied_table {}
while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name ohms
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        puts "IR_FLAT_ERROR no layer $name in the technology"
        exit 1
    }
    $layer setResistance $ohms
    lappend applied_table $name $ohms
}
close $table
puts "IR_FLAT_RESISTANCE $net $applied_table"

# SUPPLIES
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_pdnsim_net_voltage -net $power_net -voltage $supply
set_pdnsim_net_voltage -net $ground_net -voltage 0

# BUMP FEED
# Each bump point is a square pin box on its M9 strap, as sign-off feeds the top, so that the source nodes are
# the nodes of the strap under the box.
set supply_net [$block findNet $net]
set port [odb::dbBTerm_create $supply_net ${net}_bumps]
$port setIoType INOUT
$port setSigType [$supply_net getSigType]
set pin [odb::dbBPin_create $port]
set boxes 0
set pins [open $::env(IR_FLAT_PINS)]
while {[gets $pins line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line name x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $name] {*}[lmap value [list $x0 $y0 $x1 $y1] {
        expr {round($value * $units)}
    }]
    incr boxes
}
close $pins
$pin setPlacementStatus FIRM
puts "IR_FLAT_PINS $net $boxes boxes"

# CELL POWER
set watts [dict create]
set table [open $::env(IR_FLAT_POWER)]
while {[gets $table line] >= 0} {
    if {[string index $line 0] ne "#"} {
        dict set watts {*}[split $line "\t"]
    }
}
close $table

set applied 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
        set total [expr {$total + [dict get $watts $name]}]
        incr applied
    }
}
puts "IR_FLAT_POWER $net $applied instances, $total W"

# ANALYSIS
file delete $run/$net.errors
set currents {}
if {[info exists ::env(IR_FLAT_CURRENTS)]} {
    set currents [list -enable_em -em_outfile $::env(IR_FLAT_CURRENTS)]
}
analyze_power_grid -net $net -voltage_file $run/$net.voltage.csv -error_file $run/$net.errors {*}$currents
puts "IR_FLAT_ANALYSIS $net done"
