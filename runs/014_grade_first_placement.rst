First placement of the 240 Hz grade
===================================

Run: both levels placed at full size with scan flip-flops, clock gates, 5%
OCV and the functional uncertainties at SS, from commit 2457d18 on (the pixel
input of the grade), with `make LEVEL=lds_pass place` and `make
LEVEL=capricorn_lds_240 place`. The top was first placed on a stand-in of the
pass's stated outline, then on each layout of the pass as its views came.

Outlines
--------

===================  ==========================  ====================  ===================
level                die (um)                    core                  sized from
===================  ==========================  ====================  ===================
`lds_pass`           286.09 x 37.26              130 rows x 5,258      6,181 um2 at 62%
`capricorn_lds_240`  308.83 x 220.59 (1.400:1)   801 rows x 5,639      68,174 um2 of die
===================  ==========================  ====================  ===================

The top's die is (12,703 + 18,905 + 10,660) / 0.62 = 68,174 um2: its own cells,
the SRAMs and the pass's whole outline (286.09 x 37.26 um). The pass sits at
(11.34, 6.48) um, under the field bank row, whose banks stand over the pass's
twelve field-port slots.

The port-to-port path
---------------------

The first placements read one failing path at each level, from the pixel
input's frame index to `pix_in_ready`, and nothing else:

=====================================  ==============  ======================================
layout                                 setup WNS (SS)  path inside the pass
=====================================  ==============  ======================================
pass alone, first cut                  -10.3 ps        4:1 select of the open flags
top on the pass's first views          -77.1 ps        arc of 158 ps (110-145 in the model)
pass, flags with the space term        -               arc of about 85 ps
pass, one flag and a 2-bit compare     -1.8 ps         input buffer 18, XNOR2 20, AO31 23,
                                                       output buffer 19 ps
top on the pass's third views          +3.6 ps         -
=====================================  ==============  ======================================

Cause: the first pixel input selected the pins' frame index among four open
flags and ANDed the space term after that, so the path from `pix_in_frame`
crossed two multiplexer levels and two gates, and the flow placed the gates
with the rest of the port logic. Fix, in the RTL: the space term is folded
into the flag registers, and since only the granted frame index is ever open,
one flag with its index replaces the four, so the sof term is a 2-bit compare
and an AND-OR gate. The pass's flow keeps that path's cells as placement
leaves them from the tree on, because repairing the one endpoint that it
cannot mend stopped every other repair.

Every other path of both levels met at placement: the top's worst register
path had +28 ps, and the pass's met with the port-to-port path aside.
Channels in the bank row carried 20 to 54% of their sites in cells, with no
overflow.

What was not checked
--------------------

The flow's own timer adds the clock's OCV on the reference register's
latency to the port-to-port path (35 to 48 ps), which sign-off's session does
not. The flow's figures for that path are therefore 35 to 45 ps below
sign-off's, and the figures above are the flow's.
