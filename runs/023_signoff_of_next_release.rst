Sign-off of the next release
============================

The layouts of both parts from the mended RTL (run record "Faults of releases
1.1 and 1.2") left one miss in the flow's own timing: the grade's top missed
setup at SS by 4.6 ps in its final stage. This record gives what sign-off made
of that layout, the stage that mends such misses by threshold swaps, and the
whole sign-off runs of both parts.

The grade's top at 76212da in sign-off's timing
-----------------------------------------------

`signoff run signoff/capricorn_lds_240.toml --only timing,power,ir` on the
build of commit 76212da (the layout of the earlier record) passed all 36 slack
items: setup +3.2 ps at SS (`laser_ready` to `u_laser.queue_count[1]`), +9.5
ps on the path to `u_laser.laser_last` that the flow had at -4.6 ps, and hold
+9.1 ps at FF. Its power and drop items could not run there, since they read
the pass's own whole run, which that build did not have; they count as not
run. Sign-off takes the input budget from another reference register at SS
(`u_compute.u_solver.power_wdata[3]`, 305.1 ps, against the flow's
`u_compute.u_mac1` register at 307.6 ps) and reads the path's OA332 gate 11 ps
faster:

.. code-block:: text

   sign-off, SS:   0.3051 ^ u_compute.u_solver.power_wdata[3]$_DFFE_PP_/CLK
                   0.3900    0.6951 ^ input external delay
                   0.0682    0.8280 v _137432_/Y (OA332x1_ASAP7_75t_R)
                             0.9198   data arrival time
                             0.0095   slack (MET)
   flow, SS:       79.45    841.67 v _137432_/Y (OA332x1_ASAP7_75t_R)
                            933.84   data arrival time
                             -4.64   slack (VIOLATED)

So nothing failed under the pending row of that miss, and the row was
removed. The flow's figure still lay under its own bar.

Threshold swaps on the routed layout
------------------------------------

The route stage repairs with both corners in one session, where the reference
register of each port budget is chosen over both corners; the final stage and
sign-off time one corner a session. The new stage 7_swap (flow/swap.tcl, grade
top only, `SWAP = 1` in its level file) times the routed layout as the final
stage does, on OpenROAD's extraction of the routed DEF at SS alone, and where
the functional setup slack is under 10 ps lets the repair change threshold
flavors only. A flavor keeps the cell's footprint, pins and obstructions, so no
wire changes. The stage fails on any other change and on a hold miss at either
corner in either mode afterwards; `make swap-selftest` plants a resized buffer
after the repair, and the stage refused it:

.. code-block:: text

   SWAP planted fault: scan_en_buffer_1_917 resized to BUFx4_ASAP7_75t_R
   SWAP not a threshold swap: moved scan_en_buffer_1_917
   SWAP not a threshold swap: resized scan_en_buffer_1_917 (BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R)
   SWAP FAIL: 2 changes other than threshold swaps

On the layout of 76212da it changed five cells, all on the `laser_ready`
paths into `u_laser`:

.. code-block:: text

   _148994_  FAx1_ASAP7_75t_L   -> FAx1_ASAP7_75t_SL
   _148996_  FAx1_ASAP7_75t_L   -> FAx1_ASAP7_75t_SL
   hold19628 BUFx2_ASAP7_75t_R  -> BUFx2_ASAP7_75t_SL
   hold21701 BUFx4_ASAP7_75t_R  -> BUFx4_ASAP7_75t_L
   hold22012 BUFx2_ASAP7_75t_R  -> BUFx2_ASAP7_75t_L

and the flow's final timing went from -4.6 to +7.3 ps at SS, with hold
unchanged (+22.0 ps at SS, +9.1 ps at FF). A build of the same flow from a
new checkout gave the same figures, and the top's views were committed from
it (the laser_ready arcs of the six timing models moved; the abstract is
byte-equal).

120 Hz part
-----------

`make signoff SIGNOFF_ARGS="--record --release"` from a new checkout of
commit 870e80c built the part to its views; every own check passed on that
build (floorplan, routed layout, clock report, SLVT share, scan shift, reset,
equivalence, model against flat timing, solve run). The sign-off command
refused the two options together ("CI and releases compare figures with the
record; write it in a run of your own"), so the whole run was started again on
the same build as `make signoff-run SIGNOFF_ARGS=--record`:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3945 s
   PASS  ir           2 of 2 items passed, 5399 s
   PASS  drc          3 of 3 items passed, 9926 s
   PASS  mutants      2 of 2 items passed, 10918 s
   PASS  faults       9 of 9 items passed, 174 s
   SIGNOFF PASS capricorn_lds: 29 passed; not applicable: lock, frozen, antenna, levels, record

The rebuilt views equalled the committed ones (rebuilt, 7 of 7), so the
layout is that of 76212da. Lock is not applicable because the checkout stood
apart from the specification's files. Figures against release 1.0's record run (runs/signoff.csv and the integration
notes' tables before this run); mutants caught 86.7% of all and 90% of the
control mutants:

=============================  ===========  ===========
figure                         release 1.0  870e80c
=============================  ===========  ===========
setup, SS (ps)                 +4.2         +17.5
hold, FF (ps)                  +8.9         +6.2
power at the pass, TT (mW)     116.1        116.3
drop, pass, worst rail (%)     1.39         0.96
drop, solve, worst rail (%)    1.61         1.61
synthesized cells              113,058      113,298
wire length (m)                1.051        1.036
=============================  ===========  ===========

runs/signoff.csv holds the figures of this run, and the integration notes'
chain, clock and power tables and drop maps are regenerated from it.

240 Hz grade
------------

`make signoff-240 SIGNOFF_ARGS=--record` from a new checkout of commit
790bcdf built the pass and the top (with the swap stage) and ran both levels'
whole runs, the top's solve run and the own checks over both levels:

.. code-block:: text

   SIGNOFF PASS lds_pass: 26 passed; not applicable: lock, frozen, macros, antenna, levels, goals, faults, record
   PASS  slack        36 of 36 items passed, 2083 s
   OPEN  ir           0 of 2 items passed, 5885 s
           fail drop/VDD: 5.0633 % (at most 2.4), 35.4 mV at u_pass (155.334, 21.52) [open: tool: ...]
           fail drop/VSS: 3.9041 % (at most 2.4), 27.3 mV at u_pass (155.334, 25.84) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 9579 s
   PASS  faults       13 of 13 items passed, 113 s
   SIGNOFF OPEN capricorn_lds_240 (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, record

The pass is unchanged and signed off again (setup +4.1 ps, hold +9.7 ps,
mutants 96.7% and control 90%). The top passed every check but the drop:
setup +7.3 ps at SS, hold +9.1 ps at FF, 119.9 mW at the pass workload and
177.2 mW at the solve, mutants 86.7% and control 95%, the 13 planted faults
caught. Sign-off 1.6d still reads the pass's whole current at one point of
each supply strap of `u_pass`, and gives the same 35.4 mV (5.06%) on VDD and
27.3 mV (3.90%) on VSS as release 1.1's run, so the two 'tool:' rows stay
open, with the flat analysis of both levels standing in:

.. code-block:: text

   workload  rail  pass cells (mV)  top cells (mV)  sign-off at u_pass (mV)
   pass      VDD   4.53             8.69            35.4
   pass      VSS   4.87             9.74            27.3
   solve     VDD   4.68             9.06            35.5
   solve     VSS   4.89             10.47           27.4

(make grade-ir-flat in the same make signoff-240, calibrated to sign-off's
figures on the top alone within 0.5 mV; limit 16.8 mV, 2.4% of 0.7 V.) The IR
sum (make grade-ir) failed as before, since it adds the pass's own drop to
sign-off's reading at u_pass; its row stays in signoff/pending.

The grade's generated tables of the integration notes (make grade-tables)
could not be made from this run, since they read the flat clock report at TT,
which fails (below); they remain those of release 1.1's run, which their
captions name.

Own checks of the grade
-----------------------

Flat timing of both levels, scan shift through the joined chains, the reset
check at four lanes, equivalence of each level, the SLVT share (9.9% over
both levels), both floorplans and the top's model against flat timing passed.
Two checks of clock slew at TT failed, on the same buffers below the clock
gate of `u_compute.u_mac1`:

.. code-block:: text

   CLOCK MISS core_clk: slew 67.2 ps at clkbuf_2_0__f__024074_/A, over 60 ps
   CLOCK MISS core_clk: slew 69.4 ps at clkbuf_2_0__f__024074__west/A, over 60 ps
   CLOCK MISS core_clk: slew 65.8 ps at clkbuf_2_0__f__024074__east/A, over 60 ps
   CLOCK MISS core_clk: slew 61.5 ps at clkbuf_2_0__f__024074__south/A, over 60 ps
   CLOCK CLOCK_REPORT 8_final typical func FAIL (4)
   HIER_CLOCK MISS core_clk: slew 70.4 ps at clkbuf_2_0__f__024074__west/A, over 60 ps
   HIER_CLOCK typical func FAIL (5)
   HIER_CLOCK typical shift FAIL (5)

The first is the top's own clock report, the second the flat clock check of
both levels (make grade-clock), which also reads clkbuf_2_2__f__024074_ at
60.2 ps. Both hold every clock pin, buffer inputs too, to 60 ps; sign-off's
clocks check, which reads the registers' clock pins, passed (16 of 16). The
tree of that gate was not changed by the swap stage, which touches no clock
cell, so the layout of 76212da has the same tree. The misses stand in
signoff/pending and are not mended here.
