# CLOCK TREE
# The top's tree drives clk directly, so the pass's own tree starts at the pin with no trunk.
set clock_trunk 0

# REPORTS
set report_ports {scan_en rst rst_early}

# SETUP AFTER HOLD
# Hold repair after the global route pads the pixel ports' paths, whose setup the router's repair then wins back.
set setup_after_hold 1
