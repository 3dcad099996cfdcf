==========================
bank_pair detailed route
==========================

bank_pair routes clean at 56.16 x 137.70 um, but slowly. The sign-off run
of f1e4905 (``make signoff``, 8 router threads) took 1 h 21 min over eight
rounds, with 9,157, 1,665, 1,387, 89, 8, 7, 7 and 0 markers. The second and
third rounds alone took 43 minutes, and the largest groups left in them were
M2 end-of-line keep-out (492 and 399) and M3 spacing (421 and 326). The
fourth pass at bc4b04d needed 3 h 40 min for 12,129 first-round markers
(Fourth pass, make signoff from a clean checkout). This record maps the
markers, removes one systematic cause of the M3 spacing markers (the M5
straps' via stacks) and shows where the markers that set the runtime are
left. Every figure is from bank_pair at the slow corner in func mode. The
SRAM has a typical-only model, so the timing figures are estimates.

First-round markers
===================

We copied the sign-off run's global-route database (7_1_grt.odb, f1e4905)
and ran the first round alone on it with ``scripts/route_probe.tcl`` (fill,
then ``detailed_route -droute_end_iter 0``, 4 threads). It gives the same
9,157 markers as the sign-off run, in 21 min 52 s on a busy machine (17 min
53 s on an earlier, identical run). ``scripts/drc_map.py`` then sorted the
marker report against the DEF of the same database. It stops on any report
line it cannot parse, and we saw it stop on a cut-off bbox line, on a
marker without a bbox and on a DEF without the SRAMs. By group and layer:

.. list-table::
   :header-rows: 1

   * - group
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
     - others
   * - spacing (end of line, keep-out, metal)
     - 3,215
     - 0
     - 1,529
     - 0
     - 582
     - 0
     - 283
     - 16
   * - short
     - 581
     - 34
     - 262
     - 16
     - 123
     - 22
     - 142
     - 1
   * - cut spacing
     - 0
     - 0
     - 0
     - 99
     - 0
     - 221
     - 0
     - 2
   * - recheck
     - 919
     - 0
     - 677
     - 0
     - 368
     - 0
     - 62
     - 3

.. list-table::
   :header-rows: 1

   * - region
     - markers
     - of them on M2 / M3
   * - north pin row (top 1.5 um)
     - 24
     - 1 / 13
   * - slot region (north of the SRAM stacks)
     - 4,136
     - 2,330 / 959
   * - bank logic (between the stacks)
     - 4,963
     - 2,371 / 1,480
   * - SRAM pin edges (1.5 um either side)
     - 26
     - 6 / 15
   * - south pin row
     - 8
     - 7 / 1

``bank_pair_route_markers.png`` draws them over the outline (SRAMs grey
with their pin edge dark, M5 straps light blue; shorts red, spacing orange,
cut spacing blue, recheck green).

What the map shows:

- The pin rows and the SRAM pin edges are not the problem: 58 markers in
  all. Pin access found a point for every pin (no cell or SRAM pin without
  one), and the router printed no warning.
- Many markers lie on lines about 4 um apart in both directions. That is
  the router's tile (7 gcells of 0.57 um), and these markers sit where two
  tiles of the first round meet. The later rounds shift the tiles and
  clear them, as the sign-off run's 1,665 after the second round show.
- 811 markers are against VDD or VSS, and 568 of them are M3 metal spacing,
  62% of all M3 spacing. All 568 lie within 0.053 um of an M5 strap's
  centre line, 497 of them at 0.049 to 0.053 um: 333 east of the VDD straps
  and 164 west of the VSS straps.
- Global route left no overflow: M2 53.2%, M3 64.8%, M4 28.1%, M5 40.0%,
  M6 4.9%, 226,820 um. Counted from the guides, M3 is busiest in the bank
  logic and the lower slot region (y 67 to 105 um), where the markers are
  densest, and near the north edge. The count overstates the usage, so we
  use it only to compare regions and trials.

Cause
=====

The M3 spacing markers against the supply nets come from the straps. The
supply grid connects the M2 rails to the M5 straps through a via stack
(V2, V3, V4) at every crossing, one every 0.54 um along each strap. Each
stack leaves a 0.090 x 0.034 um M3 pad centred on the strap. The M3 tracks
are 0.036 um apart from x = 0.009 um, and the straps were not on them: the
VSS strap (1.440 um, then every 4.32 um) sat 0.027 um past a track and the
VDD strap (1.632 um) 0.003 um past one. The pad then blocks three tracks and
leaves the next one 9 nm (west of VSS) or 15 nm (east of VDD) from the pad,
under M3's 18 nm spacing. A wire on that track is legal between the rails
and illegal at every pad, and global route counts the track as free. In the
busy middle of the partition the router kept putting wires there and
ripping them up again, along all 26 straps.

Fix
===

The M5 straps of each pair are now centred on M3 tracks: offset 1.017 um
(centre at 1.449 um) and spacing 0.096 um instead of 0.072, so that the
pair's centres are six M3 pitches apart. Each pad then covers three tracks
and leaves the fourth exactly 18 nm away, which is legal. Width, pitch and
the M6 straps are unchanged, so the partition's supply pins and the top's
grid stay as they were.

Trials
======

Trial A keeps the outline and the flow and changes only the straps. It
ran from the floorplan (``make global-route-bank_pair`` in its own build
folder, f1e4905's netlist and SDC), then the first two rounds of detailed
route with ``route_probe.tcl`` (``-droute_end_iter 1``, 4 threads). The
sign-off run is the reference, with its first round repeated on 4 threads
as above. Rounds are counted from one.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run, f1e4905
     - trial A, straps on M3 tracks
   * - global route overflow
     - 0
     - 0
   * - usage M2 / M3 / M4 / M5 / M6
     - 53.2 / 64.8 / 28.1 / 40.0 / 4.9%
     - 53.0 / 65.9 / 29.0 / 37.5 / 5.6%
   * - global-route wire length
     - 226,820 um
     - 227,854 um
   * - setup WNS / TNS at global route
     - -14.1 ps / -208.9 ps
     - -10.8 ps / -97.3 ps
   * - first round: markers (M3 metal spacing)
     - 9,157 (910)
     - 9,104 (431)
   * - first round, 4 threads: elapsed (CPU)
     - 17 min 53 s (1 h 8 min), and 21 min 52 s (1 h 24 min) on a busier
       machine
     - 26 min 23 s (1 h 41 min)
   * - second round: markers (M3 metal spacing)
     - 1,665 (421)
     - 1,708 (205)
   * - second round: elapsed (CPU)
     - 21 min 21 s at 8 threads (2 h 24 min)
     - 35 min 17 s at 4 threads (2 h 18 min)
   * - rounds to 0 markers, detailed route in all
     - 8, 1 h 21 min at 8 threads
     - not run
   * - setup WNS / TNS after route
     - -36.4 ps / -435.0 ps (final stage)
     - not run

The fix does what it was meant to: M3 spacing falls by half in both rounds,
and after the second round only 38 M3 spacing markers are against a supply
net. The total does not fall, though. After the second round trial A has
more M2 and M4 end-of-line keep-out markers (525 and 128, against 492 and
57) and more shorts (203 against 165), so the second round costs about the
same CPU time. The placement differs slightly between the two (the placer's
congestion estimate sees the moved straps), which alone moves these counts
by a few percent, so the fix neither helps nor hurts the runtime by a
margin we can measure with one sample.

``bank_pair_route_round2.png`` is trial A after its second round, in the
same colours. It shows where the hard markers are. 404 of the 1,708 lie in
two windows of 5 x 10 um at the inner top corners of the SRAM stacks (x 12
to 17 and 37 to 42 um, y 84 to 94 um), and 368 more in the top 15 um. The
two windows hold 17 and 7 clock gates (ICGx1, most of them slot gates)
among about 170 cells each, against none in a window of the same size
between them, and 182 of the markers there involve a slot clock net (441 of
all 1,708 involve a clock net). Clock nets are routed on M4 to M6 only, so every clock pin in such a
cluster climbs through its own V1 to V3 stack, and those stacks collide on
M2, M3 and V3.

What the next trial should take on, in order:

- The clock-gate clusters at the stack corners. Either let the slot clock
  nets use M3 near their sinks (the clock layers are M4 to M6, the
  platform's default, so every clock pin needs its own stack), or spread
  the gates and their words with a partial placement blockage or extra
  padding in those two windows. Both change the tree, so skew and hold have
  to be read again.
- The top 15 um, where the 875 north pins (500 on M3, 375 on M5, on every
  second track) come in over a sparsely placed band.
- The M4 pads of the same via stacks. They sit on the rails, which the
  strap move cannot shift, and 62 of trial A's second-round markers are M4
  against a supply net.

Smaller outline
===============

Trial B is trial A at 54.00 x 132.84 um (125 columns of 0.432 um and 246
pairs of rows), the nearest outline on the grid to the 54 x 132.6 um that
the die goal needs. With the strip, the channels and the margins unchanged
the die would be 476.9 x 176.0 um, 83,958 um2 at 2.71 to 1. The placer's
target density is 0.80, as on the third pass, since the cells fill 74.4% of
the rows (67.3% at the present outline) and 0.75 leaves too little room.

.. list-table::
   :header-rows: 1

   * - figure
     - trial A, 56.16 x 137.70 um
     - trial B, 54.00 x 132.84 um
   * - global route overflow
     - 0
     - 0
   * - usage M2 / M3 / M4 / M5 / M6
     - 53.0 / 65.9 / 29.0 / 37.5 / 5.6%
     - 53.8 / 65.7 / 30.1 / 45.0 / 8.3%
   * - global-route wire length
     - 227,854 um
     - 220,598 um
   * - setup WNS / TNS, hold WNS at global route
     - -10.8 ps / -97.3 ps, +10.0 ps
     - -23.3 ps / -240.7 ps, +9.8 ps
   * - first round: markers (M3 metal spacing), elapsed at 4 threads
     - 9,104 (431), 26 min 23 s
     - 10,077 (500), 20 min 34 s on a quieter machine
   * - first round: markers against VDD or VSS (M3 metal spacing among them)
     - not known (report after the second round only)
     - 443 (65), against 811 (568) in the sign-off run

Trial B routes globally with no overflow and room on every layer, and
its first round ends with 10,077 markers, 11% more than trial A and 10%
more than the sign-off run, in 1 h 21 min of CPU time (trial A 1 h 41 min,
the sign-off run's first round 1 h 8 min and 1 h 24 min). Its map has the
same shape as trial A's, with more markers in the top 1.5 um (100, against
24 in the sign-off run's first round). Its report also gives the first-round
check of the strap fix that trial A lacks: 65 M3 spacing markers against a
supply net, against 568. Whether trial B converges, and in how many rounds,
is not known, since its later rounds were not run. Setup at global route is
9 to 13 ps worse than at the present outline (-23.3 ps, against -14.1 and
-10.8 ps).

What was not run
================

- No full detailed route of trial A, so its round count, total runtime
  and routed timing are not known. The runtime figures compare one sample
  of each, on a shared machine whose load changed between runs.
- Trial A's marker report is from after its second round. Its first round
  is known only from the router's log table, by type and layer.
- No sign-off, IR drop or LVS of a partition with the moved straps. The
  straps keep their width and pitch, so we expect no change in the static
  drop, but it was not run.
- The clock-layer and placement trials listed above were not run.
