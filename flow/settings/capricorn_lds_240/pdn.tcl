# HARDENED PASS
# The core grid's M7 straps cross the pass and land on its M6 supply pins; its M5 and M6 straps and the
# rails stop at the pass's edge, under whose obstructions the pass has its own grid.
set block_grid_masters [list $pass_master]
set block_halo         0.300

# BUMPS
# The lattice is shifted so that a row of each rail crosses the pass (VDD a quarter of the way up, VSS 25 um
# above it), since the drop at the pass's supply pins is judged with its own.
set bump_cross_instance $pass_instance
