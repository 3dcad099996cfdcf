===========================
First pass to GDS
===========================

Both levels went from placement through the clock tree, global and detailed
routing to GDS, and were signed off once. The flow changed on the way in
four places, each called for by a report of the run before it. Figures are
at the slow corner in func mode unless stated. Placement and tree figures
use estimated wires, and every SRAM figure rests on its typical-only model,
so those are estimates.

Scan enable and shift hold
==========================

The flow read the functional SDC, which holds scan_en and test_mode at 0 by
case analysis. Repair then saw a constant on scan_en and left it
unbuffered (3,191 loads on one net in bank_pair), and the paths into the
scan inputs went untimed, so shift had no hold repair. The flow now reads
the functional SDC with both case analysis lines removed (build/LEVEL/flow.sdc,
made by flow/pnr.mk), and sign-off's modes set them again.

The tree stage then found 2,895 scan inputs in bank_pair with hold misses at
the fast corner, the worst at -48.7 ps, and inserted 3,424 hold buffers
(+5.1% cell area). After the tree bank_pair holds 26,919 cells, and cells
with SRAMs fill 80.1% of its core (74.1% of the rows beside the SRAMs).

Routing capacity by layer
=========================

The first detailed route of bank_pair stopped after its first round with
18,856 markers, most on M2 and M3, while global route had left M2 at 63%
and M3 at 77% against 13 to 50% above. Global route now offers 35% less of
M2, 30% less of M3 and 15% less of M4 to M6, and leaves up to 50
overflowing cells to the detailed router.

.. list-table::
   :header-rows: 1

   * - bank_pair global route
     - M2
     - M3
     - M4
     - M5
     - M6
     - overflow
   * - flat 25% adjustment, before the hold buffers
     - 62.9%
     - 77.1%
     - 42.9%
     - 49.8%
     - 13.1%
     - 0
   * - 35/30/15%, with the hold buffers
     - 68.5%
     - 81.5%
     - 59.1%
     - 62.7%
     - 22.4%
     - 32 (16 cells)

Detailed routing of bank_pair still does not converge at this density. With
up to 64 rounds it left 26,518 markers after the first round (22 minutes on
8 threads), then 10,786, 9,593 and about 8,200, some 30 minutes a round, and
was stopped. The sign-off database comes from a run limited to two rounds.

Top clock trunk
===============

The tree builder, given the partitions' clock pins as sinks with their
models' insertion delay, spread the pins over 190 ps (249 to 437 ps) and put
the top's flops at 457 to 707 ps. The pins now get a trunk of their own, a
binary tree of BUFx16f stages 2 um above the partition row, and the top's
register tree gets whole BUFx16f stages at its root until its mean arrival
meets the partitions' mean flop arrival (flow/scripts/cts_trunk.tcl and
cts_balance.tcl).

.. list-table::
   :header-rows: 1

   * - top tree, estimated wires
     - tree builder alone
     - trunk and delayed register tree
   * - partition clock pins (ps)
     - 249 to 437
     - 339.5 to 340.8
   * - top flops, mean (ps)
     - not recorded
     - 474.3, then 587.8 after 9 stages (target 584.8)
   * - top flops, cts report (ps)
     - 457.0 to 706.6
     - 546.7 to 606.5
   * - hold buffers
     - not recorded
     - 2,106

The stage's own sessions and the report's session estimate the trunk
differently (339.5 ps against 222.2 ps at the pins): the report leaves the
routing layers unset, so its clock wires take the M5 value throughout. The
flat check on the extracted layout below settles which one holds.

Repair on global-route wires at the top
=======================================

At global route the top missed setup by 480.6 ps, on parity report paths
that cross the die (u_core_ctrl.perr_valid_q to perr_first_q) with 245 ps and
268 ps of wire on single stages. The top now repairs slew, setup and hold
again on global-route parasitics and routes the moved cells incrementally
(flow/scripts/global_route_repair.tcl). Setup then stood at -140.3 ps, TNS
-2.57 ns, on rst_n into u_intake.issue_ready. bank_pair was routed before
this step existed and has not had it yet.
