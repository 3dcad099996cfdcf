==========================================
Top with the new grid, fitted wires and ECO
==========================================

After the f1e4905 run (runs/return_bus_run.rst), main gained the top's new
supply grid and centred feed points (runs/ir_top.rst) and fitted wire
values for the top's estimates (runs/rc_calibration.rst). To see them in a
routed top before the next full run, the top alone was built again from
synthesis at ce78df6, with the ECO stage on (``PNR_ECO_eu_regfile=1``),
on a copy of the f1e4905 run's bank_pair databases and views. make was
told with ``-o`` to take those partition files as they were, so bank_pair
was not rebuilt. The RTL is that of f1e4905. The run took 22:11 to 23:26:
placement to global route 30 min, detailed route 18 min, the ECO stage
18 min (of it 15 min of route), views and sign-off 17 min. The routed top
is drawn in runs/eu_regfile_top_eco_trial.png.

The ECO stage
=============

The stage reads the routed top, extracts it, rebalances the top's register
trunk against the routed partition views, repairs slew, setup and hold on
the extracted wires, and routes every net again on its guides. Its own
report, on extracted wires before and on estimates for the touched nets
after the repair::

    before setup_wns_ps -90.2 hold_wns_ps -10.5 slew_violations 209
    after repair, touched nets estimated setup_wns_ps -58.9 hold_wns_ps 5.1 slew_violations 2

It resized 163 cells, added 49 buffers for slew and 141 for hold, touched
724 nets, and its route ended with 0 markers after seven rounds (10,892
after the first). The
register balance read the partition pins at 386 to 412 ps on routed
wires, against 286 to 290 ps on placement wires at the tree stage, and
moved the registers by one delay buffer. The route is of every net, not
only the touched ones, so the stage costs about as much as the top's own
route (15 against 18 min); routing only the touched nets is still open.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - f1e4905 run
     - this trial
   * - top global route, worst setup (estimates)
     - -200.6 ps, TNS -1.10 ns
     - -9.8 ps, TNS -0.01 ns
   * - top sign-off setup at SS
     - -154.8 ps, 101 endpoints
     - -96.0 ps, 38 endpoints (u_pickers.req_row into u_pair7)
   * - top hold at FF
     - +1.9 ps
     - +1.8 ps
   * - slew over 320 ps at SS
     - 194 pins, worst 631 ps
     - 2 pins, worst 368 ps
   * - top static drop
     - 8.15% VDD, 6.25% VSS
     - 1.03% VDD, 1.01% VSS (met), partitions at 24.4 mW each
   * - flat setup at SS
     - -220.6 ps, TNS -23.05 ns, 490 endpoints
     - -140.7 ps, TNS -10.53 ns, 227 endpoints
   * - flat hold
     - +24.3 ps at SS, +9.8 ps at FF
     - +23.9 ps at SS, +6.3 ps at FF
   * - flat clock at SS
     - skew 95.6 ps, insertion 655.5 ps
     - skew 122.2 ps (MISS), insertion 672.5 ps
   * - top placed cells
     - 20,975
     - 21,019
   * - sign-off drc, lvs
     - pass
     - pass

The return bus's data class is gone from the flat table. What is left is
the pickers' req_row into the banks' read-forward logic (182 endpoints,
-140.7 ps), the read stage's mask into the candidates' tags (12, -68.5 ps)
and core_rst_n into the partitions' clock gate enables (12, -36.2 ps).

The flat skew now misses. The partition flops arrive at 597 to 672 ps
(late) and the top's registers at 550 to 673 ps, where the f1e4905 run had
560 to 656 ps: the top's own registers spread by 122 ps. This trial
changed the wire values at the tree stage and added the ECO stage at
once, so which of the two widened the spread is not known. At the tree
stage, on the fitted wires, the sixteen register taps read 503 to 522 ps
and the partition pins 349 to 355 ps (286 to 290 ps on the platform's
values); routed, the registers spread over 122 ps. The tree stage balances
each tap on estimates, while the ECO stage moves only the register trunk's
root, so a tap that routes slow stays slow. Balancing each tap again on
the extracted wires is the next step for the skew.

To check this, the trial's final database was read with its SPEF at SS
(OpenROAD, outside make), and each of the top's 2,250 register clock pins
was traced up to the tap side it hangs from. The sides' mean arrivals
spread over 83 ps, against 19 ps on the tree stage's estimates, while each
side's own registers stay within about 25 ps of each other::

    tap side               registers   min     mean    max (ps)
    rtap_1_475_r (east)       221      550.3   582.6   585.2
    rtap_1_447_r               96      600.2   602.4   610.3
    rtap_1_325_r               43      603.3   604.8   611.3
    rtap_1_18_g               635      631.3   635.7   644.1
    rtap_1_107_g               99      653.6   658.5   661.7
    rtap_1_79_g               288      647.6   665.9   672.5

So the spread is between taps, not inside them, and a delay per tap side
set on the extracted wires would take it out.

Tap balance in the ECO stage
============================

The ECO stage now does that before its root balance (40019f1): every tap
side more than 12 ps before the latest gets whole BUFx2 delays ahead of its
tap buffer, counted from the tree stage's own tap delays as extracted
(22.0 ps each). On the same routed top it read the sides at 596.2 to
681.7 ps, added 53 buffers, and the root balance then took two delay
buffers out::

    tap sides 596.2 to 681.7 ps, 22.0 ps a delay buffer, 53 added
    partition flops at 617.5 ps (pins 386.3 to 412.4, lag 218.2), registers at 674.8 ps: 2 delay buffers taken out, 0 added, about -5.4 ps left

.. list-table::
   :header-rows: 1

   * - figure
     - ECO, root balance only
     - ECO with the tap balance
   * - top final stage, setup at SS
     - -96.0 ps, TNS -0.69 ns
     - -76.7 ps, TNS -0.55 ns
   * - flat setup at SS
     - -140.7 ps, TNS -10.53 ns, 227 endpoints
     - -103.5 ps, TNS -8.08 ns, 238 endpoints
   * - flat hold
     - +23.9 ps at SS, +6.3 ps at FF
     - +10.5 ps at SS, -2.0 ps at FF (TNS -0.004 ns; u_pair6's
       perr_sram into u_core_ctrl.perr_sram_q)
   * - flat clock at SS
     - skew 122.2 ps, insertion 672.5 ps
     - skew 82.6 ps (met), insertion 663.8 ps
   * - the top's registers, late arrival at SS
     - 550 to 673 ps
     - 602 to 652 ps

The ECO's route ended with 0 markers. Sign-off was not run on this second
ECO, and the flat hold miss at FF is on one partition-to-top path that the
top's own hold repair, on the partition's views, saw as met.

Not run or not checked
======================

* bank_pair was not rebuilt, so its M5 strap change (runs/bank_pair_route.rst)
  is not in this trial.
* The first sign-off of this trial had no bank_pair report in its build,
  so it counted the partitions at their Liberty power, about 0 W, and read
  a static drop of 0.77%. The figure in the table is from a second run of
  the power and ir checks with bank_pair's report of the f1e4905 run in
  place.
* Its sign-off also failed its record row, since the trial's checkout held
  the clean run's records. The trial was not recorded.
* idle power, scan shift and the X check were not run on this trial.
