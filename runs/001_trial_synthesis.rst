Trial synthesis and the lane count
==================================

Run: synthesis of the complete RTL at commit 12acd3c at the slow corner (SS)
with LVT, RVT and SLVT, registers kept with their polarity, once for each lane
count (`make synth LANES=n`). The first synthesis used the default of four
lanes.

========  ==============  =========  ==========  ============  ===============
LANES     standard cells  registers  area (um2)  SLVT share    estimated WNS
========  ==============  =========  ==========  ============  ===============
4         128,371         31,380     37,821      8.4%          -241 ps
3         120,444         29,899     36,658      7.5%          -210 ps
2         111,889         28,233     35,405      7.4%          -173 ps
========  ==============  =========  ==========  ============  ===============

The WNS is synthesis's own estimate from ideal clocks and fan-out wire loads,
before any repair.

Diagnosis
---------

The plan estimated 84,000 cells at four lanes. The design is half as large
again, for three reasons:

- Each ASAP7 scan-ready flip-flop has only an inverted output, so nearly every
  register costs a flip-flop and an inverter. The design has 28,000 to 31,000
  registers.
- The compute unit takes about 59,000 cells against the plan's 29,000. Each
  MAC slice is about 17,000 cells (16 multipliers of 17 x 16 at about 700
  cells each, with their two pipeline stages), and the solver about 20,000,
  most of it in the register windows of zone rows and their tap multiplexers.
- A compensation lane is about 7,500 to 8,500 cells, against 6,000.

Decision
--------

The specification sets the lane count to come nearest 84,000 cells within 2 to
4. That is two lanes, at 111,889 cells, which is also about the largest level
that sign-off fits on this machine (about 110,000 cells on ASAP7). Four lanes
would need 128,000.

Two lanes carry one beat every two cycles, 2.8 Gpixel/s, which holds the part
to 120 Hz. The specification's throughput goal of 2,857 pixels per 1,000
cycles (240 Hz) is therefore missed, and stands in signoff/pending with this
cause. The planned size in the specification is corrected to the measured
111,889 cells. Nothing was added or removed to reach a size.

The die follows from the area: (35,405 + 18,905) / 0.62 = 87,600 um2 of core,
about 350 x 250 um at 1.4:1, against the plan's 270 x 192 um.
