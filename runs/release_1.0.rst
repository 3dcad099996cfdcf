===========
Release 1.0
===========

Release 1.0 is the full flow of commit 005e887, run once from a clean
checkout with an empty build folder::

    git clone <repository> && cd eu_regfile && make signoff

It started at 00:58 and ended at 04:46 (3 h 48 min), exit status 2, with two top-level trials
sharing the cores during bank_pair's detailed route. make stopped with
status 2 because check-final-eu_regfile and flat-final failed and bank_pair's
verdict is FAIL; every other own check passed. Neither level is signed
off: bank_pair reads SIGNOFF FAIL (clocks and electrical, with slack open)
and eu_regfile SIGNOFF OPEN (slack, electrical, levels, goals). Every row of
signoff/pending names this run.

005e887 is f1e4905's RTL with everything that has landed in the flow since:
the top's new supply grid and feed points, fitted wire values for the top's
estimates, the ECO stage with its tap balance, bank_pair's M5 straps on M3
tracks, the shared clock trunk (b7220e1, runs/shared_trunk.rst) and a 10 ps
hold margin in the ECO stage. Figures are at SS in func mode unless stated.
Paths through an SRAM rest on the typical-only SRAM model, so every timing
and power figure that includes one is an estimate.

Run
===

.. list-table::
   :header-rows: 1

   * - step
     - bank_pair
     - eu_regfile
   * - synthesis to the tree stage
     - 00:58 to 01:06
     - to 01:21 (on bank_pair's early views)
   * - global route with repair
     - to 01:14, no overflow
     - to 01:47, 21 overflowing cells; setup -37.6 ps, TNS -85.2 ps
   * - detailed route
     - to 03:27 (2 h 13 min; 9,104, 1,708, 1,164, 184, 41, 10, 5, 5, 0
       markers over nine rounds)
     - to 02:15 (26 min, 0 markers)
   * - final stage, views
     - to 03:29
     - ECO stage 03:37 to 04:00 (20 min of route, 0 markers), final stage
       and views to 04:04, on bank_pair's routed views
   * - signoff
     - SIGNOFF FAIL (clocks, electrical; slack open), to 03:37
     - SIGNOFF OPEN (slack, electrical, levels, goals), 04:04 to 04:21
   * - own checks
     - 04:21 to 04:46
     -

bank_pair's detailed route took 2 h 13 min against 1 h 23 min at f1e4905.
Its first round left 9,104 markers against 9,157, so the moved straps did
not change how much there was to repair; the later rounds ran with the
cores shared with two trials of the top and took 6 to 14 minutes each.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - f1e4905 (runs/return_bus_run.rst)
     - release 1.0 (005e887)
   * - bank_pair setup
     - -36.4 ps, 26 endpoints
     - -9.5 ps, 11 endpoints (TNS -0.04 ns), req_row into the read-forward
       word; coll_head_done output -13.6 ps on 10 endpoints
   * - bank_pair hold, static drop
     - +9.8 ps, 0.26%
     - +2.1 ps, 0.26% (VDD) and 0.27% (VSS)
   * - bank_pair clock slew at TT
     - within 60 ps
     - 72.4 ps on one pin (g_bank[1].u_bank.wb_empty, a lone register on
       a long leaf wire)
   * - bank_pair slew over 320 ps
     - 0 pins
     - 25 pins at SS, worst 337 ps on the scan enable pins of lane 0's
       collector clock gates
   * - top setup
     - -154.8 ps, 101 endpoints
     - -73.1 ps, 24 endpoints (TNS -0.39 ns), u_pickers.req_row into
       u_pair6
   * - top hold
     - +1.9 ps
     - +10.2 ps
   * - top slew over 320 ps
     - 194 pins, worst 631 ps
     - 42 pins, worst 356 ps (wire19982/A, then the pickers' scan enable
       pins)
   * - top static drop
     - 8.15% on VDD (old grid)
     - 1.01% on VDD and 1.02% on VSS (limit 1.8%)
   * - top clocks, drc, lvs, mutants
     - pass
     - pass
   * - die
     - 494.2 x 180.9 um = 89,402 um2
     - the same (goal at most 84,000 um2)

Both levels lost their last repair after routing in different ways.
bank_pair has no ECO stage, since a second detailed route of the partition
takes as long as its first, and its new misses (one clock pin's slew, 25
scan enable pins, a few picoseconds of setup) are all the kind that such a
stage repairs. The top's ECO stage took setup from -82.9 ps to -61.2 ps on
its own estimates and every slew miss out, and the route after it brought
back 42 slew pins and read -73.1 ps::

    before setup_wns_ps -82.9 hold_wns_ps 8.9 slew_violations 219
    after repair, touched nets estimated setup_wns_ps -61.2 hold_wns_ps 10.2 slew_violations 0

Its tap balance and root balance read::

    tap sides 579.4 to 668.4 ps, 22.1 ps a delay buffer, 50 added
    partition flops at 603.4 ps (pins 352.0 to 394.5, lag 229.3), registers at 656.7 ps: 2 delay buffers a chain taken out, 0 added, about 8.8 ps left

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-final-bank_pair
     - CHECK FLOORPLAN PASS
   * - check-final-eu_regfile
     - CHECK FLOORPLAN FAIL: 1 (flat utilization 0.451, 49 to 55%)
   * - vt-final-bank_pair
     - VT REPORT PASS, SLVT 0.8%, no banned instance
   * - vt-final-eu_regfile
     - VT REPORT PASS, SLVT 1.8%, no banned instance
   * - power-sources
     - power.sources match the top's M8 and M9 straps and reach the whole die (80 points)
   * - xcheck
     - XCHECK PASS at 371.616 ns
   * - scan-sim
     - SCAN PASS, 21 chains, 1746 shift cycles
   * - flat-final, SS
     - setup -157.3 ps, TNS -11.474 ns, 195 endpoints (MISS); hold
       +28.8 ps; clk insertion 671.4 ps (MISS), skew 87.9 ps
   * - flat-final, FF
     - setup +262.5 ps; hold +5.8 ps (met); clk insertion 448.9 ps, skew
       78.4 ps
   * - idle-power
     - SS 13.9% (idle 10.085 mW, workload 72.454 mW, limit 15%); TT 11.2%
       (9.845 and 88.051 mW), reported only; SRAMs left out

Flat timing
===========

The shared trunk did not give the pickers' class the clock in common that
it was built for. The worst path launches from a picker register whose
clock arrives at 626.1 ps and is captured in u_pair6 at 506.3 ps, with
12.3 ps of reconvergence pessimism removed. The register sits under another
partition's taps, so its clock and u_pair6's part above the trunk's upper
branches. The path then spends 367 ps on one strip wire into u_pair6's
input hold buffer::

    626.1 ^ u_pickers.req_row[104]$_SDFF_PN0_/CLK
    737.9 v place16477/Y (BUFx12f_ASAP7_75t_SL)
   1105.0 v u_pair6/hold3932/Y (BUFx2_ASAP7_75t_R)
   1790.5 v u_pair6/g_bank[1].u_bank.read_forward_word[18]$_DFF_P_/D
    506.3   capture clock, 12.3 ps pessimism removed
   -157.3   slack (VIOLATED)

The class table (make flat-final, build/flat_final/endpoint_classes_slow.rst):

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
     - 170
     - -157.3
     - -10.977
     - 13
     - 26%
   * - pair coll_head_done
     - another pair's output clock gate
     - 3
     - -34.9
     - -0.105
     - 16
     - 37%
   * - top u_pickers.req_sram
     - pair wb_urgent
     - 1
     - -82.6
     - -0.083
     - 13
     - 25%
   * - pair req_credit
     - another pair's first_tag_q
     - 7
     - -11.1
     - -0.064
     - 19
     - 28%
   * - top issue_accept_q
     - pair coll_head_done
     - 2
     - -32.6
     - -0.048
     - 19
     - 23%

Nine more classes hold the other 12 endpoints. The fixes that follow from
this are the picker registers' places (each next to the partition it
requests from, under that partition's taps) and repeaters on the strip's
long request wires; the partitions' input hold buffers come from a minimum
input delay of 0 in the partition budgets.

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
      RVT                         12405
      LVT                          8761
      SLVT                          161
      standard cells              21327
      SRAM macros                     4
      fill, tap and decap         26133
      SLVT share 0.8% (limit 25%)
    Banned instances
      fractional_drive                0
      three_input_group               0
      slvt_clock_tree                 0
      not_approved                    0
    VT REPORT PASS

    Vt report of eu_regfile (build/eu_regfile/8_final.odb)
      RVT                         10735
      LVT                         10552
      SLVT                          384
      standard cells              21671
      fill, tap and decap         95832
      partitions, black boxes         8
      SLVT share 1.8% (limit 25%)
    Banned instances
      fractional_drive                0
      three_input_group               0
      slvt_clock_tree                 0
      not_approved                    0
    VT REPORT PASS

Placed standard cells: 8 x 21,327 + 21,671 = 192,287 (8 x 19,434 +
12,827 = 168,299 at synthesis), with 32 SRAMs.

Hand-off views
==============

The hand-off checks came after 005e887, so make signoff at that commit ran
none of them. They were run afterwards from a later checkout on this run's
databases and views (each level's two SPEF files and the partition netlist
copied into its hand-off folder by hand, as the later hand-off target does)::

    HANDOFF CHECK bank_pair PASS: 25 passed, 0 failed
    HANDOFF CHECK eu_regfile PASS: 26 passed, 0 failed
    handoff check fails on a LEF pin renamed, as it should
    ... (ten broken copies at each level, each failed)
    HANDOFF ARCS FAIL: 4774 arcs, 3182 optimistic by more than 10 ps, 0 pessimistic by more, 0 on one side only, largest difference 237.9 ps (hrdata[1] clock to output, earliest at fast)

So the views agree with the layout and with each other, and the top's
Liberty models are as optimistic against flat timing as they were at
f1e4905 (3,179 arcs then): they leave out the 5% derates inside the block,
and their earliest clock-to-output on hrdata misses the short path through
the AHB read register (360.5 ps in the model, 122.6 ps flat at FF). The
causes are traced in runs/handoff_views.rst.

Not run or not checked
======================

* The hand-off checks and the arc comparison came after 005e887 and are
  not part of its make signoff; they were run afterwards on this run's
  databases, as above.
* The top's TT Liberty model, shift mode and input slew were not compared
  with flat timing.
* The release is not signed off, so no view of it is final. The SRAM has no
  layout and a typical-only timing model.
