=================
Integration notes
=================

eu_regfile sits beside the ALU of one execution unit, and the GPU top level
places 32 copies. This note lists what the integrator needs beyond the port
behaviour, which is in the interface document. It is a first version: the
block is placed at both levels but not yet routed, so the views listed below
are not released yet.

Hand-off views
==============

``make views`` builds them from the final databases. The top level carries
its eight bank_pair instances inside, so the integrator sees one block.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - build/eu_regfile/6_final.gds
   * - abstract
     - build/eu_regfile/views/eu_regfile.lef
   * - timing, slow and fast
     - build/eu_regfile/views/eu_regfile_slow.lib,
       build/eu_regfile/views/eu_regfile_fast.lib
   * - netlist
     - build/eu_regfile/views/eu_regfile.v (with bank_pair.v)
   * - parasitics
     - build/eu_regfile/views/eu_regfile.spef
   * - constraints
     - constraints/eu_regfile_func.sdc, constraints/eu_regfile_shift.sdc
   * - cell list and Vt report
     - build/celllist/, build/<level>/reports/vt_report.txt

Each timing view is written in an OpenROAD session that has only its own
corner loaded, from an SDC without set_driving_cell. A session with both
corners loaded gives the fast view the slow clock-to-output and hides hold
misses at the next level up.

Clocks and resets
=================

clk (850 MHz) enters at the north edge centre, hclk (400 MHz) at the east
edge. The two are asynchronous; the block synchronizes every crossing itself
and needs no relation between them. rst_n and hresetn are synchronous to
their own clock and must come from the SoC's reset controller already
synchronized. They are timed as inputs with the port budgets below.

Port budgets
============

The budgets count from the mean clock arrival at the block's registers, with
a BUFx2_ASAP7_75t_R driving every input and 5 fF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget
   * - issue_*, wb_* inputs, opnd_ready, rst_n
     - in
     - 470 ps
   * - opnd_valid, opnd_data*, issue_ready, wb_ready
     - out
     - 530 ps
   * - parity_error
     - out
     - 600 ps
   * - h* (AHB-Lite)
     - both
     - 1.3 ns of the 2.5 ns hclk period
   * - scan_in, scan_out, scan_en, test_mode
     - both
     - 40% of the 10 ns shift period

opnd_ready is used without a register inside the block, in the release logic
and the output clock gates. The ALU must drive it from a register or with a
short path inside its own budget.

Pins
====

Operand data and writeback data and lane enables are on the south edge in
lane order, directly under the partition that holds those lanes. The issue
interface is on the west edge, AHB-Lite and parity_error on the east edge,
clk and the scan pins on the north edge.

Power
=====

Standard cells and SRAMs share one supply pair. The top's grid is on M8 and
M9 and expects one bump per rail every 50 um in both directions, as the SoC's
bump array provides. The array is centred on the die, ten by four, with the
south-west bump site at (22.1, 15.45) um, and each bump's pad must cover a
crossing of its rail's M8 and M9 straps (2.0 um wide, 6.0 um apart for each
rail). The static drop budget is 2.5% of the supply, 1.8% in the top and 0.7%
inside a partition, with 2.5 mW per SRAM.

Software
========

After power-on, software must run a clear sweep (write 1 to CMD.SWEEP and
wait for STATUS.SWEEP_DONE) before the first instruction. The SRAMs are not
reset, and a register that is only partly written before the sweep may hold
bad parity. A core reset keeps the SRAM contents and needs no new sweep.
