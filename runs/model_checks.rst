=========================================
Derated checks in the Liberty models
=========================================

The change (da28181) and a trial of the top on it, beside release 1.2's run
of ca32abe.

Cause
=====

Flat timing of release 1.1 missed setup by 67.4 ps on partition inputs
(157 endpoints, the pickers' req_row into the read-forward word) and by
40.3 ps on the return bus, while the top's own sign-off passed the same
paths through bank_pair's Liberty model with +2.1 ps. The hand-off
comparison (runs/handoff_views.rst) had found that the models leave the
5% derates inside the block out of their setup and hold times.

OpenSTA's write_timing_model takes no derate into the model. The top's SDC
derates the model's delay arcs like those of any cell (clock to output
comes out near flat timing), but no derate touches a check arc. A model's
setup time is the data path inside the block less its clock path, both
nominal, where flat timing derates the first late and the second early:
the difference is about 5% of the two together, 30 to 50 ps on a
partition input at SS.

Change
======

The views stage, after writing each corner's model, times every input of
the level twice in the same session, with the SDC's derates and after
unset_timing_derate, and reads each port's setup and hold slack for rising
and falling data. The slack lost to the derates is added to the matching
constraint tables of the model (flow/scripts/model_checks.py). Inputs that
the SDC leaves free (scan_en, test_mode) are timed from an input delay of 0
on the first clock for this, since their model has check arcs. The script
fails on a check pin without a figure, a figure without a check pin, a
check type other than setup and hold and a table it cannot read; make test
runs it on a two-pin model and on five broken inputs, each of which fails
for its own reason.

Figures added to bank_pair's routed model in the trial below (ps; worst
bit of each group, rising or falling data, whichever is larger)::

    group          setup SS   hold SS   setup FF   hold FF
    req_row        49.2-54.5  24.9-26.9 28.5-30.8  15.6-16.6
    req_sram       51.2-51.3  25.5-27.3 29.4-30.3  21.2-21.5
    ret_data       32.9-39.2  30.5-35.7 19.8-23.4  17.8-21.1
    ret_tag        29.7-34.8  24.7-28.9 17.7-20.4  15.1-17.3
    wb_data        30.0-31.8  29.7-31.6 17.4-18.4  17.3-18.2
    wb_valid       36.7       27.5      21.0       17.1
    rst_n          38.6       30.9      23.0       21.0
    scan_en        72.1       13.6      53.2       8.3
    all 810 pins   19.5-72.1  10.1-37.1 12.1-53.2  6.3-22.1
                   (mean 34.0, 30.4, 20.3, 18.2)

req_row and req_sram get the most, about 50 ps at SS: their paths inside
the partition are the longest of the inputs, and 50 ps is most of the
flat class's 67.4 ps miss.

Trial of the top
================

The top was run from synthesis to its ECO stage with the new models, in a
build folder of its own that took release 1.2's bank_pair databases (the
same partition, routed), with 4 threads for the placement stages and the
route. Only the views differ from the release run, whose top stages read
the models without the derated checks.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2 (ca32abe)
     - trial (da28181 models)
   * - hold buffers at the tree stage
     - 956
     - 2,045 (486 of them on partitions' wb_data pins)
   * - global route: overflowing cells
     - 35
     - 58, over the stage's limit of 50; the trial went on with the
       limit raised to 80 in its own checkout
   * - global route: setup, hold
     - +5.0 ps, +10.1 ps
     - -8.2 ps on one endpoint (u_pair0 rd_tag[0] to u_pair7 ret_tag[0],
       190 ps of wire into u_pair7 at 566 ps slew), +10.1 ps
   * - detailed route
     - 0 markers
     - 0 markers
   * - ECO stage, before (extracted)
     - setup -74.6 ps, hold +6.1 ps, 446 slew violations
     - setup -75.3 ps, hold -1.6 ps, 75 slew violations
   * - ECO stage, after (estimate on the touched nets)
     - setup +3.1 ps, hold +10.1 ps, 0 slew violations; 134 cells
       resized, 512 nets touched
     - setup +4.1 ps, hold +10.0 ps, 0 slew violations; 156 cells
       resized, 656 nets touched

The hold buffers doubled: the models' hold times at FF grew by 17 to 18 ps
on wb_data, whose top ports have a minimum input delay of 0, and the top
now repairs those paths to its 10 ps margin against the derated figure.
Flat timing of release 1.1 had found a hold miss of 3.2 ps on wb_lane_en at
FF, which the models did not show. The extra buffers are what pushed
global route over its overflow limit.

make flat-final on the trial's routed databases (the top after its ECO,
bank_pair as routed in release 1.2)::

    FLAT TIMING corner slow setup_wns_ps -28.1 setup_tns_ns -0.044 hold_wns_ps 26.5 hold_tns_ns 0.000 clocks propagated
    FLAT CLOCK clk corner slow sinks 28008 insertion_ps 641.5 skew_ps 111.4 limits 595 100
    3 failing endpoints in 2 classes, WNS -28.1 ps, TNS -0.044 ns
    FLAT TIMING corner fast setup_wns_ps 254.0 setup_tns_ns 0.000 hold_wns_ps 7.5 hold_tns_ns 0.000 clocks propagated
    FLAT CLOCK clk corner fast sinks 28008 insertion_ps 406.1 skew_ps 78.6 limits 595 100

.. list-table:: Flat timing against release 1.1 (make flat-final)
   :header-rows: 1

   * - figure
     - release 1.1 (5989190)
     - trial
   * - setup at SS
     - -67.4 ps, TNS -5.513 ns, 178 endpoints
     - -28.1 ps, TNS -0.044 ns, 3 endpoints
   * - failing classes at SS
     - req_row into the read-forward word (157), rd_mask into another
       pair's first_tag_q (6), req_sram (8), six more
     - pickers' lane_addr_q into the matrix clock gate's enable (1, -28.1
       ps), pickers' pending into req_row (2, -15.5 ps)
   * - hold at FF
     - -3.2 ps (wb_lane_en[2] into u_pair1)
     - +7.5 ps
   * - hold at SS
     - +29.7 ps
     - +26.5 ps
   * - clock insertion, skew at SS
     - 682.5 ps, 106.3 ps
     - 641.5 ps, 111.4 ps

No path across a partition's edge fails any more. The three endpoints left
start and end at top registers, so flat timing and the top's own timing
see the same cells and wires; they lie on the pickers' path into the
matrix clock gate and the request registers, the top's worst paths in
its own sign-off of release 1.2 as well (+14.0 ps there). The top's own
sign-off of the trial, slack item alone (signoff run --only slack), reads
the same class::

    figures: period_ns=1.176 setup_slack_ns=-0.028746 hold_slack_ns=0.010259

so with the derated checks the top's own timing and flat timing agree
within 0.6 ps on the worst path, where in release 1.2 they were 45.4 ps
apart (+14.0 against -31.4 ps). The trial's top misses its own sign-off
by 28.7 ps on a path that the release's top met by 14.0. No partition lies
on that path, so the models do not enter its timing; the two tops were
placed and repaired differently from the tree stage on, and the ECO stage
estimated +4.1 ps for the trial against +3.1 for the release. The gap
between the ECO stage's estimate and sign-off on the top is known from
earlier runs and was not traced further here.

The top's own views
===================

The trial's top views were then written with the derated checks (make
handoff-eu_regfile) and compared with flat timing (make handoff-arcs) on
the trial's routed databases. The first attempt stopped in the views
stage: 29 of the top's inputs (haddr[1:0], hburst, hprot, hsize, htrans[0],
hwdata[31:16] and the like) are timed in the session but have no check arc
in the model, and model_checks.py failed on their rows. It now lists them
in a note and leaves them out (dcfe102); a row that names no pin of the
model still fails. Figures added to the top's models: setup 9.0 to 88.7 ps
at SS (mean 44.2), hold 5.5 to 37.5 ps at FF (mean 28.1), on 794 pins.

::

    HANDOFF CHECK eu_regfile PASS: 26 passed, 0 failed
    HANDOFF ARCS FAIL: 4774 arcs, 1613 optimistic by more than 10 ps, 1364 pessimistic by more, 0 on one side only, largest difference 231.6 ps (hrdata[2] clock to output, earliest at fast)

Release 1.2's views, without the derated checks, had 2,912 arcs optimistic
by more than 10 ps (a different layout of the top, so the counts compare
two designs). What is left: the earliest clock-to-output at FF on hrdata
(up to 231.6 ps, the short path through the read enable that the model
loses), scan_out (110.8 ps) and the core outputs (up to 63.9 ps), which
the change does not touch; and inputs still optimistic by up to 42.4 ps of
setup at SS (issue and writeback inputs) and 49.1 ps of hold at FF
(scan_in). Why those inputs still differ after the derated checks was not
traced.

Not run or not checked
======================

* The trial's global route passed with its overflow limit raised to 80 in
  its own checkout; main has that limit since 24008d4. No make signoff has
  run with it.
* Of the top's own sign-off of the trial only the slack item was run.
* A second round of the ECO stage on the trial's ECO database stopped at
  once: the stage's tree balance looks for the trunk delay buffers that its
  first round takes out (eco.tcl: no trunk_delay buffer ahead of the
  register pair buffers to measure). The worst path after the first round
  runs through a wire repair buffer (BUFx4f, fanout 15, 123 ps of slew)
  into an INVx1 that takes 142 ps; the stage's estimate had not seen it.
* How much of the hold-buffer growth flat timing needs was not traced
  endpoint by endpoint.
