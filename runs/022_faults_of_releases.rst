Faults of releases 1.1 and 1.2
==============================

Six faults were shown at the ports of both released parts from legal input
(design review, "Faults of releases 1.1 and 1.2", F1 to F6). This record gives
the runs that show them, the mends, the review of the mends, and the first
layouts of both parts from the mended RTL. The whole sign-off runs of the new
layouts were not run here.

Runs that show the faults
-------------------------

Each fault got a run of the extended bench (tb/capricorn_lds_ext_tb.sv), which
runs at either lane count. Each run was first seen to fail on the released RTL
of each part that shows its fault, on its own check, and then to pass on the
mended RTL at both lane counts, in the four-state simulator and in Verilator.
The released RTL is release 1.2's at two lanes (commit 782ed92) and release
1.1's at four.

=======================  =====  ================================  ================================  ==========
run                      fault  release 1.2, two lanes            release 1.1, four lanes           mended
=======================  =====  ================================  ================================  ==========
`commit_reset_edge`      F1     fail, 11 of 140 trials            fail, 11 of 140 trials            pass, both
`state_fabric_reset`     F2     fail, 15 errors                   fail, 15 errors                   pass, both
`skip_incomplete`        F3     fail, tap held 100,000 cycles     fail, the same                    pass, both
`cut_in_flight`          F4     fail, unity up to 20 cycles       fail, unity up to 20 cycles       pass, both
`newest_cut`             F5     fail, older field used            fail, also E3                     pass, both
`newest_complete`        F5     fail, older field used            fail, older field used            pass, both
`newest_twice`           F5     fail, older field used            fail, older field used            pass, both
`skip_build_start`       F6     pass (release 1.2 has E2's fix)   fail, hang                        pass, both
=======================  =====  ================================  ================================  ==========

A few of the lines on the released RTL:

.. code-block:: text

   ERROR 31378.515 ns, core cycle 43947, commit_reset_edge: trial 4, core reset of 16 cycles starting 0.3 ns after a fabric edge, COMMIT started 4 fabric cycles after the pin fell: the 128 x 16 tap frame sent no link set within 15000 cycles of its last beat, the core did not take the new set
   ERROR 171.250 ns, core cycle 240, state_fabric_reset: fabric reset of 8 cycles 150 core cycles into a core reset: STATE 00000000, sampled on fabric edge 4 after fabric_rst_n rose: bit 0 must be 1 while the core is in reset
   ERROR 104896.239 ns, core cycle 146913, skip_incomplete: hang: the tap holds tap frame 2 at beat 8 of 1024 for 100000 cycles after the pixel sof of index 1, tap frame 3 not taken
   ERROR 15512.721 ns, core cycle 21726, cut_in_flight: tap frame 0 cut after 2 beats: pixel sof 1 offered 2 cycles after tap sof 1 came out unity, the interface gives a wait for that tap frame's field (1024 of 1024 beats differ from the model)
   ERROR 34818.567 ns, core cycle 48765, newest_cut: pass 0 came out compensated with the field of tap frame 0, expected unity (1024 of 1024 beats differ from the model)
   ERROR 179461.250 ns, core cycle 251346, skip_build_start: hang: pass 3 of index 3 (tap frame 3, taken while the sof of frame 2 waits) not taken in 100000 cycles, ...

Release 1.2's runs restart_pending, restart_skip and restart_superseded also
run at four lanes now, where each fails on release 1.1's RTL and passes on the
mended RTL. Sign-off plants the released RTL again for each run
(tests/faults, [[fault]] in both parts' configurations). With
`--only faults` at commit 73f424f, the 120 Hz part caught 7 of 7 and the grade
11 of 11; with the two runs of the second queued sof added, 9 of 9 and 13 of
13 at commit 370b9c6.

Mends
-----

- F1 and F2, in lds_cfg_cdc (commit 3fe0c39): the crossing counts itself busy
  in the cycle before a transfer of the pending set or of the core's request
  starts, so a `COMMIT` that would have completed then waits one cycle (the
  longest wait seen went from 8 to 9 fabric cycles, against 16); the
  synchronizer of the core's reset level has no reset, so the fabric reset no
  longer clears it to "core running".
- F3 to F6, in lds_sequencer, lds_stats and the top (commit b4b3260): one
  decision for both lane counts, in which the newest tap frame of an index
  decides; the latest tap frame's index is kept after its slot is freed; the
  collector keeps the indices of its queued sofs for the sequencer; the field
  in the banks is marked as replaced whenever a tap frame of its index is
  taken; a field build is held in the cycle after a pass ends and beside a
  skip.

Synthesized alone at the slow corner, the sequencer's estimated worst slack
before repair went from -66.2 ps to -27.6 ps at two lanes and from -38.9 ps to
-30.6 ps at four, with 1,815 and 1,831 cells.

Review of the mends
-------------------

A review of commits 3fe0c39 and b4b3260 with scratch benches found one more
case of F4's cause: the sequencer saw only the oldest queued tap sof. With a
frame cut by a one-beat frame that is cut in turn, a pixel sof with the third
sof's index passed at unity for about 20 cycles after that sof's transfer; and
a sof queued behind one that waits for its slot was never seen, so its pixel
frame passed at unity while the tap stayed held. Commit 76212da shows the
sequencer the two oldest queued sofs and lets a pixel sof of the second one's
index skip an unshown older frame. The review's cases rv_chain and
rv_waithead failed before and passed after at both lane counts, and the
extended bench has them as test=cut_chain and test=cut_chain_wait. The same
review ran 936 COMMIT and reset trials and 600 resets after a `COMMIT` on the
mended crossing without a failure.

Layouts
-------

Each part was laid out from a new checkout at eight threads, first at commit
b4b3260 and again at 76212da. The pass `lds_pass` has no changed source; its
rebuild at 76212da is byte-equal to release 1.1's (MD5 21601dd7fd07,
eb73564d2982, c7f3b7829f9d and 4950abd6d768 for the synthesized and final
netlists, DEF and GDS), and so are its views.

=========================  ============  ==================  ==================  ======  =========
layout                     cells         setup, route (ps)   setup, final SS     hold    violations
=========================  ============  ==================  ==================  ======  =========
120 Hz part, b4b3260       113,307       +12.1               +16.9               +7.7    0
120 Hz part, 76212da       113,322       +10.7               +16.3               +5.2    0
grade top, b4b3260         89,406        +7.4                +4.1                +9.7    0
grade top, 76212da         88,873        +0.7                **-4.6**            +9.1    0
=========================  ============  ==================  ==================  ======  =========

Setup and hold are the flow's own, extracted with sign-off's extractor; final
hold is the worst of both modes at FF. The grade's top at 76212da misses setup
at SS by 4.6 ps on `laser_ready` to `u_laser.laser_last`, an input budget
whose path carries two hold buffers (hold19628 and hold22012, 52 ps together):

.. code-block:: text

   390.00  697.57 ^ input external delay
   ...
    27.00  881.99 ^ _137434_/Y (AO32x1_ASAP7_75t_L)
    27.39  909.37 ^ hold19628/Y (BUFx2_ASAP7_75t_R)
    24.44  933.81 ^ hold22012/Y (BUFx2_ASAP7_75t_R)
                  933.84   data arrival time
                  929.21   data required time
                   -4.64   slack (VIOLATED)

It met by 0.7 ps after detailed routing. Its fix, and the whole sign-off runs
of both parts, are the next work.

Stopped runs
------------

The clock-tree stages of both 76212da layouts were killed once by the
out-of-memory killer while three sign-off runs shared the machine, and were
started again from that stage. A record run of the 120 Hz part
(`make signoff SIGNOFF_ARGS=--record` at commit afa7eaf) was stopped at the
same time, before its whole run ended, since 76212da had changed its RTL. Six
sign-off checks had passed by then (rebuilt, design, size, structure,
crossings, equiv) and none had failed.

CI
--

`.ci/run` with an empty home folder, on a new checkout of commit 0392ce8 (the
mended RTL of 76212da), passed all 22 steps in 69 minutes beside other runs:
both parts through detailed routing with their routed-layout checks (the
grade's top met there at four threads), scan, reset and equivalence on the
routed netlists, the early checks, and sign-off's lock, design, bench and
mutants of the three configurations. The mutants were 26 of 30 and 18 of 20
(120 Hz part), 26 of 30 and 19 of 20 (grade's top) and 29 of 30 and 18 of 20
(pass), each survivor one that the testbench notes list. Later commits add
two runs of the extended bench, the planted faults, the views, the pictures
and a pending row, so sign-off's lock, design, bench and mutants of both
parts ran again at commit 0576862 and passed with the same mutant figures.
