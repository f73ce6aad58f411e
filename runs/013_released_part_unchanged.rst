Released part unchanged by the grade
====================================

The released part must build the same netlists as release 1.0 while the
shared RTL and flow change for the 240 Hz grade. Each check below builds the
released part (`make finish`, two lanes, 8 threads) from a new clone with an
empty build folder and compares its files with those of the release build of
run record "Release 1.0" (commit 52f79b9) by `cmp`.

=========  ===========================================  =================================================
commit     state                                        result
=========  ===========================================  =================================================
40d4b0e    grade's RTL in: lane count from the define,  1_synth.v, 8_final.v, 8_final.def and 8_final.gds
           scan ports of the pass, four-lane port,      byte-equal to the release build's
           level mechanism in make and the settings
38a412f    the grade's final RTL (one open flag with    1_synth.v, 8_final.v, 8_final.def and 8_final.gds
           its index on the port-to-port path) and      byte-equal to the release build's
           every shared stage script with the settings
           of both grade levels
b46921d    the grade's frozen RTL (pass scan inputs     1_synth.v, 8_final.v, 8_final.def and 8_final.gds
           joined, assertions armed by the reset),      byte-equal to the release build's, and the bump
           the shifted bump lattice, the tree's tap     file equal to the committed one
           slew and the router's gate as levels set
           them; built in the working checkout into an
           empty folder
913e5ae    the frozen RTL of the grade (9d437bc, the    1_synth.v, 8_final.v, 8_final.def and 8_final.gds
           pixel input's open flag at four lanes) and   byte-equal to the release build's, and the bump
           every script as above; built in the working  file equal to the committed one
           checkout into an empty folder
c7ee56e    the grade's RTL after its closure (commit    1_synth.v, 8_final.v, 8_final.def and 8_final.gds
           8832d27, findings H1 to H3 at four lanes     byte-equal to the release build's
           only), the port budgets counted as sign-off
           counts them, the fabric trunk, both set by
           level; built in a new clone into an empty
           folder
c986122    as c7ee56e, with the top's clock-tree and    1_synth.v, 8_final.v and 8_final.gds
           routing repair settings of the grade's       byte-equal to the release build's
           closure; built in a new clone into an
           empty folder
=========  ===========================================  =================================================

The netlists' checksums (MD5) are cc9f4ea1f4e0c413aaefb263026eb62a for
`1_synth.v` and eb30db44402d9a166c0c7ed6f650bc9a for `8_final.v`. The final
timing of the rebuild is that of the release, setup +3.5 ps and hold +24.9 ps
at SS in the functional mode.
