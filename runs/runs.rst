Runs
====

===  ==============================  =============  ===========  ========  ============  ========  =========  ==========
run  what                            stage reached  WNS (ps)     TNS (ns)  hold (ps)     overflow  DRC        area (um2)
===  ==============================  =============  ===========  ========  ============  ========  =========  ==========
001  trial synthesis, 4/3/2 lanes    synthesis      -241 est     -239 est  -             -         -          37,821 (4)
002  first placement, 2 lanes        placement      -96.3        -7.08     -             0         -          35,405 std
003  RTL long paths cut, repair at   GDS            +8.5         0.0       +6.8          0         0 router   40,743
     placement, clock tree, routing
004  frozen RTL, whole sign-off      GDS, sign-off  +9.3 (SO)    0.0       +7.4 (SO)     0         0 router,  40,688
                                                    +0.3 flow                                      262 deck
                                                                                                   -> 0
005  clean build, make signoff,      GDS, sign-off  +9.3 (SO)    0.0       +7.4 (SO)     0         0 router,  40,688
     record                                         +0.3 flow                                      0 deck
006  pixel port takes no sof         GDS, sign-off  +15.8 (SO)   0.0       +5.9 (SO)     0         0 router,  -
     before its decision                            +16.2 flow                                     0 deck
007  two checkouts, same netlist     GDS            +0.3         0.0       +7.1          0         0 router   40,688
008  final timing on sign-off's      GDS            +8.6 final   0.0       +6.4 final    0         0 router   40,688
     extraction (run 005 layout)                    +9.3 (SO)              +7.4 (SO)
009  chains on the tree, earlier     GDS            +6.9         0.0       +9.4          0         0 router   -
     SRAM clocks                                    +3.5 final             +8.9 final
010  closure: make signoff in a new  GDS, sign-off  +4.2 (SO)    0.0       +8.9 (SO)     0         0 router,  40,021
     checkout, --record, PASS                       +3.5 final             +8.9 final              0 deck
011  release 1.0: third checkout,    GDS, sign-off  +4.2 (SO)    0.0       +8.9 (SO)     0         0 router,  40,021
     make signoff --release                                                                        0 deck
012  240 Hz grade, trial synthesis   synthesis      +5 est pass  -         -             -         -          6,077 pass
     of the pass and the top                        -6 est top                                                31,608 top
013  released part rebuilt after     GDS            +3.5         0.0       +24.9 SS      0         0 router   40,021
     the grade's RTL and scripts
014  240 Hz grade, first placement   placement      -1.8 pass    -         -             0         -          -
     of both levels                                 +3.6 top
015  240 Hz grade, first full pass   GDS, sign-off  -1.2 (SO)    -0.001    +9.1 (SO)     0         0 router,  7,485 pass
     of both levels                                 pass                                           0 deck     16,251 top
                                                    +6.2 (SO)    0.0       +9.2 (SO)
                                                    top
016  240 Hz grade, RTL freeze:       GDS, sign-off  -0.6 (SO)    -0.001    +8.2 (SO)     0         0 router,  7,620 pass
     second full pass of both                       pass                                           0 deck     16,081 top
     levels                                         +3.1 (SO)    0.0       +9.2 (SO)
                                                    top
017  240 Hz grade, make              GDS, sign-off  -0.6 (SO)    -0.001    +8.2 (SO)     0         0 router,  7,620 pass
     signoff-240 from a new                         pass                                           0 deck     16,081 top
     checkout, flat drop                            +3.1 (SO)    0.0       +9.2 (SO)
                                                    top
018  240 Hz grade closure: trial     GDS, sign-off  +4.1 (SO)    0.0       +9.7 (SO)     0         0 router,  7,395 pass
     of c7ee56e, then make                          pass                                           0 deck     16,443 top
     signoff-240 --record at                        +7.2 (SO)    0.0       +6.6 (SO)
     c986122                                        top
019  release 1.1: make               GDS, sign-off  +4.1 (SO)    0.0       +9.7 (SO)     0         0 router,  7,395 pass
     signoff-240 --record and                       pass                                           0 deck     16,330 top
     --release at 88f79f7                           +7.2 (SO)    0.0       +7.6 (SO)
                                                    top
020  coverage causes: each part      coverage       -            -         -             -         -          -
     by bench set, RTL of
     52f79b9, ce6a0a4 and 88f79f7
021  release 1.2: ECO of release     GDS, sign-off  +3.9 (SO)    0.0       +8.9 (SO)     0         0 router,  40,073
     1.0, make signoff-eco                                                                         0 deck
     --record at 0d05fa3 and
     --release at 48edcc5, stopped,
     and at a7c6da9, PASS
022  faults of releases 1.1 and      GDS            +16.3 final  0.0       +5.2 final    0         0 router   39,999
     1.2: mended RTL, both parts                    -4.6 final   -0.005    +9.1 final
     laid out at 76212da
023  sign-off of the next release:   GDS, sign-off  +17.5 (SO)   0.0       +6.2 (SO)     0         0 router,  39,999
     120 Hz part at 870e80c, PASS;                  +7.3 (SO)    0.0       +9.1 (SO)               0 deck
     grade at 790bcdf with the
     threshold swaps, OPEN (drop)
024  second layout of the next       GDS, sign-off  +14.0 (SO)   0.0       +4.5 (SO)     0         0 router,  40,015
     release: 120 Hz part at                        +7.5 (SO)    0.0       +9.4 (SO)               0 deck
     a05f79c, grade at bc62710,
     both FAIL (faults not run,
     disk full; 120 Hz mutants
     83.3%)
025  sign-off of the second          GDS, sign-off  +14.0 (SO)   0.0       +4.5 (SO)     0         0 router,  40,015
     layout: 120 Hz part at                         +7.5 (SO)    0.0       +9.4 (SO)               0 deck
     8eea486, PASS; grade at
     e2d9673, OPEN (drop,
     'tool:')
===  ==============================  =============  ===========  ========  ============  ========  =========  ==========

WNS and hold are the flow's own, extracted after detailed routing, except
where marked SO (sign-off's slack check: setup at SS, hold at FF) or final
(the flow's final timing on sign-off's extractor, from run 008 on). Area is
the standard cells' placed area from the flow's report. The deck markers of
run 004 were on the SRAM abstracts written into the GDS; with the SRAMs as
empty cells the deck passed. Each run has its record in this folder: "Trial
synthesis and the lane count", "First placement at two lanes", "Clock tree,
routing and GDS", "Whole sign-off run and RTL freeze", "Clean build, make
signoff and the record", "Pixel port and the latency bound", "Rebuild from two
checkouts", "Flow timing against sign-off", "Hold buffers at their causes",
"Closure", "Release 1.0", "Trial synthesis of the 240 Hz grade", "Released
part unchanged by the grade", "First placement of the 240 Hz grade", "First
full pass of the 240 Hz grade", "RTL freeze of the 240 Hz grade", "Clean
build of the 240 Hz grade", "Closure of the 240 Hz grade", "Release 1.1",
"Causes of the coverage differences", "Release 1.2", "Faults of releases 1.1
and 1.2", "Sign-off of the next release", "Second layout of the next release" and
"Sign-off of the second layout".
Rows 012 to 019 are the 240 Hz grade's, with the
figures of each level marked; the areas of row 012 are synthesis's. Rows 022
to 025 give the 120 Hz part on their first line and the grade's top on their
second, whose area was not taken.

signoff.csv holds the main figures of the whole sign-off run, for the record
check to compare later runs with. It is generated: `make signoff
SIGNOFF_ARGS=--record` writes it (the sign-off command's --record), and so
does `make signoff-240 SIGNOFF_ARGS=--record` for both levels of the 240 Hz
grade. It is not edited by hand.
