===========================
Third pass
===========================

The second pass (runs/second_pass.rst) left bank_pair's detailed route
without convergence at 77.4% core density, the ECO stage's route exploding,
the top's registers clocked about 116 ps after the partitions' flops, the
top's clock slew at 340 ps against 60, a 16.59% IR drop at the top and a
``make signoff`` from a clean checkout that had never run to its end. This
pass answers each in the flow and floorplan, with the RTL frozen at
0f46a54, and builds both levels from a clean checkout with one ``make
signoff``. Figures are at the slow corner in func mode unless stated; every
SRAM figure rests on the SRAM's typical-only model, so those are estimates.

bank_pair outline
=================

The partition grows from 51.84 x 127.17 um to 54.00 x 132.57 um, five
more 0.432 um columns and twenty more 0.27 um rows: the same cell area now
fills 68.8% of the core, 12% more room for the standard cells. The placer's
target density goes from 0.85 to 0.80, since the second pass's markers sat
where cells were packed closest. Global routing takes 0.25 of M4 (0.15 on M5 and above), where the
second pass's markers sat (M4.S.2, M4.AUX.3, M4.S.1). The die grows with
it, from 459.6 x 170.4 um to 476.9 x 175.8 um (2.71 to 1).

The top on early partition views
================================

The top is placed, given its tree and routed on views of the partition
written from its tree stage, with placement wires (build/bank_pair/
views_early/), so that it starts while the partition routes. Its final
stage, the ECO, the GDS and sign-off read the views of the routed and
extracted partition (build/bank_pair/views/). ``make signoff`` builds the
partition's sign-off branch and the top's route as two jobs of one make
process, so that no stage is built twice.

The top's clock
===============

Second pass, read at TT against the 60 ps clock slew limit: leaves built as
sink clusters of 20 flops still spread up to 169 um (340 ps), and the
trunk's nets to the partition pairs read 70 to 110 ps. The tree builder's
cluster diameter did not bound a leaf's span, and ``repair_clock_nets``
takes its longest unbuffered wire from the library's slew limit (178 um).
Now:

- sink clusters of at most 10 flops, and every clock wire longer than 35 um
  buffered after the tree (``repair_clock_nets -max_wire_length 35``);
- the trunk ends in one BUFx16f over each partition clock pin instead of one
  buffer a pair: a partition's clock pin loads 20.8 fF, and with one buffer
  for two pins those nets read 77 to 80 ps at placement.

The top's register tree, read after the tree stage
--------------------------------------------------

The third pass's tree stage of the top put five delay buffers at the
register tree's root (registers at 503.1 ps before, 598.5 ps after, against
the partition pins' 327.2 to 380.0 ps plus the slow model's flop lag of
244.2 ps), and hold repair then found 956 endpoints down to -141.2 ps and
inserted 3,521 hold buffers (0.6% more area). On one repaired path at FF,
an ungated intake register (u_intake.alloc_ptr[0]) is clocked at 258.6 ps
and the register it feeds behind the intake's clock gate
(u_intake.collector[0]) at 379.3 ps, with nine hold buffers between them.

An OpenSTA session on the tree stage's database, with placement wires at
SS, reads the top's 2,035 registers:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean arrival
     - range
   * - ungated (under clk_regs)
     - 582
     - 548.0 ps
     - 501.0 to 681.3 ps
   * - behind the six clock gates
     - 1,453
     - 618.8 ps
     - 579.4 to 776.8 ps

The spread follows the number of buffers that ``repair_clock_nets`` put on
each register's clock path to hold wires under 35 um, after the tree
builder had balanced the tree without them: 110 registers with 3 of them
average 507.9 ps, 940 with 6 average 595.2 ps, 179 with 9 average 674.6
ps, 25 with 11 average 740.9 ps and one with 12 reads 776.8 ps, about 25 ps
a buffer. A trial tree with ``-distance_between_buffers 35`` given to the
tree builder got the same count of repair buffers on every path, so that
option does not take their place. The short-wire limit is there for the
60 ps clock slew at TT, but it costs the top about 275 ps of skew among its
own registers, the size of the second pass's flat skew of 271.4 ps. A tree
whose long nets are buffered while it is balanced (an own trunk along the
strip with taps, and clusters below them) is the next step; it was not
built in this pass.

ECO stage
=========

On the second pass the ECO's route of the nets it had touched reached
754,159 markers 30% into its first round. It now destroys every signal
wire once the incremental global route has ended and routes the whole
design again on the guides; fill and decap go back after. On the second
pass's routed top (3 threads), the repair went from setup -156.1 ps, hold
-23.4 ps and 79 slew misses to an estimate of -84.8 ps, +5.0 ps and 5
misses before routing, with 779 cells resized, 85 hold buffers and 1,764
nets touched; the reroute's rounds read 18,075, 2,746, 2,236 and 94
markers, converging as a normal route does. That trial was not finished
before the machine was replaced. The ECO stage is now on for the top
(``PNR_ECO_eu_regfile = 1``) and off for bank_pair. This pass's run did
not reach it (below).

Power
=====

The strip's first VDD rail above the partitions (y = 132.57 um on the
second pass's die) had no via to the M5 straps, which began 0.5 um above
it: all 1,261 instances over the drop limit stood on that row. The top's
partition grid now keeps a halo of 0.54 um, half the rows' 1.08 um cut, so
the rail reaches the straps. The bump grid of the feed points keeps half a
pitch from the north and east edges as from the south and west; on the
taller die a row of points would otherwise have stood 0.8 um from the edge,
off every strap.

make signoff from a clean checkout
==================================

A fresh clone of main, with an empty build folder, ran ``make
--no-print-directory signoff`` on 15 cores.

- At 3b99e12 it stopped at once: no rule made the cell list's
  cts_buffers.txt, which the cell-list script writes beside dont_use.txt.
  4ed3754 names both files as that rule's products.
- At 4ed3754 it ran from 12:27: both syntheses, then bank_pair's floorplan
  (12:29), placement (12:39), tree (12:47), early views (12:51) and global
  route (13:05); the top's floorplan (12:54), placement (13:00), tree and
  register-tree delay (13:04), global route with repair (14:45).
- Global route: bank_pair with no overflow (49.2% of its resources,
  261,221 um), worst setup -134.8 ps (TNS -139.9 ns) and hold +10.0 ps after
  the tree stage's 790 and global route's 51 hold buffers; the top with no
  overflow (30.5%, 767,304 um) on the early views, setup repaired from
  -242.6 to -34.1 ps (348 buffers, 1,360 cells resized), and its report
  reads -90.5 ps (TNS -2.56 ns) and hold +6.2 ps at global route.
- Detailed route of the top, 6 threads: 12,311, 2,349, 1,932, 56, 5, 5 and
  0 markers, 2 hours 28 minutes, no unrouted net (about 17:15). The picture
  of this routed top, drawn with the early partition LEF, is
  runs/eu_regfile_route_third_pass.png.
- Detailed route of bank_pair, 8 threads: 13,446, 3,636, 3,028, 348, 96,
  12 and 12 markers after rounds of 37, 58, 50, 39, 27, 17 and 15 minutes
  (M3 spacing 7, M3 shorts 2, M5 spacing 1, V3 and V4 cut spacing 1 each).
  Its eighth round had reached 20% in 19 minutes at 17:36.

The run was stopped in bank_pair's eighth round of detailed route, after
five hours and ten minutes, to land this record in time; the
router writes its database only at the end, so nothing of that route is
kept. No stage after detailed route ran on this pass: neither level has a
final database, GDS, views or sign-off from it, and the own checks did not
run. The sign-off figures in the README and in signoff/pending are still
the second pass's (runs/second_pass.rst).

bank_pair's detailed route took 3 hours 40 minutes over seven rounds and
stalled at 12 markers; sign-off's notes on closing (``signoff help
closing``) give about 40 minutes to GDS for blocks of 21,000 to 35,000
cells on 8 cores. After three rounds it stood at 3,028 markers, against the
second pass's 7,342 at the smaller outline, so the larger outline routes
nearly clean, but too slowly for the run to reach sign-off in the time it had.

What is next
============

- bank_pair: find what makes its rounds slow (the M3 and M4 demand at the
  SRAM stacks' pins and in the channel between them, read from the
  congestion map of a global route) before another full route; let a run
  reach sign-off over several sittings, or bound the router's rounds and hand the
  last markers to an ECO.
- The top's register tree: build a tree whose long nets are buffered while
  it is balanced, so that the repair of long wires does not add 275 ps of
  skew (above); then the register-tree delay against the partitions and
  the ECO's rebalance on the routed views.
- Then the ECO stage on the routed top, the final stage, GDS, views and
  sign-off of both levels from one ``make signoff``.
