Closure
=======

Run: `make signoff SIGNOFF_ARGS=--record` at commit 872ef6c, in a new clone
of the repository with an empty build folder. The flow ran from synthesis to
the merged GDS and the hand-off views, then the whole sign-off in both modes
beside the own checks and the solve power run. The commit holds the review's
four fixes (run records "Pixel port and the latency bound", "Rebuild from two
checkouts", "Flow timing against sign-off" and "Hold buffers at their
causes"), the renewed limits, the outline fixed at its frozen size and the
committed hand-off views.

Whole sign-off run
------------------

The run took 97 minutes at -j 4 and passed every check::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 132 of the die's 660 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS capricorn_lds: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures moved beyond the record's 2% (cell area, wire length and the
endpoints under exceptions), so --record wrote runs/signoff.csv anew, and it
is committed (52f79b9). The release run (run record "Release 1.0") is the
whole run that follows it.

=============================  ==============  ==============  ===============
figure                         run 005         closure         flow's final
=============================  ==============  ==============  ===============
setup slack, SS, func          +9.34 ps        +4.22 ps        +3.5 ps
setup slack, SS, shift         +348.6 ps       +312.35 ps      +312.4 ps
setup slack, FF, func          +145.1 ps       +137.06 ps      +137.1 ps
hold slack, FF                 +7.35 ps        +8.86 ps        +8.9 ps
standard cells (synthesis)     112,718         113,058         -
hold buffers (final netlist)   16,139          6,584           -
cell area                      21,543 um2      20,876 um2      -
wire length                    1,018,600 um    1,051,260 um    -
power, pass / solve (TT)       115.6 / 154.0   116.1 / 154.6   -
                               mW              mW
drop, pass / solve             1.15% / 1.61%   1.39% / 1.61%   -
bench pixel latency            25 cycles       25 cycles       -
=============================  ==============  ==============  ===============

The flow's final timing, now taken on sign-off's extractor, is within 0.7 ps
of sign-off at every corner and mode that both report.

Own checks
----------

Every own check passed but the floorplan check, which failed before it ran::

    mv: cannot stat 'build/flow/stamps/synth.sum.new': No such file or directory
    make signoff: failed: check-floorplan

make signoff now starts the whole run's make beside the own checks', and both
rewrote the same temporary stamp file at once. Each make writes its own
temporary file since commit fa68e28. The floorplan check was then run on the
same build and passed. The own checks of the closure build, the floorplan
check from that second run::

    CHECK_FLOORPLAN PASS      (die as frozen, starting utilization 62.04%)
    CHECK_ROUTE PASS          (0 unrouted signal nets of 139331, 0 router markers)
    CLOCK_REPORT 8_final PASS at slow, typical and fast, func and shift
                              (SS insertion 258 to 316 ps, port spread 11.3 ps)
    PASS: SLVT is 10.6% of the cells, within 25%
    SCAN PASS 17 chains
    RESET_X PASS              (first reset core, fabric and both)
    EQUIV PASS                (29 s, 3.1 GB)
    HANDOFF 13 views in build/handoff, 659 pins
    CHECK_MODEL PASS 8 figures within 3 ps of flat timing

The solve run gave 154.58 mW and 1.61% (11.3 mV) of drop on VSS.

Rebuild in another folder
-------------------------

The closure clone and the project's own build folder built the same files:
the synthesized netlist (sha256 41379ad9f326522b), every stage DEF, the final
DEF, the final netlist, the GDS (e0252e0c2c8f5816, now without dates), the
chain list and the committed views are byte-equal. The final SPEF differs in
its date line only. The release build in a third folder and its sign-off
figures are compared in run record "Release 1.0".

Not checked
-----------

The deck read 132 of 660 windows, as in every run. Two further samples on the
same layout with --seed 2 and --seed 3 passed (3 of 3 items each); the union
of the windows drawn was not counted.
