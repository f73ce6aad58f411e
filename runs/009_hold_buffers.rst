Hold buffers at their causes
============================

The routed block of the first full pass had 16,139 hold buffers, 14% of its
cells: 6,849 ended only on scan inputs, 6,239 only on SRAM pins and 1,917 only
on other logic (flow/count_hold_buffers.py). Two causes stood out.

- The chains were stitched by location after global placement, before the
  tree existed. On the built tree about half of the links (13,672 of 28,328)
  joined two flops on different leaf nets or clock gates, and these carried
  5,450 hold buffers, against 1,265 on the 14,639 links inside one leaf.
- Each SRAM clock pin hung at the mean leaf arrival of its pin registers, so
  the macro's 50 ps of input hold was met by buffers alone. Before repair the
  worst input hold slack of each memory was -37 to +20 ps on the built tree,
  while the same inputs had 127 to 317 ps of setup slack.

Changes
-------

- Re-stitch on the tree (flow/cts.tcl, "SCAN CHAINS ON THE TREE", with the
  chain procedures in flow/scan_reorder.tcl). The scan inputs and chain ends
  are freed, and the repeaters that repair had put on scan-only nets go (175
  to 192 of them). The flops are grouped by the net on their clock pin, the
  groups sorted west to east and cut into 16 core chains of 1,745 or 1,746
  flops and the fabric chain of 399. Each chain runs north through its west
  half and back south through its east half, no chain ends on a
  synchronizer's first stage, and the chain list is written again.
- Memory clock advance (flow/cts.tcl, "MEMORY CLOCK ADVANCE"). After the first
  hang, each memory's worst input and gate-enable setup slack and worst input
  hold slack are read on the tree, and the memory is hung again earlier by
  the smaller of its setup slack less 30 ps and its hold shortfall to 10 ps,
  if that is 5 ps or more. Every hold buffer on an input would have cost that
  path as much setup slack. The advances were 4 to 47 ps, and no memory was
  limited by its setup slack (at least 127 ps).

Each change was judged alone and with the other at the clock-tree stage, all
four runs from one placement:

===========================  ========  =========  ==============  =======
6_cts, one placement         before    re-stitch  memory advance  both
===========================  ========  =========  ==============  =======
scan input only              5,525     991        5,571           907
SRAM pin only                4,740     4,704      2,200           2,410
logic only                   1,801     1,824      1,729           1,754
logic and scan input         1,189     1,151      1,185           1,144
other                        47        37         20              15
hold buffers                 13,302    8,707      10,705          6,230
standard cells               136,148   131,421    133,423         128,771
setup WNS at SS (ps)         6.0       12.9       3.8             13.0
setup TNS (ps)               0.0       0.0        0.0             0.0
===========================  ========  =========  ==============  =======

Both changes are kept. The advance alone ended 2.2 ps lower on setup WNS, on
a path from `laser_ready` with no memory on it, and both together gave 13.0 ps,
so we take the 2.2 ps as the spread of setup repair. Ordering the flops of
each group by nearest neighbour instead of by y won back most of the extra
wire, but added 138 hold buffers and left routed setup at +1.0 ps, so it was
not kept.

Full flow
---------

The unchanged clock-tree script and the new one on the placement of the
final RTL, through detailed routing (router's extraction):

===========================  ==========  ==========
                             before      after
===========================  ==========  ==========
hold buffers at 6_cts        10,229      5,116
hold buffers routed          13,663      6,584
standard cells routed        137,191     130,373
routed setup WNS (ps)        +10.4       +6.9
routed hold WNS (ps)         +9.0        +9.4
router violations            0           0
wire length (um)             1,019,211   1,051,260
===========================  ==========  ==========

The scan shift simulation passed through all 17 re-stitched chains, and its
self-test failed on the broken chain alone. The final sign-off figures of the
new layout are in run record "Closure".

Open
----

- Routed setup WNS came out 3.5 ps lower than without the changes, on a path
  in the MAC slice with no memory or scan pin, although the clock-tree stage
  gave 9.5 ps more. We read it as the spread of repair and placement.
- Wire length rose 3.1%, from the zigzag through each leaf's cluster, and
  routed clean.
- The repair at routing still adds about 1,470 hold buffers, mostly on logic
  and SRAM inputs. That stage was not changed.
- The advance reads the slacks before setup repair, and does not check the
  30 ps margin again after it.
