Design review
=============

The plan was reviewed twice before the RTL by reviewers who had only the
requirements and the plan. Each finding below is a case that fails in the plan
as it was written, with the fix now in the specification and the bench run,
assertion or flow report that covers it. Bench runs are named by their
`+test=` argument, as the testbench's notes list them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - Back-to-back tap frames or a stalled pixel output let solve N+2 overwrite
       the power buffer that pass N still needs, and a stalled laser link lets
       collect N+2 overwrite unsolved statistics.
     - A slot belongs to its frame from the first tap beat until the pass and
       the link are done, and for a frame skipped during its field build
       until that build ends; the tap holds the sof of frame N+2 until then.
     - bench test=backpressure; ownership assertions in the top
   * - L2, O1
     - serious
     - A configuration write taken at the first tap beat of frame N+1 changes
       pass N halfway down the picture, and two writes straddling that beat
       give a frame a size that matches neither.
     - Registers are committed as a set; every phase of a frame uses the copy
       taken at its first tap beat; the capture window is specified in fabric
       cycles.
     - bench test=config
   * - L3
     - serious
     - After a core reset alone the pixel and tap streams lose their pairing,
       and a tap frame one line short shifts every later frame.
     - A 2-bit frame index on the tap and the pixel input; frames pair by
       index; a frame without a field passes at unity gain; a short tap frame
       is flagged and not solved; ports drop beats until the first sof.
     - bench test=core_reset
   * - L4
     - serious
     - Toggle handshakes interrupted by a reset of one side lose a kernel write
       that was answered OKAY, or hold the bus for the whole reset.
     - Four-phase level handshakes; kernel writes rejected while the core is in
       reset; the core asks for the committed set when it leaves reset.
     - bench test=cdc_reset
   * - L5, B4
     - serious
     - The fabric accepts a kernel write on a stale view of the core, which then
       meets the solver's reads, or gives solve N and field N different
       kernels.
     - The core accepts or rejects every kernel write, the data phase waits for
       the answer, and kernels change only inside a granted kernel load (see R5).
     - bench test=kernel
   * - L6
     - minor
     - A registered ready stays high in the cycle where reset is asserted, and
       a beat is taken on the edge where the control state is cleared.
     - The ready registers take the reset synchronizer's second stage and fall
       one cycle before the logic enters reset (see R3).
     - bench test=core_reset
   * - L7, O4
     - minor
     - The collector's last statistics writes meet the solve's first reads of
       the same single-port memory.
     - The solve starts after the collector's last statistics write.
     - assertion in the top: one requester per memory and cycle
   * - L8
     - minor
     - Registers without ranges: a width of 3880 overflows the field banks, a
       small width divides by zero, zero iterations is undefined.
     - Width 128 to 3840 step 128, height 16 to 2160 step 16, iterations 1 to
       15; other values get ERROR.
     - bench test=registers
   * - O2
     - minor
     - A kernel sample of 0xFFFF read as a signed 16-bit operand is -1.
     - MAC operands are 17 x 16 signed with kernel samples zero-extended.
     - bench test=registers (kernel peak 0xFFFF, one zone at full power)
   * - O3
     - minor
     - The kit's SRAM models OR writes into the old word or have no behaviour,
       so read-modify-write simulates wrongly.
     - Own SRAM models with plain overwrite, named as the macros' models in the
       sign-off configuration.
     - every bench run (field read-modify-write and residual rewrite)
   * - B1
     - serious
     - Pin channels of 6 um between the field banks cannot hold the pin
       registers, windows and hold buffers.
     - Bank row from x 4 to 266 with 10 um channels; windows and point select
       in the field fetch under the banks.
     - placed channel utilization 54 to 59% in 15.6 um channels, no overflow,
       no router violation (run records "First placement at two lanes" and
       "Clock tree, routing and GDS")
   * - B2
     - serious
     - A trunk through the east gap puts the far kernel corner 548 um from the
       clock pin, over the 380 ps insertion limit.
     - Trunk straight north over the bank row, branching near the centre; LVT
       or SLVT tree cells.
     - clock report on the final layout: insertion at most 332.4 ps at SS
       for registers and 322.8 ps for memory pins, port registers within
       25.9 ps of their mean (make clock-report)
   * - B3
     - serious
     - A bare ICGx1 driving a 25 fF SRAM clock pin gives 290 to 360 ps of slew
       at SS and doubles the hold padding.
     - A BUFx12f after each memory clock gate at the pin, at its registers'
       leaf depth, or earlier where its inputs have the setup slack (see P3).
     - clock report on the final layout: slew and arrival of every memory
       clock pin against its registers' at SS, TT and FF (make clock-report)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The reader skips a pixel frame whose field is built: the newer frame's
       build waits for a pass that never comes, and the tap stalls for good.
       A short tap frame that is never shown does the same through its solve.
     - A pixel sof with a newer frame's index ends the older pass as skipped;
       an incomplete tap frame counts as solved, built and linked.
     - bench test=skip
   * - R2
     - serious
     - With short frames, solve N+1 is ready while field build N runs, and both
       drive the MAC slices and kernel memories.
     - Solve N waits for field build N-1.
     - bench test=backpressure (back-to-back short frames)
   * - R3
     - serious
     - An asynchronously asserted reset drops the ready outputs at any point of
       a cycle and can upset the reader's flops; the internal synchronous
       reset then reaches flops on different edges.
     - The reset synchronizers assert and release on their clock; the ready
       registers fall from the second stage one cycle before the logic enters
       reset from the third.
     - bench test=core_reset
   * - R4
     - serious
     - A clock gate that is closed during reset keeps its flops from seeing the
       synchronous reset, so stale valid bits leave as extra beats.
     - Every functional clock gate is open while its domain is in reset; the
       minimum reset length covers the gate.
     - bench test=random_start
   * - R5
     - serious
     - A kernel load of 1,024 writes straddles the end of a tap frame; the
       solve starts between two writes and uses half of each kernel.
     - A kernel load is opened and committed; it is granted only when no solve
       or field build runs or waits, and no solve starts while it is granted.
     - bench test=kernel
   * - R6
     - minor
     - The link sends powers without a frame index, so the laser driver cannot
       tell which pixel frame they belong to.
     - Every link slot carries the frame index and the subframe; the driver
       applies a set when that frame is shown.
     - bench test=skip

Review of the first full pass
-----------------------------

The first full pass, routed at full size and through the whole sign-off run,
was reviewed in the same way. Its findings are fixed at their causes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - A sof that cuts a pixel frame short was taken at once and waited inside
       the block while the sequencer decided how to pass its frame. Its beat
       came out after 33 cycles with the field built, and after the whole
       solve and field build when it was not, against the 32 cycles that the
       formatter's line timing assumes.
     - With two lanes ready is high at most every other cycle, so it now rises
       only for a beat already offered on the pins that is not a sof (a gate
       from `pix_in_valid` and `pix_in_sof` into the ready register, inside
       the 285 ps input budget). Every sof, the cutting one included, waits
       outside with ready low until its frame is decided. The four-lane build
       cannot do this and is not part of this design (specification,
       "Parameter and grades").
     - bench: every beat held to 32 cycles, test=cut (frames cut at several
       points, field built and not built); sign-off port budgets
   * - P2
     - serious
     - The first full pass noted that synthesis output changed with the paths
       of the sources and the working folder, so that the tagged repository
       would not rebuild its signed-off GDS.
     - Two clones at different depths gave byte-equal netlists and layouts
       from synthesis to the final DEF, so the note was wrong: synthesis
       already runs from the repository root on relative sources into a fixed
       folder, and no path reaches the netlist. The GDS merge now writes no
       header dates, the synthesis report drops its CPU time, and each
       stage's stamp holds the tool versions and settings.
     - run records "Rebuild from two checkouts" and "Closure" (release build
       in a new folder against the closure build)
   * - P3
     - moderate
     - The routed block had 16,139 hold buffers, 14% of its cells: 6,849
       ended only on scan inputs and 6,239 only on SRAM pins. The chains were
       stitched after global placement, before the tree, so neighbours in a
       chain hung on different leaves, and each SRAM clock hung at its
       registers' leaf depth, so its 50 ps of input hold was met by buffers
       alone.
     - The chains are stitched again on the built tree, with each leaf's and
       clock gate's flops in sequence, and each SRAM clock is hung earlier by
       its input hold shortfall where its inputs keep 30 ps of setup slack.
       Both were judged at the clock-tree stage, alone and together.
     - run record "Hold buffers at their causes"; scan shift through all 17
       chains (make scan-sim); hold buffer count by class
       (flow/count_hold_buffers.py)
   * - P4
     - minor
     - The flow's routed setup slack at SS was +0.3 ps where sign-off read
       +9.3 ps on the same layout, so the flow's figure could not guide the
       last repairs.
     - The router's extraction gave 9.8% more wire capacitance than
       sign-off's extractor with the same rules. The finish stage now
       extracts with sign-off's extractor and times each corner and mode in a
       session of its own, with the SPEF read before the constraints (+8.6
       ps against +9.34).
     - run record "Flow timing against sign-off"; 8_final.timing.txt against
       sign-off's slack in run record "Closure"

Review of the 240 Hz grade plan
-------------------------------

The plan of the 240 Hz grade, with four lanes around a hardened pixel pass,
was reviewed before its RTL in the same way. Each finding was fixed in the
plan, and the table gives how the design takes it up.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - A compensated sof taken at full rate and decided after the take waits
       inside for its grant, the field read through the boundary registers
       and the window load, so its beat leaves near cycle 32, and about 37
       cycles for a same-index restart, with the beats of line 0 behind it.
     - The whole decision comes before the take. The sof waits outside, the
       sequencer decides on it as at two lanes (a cutting sof first ends the
       running pass), the fetch loads the first window, and only then is the
       open flag of that frame index set, so that the sof is taken. Taking it
       clears the flag, so no other sof is taken until the frame ends. The
       flag is held in the pixel input next to the pins, for the granted
       index alone, since the sequencer's state reaches the pass through its
       boundary a cycle late.
     - locked bench at four lanes (every beat within 32 cycles, pixel
       latency 23); grade bench test=latency_complete and
       test=latency_unity_cut (latency 23); test=sof_cut, which found the
       flag open again in the cycle after a take (fixed, run record "RTL
       freeze of the 240 Hz grade"); test=latency_restart (latency 23),
       which found the outcome of a same-index sof wrong (finding H1)
   * - G2
     - serious
     - An IR split of 1.9% for the top and 0.5% for the pass leaves the pass
       3.5 mV from its M6 pins, less than the released grid spends from M5 to
       the rails, while the top's own cells need the whole 16.8 mV.
     - The top keeps 2.4% for its own cells and the pass gets 0.9% (6.3 mV)
       from its M6 pins. A script of the project's own adds the top's drop at
       the pass's supply pins to the pass's own and holds the sum to 2.4% per
       rail.
     - early IR run of the pass alone at its peak; make grade-ir and its
       self-test; make grade-ir-flat, the drop of both levels laid out flat,
       which stands in for sign-off's reading of the pass as one point on its
       pins (run record "Clean build of the 240 Hz grade")
   * - G3
     - serious
     - With `pix_out_ready` low for 40 cycles in mid-line at full rate and
       ready held high within a frame, the lanes fill and only the two-entry
       input buffer is free, so 38 beats are lost.
     - `pix_in_ready` is a registered space term ANDed with the sof term.
     - grade bench test=stall_edges, test=stall_long and test=stall_random
       (every beat exactly once, beats on two edges at most; finding H2)
   * - G4
     - moderate
     - The outline estimate counted the SRAMs' area as cell area and the
       pass's cells at 62% once, so the top would sit at 49%.
     - Die = (top cell area + SRAMs + pass footprint) / 0.62 at 1.4:1, each
       by its footprint in the synthesized netlist.
     - run record "Trial synthesis of the 240 Hz grade"; floorplan checks of
       both levels; clock report of the first placed top
   * - G5
     - moderate
     - The four-lane port has a path from input to output pins and ready in
       the cycle of the offer, so a reader that drives valid from ready would
       close a loop across the chip boundary.
     - The interface, the integration notes and the timing models state the
       path from `pix_in_valid`, `pix_in_sof` and `pix_in_frame` to
       `pix_in_ready`, its 123 ps budget and the reader's rule.
     - grade bench: the source-rule assertions in every run; the pass's
       timing models carry the arc
   * - G6
     - minor
     - A pixel sof k offered a few cycles after tap sof k was taken is still
       decided from the state before that tap frame, and passes at unity.
     - The interface gives the window and its outcome: a pixel sof offered a
       cycle or more before the tap sof's transfer passes at unity, and from
       the cycle of the transfer on it waits for that tap frame's field
       (finding H3).
     - grade bench test=sof_window and test=sof_window_edges

Review of the grade's first full pass
-------------------------------------

The grade's first full pass and its RTL freeze were reviewed in the same way.
Each finding is fixed at its cause, and the table gives the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - A pixel sof with the index of a frame whose pass has run, cut short or
       complete, passes at unity gain while `STATE` shows that frame's field
       in the banks. The interface's table of outcomes gives compensated, and
       the lasers still run at that frame's dimmed zone powers.
     - At four lanes the sequencer grants such a sof compensated with the
       banked field and the settings it was built with, and holds a field
       build until that pass ends. The released part keeps its behaviour as
       an erratum of release 1.0, since its netlists stay as released, and
       release 1.2 mends it by an ECO (section "Review of the ECO of
       release 1.0").
     - grade bench test=latency_restart, and test=stall_long for the held
       field build; the locked bench expects unity in no such case; run
       record "Closure of the 240 Hz grade"
   * - H2
     - serious
     - With the lanes full, a stall takes a beat on its third edge, where the
       interface said before the grade bench that the registered term of
       `pix_in_ready` falls within two cycles of `pix_out_ready` falling.
     - The earlier statement is restored. The pixel output registers a stall
       flag, and the pixel input clears the registered term in the cycle
       after it. No latency, throughput or port-to-port timing is spent.
     - grade bench test=stall_long and test=stall_edges (now held to two
       edges)
   * - H3
     - serious
     - A pixel sof offered 0 or 1 cycles after the transfer of tap sof k
       passes at unity, where the interface said that one offered in the
       same cycle or later waits for that tap frame's field.
     - The earlier statement is restored. The sequencer counts a tap sof as
       in flight from its slot request, two cycles before the slot shows it.
     - grade bench test=sof_window and test=sof_window_edges (now waiting
       from 0 cycles)
   * - H4
     - serious
     - The pass misses its share of the port-to-port path by 0.6 ps, timed
       with a BUFx4 RVT driver and 5 fF on every port, while the top drives
       the path with a BUFx6f SLVT buffer and loads it with about 2.2 fF.
     - The pass's constraints and sign-off table take the top's weakest
       driver and heaviest load for each port group, from the top's final
       layout, and the split of the 123 ps is derived again from the flat
       path with 3 ps kept back once. The path is repaired with the rest in
       the pass.
     - slack checks of both levels; make grade-timing
   * - H5
     - serious
     - The flat timing check and the routed-layout gate read the
       port-to-port path at about -37 to -41 ps, because the flow's timer
       takes the reference register's clock early at an output budget,
       where sign-off reads it on the side of the check at both ends.
     - Output budgets with a reference pin are set again as plain delays
       from the reference's arrival on the check's side, in the final
       timing, the gate, the flat check and the grade's repair stages. On
       the frozen layouts the path reads -0.6 ps in the pass and +3.1 ps
       flat, as at sign-off. The flat check still fails on its planted
       fault, and the gate gains a fault of its own.
     - make grade-timing and its self-test; check-route at both levels
   * - H6
     - serious
     - The flat drop analysis took an M9 resistance 11% (and M8 16%) below
       sign-off's and a feed of its own, so it could be kinder than
       sign-off.
     - It takes sign-off's table of layer and via resistances and its 4 um
       feed squares, and a calibration on the top alone with the pass's
       current where sign-off puts it must meet sign-off at the top's cells
       within 0.5 mV (0.00 mV at both workloads). The IR sum's row is a
       'tool:' row.
     - make grade-ir-flat, its calibration and self-test
   * - H7
     - minor
     - fabric_clk (402 sinks) has the tree builder's own tree, which at the
       grade's top runs the reset synchronizer's clock north and back.
     - A designed trunk from the south pin to a branch at the fabric
       registers, the reset synchronizer fed beside the root, and a fabric
       skew check in the clock report. The released part keeps its own.
     - make clock-report LEVEL=capricorn_lds_240 and its self-test

The closing run of run record "Closure of the 240 Hz grade" failed at the top
on two misses that the review had not found: one clock pin's slew, on a leaf
net that crossed the pass, and two data pins' slew after detailed routing.
Both were fixed at their causes and checked by the runs of run record
"Release 1.1", in which every check of both levels passed but sign-off's
drop at the pass and the own IR sum that adds it, both open on 'tool:' rows.

Review of the ECO of release 1.0
--------------------------------

Release 1.2 mends erratum H1 in the released part by a functional ECO on
release 1.0's final layout. Before the patch of the sequencer was final, it
was reviewed against the interface and the specification at two lanes: a
restart at several points of a pass, cut short and complete, a new tap frame
of the same index during the repeated pass, each reset alone in the middle of
that pass, a frame-size write during it, and the latency bound of every beat.
Those cases passed but for the four below, each shown by a failing case in a
scratch bench. Each was fixed in the patch, and each has its own run of the
patched released bench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - A same-index sof offered right behind the last beat of a complete
       compensated frame passes at unity while a newer frame's field build
       waits. The pixel input asks for the sof a cycle after the pass ends,
       and the build starts in that cycle, so the field has left the banks
       when the sequencer decides.
     - A waiting field build is held for the cycle after any pass ends. Every
       such build starts a cycle later than in release 1.0 (96,664 cycles
       against 96,661 in the bench's test=backpressure).
     - patched bench test=restart_pending; run record "Release 1.2"
   * - E2
     - serious
     - A sof of a newer frame that cuts the repeated pass skips the frame
       whose build waits, in the same cycle in which that build starts. The
       skip marks the build as dropped, the slot is freed during its own
       build, the next tap frame takes the slot and its field is never
       built, and the block waits for it until a core reset.
     - A skip holds the build in its cycle, as a repeated pass does.
     - patched bench test=restart_skip; run record "Release 1.2"
   * - E3
     - moderate
     - A tap frame with the banked field's index is taken and ends
       incomplete. A pixel sof of that index is then compensated with the
       older field, where the interface gives unity for a frame whose tap
       frame ended incomplete.
     - Once a tap frame of the field's index is taken, the field is not used
       again, until the next build.
     - patched bench test=restart_superseded; run record "Release 1.2"
   * - E4
     - minor
     - A pixel sof first offered 0 or 1 cycles after the transfer of tap sof
       k is compensated with an older field of index k, where the interface
       gives unity in that window.
     - A tap sof that has asked for a free slot keeps the older field of its
       index from being used again.
     - patched bench test=restart_window; run record "Release 1.2"

The case of E3 in which a tap frame with the index of the field being built
is taken while that build runs was left open by the patch. It is closed with
F5 below, in both parts.

Findings of the review of release 1.1
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - finding
     - fix
     - covered by
   * - R1
     - moderate
     - The pass's four mutant survivors had no better test, and the top's
       five were only argued invisible in the testbench notes.
     - The record's draw had twelve survivors, seven of the pass and five of
       the top. Four are now killed by runs of the grade's bench, which the
       pass's configuration counts (29/30 and 18/20), and two are proved to
       change no output (make mutant-proofs, which fails on three mutants
       that do). Six stay open: the pass's `pix_out_eol` between beats,
       which the interface leaves free; two of the pass's control mutants,
       whose proof found a difference at `EVENTS2` with free inputs not yet
       shown reachable; the top's `cfg_ack` mutant, which completes a second
       COMMIT 2.5 ns sooner, within the interface's bound; and two solver
       mutants whose proof gave no answer in 15 minutes.
     - sign-off mutants of both levels with `--only mutants`; make
       mutant-proofs and its self-test; testbench notes, section
       "Mutants"
   * - R2
     - minor
     - Sign-off's coverage of the same netlists differed between runs, for
       the top and for the released part.
     - The top's configuration counts the grade's bench except at a release;
       the released part's RTL gained assertion counters that synthesis
       drops. The README names the bench set of every coverage figure.
     - run record "Causes of the coverage differences"
   * - R3
     - minor
     - The table of runs had no row for run record "Release 1.1".
     - Row 019 added, and a row for every run of the ECO.
     - table of runs

Faults of releases 1.1 and 1.2
------------------------------

Six faults were shown at the ports of both released parts from legal input.
Each is mended at its cause in the one RTL of both parts, and each has a run of
the extended bench that fails on the released RTL, which sign-off's planted
faults put back (signoff/capricorn_lds.toml and signoff/capricorn_lds_240.toml,
[[fault]]). Both parts are laid out again from the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - A `COMMIT` whose wait ends in the fabric cycle in which the core
       leaves reset is answered OKAY, and the core keeps its old set. The
       crossing starts the transfer of the pending set in that cycle, and
       the committed set is loaded after the request is up.
     - The crossing reports itself busy in the cycle before such a transfer
       starts, so the `COMMIT` waits one cycle more (at most 9 fabric cycles
       against the interface's 16).
     - extended bench test=commit_reset_edge
   * - F2
     - moderate
     - `STATE[0]` reads 0 in the first reads after a fabric reset while the
       core is in reset, and a `KERNEL_CTRL.OPEN` written first after that
       reset is cleared. The synchronizer of the core's reset level was
       cleared by the fabric reset.
     - That synchronizer has no reset, so it holds the core's level through
       a fabric reset.
     - extended bench test=state_fabric_reset
   * - F3
     - serious
     - A pixel sof with the index of a newer tap frame that ended incomplete
       skips nothing, so the older frame keeps its buffers and the tap stays
       held until a core reset.
     - The index of the latest tap frame is kept after its slot is freed,
       and a pixel sof of that index skips an older frame that was not shown.
     - extended bench test=skip_incomplete
   * - F4
     - moderate
     - A tap sof that cuts a frame short waits in the collector while the cut
       frame's statistics drain, and is not in flight for up to about 20
       cycles, so a pixel sof of its index passes at unity.
     - The collector keeps the frame indices of its queued sofs and shows
       them to the sequencer, which counts each in flight from the third
       cycle after its transfer (four lanes) or from the fifth (two lanes). A
       pixel sof with the index of such a sof skips an unshown older frame.
     - extended bench test=cut_in_flight and test=cut_chain
   * - F5
     - moderate
     - A pixel sof is compensated with an older field of its index after a
       newer tap frame of that index was taken: a field never shown, the
       older of two pending frames, or a field whose build ran while the
       newer tap frame was taken.
     - The newest tap frame of an index decides. A queued tap sof in flight,
       then the latest frame taken, then the older slot's frame, and the
       banked field is marked as replaced whenever a tap frame of its index
       is taken, also during its own build.
     - extended bench test=newest_cut, test=newest_complete and
       test=newest_twice
   * - F6
     - serious
     - The grade's decision lacks release 1.2's fixes of E1 to E3, so a skip
       in the cycle in which a waiting build starts can hang the block.
     - Both parts share one decision, with the sof window alone depending on
       the lane count.
     - extended bench test=skip_build_start, and test=restart_pending,
       test=restart_skip and test=restart_superseded at four lanes

The mends were reviewed in the same way as the ECO, at both lane counts, with
scratch benches. The review found one more case of F4's cause: only the oldest
queued tap sof reached the sequencer, so in a chain of two cutting sofs the
second was not in flight for about 20 cycles, and one queued behind a sof that
waits for its slot was never seen, so its pixel frame passed at unity. The
mend of F4 above covers it. The review also found that in the 120 Hz part a
pixel sof offered in the transfer cycle of a tap sof of its index, or the
next, is compensated with an older pending frame of that index. That is the
outcome the interface gives for the window, since such a tap sof is not yet
in flight. The COMMIT against resets of either side in every cycle, skips
beside builds, the record of a replaced field and the slot index after reset
passed.

Faults of the next release's first layout
-----------------------------------------

Three more faults were shown at the ports in the RTL from which both parts
were first laid out for the next release (commit 76212da). Each is mended in
the one RTL of both parts, and the table names the run of the extended bench
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F7
     - serious
     - A pixel sof with the index of a tap sof that waits inside for its own
       slot skips nothing and passes at unity, and the tap stays held until
       a pixel sof of an older index comes.
     - Every tap sof taken and not yet started is in flight from the third
       cycle after its transfer (fifth at two lanes), one that waits for its
       own slot included. A pixel sof of its index skips the unshown frame in
       that slot and waits for the new frame's field. The slot is freed once
       the skipped frame's solve, link and running field build end.
     - extended bench test=skip_waiting_sof at two and four lanes
   * - F8
     - moderate
     - In a chain of cutting tap sofs the third and later sofs are in flight
       late, so a pixel sof of such an index passes at unity at some
       offsets. Only the two oldest queued sofs reached the sequencer.
     - The collector shows the sequencer every queued sof, each in flight as
       in F7.
     - extended bench test=cut_chain_long
   * - F9
     - minor
     - `EVENTS`, `EVENTS2` and `STATE` read 0 in the first read after a
       fabric reset while the core runs. The crossing cleared its fabric copy
       of the core's snapshot with the fabric reset.
     - The fabric side of the status crossing is cleared only while the core
       domain is in reset, so the status handshake runs on through a fabric
       reset.
     - extended bench test=status_fabric_reset
