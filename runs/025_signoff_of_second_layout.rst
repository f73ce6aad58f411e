Sign-off of the second layout
=============================

The second layout of both parts for the next release (run record "Second
layout of the next release") had no whole sign-off run in which every check
ran: the planted faults could not run for want of disk, and the 120 Hz part's
mutation check caught 25 of 30 against 26. This record gives the test that
answers the survivor, and the whole runs of both parts from new checkouts.

Survivor 24 of the 120 Hz part's draw
-------------------------------------

Sign-off names the survivor as bit 1 of a constant inverted in a memory write
of `u_stats.sof_age`, the per-entry age of the collector's queued sofs. The
previous record read it as the reset value, which no run can show. The
mutated netlist of that run shows otherwise: the write is the push's write of
entry 5, which then sets the entry's age to 2 in place of 0, so that at two
lanes a tap sof pushed into entry 5 is in flight two cycles early. No run saw
it, since every run that probes the in-flight timing starts from a core reset,
where the probed sof sits in entry 0 or 1.

The extended bench's run `test=cut_in_flight_history` (testbench notes, "Runs
after earlier tap frames") repeats the trials of `test=cut_in_flight` behind 0
to 7 earlier tap frames since the core reset, so that the probed tap sof lands
in each entry of the queue, and holds them to the interface's rule ("Pixel
stream"). On a scratch copy of the RTL with the mutant it fails at two lanes
behind 4 earlier frames (pixel sofs offered 0 and 1 cycles after the tap sof
come out compensated, where the interface gives unity), while
`test=cut_in_flight` passes. On the RTL it passes at both lane counts in the
four-state simulator, and at two lanes in Verilator (21 s). The 120 Hz part's
sign-off configuration lists it as an extra run; the grade's does not, since
at four lanes a queued sof is in flight from its entry and the age is not
read.

Whole runs
----------

Each part ran from a new checkout, with the flow from synthesis at eight
threads:

- the 120 Hz part by `make signoff SIGNOFF_ARGS=--record` at commit 8eea486,
  which adds the run above and removes the mutation miss from
  signoff/pending;
- the grade by `make signoff-240 SIGNOFF_ARGS=--record` at commit e2d9673,
  both levels built from synthesis. The commits from there to 8eea486 add
  the extended bench's new task, which no run of the grade's configuration
  calls, and change the 120 Hz part's configuration, its row of
  signoff/pending, the list of `make ext-bench` and documents.

Both builds gave hand-off views of every level byte-equal to the committed
ones, and the figures that --record wrote equal those of runs/signoff.csv from the previous
record, to the last digit. The 120 Hz part:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  slack        36 of 36 items passed, 2929 s
   PASS  ir           2 of 2 items passed, 6446 s
   PASS  drc          3 of 3 items passed, 8767 s
   PASS  mutants      2 of 2 items passed, 10119 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  faults       12 of 12 items passed, 160 s
   SIGNOFF PASS capricorn_lds: 29 passed; not applicable: lock, frozen, antenna, levels, record
   make signoff: every step passed

The grade's pass and top:

.. code-block:: text

   SIGNOFF PASS lds_pass: 26 passed; not applicable: lock, frozen, macros, antenna, levels, goals, faults, record
   PASS  rebuilt      7 of 7 items passed, 9 s
   PASS  slack        36 of 36 items passed, 2364 s
   OPEN  ir           0 of 2 items passed, 4546 s
           fail drop/VDD: 5.0629 % (at most 2.4), 35.4 mV at u_pass (155.334, 21.52) [open: tool: ...]
           fail drop/VSS: 3.9039 % (at most 2.4), 27.3 mV at u_pass (155.334, 25.84) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 7660 s
   PASS  mutants      2 of 2 items passed, 8765 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       16 of 16 items passed, 143 s
   SIGNOFF OPEN capricorn_lds_240 (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, record

The top's drop stays open on the two 'tool:' rows of signoff/pending:
sign-off draws the pass's whole current at one point of each supply pin. The
flat drop of both levels (`make grade-ir-flat`) passed, calibrated to within
0.5 mV of sign-off on the top alone; the IR sum (`make grade-ir`) failed as
before, since it adds the pass's own drop to that one-point reading, and its
row in signoff/pending starts with 'tool:' too. Every other own check of both
levels passed in the same run of `make signoff-240` (flat timing +4.2 ps at
SS, clock checks, scan, reset, equivalence of each level, threshold share,
floorplan, the top's clock report and model check).

==============================  ===========  ===========  ===========
figure                          120 Hz,      grade pass,  grade top,
                                8eea486      e2d9673      e2d9673
==============================  ===========  ===========  ===========
verdict                         PASS         PASS         OPEN (drop,
                                                          'tool:')
setup, SS (ps)                  +14.0        +4.1         +7.5
hold (ps)                       +4.5         +9.7         +9.4
power at the pass, TT (mW)      116.0        27.8         119.7
drop, pass, worst rail (%)      1.20         -            5.06 (tool)
drop, solve, worst rail (%)     1.61         -            5.07 (tool)
flat drop of both levels (mV)   -            -            10.84 of
                                                          16.8
mutants, all / control (%)      86.7 / 95    -            86.7 / 95
planted faults caught           12 of 12     -            16 of 16
==============================  ===========  ===========  ===========

The integration notes' chain, clock and power tables of both parts were made
again from these runs; only their captions changed. The drop maps drawn from
them are byte-equal to the committed ones.

Not run or not finished
-----------------------

- No release run with the release bars was made. At a release only the
  design's own bench counts for the mutation check, and by it alone the
  120 Hz part catches 80.0% and the grade's top 83.3% of the draw, against
  85%: the runs that catch the rest are extended-bench runs.
- The commits after 8eea486 change only documents and the text of the
  'tool:' rows' reasons in signoff/pending.
- CI was not rehearsed on these commits; its steps that the new run touches
  (the 120 Hz part's function checks with mutants) ran within the whole run.
