===========
Release 1.1
===========

Release 1.1 is the full flow of commit 5989190, run once from a clean
checkout with an empty build folder::

    git clone <repository> && cd eu_regfile && make signoff

It started at 06:12 and ended at 08:48 (2 h 35 min), exit status 2, with
one trial of the partition's ECO stage sharing the cores from 07:30 to
08:31. make stopped with status 2 because check-final-eu_regfile,
flat-final and handoff-arcs failed and both verdicts are FAIL; every other
own check passed.
Neither level is signed off. bank_pair reads SIGNOFF FAIL and eu_regfile
SIGNOFF FAIL, and in both the failing items are pending rows that this run
had made stale: bank_pair's clocks and electrical rows and the top's slack
row named misses of release 1.0 that no longer fail, and sign-off fails a
pending row under which nothing fails. What remains unmet:

* bank_pair slack: coll_head_done's output -7.6 ps and one setup endpoint
  -4.2 ps (ret_valid[10] into lane 1's last_tag_q);
* the top's slew on one pin (379 ps on hresp's port buffer), the
  partition's verdict and the outline goal (89,402 against 84,000 um2);
* flat setup -67.4 ps at SS on 178 endpoints, flat hold -3.2 ps at FF on
  one input, flat skew 106.3 ps and insertion 682.5 ps at SS, flat
  utilization 45.2%, and the top's Liberty arcs against flat timing.

The stale rows are removed on main since, and sign-off was run again on
this run's databases with the rows as they now stand (section Sign-off
again, below). Paths through an SRAM rest on the typical-only SRAM model,
so every timing and power figure that includes one is an estimate.

5989190 is release 1.0's RTL with four flow changes, each tried first on
release 1.0's databases (runs/request_rows_eco.rst): the top's synthesis
keeps the pickers' request rows one register per bank; bank_pair's tree
gives each SRAM clock pin a buffer of its own; global-route repair fixes
setup at both levels and bank_pair's slew to 70% of the limit; and the ECO
stage extracts in a session of its own and routes only the nets it
touched. bank_pair's route runs on 12 threads and the top's on 3.

Run
===

.. list-table::
   :header-rows: 1

   * - step
     - bank_pair
     - eu_regfile
   * - synthesis to the tree stage
     - 06:12 to 06:18
     - to 06:28 (on bank_pair's early views)
   * - global route with repair
     - to 06:23, no overflow; setup -7.8 ps (one endpoint, coll_head_done's
       output), hold +8.5 ps
     - to 06:40, 28 overflowing cells; setup +10.1 ps, hold +10.1 ps
   * - detailed route
     - to 07:19 (56 min on 12 threads; 6,861, 1,540, 1,170, 137, 7, 0
       markers over six rounds)
     - to 07:19 (38 min on 3 threads; 7,686 markers in the first round, 0
       after the seventh)
   * - final stage, views
     - to 07:21
     - ECO stage 07:29 to 07:45 (16 min, 12 of them in the route of 659
       touched nets: 5,290, 392, 221, 11, 2, 2, 0 markers), final stage,
       GDS and views to 07:49, on bank_pair's routed views
   * - signoff
     - SIGNOFF FAIL (clocks, electrical on stale rows; slack open), 07:21
       to 07:29
     - SIGNOFF FAIL (slack on a stale row; electrical, levels, goals open),
       07:49 to 08:18
   * - own checks
     - 08:18 to 08:48
     -

bank_pair's detailed route took 56 minutes against 2 h 13 min in release
1.0: its first round left 6,861 markers against 9,104, and it had 12
threads and the machine to itself. The whole partition, synthesis to
sign-off, took 77 minutes.

The top's ECO stage read, on extracted wires::

    before setup_wns_ps -64.7 hold_wns_ps 6.7 slew_violations 256
    after repair, touched nets estimated setup_wns_ps 5.0 hold_wns_ps 10.2 slew_violations 1
    ECO: 181 cells resized
    ECO: 659 nets touched
    ECO detailed route DRC markers: 0
    ECO unrouted nets: 0

and its tap and root balance::

    tap sides 604.0 to 678.1 ps, 22.0 ps a delay buffer, 59 added
    partition flops at 618.8 ps (pins 354.7 to 389.2, lag 243.0), registers at 670.9 ps: 2 delay buffers a chain taken out, 0 added, about 7.7 ps left

This is the first run whose ECO stage kept every untouched net's wires.
Release 1.0's ECO stage routed the whole top again and took 23 minutes.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (005e887)
     - release 1.1 (5989190)
   * - bank_pair setup
     - -9.5 ps, 11 endpoints; coll_head_done output -13.6 ps on 10
     - -4.2 ps, 1 endpoint (ret_valid[10] into lane 1's last_tag_q);
       coll_head_done output -7.6 ps on 1
   * - bank_pair hold, static drop
     - +2.1 ps, 0.26% and 0.27%
     - +3.7 ps (FF), 0.42% (VDD) and 0.37% (VSS), worst at sram_clkbuf_0
   * - bank_pair clock slew at TT
     - 72.4 ps on one pin
     - 44.9 ps, no pin over 60 ps (clocks: every item passes but the stale
       row)
   * - bank_pair slew over 320 ps
     - 25 pins
     - none, worst 265.7 ps (electrical: every item passes but the stale
       row)
   * - top setup
     - -73.1 ps, 24 endpoints
     - +2.1 ps (u_pickers.pending[3] into u_pickers.req_row[114]); every
       slack item passes
   * - top hold
     - +10.2 ps
     - +7.1 ps (FF)
   * - top slew over 320 ps
     - 42 pins, worst 356 ps
     - 1 pin, 379 ps on hresp's port buffer (_21995_/A)
   * - top static drop
     - 1.01% and 1.02%
     - 1.02% (VDD) and 0.97% (VSS), limit 1.8%
   * - top clocks, drc, lvs, mutants, ir
     - pass
     - pass
   * - die
     - 494.2 x 180.9 um = 89,402 um2
     - the same (goal at most 84,000 um2)

The one slew pin at the top is a constant: a tie cell drives hresp's port
buffer. Detailed placement moves every port buffer to its pin
(port_buffers.tcl), and this one went 250 um east while its tie cell stayed
near the north edge's centre. The script now moves such a tie cell with
its buffer; that change came after this run and has not been through the
flow.

coll_head_done's output path is its register (80 ps clock to QN), an
inverter and the port buffer, 120 ps from the register's clock, against the
112.5 ps that the 1,026 ps output budget leaves. No sizing in the ECO stage
moved it: the same ECO stage, run on this run's routed partition afterwards,
read -8.2 ps on its estimates before and after its repair, which touched
80 nets. Its route was stopped after three rounds (704, 554 and 552
markers, 51 minutes on 7 threads beside the top's own checks).

Sign-off again
==============

With the stale rows removed (commit 6d793a9, which changes signoff/pending
and no flow file), signoff was run again on this run's databases and views,
bank_pair first and then the top, from a checkout of 6d793a9 whose build
folder was this run's::

    signoff run signoff/bank_pair.toml --out build/signoff/bank_pair
    SIGNOFF OPEN bank_pair (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    signoff run signoff/eu_regfile.toml --out build/signoff/eu_regfile
    SIGNOFF OPEN eu_regfile (not signed off): 27 passed; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Every figure of both runs is the release run's; only the verdicts differ,
since a pending row under which nothing fails is a failing item. These two
runs are not a make signoff, and the release's own verdicts stay FAIL.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-final-bank_pair
     - CHECK FLOORPLAN PASS
   * - check-final-eu_regfile
     - CHECK FLOORPLAN FAIL: 1 (flat utilization 0.452, 49 to 55%)
   * - vt-final-bank_pair
     - VT REPORT PASS, SLVT 1.0%, no banned instance
   * - vt-final-eu_regfile
     - VT REPORT PASS, SLVT 1.8%, no banned instance
   * - power-sources
     - power.sources match the top's M8 and M9 straps and reach the whole
       die (80 points)
   * - xcheck
     - XCHECK PASS at 371.616 ns
   * - scan-sim
     - SCAN PASS, 21 chains, 1746 shift cycles
   * - flat-final, SS
     - setup -67.4 ps, TNS -5.513 ns, 178 endpoints (MISS); hold +29.7 ps;
       clk insertion 682.5 ps (MISS), skew 106.3 ps (MISS)
   * - flat-final, FF
     - setup +267.5 ps; hold -3.2 ps on one endpoint (MISS); clk insertion
       443.3 ps, skew 78.7 ps
   * - handoff-eu_regfile, handoff-bank_pair
     - HANDOFF CHECK PASS at both levels (26 and 25 items)
   * - handoff-arcs
     - HANDOFF ARCS FAIL: 4,774 arcs, 2,931 optimistic by more than 10 ps,
       largest 224.1 ps (hrdata[2] earliest clock to output at FF)
   * - idle-power
     - SS 14.1% (idle 10.298 mW, workload 72.968 mW, limit 15%); TT 11.4%
       (10.063 and 88.631 mW), reported only; SRAMs left out

Flat timing
===========

Keeping the request rows per bank halved the pickers' class (157 endpoints
at -67.4 ps, against 170 at -157.3 ps). Its worst path now starts at
u_pickers.req_row[107], one of the row bits that were never merged. Their
registers stand where placement put them: for bit 3, banks 0 to 5, 8 and
11 sit above their own partitions, but banks 6, 7 and 12 to 15 sit at x =
139 to 161 um, with the pickers' logic above u_pair2. Bank 13's register is
about 230 um west of u_pair6, and the path spends 194 ps in the wire into
u_pair6's input hold buffer, with 12.1 ps of clock in common::

    626.9 ^ u_pickers.req_row[107]$_SDFF_PN0_/CLK
    906.2 v place16420/Y (BUFx6f_ASAP7_75t_L)
   1100.3 v u_pair6/hold4220/Y (BUFx2_ASAP7_75t_R)
   1697.4 v u_pair6/g_bank[1].u_bank.read_forward_word[22]$_DFF_P_/D
    503.1   capture clock, 12.1 ps pessimism removed
    -67.4   slack (VIOLATED)

The top's own sign-off reads that path through bank_pair's Liberty model
and passes it (+2.1 ps worst over the whole top). The model leaves out the
5% derates inside the partition (runs/handoff_views.rst), and handoff-arcs
above finds 2,931 of its arcs optimistic against flat timing; how much of
this path's 69 ps that accounts for was not read. The class table (make flat-final, build/flat_final/endpoint_classes_slow.rst):

.. list-table::
   :header-rows: 1

   * - start
     - end
     - endpoints
     - WNS (ps)
     - TNS (ns)
     - levels
     - wire share
   * - top u_pickers.req_row
     - pair read_forward_word
     - 157
     - -67.4
     - -4.996
     - 14
     - 21%
   * - pair rd_mask
     - another pair's first_tag_q
     - 6
     - -40.3
     - -0.197
     - 18
     - 30%
   * - top u_pickers.req_sram
     - pair read_forward_word
     - 7
     - -31.1
     - -0.171
     - 12
     - 23%
   * - top u_pickers.req_sram
     - pair wb_urgent
     - 1
     - -66.7
     - -0.067
     - 13
     - 24%

Six more classes hold the other 7 endpoints (req_sram into wb_empty,
wb_room and write_count, req_valid into wb_room and an SRAM, rd_mask into
an output clock gate). The coll_head_done round trip of release 1.0 (3
endpoints at -34.9 ps) no longer fails.

The flat hold miss is a top input: wb_lane_en[2] into u_pair1's
wb_in_valid at FF, with the port's input delay of 0 counted from the top's
reference register (341.1 ps) and the partition flop clocked at 402.9 ps.
The top's sign-off, which reads the partition through its Liberty model,
passed it; the path was not compared arc by arc.

Cell list and Vt
================

The cell list of this run (scripts/cell_list.py, build/celllist/)::

    cells read        606
    approved          387 logic, 30 physical
    banned            162 fractional_drive
    banned            117 three_input_group
    clock tree cells  62

The Vt reports of the routed levels (make vt-final-<level>)::

    Vt report of bank_pair (build/bank_pair/8_final.odb)
      RVT                         12593
      LVT                          8770
      SLVT                          206
      standard cells              21569
      SRAM macros                     4
      fill, tap and decap         26148
      SLVT share 1.0% (limit 25%)
    Banned instances
      fractional_drive                0
      three_input_group               0
      slvt_clock_tree                 0
      not_approved                    0
    VT REPORT PASS

    Vt report of eu_regfile (build/eu_regfile/8_final.odb)
      RVT                          9852
      LVT                         10729
      SLVT                          376
      standard cells              20957
      fill, tap and decap         95541
      partitions, black boxes         8
      SLVT share 1.8% (limit 25%)
    Banned instances
      fractional_drive                0
      three_input_group               0
      slvt_clock_tree                 0
      not_approved                    0
    VT REPORT PASS

Placed standard cells: 8 x 21,569 + 20,957 = 193,509 (8 x 19,434 + 12,855
= 168,327 at synthesis), with 32 SRAMs.

Top again after the release
===========================

The top alone was run again from placement at 85017d0 (the tie cell moved
with its port buffer, the shared fill, route and balance procedures) on
this run's routed partition and its views, with the top's route on 8
threads, then signed off (09:32 to 10:24)::

    ECO: before setup_wns_ps -56.8 hold_wns_ps 1.7 slew_violations 404
    ECO: after repair, touched nets estimated setup_wns_ps -15.0 hold_wns_ps 10.0 slew_violations 0
    ECO: 272 cells resized, 888 nets touched; route 0 markers
    SIGNOFF FAIL eu_regfile: failed: slack, electrical, record; open: levels, goals

The tie cell now stands beside hresp's buffer and no pin is over the slew
limit (electrical fails only on its now stale pending row). Setup missed by
48.6 ps on 3 endpoints, the return bus from u_pair0's rd_data to u_pair7's
ret_data across the whole die, where release 1.1 read +2.1 ps; global
route had read -3.5 ps. The difference between the two tops was not
traced: the route's thread count and the moved ties change every later
step. The procedures shared since the release ran through the flow here
without an error. No figure of this run is in the README.

Not run or not checked
======================

* The tie cell's move in port_buffers.tcl, the stale rows' removal, the
  fill and route checks shared by the route and ECO stages
  (route_common.tcl) and the partition ECO's three rounds came after
  5989190 and are not part of its make signoff. route_common.tcl's
  procedures were run on this run's partition databases (0 markers and 0
  unrouted nets read, 24,788 fill and decap cells placed on the
  global-route database), on a missing report (an error) and on a made-up
  report with two markers (2).
* The partition lag, mean register arrival and delay-buffer removal that
  the tree, global-route and ECO stages share since (clock_taps.tcl) were
  run on this run's routed top and extracted wires: the lag read 243.0 ps,
  as the ECO stage's own log, the mean register arrival 636.0 ps, and one
  tap delay buffer came out with its load moved onto its input net; with a
  Liberty file that has no clock tree path the lag stops with an error.
* The top's TT Liberty model, shift mode and input slew were not compared
  with flat timing.
* The release is not signed off, so no view of it is final. The SRAM has no
  layout and a typical-only timing model.
