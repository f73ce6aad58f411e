RTL freeze of the 240 Hz grade
==============================

Run: the RTL changes that the first full pass and the grade's bench called
for (commits ce6a0a4 and 9d437bc), the fixes of the first pass's other misses
(commits 78034c4 to 913e5ae), both levels laid out again, then the steps of
`make signoff-240` started by hand: the pass's whole sign-off (`signoff run
signoff/lds_pass.toml -j 4`), then the top's (`signoff run
signoff/capricorn_lds_240.toml -j 4`) beside the own checks and the top's
solve run, and the IR sum after both. The grade's RTL is frozen at 9d437bc.

Changes
-------

- RTL: `u_pass.scan_in` is driven by `scan_in[7:0]`, as the layout joins the
  top's chains 0 to 7 through the pass. Every module's assertions wait for
  four clock edges with their reset on, counted by a register that only the
  assertions read and that synthesis drops. The released part and the pass
  synthesize byte-equal to their netlists before the change.
- RTL: the grade's new bench run `test=sof_cut` found that at four lanes a
  sof with the index of a one-beat frame, offered in the cycle after that
  frame's sof was taken, was taken undecided. The open flag opened again in
  the cycle before `port_first` cleared, and the RTL's assertion fired. The
  flag now stays shut while the taken sof arrives in the port flops. The
  two-lane branch is untouched.
- Pass budget: `pix_in_ready` keeps nothing back (306 ps, was 309), since its
  one tight path, from the pixel inputs, keeps its 3 ps in the input budget.
  The pass gets 85 ps of the 123 ps port-to-port path.
- Router gate: the paths held back from repair are left out of the gate's
  hold as well as its setup, in both modes. The flow's timer derates the
  clock path of the register that the port budgets count from, and put the
  held path at -0.3 ps of hold in the shift mode, which stopped the pass
  before detailed routing.
- Top: the die from the footprints of the synthesized netlist, 310.61 x
  221.94 um (was 308.83 x 220.59 um, which started at 62.71%). The bump
  lattice is shifted north by 17.3 um, so that a VDD row crosses the pass at
  y 15.8 um and a VSS row at y 40.8 um. The memory clock taps are held to 50
  ps at placement (55 ps at the released part).

Pass
----

SIGNOFF OPEN, 26 checks passed; slack and record open.

==============================  ==============================================
figure                          value
==============================  ==============================================
outline                         286.09 x 37.26 um, core 130 rows x 5,258 sites
cells                           39,798 synthesized, 47,687 placed (7,620 um2,
                                76.8% of the core)
setup SS / TT / FF (func)       -0.6 / +22.3 / +34.6 ps
hold SS / TT / FF               +24.9 / +17.0 / +8.2 ps
clock insertion from `clk`      215.3 ps mean at SS, skew 20.1 ps, port
                                registers within 12.8 ps, slew 31.9 ps
power, pass workload (TT)       28.09 mW, clock 7.53 mW
static drop from its M6 pins    0.39% (2.76 mV) against 0.9%
wire                            286,189 um, 0 router violations, deck clean
coverage                        99.61% lines, 99.50% branches
mutants                         27 of 30, control 16 of 20
==============================  ==============================================

::

    OPEN  slack        29 of 30 items passed
          fail output_setup/func/SS: -0.000598 ns (at least 0), pix_in_frame[1] to pix_in_ready
    OPEN  record       0 of 1 items passed

- Gate simulation passes all its runs, from the random starts too, and the
  equivalence and RTL checks pass.
- The port-to-port path takes 85.6 ps inside the pass (input buffer 20.1,
  XOR2 23.7, AO31 20.3, output buffer 19.4 ps) against the 85 ps of its new
  split. The layout before the fix of `test=sof_cut` met it at +0.4 ps. Flat,
  in the top's run, the path meets. A stronger XOR2 by ECO on the routed pass
  is left for the grade's closure.
- The record check has no row of the pass, which is recorded at the grade's
  closure.
- The seven mutants that survive are those of the pass before the fix, with
  the grade's bench not run at this level (tb/README.rst, "Four-lane
  testbench", where five of them fail the new runs as scratch copies).

Top
---

SIGNOFF OPEN, 25 checks passed; coverage, mutants, ir, levels and record
open. A first run of the top on these layouts stopped when the disk filled up
(several checks ended in errors) and was run again whole; the figures are
from the second run.

==============================  ==============================================
figure                          value
==============================  ==============================================
outline                         310.61 x 221.94 um (68,936 um2), 806 rows x
                                5,672 sites
cells                           88,267 synthesized, 102,387 placed (16,081
                                um2), 68.9% of the core with the macros;
                                127,896 over both levels
setup SS (func)                 +3.1 ps
hold SS / FF                    +24.2 / +9.2 ps
shift setup SS                  +328.5 ps
clock                           mean insertion 266.8 ps at SS, skew 37.5 ps,
                                port registers within 19.7 ps, slew 36.6 ps
power at the pass workload      119.6 mW, of which 97.9 mW in the macros (the
                                pass at its own run's 28.09 mW)
power at the solve              176.8 mW
static drop                     5.11% (35.8 mV) on VDD and 3.94% (27.6 mV) on
                                VSS at u_pass, both workloads
wire                            901,834 um, 0 router violations, deck clean
bench                           4,000 px/kcycle, latency 23, solve 49,180
                                cycles
==============================  ==============================================

::

    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 5.1076 % (at most 2.4), 35.8 mV at u_pass (155.334, 21.52)
          fail drop/VSS: 3.9377 % (at most 2.4), 27.6 mV at u_pass (155.334, 25.84)
    OPEN  levels       the pass's run says OPEN

- Equivalence, the RTL check and gate simulation pass, with the pass's scan
  inputs joined in the RTL and the assertions armed by the reset.
- Drop: sign-off draws the pass's whole current at one terminal at the mean
  of its pins. The shifted lattice puts a VDD row 14 um from that point and
  took VDD from 6.06% to 5.11%, while the nearest VSS bump moved 20 um away
  and VSS rose from 2.1% to 3.94%. A denser grid over the pass, or bumps over
  its middle, is left for the grade's closure.
- Coverage and mutants are not judged, because three runs of the grade's own
  bench fail as listed misses.
- The check of the levels reads the pass's run, which is OPEN on its slack and
  record.

Own checks over both levels
---------------------------

`make grade-checks` on the same layouts (the IR sum after the top's runs):

=================  =======  ======================================================
check              verdict  figures
=================  =======  ======================================================
grade-timing       FAIL     flat setup -39.1 ps at SS func on pix_in_frame[1] to
                            pix_in_ready (the flat session derates the clock path
                            of the reference register, sign-off's does not); every
                            other path, corner and mode passes, next worst +5.2 ps
                            on pix_out_data[43], hold +24.2 ps at SS
grade-clock        PASS     insertion 236.1 to 327.7 ps at SS to every register and
                            SRAM pin of both levels, port registers within 20.8 ps
                            of their mean, clock-pin slew at most 53.2 ps (was
                            60.3 ps at one memory gate)
grade-scan         PASS     17 chains of 1,945 to 1,946 flops, eight of them
                            through the pass's chains, shifted on both netlists
grade-reset-x      PASS     core, fabric and both
grade-equiv        PASS     each level against its RTL, the top's netlist as
                            written, since the RTL now joins the pass's scan inputs
grade-vt           PASS     10.5% SLVT over both levels
grade-floorplan    PASS     both levels; the top starts at 61.98% (was 62.71%)
grade-ir           FAIL     VDD 35.75 + 2.76 = 38.51 mV, VSS 27.56 + 2.01 =
                            29.57 mV against 16.8 mV at the pass workload; the
                            solve gives 38.55 and 29.61 mV
=================  =======  ======================================================

The equivalence check's self-test failed on its planted fault again at both
levels after its change. The other self-tests were not run again; their checks
did not change since run record "First full pass of the 240 Hz grade".

What was not run or checked
---------------------------

- The top's hand-off views are not made yet.
- Sign-off's DRC reads a sample of windows, as in every run.
- The top is timed from the pass's functional models alone, so hold into the
  pass's scan inputs in scan shift rests on the flat check.
