Capricorn-LDS specification
===========================

Capricorn-LDS is the local-dimming solver of a laser pixel-shift projector
controller. Each input frame is shown as two diagonally shifted subframes of up
to 3840 x 2160 pixels. While a frame is written to memory, the block collects
the peak and mean of each of the 512 laser zones (32 x 16) of each subframe.
After the frame it solves the zone powers of both subframes jointly, builds a
backlight field from them, and compensates every pixel for that field as the
frame is read back. The zone powers go to the laser driver.

The block is one flat level, `capricorn_lds`, on ASAP7, with a 1.4 GHz core
clock (`core_clk`) and a 400 MHz AHB-Lite clock (`fabric_clk`). Ports,
registers and reset behaviour are in the interface document. This document
gives the function exactly enough for a bit-exact model, the frame timeline,
the memories, and the physical plan.

Parameter and grades
--------------------

The lane count is set by the define `LDS_LANES` (2 when undefined), which the
package turns into the lane count of the top and the default of `lds_pass`.
Two grades are built:

==================  =====  ============  =====================  ==================================
grade               lanes  pixel rate    level                  synthesized size
==================  =====  ============  =====================  ==================================
120 Hz              2      2.8 Gpixel/s  `capricorn_lds`        113,058 cells and 24 macros
240 Hz              4      5.6 Gpixel/s  `capricorn_lds_240`    88,149 cells, 24 macros and `u_pass`
240 Hz, pixel pass  4                    `lds_pass`             39,103 cells
==================  =====  ============  =====================  ==================================

With two lanes a beat of four pixels takes two cycles. A 120 Hz input over both
subframes needs 2 x 3840 x 2160 x 120 = 1.99 Gpixel/s, 1.43 pixels per cycle.
Three lanes bring no rate over two, because a beat is never split across
cycles in another way, so three is not a grade. The trial synthesis of the
flat block gave 128,371 cells at four lanes, 120,444 at three and 111,889 at
two (run record "Trial synthesis and the lane count").

The 240 Hz grade takes one beat per cycle against the 2.84 pixels per cycle of
a 240 Hz input. The flat four-lane block is larger than one level that
sign-off fits here, so the grade hardens the pixel pass (pixel input, field
fetch, four lanes and pixel output) as `lds_pass`, one instance `u_pass`, and
builds the rest around it as the top `capricorn_lds_240`. The trial synthesis
of the two levels (run record "Trial synthesis of the 240 Hz grade") gave
39,103 cells and 6,077 um2 for the pass against the planned 42,000, and
88,149 cells and 31,608 um2 (18,905 um2 of it SRAMs) for the top around it
against the planned 86,000. These are the corrected planned sizes. The pixel
input of the grade decides each sof before taking it, with a same-cycle path
from the pins to `pix_in_ready` (interface, "Pixel input at four lanes").

Both grades are built from one RTL. Besides the lane count and the pixel
input's decision before the sof is taken, these parts differ at four lanes:

- The open flag of the pixel input stays shut in the cycle after a sof is
  taken, so that a sof of the same index right behind it waits for its own
  decision.
- The pixel output registers a stall flag (`pix_out_valid` high and
  `pix_out_ready` low at an edge), and the pixel input clears the registered
  term of `pix_in_ready` in the cycle after it. A stall then takes beats on
  its first two edges at most.
- The sequencer counts a tap sof as in flight two cycles earlier (interface,
  "Pixel stream"). Its decisions are otherwise the same.

The pass's scan inputs are joined to the top's `scan_in[7:0]` in the RTL, as
the grade's layout joins them. The assertions judge only after four clock
edges with their reset on, since sign-off simulates one level's RTL beside the
other's netlist from random starts.

Arithmetic
----------

All values are unsigned integers unless marked signed. `>>` on a signed value
is an arithmetic shift (rounding towards minus infinity). `clamp(x, lo, hi)`
limits x to the closed range. W and H are the frame's width and height from
its configuration.

Statistics
~~~~~~~~~~

For each pixel, v = max(R, G, B). The zone of pixel (x, y) of a subframe is
zx = x / Zw and zy = y / Zh, with Zw = W / 32 (a multiple of 4, so a beat never
straddles two zones) and Zh = H / 16. Zone z = 32 zy + zx.

For each zone and subframe:

- peak = the largest v (12 bits);
- sum = the sum of v (at most 16,200 x 4095, 26 bits);
- mean = (sum x R) >> 26, with R = floor(2^26 / (Zw x Zh)) computed once per
  frame. The mean never exceeds 4095.

Targets and start
~~~~~~~~~~~~~~~~~

t = (peak + mean + 1) >> 1 for every zone (12 bits). The solve starts from
p = min(t, ZONE_LIMIT).

Solve
~~~~~

Kernel sample k_s[r][c] (r, c from 0 to 31) is subframe s's kernel. The zone
coupling uses 25 taps per subframe, for zone offsets dx, dy from -2 to 2:

    c_s(dx, dy) = k_s[16 + 7 dy][16 + 6 dx]

(zone pitch at 4K is 6 samples across and 6.75 down; 7 is the nearest whole
step, and 14 the nearest to 13.5). A zone outside the 32 x 16 grid contributes
0. One iteration, for both subframes with their own taps, is:

1. Residual, for every zone z = (zx, zy)::

       a_z = sum over dx, dy of c(dx, dy) x p[zx - dx, zy - dy]
       r_z = clamp((a_z >> 16) - t_z, -32768, 32767)        (16-bit signed)

2. Gradient and step, for every zone::

       b_z = sum over dx, dy of c(dx, dy) x r[zx + dx, zy + dy]   (signed)
       g_z = b_z >> 16                                             (signed)
       p_z = clamp(p_z - ((STEP x g_z) >> 8), 0, ZONE_LIMIT)

   Step 2 uses only r, so p is updated for all zones from the residuals of
   step 1 (a Jacobi update).

3. Total limit, over both subframes together::

       T = sum of p over the 1,024 zones of both subframes
       if T > TOTAL_LIMIT:
           q = floor(TOTAL_LIMIT x 2^16 / T)                (16 bits, q < 2^16)
           p_z = (p_z x q) >> 16 for every zone of both subframes

The solve runs `SOLVE.iterations` iterations. The total limit is applied at
the end of each iteration only, never to the start powers. The final p of each subframe is
the frame's zone power (12 bits).

Field
~~~~~

The field of each subframe is 96 x 54 points of 16 bits, one for each 40 x 40
pixel cell, at pixel (40 fx + 20, 40 fy + 20). The field is always 96 x 54;
points outside a smaller frame are built and not used.

Each zone adds its power times its kernel into the field. The zone's centre
is at cx = Zw zx + Zw / 2 and, doubled to stay whole, cy2 = 2 Zh zy + Zh. The
kernel sample nearest a field point is taken, so a zone adds to 16 x 16 points:

    qx  = (cx + 10) / 20             qy  = (cy2 + 20) / 40
    fx0 = ceil((qx - 17) / 2)        fy0 = ceil((qy - 17) / 2)
    sc0 = 2 fx0 + 17 - qx            sr0 = 2 fy0 + 17 - qy      (0 or 1)

The ceiling is the true one for negative values too (fx0 = -8 for qx = 1).

For i and j from 0 to 15 the point (fx0 + i, fy0 + j), if it lies within
0..95 and 0..53, becomes

    f = min(65535, f + ((p x k_s[sr0 + 2 j][sc0 + 2 i]) >> 16))

The shift is the solve's, so a field point is on the scale of the zone powers
and of `FIELD_NORM` (4096 is about full light). Points start at 0 for every
frame. Zones are added in raster order (zone 0
first), and within a zone row j = 0 first. Because every step only adds and
saturates at the top, the order does not change the result.

Compensation
~~~~~~~~~~~~

For pixel (x, y) of subframe s, with f the field of that subframe:

- Horizontal: u = x - 20. If u < 0 then fx = 0 and wx = 0. Otherwise fx = u / 40
  and wx = WT[u mod 40], where WT[i] = (64 i + 20) / 40 (0 to 62). If fx >= 95
  then fx = 95 and wx = 0. fx1 = min(fx + 1, 95).
- Vertical, in the same way with v = y - 20, fy, wy, the limit 53 in place of
  95, and fy1 = min(fy + 1, 53).
- Interpolation:

      h0 = f[fy][fx] (64 - wx) + f[fy][fx1] wx
      h1 = f[fy1][fx] (64 - wx) + f[fy1][fx1] wx
      L  = (h0 (64 - wy) + h1 wy + 2048) >> 12              (16 bits)

- Reciprocal: if L = 0 the gain is G = 65535. Otherwise e is the position of
  the leading one of L (0 to 15) and m = L << (15 - e), so 2^15 <= m < 2^16.
  With i = m[14:9]:

      y0  = RT[i], RT[i] = (2^31 / (2^15 + 512 i + 256) + 1) >> 1
      d   = 2^31 - m x y0
      y1  = (y0 x (d >> 15)) >> 15
      G   = min(65535, (FIELD_NORM x y1) >> (3 + e))

  G has 12 fraction bits, so 4096 is unity.
- Output: each of R, G and B becomes min(4095, (C x G + 2048) >> 12).

A pixel frame without a field uses G = 4096, which passes every pixel
unchanged.

The reference model in model/ implements exactly these steps.

Frame timeline
--------------

Frames are numbered N in tap order. Frame N owns slot N mod 2: its
configuration copy, its statistics buffers and its power buffers. The field
banks hold the field of one frame at a time.

============  ==================================  ===========================  =========================
phase         starts when                         reads                        writes
============  ==================================  ===========================  =========================
collect       first tap beat of frame N           tap, committed set           statistics [slot],
                                                                               configuration [slot]
solve         collector's last statistics write   statistics [slot], kernel    power [slot], statistics
              of a complete frame N, field build  taps, configuration [slot]   [slot] (targets and
              N-1 done, no kernel load granted                                 residuals)
link          solve N done, link N-1 done         power [slot]                 laser port
field build   solve N done, pass N-1 ended        power [slot], kernels,       field banks
                                                  configuration [slot]
pass          pixel sof with N's index and        field banks, pixel input,    pixel output
              field N built                       configuration [slot]
============  ==================================  ===========================  =========================

Frame ownership
~~~~~~~~~~~~~~~

- A slot is owned by frame N from its first tap beat until its pass has ended
  and its link is done, and, for a frame skipped while its field build runs,
  until that build ends. Only then can frame N+2 start: the tap holds the sof
  of frame N+2 until slot N mod 2 is free.
- An incomplete tap frame frees its slot at once. Its solve, link and field
  build count as done, and a pixel frame with its index passes at unity gain.
- A pass ends at its last beat, at an early pixel sof, or as skipped when a
  pixel sof arrives with the index of a newer tap frame.
- A pass can also read a field whose frame has already passed, while the
  field banks still hold it (interface, "Pixel stream"). No field build starts
  while any compensated pass runs.
- Solve N waits for field build N-1, so the solver and the field builder never
  share the MAC slices or the kernel memories.
- The field builder has priority on the power buffer; the link reads it in the
  free cycles.

Schedules
~~~~~~~~~

The solve and the field build run fixed schedules whose length depends only on
the iteration count: every zone and every kernel sample is processed. At 8
iterations:

=============  ===========================================================  =========
step           work                                                         cycles
=============  ===========================================================  =========
targets        512 zones per subframe, both slices at once                  600
iterations     8 x 2 passes x 512 zones x 25 taps / 16 MACs                 12,800
total limit    per iteration one sum, one division, one scale pass          2,400
field build    2 subframes x 512 zones x 16 rows x 2 cycles                 32,800
fill, drain    pipelines and memory latency                                 1,500
total                                                                       about 50,000
=============  ===========================================================  =========

The requirement is at most 100,000 cycles from the last tap beat to the field
built, which the bench measures as `solve_cycles`.

Memories
--------

Every memory is single-port, 64 or 256 bits wide, behind a wrapper that
registers its inputs and its read data beside the macro. Read data appears
three cycles after the request is presented to the wrapper. The wrappers gate
the macro's clock with the request.

============================  ================  ========================================
memory                        macro             content
============================  ================  ========================================
kernel, subframe s, copy c    fakeram7_64x256    word w: sample row w / 2, columns
(4)                                              16 (w mod 2) to 16 (w mod 2) + 15,
                                                 column n of the word in [16n+15:16n].
                                                 Both copies hold the same kernel; a row
                                                 is read whole as word 2r from copy 0 and
                                                 2r + 1 from copy 1.
power, slot b, subframe s     fakeram7_128x64    word w: zones 4w to 4w + 3 in 16-bit
(4)                                              slots, zone 4w in [15:0], power in
                                                 [11:0] of a slot
statistics, slot b,           fakeram_256x64     word w: zones 2w and 2w + 1 in 32-bit
subframe s (4)                                   halves, zone 2w in [31:0]. After
                                                 collection a half holds peak [11:0] and
                                                 mean [23:12]; during the solve, target
                                                 [11:0] and residual [31:16]
field, row group g, bank k    fakeram_256x64     field point (fx, fy) of subframe s in
(12)                                             group g = fy mod 2, bank
                                                 k = (fx / 4) mod 6, word
                                                 (27 s + fy / 2) x 4 + fx / 24, bits
                                                 [16 (fx mod 4) + 15 : 16 (fx mod 4)]
============================  ================  ========================================

A window of 24 consecutive points of one field row is one word from each of
the six banks of its group. The field fetch reads a row pair (one row from
each group) once per window, plus the first word of the next window, so that
it holds 25 points of each row.

Clocks, resets and modes
------------------------

=============  =============  ==========================  ===========================
clock          port           period                      notes
=============  =============  ==========================  ===========================
core_clk       core_clk       714 ps func, 10 ns shift    setup uncertainty 21 ps,
                                                          hold 8 ps, 5% OCV
fabric_clk     fabric_clk     2.5 ns func, 10 ns shift    75 ps uncertainty,
                                                          asynchronous to core_clk
=============  =============  ==========================  ===========================

- Modes `func` and `shift`. Shift runs both clocks at 100 MHz from their own
  pins with `scan_en` = 1 and `test_mode` = 1.
- Each reset pin passes a three-stage synchronizer on its own clock that
  asserts and releases synchronously. The ready outputs take the second stage,
  so they fall one cycle before the logic enters reset. The logic takes the
  third stage as a synchronous reset. Only control state is reset.
- Every functional clock gate is open while its domain is in reset, so that
  the gated flip-flops see the reset.
- The crossings are the configuration transfer (four-phase request and
  acknowledge levels through two-stage synchronizers, data held stable), the
  state snapshot in the other direction, and kernel writes with the core's
  accept or reject.
- The fabric reset does not clear the fabric side of the state snapshot. It
  is cleared only while the core domain is in reset, as the core's own state
  and counts are, so its handshake runs on through a fabric reset.
- Full scan: every flip-flop except the reset synchronizers' is a scan
  flip-flop. 16 chains on `core_clk` and one on `fabric_clk` (bit 16). No chain
  mixes clocks.
- Clock gating: every memory clock, the MAC slices, the field fetch windows
  and the lanes are behind `lds_clock_gate` (ICGx1). Its test enable is
  `scan_en`.

Units
-----

===================  ====================  =====================================================
unit                 module                function
===================  ====================  =====================================================
statistics           `lds_stats`           tap port, zone peak and sum of one zone row, means,
                                           writes the statistics buffers
MAC slices (2)       `lds_mac_slice`       16 lanes of 17 x 16 signed products into 40-bit
                                           accumulators, one slice per subframe
zone solver          `lds_solver`          targets, iterations, total limit
field builder        `lds_field_builder`   clears and builds the field banks
compute              `lds_compute`         the two slices, the solver and the field builder
sequencer            `lds_sequencer`       frame slots, phase starts, kernel load grant, events
field fetch          `lds_field_fetch`     25-point windows of a row pair, point select
compensation lanes   `lds_lane` x LANES    interpolation, reciprocal, gain, round and clamp
pixel gearbox        `lds_pixel_in`,       pixel port skid buffers, beat position, lanes
                     `lds_pixel_out`       feed and output packing
pass                 `lds_pass`            the pixel path
laser link           `lds_laser_link`      zone powers to the laser driver
registers            `lds_regs`            AHB-Lite subordinate on `fabric_clk`
crossings            `lds_cfg_cdc`,        committed set and state, kernel writes
                     `lds_kernel_cdc`
wrappers             `lds_sram_*`,         every memory, clock gate and synchronizer
                     `lds_clock_gate`,
                     `lds_sync`,
                     `lds_reset_sync`
===================  ====================  =====================================================

The SRAMs simulate on the project's own models in sram/ (plain overwrite,
whole-word writes). The kit's model of fakeram_256x64 ORs each write into the
old word, and its fakeram7 models have no behaviour, so neither can check the
solver's residual rewrites or the field's read-modify-write.

Compensation lane pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel latency limit is 32 cycles, set by the formatter's line timing. The
lane plans about 20 stages: input register, cell and weights, point select,
horizontal interpolation (2), vertical interpolation (2), normalization,
table, Newton product (2), Newton correction (2), gain (2), colour products
(2), round and clamp, output register. The gearboxes and skid buffers add
about 4. Every multiplier has two stages.

Floorplan
---------

The core is sized from 62% utilization, counting standard cells and macros
over the core area, at an aspect ratio of 1.4:1. The macros take 18,905 um2:

==================  =====  ================  ==========
macro               count  size (um)         area (um2)
==================  =====  ================  ==========
fakeram7_64x256     4      33.25 x 46.80     6,224
fakeram7_128x64     4      16.72 x 21.60     1,445
fakeram_256x64      16     16.72 x 42.00     11,236
==================  =====  ================  ==========

With the plan's estimate of 13,200 um2 of standard cells the core is about
270 x 192 um. The flow derives the real size from the synthesized area. The
frozen RTL gives 19,113 um2 of standard cells, so the outline is:

==============  ==========================  ==========
outline         size (um)                   area (um2)
==============  ==========================  ==========
core            293.92 x 208.71             61,344
die             298.24 x 213.03 (1.400:1)   63,534
==============  ==========================  ==========

Every macro has its signal pins on one side edge, on M4. The macros therefore
stand in facing pairs, mirrored (MY) on the left of a pin channel and
unrotated (R0) on the right, and are never turned by 90 degrees. M5 to M7
stay free over them.

=============  ===========  ===========  ===================================================
region         x (um)       y (um)       contents
=============  ===========  ===========  ===================================================
kernel row     0 to 195     145 to 192   K0, K1 around MAC slice 0; K2, K3 around MAC
                                         slice 1
power, regs    195 to 270   145 to 192   P0 to P3 as two facing pairs, registers, crossings
                                         and laser link under the AHB and laser pins
middle         0 to 270     92 to 145    S0 to S3 as two facing pairs with the statistics
                                         collector by the tap pins; solver, field builder
                                         and sequencer
field banks    4 to 266     50 to 92     F0 to F11 as six facing pairs with pin channels of
                                         about 10 um; even row group west, odd group east
pass           0 to 270     0 to 50      pixel input west, field fetch under the banks,
                                         lanes 0 to 3 west to east, pixel output east
=============  ===========  ===========  ===================================================

The pixels move west to east along the lanes, and the field comes down from
the bank row into them. The channels between the field banks hold only the
memories' pin registers and hold buffers: 276 scan flip-flops, the buffers and
taps need 180 to 210 um2 against about 420 um2 in a 10 um channel.

Pins: `stat_*` on the west edge upper half, `pix_in_*` west lower half,
`pix_out_*` east lower half, `ahb_*` and `laser_*` north east part, clocks,
resets, scan and test south, with `core_clk` at the middle of the south edge
and `fabric_clk` south-east.

Floorplan of the 240 Hz grade
-----------------------------

The pixel pass is hardened at 62% of its own synthesized area as a band of
130 rows along the south of the top. Its field port faces the bank row in
twelve equal slots across its north edge, bank i in slot i from the west, and
the sequencer's pins share the two middle slots. The pixel input is on its
west edge, with the four inputs of the port-to-port path next to
`pix_in_ready` at its middle, and the pixel output on its east edge. `clk` is
at the middle of its south edge, with the scan and reset pins beside it. The
pass routes signals on M2 to M6 and brings its supply up to M6 straps, which
are its supply pins. Nothing of it is drawn on M7 or above.

The top's die is (top cell area + SRAMs + pass outline) / 0.62 at 1.4:1, each
by its footprint in the synthesized netlist, as the floorplan records the
starting utilization: (13,163 + 18,905 + 10,660) / 0.62 = 68,916 um2, rounded to
whole rows and sites. (Synthesis's own area figure for the top's cells is
12,712 um2; the first placement sized the die from it, at 308.83 x 220.59 um,
and started at 62.7%.) These are the outlines:

=====================  =======================  ====================  ==========
level                  die (um)                 core                  area (um2)
=====================  =======================  ====================  ==========
`capricorn_lds_240`    310.61 x 221.94 (1.4:1)  806 rows x 5,672      68,936
`lds_pass`             286.09 x 37.26           130 rows x 5,258      10,660
=====================  =======================  ====================  ==========

=================  ==========================  =================================================
region             position (um, die)          contents
=================  ==========================  =================================================
clock strip        y 2.16 to 6.48              clock root, the pass's clock drivers, south pin
                                               buffers
pixel pass         x 12.26 to 298.35,          `u_pass` (R0)
                   y 6.48 to 43.74
field bank row     from y 45.90                F0 to F11, bank i over the pass's field slot i,
                                               with pin channels of 13.88 um
middle band        above the bank row          statistics collector, solver, field builder and
                                               sequencer
kernel row, power  north                       kernel SRAMs; zone power SRAMs, registers and
                                               crossings under the AHB and laser pins
=================  ==========================  =================================================

`pix_in_*` and `pix_out_*` stand on the west and east edges within the pass's
height, facing its pins. `core_clk` enters at x 155.3, across from the pass's
own clock pin. The top's M1, M2, M5 and M6 straps stop at the pass's edge,
and its M7 straps cross the pass and land on the pass's M6 supply pins. The
bump lattice is the 120 Hz part's, shifted north by 17.3 um so that a row of
VDD bumps crosses the pass a quarter of the way up (y 15.8 um) and a row of
VSS bumps 25 um above it (y 40.8 um).

The root buffer of `core_clk` stands under the pass, and the trunk runs over
it on M7 to the branch at the die centre. The pass's clock pin is fed from the
root through a chain of buffers, so that it arrives at the top's port-register
mean less the pass's own insertion (204 ps at SS). A net of the tree with
registers both south and north of the pass drives those beyond the pass from a
copy of its driver beside it, so that no net of the tree carries other
registers' load over the pass (one such leaf net crossed it and read 62.8 ps
at TT against the 60 ps of every clock pin).

At the grade's top `fabric_clk` enters at the south-east (x 298.6 um), about
320 um from its registers under the AHB pins. A root buffer at the pin drives
BUFx16f repeaters north along the east side, past the east ends of the pass
and the bank row, and then west to a branch buffer at the median of the 402
fabric registers, with no step longer than 110 um. The tree builder builds
only the leaves below the branch. The three flip-flops of the fabric reset
synchronizer stand by their reset pin on the south edge, so they are fed from
a second buffer beside the root, with delay buffers that bring them to the
branch's arrival at SS, and their clock does not run north and back. The skew
between any two fabric registers must be at most 30 ps in the functional
mode, and every tree pin keeps the 60 ps slew limit at TT. The 120 Hz part
keeps the tree builder's own tree for `fabric_clk`.

The pass is timed with the top's real boundary: for each group of its ports
the weakest cell that drives it and the heaviest load that the top hangs on
it, read from the top's final netlist and parasitics at SS (a BUFx6f SLVT
buffer and 1.14 fF at the inputs of the port-to-port path, 2.14 fF at
`pix_in_ready`). The port-to-port path has 714 - 285 - 285 - 21 = 123 ps flat
at SS. On the top's final layout the top's buffers and wires take 20.7 to
21.8 ps from the four input pins to the pass (20.9 ps from `pix_in_frame[1]`)
and 19.3 ps from the pass to the `pix_in_ready` pin. We keep 3 ps back once,
in the input budgets, so the pass takes 123 - 20.9 - 19.3 - 3 = 79.8 ps from
`pix_in_frame[1]`. The sequencer's controls reach the pass's pins at most
146.5 ps after the mean register clock, and their budget of 125 ps with the
weakest driver timed in the pass keeps more than 3 ps back.

Clock tree
----------

`core_clk` enters at the middle of the south edge. The trunk runs straight
north over the bank row, where M5 to M7 are free and the 42 um crossing needs
no buffer, and branches near the die centre. The farthest sink, the north-west
kernel corner, is then about 300 um of trunk away. With LVT or SLVT tree cells
and M5 wire values we expect 290 to 320 ps of insertion there at SS; RVT would
use up the 380 ps limit.

- Insertion delay is at most 380 ps at SS for every core register and memory
  clock pin, the figure the reader and the formatter are built to.
- The port registers on the three edges lie within 30 ps of their mean arrival
  (the sign-off limit for ASAP7).
- The memory clock pins (25 fF each) are taken off before the tree. Each gets
  its own BUFx12f after its clock gate, placed at the pin and hung at the depth
  of its I/O registers' leaves, so that its slew stays within the macro's
  limits and its arrival matches its registers (no extra hold padding).
- `fabric_clk` enters at the south-east and runs up the east side to the
  registers.

Power grid and IR drop
----------------------

One supply pair, VDD and VSS. The package places a VDD bump and a VSS bump
every 50 um each way, VSS offset by 25 um, and these are the only feeds.

- M1 and M2 rails, M5 straps tied to the macros' M4 supply pins, M6 and M7
  lower straps, and M8 and M9 for power only. Signals route on M1 to M7.
- The limit is 3% per rail at 1.25 times the peak workload's power. Static
  drop scales with current, so at the workload's own power the limit is
  3% / 1.25 = 2.4%, 16.8 mV at 0.7 V. We plan 8 mV in M8 and M9, 5 mV in M6
  and M7 and 3.8 mV from M5 to the rails.
- The lower straps take at most 15% of the M6 and M7 tracks over the pass band
  and the bank channels, where the field buses and the lanes route. M8 and M9
  carry nothing else, so each rail takes about 40% of each of them, and each
  bump is given to sign-off as source points across its pad.
- SRAM power for IR: 4 mW for a macro accessed every cycle and 0.3 mW idle.
  During the pass the field banks and, because the next tap streams, the
  statistics banks count as busy.
- Peak workload: the pixel pass at full rate on an image that alternates full
  scale and zero pixel by pixel, every lane busy, the next frame's tap
  streaming. The solve and field build are measured too, and the grid is sized
  for the larger.
- First estimate: about 150 mW on 0.053 mm2, nearly 3 W/mm2. IR drop is a main
  risk of this block.

Risks
-----

- The field banks and the lanes: peak current, the field buses in the bank
  channels on M6 and M7, and the grid's straps all meet in one place.
- Port-register skew across three edges within 30 ps, with insertion held to
  380 ps.
- SRAM clock-to-output of 218 ps, plus a 10% derate because the macros have
  only a typical view, inside a 714 ps period. Every memory output is
  registered beside the macro.
- IR drop at nearly 3 W/mm2 fed from bumps alone.
