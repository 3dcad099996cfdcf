=====================================
Gather issue rate and the strip's cut
=====================================

At f83f1c9 conflict-free one-source gathers issued every 4 edges: the
intake dropped issue_ready after every gather until the pickers held its
last round, two edges after acceptance (address add, then matrix load).
The bench case gather_rate, written from the requirements' throughput
rule, read k+3 edges for one-source gathers with k registers in the
busiest bank, 2k+3 for two-source ones and 6 for a gather and direct
pair.

d42235f moved the gathers to the direct path's timing. The lane matrices
depend on the lane addresses alone, so they are compared on the issue pins
and loaded with the instruction, and the backlog rule counts picks across
instructions. The address table went, and the immediate was added in the
pick cycle, from the issue register's lane addresses. The bench then read
a gather issue interval of 1.0, every k and 2k interval exact, and no
latency limit missed (``gather_latency_excess`` -3). The rule was read for
faults before it was built (doc/design_review.rst, rows R5).

First top placement
===================

The top's first placement of that RTL (d0bce22) left global route with 2,759 overflowing cells, where
every run since the outline change had left 30 to 50::

    M2  ... 49.29%  5 / 1 / 1820
    M4  ... 45.84%  5 / 1 / 1322
    M6  ... 41.15%  3 / 0 / 615
    Global route overflowing cells: 2759
    Error: global_route.tcl, 58 global route left 2759 overflowing cells

Nearly all lay between x = 80 and 140 um, the strip over u_pair1 and
u_pair2. The RTL at f83f1c9, synthesized, placed and routed globally on
the same partition views by the same flow, left 40. Counting the nets whose
pins lie on both sides of x = 110 um in the placed databases:

.. list-table::
   :header-rows: 1

   * - nets across x = 110 um
     - f83f1c9
     - d0bce22
   * - partition outputs (return bus sources)
     - 716
     - 713
   * - return bus towards the slots (logic driving ret_*)
     - 621
     - 623
   * - logic driving the request rows' masks
     - 137
     - 319
   * - logic driving the request rows' rows
     - 151
     - 244
   * - the pickers' lane address registers
     - 129
     - none
   * - all
     - 1,303
     - 1,580

The return bus did not change. At f83f1c9 the table's output register
(lane_addr_q) stood between the pins and the banks, and its 160 bits ran
along the strip to each bank's lane select. With the lane addresses in the
issue register at the west end, the placer put every bank's select beside
them and sent each bank's row and mask east instead, 27 nets a bank where
the bus had needed 160 for all of them.

Lane words in the pickers
=========================

989f868 gives the pickers the current source's lane words again, each
lane's address plus the immediate, loaded at acceptance. 48 adders on the
pins form all three sources' sums, and the first source's are loaded,
since the source select from issue_kind ahead of one ripple adder missed by
55 ps in synthesis. The adders are parallel-prefix sums written out, and
they still read -31.8 ps before placement on the worst pin path, which is
left to the flow's repair. At a source step the words move by the
difference of the two immediates. The bench reads the same figures as at
d42235f.

The top's placement of 989f868 met setup on placement wires (+10.2 ps)
and read -42.4 ps after the tree, but global route still left 566
overflowing cells, 461 of them at x = 100 to 120 um::

    Total          3772884       1380974           36.60%            15 /  6 / 758
    Global route overflowing cells: 566

The placer put the lane words at x = 77 to 125 um, so at x = 110 um both
the pin sums into them (209 nets) and the lane bus out of them (245) cross
the cut, 1,394 nets in all against 1,303 at f83f1c9.

An inclusive placement region for the lane words west of the cut did not
serve. With the 160 lane words alone global placement diverged at its
first step (GPL-0304). With the issue register and the lane matrices added
(451 cells) the placer kept every other cell out of the region, as from a
fence, and detailed placement failed on 12 repair buffers (DPL-0036). The
top's netlist is flat, so the pickers' logic cannot be named into a region
of its own; the region is reverted (4b15d47).

Two placement settings were tried on 7f63fac (the RTL of 989f868), each
in a build folder of its own with bank_pair's early views, to global route:

.. list-table::
   :header-rows: 1

   * - setting
     - overflowing cells at global route
     - setup after the tree
   * - as committed (density 0.70, timing-driven only)
     - 566
     - -42.4 ps
   * - routability-driven as well
     - 157, 153 of them at x = 80 to 100 um
     - -83.8 ps (u_pair0/coll_alloc)
   * - density 0.55
     - 304, 180 of them at x = 100 to 120 um
     - -12.0 ps (u_pair7/req_row[8])

Routability-driven placement no longer diverges here (it did on an earlier
top, GPL-0305) and takes the most overflow away, but setup after the tree
is worse on coll_alloc, one register's broadcast to all eight partitions;
where that register was placed was not read. Both settings together
made global placement diverge (GPL-0305).

Where this leaves the top
=========================

The top is not routed at the mended RTL. What the next run needs is fewer
nets at the cut between u_pair1 and u_pair2, about 100 of them, or a
placement of the lane words and the banks' selects that keeps the lane bus
the only picker bus across it, as at f83f1c9. Neither was tried beyond the
above.

Not checked
===========

* Every top figure above is from placement, the tree stage or global
  route; none of these tops was routed.
* Whether the ripple chain in the synthesized pin adders comes from the
  prefix adder being mapped back to a carry chain was not traced.
