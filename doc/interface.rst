Capricorn-LDS interface
=======================

Capricorn-LDS sits between the frame-buffer reader and the DMD formatter. It
sees the frame twice: once as a statistics tap while the frame is written to
memory, and once as the pixel stream read back for display. It compensates the
read-back pixels for the backlight field that its own zone powers produce, and
sends those zone powers to the laser driver. This document gives everything
that can be observed at the ports and registers. The arithmetic behind the
outputs is in the specification, section "Arithmetic".

All times are in cycles of the named clock. A transfer on a valid/ready port
happens on a rising edge of `core_clk` where both valid and ready are high.

Ports
-----

Every input is captured by a flip-flop with no logic in front of it, and every
output comes straight from a flip-flop. In the 120 Hz part there is no
combinational path from any input to any output. The 240 Hz grade has one,
from `pix_in_valid`, `pix_in_sof` and `pix_in_frame` to `pix_in_ready`
("Pixel input at four lanes").

Clocks, resets and test (south edge):

=================  =====  =====  ==================================================
port               dir    width  function
=================  =====  =====  ==================================================
core_clk           in     1      core clock, 1.4 GHz (714 ps)
fabric_clk         in     1      AHB-Lite clock, 400 MHz, asynchronous to core_clk
core_rst_n         in     1      core domain reset, active low, asynchronous
fabric_rst_n       in     1      fabric domain reset, active low, asynchronous
test_mode          in     1      1 in every scan mode; bypasses the reset
                                 synchronizers
scan_en            in     1      scan shift enable; also the clock gates' test enable
scan_in            in     17     scan chain inputs; bits 15:0 on core_clk, bit 16 on
                                 fabric_clk
scan_out           out    17     scan chain outputs, as scan_in
=================  =====  =====  ==================================================

Statistics tap (west edge, upper half), on `core_clk`:

=================  =====  =====  ==================================================
port               dir    width  function
=================  =====  =====  ==================================================
stat_valid         in     1      beat valid
stat_ready         out    1      beat accepted when high with stat_valid
stat_data          in     144    four pixels, pixel 0 (leftmost) in [35:0]
stat_sof           in     1      first beat of a frame
stat_eol           in     1      last beat of a line
stat_sub           in     1      subframe of the beat (0 or 1)
stat_frame         in     2      frame index, as the frame-buffer writer numbers
                                 its buffers
=================  =====  =====  ==================================================

Pixel input from the frame-buffer reader (west edge, lower half), on
`core_clk`: `pix_in_valid`, `pix_in_ready` (out), `pix_in_data[143:0]`,
`pix_in_sof`, `pix_in_eol`, `pix_in_sub`, `pix_in_frame[1:0]`, with the same
meanings as the tap.

Pixel output to the DMD formatter (east edge, lower half), on `core_clk`:
`pix_out_valid` (out), `pix_out_ready` (in), `pix_out_data[143:0]`,
`pix_out_sof`, `pix_out_eol`, `pix_out_sub`, `pix_out_frame[1:0]` (all out).
Each output beat carries the sof, eol, sub and frame of its input beat.

Laser-driver link (north edge, east part), on `core_clk`:

=================  =====  =====  ==================================================
port               dir    width  function
=================  =====  =====  ==================================================
laser_valid        out    1      word valid
laser_ready        in     1      word accepted when high with laser_valid
laser_data         out    64     four zone power slots of 16 bits, zone raster order
laser_last         out    1      last word of a frame's set
=================  =====  =====  ==================================================

AHB-Lite subordinate (north edge, east part), on `fabric_clk`:

=================  =====  =====  ==================================================
port               dir    width  function
=================  =====  =====  ==================================================
ahb_hsel           in     1      subordinate select
ahb_haddr          in     16     byte address within the block
ahb_htrans         in     2      transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite         in     1      write when high
ahb_hsize          in     3      must be 3'b010 (word); other sizes get ERROR
ahb_hburst         in     3      not used; every beat is handled alone
ahb_hprot          in     4      not used
ahb_hwdata         in     32     write data
ahb_hready         in     1      previous transfer done on the bus
ahb_hreadyout      out    1      this subordinate's ready
ahb_hresp          out    1      0 OKAY, 1 ERROR (two-cycle response)
ahb_hrdata         out    32     read data
=================  =====  =====  ==================================================

The AHB-Lite address-phase select (`ahb_hsel`, `ahb_htrans[1]` and
`ahb_hready`) passes one AND gate before the flip-flops that start a transfer,
because HREADYOUT must be low in the first data-phase cycle of a transfer that
waits. Likewise `pix_out_ready` and `laser_ready` drive the hold multiplexer of
their output registers, since a source that sends a beat every cycle must know
in the same cycle whether its last beat was taken. These are the only inputs
with logic in front of their flip-flops.

Every port except the clocks is driven by a BUFx4 and loads 5 fF. In the
functional mode the budgets are 285 ps (`pix_in_*`), 355 ps (`stat_*`),
320 ps (`pix_out_*`), 390 ps (`laser_*`) and 1.25 ns (`ahb_*`), counted from
the mean clock arrival at the port registers. In scan shift every port has
2.0 ns at 10 ns.

Streams and frames
------------------

A frame is two subframes of W x H pixels each, subframe 0 first, each in raster
order, four pixels to a beat. Width W is 128 to 3840 in steps of 128 and height
H is 16 to 2160 in steps of 16, both from the frame's configuration. A frame
therefore has W x H / 2 beats. A pixel is 36 bits with R in [35:24], G in
[23:12] and B in [11:0].

- `sof` is high on the first beat of a frame (subframe 0, line 0, pixel 0) and
  low on every other beat. `eol` is high on the last beat of each line. `sub`
  is the subframe of the beat. `frame` is the same on every beat of a frame.
- The block positions every beat by counting from the last sof with its own
  configuration. `eol` and `sub` are compared with the count, and a mismatch
  is counted in `EVENTS2.FORMAT` but changes nothing else.
- A frame ends after W x H / 2 beats, or at an earlier sof, which starts the
  next frame. Beats after the end and before the next sof are taken and
  dropped (counted in `EVENTS2.DROPPED`).
- After a core reset, each input port takes and drops beats until the first
  sof. These beats are not counted.

Statistics tap
~~~~~~~~~~~~~~

The tap takes one beat per cycle at full rate. `stat_ready` is low only:

- from one cycle before the core domain enters reset until it leaves it;
- at a sof while the buffers of the frame two tap frames back are still owned
  (see "Frame ownership" in the specification), so that a slow pixel output or
  laser link pushes back to the tap and no buffer is overwritten. After the
  last beat of a complete frame `stat_ready` falls before the next sof is
  offered. While that slot is owned it also falls ahead of a frame's last
  beat, so a last beat offered after an idle cycle can wait one cycle;
- after a sof that cuts a frame short, which waits inside until the cut
  frame's statistics are written. The sof and up to seven more beats are
  taken, and `stat_ready` then stays low for at most 46 cycles (40 when no
  further sof is among those beats), or until the new frame's slot is free if
  that is later;
- for up to three cycles at a sof when frames follow each other with no idle
  cycle. The collector spends two cycles on a sof and one on every other beat,
  so without idle cycles its beat queue gains a beat at every frame start, and
  once the queue has filled `stat_ready` falls at every third sof.

A tap frame that ends before its W x H / 2 beats (early sof) is incomplete. It
is counted in `EVENTS.INCOMPLETE`, not solved, and its frame index gets no
field.

Pixel stream
~~~~~~~~~~~~

The pixel input of the 120 Hz part takes at most one beat every two cycles;
the 240 Hz grade takes one beat per cycle (specification, "Parameter and
grades"). At the sof beat of a pixel frame with index k the block decides,
once, how the frame is passed:

=============================================  ===================================
state at the sof beat                           outcome
=============================================  ===================================
field of index k built                          frame compensated with that field
tap frame with index k being collected, or     sof beat held (`pix_in_ready`
its solve or field build pending or running     low) until the field is built;
                                                unity gain if that tap frame
                                                ends incomplete
no complete tap frame with index k in flight    frame passed at unity gain,
                                                `EVENTS.UNITY` counted
=============================================  ===================================

The newest tap frame with index k decides. A pixel sof waits for that frame's
field, also while an older tap frame with index k is pending or after one has
ended incomplete, and passes at unity gain if the newest ends incomplete.

A pixel sof whose index is that of a newer tap frame than a frame not yet shown
ends the older frame's pass as skipped (`EVENTS.SKIPPED`), so that its buffers
are freed. This holds also when the newer tap frame has ended incomplete and
freed its slot, and when its sof still waits inside the block for the slot of
the older frame. A tap frame is newer from the transfer of its sof, and the
skip acts once that sof is in flight (below). The skipped frame's slot is free
once its solve, its link and a field build of it that is already running have
ended, and a sof waiting for that slot then takes it. A sof that ends a pass
early ends it in the same way. Unity gain passes every pixel unchanged. A
frame passed at unity takes its size from the committed set at its sof beat;
every other frame from its own tap frame's set.

A field counts as built while the field banks hold it (`STATE` bits 8 and
7:6), also after a pass of its frame has ended, cut short or complete, until a
newer tap frame with its index is taken. A newer tap frame taken while the
field is being built keeps it from being used at all. A later sof with the
field's index, such as one that restarts the frame, is therefore compensated
with it again, with the size and normalization that the field was built with,
and is not counted in `EVENTS.UNITY`. The field build of a newer frame waits
until that pass ends.

No field build starts in the cycle after a pass ends, unity passes included,
or in the cycle of a skip. The pixel input asks for a sof offered right behind
the last beat of a complete frame only in that cycle, so such a sof with the
index of the field in the banks still finds the field there, and the build
then waits for its pass as well.

Every sof waits outside the block, with `pix_in_ready` low, until the sequencer
has decided how its frame is passed: a sof after a complete frame, the first
sof after a reset, and a sof that cuts a frame short alike. A sof that cuts a
frame short first lets the beats already taken enter the lanes, so its wait is
a few cycles longer. The state at the sof beat is the state in the cycle in
which the sequencer sees the request, the third cycle after the sof is first
offered when no frame is running.

A tap sof is in flight from the third cycle after its transfer, in the 120 Hz
part from the fifth. This holds for every tap sof that the block has taken and
not yet started, whatever it waits for inside the block: the statistics of a
frame that it cut short, the sofs queued ahead of it, however many, or its own
slot (see "Statistics tap"). From then on its frame counts in the table of
outcomes above as a tap frame being collected. A pixel sof with index k that is
first offered between frames near the transfer of tap sof k is therefore
decided as follows:

=============================  ======================  ==========================
pixel sof k first offered       240 Hz grade            120 Hz part
=============================  ======================  ==========================
a cycle or more before the      as if tap sof k were    as if tap sof k were not
transfer                        not there               there
in the cycle of the transfer    held for tap frame      as if tap sof k were not
or in the next one              k's field               there, but a field of index
                                                        k whose frame has passed is
                                                        not used, so the frame
                                                        passes at unity gain
                                                        (`EVENTS.UNITY`) unless an
                                                        older tap frame with index
                                                        k is pending
two or more cycles after the    held for tap frame      held for tap frame k's
transfer                        k's field               field
=============================  ======================  ==========================

A pixel sof that is still held when tap sof k comes into flight waits for tap
frame k's field.

In the 120 Hz part the pixel input looks at each offered beat before it raises
`pix_in_ready`. Within a frame, ready rises only in the cycle after a beat was
offered, and only for a beat other than a sof. The decision takes about 5
cycles when the field is ready. Between frames and after a reset, beats that
are not a sof are taken and dropped one every three cycles.

Each output beat appears in the same order as the input beats. Pixel in to
pixel out is at most 32 `core_clk` cycles for every beat, sof beats included,
when `pix_out_ready` is high (the bench measures it as `pixel_latency`).
`pix_out_ready` low stalls the pass; no beat is lost or repeated.

Pixel input at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

In the 240 Hz grade `pix_in_ready` is a registered term ANDed with a sof term
in the same cycle:

- The registered term is high while the input buffer can take two more beats,
  between frames, and within a frame until its last beat (W x H / 2 beats) is
  taken. It also falls for one cycle when a frame's last beat is offered after
  an idle cycle, and for the two cycles after a frame's last beat is taken.
  It falls within two cycles of `pix_out_ready` falling, so the source
  stalls and no beat is lost. The two cycles count from the first rising edge
  at which `pix_out_valid` is high and `pix_out_ready` low: beats, sof beats
  included, can be taken on that edge and the next one, and on no later edge
  of the stall. While `pix_out_valid` is low, a low `pix_out_ready` holds
  nothing, and beats are still taken.
- The sof term is low in every cycle in which a sof is offered whose frame is
  not yet decided. The block keeps an open flag for each of the four frame
  indices. A flag is set only after the sequencer has granted a frame of that
  index and, for a compensated frame, the field fetch holds the first window
  of the field. Taking the sof clears every flag, so no other sof is taken
  until that frame ends.
- Between frames and after a reset, beats that are not a sof are taken and
  dropped at full rate, between frames from the third cycle after the last
  beat of the frame before is taken.

A compensated sof is then taken about 18 cycles after it is first offered
between frames, a unity sof about 6 cycles after. It and the beats of line 0
behind it leave in the same time as every other beat.

`pix_in_valid`, `pix_in_sof` and `pix_in_frame` to `pix_in_ready` is the one
path from input to output ports of the block: a 2-bit compare with the open
frame index and two gates. Its
budget is 714 - 285 - 285 - 21 = 123 ps at the slow corner before OCV, 117 ps
after it, with the pins next to each other on the west edge. The reader must
never drive `pix_in_valid`, `pix_in_sof`, `pix_in_frame` or `pix_in_data` from
`pix_in_ready` in the same cycle, as valid/ready sources must not anyway,
since that would close a loop through the block.

Laser link
~~~~~~~~~~

After the solve of frame N the link sends the zone powers of both subframes:
256 words, subframe 0 first, each subframe's 512 zones in raster order, four
zones to a word with zone 4i in [15:0]. `laser_last` is high on the 256th word.
Each 16-bit slot holds:

========  ========================================
bits      content
========  ========================================
[11:0]    zone power
[13:12]   frame index of the tap frame it was solved from
[14]      subframe
[15]      0
========  ========================================

The driver applies a set when the pixel frame with the same index is shown. An
incomplete tap frame sends no set. Sets leave in tap frame order. A frame
passed at unity gain has no set of its own, and the driver keeps the set it
applied last.

Registers
---------

The registers are on `fabric_clk`, behind the AHB-Lite port. Only word accesses
are legal. A transfer with `hsize` other than word, to an address outside the
map, a write to a read-only register, or a write whose value is outside the
register's range gets an ERROR response and changes nothing. Reads of
write-only registers return 0. Bits outside the fields are ignored on write
and read 0.

Configuration registers are staged: a write changes the staged value, and a
write to `COMMIT` makes the staged set the committed set. Reads return the
staged value.

=======  ============  ====  ===========  ===========================================
offset   name          type  reset        fields
=======  ============  ====  ===========  ===========================================
0x000    ID            RO    0x4C445301   block identification
0x004    FRAME_SIZE    RW    0x0870_0F00  [11:0] width W, [27:16] height H
0x008    SOLVE         RW    0x0000_4008  [3:0] iterations (1 to 15), [15:8] step
0x00C    ZONE_LIMIT    RW    0x0000_0FFF  [11:0] per-zone power limit
0x010    TOTAL_LIMIT   RW    0x003F_FC00  [21:0] limit of the sum of all 1,024
                                          zone powers of a frame
0x014    FIELD_NORM    RW    0x0000_1000  [15:0] field value of unity gain
0x018    COMMIT        WO    -            any write commits the staged set
0x01C    KERNEL_CTRL   RW    0            [0] OPEN, [1] COMMIT (write 1);
                                          read: [0] open requested, [1] granted
0x020    STATE         RO    -            see below
0x024    EVENTS        RO    0            four 8-bit saturating counts, see below
0x028    EVENTS2       RO    0            [7:0] DROPPED, [15:8] FORMAT
0x1000-  KERNEL        WO    -            kernel samples, see "Kernel load"
0x1FFC
=======  ============  ====  ===========  ===========================================

Ranges: width 128 to 3840 in steps of 128, height 16 to 2160 in steps of 16,
iterations 1 to 15. Every other field takes any value. A write of
`FRAME_SIZE` or `SOLVE` outside these ranges gets ERROR.

`STATE`, `EVENTS` and `EVENTS2` are read from a snapshot of the core domain
that is at most 16 fabric cycles old at every read, the first read after a
fabric reset included. `STATE` holds:

======  ==================================================================
bits    content
======  ==================================================================
[0]     core domain in reset, also in the first read after a fabric reset
[1]     kernel load granted
[3:2]   frame index of the last complete tap frame
[5:4]   frame index of the last solved frame
[7:6]   frame index of the last built field, valid only while [8] is 1
[8]     field banks hold a built field
======  ==================================================================

After a core reset [3:2], [5:4] and [7:6] read 0 until the first complete tap
frame, solve and field build.

`EVENTS` counts, each saturating at 255 and cleared by a core reset:
[7:0] INCOMPLETE tap frames, [15:8] UNITY pixel frames, [23:16] SKIPPED pixel
frames, [31:24] kernel writes REJECTED. REJECTED counts the `KERNEL` word
writes that the core refuses because no load is granted. Transfers of a wrong
size are bus errors and are not counted. `EVENTS2` counts in the same way, and
FORMAT counts each beat whose eol or sub is wrong once.

Configuration capture
~~~~~~~~~~~~~~~~~~~~~

The core keeps a copy of the committed set. A `COMMIT` write waits
(`hreadyout` low) while a transfer of the previous set to the core is still in
progress, at most 16 fabric cycles, then completes with OKAY. The new set
applies to every tap frame whose first beat is accepted 4 or more fabric cycles
after the `COMMIT` data phase ends, and never to a frame whose first beat came
before that data phase ended. Between the two, either set may apply. Each frame
keeps the set it started with through its solve, field build, link and pass.

Kernel load
~~~~~~~~~~~

Each subframe has one kernel of 32 x 32 unsigned 16-bit samples. Word k of the
`KERNEL` window (byte offset 0x1000 + 4k, k from 0 to 1023) holds samples of
subframe s = k / 512, sample row r = (k mod 512) / 16 and sample columns
c = 2 (k mod 16) and c + 1, with column c in [15:0].

A kernel load is bracketed by `KERNEL_CTRL.OPEN` and `KERNEL_CTRL.COMMIT`:

1. Software writes `KERNEL_CTRL.OPEN`. The core grants the load at the first
   cycle where no solve or field build runs, no complete tap frame waits for
   its solve, and no frame has been solved without its field being built.
   Software polls `KERNEL_CTRL` bit 1. A tap frame counts as complete only
   once its last statistics are written, 40 to 44 core cycles after its last
   beat is taken. A frame whose statistics are still being written when the
   OPEN reaches the core is solved after the load, with the new kernels, and
   its set and field wait for the COMMIT.
2. While the load is granted no solve starts, so every frame is solved and
   built with one kernel. Tap frames are still collected, and their solves
   wait for the commit.
3. Each `KERNEL` write waits (`hreadyout` low) for the core's answer, at most
   16 fabric cycles. It is written and answered OKAY while the load is granted
   and the core is out of reset. Otherwise it is answered ERROR, changes
   nothing and is counted in `EVENTS.REJECTED`.
4. `KERNEL_CTRL.COMMIT` ends the load. The next solve uses the new kernels.

A write with both bits set commits. `KERNEL_CTRL` bit 1 reads the grant as
synchronized into the fabric domain, so it can read 1 for a few cycles after
COMMIT.

A core reset ends a granted load. An OPEN that is still set when the core
enters reset is cleared, granted or not, so writes after the reset get ERROR
until software opens a new load. An OPEN written after that is kept and starts
a new load once the core leaves reset. A fabric reset ends a granted load as
`KERNEL_CTRL.COMMIT` does. The kernel memories keep the words written before
it, so software must load the kernels again.

Reads of the `KERNEL` window return 0. Kernels are not reset; they must be
loaded after power-up.

Resets
------

Each domain has its own asynchronous, active-low reset pin. Each pin passes a
three-stage synchronizer that both asserts and releases on its own clock. Every
flip-flop takes the synchronized reset synchronously, and only control state is
reset. In `test_mode` the synchronizer is bypassed and the pin drives the reset
directly.

===================  ====================  ==========================================
reset                minimum low time      effect of this reset alone
===================  ====================  ==========================================
core_rst_n           16 core_clk cycles    Tap, pixel and link state, frame slots,
                     (with both clocks     sequencer and event counts cleared; any
                     running)              granted kernel load ended; field banks
                                           marked empty. `stat_ready` and
                                           `pix_in_ready` fall one cycle before the
                                           internal reset takes effect;
                                           `pix_out_valid` and `laser_valid` fall
                                           with it. The core asks the fabric for
                                           the committed set when it leaves reset;
                                           until it arrives, its copy of the set
                                           is the one it held before the reset.
fabric_rst_n         8 fabric_clk cycles   Configuration and control registers to
                     (with both clocks     their reset values, which become the
                     running)              committed set and are sent to the core.
                                           A transfer in progress on the bus is
                                           abandoned. The core keeps running its
                                           frames, and the snapshot behind
                                           `STATE`, `EVENTS` and `EVENTS2` is not
                                           cleared.
===================  ====================  ==========================================

The minimum lengths cover the three synchronizer stages, one edge at every
gated flip-flop (clock gates are open during reset), and the other domain's
synchronizers seeing the reset. When both resets are asserted, their order is
free.

- During a reset of its domain no port accepts a transfer. A transfer whose
  address phase falls on one of the first three `fabric_clk` edges after
  `fabric_rst_n` falls may act or be abandoned. From the fourth edge the AHB
  port ignores transfers, with `hreadyout` high, until the reset ends.
- A transfer between the domains that a reset of one side interrupts ends, at
  worst, in one repeated identical transfer. A kernel write answered OKAY is
  always in the kernel memory. A kernel write in flight at a core reset is
  answered ERROR.
- A reset ends when its synchronizer releases, three cycles of its clock
  after the pin rises. The first cycle after that takes a transfer normally
  on every port. A transfer offered earlier is ignored (AHB) or not accepted
  (ready low).
- While `fabric_rst_n` is low the core's copy of the committed set takes the
  reset values, so the two domains agree on it after any reset.

Where requests meet
-------------------

=============================================  ===========================================
requests                                        outcome
=============================================  ===========================================
`COMMIT` write and a tap sof near it            set by the capture window above
`COMMIT` write whose wait ends as the core      the write waits one fabric cycle more, and
leaves reset                                    its set reaches the core
two `COMMIT` writes before a tap sof            the later one applies
kernel write and a solve start                  cannot meet: no solve starts while a load
                                                is granted, and writes outside a granted
                                                load get ERROR
`KERNEL_CTRL.OPEN` and a tap frame ending       grant waits for that frame's solve and
                                                field build if its last statistics are
                                                written when the OPEN reaches the core;
                                                otherwise the frame is solved after the
                                                load, with the new kernels; the tap frame
                                                is not held
solve and field build on the MAC slices and     never together: a solve starts only after
kernel memories                                 the previous frame's field build is done
collector's last statistics write and the       the solve starts after that write
solve's first read of the same buffer
field builder and link on the power buffer      field builder first, the link takes the
                                                free cycles; both complete
tap sof of frame N+2 and pass N still running   tap held until pass N ends and link N is
                                                done
pixel sof with the index of a newer tap frame   older pass ends as skipped, also when the
and an older frame not yet shown                newer frame's sof waits inside for the
                                                older frame's slot; that slot is free once
                                                the older frame's solve, link and a
                                                running field build of it end
pixel sof with the index of the field in the    frame compensated with that field, and the
banks after its pass, and a field build of a    field build waits until that pass ends
newer frame
end of a pass and a field build waiting for     the build does not start in the cycle after
it                                              the pass ends, so a same-index sof right
                                                behind a complete frame is still
                                                compensated
pixel sof of a newer frame ending a pass        the older frame is skipped and its build
that holds the field build of an older frame    dropped, and no build starts in the cycle
                                                of the skip; the newer frame and every
                                                later tap frame get fields of their own
pixel sof with the index of the field in the    held for the newer tap frame's field, unity
banks, after a newer tap frame of that index    gain if it ends incomplete; also when that
is taken                                        tap frame was taken during the field's
                                                build
pixel sof k between frames near the transfer    by the cycle in which the pixel sof is first
of tap sof k                                    offered ("Pixel stream")
core reset and a kernel write in flight         ERROR; the write may or may not be in the
                                                kernel memory, and a retry writes the same
                                                word again
fabric reset and a kernel write in flight       the write may or may not land; the bus
                                                transfer is abandoned
any reset and a configuration transfer          the core ends with the committed set of
                                                the fabric as it stands after the reset
=============================================  ===========================================
