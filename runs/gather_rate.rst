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

Lane words in a column
======================

923da6f places the 160 lane word registers in the top's floorplan, before
global placement, and holds them FIRM: each lane's ten bits in one row at
x = 30 um, the sixteen lanes spread over the strip's height. The pin sums
then stay between the west edge and the column, and the lane bus is the
only picker bus that runs east. Three trials from the same synthesis, each
to global route on bank_pair's early views (4 threads):

.. list-table::
   :header-rows: 1

   * - column
     - most nets across one cut (x in um)
     - overflowing cells at global route
     - setup after the tree
     - setup after global-route repair
   * - x = 30 um
     - 1,292 (45); at most 1,235 east of 55
     - 19
     - -32.9 ps (u_core_ctrl.quiet_q)
     - -66.5 ps on 17 endpoints (u_pair7/req_row[1])
   * - x = 60 um
     - 1,274 (85)
     - 38
     - -55.7 ps (u_core_ctrl.quiet_q)
     - -64.1 ps on 16 endpoints (u_core_ctrl.perr_first_q[7])
   * - x = 30 um, routability-driven
     - not placed
     - not routed
     - global placement diverged (GPL-0305)
     -

For comparison, the RTL of f83f1c9 crossed x = 105 um with 1,342 nets and
left 40 overflowing cells. The x = 30 um column is committed, and its
databases up to global route are those of the run that follows.

The routed top
==============

The run went on from the x = 30 um trial's global route in one build
folder: the route at 923da6f (10 threads, ten rounds, 2 markers left on
M3, a spacing and a short), then the ECO, final stage, GDS, views and
sign-off at 1ceb0fb, with bank_pair's databases from its run at f83f1c9
(its files did not change) signed off again there. Setup on the route's
extracted wires read -127.1 ps with 90 slew violations.

The ECO's first round at 923da6f repaired 155 setup endpoints (-117.3 ps
before, -111.5 ps estimated after) and 136 slew nets, touched 1,087 nets
and routed them beside the others. That route did not converge in the
strip::

    [INFO DRT-0199]   Number of violations = 53129.
    [INFO DRT-0199]   Number of violations = 24342.
    [INFO DRT-0199]   Number of violations = 20466.

as in the run at 75b33bd (runs/release_1.3.rst), and it was stopped in its
fourth round. 1ceb0fb runs the top's single ECO round without repair: it
balances the top's registers against the routed partition's views (78
nets) and routes again the three nets that the route's markers name. That
route ended clean (212, 3, 3 and 0 markers), and hold went from -9.0 ps to
+4.5 ps on the estimate.

Sign-off of the top::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 90 pins over; worst place21031/A 0.7835 ns (at most 0.32),
               u_pair6/req_row[11] 0.7765 ns (at most 0.32)
    OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.11384 ns (at least 0),
               u_pickers.req_row[121]$_SDFF_PN0_/QN to u_pair7/req_row[9];
               141 of 9777 endpoints miss, by 3.807 ns in all

The failing paths start at the pickers' request registers, which the
placer put at the west end beside the picker logic that the lane-word
column draws there. Each far bank's row, mask and valid then run up to
400 um of strip into a partition pin whose budget is 0.30 ns after the
clock, through a few buffers and with an edge of up to 780 ps at the pin::

    u_pickers.req_row[105]$_SDFF_PN0_/QN   739.1
    place19332/Y (BUFx3_ASAP7_75t_L)       984.7  slew 259.0
    u_pair6/req_row[9] (bank_pair)        1089.9  slew 382.4
    library setup time                    -504.9
    slack                                 -111.7

The return bus into u_pair7 (ret_data, -30 to -72 ps before the ECO) is
the other group, the path that missed at fc0ae51.

Request registers over their partitions (trial)
===============================================

A trial at 1ceb0fb, in a build folder of its own and not committed, also
held each bank's 26 request registers (valid, SRAM, row and mask) FIRM in
two strip rows directly over its partition, so that only the lane bus and
the picker's own results run along the strip to them:

.. list-table::
   :header-rows: 1

   * - placement
     - overflowing cells at global route
     - setup after the tree
     - setup after global-route repair
   * - lane words at x = 30 um (the run above)
     - 19
     - -32.9 ps
     - -66.5 ps on 17 endpoints (u_pair7/req_row[1])
   * - lane words and request registers held
     - 56
     - +3.6 ps
     - -38.4 ps on 8 endpoints (u_pair0/coll_alloc)

It was not routed. Its worst path is coll_alloc, one register broadcast to
all eight partitions.

Where this leaves the top
=========================

The mended top is routed clean and signed off with two misses: setup
(-113.8 ps at SS) and slew (90 pins), both on the strip nets into the
partitions' request pins and the return bus into u_pair7. The next run
places the request registers over their partitions, as in the trial, and
needs a cure for coll_alloc's broadcast and an ECO route that converges
before the repair on extracted wires can come back.

Not checked
===========

* The trials' figures are from placement, the tree stage or global route;
  only the x = 30 um placement was routed.
* Whether the ripple chain in the synthesized pin adders comes from the
  prefix adder being mapped back to a carry chain was not traced.
