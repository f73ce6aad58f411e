source flow/settings/common.tcl

read_libraries
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Ports that a check compares without, such as the scan outputs in the equivalence check. The database is
# not saved, so the layout keeps them.
if {[info exists ::env(NETLIST_DROP_PORTS)] && $::env(NETLIST_DROP_PORTS) ne ""} {
    set dropped 0
    foreach bterm [$block getBTerms] {
        if {[regsub {\[\d+\]$} [$bterm getName] {}] in $::env(NETLIST_DROP_PORTS)} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr dropped
        }
    }
    if {$dropped == 0} {
        error "no port of $::env(NETLIST_DROP_PORTS) in the layout"
    }
    puts "NETLIST dropped $dropped port bits of $::env(NETLIST_DROP_PORTS)"
}

# Taps, fillers and decaps carry no logic and have no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "NETLIST $::env(NETLIST_ODB) written to $::env(NETLIST_FILE)"
