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

Not run or not checked
======================

* The probe ran on the platform's example block, not on this design; the
  change's effect on the top's estimate against sign-off is measured in the
  section below once a routed top is at hand.
