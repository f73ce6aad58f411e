Clean build, make signoff and the record
========================================

Run: `make signoff SIGNOFF_ARGS=--record` at commit 2bd706e, with build/
empty, so that the flow ran from synthesis to the merged GDS, the own checks
ran on the final layout, then the whole sign-off with --record and the solve
power run. The RTL, constraints and flow are those of run 004's third run
(commits 750fe48, 29ecda2 and cd9388f); 2bd706e only passes the extra
argument through make.

Flow and own checks
-------------------

Synthesis gave 112,718 standard cells and 24 macros, as in run 004, and the
placed standard cell area was again 40,688 um2. Every own step passed::

    PASS  die 298.24 x 213.03 um, 1.400:1 (target 1.4:1)
    PASS  starting utilization 61.98% (target 62%)
    PASS  0 unrouted signal nets of 147777
    PASS  0 router markers in build/flow/8_final.drc.rpt
    PASS  func setup at the slow corner: WNS 0.3 ps, TNS 0.0 ps
    PASS  func hold at the fast corner: WNS 7.1 ps, TNS 0.0 ps
    CLOCK_REPORT 8_final slow func PASS   (insertion 332.4 ps, port spread 25.9 ps)
    PASS: SLVT is 10.1% of the cells, within 25%
    SCAN PASS 17 chains
    RESET_X PASS   (first reset core, fabric and both)
    EQUIV PASS     (39 s, 3.1 GB)

Whole sign-off run with --record
--------------------------------

The run took 100 minutes at -j 4. 27 checks passed, the throughput goal was
open, and record failed for the one reason that its open row was still on the
pending list::

    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row capricorn_lds:record: remove the row
          note: 21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL capricorn_lds (not signed off): 27 passed; failed: record; open: goals

drc and mutants, which failed in run 004's third run, passed on this build::

    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Its figures equal run 004's to the last digit (setup_slack_ns 0.00934,
hold_slack_ns 0.007352, power_mw 115.565, synth_cells 112718,
wire_length_um 1.01861e+06), so a clean checkout rebuilds the same layout.
The solve run (`make signoff-solve`) gave 154.03 mW and 1.61% (11.3 mV) of
drop, also as before.

The row went from signoff/pending, and runs/signoff.csv was committed.

Confirming run
--------------

`make signoff-run` (the whole run, without --record) on the same layout and
the committed record, 96 minutes at -j 4 beside the deck samples below::

    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        2 of 3 items passed
          fail bench_pixels_per_kcycle: 2000 (at least 2857) [open: ...]
    PASS  record       23 of 23 items passed
    SIGNOFF OPEN capricorn_lds (not signed off): 28 passed; open: goals;
          not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the throughput goal, which stays in signoff/pending.
The figures were those of the recorded run again. The mutants' survivors
were the five that the testbench's notes answer (tb/README.rst, "Mutants").
The drop maps drawn again from this run (`make ir-map`) were unchanged.

Further deck samples
--------------------

The deck reads 132 of the die's 660 windows of 10 um in a run, drawn by the
seed. It ran four more times on the same GDS, each with another draw:
`signoff run signoff/capricorn_lds.toml --only drc --seed N -j 4` for N = 2,
3, 4 and 5, each with its own output folder. All four passed (3 of 3 items).
The draws may overlap, so together with the whole run's they read at most
660 windows, and which windows were read was not counted; the die as a whole
has not been through the deck.
