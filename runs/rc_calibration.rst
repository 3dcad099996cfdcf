======================================
Wire RC calibration of the estimates
======================================

Every stage used to estimate wires with the platform's per-layer values, and
the tree stage put clock wires on M5. At the clean run the placed top read
about +17 ps flat while the routed, extracted design read -275.6 ps at SS, so
a fix judged before routing told us little. The flow now sources its own
``flow/scripts/rc.tcl``, fitted for each level against the extraction that
sign-off reads, and at global route the top's estimate now lands within
18.4 ps of sign-off on average over its 200 worst setup endpoints.

The figures below come from the ``make signoff`` build of main at f1e4905
and are at SS in func mode unless stated. The SRAM arcs come from the
typical-only SRAM model, so every slack of a path through an SRAM is an
estimate.

Databases
=========

.. list-table::
   :header-rows: 1

   * - level
     - estimate side
     - sign-off side
   * - bank_pair
     - 7_1_grt.odb of the build
     - 8_final.odb and 8_final.spef of the build (detailed route ended with
       0 markers)
   * - eu_regfile
     - 7_1_grt.odb of the build
     - 7_2_route.odb of the build (0 markers), put through the final stage
       of f1e4905 in our own build folder, which writes the SPEF with
       ``extract_parasitics`` and the platform's rules file

The top's final stage in the build waits for the routed partition, so we
extracted its routed database ourselves. Both sides of the top read the
partition's early views (views_early), since the routed views did not exist
yet. The route stage adds only fill and the final stage changes nothing (the
ECO stage is off), so the global-route and final databases hold the same
nets: all 22,052 nets of bank_pair and 24,275 of the top were matched by
name, none missing. Differences below therefore come from the wires alone.
The extraction rules have one corner, and its SPEF is read at both SS and FF.

Fit
===

``scripts/rc_calibrate.sh LEVEL GRT_RUN FINAL_RUN OUT`` runs every step
below with ``scripts/rc_measure.tcl`` (OpenROAD, two threads) and
``scripts/rc_calibrate.py``. Each step is a least-squares fit with a reason,
not a sweep.

1. Lengths. Seven global-route estimates, each with a single layer at 1 ohm
   and 1 fF per um and the rest at zero, give every net's global-route length
   on that layer. One more with every via at 1 ohm gives the via count, and a
   placement estimate at 1 ohm and 1 fF per um gives the Steiner length.
2. Totals. Per-layer C and R per um and the via R are fitted, none below
   zero, to the extracted totals of the nets on the 200 worst setup paths at
   sign-off (610 nets in bank_pair, 1,566 in the top). The top's fitted R
   agrees with the rules file (M2 30.3 ohm/um fitted, 29.7 in the rules, 46.2
   in the platform's values).
3. Wire delay. With the totals matched, the top's wire delays from driver to
   load on those nets still came out short (59,999 ps against 69,363 ps over
   3,543 loads), and the top's worst 200 read 15.3 ps optimistic on average. Resistance is therefore
   scaled by the least-squares ratio of sign-off's wire delays to the
   estimate's: 1.090 for the top and 1.035 for bank_pair.
4. Placement. Signal and clock wires take the layer mix that global route
   gives them, times global-route over Steiner length (1.393 in the top,
   1.144 in bank_pair), and their R is scaled to the placement estimate's
   own wire delays (0.842 and 0.875).

M1 carries no global-route wire, and bank_pair has no M7, so those layers
hold the length-weighted mean of the others. Both levels were fitted; ``flow/scripts/rc.tcl`` takes the top's fit and
the platform's values for bank_pair, and says how it was generated::

    python3 scripts/rc_calibrate.py fit --tcl flow/scripts/rc.tcl --platform bank_pair \
      --level eu_regfile UNITS SPEF CLOCK_NETS PATH_NETS --wires eu_regfile GRT PLACE SIGNOFF

.. list-table:: Fitted values in rc.tcl (C in fF/um, R in ohm/um)
   :header-rows: 1

   * - layer
     - platform C
     - bank_pair C
     - top C
     - platform R
     - bank_pair R
     - top R
   * - M2
     - 0.185
     - 0.153
     - 0.190
     - 46.2
     - 50.2
     - 33.0
   * - M3
     - 0.154
     - 0.171
     - 0.168
     - 36.3
     - 41.6
     - 34.0
   * - M4
     - 0.189
     - 0.193
     - 0.205
     - 20.3
     - 23.6
     - 22.1
   * - M5
     - 0.172
     - 0.196
     - 0.176
     - 19.3
     - 19.6
     - 19.6
   * - M6
     - 0.176
     - 0.217
     - 0.229
     - 11.9
     - 12.4
     - 12.0
   * - M7
     - 0.147
     - 
     - 0.160
     - 12.5
     - 
     - 9.8
   * - via
     - 
     - 
     - 
     - 8.2 to 17.2
     - 11.4
     - 22.8
   * - placement signal
     - 0.173
     - 0.199
     - 0.269
     - 32.3
     - 48.4
     - 35.8
   * - placement clock (M5 in the tree stage)
     - 0.145
     - 0.191
     - 0.263
     - 51.4
     - 43.2
     - 61.4

Global route against sign-off
=============================

For each level and model the worst 200 endpoints are taken by the estimate's
slack, as the flow would see them, and compared with the same endpoints at
sign-off. Differences are estimate minus sign-off, so a positive one is
optimistic. The worst 200 taken by sign-off's slack are in the last rows.

.. list-table:: Setup at SS, worst 200 endpoints
   :header-rows: 1

   * - level, model
     - worst estimate / sign-off (ps)
     - mean
     - mean magnitude
     - 50/90/99% magnitude
     - max
     - within 20 ps
   * - bank_pair, platform
     - -15.0 / -36.4
     - +0.7
     - 4.5
     - 3.9 / 8.4 / 19.4
     - 21.8
     - 198
   * - bank_pair, fitted
     - -15.8 / -36.4
     - -4.5
     - 8.4
     - 7.4 / 19.0 / 24.5
     - 25.4
     - 185
   * - eu_regfile, platform
     - -200.6 / -165.0
     - -4.6
     - 26.4
     - 23.3 / 56.9 / 96.0
     - 120.7
     - 86
   * - eu_regfile, fitted
     - -185.9 / -165.0
     - -5.0
     - 18.4
     - 16.2 / 35.0 / 66.9
     - 77.6
     - 121
   * - bank_pair, platform, by sign-off
     - 
     - +3.5
     - 5.5
     - 4.0 / 11.0 / 28.4
     - 32.6
     - 192
   * - bank_pair, fitted, by sign-off
     - 
     - -0.1
     - 6.0
     - 4.4 / 13.3 / 20.3
     - 21.2
     - 194
   * - eu_regfile, platform, by sign-off
     - 
     - +24.2
     - 30.1
     - 26.5 / 58.7 / 86.9
     - 95.7
     - 70
   * - eu_regfile, fitted, by sign-off
     - 
     - +6.2
     - 16.2
     - 13.8 / 33.2 / 50.7
     - 74.1
     - 136

Hold at FF was within 20 ps on all 200 endpoints for both models at both
levels (top fitted: mean -3.9 ps, largest 16.1 ps).

The ten largest differences among the top's worst 200, platform values
(estimate, sign-off, difference in ps)::

    u_pair6/req_row[2]                           -24.4     96.3  -120.7
    u_pair0/ret_mask[28]                          33.1    146.0  -112.9
    u_pair7/ret_mask[1]                            6.1    101.9   -95.8
    u_pair1/coll_all_done                         -5.9     81.1   -87.0
    u_pair0/coll_all_done                        -16.7     69.5   -86.2
    u_pair0/ret_data[407]                         19.4    101.3   -81.9
    u_pair0/ret_data[438]                         16.7     97.1   -80.4
    u_pickers.req_valid[10]$_SDFF_PN0_/D          34.8    -39.3   +74.0
    u_core_ctrl.perr_first_q[12]$_SDFF_PN0_/D     32.7    -38.2   +70.8
    u_pair6/req_sram[1]                           26.8     95.0   -68.2

and fitted::

    u_pair0/coll_all_done                         -8.1     69.5   -77.6
    u_pair1/coll_all_done                          6.8     81.1   -74.3
    u_pair6/req_row[2]                            29.5     96.3   -66.8
    u_pair7/req_row[9]                            26.7     79.8   -53.1
    u_core_ctrl.perr_first_q[12]$_SDFF_PN0_/D     12.5    -38.2   +50.7
    u_pair7/wb_reg[0]                             26.3     72.7   -46.4
    u_pair7/ret_data[58]                           9.0     53.7   -44.7
    u_pair0/ret_data[494]                        -14.1     30.1   -44.2
    u_pair6/ret_data[58]                          27.7     70.9   -43.2
    u_pair0/ret_data[413]                         17.0     59.1   -42.1

bank_pair, platform::

    g_lane[1].u_slots.last_tag_q[2]$_DFF_P_/D                       -13.8  -35.5  +21.8
    g_lane[1].u_slots.last_tag_q[1]$_DFF_P_/D                       -15.0  -36.4  +21.4
    g_lane[1].u_slots.last_tag_q[4]$_DFF_P_/D                       -11.1  -30.5  +19.4
    g_lane[1].u_slots.last_tag_q[3]$_DFF_P_/D                       -10.7  -23.8  +13.0
    g_lane[0].u_slots.g_collector[6].g_source[0].word[24]$_DFF_P_/D  33.6   45.9  -12.3
    g_bank[0].u_bank.wb_room$_SDFF_PN1_/D                            15.8   28.1  -12.3
    g_lane[0].u_slots.g_collector[7].g_source[1].word[24]$_DFF_P_/D  31.6   43.1  -11.5
    g_lane[1].u_slots.first_tag_q[1]$_DFF_P_/D                      -10.2  -21.6  +11.3
    g_lane[0].u_slots.g_collector[6].g_source[1].word[24]$_DFF_P_/D  32.2   43.4  -11.2
    g_lane[0].u_slots.g_collector[7].g_source[0].word[24]$_DFF_P_/D  34.0   45.1  -11.1

and fitted, where all ten are bit 24 of lane 0's slot words::

    g_lane[0].u_slots.g_collector[6].g_source[0].word[24]$_DFF_P_/D  20.5   45.9  -25.4
    g_lane[0].u_slots.g_collector[2].g_source[2].word[24]$_DFF_P_/D  25.7   50.8  -25.1
    g_lane[0].u_slots.g_collector[7].g_source[1].word[24]$_DFF_P_/D  18.6   43.1  -24.5
    g_lane[0].u_slots.g_collector[6].g_source[2].word[24]$_DFF_P_/D  18.2   42.6  -24.4
    g_lane[0].u_slots.g_collector[6].g_source[1].word[24]$_DFF_P_/D  19.2   43.4  -24.2
    g_lane[0].u_slots.g_collector[7].g_source[0].word[24]$_DFF_P_/D  21.2   45.1  -24.0
    g_lane[0].u_slots.g_collector[3].g_source[2].word[24]$_DFF_P_/D  23.4   46.9  -23.6
    g_lane[0].u_slots.g_collector[5].g_source[2].word[24]$_DFF_P_/D  18.2   41.0  -22.9
    g_lane[0].u_slots.g_collector[5].g_source[1].word[24]$_DFF_P_/D  20.0   42.0  -22.0
    g_lane[0].u_slots.g_collector[7].g_source[2].word[24]$_DFF_P_/D  21.2   42.6  -21.4

Net by net
==========

Estimate over extracted totals on the same nets, at global route:

.. list-table::
   :header-rows: 1

   * - level, model
     - signal C
     - signal R
     - clock C
     - clock R
     - per-net C, 10/50/90%
   * - bank_pair, platform
     - 1.048
     - 1.170
     - 1.087
     - 1.198
     - 0.85 / 0.98 / 1.20
   * - bank_pair, fitted
     - 1.064
     - 1.102
     - 1.111
     - 1.151
     - 0.86 / 1.00 / 1.22
   * - eu_regfile, platform
     - 0.941
     - 1.176
     - 1.053
     - 1.265
     - 0.81 / 0.92 / 1.13
   * - eu_regfile, fitted
     - 1.030
     - 1.135
     - 1.121
     - 1.367
     - 0.88 / 0.99 / 1.20

The spread from net to net is what is left. Global route puts the wire on
the same layers and lengths as the detailed router (the net into
u_pair6/req_row[2] has 218.6 um of M2 and 72.1 um of M3 at global route,
217.6 and 71.9 um routed), but its extracted C is 0.105 fF/um where the
top's long nets average 0.19, because it runs without neighbours. Nets in
the crowded strip logic read 15 to 25% above the fitted C. A per-layer
value cannot follow that, and it sets the remaining 40 to 78 ps at the top.

Placement
=========

Placement estimates of the same global-route databases, worst 200 setup
endpoints at SS by the estimate's slack (by sign-off's in brackets):

.. list-table::
   :header-rows: 1

   * - level, model
     - mean
     - mean magnitude
     - max
   * - bank_pair, platform
     - +2.9 (+9.1)
     - 6.3 (10.7)
     - 38.2 (45.6)
   * - bank_pair, fitted
     - -19.1 (-9.0)
     - 22.4 (14.0)
     - 66.8 (66.8)
   * - eu_regfile, platform
     - +79.3 (+171.5)
     - 83.2 (171.6)
     - 286.8 (312.6)
   * - eu_regfile, fitted
     - -61.9 (+16.2)
     - 67.5 (38.5)
     - 181.9 (122.2)

Placement does not see the detours that global route takes around the
partitions, and one length ratio for every net cannot place them, so the
placed top stays far from sign-off path by path. It is much closer on the
paths that fail at sign-off, and it now errs on the pessimistic side where
the estimate picks the worst paths. With the fitted values and the tree
stage's clock on M5 (the M5 values now come from rc.tcl), the top read
-48.2 (+33.3) ps mean at SS and +0.6 (+18.3) ps at FF, against -61.9
(+16.2) and -16.0 (+8.4) ps with the fitted clock value, so neither is
better at both corners and the tree stage keeps its M5 line.

What was not run
================

* No stage of the flow was run with rc.tcl except the placed report
  (report.tcl on the build's 5_dpl.odb, in our build folder): the top's
  placed worst slack reads -229.6 ps instead of +53.8 ps, and bank_pair's
  -12.4 ps instead of -7.7 ps. What this does to repair, the clock tree, global route
  and sign-off is not known until the next full run, which should be judged
  against these figures.
* The fit is judged on the endpoints whose nets it was fitted on. No other
  run was available to check it on.
* bank_pair gains nothing at global route (8.4 ps mean magnitude against
  4.5 ps), and its placement estimate turns pessimistic by 9 to 19 ps on
  average, so rc.tcl keeps the platform's values for bank_pair
  (``rc_calibrate.py fit --platform bank_pair``). Its fitted values are
  kept in this record only.
* The top's comparison reads the partition's early views on both sides. Its
  wires do not depend on them.
* Hold was only compared, not fitted.
* The route, ECO and final stages source rc.tcl without estimating, so a new
  rc.tcl reruns detailed route.
* scripts/flat_timing.tcl still sources the platform's values for its own
  placement estimate.
* rc.tcl holds for the present outlines and layer use. A change to either
  needs a new fit with ``scripts/rc_calibrate.sh``.
