====================================================
make signoff on the 54.00 x 132.84 um partition
====================================================

The first full flow with the partition at the size that the outline goal
allows (1d9a7c4), the top's feed points for the smaller die (b574762), the
ECO stage's wire estimates (4a9c0ad) and the early-path companion models
(2a35205). It ran once from a clean checkout at 2a35205, stopped in the
top's ECO stage, and was resumed twice in the same checkout and build
folder after fixes, each time with ``git pull`` and ``make signoff``: make's
stamps hold the checksums of every stage's inputs, so only the stages
whose inputs had changed ran again. It is therefore not a release from a
clean checkout; the stages that ran at each commit are listed below.
Paths through an SRAM rest on the typical-only SRAM model, so their
figures are estimates.

Run at 2a35205, from a clean checkout
======================================

Started at 00:00:39 (``make signoff``, 15 cores, nothing else running
until 01:40).

.. list-table::
   :header-rows: 1

   * - step
     - bank_pair
     - eu_regfile
   * - synthesis to the tree stage
     - to 00:14
     - to 00:20, 1,742 hold buffers at the tree stage
   * - global route with repair
     - setup +10.8 ps, hold +10.1 ps, no overflow (the repair to 25 ps
       stopped short, as in the outline trial)
     - 50 overflowing cells (limit 80); setup -7.5 ps (core_rst_n into
       the AHB reset synchronizer, a 1.176 ns maximum delay), hold
       +10.1 ps
   * - detailed route
     - 00:16 to 01:18 (62 min on 12 threads): 9,862, 2,219, 1,579, 177,
       38, 10, 10, 0 markers over eight rounds
     - 25 min on 3 threads: 13,651, 2,506, 2,088, 112, 3, 3, 0 markers
       over seven rounds
   * - sign-off
     - SIGNOFF PASS
     - not reached: the ECO stage stopped at 01:22

The partition routed in 62 minutes on 12 threads, against 1 h 42 min for
release 1.2's larger partition on a shared machine and 3 h 17 min for the
outline trial on 4 threads. Its sign-off::

    SIGNOFF PASS bank_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: die_area_um2=7173.4 setup_slack_ns=0.008146 hold_slack_ns=0.005075 ...

Setup +8.1 ps at SS, hold +5.1 ps at FF, static drop 0.32%, clock slew
42.9 ps at TT, 21,453 placed cells, 24.45 mW on the workload (19.73 mW of
it the SRAMs' model).

The top's ECO stage stopped in repair_design with EST-0104 (inconsistent
parasitics state): the stage now made a placement estimate before reading
the extracted wires (4a9c0ad), and its register balance then took delay
buffers out by database edits. bab8ad2 makes the estimate after the
balance.

Resumed at bab8ad2
==================

From 01:42. bank_pair's views were written again, since the model scripts
had changed (5bfb680). The early views came out the same, so none of the
top's stages before its ECO stage ran again, and bank_pair's sign-off ran
again with the same figures.
The top's ECO stage, final stage, views, GDS and sign-off ran, then every
own check (to 02:45).

The ECO stage, on the top's extraction::

    before setup_wns_ps -75.4 hold_wns_ps -6.6 slew_violations 289
    after repair, touched nets estimated setup_wns_ps 5.1 hold_wns_ps 10.0 slew_violations 0
    ECO: 159 cells resized
    ECO: 730 nets touched
    ECO detailed route DRC markers: 0

The top's sign-off::

    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.017155 ns (at least 0), u_pair0/rd_data[25] to u_pair7/ret_data[25]; 5 of 11082 endpoints miss, by 0.04773 ns in all
    FAIL  goals        4 of 5 items passed
            fail pending/*: nothing fails under the pending row eu_regfile:goals: remove the row
    SIGNOFF FAIL eu_regfile (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

The die is 476.928 x 176.04 um, 83,958 um2: the outline goal (at most
84,000 um2) is met, and the goals item failed only on the pending row that
said it was not. Setup misses by 17.2 ps at SS on 5 endpoints, all on the
return bus from u_pair0 to u_pair7 across the whole row (rd_data[25] into
ret_data[25]: five BUFx6f over the strip, the last one driving 65.6 fF with
406 ps of slew at the partition pin). Hold +8.9 ps at FF, static drop
1.14%, clock slew 33.5 ps at TT, 21,264 placed cells in the top (149,710
logic cells over both levels), no DRC violation.

.. list-table:: Own checks at bab8ad2
   :header-rows: 1

   * - check
     - result
   * - check-final-eu_regfile
     - CHECK FLOORPLAN FAIL: flat utilization 48.2% (check 49 to 55%);
       every scan chain and every other item passes
   * - check-final-bank_pair, vt-final at both levels, power-sources,
       xcheck, scan-sim
     - PASS (80 feed points reach the whole 476.9 x 176.0 um die)
   * - flat-final, SS
     - setup -11.4 ps, TNS -0.022 ns, 3 endpoints, all inside the top
       (pickers' pending into the matrix clock gate, req_row and another
       gate); hold +26.7 ps; clk insertion 656.1 ps and skew 112.7 ps
       (MISS)
   * - flat-final, FF
     - setup +263.3 ps, hold +6.7 ps; insertion 415.9 ps, skew 82.2 ps
   * - handoff-arcs
     - FAIL: 4,774 arcs, 1,626 optimistic by more than 10 ps (2,912 in
       release 1.2); hrdata is no longer among them; the largest optimism
       is the earliest clock-to-output at FF of scan_out (73.1 ps) and the
       operand outputs (up to 58.6 ps)
   * - idle-power
     - SS 14.4% (idle 10.602 mW, workload 73.673 mW, limit 15%); TT 11.5%

Flat timing here and the ECO stage read the top on the flow's own
extraction, which differs from sign-off's (next section), so the flat
figures of the top's paths are pessimistic.

Why the ECO stage and sign-off disagreed
========================================

The worst path was timed again on the routed top in OpenSTA with the same
netlist, Liberty, SDC and derates, once with the flow's extraction and once
with sign-off's SPEF: -47.0 ps and -17.2 ps. Sign-off extracts with the
kit's via resistances on the cut layers (17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7, 6.3 above, as in the platform's setRC.tcl). The
top's wire estimate (rc.tcl, fitted to global route) sets 22.8 ohm on
every via with set_layer_rc -via, which writes it into the database's cut
layers, and every later extraction of the top took that figure. An
extraction of the same database with the kit's figures gave -17.2 ps,
sign-off's figure. The ECO stage's "before" of -75.4 ps was therefore
about 30 ps pessimistic, and so are the top's paths in flat timing.

fc0ae51 sets the kit's via resistances before every extraction in the
flow and the own checks (kit_cuts.tcl), and adds a second round of the ECO
stage at the top on the first round's routed and extracted database.

Resumed at fc0ae51
==================

From 02:45. bank_pair's final stage and views ran again, since their
scripts had changed, and its sign-off gave the same figures. The top's ECO
stage ran again
from its routed database with the kit's via resistances, then the new
second round, the final stage, views, GDS, sign-off and every own check
(to 03:55).

::

    7_3_eco  before setup_wns_ps -48.0 hold_wns_ps -1.8 slew_violations 39
             after repair, touched nets estimated setup_wns_ps 5.1 hold_wns_ps 10.1 slew_violations 0
             129 cells resized, 560 nets touched, route 0 markers (02:55 to 03:06)
    7_4_eco  before setup_wns_ps -33.4 hold_wns_ps 6.8 slew_violations 0
             after repair, touched nets estimated setup_wns_ps 5.6 hold_wns_ps 10.0 slew_violations 0
             23 cells resized, 147 nets touched, route 0 markers (03:07 to 03:14)

The first round now starts at -48.0 ps where it read -75.4 ps on the old
extraction. Its result, extracted again, reads -33.4 ps against its own
estimate of +5.1 ps, and the second round's result reads -26.6 ps in
sign-off against +5.6 ps estimated: each round's estimate of the nets it
changes is 32 to 38 ps optimistic on the strip.

::

    SIGNOFF PASS bank_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.026553 ns (at least 0), u_pair0/rd_data[53] to u_pair7/ret_data[53]; 3 of 11082 endpoints miss, by 0.0342 ns in all
    FAIL  goals        4 of 5 items passed
            fail pending/*: nothing fails under the pending row eu_regfile:goals: remove the row
    SIGNOFF FAIL eu_regfile (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures at fc0ae51
   :header-rows: 1

   * - figure
     - bank_pair
     - eu_regfile
   * - setup at SS
     - +8.1 ps
     - -26.6 ps, 3 endpoints (u_pair0 rd_data[53] into u_pair7
       ret_data[53]; last wire 60.0 fF, 464 ps edge at the pin, 154.5 ps
       of wire delay, model setup time 138.4 ps)
   * - hold at FF
     - +5.1 ps
     - +9.1 ps
   * - clock
     - latency 307.9 ps, skew 49.2 ps, port skew 29.2 ps at SS; slew
       42.9 ps at TT
     - port skew 32.3 ps at SS; slew 33.6 ps at TT
   * - slew and capacitance
     - none over
     - none over (worst place16839/Y 295 ps at SS); partition pins carry no
       limit
   * - static drop
     - 0.31% (VDD), 0.32% (VSS) at sram_clkbuf_0 (limit 0.7%)
     - 1.14% (VDD), 1.07% (VSS) at place17554 (limit 1.8%)
   * - cells, power at TT
     - 21,453 placed, 24.45 mW (19.73 mW of it the SRAMs' model)
     - 21,251 placed (149,710 logic cells over both levels), 208.3 mW
   * - die
     - 54.00 x 132.84 um
     - 476.928 x 176.04 um = 83,958 um2 (goal at most 84,000, met)

.. list-table:: Own checks at fc0ae51
   :header-rows: 1

   * - check
     - result
   * - check-final-bank_pair
     - CHECK FLOORPLAN PASS
   * - check-final-eu_regfile
     - CHECK FLOORPLAN FAIL: flat utilization 48.2% (check 49 to 55%);
       every scan chain and every other item passes
   * - vt-final-bank_pair
     - VT REPORT PASS: RVT 12,553, LVT 8,508, SLVT 392 (1.8%), no banned
       instance
   * - vt-final-eu_regfile
     - VT REPORT PASS: RVT 10,231, LVT 10,690, SLVT 330 (1.6%), no banned
       instance
   * - power-sources
     - the 80 feed points match the top's M8 and M9 straps and reach the
       whole die
   * - xcheck, scan-sim
     - XCHECK PASS at 371.616 ns; SCAN PASS, 21 chains, 1,746 shift cycles
   * - flat-final, SS
     - setup +4.2 ps, hold +26.7 ps (met); clk insertion 655.9 ps, skew
       112.6 ps (MISS)
   * - flat-final, FF
     - setup +263.8 ps, hold +6.7 ps (met); insertion 415.8 ps, skew 82.0
       ps
   * - handoff-bank_pair, handoff-eu_regfile
     - HANDOFF CHECK PASS (35 and 36 items, the early-path models included)
   * - handoff-arcs
     - FAIL: 1,645 of 4,774 arcs optimistic by more than 10 ps, largest
       54.0 ps (scan_out[1]) and 44.6 ps (operand outputs), earliest
       clock-to-output at FF
   * - idle-power
     - SS 14.4% (idle 10.606 mW, workload 73.626 mW, limit 15%)

Flat timing now passes setup and hold at both corners: with the kit's via
resistances the top's flat figure went from -11.4 ps (bab8ad2) to +4.2
ps. The top's own sign-off path from u_pair0 to u_pair7 reads +15.2 ps
flat (an OpenSTA session on make flat-final's netlists and SPEF, func SDC,
propagated clocks), where the partition's model gives -26.6 ps. In the
top's own timing the last strip wire ends at the model's pin with a
464 ps edge, and the model's ret_data setup table at that edge reads 138
ps. The model's inputs had no max_transition, so neither the ECO stage's
repair nor sign-off's slew item judged that edge. a8b1ab7 gives every
data input of the models the cells' 320 ps limit.

Not run or not checked
======================

* No make signoff has run from a clean checkout to its end with this
  partition: the run at 2a35205 stopped in the top's ECO stage and was
  resumed twice in its build folder.
* Why the top's own timing and flat timing give the same wire so
  different edges (464 ps at the model's pin, the partition's own input
  network fast in flat timing) was not traced.
* A second-round trial with a 40 ps setup margin (PNR_ECO_SETUP_MARGIN,
  a89303a) on this run's first-round database estimated -31.9 ps after
  its repair, worse than the 5 ps margin's +5.6 ps, and was stopped before
  its route.

Trial of the input limit on the routed top
==========================================

The bank_pair views were written again with a8b1ab7 (812 inputs given the
320 ps max_transition) and the top's first ECO round was run by hand on
this run's routed top (7_2_route) with them::

    [INFO RSZ-0034] Found 1238 slew violations.
    [INFO RSZ-0038] Inserted 2285 buffers in 1238 nets.
    before setup_wns_ps -48.0 hold_wns_ps -1.8 slew_violations 1952
    after repair, touched nets estimated setup_wns_ps 5.1 hold_wns_ps 10.1 slew_violations 1
    ECO: 3898 nets touched

1,238 strip nets into partition pins break the limit on the routed top,
and the 2,285 buffers that the round put in kept the incremental global
route of the touched nets busy on one thread for 37 minutes (03:41 to 04:18). With the
limit in the early views too, the top's placement and global-route repair
see it from the start, so the trial says little about a full run, which
has not been made. The trial was stopped there.

runs/signoff.csv holds the figures of both levels as sign-off recorded
them in the fc0ae51 part of this run (make signoff writes it with
--record).
