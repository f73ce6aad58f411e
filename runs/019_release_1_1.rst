Release 1.1
===========

Release 1.1 is the 240 Hz grade: the top `capricorn_lds_240` around the
hardened pixel pass `lds_pass`. This record gives the two fixes that followed
the closing run of run record "Closure of the 240 Hz grade", the grade's
hand-off views, the runs of commit 88f79f7 that closed the grade as far as it
closes and released it, and the released part's run at the same commit.

Fixes after the closing run
---------------------------

The closing run of the grade (run 018, commit c986122) failed at the top on
two checks, each on a miss that the earlier trial had not shown.

Clock-pin slew. The leaf net `clknet_leaf_188` joined three registers of the
clock strip south of the pass (y 4.6 um) with 23 registers above it, so its
wire ran 50 um over the pass, and one pin read 62.8 ps at TT in sign-off
(63.1 ps in the own clock checks) against 60 ps. The tree builder clusters by
distance and does not see a hardened block. After the tree, a net of the tree
with loads both south and north of the pass now drives the loads on the far
side from a copy of its driver (flow/cts.tcl, "LEAVES ACROSS A BLOCK"). The
first version placed the copy among those loads. Its input net then crossed
the pass in place of the leaf, was split again as a long inner net, and the
top's clock report failed at TT on four pins (`slew 64.1 ps at
clkbuf_5_12__f_core_clk_trunk12610_east/A, over 60 ps`). The kept version
places the copy beside the driver, so the net over the pass carries the three
registers alone: one net split, 11 long inner nets split as at run 018, and
the top's clock report and the flat clock check pass at every corner and mode
with the worst tree pin at 59.1 ps at TT (59.4 ps flat).

Data-pin slew. Two single-load nets of 84 um from RVT drivers, made by the
repair on global routes, read 328.6 and 320.5 ps at SS against 320 ps. The
repair after detailed routing ran only for setup or hold and never looked at
slew. At the grade's top it now also runs when a slew or load limit is broken
on the extracted wires (flow/route.tcl, setting routed_limits_trigger). On
the first rebuilt layout it found four such pins and repaired them; on the
kept layout, with the new clock tree, the router's timer counted none, and
the final extraction's worst data pin read 311.3 ps at SS.

Neither setting is made for the released part, whose build stays byte-equal
(below).

A scoped sign-off run of the rebuilt top (`--only
clocks,electrical,timing`, on the layout of commit 0098d72) passed every
item of clocks and electrical but the two pending rows of each, which it
failed with "nothing fails under the pending row"; those rows were then
removed (commit 88f79f7). Its slack check gave setup +7.2 ps at SS and hold
+7.6 ps at FF.

Hand-off views of the grade
---------------------------

`make LEVEL=capricorn_lds_240 handoff` builds the top's views as the released
part's are built (flow/handoff.mk, with the level's constraints and notes)
into build/capricorn_lds_240/handoff/: the merged GDS with the pass in it, the
abstract, Liberty of both modes at SS, TT and FF (each in a session of its own
corner, from the constraints without the clock port's driving cell), the
netlists with and without supplies, the SPEF and the SDC of both modes. The
abstract and the six models are committed in views/capricorn_lds_240/ and
stand under the top's rebuilt table. `make signoff-240` builds them after the
top's layout and runs the model against flat timing at four ports
(`make LEVEL=capricorn_lds_240 handoff-check`).

Runs of commit 88f79f7
----------------------

Each run below is a new clone of commit 88f79f7 with an empty build folder.
All of them built the same layouts: the top's synthesized netlist, final
netlist, final DEF and GDS, and the pass's final netlist are byte-equal
across the three clones of the grade and the working build (top 8_final.v
f21aa99ef1ac, pass 8_final.v 5189017c60d3, SHA-256), and the built abstract
and timing models of the top equal the committed ones.

The first record run ran three sign-off runs of full size side by side with
the other clones, and the machine's out-of-memory killer ended its top's
whole run (a 12.7 GB process) after the equivalence check, with no verdict.
Its pass run had ended SIGNOFF PASS. That clone was set aside; the record
run below is a second new clone, started once the released part's run had
ended.

Release run of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

`make signoff-240 SIGNOFF_ARGS=--release`::

    SIGNOFF PASS lds_pass: 27 passed; not applicable: lock, frozen, macros, antenna, levels, goals, faults
    FAIL  ir           0 of 2 items passed, 1596 s
            fail drop/VDD: 5.0624 % (at most 2.4), 35.4 mV at u_pass (155.334, 21.52) [open: tool: ...]
            fail drop/VSS: 3.903 % (at most 2.4), 27.3 mV at u_pass (155.334, 25.84) [open: tool: ...]
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL capricorn_lds_240 (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, faults
    IR_FLAT PASS
    IR_SUM FAIL (4)
    make signoff-240: failed: signoff-capricorn_lds_240 grade-ir

Under the release bars an open item fails, so the top's drop rows, open as
'tool:' rows, fail it; every other check of the top passed, the rebuilt check
of views/capricorn_lds_240/ and the record check against the rows of run 018
among them. The pass passed with the release bars, its record check
included. The own checks over both levels passed (GRADE PASS without the IR
sum and the flat drop, the top's clock report at every corner and mode, the
model against flat timing with 8 figures within 3 ps, the flat drop); the IR
sum failed on the one-point figure, as its 'tool:' row says. The lock check
is not applicable in a clone, which has no lock folder beside it.

Record run of the grade
~~~~~~~~~~~~~~~~~~~~~~~

`make signoff-240 SIGNOFF_ARGS=--record` (the second clone)::

    SIGNOFF PASS lds_pass: 26 passed; not applicable: lock, frozen, macros, antenna, levels, goals, faults, record
    SIGNOFF OPEN capricorn_lds_240 (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, faults, record
    GRADE PASS
    CHECK_MODEL PASS 8 figures within 3 ps of flat timing
    IR_FLAT_CALIBRATE PASS: the top alone within 0.5 mV of sign-off on VDD and VSS   (both workloads)
    IR_FLAT PASS
    IR_SUM FAIL (4)
    make signoff-240: failed: grade-ir

It wrote both levels' rows of runs/signoff.csv; against run 018 the top's
hold slack went from +6.6 to +7.6 ps, its placed cell area from 16,443 to
16,330 um2 and its wire from 932,266 to 931,301 um, and its setup slack and
power stayed (+7.2 ps, 119.5 mW). The top's clocks and electrical checks
passed, with the worst register clock pin at 34.4 ps at TT in sign-off, and
the top's clock report and the flat clock check passed at every corner and
mode. Sign-off's drop at the pass is the same one-point figure as at run 018
(35.4 mV VDD, 27.3 mV VSS), open on its 'tool:' rows. `make grade-tables`,
`make ir-map-240`, `make ir-map-240-flat` and `make picture-grade` were run in
this clone after it, for the integration notes, the maps and the pictures.

================================  ===================  ========================
figure                            `lds_pass`           `capricorn_lds_240`
================================  ===================  ========================
setup SS (sign-off)               +4.1 ps              +7.2 ps
hold FF (sign-off)                +9.7 ps              +7.6 ps
power, pass workload (TT)         27.83 mW             119.5 mW (solve 176.8)
drop (sign-off)                   0.32%                5.06% VDD, 3.90% VSS at
                                                       u_pass ('tool:' rows)
drop at the top's cells           -                    7.7 mV VDD, 15.0 mV VSS
(sign-off, solve)
flat drop, solve (own)            4.5 / 4.9 mV         7.7 / 14.9 mV
coverage, lines / branches        99.61% / 99.51%      99.38% / 99.37%
mutants, all / control            27/30, 16/20         26/30, 19/20
synthesized cells                 39,291               89,858
placed cell area                  7,395 um2            16,330 um2
wire                              262,245 um           931,301 um
================================  ===================  ========================

What limits the levels: the pass's setup is its port-to-port path
(`pix_in_frame[1]` to `pix_in_ready`, +4.1 ps); the top's setup at SS is the
same path through both levels (+7.2 ps), and its own worst register path is
in the statistics collector (+15.7 ps); the top's hold at FF is a scan path
between two AHB registers of `fabric_clk` (`u_regs.hwdata_q[19]` to
`u_regs.hwrite_q`, +7.6 ps). The top's worst drop at its own cells is now
on VSS at `clkbuf_leaf_188_core_clk_trunk12610`, where the leaf buffer and
its new copy, both BUFx16f, stand side by side at the pass's north edge:
15.0 mV at the solve (2.14% against 2.4%), where run 018 read 10.4 mV at
another cell. A smaller copy would draw less; it was not rebuilt.

The release run's top read lines and branches at 99.27% and 99.25% (1,905
and 792 of 1,919 and 798 covered) where the record run read 99.38% and
99.37% (1,907 and 793) on the same netlists and bench; the difference was
not looked into. Both are above the 90% bar.

Released part at the same commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`make signoff SIGNOFF_ARGS=--release` in a third new clone::

    CHECK_FLOORPLAN PASS
    CHECK_ROUTE PASS
    CLOCK_REPORT 8_final PASS at slow, typical and fast, func and shift
    PASS: SLVT is 10.6% of the cells, within 25%
    SCAN PASS 17 chains
    RESET_X PASS              (first reset core, fabric and both)
    EQUIV PASS
    HANDOFF 13 views in build/handoff, 659 pins
    CHECK_MODEL PASS 8 figures within 3 ps of flat timing
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  drc          3 of 3 items passed, 4763 s
    PASS  mutants      2 of 2 items passed, 5104 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS capricorn_lds: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    make signoff: every step passed

Its synthesized netlist (MD5 cc9f4ea1f4e0), final netlist (eb30db44402d),
final DEF and GDS are byte-equal to release 1.0's build, and its figures
equal release 1.0's: setup +4.22 ps at SS, hold +8.86 ps at FF, 116.09 mW,
154.58 mW at the solve, 113,058 standard cells. The lock check counts as
not applicable for the reason above, so 29 checks passed where release 1.0
had 30.


The README's tables against the runs
-------------------------------------

Release 1.0's table was compared with the released part's run above: setup
+4.2 ps, hold +8.9 ps, insertion 315.7 ps and spread 11.3 ps at SS, tree-pin
slew 55 ps at TT, 2,000 pixels per 1,000 cycles, latency 25, solve 49,178
cycles, drop 1.39% (pass, VDD) and 1.61% (solve, VSS), 116.1 and 154.6 mW,
SLVT 10.6%, mutants 26/30 and 19/20 and 113,058 cells are the run's figures.
Its coverage read 99.32% and 99.25% (1,898 of 1,911 lines, 798 of 804
branches) against the table's 99.30% and 99.22% from the run of release 1.0;
the table keeps the release's figure and this record gives the rerun's.

Release 1.1's table is the record run's, and the release run gave the same
figures but the top's coverage (above). Sign-off's coverage of the top thus
moved by up to 0.13 points between runs of the same netlists; the cause was
not looked into.

Continuous integration
----------------------

`.ci/run` in a new clone of 88f79f7 with an empty HOME: `ci: 22 passed, 0
failed`. The commits after 88f79f7 change only documents, run records,
pictures and maps, the generated tables, runs/signoff.csv as the record run
wrote it, the pending rows' text and a caption default of make grade-tables.
