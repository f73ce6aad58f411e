Clock tree, routing and GDS
===========================

Run: `make finish` from the placed layout of run 002's fixes: the core clock
trunk and the memory clock taps, hold and setup repair after the tree, global
and detailed routing with repair on extracted wires, fill and the GDS merge.
The flow's figures are at the slow corner for setup and at the fast corner
for hold, in both modes.

=================================  ==============  =============  ===========
stage                              setup WNS (ps)  hold WNS (ps)  TNS (ps)
=================================  ==============  =============  ===========
tree built, before repair          -17.6           -79.7          -81.3
global route                       -2.9            -18.6          -2.9
global route, repaired             +7.6            +10.1          0
detailed route (extracted)         +8.5            +6.8           0
=================================  ==============  =============  ===========

Global routing had no overflow and detailed routing ended with 0 router
violations and 0 wiring faults, also after fill. Area went from 38,964 um2
placed to 40,743 um2 routed (64% to 66% of the core).

Hold
----

Hold repair took 10,953 buffers after the tree and 3,383 more at global
route. Most sit on scan shift paths, where a flop's output feeds the next
flop's scan input with only the clock skew between them, and the shift mode
is repaired together with the functional one. This is area that a lockup or a
shift-path ordering by clock arrival would save; it is left as it is, because
the layout closes with it and routes clean.

Name clash in the netlist
-------------------------

The first whole sign-off run on this layout stopped in its netlist checks
(rtl, structure, crossings, equiv)::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
    name was already created

The scan enable tree's buffers had the names of the nets they drive, and so
had the 15 memory clock tap buffers. Verilog keeps instance and net names in
one name space, so the written netlist could not be read. The buffers are now
named `scan_en_buffer_*` and `*_clock_tap_buffer`. The layout was rebuilt from
placement, with the same timing to the tenth of a picosecond.
