Closure of the 240 Hz grade
===========================

The review of the grade's first full pass (design review, findings H1 to H7)
called for changes to the grade's RTL, the pass's boundary, the port budgets
of the flow's timer, the flat drop and the fabric clock's tree. This record
gives each change with its figures before and after, the failed trial that
followed them, and the whole run that closed the grade.

RTL after the freeze
--------------------

Three changes of the grade's RTL, built only at four lanes (commit 8832d27,
the last change of the grade's RTL):

- H1: after a pass of a frame has ended, its slot is marked passed, so the
  sequencer found no match for a sof of that index and granted it at unity,
  although `field_valid` and `field_index` still held its field. A new grant
  compensates such a frame with the banked field and the settings it was
  built with, and a field build waits while that pass runs.
- H3: a tap sof transferred at edge T raises its slot request in cycle T+3
  and shows as busy only in T+5, while a pixel sof's request reaches the
  sequencer in the third cycle after its offer. The sequencer now counts the
  tap sof as in flight from its slot request.
- H2: the pixel input learned of a stall only through the lanes' advance,
  which falls after the second stall edge. A registered stall flag from the
  pixel output now clears the registered term of `pix_in_ready` in the cycle
  after it.

The interface states again what it said before the grade's bench was
written, and test=stall_edges and test=sof_window_edges were brought to those
statements. The failing lines on the frozen RTL:

::

    latency_restart: pass 1 passed unity, expected compensated
    stall_long: pass 0 beat 109 taken in cycle 3 of an output stall
    sof_window: pixel sof 2 offered 0 cycles after tap sof 2 passed unity, the interface gives a wait for that tap frame's field
    stall_edges: pass 1 beat 103 taken on edge 3 of an output stall that began with the lanes full
    sof_window_edges: pixel sof 1 offered 0 cycles after tap sof 1 passed unity, the interface gives a wait for that tap frame's field

On the new RTL all twelve runs of the grade's bench pass, with a pixel
latency of 23 cycles and 4,000 pixels per 1,000 cycles, and every stall that
begins with the lanes full takes at most two beats. test=stall_long also
holds a finished frame's pass over a whole tap frame, so a field build during
that pass fails it (seen on a scratch copy with the interlock removed). The
locked bench passes at two and at four lanes, and none of its runs expects
unity in the case of H1. The released part's synthesized netlist stayed
byte-equal to release 1.0's.

Boundary and port budgets
-------------------------

H4: the pass is now timed with the top's weakest driver and heaviest load of
each port group, read from the top's final netlist and parasitics (BUFx6f
SLVT and 1.14 fF on the inputs of the port-to-port path, 2.14 fF on
`pix_in_ready`), and the split of the 123 ps was derived again from the flat
path (specification, "Floorplan of the 240 Hz grade"). The sequencer's input
budget went from 150 to 125 ps, since the weaker driver now counts in the
pass.

H5: the flow's timer read an output budget's reference register on the
capture side (early for setup), where sign-off reads it on the side of the
check at both ends. Output budgets with a reference pin are now set again as
plain delays from that register's arrival (flow/port_reference.tcl), in the
final timing, the routed-layout check, the flat check and the grade's repair
stages. On the frozen layouts:

==============================  ==============  ==============  ==========
check (SS, func)                pass before     pass after      sign-off
==============================  ==============  ==============  ==========
routed-layout check, pass       -32.9 ps        -0.8 ps         -0.6 ps
flow's final timing, pass       -36.7 ps        -0.6 ps         -0.6 ps
flat check (grade-timing)       -39.1 ps        +3.1 ps         +3.1 ps
routed-layout check, top        -39.3 ps        +3.3 ps         +3.1 ps
==============================  ==============  ==============  ==========

The flat check still fails on its planted fault (a slow block cell, -1028.5
ps), and the routed-layout check fails on its new fault (a budget with a
reference pin on the falling edge). With the path no longer held back from
repair, the rebuilt pass meets it: sign-off's slack check passes with the
port-to-port path inside the pass.

Flat drop
---------

H6: the flat analysis now takes sign-off's own table of layer and via
resistances (M8 had been 16% low and M9 11%) and its 4 um feed squares. On
the top alone, with the pass's current where sign-off puts it, it gives
sign-off's drop at the top's own cells exactly (pass workload 6.26 mV VDD and
9.09 mV VSS, solve 7.30 and 10.25 mV), and `make grade-ir-flat` now fails when
that calibration differs by more than 0.5 mV. The layout tool's own drop
analysis read the top's cells 1.74 and 0.90 mV above sign-off on the same
input, so the analysis runs in OpenROAD (tools/README.rst). Sign-off's
current file puts the pass's whole current on its four M6 straps at
x 155.334 um, for example:

::

    M6,150.0400,8.5600,M6,155.3340,8.5600,4.790e-03
    M6,150.0400,17.2000,M6,155.3340,17.2000,3.973e-03
    M6,155.3340,8.5600,M6,158.6800,8.5600,6.469e-03
    M6,155.3340,25.8400,M6,158.6800,25.8400,6.164e-03

Fabric clock
------------

H7: `fabric_clk` at the grade's top gets a trunk from its south pin to a
branch at the median of its 402 registers (specification, "Floorplan of the
240 Hz grade"). After the tree its insertion is 187 to 190 ps at SS with
3 ps of skew, against 241 to 243 ps through the builder's own tree.

First trial
-----------

`make signoff-240 SIGNOFF_ARGS=--record` in a new checkout of commit c7ee56e
with an empty build folder built both levels in 12 minutes. The flow's final
timing gave +4.1 ps setup at SS and +9.7 ps hold at FF in the pass and +7.2
and +9.5 ps at the top. Three faults stopped it short of closure:

- The pass's sdc check failed on every port group's driver and load
  (`driven by INVx1_ASAP7_75t_R, and the specification has
  BUFx6f_ASAP7_75t_SL`). In sign-off's port table the first entry that
  matches a port binds, and the "*" entry stood before the groups. The groups
  now come first (commit 0fa332c), and the check passes 22 of 22 items.
- The flat clock check and the top's clock report failed on 20 AHB port
  registers of `fabric_clk`, 40 to 45 ps after the mean of the port
  registers against 30 ps (`port register u_regs.haddr_q[10]$_DFF_P_/CLK
  arrives 44.9 ps from the mean`). The trunk had fed every register beyond
  70 um of the branch from a buffer beside the root. On the new placement 23
  such registers lay north-east of the branch, and their clock ran from the
  south edge. Only registers nearer the root than the branch now hang off the
  root (the three of the reset synchronizer).
- The same checks failed at TT on the input slew of four leaf buffers
  (`slew 68.5 ps at clkbuf_leaf_193_core_clk_trunk12610/A, over 60 ps`),
  which one BUFx16f net of the tree drove with 13 leaf buffers across 95 um.
  The placement estimate put that net under 55 ps. The top now splits such
  an inner net of the tree: a net whose loads see more than 55 ps at SS after
  the builder, or that drives more than eight buffers, has its loads beyond
  35 um driven from a copy of its driver halfway to them. A first version
  that split every net beyond 35 um (66 nets, gated branches included)
  loaded the clock gates' outputs and read up to 166 ps, and was not kept.

A trial of the fixed fabric tree also read hold -2.7 ps at FF in shift mode
on `scan_in[16]` into a fabric register, where the router's own extraction
had read +0.2 ps and repaired nothing. The top now repairs again on extracted
wires when hold falls below 5 ps. The rest of that trial's top run passed
every check but the levels check, which read the pass's failed sdc check.

Closing run
-----------

`make signoff-240 SIGNOFF_ARGS=--record` in a new checkout of commit c986122
with an empty build folder. Both levels were built from the checkout, and the
pass's netlists are byte-equal to the trial's (1_synth.v c924c74d93fa,
8_final.v 5189017c60d3, SHA-256). The record rows of both levels are in
runs/signoff.csv.

::

    SIGNOFF PASS lds_pass: 26 passed; not applicable: lock, frozen, macros, antenna, levels, goals, faults, record
    SIGNOFF FAIL capricorn_lds_240 (not signed off): 25 passed; failed: clocks, electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff-240: failed: grade-checks clock-report-capricorn_lds_240 signoff-capricorn_lds_240 grade-ir

================================  ===================  ===================
figure                            `lds_pass`           `capricorn_lds_240`
================================  ===================  ===================
setup SS (sign-off)               +4.1 ps              +7.2 ps
hold FF (sign-off)                +9.7 ps              +6.6 ps
power, pass workload (TT)         27.83 mW             119.5 mW (solve 176.9)
drop (sign-off)                   0.32%                5.06% VDD, 3.90% VSS
flat drop, pass / solve (own)     4.9 / 4.9 mV         8.0 / 10.3 mV
coverage, lines / branches        99.61% / 99.51%      99.37% / 99.37%
mutants, all / control            27/30, 16/20         26/30, 19/20
synthesized cells                 39,291               89,858
placed cell area                  7,395 um2            16,443 um2
wire                              262,245 um           932,266 um
================================  ===================  ===================

The pass is signed off. What limits it is the port-to-port path, now
repaired with the rest: +4.1 ps on `pix_in_frame[1]` to `pix_in_ready` with
the top's real boundary. The top's slack check passed at every corner and
mode. The top's hold at FF went from +9.2 to +6.6 ps and stays above zero.
Its drop rows stay open as 'tool:' rows, and the flat analysis, whose
calibration met sign-off at both workloads, passed at 10.3 mV at most (VSS,
at the solve). The IR sum fails on the one-point figure, as its 'tool:' row
says. Flat timing, scan through both levels' chains, the reset check,
equivalence of both levels, the SLVT share and both floorplans passed.

Two checks of the top failed on misses that the trial had not shown:

- clocks: `slew/func/TT: 62.825 ps (at most 60),
  u_compute.u_field_builder.field_wdata[39]$_DFF_P_/CLK; 1 of 21593 pins
  over`, in both modes. Its leaf net `clknet_leaf_188` joins registers of
  the clock strip south of the pass (y 4.6 um) with registers above it (to
  y 55.1 um), so its wire crosses the pass. The flat clock check and the
  top's clock report fail on the same pin (63.1 ps); the leaf slews of the
  trial are gone, and `fabric_clk`'s port registers lie within 3.9 ps.
- electrical: `slew/func/SS: 2 pins over; worst _138023_/B1 0.3286 ns (at
  most 0.32), _137889_/B1 0.3205 ns`, in both modes. Each is the one load of
  a net from an RVT inverter or buffer that repair left behind, and the
  repair after detailed routing does not revisit slew.

Both stand in signoff/pending with their figures, written after this run.
The fixes left for the next run are a clustering of the top's leaves that
keeps the clock strip apart from the rows above the pass, and a slew repair
on extracted wires. The released part was built again at c7ee56e and at
c986122 in new clones, and its 1_synth.v, 8_final.v and GDS are byte-equal to
release 1.0's (run record "Released part unchanged by the grade"). CI's steps
(.ci/run with an empty home folder, in a new clone of c986122) passed, 22 of
22.

Not run: the mutation check of the pass with the grade's bench, and better
tests for the pass's four survivors (`pix_out_eol` inverted at the output
register, a lane's level exponent bit, the fetch's load start without its
stop term, and a request condition of the pixel input), which pass its limits
with the locked bench alone.
