Flow timing against sign-off
============================

The flow's routed setup slack at SS was +0.3 ps where sign-off read +9.3 ps on
the same layout (run record "Clean build, make signoff and the record"). With
a 9 ps gap the flow's figure could not be trusted for the last repairs, so we
compared the two on that layout, path by path.

Cause
-----

The worst setup path is the same in both reports (`cycle[1]` to
`field_addr[15]` in the field builder). Derates, uncertainty, pessimism
removal, libraries and the timed endpoints are equal. The data path is 7.9 ps
slower in the flow, every stage by 0.1 to 1.9 ps with loads up to 6% higher:

=====================================  ========  ========  ==========
item (ps)                              flow      sign-off  difference
=====================================  ========  ========  ==========
launch clock latency                   307.44    306.0     +1.4
data path, CLK to D                    650.89    643.0     +7.9
capture clock latency                  997.71    997.8     -0.1
library setup time                     -27.50    -28.0     +0.5
slack                                  0.34      9.34      -9.0
=====================================  ========  ========  ==========

The flow timed the routed wires on the router's own extraction, and sign-off
on OpenROAD's extractor, both with the kit's rules. Over all 147,634 nets the
router's extraction gives 9.8% more wire capacitance (181.5 pF against 165.3
pF, the median net +17%) and 1.8% less resistance, and none of its options
brings it closer. Given sign-off's SPEF, the flow's timer reads 8.63 ps, so
the extraction accounts for 8.3 of the 9.0 ps.

A smaller cause is the order of reading. The flow read the SDC before any
parasitics, so the reference register of every port delay (the one nearest
the mean clock arrival) was chosen on unwired arrivals. On the layout with
the new pixel port this moved the worst port path by 3.5 ps.

Fix
---

The finish stage now takes the final figures as sign-off does.
flow/extract.tcl extracts the written DEF with OpenROAD's extractor, the
kit's rules and the kit's cut resistances, and writes 8_final.spef, which
equals sign-off's SS parasitics line for line but for the date.
flow/final_timing.tcl then times one corner and one mode in a session of its
own, reads the SPEF before the SDC and again after it, and writes
8_final.timing.txt with one report for each corner and mode. The hand-off
SPEF is the same file. No constraint changed. The routed repair in
flow/route.tcl still extracts with the router's engine in each round, which
errs about 6 to 9 ps towards pessimism, so its ROUTE lines are the repair's
view and 8_final.timing.txt is the figure to compare with sign-off.

Figures
-------

Both on the layout of run record 005 (sign-off from that run) and on the first
layout with the new pixel port (sign-off from an exploratory whole run on it):

=====================  =================  ==========  ==========
figure (ps)            flow before        flow after  sign-off
=====================  =================  ==========  ==========
run 005 layout
setup, SS, func        +0.3               +8.6        +9.34
hold, SS, func         +18.0              +16.4       +16.42
setup, FF, func        not reported       +144.6      +145.12
hold, FF, func         +7.1               +6.4        +7.35
setup, SS, shift       +343.8             +348.4      +348.60
new pixel port
setup, SS, func        +16.2              +15.5       +15.81
hold, SS, func         +20.9              +22.5       +22.47
setup, FF, func        not reported       +150.0      +149.47
hold, FF, func         +7.6               +5.8        +5.85
=====================  =================  ==========  ==========

Endpoint by endpoint on the run 005 layout (func mode, flow after minus
sign-off), no endpoint reads more than 0.85 ps better than at sign-off.
Before the fix, hold at some endpoints read up to 28.5 ps better than at
sign-off. The rest is the difference between the two timers on the same
parasitics, and it errs towards pessimism: the worst setup path is 0.7 ps
short, hold to an output port takes the reference register's late arrival
(`ahb_hrdata[28]` reads +6.4 ps against +14.2 ps, and is the flow's worst hold
at FF), and paths under set_max_delay -ignore_clock_latency read up to 13 ps
worse (not traced further). The typical corner is not timed by the flow.
