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

# Die, core and rows from a row count and a row length, with the core exactly core_space inside the die.
proc floorplan_rows {site rows sites core_space} {
    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_space
}

# Builds the clock tree with a skew and a register-pin slew that the builder must hold.
proc clock_tree_bounded {max_skew max_slew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# Writes the router's design-rule markers of the routed database to a report.
proc router_drc_report {report} {
    detailed_route -check_only -output_drc $report
}

# Extracts parasitics of the routed database straight into the timer.
proc extract_for_timing {args} {
    extract_parasitics {*}$args -for_timing
}

# Places the cells of an edit on a routed database in free sites nearby, taking out only fillers in their way,
# and routes the nets that changed. The first call opens the edit session; -detailed also routes in detail and
# extracts. Returns a dict of overflow and timing.
proc place_route_edits {args} {
    follow_edits {*}$args
}
