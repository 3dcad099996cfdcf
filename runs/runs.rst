====
Runs
====

Each row is one run of the flow, oldest first. Timing is the slow corner,
func mode, ideal clocks, placement parasitics (global-route parasitics where
marked). Hold, DRC and area after routing are not known until the design is
routed. Records: dr9_bank_pair_density.rst, placement_timing.rst,
collectors.rst, first_pass.rst, second_pass.rst, third_pass.rst,
register_taps.rst, fourth_pass.rst, clean_run.rst, clock_trunk.rst,
ir_top.rst, rc_calibration.rst, return_bus_run.rst, bank_pair_route.rst,
top_eco_trial.rst, handoff_views.rst, shared_trunk.rst, release_1.0.rst,
request_rows_eco.rst, release_1.1.rst, port_budgets.rst, budgets_run.rst,
release_1.2.rst, model_checks.rst, outline_trial.rst, outline_run.rst,
eco_estimates.rst, handoff_arcs.rst, release_1.3.rst, gather_rate.rst (with the runs of 923da6f and 1ceb0fb),
closure_trial.rst, closure_run.rst, setup_recovery.rst, clean_signoff.rst.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - DR-9 run 1, netlist A, 64.8 x 170.1 um
     - bank_pair
     - global route
     - -199.6
     - -71.6
     - not run
     - 375,683
     - not run
     - 4,310
   * - DR-9 run 2, netlist B, 57.0 x 146.9 um, SRAMs north
     - bank_pair
     - global route
     - -201.8
     - -26.9
     - not run
     - 291,735
     - not run
     - 4,330
   * - DR-9 run 3, netlist B, SRAMs south
     - bank_pair
     - global route
     - -165.5
     - -12.6
     - not run
     - 171,682
     - not run
     - 4,330
   * - DR-9 run 4, netlist C, 45.8 x 109.4 um
     - bank_pair
     - floorplan (does not place, GPL-0301)
     -
     -
     -
     -
     -
     - 2,373
   * - DR-9 run 5, netlist C, 51.84 x 127.17 um
     - bank_pair
     - global route
     - -232.9 (global route)
     - -294.6
     - not run
     - 0
     - not run
     - 2,373
   * - DR-9 run 6, netlist D
     - bank_pair
     - global route
     - -221.0
     - -303.7
     - not run
     - 0
     - not run
     - about 3,000
   * - first top placement
     - eu_regfile
     - global route
     - -338
     - not recorded
     - not run
     - 1,020
     - not run
     - about 1,800
   * - setup repair at placement
     - bank_pair
     - detailed placement
     - -108.3
     - -149.8
     - not run
     - not run
     - not run
     - about 3,100
   * - setup repair with SLVT (commit 814509b, 0f3db25 RTL)
     - bank_pair
     - global route
     - -55.1
     - -48.3
     - not run
     - 0
     - not run
     - 3,173.5
   * - timing-driven top (commit eb98794)
     - eu_regfile
     - global route
     - +18.8
     - 0
     - not run
     - 0
     - not run
     - 2,263.8
   * - clock tree, repair at slow and fast (commit a202e01)
     - bank_pair
     - clock tree
     - -74.0
     - -70.8
     - -0.4 ps at fast
     - not run
     - not run
     - 26,735 cells
   * - global route after the tree (commit a202e01 scripts)
     - bank_pair
     - global route
     - -189.2 (global-route parasitics)
     - not recorded
     - -22.1 ps at slow
     - 0 (M3 77%)
     - not run
     -
   * - detailed route (stopped after 40 minutes)
     - bank_pair
     - detailed route, round 1 of 64
     -
     -
     -
     -
     - 18,856 after round 0
     -
   * - flat, both levels (commit f9faeb7)
     - block
     - placement
     - -21.3
     - -0.101
     - not run
     -
     -
     -
   * - flat, both levels (commit da1bea3)
     - block
     - placement
     - +17.1
     - 0
     - not run
     -
     -
     -
   * - first pass, routed in three rounds (runs/first_pass.rst)
     - bank_pair
     - GDS, signed off (FAIL)
     - -156.1
     - -131.9
     - -9.5 at FF
     - 32 at global route
     - 9,593 router markers
     - 3,651
   * - first pass, routed in three rounds, partition tree-stage views
     - eu_regfile
     - GDS, signed off (FAIL)
     - -146.9
     - -1.0
     - -165.9 at SS on the routed partition views
     - 0
     - 2,534 router markers
     - 2,823
   * - first pass, flat (make flat-final)
     - block
     - routed, extracted
     - -291.8
     - -507.0
     - -26.5 at FF
     -
     -
     -
   * - second pass, routed in three rounds (runs/second_pass.rst, f624371)
     - bank_pair
     - GDS, signed off (OPEN once the stale pending rows are gone)
     - -141.2
     - -140.2
     - +9.7 at FF
     - 7 at global route
     - 7,342 router markers (6,727 in sign-off's check)
     - 3,476
   * - second pass, partition tree-stage views to detailed route, routed views after
     - eu_regfile
     - GDS, signed off without drc (partial)
     - -156.1
     - -21.2
     - -23.4 at FF
     - 0
     - 0 router markers
     - not recorded
   * - second pass, flat (make flat-final)
     - block
     - routed, extracted
     - -276.2
     - -368.0
     - -51.3 at SS
     -
     -
     -
   * - third pass, make signoff from a clean checkout, stopped in detailed route (runs/third_pass.rst, 4ed3754)
     - bank_pair
     - detailed route, seventh round
     - -134.8 (global route)
     - -139.9
     - +10.0 at global route
     - 0
     - 12 router markers after seven rounds (stopped in the eighth)
     - not recorded
   * - third pass, same run, early partition views (runs/third_pass.rst, 4ed3754)
     - eu_regfile
     - detailed route
     - -90.5 (global route)
     - -2.6
     - +6.2 at global route
     - 0
     - 0 router markers
     - not recorded
   * - fourth pass, make signoff from a clean checkout, 56.16 x 137.70 um (runs/fourth_pass.rst, bc4b04d)
     - bank_pair
     - GDS, signed off (FAIL on four stale pending rows; slack open)
     - -176.5
     - -171.7
     - +4.9 at FF
     - 0
     - 0 router markers after eight rounds; sign-off drc 0
     - 3,462
   * - fourth pass, same run, early partition views, old tree (runs/fourth_pass.rst, bc4b04d)
     - eu_regfile
     - global route (stopped by GRT-0116 after the slew repair)
     - not reported
     - not reported
     - not reported
     - 0
     - not run
     - not recorded
   * - fourth pass, register taps, early partition views to detailed route, routed views after (runs/fourth_pass.rst, 2e52b95)
     - eu_regfile
     - final stage
     - -209.7
     - -20.3
     - +27.2 at SS (final stage)
     - 19 cells
     - 0 router markers
     - not recorded
   * - make signoff from a clean checkout (runs/clean_run.rst, b39e249)
     - bank_pair
     - GDS, signed off (OPEN: slack)
     - -172.6
     - -166.9
     - +5.2 at FF
     - 0
     - 0 router markers after eight rounds; sign-off drc 0
     - 3,462
   * - same run, early partition views to detailed route, routed views after
     - eu_regfile
     - GDS, signed off (FAIL: ir, stale macros row; slack, electrical, levels open)
     - -189.5
     - -11.5
     - -1.4 at FF (one endpoint)
     - 21 cells
     - 0 router markers after seven rounds; sign-off drc 0
     - 3,260
   * - clock-trunk trial 3, by hand on the fourth pass's placed top (runs/clock_trunk.rst, 01b1870)
     - eu_regfile
     - final stage
     - -174.1
     - -14.6
     - +28.8 at SS (final stage); flat -6.7 at FF
     - 13 cells
     - 0 router markers
     - not recorded
   * - make signoff, return-bus RTL, empty build folder (runs/return_bus_run.rst, f1e4905)
     - bank_pair
     - GDS, signed off (OPEN: slack)
     - -36.4
     - -0.43
     - +9.8 at FF
     - 0
     - 0 router markers after six rounds; sign-off drc 0
     - 3,092
   * - same run, early partition views to detailed route, routed views after
     - eu_regfile
     - GDS, signed off (OPEN: ir, slack, electrical, levels, goals)
     - -154.8
     - -2.57
     - +1.9 at FF
     - 307 edges at global route (M4, M6 over the strip)
     - 0 router markers; sign-off drc 0
     - 2,892
   * - bank_pair alone with the tag tree in eu_slots (trial, not on main)
     - bank_pair
     - global route; detailed route stopped after its first round
     - -32.5
     - -0.67
     - +10.2 at SS
     - 0
     - 10,576 markers after the first round (4 threads)
   * - route trial A, M5 straps on M3 tracks, global-route parasitics (bank_pair detailed route record, f1e4905 netlist)
     - bank_pair
     - detailed route, two rounds
     - -10.8
     - -0.1
     - +10.0 at SS (global route)
     - 0
     - 1,708 router markers after two rounds
     - not recorded
   * - route trial B, the same at 54.00 x 132.84 um, global-route parasitics (same record)
     - bank_pair
     - detailed route, first round
     - -23.3
     - -0.2
     - +9.8 at SS (global route)
     - 0
     - 10,077 router markers after the first round
     - not recorded
   * - top alone with the new grid, fitted wires and the ECO stage, on the f1e4905 partition (runs/top_eco_trial.rst, ce78df6)
     - eu_regfile
     - GDS, signed off (OPEN: slack, electrical, levels, goals; record row stale in the trial's checkout)
     - -96.0
     - -0.69
     - +1.8 at FF
     - 368 edges at global route
     - 0 router markers after the ECO stage's route; sign-off drc 0
     - 2,895
   * - the same top, ECO stage again with the tap balance (runs/top_eco_trial.rst, 40019f1)
     - eu_regfile
     - final stage, flat
     - -76.7
     - -0.55
     - flat -2.0 at FF (one path)
     - 368 edges at global route
     - 0 router markers after the ECO stage's route
     - not recorded
   * - top alone with the shared trunk, on the f1e4905 partition (runs/shared_trunk.rst, b7220e1)
     - eu_regfile
     - global route, then detailed route; ECO stage stopped
     - +9.9 (global route)
     - 0.0
     - +10.0 at SS (global route)
     - 28 cells
     - 0 router markers
     - not recorded
   * - the same with wide trunk wires (runs/shared_trunk.rst)
     - eu_regfile
     - detailed route, extracted trunk read
     - not recorded
     - not recorded
     - not recorded
     - 28 cells
     - 6 RECTONLY markers on the wide wires
     - not recorded
   * - release 1.0, make signoff from a clean checkout (runs/release_1.0.rst, 005e887)
     - bank_pair
     - GDS, signed off (FAIL: clocks, electrical; OPEN: slack)
     - -13.6
     - -0.07
     - +2.1 at FF
     - 0
     - 0 router markers after nine rounds; sign-off drc 0
     - 3,091.6
   * - release 1.0 (same run)
     - eu_regfile
     - GDS, signed off (OPEN: slack, electrical, levels, goals); flat -157.3 at SS
     - -73.1
     - -0.39
     - +10.2 at FF; flat +5.8 at FF
     - 21 cells at global route
     - 0 router markers after the ECO stage's route; sign-off drc 0
     - 2,940.0
   * - top alone with the request rows kept per bank, on release 1.0's partition views, stopped after global route (runs/request_rows_eco.rst, a0685a9)
     - eu_regfile
     - global route
     - -4.6 (global route)
     - -0.005
     - +10.1 at SS (global route)
     - 28 cells
     - not run
     - not recorded
   * - the same top with repeaters on every wire over 80 um, not adopted (runs/request_rows_eco.rst)
     - eu_regfile
     - global route, stopped on 684 overflowing cells
     - not recorded
     - not recorded
     - not recorded
     - 684 cells
     - not run
     - not recorded
   * - release 1.0's routed partition, ECO stage routing only the touched nets, stopped after two rounds (runs/request_rows_eco.rst)
     - bank_pair
     - ECO stage's detailed route, two rounds
     - -8.6 (estimate before the route)
     - not recorded
     - +10.0 (estimate before the route)
     - 0
     - 1,223 and 690 markers after rounds one and two
     - not recorded
   * - release 1.0's placed top, tree stage without the trunk's last level, not adopted (runs/shared_trunk.rst)
     - eu_regfile
     - tree stage
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - release 1.1, make signoff from a clean checkout (runs/release_1.1.rst, 5989190)
     - bank_pair
     - GDS, signed off (FAIL on two stale pending rows; OPEN: slack)
     - -7.6
     - -0.01
     - +3.7 at FF
     - 0
     - 0 router markers after six rounds; sign-off drc 0
     - 3,111.8
   * - release 1.1 (same run)
     - eu_regfile
     - GDS, signed off (FAIL on a stale pending row; OPEN: electrical, levels, goals); flat -67.4 at SS
     - +2.1
     - 0.0
     - +7.1 at FF; flat -3.2 at FF
     - 28 cells at global route
     - 0 router markers after the route and after the ECO stage's route; sign-off drc 0
     - 2,898.9
   * - make signoff with the partition budgets (runs/budgets_run.rst, 8c07143)
     - bank_pair
     - GDS, SIGNOFF PASS after the shift-mode minimum delays
     - +17.5
     - 0.0
     - +6.3 at FF
     - 0
     - 0 router markers after eight rounds; sign-off drc 0
     - 3,111.4
   * - same run
     - eu_regfile
     - GDS, signed off (FAIL: levels on the partition's first report; OPEN: goals)
     - +14.0
     - 0.0
     - +7.2 at FF
     - 35 cells at global route
     - 0 router markers after the route and after the ECO stage's route; sign-off drc 0
     - 2,856.5
   * - release 1.2, make signoff from a clean checkout (runs/release_1.2.rst, ca32abe)
     - bank_pair
     - GDS, SIGNOFF PASS
     - +17.5
     - 0.0
     - +6.3 at FF
     - 0
     - 0 router markers after eight rounds; sign-off drc 0
     - 3,111.4
   * - release 1.2 (same run)
     - eu_regfile
     - GDS, SIGNOFF OPEN (goals); flat -31.4 at SS
     - +14.0
     - 0.0
     - +7.2 at FF; flat -1.1 at FF
     - 35 cells at global route
     - 0 router markers after the route and after the ECO stage's route; sign-off drc 0
     - 2,856.5
   * - top on the derated partition models (da28181) with release 1.2's partition, overflow limit 80 (runs/model_checks.rst)
     - eu_regfile
     - ECO stage, final stage; sign-off slack only; flat -28.1 at SS
     - -28.7 (sign-off)
     - not recorded
     - +10.3 (sign-off); flat +7.5 at FF
     - 58 cells at global route
     - 0 router markers after the route and after the ECO stage's route
     - not recorded
   * - bank_pair at 54.00 x 132.84 um, density 0.80, on ca32abe (runs/outline_trial.rst)
     - bank_pair
     - detailed route, final stage; sign-off slack item only
     - +9.1 (sign-off; +10.8 at global route)
     - 0.0
     - +4.2 at FF (sign-off)
     - 0
     - 0 router markers after nine rounds (3 h 17 min on 4 threads, shared)
     - not recorded
   * - make signoff at 2a35205, resumed at bab8ad2 (runs/outline_run.rst)
     - bank_pair
     - GDS, SIGNOFF PASS
     - +8.1 (+10.8 at global route)
     - 0.0
     - +5.1 at FF
     - 0
     - 0 router markers after eight rounds (62 min on 12 threads)
     - 3,098.9
   * - same run, resumed at bab8ad2 (runs/outline_run.rst)
     - eu_regfile
     - GDS, SIGNOFF FAIL (slack; goals on a stale pending row); flat -11.4 at SS on the old extraction
     - -17.2 (sign-off)
     - -0.048
     - +8.9 at FF
     - 50 cells at global route
     - 0 router markers after the route and after the ECO stage's route
     - 2,960.3
   * - same run, resumed at fc0ae51, two ECO rounds (runs/outline_run.rst)
     - eu_regfile
     - GDS, SIGNOFF FAIL (slack; goals on a stale pending row); flat +4.2 at SS
     - -26.6 (sign-off)
     - -0.034
     - +9.1 at FF; flat +6.7 at FF
     - 50 cells at global route
     - 0 router markers after each ECO round's route
     - 2,958.0
   * - make signoff from a clean checkout at 75b33bd, meant as release 1.3 (runs/release_1.3.rst)
     - bank_pair
     - GDS, SIGNOFF PASS
     - +9.1 (+10.8 at global route)
     - 0.0
     - +4.2 at FF
     - 0
     - 0 router markers after nine rounds (1 h 19 min on 12 threads)
     - 3,098.9
   * - same run
     - eu_regfile
     - first ECO round's route stopped after eight rounds; no sign-off
     - -57.1 at global route; -76.5 on extracted wires before the ECO, -50.3 estimated after its repair
     - -0.585 at global route
     - +10.2 at global route
     - 40 cells at global route, all over u_pair1 and u_pair2
     - 0 router markers after the route; the ECO round's route 20,334 markers after its first round, 14,276 after its eighth
     - not recorded
   * - same run, resumed at 0c9b0e1, every signal net routed again in the ECO round (runs/release_1.3.rst)
     - eu_regfile
     - ECO round's route stopped after three rounds; reverted
     - as above
     - as above
     - as above
     - as above
     - 35,062, 22,357, 22,335 markers after three rounds
     - not recorded
   * - the gather mend's run, bank_pair from a clean build folder at f83f1c9 (no file that it reads changed since), signed off at 6a73bb5 (runs/gather_rate.rst)
     - bank_pair
     - GDS, SIGNOFF PASS
     - +8.1
     - 0.0
     - +5.1 at FF
     - 0
     - 0 router markers
     - 3,098.9
   * - same build folder, top at d0bce22 (lane addresses in the issue register, add in the pick cycle)
     - eu_regfile
     - global route stopped on its overflow
     - -53.0 after the tree
     - not recorded
     - +10.0 after the tree
     - 2,759 cells, 1,914 of them at x = 100 to 120 um
     - not routed
     - not recorded
   * - top at f83f1c9, the same flow on the same partition views, for comparison
     - eu_regfile
     - global route, then stopped by hand
     - not recorded
     - not recorded
     - not recorded
     - 40 cells
     - not routed
     - not recorded
   * - top at 989f868 (lane words in the pickers, loaded at acceptance)
     - eu_regfile
     - global route stopped on its overflow
     - +10.2 after placement, -42.4 after the tree
     - -0.076 after the tree
     - +10.1 after the tree
     - 566 cells, 461 of them at x = 100 to 120 um
     - not routed
     - not recorded
   * - top at 6a73bb5 (lane words in a placement region, reverted)
     - eu_regfile
     - detailed placement failed on 12 repair buffers (DPL-0036)
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - not routed
     - not recorded
   * - top at 7f63fac, routability-driven global placement (a trial setting, not committed)
     - eu_regfile
     - global route stopped on its overflow
     - -83.8 after the tree (u_pair0/coll_alloc)
     - -0.271 after the tree
     - not recorded
     - 157 cells, 153 of them at x = 80 to 100 um
     - not routed
     - not recorded
   * - top at 7f63fac, placement density 0.55 (a trial setting, not committed)
     - eu_regfile
     - global route stopped on its overflow
     - -12.0 after the tree (u_pair7/req_row[8])
     - -0.012 after the tree
     - not recorded
     - 304 cells, 180 of them at x = 100 to 120 um
     - not routed
     - not recorded
   * - top at 7f63fac, routability-driven placement at density 0.55 (a trial setting, not committed)
     - eu_regfile
     - global placement diverged (GPL-0305)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not recorded
   * - top at 923da6f, lane words in a column at x = 30 um
     - eu_regfile
     - global route
     - -66.5 after global-route repair (u_pair7/req_row[1])
     - -0.543 after global-route repair
     - +10.4 after repair (estimate)
     - 19 cells
     - not routed here (see 1ceb0fb)
     - not recorded
   * - top at 923da6f, lane words at x = 60 um (a trial setting, not committed)
     - eu_regfile
     - global route
     - -64.1 after global-route repair (u_core_ctrl.perr_first_q[7])
     - -0.397 after global-route repair
     - +10.2 after repair (estimate)
     - 38 cells
     - not routed
     - not recorded
   * - top at 923da6f, lane words at x = 30 um, routability-driven (a trial setting, not committed)
     - eu_regfile
     - global placement diverged (GPL-0305)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not recorded
   * - top at 1ceb0fb (the x = 30 um placement routed, ECO without repair), sign-off
     - eu_regfile
     - sign-off
     - -113.8 (u_pair7/req_row[9]), flat -122.6
     - -3.807
     - +0.0 at FF, flat +5.5
     - 19 cells
     - 0 markers after the ECO route; drc, lvs, routing PASS
     - 3,329 (top cells)
   * - top at 1ceb0fb, request registers held over their partitions as well (a trial, not committed)
     - eu_regfile
     - global route
     - -38.4 after global-route repair (u_pair0/coll_alloc)
     - -0.057 after global-route repair
     - +10.1 after repair (estimate)
     - 56 cells
     - not routed
     - not recorded
   * - top trial A: the 1ceb0fb tree stage, incremental routes resistance-aware
     - eu_regfile
     - global route
     - -100.6
     - -1.127
     - +10.1 (estimate)
     - 19 cells
     - not routed
     - not recorded
   * - top trial B: request registers over their partitions, strip rows 1 to 7
     - eu_regfile
     - detailed route, stopped in its second round
     - -69.9 at global route
     - -1.063 at global route
     - +5.8 (estimate)
     - 53 cells
     - stopped
     - not recorded
   * - top trial C: request registers in strip rows 10 to 16, ECO with repair
     - eu_regfile
     - sign-off (no run of bank_pair's own in its folder)
     - -71.0 (u_pair0/rd_data[17] into u_pair7), 87 endpoints
     - -1.186
     - +10.6
     - 10 cells
     - 0 markers after the ECO route; drc, lvs and routing PASS
     - 3,495.9 (top cells)
   * - top trial D: C with the clock trunk at y = 172 um
     - eu_regfile
     - sign-off
     - -64.6 (u_pair0/rd_data[26] into u_pair7), 63 endpoints
     - -1.016
     - +10.7
     - 7 cells
     - 0 markers after the ECO route; drc, lvs and routing PASS
     - 3,493.5 (top cells)
   * - top trial E: D with a second ECO round
     - eu_regfile
     - sign-off slack and electrical only
     - -99.6 (u_pair0/rd_data[17] into u_pair7), 44 endpoints
     - -0.756
     - +10.7
     - 7 cells (D's global route)
     - 0 markers after the second ECO route
     - not recorded
   * - make signoff at ba5d8ff, clean checkout (closure_run.rst)
     - bank_pair
     - sign-off
     - +9.1
     - 0
     - +4.2 at FF
     - none
     - 0 markers after nine rounds; drc, lvs, routing PASS
     - 3,098.9
   * - make signoff at ba5d8ff, clean checkout (closure_run.rst)
     - eu_regfile
     - sign-off
     - -62.8 (u_pair0/rd_data[19] into u_pair7), 69 endpoints; flat -48.2
     - -1.192
     - +10.3 at FF, flat +4.9
     - 7 cells
     - 0 markers after the ECO route; drc, lvs and routing PASS
     - 3,491.8 (top cells)
   * - make signoff at bcfbd36, clean checkout (clean_signoff.rst)
     - eu_regfile
     - sign-off
     - +13.0 (u_pickers.pending[6] into u_pickers.req_mask[245]); flat +12.4
     - 0
     - +8.5 at FF, flat +4.9
     - 11 cells
     - 0 markers after the ECO route; one pin over 320 ps of slew
       (wire7440/A, 321.9 ps at SS), electrical FAIL
     - 4,269.2 (top cells)
   * - make signoff at da86a45, clean checkout (clean_signoff.rst)
     - bank_pair
     - sign-off
     - +9.1
     - 0
     - +4.2 at FF
     - none
     - 0 markers after nine rounds; drc, lvs, routing PASS
     - 3,098.9
   * - make signoff at da86a45, clean checkout (clean_signoff.rst)
     - eu_regfile
     - sign-off
     - +13.0 (u_pickers.pending[6] into u_pickers.req_mask[245]); flat +12.4
     - 0
     - +11.1 at FF, flat +4.9
     - 11 cells
     - 0 markers after both ECO rounds' routes; drc, lvs and routing PASS
     - 4,270.1 (top cells)
