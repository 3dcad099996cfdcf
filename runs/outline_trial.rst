==============================================
bank_pair at 54.00 x 132.84 um (outline trial)
==============================================

The outline goal (die at most 84,000 um2) needs the partition at about
54.00 x 132.84 um: with the strip, channels and margins unchanged the die
is then 476.9 x 176.0 um, 83,958 um2 at 2.71 to 1 (runs/bank_pair_route.rst,
section Smaller outline). That earlier trial routed one round only. This
one is the flow of ca32abe, release 1.2's commit, with the partition's
outline changed to 54.00 x 132.84 um and its placement density from 0.75
to 0.80 (the cells fill 74.4% of the rows there), in a checkout and build
folder of its own, beside release 1.2's run and the trial of
runs/model_checks.rst. Its detailed route ran on 4 threads.

Global route
============

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 56.16 x 137.70 um
     - trial, 54.00 x 132.84 um
   * - overflow
     - 0
     - 0
   * - usage M2 / M3 / M4 / M5 / M6
     - 53.7 / 65.9 / 28.1 / 37.9 / 5.5%
     - 55.5 / 69.0 / 30.5 / 41.3 / 7.5%
   * - setup, hold after the stage's repair
     - +21.2 ps, +9.0 ps
     - +10.8 ps, +10.1 ps (the repair to 25 ps stopped short,
       RSZ-0062)

Detailed route
==============

The detailed route ran from 19:46 to 23:03 (3 h 17 min on 4 threads, on
cores shared with release 1.2's run and the top trial until 21:31) and
ended with 0 markers and 0 unrouted nets after nine rounds:

.. list-table::
   :header-rows: 1

   * - round
     - release 1.2, 56.16 x 137.70 um (12 threads)
     - trial, 54.00 x 132.84 um (4 threads)
   * - markers after each round
     - 9,169, 1,788, 1,224, 64, 16, 15, 15, 0
     - 9,914, 2,098, 1,466, 160, 57, 16, 4, 4, 0
   * - first round
     - not recorded alone
     - 27 min (1 h 39 min of CPU)

The partition routes clean at the size the outline goal needs, with about
8 to 20% more markers than the release's outline in the first three rounds
and one round more. Its runtime here says little: 4 threads on a shared
machine against the release's 12.

The final stage and the slack item of sign-off alone (signoff run --only
slack) on the routed trial::

    PASS  slack        36 of 36 items passed, 42 s
    figures: period_ns=1.176 setup_slack_ns=0.009127 hold_slack_ns=0.004184

Setup +9.1 ps at SS and hold +4.2 ps at FF meet at this size, 8.4 and 2.1
ps below the release's partition; paths through an SRAM are estimates
(typical-only model).

Not run or not checked
======================

* No sign-off of the trial's partition but the slack item, and no
  top built on it: the die at this partition size (476.9 x 176.0 um) is
  derived, not built, so the goal's figure is not measured.
* The top's strip and channels were not re-derived for the smaller
  partition; they stay as in release 1.2.
* The global-route repair's 25 ps margin was not reached (+10.8 ps), so
  the partition's setup after routing may be thinner than the release's
  +17.5 ps.
