===========
Release 1.2
===========

Release 1.2 is the full flow of commit ca32abe, run once from a clean
checkout with an empty build folder::

    git clone <repository> && cd eu_regfile && make signoff

It started at 18:10 and ended at 21:31 (3 h 20 min), exit status 2. Two
trials shared the cores from 18:17 on (runs/model_checks.rst and the
partition route at 54.00 x 132.84 um), so the stage times below are not
the flow's own. make stopped with status 2 in the own checks:
check-final-eu_regfile (flat utilization), flat-final and handoff-arcs
failed, every other own check passed.

::

    SIGNOFF PASS bank_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN eu_regfile (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

bank_pair is signed off. The top passes every sign-off item but the
outline goal (die 89,402 against 84,000 um2, pending row eu_regfile:goals).
What remains unmet is in the own checks: flat setup -31.4 ps at SS on 41
endpoints and flat hold -1.1 ps at FF on one, flat clock insertion 666.1
ps and skew 121.9 ps at SS, flat utilization 45.2%, and the top's Liberty
arcs against flat timing. Paths through an SRAM rest on the typical-only
SRAM model, so every timing and power figure that includes one is an
estimate.

ca32abe is release 1.1 with bank_pair's port budgets derived again, its
registers behind rd_* and coll_head_done in SLVT, its global-route repair
to 25 ps of setup, the shift mode's minimum input delays, the top's
resistance-aware global route, and the fixes listed in release 1.1's
section Not run or not checked (port buffers taking their tie cell along,
the shared route, fill and tree procedures). The same content, less the two
global-route options that its first commit left out, had been run before
(runs/budgets_run.rst); every figure of both levels' sign-off that the two
runs share came out the same.

Run
===

.. list-table::
   :header-rows: 1

   * - step
     - bank_pair
     - eu_regfile
   * - synthesis to the tree stage
     - 18:10 to 18:17
     - to 18:26 (on bank_pair's early views)
   * - global route with repair
     - to 18:24, no overflow; setup +21.2 ps, hold +9.0 ps
     - to 18:43, 35 overflowing cells; setup +5.0 ps, hold +10.1 ps
   * - detailed route
     - to 20:06 (1 h 42 min on 12 threads, with the trials on the same
       cores; 9,169, 1,788, 1,224, 64, 16, 15, 15, 0 markers over eight
       rounds)
     - to 19:31 (48 min on 3 threads; 12,304, 2,137, 1,783, 62, 10, 10,
       0 markers over seven rounds)
   * - final stage, views
     - to 20:08
     - ECO stage to 20:35 on bank_pair's routed views, final stage, GDS
       and views to 20:37
   * - signoff
     - SIGNOFF PASS, 20:08 to 20:16
     - SIGNOFF OPEN (goals), to 21:01
   * - own checks
     - 21:01 to 21:31
     -

The top's ECO stage read, on extracted wires::

    before setup_wns_ps -74.6 hold_wns_ps 6.1 slew_violations 446
    after repair, touched nets estimated setup_wns_ps 3.1 hold_wns_ps 10.1 slew_violations 0
    ECO: 134 cells resized
    ECO: 512 nets touched
    ECO detailed route DRC markers: 0
    ECO unrouted nets: 0

Its route of the touched nets took five rounds (6,556, 396, 172, 5, 0
markers).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (5989190)
     - release 1.2 (ca32abe)
   * - bank_pair setup at SS
     - -4.2 ps, 1 endpoint; coll_head_done output -7.6 ps
     - +17.5 ps (req_row[8] into the read-forward word); outputs +23.9 ps
   * - bank_pair hold at FF
     - +3.7 ps
     - +6.3 ps
   * - bank_pair clock
     - slew 44.9 ps at TT
     - slew 54.3 ps at TT (limit 60), latency 296.4 ps, skew 41.6 ps,
       port skew 23.9 ps at SS
   * - bank_pair static drop
     - 0.42% (VDD), 0.37% (VSS)
     - 0.36% (VDD), 0.34% (VSS), at sram_clkbuf_0 (limit 0.7%)
   * - bank_pair cells, power at TT
     - 17,286 logic cells (buffers and ties aside)
     - 17,286; 21,547 placed, 24.44 mW on the workload (19.73 mW of it the
       SRAMs' model)
   * - top setup at SS
     - +2.1 ps
     - +14.0 ps
   * - top hold at FF
     - +7.1 ps
     - +7.2 ps
   * - top slew at SS
     - 379 ps on one pin (hresp's port buffer)
     - no pin over 320 ps (worst 295.8 ps, place18829/Y)
   * - top clock slew at TT
     - 44.1 ps
     - 28.2 ps
   * - top static drop
     - 1.04% (VDD)
     - 1.04% (VDD), 0.97% (VSS) at the 40 feed points of each rail
       (limit 1.8%)
   * - top cells, power at TT
     - 11,422 logic cells
     - 11,422; 20,383 placed, 207.9 mW on the workload (195.6 mW of it the
       SRAMs' model)
   * - die
     - 494.2 x 180.9 um
     - 494.2 x 180.9 um = 89,402 um2 (goal at most 84,000, open)

runs/signoff.csv holds the figures of both levels from this run (make
signoff writes it with --record; it came out as committed before the run,
from runs/budgets_run.rst).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-final-bank_pair
     - CHECK FLOORPLAN PASS
   * - check-final-eu_regfile
     - CHECK FLOORPLAN FAIL: 1 (flat utilization 45.2% against 52%
       planned); every scan chain and every other item passes
   * - vt-final-bank_pair
     - VT REPORT PASS: RVT 12,598, LVT 8,574, SLVT 375 (1.7%), no banned
       instance
   * - vt-final-eu_regfile
     - VT REPORT PASS: RVT 9,371, LVT 10,705, SLVT 307 (1.5%), no banned
       instance
   * - power-sources
     - the 80 feed points match the top's M8 and M9 straps and reach the
       whole die
   * - xcheck
     - XCHECK PASS at 371.616 ns
   * - scan-sim
     - SCAN PASS, 21 chains, 1,746 shift cycles, 28,175 scan flops
   * - flat-final, SS
     - setup -31.4 ps, TNS -0.423 ns, 41 endpoints (MISS); hold +26.5 ps;
       clk insertion 666.1 ps (MISS), skew 121.9 ps (MISS)
   * - flat-final, FF
     - setup +243.3 ps; hold -1.1 ps on one endpoint (MISS); clk
       insertion 426.9 ps, skew 88.1 ps
   * - handoff-eu_regfile, handoff-bank_pair
     - HANDOFF CHECK PASS at both levels (26 and 25 items)
   * - handoff-arcs
     - HANDOFF ARCS FAIL: 4,774 arcs, 2,912 optimistic by more than 10 ps,
       largest 215.1 ps (hrdata[2] earliest clock to output at FF)
   * - idle-power
     - SS 14.1% (idle 10.324 mW, workload 73.399 mW, limit 15%); TT 11.2%
       (9.940 and 88.799 mW), reported only; SRAMs left out

The cell list of this run (scripts/cell_list.py, build/celllist/)::

    cells read        606
    approved          387 logic, 30 physical
    banned            162 fractional_drive
    banned            117 three_input_group

Flat timing
===========

Every failing setup endpoint runs from a top request register into a
partition (build/flat_final/endpoint_classes_slow.rst):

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
     - 28
     - -29.6
     - -0.266
     - 15
     - 16%
   * - top u_pickers.req_sram
     - pair read_forward_word
     - 10
     - -31.4
     - -0.133
     - 14
     - 21%
   * - top u_pickers.req_sram
     - pair wb_urgent
     - 2
     - -14.8
     - -0.019
     - 13
     - 20%
   * - top u_pickers.req_valid
     - pair wb_room
     - 1
     - -5.0
     - -0.005
     - 14
     - 20%

Release 1.1 had 178 endpoints at -67.4 ps here; the port budgets and the
partition's margin took the class to 41 at -31.4. The flat hold miss is
wb_lane_en[1] into u_pair0's wb_in_valid at FF, from the port's input
delay of 0 at the mean clock arrival (325.4 ps) against a capture clock of
398.9 ps. The top's own sign-off passes both, since bank_pair's Liberty
model leaves the derates inside the partition out of its setup and hold
times. The models carry them since da28181; a trial of the top on those
models, with this run's partition, left 3 flat setup endpoints at -28.1
ps, all inside the top, and flat hold +7.5 ps at FF (runs/model_checks.rst).

Not run or not checked
======================

* The LVS shorts of the second pass were not traced; LVS passes in this
  run at both levels.
* The top's ECO estimate (+3.1 ps) and its sign-off (+14.0 ps) were not
  compared path by path.
* The stage times are those of a shared machine (see above); runtime
  against the three-hour aim was not measured alone.
