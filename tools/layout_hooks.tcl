# Hooks of the place-and-route tool that the layout scripts call by a neutral name. Each one is a command of
# laypnr's own, not of OpenROAD: a flow on plain OpenROAD has to give its own body here.

# Repairs setup, hold, slew and capacitance on extracted parasitics, and routes and extracts again.
proc routed_timing_repair {args} {
    repair_routed_timing {*}$args
}

# Counts opens, dead ends, rings and joints in the routed wiring by metal alone.
proc wiring_fault_count {} {
    return [check_wiring]
}
