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
+22.4 ps at SS.

bank_pair's sign-off (``signoff run signoff/bank_pair.toml --record``)
read SIGNOFF FAIL, on four checks whose only failing item was a pending
row that nothing failed under any more: routing (0 router markers), drc
(0), lvs and electrical. Those rows are removed. Its one open check is
slack: setup -176.5 ps at SS on 1,601 of 6,635 endpoints, the return bus
into the collector slots as before (the slot's gated clock 57 ps ahead of
the reference register), and the rd_* outputs -156.3 ps at SS, -95.5 ps at
TT and -53.6 ps at FF. Hold +4.9 ps at FF. Figures of the same run: 24,461
placed cells, 66.2% of the core, skew 41.4 ps and latency 315.4 ps at SS,
clock slew 57.1 ps, static drop 0.36% (limit 0.7%), 217,423 um of wire.
Vt report PASS, floorplan check of the routed level PASS.

The top on register taps (2e52b95)
==================================

The top's part was then run from a second clone at 2e52b95, whose build
folder was seeded with the first run's synthesis, cell list and
bank_pair stages up to detailed placement (their inputs unchanged); make
rebuilt bank_pair's tree stage and early views, since cts.tcl had
changed, and the top from its floorplan (``make route-eu_regfile``).

- Tree stage: 16 taps, 19 clock-gate copies, 110 tap delay buffers and 10
  partition-pin delay buffers; partition pins 380.9 to 394.2 ps, flop lag
  251.0 ps, registers 541.2 ps moved to 632.8 ps by four root buffers
  against a target of 639.6 ps; hold repair 1,079 endpoints, 5,680 hold
  buffers (4,837 with the old tree on the first run).
- Global route 7 min 42 s, 19 overflowing cells; slew repair 572
  buffers; setup repair -282.4 to -180.9 ps; 18 hold buffers; the
  incremental routes passed. Its report reads -348.2 ps: net13761, a
  return-bus net from u_pair0 to u_pair7 behind one buffer, ran 321 of its
  413 um of guides on M2, with 1,586 ps of slew at u_pair7/ret_mask[2].
- Detailed route, 7 threads: 11,062, 2,262, 1,901, 45, 1, 1 and 0
  markers, 48 minutes in all (the third pass's top: 2 hours 28 minutes),
  no unrouted net.
- Final stage on the routed partition's views (taken from the first run's
  build by naming them on make's command line): 28,281 routed nets, setup
  -209.7 ps (TNS -20.3 ns), hold +27.2 ps at SS.

Two trials for the M2 net, both on the top's tree-stage database and both
left out of the flow: resistance-aware global route
(``global_route -resistance_aware``) took 11 min 38 s and put 7.3% of M7
to use against 5.2%, with the same 19 overflowing cells, and was stopped
before its repair gave a slack; ``repair_design -max_wire_length 100``
had not finished its first pass over 27,124 nets after 35 minutes and
was stopped.

The top's hand-off rule (``handoff-%``) had never run: make skips pattern
rules for a phony target and printed "Nothing to be done for
'handoff-eu_regfile'". The rule is now written out for each level, and on
this top it copied the GDS, LEF, the three Liberty views, netlist, SPEF
and both modes' SDC. The routed top's floorplan check
(``make check-final-eu_regfile``) fails on one item: flat utilization
48.9% against the check's 49 to 55%; aspect 2.75 and every other item
pass. Its Vt report passes: 24,977 standard cells, SLVT 4.4%, no banned
instance.

The top's sign-off
==================

``signoff run signoff/eu_regfile.toml`` on that top (runE's build, with
the routed partition's views and GDS copied in; the pending list of
2e52b95) read SIGNOFF FAIL, 21 checks passed: routing, drc (0), lvs, ir
and clocks pass, the last four failing only on rows that nothing fails
under any more (the second pass's IR drop of 16.59%, its clock slew and
port-register skew, and its two shorts are gone; the rows are removed).
record failed since that run was not recorded (no ``--record``), and levels
found no run of bank_pair's own in that build folder, the partition's GDS
having been copied in. Figures of that run: static drop 1.53% (limit
1.8%), clock slew 29.8 ps, port-register skew 50.9 ps (limit 58.8 ps),
0 drc violations. Open:

- slack: setup -209.7 ps at SS on 515 of 10,957 endpoints (TNS -20.25 ns):
  rst_n into u_intake.issue_ready, a 470 ps input budget and then 778 ps
  through the intake's ready logic and long strip wires (one buffer alone
  takes 159 ps), captured 78 ps ahead of the reference register; -39.4 ps
  at TT on one endpoint; hold -4.8 ps at FF on 18 endpoints
  (issue_src2_index into u_intake.index), against -23.4 ps on 90 on the
  second pass.
- electrical: slew over 320 ps on 172 pins at SS, 96 at TT and 113 at FF,
  worst 446 ps: long strip wires, with no repair after routing.
- macros: the routed partition's LEF has its blockages 0.169 um from the
  west and east edges, the tree-stage LEF 0.432 um, on all 12 layers.
  write_views.tcl now draws every blockage over the whole outline, so both
  views agree; a trial on the routed partition wrote the expected LEF.

``make flat-final`` on the same build, slow corner: flat setup -266.7 ps
(TNS -676.3 ns), hold +30.5 ps; flat clock insertion 900.3 ps and skew
183.4 ps (second pass 782.0 and 271.4 ps), both misses. Fast corner:
setup +10.6 ps, hold +8.3 ps (the second pass's flat hold was -50.4 ps),
insertion 549.4 ps (met) and skew 124.9 ps (miss). The latest sink is
an SRAM in u_pair1 (900.3 ps), the earliest top register 716.9 ps. The
partition pins read 380.9 to 394.2 ps at the tree stage, where the
register trunk is balanced against them with placement wires, and 540 to
594 ps on global-route wires (an OpenSTA session on the global-route
database): the trunk to the partitions slows by about 180 ps once routed,
more than the register trunk does. The balance needs to be made again on
routed or global-route wires, which the ECO stage would do and which is
off.

What is next
============

- One ``make signoff`` from a clean checkout at the head of main, started
  at the opening of a session: bank_pair's detailed route alone takes
  about 3 hours 40 minutes on 8 threads, the top's 48 minutes.
- The top's register trunk balanced again on global-route wires, in the
  global-route stage, so that the flat skew reflects the routed trunk.
- The top's hold buffers (about 5,700; 1,533 of them drive the
  partitions' wb_data pins directly), the flat utilization just under 49%,
  and the setup misses at both levels.
