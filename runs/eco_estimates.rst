=====================================
Wire estimates in the ECO stage
=====================================

Cause
=====

The ECO stage (flow/scripts/eco.tcl) reads the routed level's extracted
SPEF and repairs slew, setup and hold on it. On the model-checks trial's top
it estimated +4.1 ps of setup after its repair and sign-off read -28.7 ps,
the worst path running through a wire buffer (BUFx4f, fanout 15) that the
stage itself had added (runs/model_checks.rst). In release 1.2 the same
estimate read +3.1 ps against +14.0 ps in sign-off. The stage never made a
wire estimate: a net that the repair creates, or whose pins it changes,
loses its extracted network, and the timer then times it with pin
capacitance alone.

Probe
=====

A session of OpenROAD on a small routed block (the platform's gcd example,
built to its final stage by the platform's own flow on this machine, fast
corner, its own SPEF and SDC) read the SPEF, reported the net with the most
loads (net36, 44 loads), put a BUFx2 in front of two of its loads
(insert_buffer) and reported the new net and the old one again. The same
session was run twice, once as the stage did it and once with
estimate_parasitics -placement ahead of read_spef:

.. list-table:: Wire capacitance in fF (report_net; min-max)
   :header-rows: 1

   * - net
     - SPEF only (the stage as it was)
     - estimate, then SPEF (the stage since this change)
   * - net36 before the buffer
     - 5.8217
     - 5.8217
   * - tnet128, the buffer's new net (2 loads)
     - 0.0000
     - 0.9762
   * - net36 after the buffer (42 loads)
     - 5.3678-5.2398 (what is left of the extracted network)
     - 6.3261 (estimated)
   * - worst setup path, untouched
     - slack 80.03 ps
     - slack 80.03 ps

Nets that keep their pins read the extracted figures either way; a net that
the repair makes reads no wire at all without the estimate. Every buffer
that the stage adds for slew or fanout is then timed as if it sat on its
loads, and the stage's figures after repair are optimistic by what those
wires cost.

Change
======

eco.tcl calls estimate_parasitics -placement before it reads the SPEF of
each corner, with the level's calibrated wire RC (flow/scripts/rc.tcl). The
nets that the repair touches are estimated again as it changes them; the
others keep their extracted networks.

In the run
==========

The first make signoff with the change stopped in the top's ECO stage:
repair_design ended on EST-0104 (inconsistent parasitics state). The
stage's register balance (eco_balance.tcl) takes delay buffers out by
database edits, and with the estimate already made those edits left the
estimator's state behind. bab8ad2 makes the estimate, and reads the
extraction over it again, after the balance; the stage then ran through
(runs/outline_run.rst)::

    before setup_wns_ps -75.4 hold_wns_ps -6.6 slew_violations 289
    after repair, touched nets estimated setup_wns_ps 5.1 hold_wns_ps 10.0 slew_violations 0

Sign-off then read -17.2 ps on 5 endpoints of the return bus from u_pair0
to u_pair7. Timed again on the same routed top, the worst path read -47.0
ps on the flow's extraction and -17.2 ps on sign-off's: the top's
extraction used the fitted estimate's 22.8 ohm on every via, which
set_layer_rc -via writes into the database's cut layers, where sign-off
uses the kit's figures (runs/outline_run.rst). So the stage started about
30 ps pessimistic on long paths, and its figure after repair still ended
22 ps above sign-off's on a path whose nets it had changed.

A second round was tried by hand on the first round's routed database,
with the extraction as it then was: it read -47.0 ps before repair and
-72.3 ps after (36 cells resized, 122 nets touched), that is, its
estimates of the nets it changed on the strip were worse than their
extracted wires. It was stopped before its route, once the extraction
itself was found to differ from sign-off's. fc0ae51 extracts with the
kit's via resistances everywhere and runs a second round by default at
the top; its figures are in runs/outline_run.rst.

Not run or not checked
======================

* The probe ran on the platform's example block, not on this design.
* The estimates of the nets the stage changes were not compared with
  their extracted wires net by net; on the second round's trial they
  were pessimistic on the strip, and on the first round the stage's
  result stood 22 ps above sign-off's on the worst path.
