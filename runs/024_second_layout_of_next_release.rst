Second layout of the next release
=================================

The RTL from which both parts were first laid out for the next release
(commit 76212da) still broke three rules at the ports, and the grade's top of
that layout failed two own checks of clock slew at TT. This record gives the
mends, the tests that show them, the layouts of both parts made again from the
mended RTL and their sign-off runs.

Three faults of the first layout's RTL
--------------------------------------

The design review lists them as F7 to F9 ("Faults of the next release's first
layout"):

- F7: a tap sof that waits inside the block for its own slot was left out of
  the pass decision, so a pixel sof of its index skipped nothing and passed at
  unity, and the tap stayed held until a pixel sof of an older index came.
- F8: the collector showed the sequencer only its two oldest queued sofs, so
  the third or later sof of a chain of cutting sofs was in flight late and its
  pixel frame could pass at unity up to about 30 cycles after the transfer.
- F9: the fabric side of the status crossing took the fabric reset, so the
  first read of `EVENTS`, `EVENTS2` or `STATE` after a fabric reset read 0.

Commit a97fd43 mends all three in the one RTL of both parts. The collector
keeps, beside its queue, the index of every queued sof, whether the entry holds
one, and at two lanes its age, and the sequencer counts every queued sof of the
pixel sof's index: it keeps the field of that index from being used again from
its entry, and is in flight from its third cycle after the transfer (fifth at
two lanes). A pixel sof of its index is held, and ends the older slot's pass as
skipped when that frame was not shown, so a sof that waits for that slot is
then taken. The fabric side of the status crossing is cleared only while the
core is in reset, so its handshake runs on through a fabric reset.

Three runs of the extended bench show the faults (testbench notes, "Runs of
the faults of commit 76212da"). Each failed on the RTL of 76212da at both lane
counts and passes on the mended RTL, and sign-off plants that RTL again for
each run (tests/faults/decision_76212da.patch and
status_crossing_76212da.patch):

========================  ==========================================  ==============
run                       on the RTL of 76212da (both lane counts)    mended RTL
========================  ==========================================  ==============
`skip_waiting_sof`        unity, frame 0 not skipped, tap held for    passes at two
                          100,000 cycles                              and four lanes
`cut_chain_long`          unity up to 25 to 31 cycles after the       passes
                          third sof (for cuts of 300 to 1,000 beats)
`status_fabric_reset`     0 in the first read after each of 27        passes
                          fabric resets
========================  ==========================================  ==============

Every other run of the extended bench passes at both lane counts on the
mended RTL, and `make bench` (the released bench's runs in Verilator; the
extended bench runs in Verilator only in sign-off's coverage and mutation
checks) passed 15 of 15 items. The patches of the released RTL that
sign-off plants (decision_1_1, decision_1_2 and cfg_crossing_1_2) were made
again against the mended RTL, each putting back exactly the released files;
on decision_1_1 at four lanes `skip_incomplete` and `restart_pending` still
fail, as they must.

Clock slew below the gate of u_mac1
-----------------------------------

The grade's top splits long inner nets of its clock tree and nets across the
pass by copies of their drivers, each placed halfway to its far loads and
hung on its source's input net. Below the clock gate of `u_compute.u_mac1`
seven copies of the four level-2 buffers landed on the gate's root net (11
loads and 246 um of wire). In the tree stage's estimate at SS the net's loads
went from 46.8 ps before the copies to 81.8 ps after them, and after routing
they read 61.5 to 70.4 ps at TT, over the 60 ps to which the own checks hold
every tree pin. A larger root driver does not help (BUFx24 reads 76.2 ps),
since the wire and the added inputs set the edge, and neither moving the
copies nor shrinking them alone gets under 64 ps.

Commit b60187c checks every input net that copies load after the splits
(flow/cts.tcl, "FEEDS OF THE COPIES"). Where its loads exceed the split's slew
limit, the copies move beside their sources, each at the smallest tree buffer
up to its source's that keeps its own loads within the limit, and the
arrangement with the lower worst slew is kept. Only the grade's top sets the
splits, so the 120 Hz part and the pass are unchanged: the 120 Hz part's flow
gave the same final timing before and after the change, and the pass's views
built with it are byte-equal to the committed ones.

On the grade's top of the first layout's RTL (the build of 790bcdf, flow from
synthesis at eight threads):

======================================  ===============  ===============
figure                                  before           after
======================================  ===============  ===============
worst tree pin, clock report, TT        69.4 ps (FAIL)   49.3 ps
worst tree pin, flat check, TT          70.4 ps (FAIL)   48.9 ps
port-register spread, TT, func          14.6 ps          6.3 ps
routed setup, SS                        +0.7 ps          +7.4 ps
threshold swaps                         5                1
final setup, SS / hold, FF              +7.3 / +9.1 ps   +7.3 / +9.0 ps
======================================  ===============  ===============

Layouts
-------

Both parts were laid out again at eight threads. The 120 Hz part's final
timing reads setup +14.1 ps at SS and hold +4.6 ps at FF (shift mode), with
no router violation; its flow is unchanged by the clock tree's fix, and two
builds before and after it gave the same figures. The grade's top routed with
setup +5.6 ps and hold +9.6 ps, and its clock report passed at every corner
and mode (worst tree pin 45.8 ps at TT and 57.3 ps at SS).

The flat timing of both levels then missed by 1.9 ps at SS (make
grade-timing), on an input path that the top's own timing met by more than
10 ps:

.. code-block:: text

   HIER_TIMING flat                             -1.9         -1.9         24.8          0.0
   HIER_TIMING top alone                         7.4          0.0         18.3          0.0
   HIER_TIMING MISS flat setup slack -1.9 ps
   laser_ready -> input10334 -> remap13692 -> rebuffer4895 -> hold15035 (BUFx2 R, 11 loads, 64.7 ps)
               -> _134620_ (AO32x1 L) -> hold15036 -> hold22291 -> u_laser.laser_data[63]/D   -1.9 ps

The port budgets count from the mean clock arrival over the registers, which
the flat timing takes over both levels (316.5 ps late at SS) and the top's own
timing, like sign-off, over the top's registers (303.4 ps). An input path
therefore keeps about 13 ps less in the flat check. The swap stage, with its
10 ps margin, had seen only `pix_in_ready` under it (+7.4 ps, port to port
through the pass, which no cell of the top reaches) and changed nothing. With
a margin of 15 ps (commit 485d145) it swapped three cells on the laser_ready
paths:

.. code-block:: text

   _134620_   AO32x1_ASAP7_75t_L  -> AO32x1_ASAP7_75t_SL
   hold14652  BUFx4_ASAP7_75t_R   -> BUFx4_ASAP7_75t_L
   hold15036  BUFx2_ASAP7_75t_R   -> BUFx2_ASAP7_75t_L

The top's own timing stayed at setup +7.4 ps at SS and hold +9.4 ps at FF,
and the flat check passed in every corner and mode, +4.2 ps at SS (the pass's
own paths, as in the pass alone). The top was built again from its placement
for this; the stages up to the routing gave the same figures as before.

Sign-off runs
-------------

`make signoff SIGNOFF_ARGS=--record` from a new checkout of commit a05f79c
built the 120 Hz part, passed every own check (floorplan, routed layout,
clock report, SLVT share, scan shift, reset, equivalence, model against flat
timing, solve run), and its whole run ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 11 s
   PASS  slack        36 of 36 items passed, 3515 s
   PASS  ir           2 of 2 items passed, 6613 s
   PASS  drc          3 of 3 items passed, 9261 s
   FAIL  mutants      1 of 2 items passed, 10572 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR faults       2 of 12 items passed, 156 s
           error commit_lost: the project could not be copied: [Errno 28] No space left on device: ...
   SIGNOFF FAIL capricorn_lds (not signed off): 27 passed; failed: mutants, faults; not applicable: lock, frozen, antenna, levels, record

The grade's top ran at bc62710 beside the own checks over both levels (the
steps of `make signoff-240`, with the pass's whole run made at a97fd43, which
ended SIGNOFF PASS with 26 passed, setup +4.1 ps and hold +9.7 ps):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 9 s
   PASS  slack        36 of 36 items passed, 2693 s
   OPEN  ir           0 of 2 items passed, 4546 s
           fail drop/VDD: 5.0629 % (at most 2.4), 35.4 mV at u_pass (155.334, 21.52) [open: tool: ...]
           fail drop/VSS: 3.9039 % (at most 2.4), 27.3 mV at u_pass (155.334, 25.84) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 9320 s
   SIGNOFF FAIL capricorn_lds_240 (not signed off): 28 passed; failed: faults; open: ir; not applicable: lock, frozen, antenna, record

Both fault checks failed for a cause of this machine, not of the design: the
runs of several checkouts had filled the disk, and sign-off could not copy the
project for a planted fault. With the disk cleared, the fault checks ran again
on their own on the same builds (`signoff run ... --only faults`): 12 of 12
caught on the 120 Hz part and 16 of 16 on the grade's top. They are not part
of a whole run, so neither part is signed off by these runs.

The 120 Hz part's mutation check caught 25 of 30 against the 26 that it needs.
The new draw holds one mutant of the new RTL, survivor 24, which inverts bit 1
of a constant written into `u_stats.sof_age`, and sign-off's proof did not
decide it. It was read here as the reset value, which no run at the ports can
show, and the miss was listed in signoff/pending. It is in fact the push's
write of entry 5, which brings a sof in that entry into flight two cycles
early at two lanes; a later run of the extended bench catches it (run record
"Sign-off of the second layout"). The other four survivors are those of
earlier draws. The grade's top caught 26 of 30 and 19 of
20 in control.

==============================  ===========  ===========  ===========  ===========
figure                          120 Hz,      120 Hz,      grade top,   grade top,
                                870e80c      a05f79c      790bcdf      bc62710
==============================  ===========  ===========  ===========  ===========
setup, SS (ps)                  +17.5        +14.0        +7.3         +7.5
hold, FF (ps)                   +6.2         +4.5         +9.1         +9.4
power at the pass, TT (mW)      116.3        116.0        119.9        119.7
drop, pass, worst rail (%)      0.96         1.20         5.06 (tool)  5.06 (tool)
drop, solve, worst rail (%)     1.61         1.61         5.07 (tool)  5.07 (tool)
synthesized cells               113,298      113,850      88,848       88,999
mutants, all / control (%)      86.7 / 90    83.3 / 95    86.7 / 95    86.7 / 95
own clock checks, worst TT      met          met          70.4 (FAIL)  45.6
==============================  ===========  ===========  ===========  ===========

runs/signoff.csv holds the figures of both runs (sign-off's --record), and
the integration notes' chain, clock and power tables and drop maps of the
120 Hz part are made from its run, those of the grade from its top's runs and
the own checks over both levels (make grade-tables, make ir-map-240, make
ir-map-240-flat). The flat drop of both levels passed (pass workload: 4.56 and
9.00 mV on VDD, 4.87 and 8.86 mV on VSS at the pass's and the top's cells;
solve: 4.72 and 9.49 mV, 4.89 and 10.84 mV; limit 16.8 mV), and the IR sum
(make grade-ir) failed as before, since it adds the pass's own drop to
sign-off's one-point reading at u_pass:

.. code-block:: text

   MISS VSS in build/signoff/capricorn_lds_240-solve/ir: 27.36 mV at the pins of u_pass and 2.02 mV inside it add to 29.38 mV, over 16.80 mV
   IR_SUM FAIL (4)

Not run or not finished
-----------------------

- No release run with the release bars was made for either part.
- The whole runs were not repeated after the disk was cleared; the planted
  faults ran in runs of their own only.
- The CI steps of the grade's top at four threads (routing, the routed-layout
  check and the swap stage's self-test) and the early checks of both parts
  were run on this commit's flow; the rest of CI was not rehearsed here.
