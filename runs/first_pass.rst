===========================
First pass to GDS
===========================

Both levels went from placement through the clock tree, global and detailed
routing to GDS, and were signed off once. The flow changed on the way in
four places, each called for by a report of the run before it. Figures are
at the slow corner in func mode unless stated. Placement and tree figures
use estimated wires, and every SRAM figure rests on its typical-only model,
so those are estimates.

Scan enable and shift hold
==========================

The flow read the functional SDC, which holds scan_en and test_mode at 0 by
case analysis. Repair then saw a constant on scan_en and left it
unbuffered (3,191 loads on one net in bank_pair), and the paths into the
scan inputs went untimed, so shift had no hold repair. The flow now reads
the functional SDC with both case analysis lines removed (build/LEVEL/flow.sdc,
made by flow/pnr.mk), and sign-off's modes set them again.

The tree stage then found 2,895 scan inputs in bank_pair with hold misses at
the fast corner, the worst at -48.7 ps, and inserted 3,424 hold buffers
(+5.1% cell area). After the tree bank_pair holds 26,919 cells, and cells
with SRAMs fill 80.1% of its core (74.1% of the rows beside the SRAMs).

Routing capacity by layer
=========================

The first detailed route of bank_pair stopped after its first round with
18,856 markers, most on M2 and M3, while global route had left M2 at 63%
and M3 at 77% against 13 to 50% above. Global route now offers 35% less of
M2, 30% less of M3 and 15% less of M4 to M6, and leaves up to 50
overflowing cells to the detailed router.

.. list-table::
   :header-rows: 1

   * - bank_pair global route
     - M2
     - M3
     - M4
     - M5
     - M6
     - overflow
   * - flat 25% adjustment, before the hold buffers
     - 62.9%
     - 77.1%
     - 42.9%
     - 49.8%
     - 13.1%
     - 0
   * - 35/30/15%, with the hold buffers
     - 68.5%
     - 81.5%
     - 59.1%
     - 62.7%
     - 22.4%
     - 32 (16 cells)

Detailed routing of bank_pair still does not converge at this density. With
up to 64 rounds it left 26,518 markers after the first round (22 minutes on
8 threads), then 10,786, 9,593 and about 8,200, some 30 minutes a round, and
was stopped. The sign-off database comes from a run limited to two rounds.

Top clock trunk
===============

The tree builder, given the partitions' clock pins as sinks with their
models' insertion delay, spread the pins over 190 ps (249 to 437 ps) and put
the top's flops at 457 to 707 ps. The pins now get a trunk of their own, a
binary tree of BUFx16f stages 2 um above the partition row, and the top's
register tree gets whole BUFx16f stages at its root until its mean arrival
meets the partitions' mean flop arrival (flow/scripts/cts_trunk.tcl and
cts_balance.tcl).

.. list-table::
   :header-rows: 1

   * - top tree, estimated wires
     - tree builder alone
     - trunk and delayed register tree
   * - partition clock pins (ps)
     - 249 to 437
     - 339.5 to 340.8
   * - top flops, mean (ps)
     - not recorded
     - 474.3, then 587.8 after 9 stages (target 584.8)
   * - top flops, cts report (ps)
     - 457.0 to 706.6
     - 546.7 to 606.5
   * - hold buffers
     - not recorded
     - 2,106

The stage's own sessions and the report's session estimate the trunk
differently (339.5 ps against 222.2 ps at the pins): the report leaves the
routing layers unset, so its clock wires take the M5 value throughout. The
flat check on the extracted layout below settles which one holds.

Repair on global-route wires at the top
=======================================

At global route the top missed setup by 480.6 ps, on parity report paths
that cross the die (u_core_ctrl.perr_valid_q to perr_first_q) with 245 ps and
268 ps of wire on single stages. The top now repairs slew, setup and hold
again on global-route parasitics and routes the moved cells incrementally
(flow/scripts/global_route_repair.tcl). Setup then stood at -140.3 ps, TNS
-2.57 ns, on rst_n into u_intake.issue_ready. bank_pair was routed before
this step existed and has not had it yet.

Detailed route and GDS
======================

Both levels were routed with the detailed router limited to three rounds
(``make route-bank_pair PNR_DROUTE_END_ITER=2``, and the same for the top
with the partition's tree-stage views, ``PNR_VIEWS_FROM=6_cts.odb``). The
route stage stops on any marker left, after writing its database, and for
this pass each database was taken as written and carried on to the final
stage and GDS (``make gds-<level>``).

.. list-table::
   :header-rows: 1

   * - level
     - markers after rounds 0, 1, 2
     - time (threads)
     - final setup / hold at SS, extracted (ps)
   * - bank_pair
     - 26,518, 10,786, 9,593
     - 94 min (8)
     - -8.6 / -50.4 (flow SDC, scan inputs timed)
   * - eu_regfile
     - 16,691, 3,148, 2,534
     - 63 min (6)
     - +68.0 / -27.7 (flow SDC, partition tree-stage views)

The top's markers fall quickly, so more rounds should clear it. bank_pair's
do not, and the cause is density: 80% of its core is cells and SRAMs after
the tree. The scan hold buffers alone are 3,424 cells; ordering each chain
by clock leaf after the tree, so that neighbours share a leaf, is the first
fix to try, then repair on global-route wires as the top has it.

Sign-off
========

``signoff run signoff/<level>.toml -j 6 --record`` on both levels, with
bank_pair's views rewritten from its routed database
(``make views-bank_pair``) before the top's run. bank_pair took 14.7
minutes and the top 44.1 minutes on 6 cores, most of it in the DRC deck. Both verdicts are FAIL, every failing check is in signoff/pending
with its figure, and the runs' figures are in runs/signoff.csv.

bank_pair::

  PASS  placement, grid, size, structure, design, macros, equiv, parasitics,
        corners, crossings, exceptions, constrained, sdc, rtl, coverage,
        bench, mutants
  FAIL  lvs          343 shorts
  FAIL  electrical   slew/func/SS: 82 pins over; worst 0.3841 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.15614 ns, ret_mask[27] to
                     g_lane[1].u_slots.g_collector[5].g_source[0].word[26];
                     1596 of 6635 endpoints miss
                     hold/func/FF: -0.009452 ns; 54 of 6635 endpoints miss
  FAIL  routing      Lef58EolKeepOut/M2 1539, M4 1310, M3 925, cut spacing
                     V3 326, V4 343 and more
  FAIL  clocks       slew/func/TT: 67.458 ps (at most 60); 6 of 3189 pins
  ERROR power, ir    the workload fails on the final netlist: scan_out is
                     0x00ffff in functional mode
  FAIL  gatesim      final/test=*: scan_out is 0x000053 in functional mode
  FAIL  drc          M4.S.2 340, M5.S.2 148, V4.S.1-2-3 122, M4.AUX.3 108
  figures: synth_cells=20495 core_area_um2=6427.6 cell_area_um2=3651.4
           wire_length_um=2.3631e+05 setup_slack_ns=-0.15614
           hold_slack_ns=-0.009452

eu_regfile::

  PASS  placement, size, design, grid, crossings, equiv, parasitics,
        corners, bench, coverage, exceptions, constrained, sdc, rtl,
        mutants, goals
  FAIL  structure    constant outputs hreadyout, hresp; 29 unread inputs
  FAIL  electrical   slew/func/SS: 239 pins over; worst 0.4118 ns
  FAIL  slack        setup/func/SS: -0.14693 ns to u_pickers.u_matrix_gate
                     ENA; hold/func/SS: -0.16593 ns, u_pair3/perr_row[1] to
                     u_core_ctrl.perr_row_q[49]; output_hold/func/SS:
                     1540 of 1593 endpoints
  FAIL  lvs          154 shorts
  FAIL  clocks       slew/func/TT: 176.7 ps (at most 60); 106 of 2234 pins
  FAIL  routing      router markers as above
  FAIL  macros       lef/bank_pair: 12 differences from the LEF the layout
                     was made with
  ERROR power, ir    scan_out is 0x1d0000 in functional mode
  FAIL  gatesim      synth/test=*: the slots' two-hit assertion fails in
                     u_pair0
  FAIL  drc          M4.S.2 531, M4.AUX.3 256, M4.S.1 188 and more, at the
                     router's markers in the strip
  FAIL  levels       bank_pair: no run of its own has judged this GDS
  figures: synth_cells=12744 core_area_um2=76954 wire_length_um=7.0824e+05
           setup_slack_ns=-0.14693 hold_slack_ns=-0.16593

Two findings need design changes. The scan stitch connects each chain's last
flop straight to its scan_out port, so the port toggles in functional mode,
where the interface holds it at zero and the bench checks that; the stitch
must gate scan_out with scan_en. The top's synthesized netlist with the
partitions' RTL fails the collector slots' assertion that a lane takes at
most two sources an edge, which has not been traced yet.

Own checks on the routed levels
===============================

``make flat-final`` (both final databases extracted, one sta session a
corner, 27,579 clock sinks) took 18 minutes:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS
     - hold WNS / TNS
     - clk insertion
     - clk skew
   * - slow
     - -291.8 ps / -507.0 ns
     - -36.7 ps / -0.084 ns
     - 733.3 ps (MISS, 595)
     - 214.2 ps (MISS, 100)
   * - fast
     - +86.4 ps / 0
     - -26.5 ps / -2.324 ns
     - 477.0 ps
     - 144.5 ps (MISS)

The routed partition's tree is some 55 ps faster than its tree-stage model
said (mean clock tree path 191 ps against 245 ps), so the top's registers,
balanced to the model, now lag the partitions' flops, and the top's own
register tree spreads over about 100 ps. The trunk and the register delay
have to be balanced again against the routed views, and the top routed
again on them.

``make idle-power`` on the routed netlists with their extracted parasitics,
RTL activity over 1,000 core edges of each run, typical corner, SRAMs left
out:

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - internal
     - switching
     - leakage
   * - idle
     - 10.9
     -
     -
     -
   * - sustained workload
     - 97.9
     - 46.8
     - 50.1
     - 1.0
   * - ratio
     - 11.1% (limit 15%)
     -
     -
     -

The Vt report of the routed top (``make vt-final-eu_regfile``) fails: 664
HB4xp67 hold buffers came in with the repair on global-route wires, which
ran without the cell list's don't-use set. The script reads it now, and the
top has to be rebuilt. bank_pair's routed database passes (SLVT 24.0%, no
banned instance).

The floorplan check on the routed databases (``make check-final-<level>``)
passes bank_pair (80.1% of its core, limit 85%) and fails the top: flat
utilization is 57.2% against 49 to 55%, since the partitions grew from
placement by the tree, the scan hold buffers and repair, and the chain trace
stops at the HB4xp67 buffers on four chains.
