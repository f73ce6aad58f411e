Runs
====

=====  ===============================  ==============  ========  ==========  ========  ========  =====  ============
run    what                             stage reached   WNS (ps)  TNS (ns)    hold      overflow  DRC    area (um2)
=====  ===============================  ==============  ========  ==========  ========  ========  =====  ============
001    trial synthesis, 4/3/2 lanes     synthesis       -241 est  -239 est    -         -         -      37,821 (4)
002    first placement, 2 lanes         placement       -96.3     -7.08       -         0         -      35,405 std
003    RTL long paths cut, repair       detailed route  +6.5      0.0         +5.7      0         0      -
       at placement, clock tree
=====  ===============================  ==============  ========  ==========  ========  ========  =====  ============

Run 003's figures are the flow's own (extracted after detailed routing); the
sign-off slack check on its final layout gave +15.9 ps setup at SS and +6.7 ps
hold at FF. The record of run 001 is in this folder; runs 002 and 003 have
no separate record yet.
