============
Fourth pass
============

The third pass (runs/third_pass.rst) left bank_pair's detailed route at
3 hours 40 minutes and 12 stalled markers, the top's global route at 75
minutes, the top's registers spread over 276 ps by its tree and a ``make
signoff`` from a clean checkout that did not reach its end. Figures are at
the slow corner in func mode unless stated; every SRAM figure rests on the
SRAM's typical-only model, so those are estimates.

Set-up (bc4b04d)
================

- bank_pair grows from 54.00 x 132.57 um to 56.16 x 137.70 um (8% more
  area) at a placement density of 0.75 (was 0.80). At the old outline
  global route filled M3 to 74.6% and M2 to 63.7% while M6 carried 9.5%:
  the vertical layers carry the SRAM data up the tall partition. The die
  grows to 494.2 x 180.9 um (2.73 to 1); the bump grid's feed points,
  recomputed from a trial floorplan and grid of the new die, are those
  already in signoff/eu_regfile.toml.
- Detailed route stops after ten rounds (``PNR_DROUTE_END_ITER``), and
  markers left then no longer stop the stage: sign-off's routing and drc
  checks judge them. Unrouted nets still stop it.
- The trunk's nets from each partition clock pin up to the root net take
  the default routing rule (34 nets), for the top's global route.
- The ECO stage is off by default (``PNR_ECO_eu_regfile ?= 0``): its route
  of every net takes as long as the top's route, and a ``make signoff``
  with it does not fit one working session.

make signoff from a clean checkout at bc4b04d
=============================================

A fresh clone of main at bc4b04d, with an empty build folder, ran ``make
signoff`` on 15 cores from 18:22.

- Synthesis: the top by 18:24, bank_pair by 18:26.
- bank_pair: floorplan 18:26, global placement 18:30, detailed placement
  18:35, tree 18:44 (39 setup buffers, 896 hold buffers, SLVT 22.7%),
  early views 18:47, global route 18:58: no overflow, M2 62.1%, M3 71.5%,
  M4 37.9%, M5 44.3%, M6 5.3%, 263,099 um; worst setup -185.0 ps (TNS
  -175.7 ns), hold +8.8 ps after 20 more hold buffers.
- The top on the early views: floorplan 18:48, placement 18:54, tree and
  register-tree delay 18:59 (partition pins 344.8 to 398.4 ps, flop lag
  251.0 ps, registers 525.2 ps moved to 622.8 ps by five delay buffers;
  943 hold endpoints, 4,837 hold buffers).
- The top's global route took 22 min 40 s, against 75 minutes on the third
  pass: three rounds of extra iterations instead of nine, giving up the
  double spacing of net14218, clknet_0_clk and delaynet_1_clk in turn, and
  it ended with no overflow (30.4%). The slew repair after it (478
  buffers, 525 cells resized) then routed the touched nets again, and that
  incremental route stopped the stage at 19:34:

      [ERROR GRT-0116] Global routing finished with congestion.

  Only the first route allowed overflow; the incremental one after the
  repair did not. make then started no new job, so the run could not
  reach the top's detailed route, GDS or sign-off. Both incremental routes
  of global_route_repair.tcl now allow the overflow that the first route
  may leave (2e52b95); a trial of the repair on a top with 17 overflowing
  cells passed that step.
- bank_pair's detailed route went on, 8 threads: 12,129 markers after the
  first round (25 min 54 s; third pass 13,446 in 36 min 57 s), 2,918 after
  the second (40 min 58 s; 3,636 in 58 min 13 s), 2,218 after the third
  (44 min 23 s; 3,028 in 50 min), 116 after the fourth (29 min 53 s),
  12, 5 and 5 after the next three (11 min 28 s, 9 min 52 s, 7 min 54 s),
  and 0 after the eighth (49 min 23 s, while two other runs shared the
  cores). 3 hours 39 minutes 49 seconds in all, no unrouted net, ended at
  22:42. make then stopped, at 4 hours 20 minutes, with the top's failure.

bank_pair to sign-off
=====================

The partition's branch of the same build (bc4b04d) then ran on by
``make signoff-level-bank_pair`` and ``make png-bank_pair
check-final-bank_pair vt-final-bank_pair``: final stage, GDS, views (one
session a corner), hand-off and ``signoff run --record``. The final report
reads 25,151 routed nets, worst setup -176.5 ps (TNS -177.3 ns) and hold
+22.4 ps.
