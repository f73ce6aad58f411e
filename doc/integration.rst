Integration notes
=================

Capricorn-LDS is placed between the frame-buffer reader and the DMD formatter
as one hard block of 298.24 x 213.03 um. It runs on two asynchronous clocks
(`core_clk` at 1.4 GHz and `fabric_clk` at 400 MHz), is fed only from package
bumps over its outline, and has 17 scan chains. What is seen at the ports and
registers is specified in the interface document. These notes add what the
chip needs to place the block, hook it up and time it.

Placement and pins
------------------

The block is a rectangle with its origin at the lower left corner. Its rows
stop 2.16 um inside the outline on every side, and every pin lies on the
outline.

=============================================  ================  =====
interface                                      edge              layer
=============================================  ================  =====
statistics tap (`stat_*`)                      west, upper half  M4
pixel input (`pix_in_*`)                       west, lower half  M4
pixel output (`pix_out_*`)                     east, lower half  M4
AHB-Lite (`ahb_*`) and laser link (`laser_*`)  north, east part  M5
clocks, resets, test and scan                  south             M5
=============================================  ================  =====

`core_clk` is at the middle of the south edge and `fabric_clk` near its east
end. The exact pin positions are in the LEF.

- The abstract obstructs every layer that the block uses, M1 to M9, over the
  whole outline. Nothing of the chip may route over the block, because M8 and
  M9 carry the block's own grid up to the bumps.
- We ask the chip to keep a placement halo of 2.16 um around the outline, the
  same margin that the block keeps inside it. Routing may enter the halo to
  reach the pins.
- The block must be placed in R0. Mirrored or rotated, it would put each
  supply pin under a bump of the other net or under none.

Power and bumps
---------------

The block has one supply pair, VDD and VSS. The grid runs from the M1 and M2
rails through M5, M6 and M7 straps to a mesh on M8 and M9, and the bumps over
the outline are its only feeds. Each supply pin of the LEF is the piece of M9
strap under a bump pad (16 um), two straps to a bump. The bump centres count
from the block's origin:

====  ============================  ============================  =====
net   x (um)                        y (um)                        bumps
====  ============================  ============================  =====
VDD   36.62 + 50 i, i = 0 to 5      44.02 + 50 j, j = 0 to 3      24
VSS   11.62 + 50 i, i = 0 to 5      19.02 + 50 j, j = 0 to 3      24
====  ============================  ============================  =====

The chip's bump lattice must land on exactly these points. The drop below was
computed with the bumps as ideal sources there, and a grid fed anywhere else
was not analysed.

.. include:: integration_power.rst

- The figures are estimates. The SRAMs have typical views only, and their
  power for the drop is the specification's (4 mW for a macro accessed every
  cycle, 0.3 mW idle).
- The solve draws more than the pixel pass, so the grid is sized for the
  solve. The pass is the specification's peak workload and is shown beside
  it.
- The limit is the specification's 3% per rail at 1.25 times the workload's
  power. Static drop scales with the current, so the table scales each drop
  by 1.25. The drop in the package and above the bumps adds to the block's,
  so the chip's share is what the worst rail leaves of the 3%.

.. figure:: ir_map_pass.png
   :width: 90%

   Drop of each rail in the pixel pass, from the record run of run record
   "Sign-off of the next release" (estimate). Red marks the limit.

.. figure:: ir_map_solve.png
   :width: 90%

   Drop of each rail in the solve, from the solve run of run record
   "Sign-off of the next release" (estimate).

Clocks
------

============  ==============  ================  ==========
clock pin     edge            functional mode   scan shift
============  ==============  ================  ==========
`core_clk`    south, middle   1.4 GHz (714 ps)  100 MHz
`fabric_clk`  south, east     400 MHz (2.5 ns)  100 MHz
============  ==============  ================  ==========

.. include:: integration_clocks.rst

- Insertion is the late arrival at the registers, with the 5% derates. The
  reader and the formatter are built to an insertion of at most 380 ps at SS
  (the specification's), and every register and SRAM clock pin of the block
  lies within it.
- The port budgets count from the mean arrival at the block's port registers
  (the mean column). The chip balances its tree so that the registers of the
  reader and the formatter arrive at that mean. The port registers lie within
  the spread column of their mean, against the specification's 30 ps.
- The clock tree is the same in scan shift. Only the set of port registers
  changes, since the scan ports join them.

The two clocks are asynchronous. Every crossing between them is inside the
block, through two-stage synchronizers or data held stable under a four-phase
handshake, and no port path runs from one clock to the other. Each port
belongs to one clock (the AHB ports to `fabric_clk`, `scan_in[16]` and
`scan_out[16]` too, every other data port to `core_clk`), so the chip can keep
the two clocks in separate groups at the block. The reset pins are
asynchronous. Each is synchronized inside the block on its own clock, so the
chip can drive them from any clock.

Port budgets
------------

Every input goes to flip-flops, seven of them through a gate or two (below),
and every output comes straight from a flip-flop, so no path runs from an input to
an output. The budgets below are the part of the cycle
that the chip may use outside the block, counted from the mean clock arrival at
the block's port registers. They hold for both directions of an interface,
the ready signals included.

=============================  =============  ==================  ==============
interface                      clock          functional mode     scan shift
=============================  =============  ==================  ==============
pixel input (`pix_in_*`)       `core_clk`     285 ps              2.0 ns
statistics tap (`stat_*`)      `core_clk`     355 ps              2.0 ns
pixel output (`pix_out_*`)     `core_clk`     320 ps              2.0 ns
laser link (`laser_*`)         `core_clk`     390 ps              2.0 ns
AHB-Lite (`ahb_*`)             `fabric_clk`   1.25 ns             2.0 ns
scan ports and resets          own clock      714 ps, no hold     2.0 ns
=============================  =============  ==================  ==============

- The budgets assume a BUFx4_ASAP7_75t_R driving each input and a load of
  5 fF on each output, as in the specification. Every minimum delay is 0.
- `ahb_hsel`, `ahb_htrans[1]` and `ahb_hready` pass one AND gate before their
  flip-flops, and `pix_out_ready` and `laser_ready` drive the hold multiplexer
  of their output registers. `pix_in_valid` and `pix_in_sof` also reach the
  `pix_in_ready` register through two gates, so that no sof is taken before
  its frame is decided. These are the only inputs with logic in front of
  their flip-flops.
- `ahb_hburst`, `ahb_hprot` and `ahb_htrans[0]` are not used, and
  `test_mode` is held low in the functional mode. These ports have no timing
  arcs in the functional models, and the chip treats them as static.
- In the functional mode the scan ports, `scan_en` and the resets are bounded
  to one `core_clk` period without clock latency and have no hold check. In
  scan shift `scan_en` and `test_mode` are static.

Resets
------

Each domain has its own asynchronous, active-low reset pin, synchronized
inside the block by three stages on its own clock. Either reset can be
asserted alone, and when both are, their order is free.

==============  =====================  =========================================
reset           minimum low time       ports while the reset is low
==============  =====================  =========================================
`core_rst_n`    16 `core_clk` cycles   `stat_ready` and `pix_in_ready` low from
                with both clocks       one cycle before the logic enters reset,
                running                and `pix_out_valid` and `laser_valid` low
`fabric_rst_n`  8 `fabric_clk` cycles  a transfer on one of the first three
                with both clocks       `fabric_clk` edges after the pin falls
                running                may act or be abandoned, and from the
                                       fourth edge `ahb_hreadyout` is high and
                                       every transfer ignored
==============  =====================  =========================================

- A reset ends three cycles of its clock after its pin rises. From the next
  cycle every port takes transfers normally.
- A core reset alone clears the frame state and ends a kernel load, but keeps
  the kernel memories, which are not reset. A fabric reset alone returns the
  registers to their reset values, which become the committed set, and the
  core keeps running its frames.
- The interface document, section "Resets", gives the full effect of each
  reset and what a transfer between the domains does when one side resets.

Start-up
~~~~~~~~

1. Assert both resets with both clocks running, for at least the minimum
   lengths above.
2. Release them in either order.
3. Load the kernels: `KERNEL_CTRL.OPEN`, poll for the grant, write the 1,024
   words of the `KERNEL` window, `KERNEL_CTRL.COMMIT`.
4. Write the configuration registers and `COMMIT`.
5. Start the tap and the pixel streams. The first pixel frame whose tap frame
   was complete is compensated, and earlier ones pass at unity gain.

Streams
-------

- The frame-buffer writer and reader number their buffers with the same 2-bit
  frame index, and the block pairs each pixel frame with its tap frame by that
  index.
- The tap is held (`stat_ready` low) while the frame two back still owns its
  buffers, at a frame start and ahead of a frame's last beat. It is also held
  after a sof that cuts a frame short, until the cut frame's statistics are
  written, and for up to three cycles at every third sof once frames follow
  each other with no idle cycle (interface, "Statistics tap").
- The pixel input is held at a frame start until that frame's field is built,
  at most 100,000 cycles after the last tap beat.
- The laser driver applies each set of zone powers when the pixel frame with
  the same index is shown.

Test interface
--------------

The block has full scan. Every flip-flop but those of the reset synchronizers
is a scan flip-flop, and the chains never mix clocks, so there are no lockup
latches. Scan shift runs both clocks at 100 MHz from their own pins.

- `test_mode` is high in every scan mode. It bypasses the reset synchronizers,
  so that the reset pins drive the resets directly. It must be held low in the
  functional mode.
- `scan_en` selects the scan input of every scan flip-flop and is the test
  enable of every clock gate, so that every gated clock runs while it is
  high.
- The scan flip-flops have an inverting output only, so a chain inverts the
  shifted data when its length is odd.

.. include:: integration_chains.rst

Hand-off views
--------------

`make handoff` builds the views from the routed database into build/handoff/,
with a README that names the commit and the database. `make handoff-views`
copies the abstract and the six timing models to views/, where they are
committed. The committed views carry no date or path, so that a build from the
same database gives the same bytes. `make handoff-tables` writes the three tables included
above.

==================================  ==========================================  =============================================
view                                contents                                    leaves out
==================================  ==========================================  =============================================
capricorn_lds.gds                   layout of the block                         the SRAM layouts, since each SRAM is an empty
                                                                                cell of its master's name, for the chip's GDS
                                                                                merge to fill from its memory library
capricorn_lds.lef                   signal pins on the outline, supply pins on  antenna data, and any free track over the
                                    M9 under the bumps, every used layer        block
                                    obstructed over the outline
capricorn_lds_func_{ss,tt,ff}.lib   timing models of the functional mode        see below
capricorn_lds_shift_{ss,tt,ff}.lib  timing models of scan shift                 see below
capricorn_lds.v                     netlist of the routed block                 taps, fillers and supply connections
capricorn_lds_pg.v                  the same with supply connections            taps and fillers
capricorn_lds.spef                  parasitics of the routed block              other RC corners, since the PDK has one set
                                                                                of extraction rules and this one serves SS,
                                                                                TT and FF
capricorn_lds_{func,shift}.sdc      the block's constraints of each mode        the chip's clock definitions and paths
==================================  ==========================================  =============================================

Each timing model was written in a session of its own, with only its corner's
cell libraries loaded, from its mode's constraints without the
set_driving_cell line. With several corners loaded, the fast model would take
the slow clock-to-output and hide hold misses at the top. With the driver in
the constraints, every arc from a clock port would include its delay. The
models leave out:

- The exceptions given with -to or -through, which the model writer drops.
  The bound on `scan_out` in the functional mode is therefore not in the
  models.
- The 5% derates on the delay arcs, which the top applies as to its own
  cells. The setup and hold arcs already contain the block's derates, so the
  top must not derate them again.
- Every arc of a port held by case analysis (`test_mode` in both modes, and
  `scan_en` in scan shift) or not used (`ahb_hburst`, `ahb_hprot`,
  `ahb_htrans[0]`).
- Power and leakage. The area of each model is the block's cell area, not
  its outline.

The SRAMs have typical timing views only, which every corner reads, so every
path through a macro is an estimate at SS and FF. In scan shift the data inputs
keep setup and hold arcs to their scan flip-flops, because those cells also
have data arcs with no condition on the scan enable.

The SPEF is the flow's final extraction, made by the same extractor with the
same rules as sign-off's, and the models were timed on it.

The SDC of each mode is the committed constraint file with the reference
register of each clock written in, since the procedure that finds it on the
layout is part of the sign-off installation. The register is the one nearest
the mean arrival of the port registers at SS. Because it is inside the block,
a chip that reads the SDC must put the block's instance path in front of its
name.

`make handoff-check` times the SS functional model and the flat layout under
the same plain constraints (propagated clocks, 5% derates, the functional
uncertainties, a 5 fF load and port delays of zero) at `pix_out_data[71]`,
`pix_in_data[100]`, `laser_data[5]` and `ahb_hrdata[9]`. It prints the late
and early clock-to-output at each output and the setup and hold at each input
for both, and fails where they differ by more than 3 ps.
`make handoff-check-selftest` makes one late arc of `pix_out_data[71]` 12 ps
slower in a copy of the model, and passes only if the check then fails on that
figure alone.

Changes from the released layouts
---------------------------------

Both parts are laid out again from one mended RTL (README, "Status"). For the
chip, the following change:

- Behaviour at the streams, at a `COMMIT` as the core leaves reset and at
  `STATE[0]` after a fabric reset, as the interface states (design review,
  "Faults of releases 1.1 and 1.2").
- Pin positions along each edge. Every pin keeps its edge, layer and budget.
- The abstracts and timing models in views/ (120 Hz part) and
  views/capricorn_lds_240/ (the grade's top), and the scan chains' lengths.

These do not change: the outline of each part, the supply pins and bump
lattice, the clocks, resets, port budgets and modes, the register map, the
start-up sequence, and the hardened pass `lds_pass` with its views.

240 Hz grade
------------

The 240 Hz grade is the same block at four lanes, built as the
top `capricorn_lds_240` around the hardened pixel pass `lds_pass`, instance
`u_pass` (specification, "Parameter and grades" and "Floorplan of the 240 Hz
grade"). The chip sees one block, `capricorn_lds`, with the same ports and the
same register map as the 120 Hz part. What differs for the chip is below;
everything else in these notes holds for both.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 310.61 x 221.94 um, with the origin at the lower left corner.
The pins are on the same edges and layers as at the 120 Hz part, but the pixel
input and output stand within the pass's height, at y 6.48 to 43.74 um, facing
its pins. `core_clk` is at x 155.3 um on the south edge and `fabric_clk` at
x 298.6 um.

Hand-off views
~~~~~~~~~~~~~~

`make LEVEL=capricorn_lds_240 handoff` builds the grade's views into
build/capricorn_lds_240/handoff/, with a README, in the same way and with the
same file names as the 120 Hz part's (section "Hand-off views" above).
`make LEVEL=capricorn_lds_240 handoff-views` copies the abstract and the six
timing models to views/capricorn_lds_240/, where they are committed, and
sign-off compares them with those just built.

- The GDS holds the pass's layout, merged in; the SRAMs are empty cells, as
  at the 120 Hz part.
- The netlists name the pass as a cell, `lds_pass`. Its own netlist,
  parasitics, abstract, timing models and scan chain list are the pass
  level's views (`make LEVEL=lds_pass handoff`, build/lds_pass/handoff/), whose
  abstract, timing models and chain list are committed in views/.
- The SPEF holds the top's wires only; the pass's wires are in the pass's
  SPEF. There is one RC corner, as at the 120 Hz part.
- The timing models time the paths through the pass on the pass's own model
  of the same corner. In scan shift, too, they read the pass's model of the
  functional mode, as the top's layout flow and sign-off do.
- What the timing models leave out is as at the 120 Hz part: no OCV derate on
  the delay arcs, one RC corner, and SRAMs with a typical view only.

`make LEVEL=capricorn_lds_240 handoff-check` compares the SS functional model
with the flat layout at the same four ports as the 120 Hz part's check.

Port budgets
~~~~~~~~~~~~

The budgets by edge are those of the 120 Hz part (section "Port budgets"),
with one exception. The pixel input's ready is a registered term ANDed in the
same cycle with a term from `pix_in_valid`, `pix_in_sof` and `pix_in_frame`
(interface, "Pixel input at four lanes"), so these three inputs have a path
to the output `pix_in_ready`:

- The path is a 2-bit compare and an AND-OR gate inside the pass, and the
  top's buffers at the two pins. With 285 ps for the reader on each side and
  21 ps of uncertainty, it has 714 - 285 - 285 - 21 = 123 ps inside the block
  at SS. The top's buffers and wires take about 21 ps in and 19.3 ps out, 3 ps
  are kept back, and the pass takes 79.8 ps (specification, "Floorplan of the
  240 Hz grade").
- The reader must never drive `pix_in_valid`, `pix_in_sof`, `pix_in_frame` or
  `pix_in_data` from `pix_in_ready` in the same cycle. A reader that did so
  would close a loop through the block.
- The chip's timing must see the path as one from an input to an output port,
  with both budgets, and must not cut it as a false path.

The pass's timing models, and so the block's, carry this path as
combinational arcs from the three inputs to `pix_in_ready`.

Clocks
~~~~~~

Both clocks have the same pins, frequencies and modes as at the 120 Hz part.
The table is read from the flat clock check of both levels' final layouts
(`make grade-clock`), which times the pass from its netlist inside the top.

.. include:: integration_240_clocks.rst

- Insertion and the 380 ps limit are counted as at the 120 Hz part. The pass's
  clock pin is fed early by the pass's own insertion (204 ps at SS), so that
  its pixel port registers fall within the spread of the top's port registers.
  The port-register column counts both levels' port registers, those in the
  pass in brackets, and the spread is theirs together against the
  specification's 30 ps.
- `fabric_clk` has a designed tree at the grade: a root buffer at its pin,
  BUFx16f repeaters up the east side at most 110 um apart, and a branch at the
  median of its registers under the AHB pins, from which the leaves are built.
  The three registers of its reset synchronizer by the south edge hang off a
  second buffer beside the root, delayed to the branch's arrival at SS.

Resets
~~~~~~

The reset pins, their synchronizers and their minimum lengths are those of the
120 Hz part (section "Resets"). The pass takes the top's synchronized core
reset; it has no reset pin of the block's own.

Scan
~~~~

The grade has the same 17 chains and scan ports. Chains 0 to 7 run through the
pass: each enters the pass at its scan input, runs through the pass's chain of
that number and comes back to the top. The table is read from the scan check
of both levels' final netlists (`make grade-scan`), which shifts a pattern
through every chain and back.

.. include:: integration_240_chains.rst

A load or unload takes as many shift cycles as the longest chain has
registers, at 10 ns each at 100 MHz.

Power and bumps
~~~~~~~~~~~~~~~

The grid is the 120 Hz part's: M1 and M2 rails, M5, M6 and M7 straps and a mesh
on M8 and M9, fed from the bumps alone. Over the pass the top's M1, M2, M5 and
M6 stop at the pass's edge, and its M7 straps cross the pass and land on the
pass's M6 supply straps, which are its supply pins; below them the pass has
its own rails and M2 to M6 grid. The bump lattice is the 120 Hz part's
shifted so that a row of VDD bumps crosses the pass a quarter of the way up,
and a row of VSS bumps 25 um above it. The bump centres count from the
block's origin:

====  ============================  ============================  =====
net   x (um)                        y (um)                        bumps
====  ============================  ============================  =====
VDD   45.80 + 50 i, i = 0 to 5      15.80 + 50 j, j = 0 to 4      30
VSS   20.80 + 50 i, i = 0 to 5      40.80 + 50 j, j = 0 to 3      24
====  ============================  ============================  =====

The pads of the top VDD row (y 215.80 um) reach 1.86 um beyond the north edge;
their source points within the outline are those in the bump file.

.. include:: integration_240_power.rst

- Power is sign-off's at TT, with the pass's own sign-off power inside it,
  the same at both workloads. The drop columns are at the workload's own
  power; the limit is the specification's 3% at 1.25 times it.
- Sign-off's drop at the top's own cells comes from its per-pin voltages. Its
  drop at `u_pass` is an open item with a reason that starts with 'tool:':
  sign-off draws the pass's whole current at one point of each of its supply
  straps, which makes most of that figure. The flat analysis of both levels
  (`make grade-ir-flat`) stands in for it. It solves the top's and the pass's
  grids together with every cell's current at its own place, and on the top
  alone it gives sign-off's drop at the top's cells within 0.5 mV.
- The solve draws more than the pixel pass at the grade too, so the map below
  is the solve's.

.. figure:: ir_map_240_solve.png
   :width: 90%

   Drop of each rail of the 240 Hz grade in the solve, from sign-off's
   per-pin voltages at the top, the pass drawn at its one point (solve run of
   make signoff-240 --record in run record "Release 1.1", estimate).

.. figure:: ir_map_240_flat_solve.png
   :width: 90%

   Drop of each rail of the 240 Hz grade in the solve, from the flat analysis
   of both levels (make grade-ir-flat in the same run, estimate).
