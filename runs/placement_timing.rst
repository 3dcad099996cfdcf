=========================================
Placed timing of both levels at 850 MHz
=========================================

Both levels were synthesized at full size and placed with our own stages,
with the clock at 1.176 ns from the first run. Timing is read at the slow
corner in func mode, with scan flops, clock gates, 5% derates, 35 ps setup
uncertainty, placement parasitics and ideal clocks. The SRAM has a
typical-only model, so every figure that passes through it is an estimate.
The goal for this stage was a WNS no worse than 5% of the period (-59 ps).

bank_pair
=========

The first placement of the current netlist (DR-9 run 6) missed by 221 ps on
the return bus into the slot capture::

    640.0  640.0 ^ input external delay
    ...    ret_mask[24] -> hit -> find-first -> tag select -> compare -> fan-out to 32 word bits
   1333.0          data arrival time
   -221.0          slack (VIOLATED)

Three changes followed, each read from the paths:

* The capture enables and the candidate selects now take each bank's tag
  decoded once (``ret_slot``) instead of the find-first candidate's tag and a
  compare, and the head report ANDs the captures with a decoded head pointer
  (commits 0f3db25, 814509b). Synthesis with ideal clocks went from -57.6 ps
  to -8.7 ps.
* Detailed placement runs setup repair on placement parasitics (the stage
  had design repair only).
* Repair may take SLVT cells (synthesis gets LVT and RVT only, since ABC
  took 25.2% SLVT when it had them).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - SLVT
     - worst path
   * - DR-9 run 6, no setup repair
     - -221.0
     - -303.7
     - 0%
     - ret_mask into a slot word
   * - decoded tags, setup repair, LVT and RVT
     - -108.3
     - -149.8
     - 0%
     - ret_tag into a slot word
   * - the same with SLVT in repair
     - -55.1
     - -48.3
     - 19.0%
     - output_word to rd_data; ret_valid into a slot word at -53.3

The remaining misses are the two ends of the return bus, and they sit on
budgets derived before any layout (the partition gives the bank output 150 ps
to its pin and the flight 490 ps).

eu_regfile
==========

The first top placement (against an earlier partition abstract) missed by
338 ps from issue_valid into the 32-bit issue counter, with the port buffer
pulled far from its pin, and global route overflowed by 1,020 at the strip's
worst cut. The counters now count registered transfers, and port buffers are
moved back beside their pins before repair. Routability-driven placement
inflated the strip's cells almost four times and diverged (GPL-0305), so the
top places timing-driven only:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - global route overflow
     - flat utilization
   * - first top placement
     - -338
     - n/a
     - 1,020
     - 48.5%
   * - registered counters, buffers at pins, no inflation
     - +18.8
     - 0
     - 0 (M2 42%, M4 40%, M6 39%)
     - 51.5%

The top's figure takes the partitions from their placed timing models, which
look optimistic: the model gives 20 ps from clk to rd_data where the
partition's own report gives 205 ps. A flat estimate of the paths that cross
the levels, from the partition's arrival and required times at its pins and
the top's wire and buffer delays between them, is:

.. list-table::
   :header-rows: 1

   * - path
     - sender
     - top
     - receiver
     - slack of 1,141 ps
   * - rd_valid to ret_valid, u_pair7 to u_pair0
     - 179
     - 416
     - 554
     - -8
   * - rd_data to ret_data, u_pair7 to u_pair0
     - 205
     - 408
     - 494
     - +34
   * - coll_head_done to coll_all_done
     - 153
     - 577
     - 374
     - +37

So the block is within about 10 ps of the period flat, and within 5% at
each level. This is an estimate: a flat run on both netlists with extracted
parasitics comes with the routed design.

Not checked
===========

* Hold, the fast corner and shift mode were not timed at placement.
* The clock tree is not built, so skew and insertion delay are not known.
* The partition budgets were not re-derived from these measurements yet;
  with the measured flight (about 410 ps rather than 490) the partition's
  return-bus ends would meet their budgets.
