First placement at two lanes
============================

Run: `make flow` at two lanes, from synthesis to placement with scan swap and
stitching, at the slow corner. Placement reached no overflow, but setup missed
by 96 ps after the placer's repair.

==============================  ========  =======  ====================================
group of failing endpoints      WNS (ps)  ends     start
==============================  ========  =======  ====================================
statistics zone counters        -96.3     5 to 7   `u_stats.queue_read`
MAC accumulators, lanes 0-15    -88.4     16       `u_compute.u_mac0.partial_first`
MAC partial products            -65.7     13       `gen_lane[n].data`, `kernel`
field fetch window loads        -50.4     42       `u_pass.u_pixel_in.state`
statistics mean product         -40.1     9        `u_stats.shadow_ratio`, `shadow_sum`
==============================  ========  =======  ====================================

Diagnosis
---------

The path table (slack split into logic, buffers and wire) showed two kinds of
miss. The statistics paths start at the queue read pointer, which selects the
sof's configuration, and then choose between the live and the held frame size
before the subtract and compare: 13 gates and 6 buffers over 443 um, with a
wire detour of twelve times the direct distance, since the queue sits by the
west pins and the zone counters by the statistics banks. In the MAC slices
one `partial_first` register selected the accumulate base of all 640
accumulator bits, so its fan-out tree took 137 ps of buffers. The mean product
is plain logic depth (634 ps of gates in 20 stages), and the MAC partial
products were 11 to 16 ends a lane at up to 66 ps, from logic and wire alike.

Fix
---

- `lds_stats`: both candidate start values (live and held set) are formed
  ahead of the choice, so that the queue pop selects between two registered
  values. The mean product splits the sum at bit 13 and the ratio at bits 9
  and 17, so that no partial product is wider than 13 x 9 in one cycle.
- `lds_mac_slice`: the first-beat flag is copied in each lane, one register
  for each 40-bit accumulator.
- Placement repairs setup at the slow corner with a 14 ps margin (2% of the
  period), the gate from which detailed routing starts. That repair closed
  the MAC partial products and the field fetch loads without RTL changes.

=======================  ==========  =========
figure                   run 002     run 003
=======================  ==========  =========
placed setup WNS         -96.3 ps    +29.4 ps
placed setup TNS         -7.08 ns    0.0
channel utilization      29 to 60%   54 to 59%
global-route overflow    0           0
=======================  ==========  =========

Hold was not judged at placement, since the clock tree had not been built.
