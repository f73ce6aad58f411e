Release 1.0
===========

Run: a new clone of commit 52f79b9 (the closure's commit 872ef6c with the
stamp fix fa68e28 and the record that the closure wrote), in a third folder
with an empty build folder. `make handoff` built the flow and the views, and
`make signoff SIGNOFF_ARGS=--release` then ran on that build, which it found
up to date, so that the whole run applied the release bars. The record was
taken into the clone (`git pull`, runs/signoff.csv only) while the build ran,
before make signoff started; no file that a stage reads changed.

Build
-----

The release build's synthesized netlist, final DEF, final netlist and GDS are
byte-equal to the closure build's, and its abstract and six timing models to
the committed ones in views/. So three checkouts in different folders built
the same layout.

Every own check passed in the one make signoff call::

    CHECK_FLOORPLAN PASS
    CHECK_ROUTE PASS
    CLOCK_REPORT 8_final PASS at slow, typical and fast, func and shift
    PASS: SLVT is 10.6% of the cells, within 25%
    SCAN PASS 17 chains
    RESET_X PASS              (first reset core, fabric and both)
    EQUIV PASS
    HANDOFF 13 views in build/handoff, 659 pins
    CHECK_MODEL PASS 8 figures within 3 ps of flat timing

Whole sign-off run with the release bars
----------------------------------------

The whole run with --release on the release build::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  drc          3 of 3 items passed, 5171 s
    PASS  mutants      2 of 2 items passed, 5451 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS capricorn_lds: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the closure run's in every main figure (setup slack at SS
+4.22 ps, hold slack at FF +8.86 ps, 116.09 mW, drop 1.39%, 113,058 standard
cells), and its record check compared them with runs/signoff.csv as the
closure wrote it. The release bars reported nothing beyond the ordinary run: the same checks
ran, the deck read the same sample of 132 windows, and no item was open,
which the bars require. The record check passed (24 of 24) where the
closure's had only written the file. The solve run gave 154.58 mW again.
`make handoff` built all 13 views, and the committed ones passed sign-off's
rebuilt check.

