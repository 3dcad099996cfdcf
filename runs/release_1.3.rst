=======================================
The run for release 1.3 (not a release)
=======================================

The run was meant to be release 1.3: ``make signoff`` from a clean checkout
of 75b33bd with an empty build folder, started at 04:59. bank_pair was
signed off. The top's first ECO round did not route: its route of the
touched nets had 14,276 markers left after eight rounds, and the run was
stopped at 08:19. It was resumed in the same build folder at 0c9b0e1,
which routed every signal net again in the ECO round, and stopped again at
09:22 with 22,335 markers after three rounds. 0c9b0e1 is reverted
(3560356). No release was made, and release 1.2 stays the latest.

Run
===

.. list-table::
   :header-rows: 1

   * - step
     - bank_pair
     - eu_regfile
   * - synthesis to the tree stage
     - 04:59 to 05:05
     - to 05:12 (on bank_pair's early views); placement repaired 1,033
       slew violations with 2,081 buffers, most on strip nets into the
       partitions' inputs, whose models carry the cells' 320 ps
       max_transition since a8b1ab7; 1,489 hold buffers at the tree stage
   * - global route with repair
     - to 05:09, no overflow; setup +10.8 ps, hold +10.1 ps
     - to 05:26, 40 overflowing cells; setup -57.1 ps (u_pair7 rd_tag[5]
       into u_pair0 ret_tag[89]), TNS -584.7 ps, hold +10.2 ps
   * - detailed route
     - to 06:30 (1 h 19 min on 12 threads; 9,914, 2,098, 1,466, 160, 57,
       16, 4, 4, 0 markers over nine rounds)
     - to 06:14 (48 min on 3 threads; 16,957, 3,447, 3,033, 110, 8, 2, 2,
       0 markers over eight rounds)
   * - final stage, views, hand-off views
     - to 06:32; hand-off check PASS, 35 items
     - first ECO round from 06:38 (below); stopped
   * - signoff
     - SIGNOFF PASS (below)
     - not run

First ECO round
===============

On extracted wires, as the stage reported it::

    before setup_wns_ps -76.5 hold_wns_ps -8.8 slew_violations 307
    after repair, touched nets estimated setup_wns_ps -50.3 hold_wns_ps 10.0 slew_violations 0
    ECO: 59 cells resized
    ECO: 822 nets touched

The repair reported 215 buffers for slew, 4 for setup and 74 for hold;
against the routed database, with the register balance's edits, the top
had 367 new cells (130 of them BUFx16f), 16 fewer and 393 resized. Setup stopped at -50.3 ps on
u_pair7/wb_valid, which read +0.7 ps before the repair.

The route of the touched nets beside the kept wires read 20,334 markers
after its first round and 20,334, 16,875, 15,507, 14,856, 14,562, 14,377,
14,276 over the first eight; each round took 5 to 14 minutes on 8 threads.
The run was stopped at 08:19.

Resumed at 0c9b0e1, the round took every signal net's wires out (23,813
nets) and routed them all again on the guides: 35,062, 22,357 and 22,335
markers after three rounds. It was stopped at 09:22, and the change was
reverted: routing every net does not cure the placement it is given.

Where the markers are
=====================

The first round was run again by hand on the same routed database with
the stage's script, stopped after its first detailed-route round, and its
marker report and database read. It gave the same 20,334 markers. 19,322
of them (95%) lie between x = 80 and 160 um and y = 130 and 160 um: the
strip's lowest rows and the channel mouth over the boundary between u_pair1
(63.5 to 117.5 um) and u_pair2, the cut where the plan counts the most
strip wires (1,371). All 40 overflowing cells of the global route lie in
the same window (x = 80 to 120 um, y = 130 to 170 um). The ECO put 119 of
its 367 new cells and 108 of its 393 resized cells there. The markers are
shorts and end-of-line spacing on M2 to M4 between signal nets, 50 to 110
on each of the most affected nets.

So the strip over u_pair1 and u_pair2 is full: the route stage routed it
to 0 markers, and about a third of the ECO's cells, added there, leave the
router no room. What the next run needs there was not tried: fewer strip
wires or more tracks at that cut (the strip is at the outline goal's
limit), or an ECO that keeps its cells out of that window.

Sign-off
========

bank_pair's sign-off ran at the resumption (08:19, 0c9b0e1, on the
databases of the clean part of the run; 0c9b0e1 changed nothing that
bank_pair's stages read) and gave the same verdict as at 06:32::

    SIGNOFF PASS bank_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank_pair
   * - setup at SS
     - +9.1 ps
   * - hold at FF
     - +4.2 ps
   * - clock
     - slew 41.2 ps at TT, latency 306.9 ps, skew 47.8 ps, port skew 28.9
       ps at SS
   * - static drop
     - 0.32%
   * - cells, power at TT
     - 17,286 logic cells, 21,453 placed, 24.45 mW on the workload (19.73
       mW of it the SRAMs' model, an estimate)

The top's sign-off and the own checks did not run.

Not run or not checked
======================

* No figure of the top comes from this run beyond its global route, its
  route and the first ECO round's repair.
* The hand-off arc fix of 75b33bd (runs/handoff_arcs.rst) was measured on
  the databases of the run at fc0ae51, not on this run's.
* Why the ECO's repair made u_pair7/wb_valid worse (+0.7 to -50.3 ps on
  its estimates) was not traced.
