===================================
make signoff with the return-bus RTL
===================================

The clean run at b39e249 (runs/clean_run.rst) missed on two classes that
the RTL could fix at their cause: the return bus into the collector slots
(bank_pair -172.6 ps) and rst_n into the readies (top -189.5 ps). f1e4905
moves the return bus's valid, tag and mask a cycle ahead of the data, with
the candidates registered in that cycle, and puts rst_n into the three
readies through one kept AND gate (doc/plan.rst, Return bus and collector
slots, and Resets). ``make signoff`` ran on that commit's content with an
empty build folder on a freshly set up machine, from 19:20 to 22:03
(2 h 43 min), with other work sharing the cores. The own checks flat-final
and idle-power used the scripts of 0c26f51 and 5cacb05, which add the
failing-endpoint table and the SS power figure and change no flow stage.

Figures are at SS in func mode unless stated. Paths through an SRAM rest on
the typical-only SRAM model and are estimates.

Run
===

.. list-table::
   :header-rows: 1

   * - step
     - bank_pair
     - eu_regfile
   * - synthesis to the tree stage
     - 19:20 to 19:26
     - to 19:32 (on bank_pair's early views)
   * - global route with repair
     - to 19:31, no overflow (M3 at 65%, M6 at 5%)
     - to 20:03, 307 overflowing edges in M4 and M6 over the strip
   * - detailed route
     - to 20:53 (1 h 23 min; 9,157, 1,665, 1,387, 89, 7, 0 markers over
       six rounds)
     - to 20:25 (22 min, 0 markers)
   * - final stage, views
     - to 21:05
     - to 21:05, on bank_pair's routed views
   * - signoff
     - SIGNOFF OPEN (slack)
     - SIGNOFF OPEN (ir, slack, electrical, levels, goals), to 21:37
   * - own checks
     - 21:37 to 22:03
     -

bank_pair's detailed route took 1 h 23 min against 3 h 20 min, with 9,157
markers after the first round against 12,377. Its partition was not
changed, so the gain comes from the netlist (no per-slot tag decode of all
sixteen banks, 19,434 cells at synthesis against 20,495).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - clean run (b39e249)
     - this run (f1e4905)
   * - bank_pair sign-off setup
     - -172.6 ps, 1,608 endpoints
     - -36.4 ps, 26 endpoints (TNS -0.43 ns); coll_head_done output
       -9.5 ps
   * - bank_pair hold at FF, static drop
     - +5.2 ps, 0.36%
     - +9.8 ps, 0.26%
   * - top sign-off setup
     - -189.5 ps (rst_n into issue_ready)
     - -154.8 ps on 101 endpoints (u_pair0 rd_data into u_pair7
       ret_data)
   * - top hold at FF
     - -1.4 ps
     - +1.9 ps
   * - top slew over 320 ps at SS
     - 131 pins, worst 396 ps
     - 194 pins, worst 631 ps (place13361/A)
   * - top static drop
     - 8.37% VDD, 6.42% VSS
     - 8.15% VDD, 6.25% VSS (grid and feed points of the clean run)
   * - flat setup at SS
     - -275.6 ps, TNS -570.9 ns
     - -220.6 ps, TNS -23.05 ns, 490 endpoints
   * - flat hold
     - +11.4 ps at SS, -14.9 ps at FF
     - +24.3 ps at SS, +9.8 ps at FF (met)
   * - flat clock at SS
     - skew 215.7 ps, insertion 894.0 ps
     - skew 95.6 ps (met), insertion 655.5 ps (limit 595)
   * - flat clock at FF
     - skew 141.3 ps, insertion 540.9 ps
     - skew 74.1 ps, insertion 429.6 ps
   * - placed standard cells
     - 8 x 24,460 + 24,948 = 220,628
     - 8 x 21,363 + 20,975 = 191,879
   * - flat utilization, routed
     - 48.8%
     - 45.1% (check: 49 to 55%)
   * - scan shift, Vt, banned cells, LVS, DRC
     - pass
     - pass (21 chains, 1,746 shift cycles; 28,130 scan flops)

The flat clock now meets its skew limit from make, with the register
balance of cts_balance.tcl (runs/clock_trunk.rst, trial 5), and flat hold
is met at both corners. Fewer cells follow from the smaller slot logic and
from fewer hold buffers in the top (1,716 at the tree stage and 692 at
global route, against 5,680 in all), which leaves the die emptier: the
routed flat utilization falls to 45.1% on the same 494.2 x 180.9 um die.

The make run ended with errors in three own checks. check-final-eu_regfile
failed on flat utilization (0.451), flat-final on the flat insertion delay,
and xcheck and idle-power on an unknown module: the Icarus and Verilator
benches outside sign-off had no model of the AND2x2_ASAP7_75t_R inside
eu_reset_gate. ce78df6 adds one; xcheck then passes (and still fails
without reset), and idle-power was run again on this run's databases.
It now judges the limit at SS, the specified corner, and reports TT beside
it:

.. list-table::
   :header-rows: 1

   * - corner
     - idle (mW)
     - workload (mW)
     - ratio
   * - SS, judged (limit 15%)
     - 9.997
     - 72.373
     - 13.8%
   * - TT, reported
     - 9.792
     - 88.000
     - 11.1%

Both are standard cells only, with the SRAMs left out, on RTL activity.

Failing endpoints by class
==========================

make flat-final now writes every failing setup endpoint with its worst
path's levels and wire delay, and scripts/endpoint_classes.py groups them.
The largest classes of this run, at SS:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - endpoints
     - WNS (ps)
     - TNS (ns)
     - levels
     - wire share
   * - top u_pickers.req_row
     - bank read_forward_word
     - 222
     - -220.6
     - -15.41
     - 13
     - 34%
   * - bank output_word (rd_data)
     - slot word of another partition
     - 146
     - -91.3
     - -5.06
     - 12
     - 34%
   * - top core_rst_n
     - partition clock gate enables
     - 58
     - -82.9
     - -1.32
     - 12
     - 27%
   * - top u_pickers.pending
     - top u_pickers.req_mask
     - 21
     - -34.8
     - -0.32
     - 13
     - 19%
   * - bank rd_mask (read stage)
     - another partition's first_tag_q
     - 12
     - -29.0
     - -0.24
     - 15
     - 30%

Levels count every cell on the path, repeaters included. The worst path
starts at a top register whose late clock arrives at 636.6 ps and ends at a
partition flop whose early clock arrives at 500.3 ps, and a placement
buffer (BUFx6f) drives 58.8 fF of strip wire with 424 ps to a hold buffer
at u_pair6's req_row pin::

    636.6 ^ u_pickers.req_row[105]$_SDFF_PN0_/CLK
    791.8 ^ place11097/Y (BUFx6f_ASAP7_75t_L)
   1215.5 ^ u_pair6/hold3975/Y (BUFx2_ASAP7_75t_R)
   1821.9 ^ u_pair6/g_bank[1].u_bank.read_forward_word[11]$_DFF_P_/D
   -220.6   slack (VIOLATED)

The return-bus fields' cycle in bank_pair's own sign-off has the same kind
of clock loss: ret_mask into last_tag_q has ten levels after the 640 ps
budget, and the candidates' gated flops are clocked 47 ps ahead of the
reference register (283.6 against 330.4 ps)::

    970.4 ^ input external delay
   1440.4 v g_lane[1].u_slots.last_tag_q[1]$_DFF_P_/D
   1424.6 ^ g_lane[1].u_slots.last_tag_q[1]$_DFF_P_/CLK (after uncertainty)
    -36.4   slack (VIOLATED)

What follows from this run:

* The top's registers and the partition flops are balanced in their late
  arrivals (top 560 to 656 ps, partitions 567 to 652 ps at SS, from
  make flat-final's clock table), but the top's register trunk and the
  partitions' trunk leave the clock port separately. With no common clock
  path, no reconvergence pessimism is removed, and the 5% late and early
  derates on about 600 ps of clock open most of the 136 ps between launch
  and capture on the worst path. Sharing the trunk as far as it can go,
  and a shorter one, are the clock work that follows; insertion must also
  come down by 61 ps.
* The top's long strip nets are buffered at placement on estimates that
  read the strip wires light; the calibrated wire values (runs/rc_calibration.rst)
  and the repair after routing are the fixes.
* The partitions' input hold buffers sit on setup-critical pins, since the
  partition budgets give a minimum input delay of 0.
* A tree of two-way priority selects for the candidate tags (seven levels
  in place of ten) was tried on bank_pair alone; it read -32.5 ps at global
  route against -14.1 ps for f1e4905, with the capture clock 77 ps ahead
  of the reference. Its detailed route was stopped after the first round
  (10,576 markers) to free the cores. It is not on main, since the clock,
  not the logic, decides this path at global route.

Not run or not checked
======================

* The top's new supply grid and feed points (runs/ir_top.rst) and the
  calibrated wire values came after this run and were not in it.
* The ECO stage is off, so no repair ran on the routed databases.
* The second pass's two LVS shorts were not traced. LVS passes at both
  levels in this run.
