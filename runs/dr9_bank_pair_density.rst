=====================================
bank_pair at the outline's density
=====================================

Before freezing the outline we placed and globally routed one bank_pair at
the density that the planned floorplan leaves it. The flow is our own
(``make detail-place-bank_pair report-bank_pair groute-bank_pair``), with
global placement timing- and routability-driven, scan stitched, repair on
estimated wires, detailed placement, then global route on M2 to M6 with the
platform's 0.25 capacity adjustment and ten congestion iterations. Timing
is the slow corner in func mode with ideal clocks.

The outline
===========

The plan asks for 52% flat utilization (standard cells of both levels and
the 32 SRAMs over the top's core) on a 2.7:1 die. The strip, the south
margin, the side margins and the seven channels take none of that area's
cells, so the partitions carry almost all of it. The SRAM area below is the
LEF's (375.06 um2 each), and the cell area is the Yosys total less the
SRAMs' Liberty area.

.. list-table::
   :header-rows: 1

   * - netlist
     - partition cells (um2)
     - top cells (um2)
     - flat area (um2)
     - die at 52%, 2.7:1 (um)
     - partition (um)
     - density
   * - B (35,152 instances)
     - 4,329.8
     - 1,766.9
     - 48,407
     - 501 x 186
     - 57.0 x 146.9
     - 71%
   * - C (17,334 cells)
     - 2,373.2
     - 1,763.8
     - 32,751
     - 412 x 153
     - 45.8 x 109.4
     - 80%
   * - D (19,416 cells)
     - 2,528.9
     - 1,763.8
     - 33,997
     - 420 x 156
     - 46.9 x 112.4
     - 76%

Density is the cells and SRAMs over the partition's core. The partition
sizes take a 34.56 um strip for netlist B and 38.88 um for C (see below),
a 4.32 um south margin, 4.32 um side margins and 5.184 um channels.
Synthesis changed three times while we ran. Netlist A (about 35,000 cells,
4,309.6 um2) was the first, and D is the current one.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - outline (um)
     - SRAM stacks
     - density at floorplan
     - after placement
     - global route overflow
     - M3 / M5 usage
     - WNS / TNS (ps)
   * - 1
     - A
     - 64.800 x 170.10
     - north
     - 0.54
     - 0.61
     - 375,683
     - 174% / 111%
     - -199.6 / -71,580
   * - 2
     - B
     - 57.024 x 146.88
     - north
     - 0.71
     - 0.79
     - 291,735
     - 178% / 127%
     - -201.8 / -26,920
   * - 3
     - B
     - 57.024 x 146.88
     - south
     - 0.71
     - 0.78
     - 171,682
     - 132% / 103%
     - -165.5 / -12,554
   * - 4
     - C
     - 45.792 x 109.35
     - south
     - 0.80
     - did not place
     - not run
     -
     -
   * - 5
     - C
     - 51.840 x 127.17
     - south
     - 0.60
     - 0.65
     - 0
     - 62% / 37%
     - -210.2 / -294,551
   * - 6
     - D
     - 51.840 x 127.17
     - south
     - 0.63
     - 0.68
     - 0
     - 64% / 42%
     - -221.0 / -303,680

With netlist B the partition ran out of vertical tracks. Run 2 at the
implied outline ended global route with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              167329        151779           90.71%             7 /  3 / 10018
    M3              232547        413980          178.02%             2 / 25 / 194545
    M4              178667        144735           81.01%             7 /  2 / 7484
    M5              186755        237939          127.41%             1 / 21 / 76087
    M6              130383         75523           57.92%             5 /  1 / 3601
    Total           895681       1023956          114.32%            22 / 52 / 291735

The horizontal layers had room and M3 and M5 did not. Every return-bus bit
enters at the north edge and fans out to a slot in each of the 24 collector
sources, and the operands leave at the south edge, so most of the
partition's wiring runs north to south. A bigger outline of the same shape
did not help (run 1, about 30% more area, more overflow), because vertical demand
grows with the height as fast as the capacity does. Putting the SRAM stacks
at the south end, so that the slots sit under the return-bus pins and only
the operand and writeback data cross the stacks, cut the overflow by 41% and
the wire length from 723 to 611 mm (run 3). The congested region of run 2 is
marked in ``dr9_bank_pair_congested.png``.

Netlist C has half the cells, and its global route asked for about a quarter
of netlist B's tracks. At its implied outline it does not fit at all::

    [INFO GPL-0019] Utilization:                   116.565 %
    [ERROR GPL-0301] Utilization 116.565 % exceeds 100%.

The scan flops (SDFHx1 is 1.35 um wide against 1.08 for DFFHQNx1), 1,117
port buffers and one site of padding on each side of every cell grow the
2,373 um2 of synthesized cells to 3,599 um2 against about 3,090 um2 of rows.
At 51.84 x 127.17 um (the plan's first guess of 52 x 125) the same netlist
places at 65% and routes with no overflow and room to spare::

    M2              118131         59978           50.77%             0 /  0 /  0
    M3              171730        106195           61.84%             0 /  0 /  0
    M4              131206         25467           19.41%             0 /  0 /  0
    M5              142626         52939           37.12%             0 /  0 /  0
    M6              101727           865            0.85%             0 /  0 /  0
    Total           665420        245444           36.89%             0 /  0 /  0

Run 6 repeats run 5 with netlist D, which synthesis delivered meanwhile, and
routes as cleanly (40% usage). ``dr9_bank_pair.png`` shows it: the SRAM
stacks at the south end with the bank logic between them, the slots in the
north half under the return bus, and the M5 and M6 straps.

Timing
======

Every run misses setup by about 200 ps, and the worst paths do not depend
on the outline. In runs 5 and 6 they are the return bus into the slot
capture, for example (run 5)::

    640.0  640.0 ^ input external delay
    676.3 ^ ret_mask[2] (in)
    ...  eleven levels of tag match and select
   1344.8 ^ g_lane[0].u_slots.g_collector[0].g_source[2].word[17]$_DFF_P_/D
    -232.9   slack (VIOLATED)     (after global route)

After the return bus's 640 ps input budget the capture logic takes about
700 ps, where 470 ps are left. With netlists A and B the worst paths were
``coll_all_done`` (input budget 870 to 900 ps) into ``coll_count`` and
``head_ptr``, at -200 ps. Both need RTL or budget work. The TNS of run 6
(-304 ns) is spread over the slot words.

What it proposes
================

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - proposed
   * - partition outline
     - about 52 x 125 um, 68 to 72% dense
     - 51.840 x 127.17 um, SRAM stacks at the south end
   * - strip height
     - 30 to 37 um
     - 38.88 um
   * - channel width
     - 5 um (12 at most)
     - 5.184 um
   * - die
     - about 460 x 170 um
     - 459.648 x 170.37 um (2.70:1)

Strip height. We counted the wires at each cut in a trial placement of the
top netlist against the partition abstracts. The worst cut, between u_pair1
and u_pair2, carries 1,371 nets, where the Floorplan section of the eu_regfile
architecture estimated about 1,100. M2, M4 and M6 give 62.4 horizontal tracks per um. The router's 25%
adjustment leaves 46.8, the strip's M6 straps take 2.4, and we keep 15% for
the strip's own cells (1,764 um2, under a tenth of the strip), which leaves
37.7 tracks per um. 1,371 wires then need 36.4 um, so the strip is 38.88 um
(nine steps of the 4.32 um placement grid). The trial with a 34.56 um strip
overflowed by 10,342 on M4 and M6 at exactly that cut. The top placed with
the run 6 abstract and a 38.88 um strip leaves 1,020 there (413 on M4, 603
on M6), against 29% usage over the whole top, so the remedy is to spread the
intake and picker logic along the strip rather than to raise it further.

Channels. Nothing crosses a partition below the strip, and the channels
showed no overflow in the trial, so 5.184 um stays.

The cost is utilization. With the proposed sizes the flat figure is 44% on
the synthesized areas of netlist D and 48.5% after placement (the top's
floorplan check reads 0.485), against 52%. Between
run 4 (80%, does not place) and run 6 (63%, routes at 40% usage) there is
room for a partition near 48 x 118 um, which would bring the flat figure to
about 52%. That outline has not been tried.

Not checked
===========

* No detailed route, clock tree or hold repair was run, and the timing uses
  ideal clocks and placement or global-route parasitics.
* The SRAM model has a typical view only, so SRAM arcs are estimates.
* The global route stops after ten congestion iterations, so the overflow of
  runs 1 to 3 is after ten, not after convergence.
* Runs 1 to 5 used netlists that synthesis has since replaced. Only run 6
  stands for the current RTL.
* The strip count comes from a trial top placement against the partition
  abstract of an earlier trial. The top with the run 6 abstract was only
  placed and globally routed once.
