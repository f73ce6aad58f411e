# OUTLINE
# The die holds the top's own cells, the SRAMs and the pass's outline at 62%, at 1.4:1, each by its footprint
# in the synthesized netlist: (13,163 + 18,905 + 10,660) / 0.62 = 68,916 um2. That is 806 rows of 5,672 sites,
# a core of 306.29 x 217.62 um and a die of 310.61 x 221.94 um.
set core_rows   806
set core_sites  5672

# The starting utilization is recorded as the outline was sized: synthesized cells, SRAMs and the pass's
# outline over the die.
set scan_twins  {}
set utilization_over_die 1

# REGIONS
# Plan coordinates are microns from the core's lower left corner.
set plan_width  [expr {$core_sites * $site_width}]
set plan_height [expr {$core_rows * $row_height}]

# The pass stands on sixteen rows along the south edge, which carry the clock root, the buffers of the south
# pins and the driver of the pass's clock pin. It is centred, and the bank row above it spans exactly its
# field slots, so that bank i stands over the pass's field slot i.
set pass_width  286.092
set pass_height 37.260
set pass_slots  {1.080 285.012}   ;# x span of the pass's twelve field slots, from its west edge
set pass_x0     [expr {round(($plan_width - $pass_width) / 2 / $site_width) * $site_width}]
set pass_y0     [expr {16 * $row_height}]
set hard_blocks [list $pass_instance $pass_x0 $pass_y0 R0]

set kernel_height 46.800
set kernel_row  [list x0 0 x1 219.90 y0 [expr {$plan_height - $kernel_height}] y1 $plan_height]
set power_block [list x0 219.90 x1 $plan_width y0 [expr {$plan_height - $kernel_height}] y1 $plan_height]
set bank_row    [list x0 [expr {$pass_x0 + [lindex $pass_slots 0]}] x1 [expr {$pass_x0 + [lindex $pass_slots 1]}] y0 [expr {$pass_y0 + $pass_height + 8 * $row_height}] \
                      y1 [expr {$pass_y0 + $pass_height + 8 * $row_height + 42.0}]]
set middle_band [list x0 0 x1 $plan_width y0 [dict get $bank_row y1] y1 [expr {$plan_height - $kernel_height}]]
set pass_band   [list x0 $pass_x0 x1 [expr {$pass_x0 + $pass_width}] y0 $pass_y0 y1 [expr {$pass_y0 + $pass_height}]]

# MACROS
set stats_x0    50.0

# PINS
# The pixel ports face the pass's west and east pins.
set north_pins_x0  219.90
set pixel_pin_span [list [expr {$core_margin + $pass_y0 + 0.5}] [expr {$core_margin + $pass_y0 + $pass_height - 0.5}]]
