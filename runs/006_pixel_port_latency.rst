Pixel port and the latency bound
================================

The interface let the first beat of a frame whose sof cut the previous frame
short take 32 to 34 cycles, and longer when its field was not built. The
specification's bound is 32 cycles with no exception, since the formatter's
line timing assumes it. The pixel input took such a sof at once, because
ready was registered and raised for whatever beat came next, and the sof
then waited inside while the sequencer ended the cut pass and decided how to
pass the new frame.

Fix
---

With two lanes the port takes at most one beat every two cycles, so it can
look at a beat on the pins in the cycle before it raises ready. Ready now
rises within a frame only for a beat already offered that is not a sof, or
for the frame's own granted sof. A sof that cuts a frame short then waits
outside with ready low, like every other sof, until the beats already taken
have entered the lanes and its frame is decided. `pix_in_valid` and
`pix_in_sof` reach the ready register through two gates, inside the 285 ps
input budget. A four-lane build cannot look at a beat before taking it and
keeps the earlier behaviour; it is not part of this design (specification,
"Parameter").

The bench now holds every beat to 32 cycles, cutting sofs included, and
gained `test=cut`: ten 128 x 16 frames, eight of them cut short at different
points, with the next field built, pending or never built.

Runs
----

===========================  ==================================  ==================================
bench run                    earlier pixel input                 new pixel input
===========================  ==================================  ==================================
test=skip                    fails, cutting sof at 33 cycles     passes, cutting sof at 24 cycles
test=cut                     fails on 6 of 8 cutting sofs,       passes, every cutting sof at 24
                             1,242 to 39,958 cycles              or 25 cycles
other nine runs              pass                                pass
===========================  ==================================  ==================================

The first version of the change (commit 1f524fc) still failed `test=cut` once::

    ERROR ... cut: pass 9 beat 0 (sof that cut the previous frame short): 39958 cycles from input to output

The granted sof's flag cleared only when the sof arrived, one cycle after its
handshake, so a sof offered right behind it was taken as the granted one. The
flag is now qualified with the ready of the cycle before (commit 7f19a06).
The bench then passed all eleven runs, `pixel_latency` stayed at 25 cycles,
and the throughput at 2,000 pixels per 1,000 cycles.

Synthesis of the first version gave 112,859 standard cells and of the final
one 113,058 (24 macros besides), against 112,718 before. The first layout of the first version
routed with the flow's setup slack at SS at +16.2 ps and hold at FF at +7.6 ps
(router's extraction), and an exploratory whole sign-off run on it (below)
read +15.81 ps and +5.85 ps. The sign-off figures of the final layout are in
run record "Closure".
