# CLOCK TREE
# The pass's clock pin is fed from the trunk's root, early by the pass's own insertion from that pin to its
# pixel port registers, so that they fall within the spread of the top's own port registers. The insertion
# is the pass level's own figure at the slow corner.
set block_clocks           [dict create $pass_instance {clk 204.0}]
set block_clock_buffer     BUFx4_ASAP7_75t_L
set block_chain_limit      16
set port_register_patterns {stat_* laser_*}

# fabric_clk enters at the south-east corner, about 320 um from its registers under the AHB pins, and gets a
# trunk of its own up the east side. Its steps of at most 110 um are the core trunk's length without a repeater.
set fabric_trunk        fabric_clk
set fabric_buffer       BUFx16f_ASAP7_75t_SL
set fabric_far_buffer   BUFx8_ASAP7_75t_SL
set fabric_segment      110.0   ;# um between trunk buffers at most
set fabric_reach        70.0    ;# um from the branch, beyond which a register nearer the root hangs off it
set fabric_chain_buffer BUFx4_ASAP7_75t_L
set fabric_chain_limit  8

# An inner net of the tree whose loads see more than 55 ps at the slow corner after the builder, or that drives
# more than eight buffers, has its loads beyond 35 um, half the builder's reach, driven from a copy of its
# driver. The builder left a net of 13 leaf buffers over the bank row, which the placement estimate put under
# 55 ps and which read 68 ps at TT after routing.
set tree_split_reach   35.0
set tree_split_slew    55.0
set tree_split_fanout  8
# A net of the tree with loads both south and north of the pass drives those on the far side from a copy of its
# driver (flow/cts.tcl, LEAVES ACROSS A BLOCK).
set tree_split_blocks  1

# REPORTS
set report_ports {pix_in_valid pix_in_sof scan_en core_rst_n fabric_rst_n}

# ROUTING
# Hold repair on the global routes resizes drivers of long nets from the bank row, so setup is repaired once
# more after it.
set setup_after_hold 1
# The repair on extracted wires runs also for a broken slew or load limit (flow/route.tcl).
set routed_limits_trigger 1

# CLOCK TAPS
# A memory's gate is hung where its clock pin sees at most 50 ps at placement, 5 ps less than at the released
# part: one such gate read 60.3 ps at TT in the flat timing of the routed layout, over the 60 ps of every tree pin.
set tap_slew 50.0
# A gate hung on a net also slows the edge at every pin already on it, so each candidate is judged by the worst
# slew on its net. Two memory gates shared one leaf in a trial tree and the first read 58 ps at SS. The released
# part judges the gate alone, as released.
set tap_slew_shared 1
