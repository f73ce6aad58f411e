Rebuild from two checkouts
==========================

The first full pass left the note that synthesis output changed with the
paths of the sources and the working folder, so that a checkout in another
folder would build a different netlist from the one signed off. We tested
that claim before changing anything.

Run
---

Two clones of commit a9eda2c, at different depths under one cache folder
(CACHE), each built from an empty build/ folder with the default thread count
(8), one after the other::

    git clone <repository> CACHE/a
    git clone <repository> CACHE/deeper/path/b
    make synth && make finish          (in each clone: 6.5 and 8.5 minutes)
    cmp a/build/flow/FILE deeper/path/b/build/flow/FILE

Result
------

The netlist does not depend on the checkout's path. The synthesized netlist,
every stage's DEF and database from the floorplan to the final layout, and the
final netlist are byte-equal:

===============  ===========  =================  ======================
file             bytes        sha256 (both)      equal
===============  ===========  =================  ======================
1_synth.v        15,229,691   e61cede5d8387e9a   yes
cells.txt        8,370        c3f5a84d43f29704   yes
5_place.def      41,624,282   9cf4d681777cee5f   yes
7_route.def      145,826,944  1930081ada6baf40   yes
8_final.def      201,118,813  0cfd40ea26b57af5   yes
8_final.v        44,314,841   90f6db849d33ac64   yes
results.txt      310          differ             CPU time and memory
8_final.gds      210,794,036  differ             header dates only
===============  ===========  =================  ======================

The same netlist came from variants of the first clone: no stage files,
absolute source paths, an absolute output folder outside the clone, four
threads, and a run started from another working folder with its own HOME and
TMPDIR. The earlier build in the project's own folder and the clean clone of
the last CI run had the same hash. Synthesis already runs from the repository
root with sources relative to it and a fixed output folder, no source name or
attribute reaches the netlist, and the only file of the flow that holds the
clone's path is the synthesis log. The earlier note most likely came from a
working tree whose RTL differed from its commit, since the flow reads every
`rtl/*.sv` file that is present. We did not find the comparison behind it.

Fixes
-----

- results.txt no longer holds the run's CPU time and peak memory, which stay
  in the log, so two syntheses give equal reports.
- The GDS merge writes no dates into the library and structure headers. With
  the dates zeroed both GDS files had the same hash, and written without them
  they are byte-equal.
- Each stage's stamp now also holds the tool versions, the thread count and
  the synthesis settings, and the constraints' mean-arrival procedures from
  the sign-off installation, so that a change of any of them reruns the stage.
- The equivalence include no longer repeats the claim.

Not checked here
----------------

No sign-off run was made on either clone. The comparison of the final
release build with the closure build, sign-off figures included, is in run
record "Closure".
