=======================================================
Top Liberty against flat timing: the operand outputs
=======================================================

make handoff-arcs at fc0ae51 (runs/outline_run.rst) found the top's
Liberty model optimistic on 1,645 of 4,774 port arcs by more than 10 ps,
the worst on the earliest clock-to-output at FF: scan_out[1] by 54.0 ps and
every operand output by about 44 ps. This record traces one of them,
opnd_data0[6], on the databases of that run, and measures the two fixes.

Trace
=====

Each figure is the arrival at the port in OpenSTA at FF with the port
loaded by 5 fF, from the clock port with no source latency. The model
session reads the routed top's netlist and its extracted SPEF with each
partition as bank_pair's Liberty model, as the top's views session does;
the flat session reads both routed netlists and their SPEF, as make
flat-final does.

.. list-table::
   :header-rows: 1

   * - session
     - derates
     - latest
     - earliest
   * - model, partition's model alone
     - 5% (as the SDC)
     - 429.7
     - 383.3
   * - model, partition's model alone
     - none
     - 409.3
     - 403.5
   * - model, partition's early-path model for the early paths
     - none
     -
     - 393.2
   * - flat
     - 5% (as the SDC)
     - 421.9
     - 365.7
   * - flat
     - none
     - 401.8
     - 385.0

The top's Liberty arc of opnd_data0[6] reads 410.5 ps at 1.44 fF and its
early-path companion 405.3 ps: they follow the session without derates,
which confirms that write_timing_model leaves the SDC's derates out. Two
causes add up to the 44.4 ps:

1. The comparison derated the flat run by 5% and took the model's arcs as
   they stand, on the belief that the model carried the derates. A timer
   that reads the model derates its delay arcs as those of any cell, so
   the check now gives the model the cells' derates as well (its check
   arcs carry the in-block derates already, model_checks.py). At 400 ps
   this was about 20 ps of the difference.
2. The top's views session read only bank_pair's model, whose output arcs
   are the latest paths', so the top's earliest clock-to-output took the
   partition's latest: 10.3 ps on opnd_data0[6]. The top's views session
   now reads the partition's early-path model (<level>_<corner>_min.lib)
   for the early paths (flow/scripts/write_views.tcl).

What remains at opnd_data0[6] is 8.2 ps without derates (393.2 against
385.0 ps). The model session reaches u_pair0/clk at 184.7 ps, where the
flat run's trunk output is at 180.4 ps: the trunk's last buffer drives
22.4 fF there against 16.1 fF in the flat run. The partition's earliest arc
takes 191.5 ps from the pin, where the flat run takes 187.5 ps from the
trunk's last buffer to the partition's output buffer. Neither part was
traced further.

After the fixes
===============

The top's views were written again at the fix's commit from the routed
top of the run at fc0ae51 (8_final.odb, one session a corner, slow and
fast), and make handoff-arcs compared them with that run's flat netlists
and parasitics:

::

    HANDOFF ARCS FAIL: 4774 arcs, 1538 optimistic by more than 10 ps, 3119 pessimistic by more,
      0 on one side only, largest difference -179.2 ps (scan_out[0] clock to output, earliest at fast)

.. list-table::
   :header-rows: 1

   * - arcs over 10 ps optimistic
     - count
     - worst
   * - operand outputs, earliest clock-to-output at FF
     - 1,536 of 1,536
     - 14.4 ps (opnd_data1[9])
   * - scan_in, setup at SS
     - 1 of 21
     - 13.1 ps
   * - scan_out, earliest clock-to-output at FF
     - 1 of 21
     - 10.2 ps

Every other arc is within 10 ps or pessimistic. The latest clock-to-output
at SS is now pessimistic (operand outputs by about 30 ps), and so are the
setup and hold times of the inputs (19 to 48 ps). scan_out's earliest
arcs at FF are up to 179 ps pessimistic, which was not traced. The check
still fails.

The top's model from the flat netlist
=====================================

make signoff at 273047f (runs/setup_recovery.rst) still found 1,540 arcs
optimistic by more than 10 ps, every one an earliest clock-to-output at FF,
the worst 13.3 ps (opnd_data1[329]). Both parts of the 8.2 ps traced above
come from reading each partition as its model: a lumped clock pin
capacitance where flat timing has the partition's clock wire, and the
partition's earliest arc in place of its path. Since bcfbd36 the top's
routed views write the top's model from the flat netlist instead: the top's
netlist and parasitics with each partition's routed netlist and parasitics,
one sta session a corner (flow/scripts/model_flat.tcl), followed by the
same check derates and early-path companion as before
(flow/scripts/model_tails.tcl).

Trial on the databases of make signoff at 273047f: the top's views were
written again from its 8_final.odb with the scripts of bcfbd36, one session
a corner, and make handoff-arcs compared them with that run's flat
netlists and parasitics:

::

    HANDOFF ARCS PASS: 4774 arcs, 0 optimistic by more than 10 ps, 3119 pessimistic by more,
      0 on one side only, largest difference -165.1 ps (scan_out[20] clock to output, earliest at fast)

.. list-table::
   :header-rows: 1

   * - arc, corner
     - models of the partitions (273047f)
     - flat netlist (trial)
   * - earliest clock-to-output, FF, operand outputs
     - 11.3 to 13.3 ps optimistic
     - 6.2 to 6.3 ps optimistic
   * - earliest clock-to-output, FF, hrdata
     - 5.9 to 6.3 ps optimistic
     - 5.9 to 6.3 ps optimistic
   * - latest clock-to-output, SS, operand outputs
     - 20.3 to 26.2 ps pessimistic
     - 12.6 to 14.8 ps pessimistic
   * - setup, SS, inputs on clk (762)
     - 8.3 to 60.5 ps pessimistic
     - 0.0 to 21.8 ps pessimistic (0.0 on scan_en and test_mode)
   * - hold, FF, inputs on clk (762)
     - 3.1 to 28.7 ps pessimistic
     - up to 13.2 ps pessimistic, scan_en 1.8 ps optimistic

The figures are differences of the port slacks in the lists that make
handoff-arcs writes, per group, read from both runs' lists. The remaining
6.2 to 6.3 ps is the same on every core output and on hrdata, so it does
not depend on the path; it was not traced. The check compares setup at SS
and hold at FF only; the earliest clock-to-output at SS, which it does not
compare, is 11.3 to 13.3 ps optimistic on the operand outputs in both
runs. scan_out's earliest arcs at FF run from 165 ps pessimistic
(scan_out[20]) to 6.8 ps optimistic (scan_out[5]). The views check
(handoff_check.py) passed on these views, 36 items. make signoff at da86a45
gave the same ranges within 0.1 ps, but for scan_en's hold time at FF,
2.1 ps optimistic there (runs/clean_signoff.rst).
