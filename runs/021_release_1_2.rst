Release 1.2
===========

Release 1.2 is release 1.0 with erratum H1 mended by a functional ECO on its
final layout. This record gives the patch and its review, how the patch was
taken into the layout, the estimate that the ECO's figures are held to, the
runs of `make signoff-eco` from new checkouts, and the rebuilds of releases
1.0 and 1.1 at the release commit.

The patch
---------

The RTL change is eco/rtl.patch, which make applies to a copy of rtl/ under
build/eco/rtl/; rtl/ itself is unchanged, so both earlier releases still build
from it. At two lanes the sequencer grants a pixel sof whose frame's pass has
run compensated again while the banks hold its field, with the size and
normalization that the field was built with (kept in 40 new registers), and
holds a field build until that pass ends. Only H1 is taken over: H2 and H3
mend the four-lane pixel path and sof window, which the two-lane input
already meets as the interface states. A held build still loads its slot and
set as release 1.0 did, since they are unchanged while nothing computes, which
keeps those 62 registers out of the change.

A review of the first patch against the interface found four faults (E1 to
E4 in the design review), each shown by a failing case in a scratch bench.
Each was fixed in the patch with three more registers, and each has its own
run in the patched released bench (eco/tb.patch), beside test=latency_restart
for H1 itself. Each of the five runs fails on release 1.0's RTL, and each of
the four fault runs fails on a copy of the patch without its fix and on no
other copy (testbench notes, section "Results of the edges"). The eleven
released runs pass unchanged on the patched RTL, with one figure moved:
test=backpressure takes 96,664 cycles against 96,661, because a waiting build
starts a cycle later after a pass ends (E1's fix).

The ECO stage
-------------

The patch's logic is written once more as a small module (eco/lds_sequencer_eco.sv)
whose inputs are release 1.0's register outputs and the nets on the data pins
of the registers that change, and whose outputs are those registers' new next
states. It is synthesized alone with the flow's synthesis script and written
as a table of cells (flow/eco_patch.py). The stage (flow/eco.tcl, `make
LEVEL=capricorn_lds_eco eco-stage`) then works on release 1.0's final layout:

- finds every register that the patch reads or changes by its RTL name, and
  the reset net at the buffer of the core reset nearest to the sequencer;
- makes the patch's cells and nets, moves each changed register's data pin
  to its new net, and makes the 43 new registers scan flops of the same drive;
- starts each new cell at the mean place of the released cells that it joins,
  locks every start cell, and legalizes the new cells into free sites (the
  fillers are taken out first and laid again by the finish stage, named by row
  and site);
- joins each new flop to the clock leaf, scan enable and chain of the nearest
  chained flop on the free core clock, stitched in just ahead of it;
- repairs with every start cell and every net that the patch does not join
  set dont_touch, then routes globally and in detail only the nets without
  wires, and checks that no start cell moved or went.

The finish stage, hand-off views and checks then run as for the released part.

Estimate and figures
--------------------

The estimate was made from the patch's synthesized netlist before layout:
its 341 cells for cells added, and for nets routed again its 289 own nets,
its 52 new next-state nets, the 198 released nets that its inputs join and
the 43 chain nets that its flops cut into, 582 in all. The ECO's targets are
1.5 times these.

===================  ========  ==========  ============  =========================
figure               estimate  target      measured      source
===================  ========  ==========  ============  =========================
cells added          341       <= 511      410           sign-off frozen
nets routed again    582       <= 873      706           sign-off frozen
cells moved          0         0           0             sign-off frozen, ECO log
===================  ========  ==========  ============  =========================

The ECO stage's own log counts 627 nets routed again (the 410 new ones and
the 217 released nets whose pins changed); sign-off's frozen check counts
706, its own reading of the nets whose wiring differs from the start's, which
includes neighbours that the router moved aside. Both are within the target.
No fill had to be counted: the fillers came out in the stage and were laid
again by the finish stage, named by row and site, and sign-off's placement
and frozen checks found every start cell where it was.

Release 1.0's figures are those of its release run (run record "Release
1.0"); release 1.2's are those of the record run below, whose layout the
release run rebuilt byte-equal.

===============================  ===============  ===============
figure                           release 1.0      release 1.2
===============================  ===============  ===============
setup, SS (func)                 +4.2 ps          +3.9 ps
setup, TT / FF (func)            +91.8 / +137.1   +91.7 / +137.4
hold, FF (both modes)            +8.9 ps          +8.9 ps
hold, SS (both modes)            +24.9 ps         +24.9 ps
core clock insertion, SS         315.7 ps         315.7 ps
port-register spread, SS         11.3 ps          11.2 ps
clock-tree pin slew, TT          55.0 ps          55.5 ps
power, pass / solve (TT)         116.1 / 154.6    116.2 / 154.7
IR drop, pass / solve            1.39% / 1.61%    1.39% / 1.61%
placed cells                     130,373          130,783
cell area                        20,875.8 um2     20,927.5 um2
utilization                      65.24%           65.32%
wire length                      1,051,260 um     1,058,466 um
registers                        28,334           28,377
longest scan chain               1,746            1,787
router violations, DRC           0, 0             0, 0
===============================  ===============  ===============

The one figure that moved outside the noise is setup at SS, on the path
`laser_ready` to `u_laser.queue_read[1]` in both releases. Its data path is
the same to the tenth of a picosecond (232.8 ps from the port), and so is its
capture clock. Its input budget counts from the clock of the port's
reference register (`u_compute.u_mac0.gen_lane[3].data[5]`, the register
nearest the mean arrival of the port registers), which now arrives 0.4 ps
later: the 43 new flops hang on leaves of the same trunk and load its upper
buffers. The path has no cell of the patch. Hold is unchanged at every
corner.


Runs
----

Every run below started from a new checkout with an empty build folder, with
`make signoff-eco`, which first builds release 1.0 with `make finish` and then
runs `make signoff` at the ECO's level.

The first checkout (commit 57d3449) built release 1.0 and the ECO to its
views, but sign-off then found none of the patched sources nor the synthesis
of the patched RTL (`there is no file build/eco/rtl/lds_pkg.sv`), since in
the working checkout they had been made by hand. The ECO's level now makes
them with the hand-off views, ahead of the whole run and the own checks
(commit 6d97822). The second (commit 6d97822) failed sign-off's design check
on `16 runs (at most 12)`: the four runs of the review now come from the same
patched bench as an extra bench, and `make eco-bench` runs all sixteen among
the own checks (commit 0d05fa3). Both runs were stopped at those failures.

Record run. The third checkout, of commit 0d05fa3, ran `make signoff-eco
SIGNOFF_ARGS=--record` with every step passed:

- release 1.0 rebuilt with its synthesized and final netlists, DEF and GDS
  byte-equal to release 1.0's (MD5 cc9f4ea1f4e0, eb30db44402d, fb0e61334f99,
  07405940f832);
- the ECO stage, 410 cells added, 0 start cells moved or removed, 0 router
  violations and 0 wiring faults; the layout is byte-equal to the one built
  in the working checkout (final DEF 83524b2a8140);
- the own checks on the final layout: floorplan, routed layout, clock report
  at every corner and mode, SLVT share (10.7%), scan shift through all 17
  chains, four-state reset from each reset first, equivalence with the
  patched RTL (EQUIV PASS), the timing models against flat timing (within
  1.2 ps), and the sixteen runs of the patched bench at RTL;
- the whole run, `SIGNOFF PASS capricorn_lds_eco: 29 passed; not applicable:
  lock, antenna, levels, faults, record`, which wrote the ECO's rows of
  runs/signoff.csv (committed as 48edcc5), and the solve run (154.7 mW,
  1.61% on VSS).

The lock check is not applicable in a checkout with no locked copy beside
it; in the working checkout it passes with the ECO's limits file.

Release run. A fourth checkout, of commit 48edcc5 (the record's rows
committed), ran `make signoff-eco SIGNOFF_ARGS=--release`. It rebuilt release
1.0 and the ECO's layout byte-equal to the record run's (final DEF
83524b2a8140, GDS 673be8d544d2), passed every own check, and had passed 24
sign-off checks with none failed when it was stopped before gate simulation,
routing, DRC and mutants had ended.

A fifth checkout, of commit a7c6da9, then ran the same command to its end,
with every step passed. It built the same files (release 1.0's final DEF
fb0e61334f99 and GDS 07405940f832, the ECO's final DEF 83524b2a8140, GDS
673be8d544d2 and netlist 0cc4ed8d8b56), and its whole run with the release
bars ended:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1367 s
   PASS  mutants      2 of 2 items passed, 11641 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS capricorn_lds_eco: 30 passed; not applicable: lock, antenna, levels, faults
   make signoff: every step passed

Its figures are the record run's: setup +3.857 ps at SS, hold +8.859 ps at FF,
410 cells added, 706 nets routed again, none moved or removed, drop 1.39% at
the pass, 116.2 mW, coverage 99.33% of lines and 99.27% of branches, and 26 of
30 and 19 of 20 mutants caught. Release 1.2 is this layout, signed off. The
machine was shared with other runs, so the whole run took about four hours.

Releases 1.0 and 1.1 at the release commit. The first release run's checkout of
48edcc5 built release 1.0 as the first step of `make signoff-eco`, and a
second new checkout of the same commit built the 240 Hz grade as `make
signoff-240` does (`make LEVEL=lds_pass handoff`, then `make
LEVEL=capricorn_lds_240 finish`). Every netlist, DEF and GDS is byte-equal to
its release's:

===================  ============  =============  ============  ============
level                synthesized   final netlist  final DEF     GDS
===================  ============  =============  ============  ============
release 1.0          cc9f4ea1f4e0  eb30db44402d   fb0e61334f99  07405940f832
`lds_pass`           21601dd7fd07  eb73564d2982   c7f3b7829f9d  4950abd6d768
`capricorn_lds_240`  26dccbebd4e6  e1e70e4bd75d   820148c2adfc  7c000b797a8b
===================  ============  =============  ============  ============

The figures are the first twelve hexadecimal digits of each file's MD5,
against the builds of run records "Release 1.0" and "Release 1.1".
