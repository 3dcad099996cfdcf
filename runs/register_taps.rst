=============================
Register taps at the top
=============================

The third pass's tree stage spread the top's own registers over 276 ps at
SS, and the flat skew target is 100 ps (runs/third_pass.rst). This record
traces the spread to the tree's shape and gives the top a tree of register
taps instead. Every figure here is from trial runs of the tree stage
(cts.tcl, then cts_balance.tcl) on the third pass's placed top
(5_dpl.odb of the run at 4ed3754) with its early partition views, read at
SS with placement wires in OpenSTA; no run with taps has been routed. The
SRAM figures inside the partition views rest on the typical-only SRAM
model, so the partition pins' and flops' figures are estimates.

Where the spread came from
==========================

The core clock's 2,035 registers of the top (the 199 hclk registers left
out), after the third pass's tree stage with its root delay:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - arrival (ps)
   * - without a clock gate
     - 582
     - 501.0 to 681.3
   * - u_pickers.u_request_gate
     - 361
     - 632 to 777
   * - u_intake.u_issue_gate
     - 203
     - 579 to 679
   * - u_pickers.u_matrix_gate
     - 409
     - 582 to 595
   * - u_addr_table, three gates
     - 480
     - 596 to 602

Each arrival follows the number of the long-wire repair's buffers on its
path (3 buffers: 507.9 ps mean, 6: 595.2, 9: 674.6, 12: 776.8), and
neighbouring registers ran through different numbers: at x 200 to 225 um
the 17 registers without a gate had 3, 5, 6 and 9. The tree builder, given
every register of a 470 um strip at once, hung leaves off different levels
of its tree. Two gates fed 564 registers spread over up to 261 um, so their
branches ran the length of the strip after the gate.

The taps
========

cts_taps.tcl puts two taps over each partition, at a quarter and three
quarters of its width, 2.7 um into the strip, and a binary trunk of
BUFx16f from the clock port to them. Every register and clock gate goes to
the tap nearest it in x; a gate whose registers lie under several taps is
cloned, one copy a tap, on the same enable, test enable and clock, and each
gate stands at the centre of its registers. A tap is a pair of BUFx24 (the
registers' side and the gates' side), and the tree builder runs only on the
taps' register nets and the gates' nets (``clock_tree_synthesis
-clk_nets``). cts_balance.tcl then puts delay buffers ahead of each side's
tap buffer until every side is within 12 ps of the latest, does the same
for the eight partition pins ahead of their last trunk buffer, and moves
the registers' mean onto the partitions' mean flop arrival with whole
BUFx16f at the register trunk's root, as before.

Trials, in order:

1. Taps of BUFx16f, the root buffer: the tree builder skipped every tap net
   ("[WARNING CTS-0105] Net ... already has clock buffer ... Skipping"),
   which would leave up to 298 registers on one unbuffered tap net. BUFx24, which is not among the
   tree's buffers, is taken.
2. Eight taps, gates cloned but left where they stood: 464 to 754 ps. The
   registers without a gate were about 130 ps ahead of the gated ones, and
   the request gate, still at its old place, drove its 99 registers through
   13 repair buffers.
3. Gates moved to their registers and a pair of buffers a tap: the partition
   trunk's insert_buffer, run after the tree builder, stopped with
   "[ERROR EST-0104] inconsistent parasitics state", with or without an
   estimate before it. The partition trunk is now built ahead of the tree
   builder, after the taps.
4. Eight taps, gated and ungated sides of each tap equalized: 503.7 to
   659.1 ps; the taps themselves differed by up to 130 ps (397 to 526 ps
   before the root delay), the tap with 796 registers being the latest.
5. Sixteen taps, every side held to the latest side of each round with
   BUFx4: 246 delay buffers, and the registers came out at 707 ps against
   a target of 602, since a side that overshot became the next round's
   target. The target is now the first round's latest side, and BUFx2,
   about twice the delay of BUFx4 into a BUFx24, does the delaying.
6. As 5 with the held target and BUFx2:

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - taps (trial 6)
   * - register arrivals, core clock
     - 501.0 to 776.8 ps
     - 588.5 to 643.7 ps (standard deviation 8.9 ps)
   * - register mean against target
     - 598.5 against 597.7 ps
     - 621.9 against 628.7 ps
   * - partition clock pins
     - 327.2 to 380.0 ps
     - 376.8 to 390.6 ps (10 delay buffers)
   * - delay buffers
     - 5 at the root
     - 97 BUFx2 at the taps, 4 BUFx16f at the root
   * - clock gates
     - 7
     - 24 (17 clones)
   * - hold repair after the tree
     - 956 endpoints, worst -141.2 ps, 3,521 buffers
     - 1,073 endpoints, worst -83.1 ps (u_pair6/wb_data[51]), 4,092 buffers

The hold buffers are on the partitions' input paths at FF, whose clock the
slow-corner balance does not align; their number is not reduced by the
taps.

Global route
============

With the taps the tree builder runs with ``-apply_ndr none``: on the third
pass global route spent 75 minutes in rounds of extra iterations, giving
up the double spacing of one tree net a round near the partitions' north
edges ("[WARNING GRT-0273] Disabled NDR (to reduce congestion)", eight
times). Taking the rule off the nets from each partition pin up to the
root (34 nets, commit bc4b04d) left the same rounds on other tree nets:
the fourth pass's global route gave it up on net14218 and clknet_0_clk.

Trial 6, globally routed: 7 min 54 s, 17 overflowing cells, all in the
row of cells that straddles the partitions' north edges, where the
partitions' blockage leaves a sliver of each layer (M6 537 and M4 105 of
the 670 overflow), and 774,847 um of wire. The incremental route after the
repair then stopped ("[ERROR GRT-0116] Global routing finished with
congestion"), since only the first route allowed the overflow; both
incremental routes in global_route_repair.tcl now allow it too.

On the fourth pass
==================

In the fourth pass's top (2e52b95, 494.2 x 180.9 um die, runs/fourth_pass.rst)
the tree stage made 19 gate copies and 110 tap delay buffers, held the
partition pins within 380.9 to 394.2 ps and moved the registers' mean to
632.8 ps against a target of 639.6 ps; global route took 7 min 42 s with
19 overflowing cells, and detailed route was clean after seven rounds in 48
minutes, against 2 hours 28 minutes for the third pass's top. Hold repair
put in 5,680 buffers at the tree stage, against 4,837 with the old tree on
the same partition views. The flat skew of the routed design with taps has
not been measured yet.
