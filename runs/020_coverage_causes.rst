Causes of the coverage differences
==================================

Sign-off's coverage gave different figures for the same netlists in
different runs. The grade's top read 99.37% of lines and 99.37% of branches
(1,907 of 1,919 and 793 of 798) in the record run of run record "Release
1.1", and 99.27% and 99.25% (1,905 and 792) in its release run. The released
part read 99.30% and 99.22% in the run of release 1.0, and 99.32% and 99.25%
in its release run at commit 88f79f7. We ran the coverage check alone for
each part, bench set and commit to find the cause of each difference.

Runs
----

Every run is sign-off's coverage check with its own output folder under
build/r2/, at most three threads::

    signoff run CONFIG --only coverage -j 3 --out build/r2/RUN

Each commit was run in a new clone of it. Coverage reads the RTL and the
benches alone, so no layout was needed.

Sign-off refuses the release bars on a partial run::

    $ signoff run signoff/capricorn_lds_240.toml --only coverage --release -j 3 --out build/r2/c88_top_release
    SIGNOFF ERROR: a release runs every check: drop --only

The top's locked bench alone was therefore run from a copy of its
configuration without the [[extra_bench]] table, with `name` set to the
level's own. The copy stays in build/r2/ and is not committed. The run with
both benches gives the same figure itself, rounded::

    PASS  coverage     3 of 3 items passed, 92 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 99.3% by the design's own bench alone, which is what binds at a release
            note: branches: 99.2% by the design's own bench alone, which is what binds at a release

Results
-------

=================  =======  =================  ====  ===================  =================  ===============================
level              RTL of   benches            runs  lines                branches           earlier run with these figures
=================  =======  =================  ====  ===================  =================  ===============================
capricorn_lds_240  88f79f7  locked and grade   2     99.37% (1907/1919)   99.37% (793/798)   record run of release 1.1, and
                                                                                             the closing run of run 018
capricorn_lds_240  88f79f7  locked alone       2     99.27% (1905/1919)   99.25% (792/798)   release run of release 1.1
lds_pass           88f79f7  locked             2     99.61% (513/515)     99.51% (202/203)   record and release runs of
                                                                                             release 1.1
capricorn_lds      52f79b9  locked             2     99.30% (1834/1847)   99.22% (766/772)   release run of release 1.0
capricorn_lds      1d7532c  locked             1     99.30% (1834/1847)   99.22% (766/772)
capricorn_lds      ce6a0a4  locked             1     99.32% (1898/1911)   99.25% (798/804)
capricorn_lds      88f79f7  locked             2     99.32% (1898/1911)   99.25% (798/804)   released part's release run
                                                                                             of release 1.1
=================  =======  =================  ====  ===================  =================  ===============================

At 88f79f7 the configurations of the pass and of the released part have no
[[extra_bench]], so the release bars count the same runs there as any other
run. Every repeated run gave the same counts and the same
coverage/uncovered.txt, and every figure equals that of the earlier run of
the same RTL and bench set (the reports kept from the release runs of
release 1.0 and of the released part at 88f79f7 give the same counts).
Coverage therefore repeats exactly for one commit and bench set.

Top: the grade's bench
----------------------

The two figures of the top differ only in the bench set. The grade's bench
reaches two lines and one branch that no run of the locked bench reaches.
The branch is::

    rtl/lds_sequencer.sv:286  lds_sequencer  if  end else if (pass_grant_again) begin

There the pass takes the field's settings for a pixel frame whose pass has
already run and which is compensated again while the field banks still hold
its field (finding H1 of the design review). The simulator's counts show it
taken in test=latency_restart and test=stall_long of the grade's bench. Sign-off counts an [[extra_bench]] in
every run but a release, so the record run read 1,907 and 793 points and
the release run 1,905 and 792.

Note that 1,907 of 1,919 is 99.37%. Sign-off prints 99.375 %, which run
record "Release 1.1" rounded again to 99.38%.

Released part: assertion counters in the shared RTL
---------------------------------------------------

The released part's two figures come from different RTL. Commit ce6a0a4 made
the assertions of every module wait for four clock edges with its reset on,
so that gate simulation from a random start does not judge the reset
synchronizer's first edges. Sixteen modules gained a 3-bit counter,
`checks_reset_edges`, in an always_ff block with one if. Only the assertions
read it, so synthesis drops it, and the released part's netlists stay
byte-equal to release 1.0's (run record "Released part unchanged by the
grade"). Coverage counts it: 64 lines and 32 branches more, every one of
them reached. Thirteen lines and six branches stay unreached at every
commit, and the branches are the same ones (uncovered.txt differs only in
the line numbers of rtl/lds_pixel_in.sv), so the shares rose from 99.30% and
99.22% to 99.32% and 99.25%.

The commit before it (1d7532c) reads as release 1.0. The grade's later RTL
changes (9d437bc, 8832d27) add no counted point at two lanes, because their
four-lane code is switched off by the lane count: sign-off leaves out five
such points at 88f79f7 against four at ce6a0a4.

Changes
-------

The README's coverage figures now name the bench set. Release 1.0's table
gives 99.30% and 99.22% by the locked bench on release 1.0's RTL, with the
99.32% and 99.25% of the later RTL beside it. Release 1.1's table has one
row for the locked and grade benches (99.37% and 99.37% at the top) and one
for the locked bench alone, which binds at a release (99.27% and 99.25%).
The pass, which counts the locked bench alone, has its figure in the second
row only.

Not run
-------

- No whole run with the release bars was made, since sign-off runs every
  check for one. The top's locked bench alone stands in through the copy of
  its configuration above.
- The mutation check, which counts the grade's bench in the same way, was
  not run here. The release run of release 1.1 gave the record run's mutant
  figures at both levels.
