Integration notes
=================

Capricorn-LDS is placed between the frame-buffer reader and the DMD formatter
as one hard block. These notes give what chip integration needs beyond the
interface document.

Placement and pins
------------------

- The tap and the pixel input are on the west edge, the pixel output on the
  east edge, the AHB-Lite port and the laser link on the north edge (east
  part), and the clocks, resets, scan and test pins on the south edge.
- Signals route on M1 to M7 inside the block. M8 and M9 carry only the power
  grid, which is fed from the package bumps above the outline.

Clocks
------

- `core_clk` (1.4 GHz) reaches every core register and memory clock pin in at
  most 380 ps at SS. The reader and the formatter are built to this figure, so
  that the port registers on both sides balance.
- Port budgets count from the mean clock arrival at the block's port
  registers: 285 ps for the pixel input, 355 ps for the tap, 320 ps for the
  pixel output, 390 ps for the laser link and 1.25 ns for the AHB port on
  `fabric_clk`.
- `fabric_clk` (400 MHz) is asynchronous to `core_clk`. Every crossing is inside
  the block.
- In scan shift both clocks run at 100 MHz from their own pins.

Resets and start-up
-------------------

1. Assert both resets with both clocks running, for at least 16 `core_clk`
   and 8 `fabric_clk` cycles.
2. Release them in either order.
3. Load the kernels: `KERNEL_CTRL.OPEN`, poll for the grant, write the 1,024
   words of the `KERNEL` window, `KERNEL_CTRL.COMMIT`.
4. Write the configuration registers and `COMMIT`.
5. Start the tap and the pixel streams. The first pixel frame whose tap frame
   was complete is compensated; earlier ones pass at unity gain.

A core reset alone clears the frame state and ends a kernel load but keeps the
kernel memories, which are not reset; reload the kernels only if a load was in
progress.

Streams
-------

- The frame-buffer writer and reader number their buffers with the same 2-bit
  frame index, and the block pairs the pixel frame with its tap frame by that
  index.
- The tap is held (`stat_ready` low) only at a frame start while the frame two
  back still owns its buffers. In normal operation at 240 Hz this never
  happens.
- The pixel input is held at a frame start until that frame's field is built,
  at most 100,000 cycles after the last tap beat.
- The laser driver applies each set of zone powers when the pixel frame with
  the same index is shown.

Hand-off views
--------------

`make handoff` writes the GDS, LEF, Liberty (SS, TT and FF), netlist, SPEF and
the SDC of each mode from the routed database.
They go to build/handoff/, with a README that names the commit and the
database they came from. Each Liberty model was written in a session with only
its corner's cell libraries loaded, from the functional constraints without
their driving cell, so that the top sees the block's own clock-to-output at
the fast corner. The kit has one set of extraction rules, so one SPEF serves
every corner. The SRAMs have typical timing views only, so every path through
a macro is an estimate at SS and FF. The abstract obstructs every layer that
the block uses over its whole outline, M8 and M9 included, since those carry
the block's grid up to the bumps.

The Liberty models have limits that the top's constraints must make up for:

- The model writer leaves out exceptions given with -to or -through (its log
  says so). The functional constraints' scan-out delay (714 ps without clock
  latency, no hold check) and the 714 ps bound between core_clk and
  fabric_clk are therefore not in the models; the top applies them itself.
- ahb_hprot and ahb_hburst are accepted and not used, and test_mode is held
  low in the functional mode, so these ports have no timing arcs in the
  models. The top treats them as static inputs.
- The models describe the functional mode only. Scan shift is timed at the
  top from the shift constraints with the netlist and SPEF.
