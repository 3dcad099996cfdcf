=================
Integration notes
=================

eu_regfile sits beside the ALU of one execution unit, and the GPU top level
places 32 copies. It is delivered as one hard block of 476.928 x 176.04 um
that carries its eight bank_pair partitions inside, so the integrator sees a
single macro with its own clock tree and supply grid. The port behaviour is
in the interface document. This note covers what the integrator needs
beyond it.

The block is not signed off. Release 1.2 (commit ca32abe, run record
"Release 1.2") is the latest release, on a 494.208 x 180.9 um die. The
figures below are from the later run at fc0ae51 (run record "make signoff
on the 54.00 x 132.84 um partition"), on the 476.928 x 176.04 um die that
this note describes: the partition is signed off, and the top misses setup
in its own sign-off by 26.6 ps on three return-bus endpoints through the
partition's model, while flat timing of the same layout passes at both
corners. That run was resumed twice in its build folder, so its views are
not those of a release.

Hand-off views
==============

``make handoff-eu_regfile`` builds whatever is out of date (both levels
through GDS and views), copies the views into build/eu_regfile/handoff/ and
checks them. ``make handoff-bank_pair`` does the same for the partition
alone. ``make gds-<level>`` and ``make views-<level>`` rebuild the GDS
(build/<level>/8_final.gds) and the LEF, Liberty, netlist and SPEF
(build/<level>/views/) without the copy.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/eu_regfile/handoff/
   * - layout
     - eu_regfile.gds
   * - abstract
     - eu_regfile.lef
   * - timing, SS and FF
     - eu_regfile_slow.lib, eu_regfile_fast.lib
   * - timing of the early paths, SS and FF
     - eu_regfile_slow_min.lib, eu_regfile_fast_min.lib
   * - timing, TT (not a sign-off corner)
     - eu_regfile_typical.lib
   * - netlist
     - eu_regfile.v, with bank_pair.v for the eight partition instances
   * - parasitics, SS and FF
     - eu_regfile_slow.spef, eu_regfile_fast.spef
   * - constraints
     - eu_regfile_func.sdc, eu_regfile_shift.sdc

Each Liberty model is written in a session that has only its own corner
loaded, from the flow's SDC without set_driving_cell. bank_pair's model is
written from its routed database with extracted parasitics. The top's is
written from its flat netlist: the top's netlist and parasitics with each
partition's routed netlist and parasitics, in sta
(flow/scripts/model_flat.tcl, since bcfbd36). Written over the partitions'
own models, as before bcfbd36, it took each partition's clock pin as one
lumped capacitance and its earliest clock-to-output arc in place of its
path, and its earliest clock-to-output at FF was up to 13.3 ps later than
flat timing (runs/handoff_arcs.rst). With both
corners loaded the fast model took the slow clock-to-output and hid hold
misses at the next level up. OpenSTA's model writer takes no derate into a
model, so the views stage then times each input with the SDC's 5% derates
and without them, and adds the slack lost to them to the input's setup and
hold tables (flow/scripts/model_checks.py; the figures are written beside
each model as LEVEL_CORNER_derates.csv). The delay arcs stay nominal: the
integrator's own derate on the cell covers them. The model writer also
gives each output one clock-to-output arc an edge, with the latest path's
delay, so a hold check on the model alone takes the latest path; each
model therefore comes with an early-path companion, LEVEL_CORNER_min.lib,
whose clock-to-output tables are lowered by each output's gap between its
latest and earliest arrival (flow/scripts/model_min.py). Read it as the
library of the early paths, in OpenSTA ``read_liberty -min``, beside the
model read with ``-max``. Since a8b1ab7 every data input of the models
carries the cells' max_transition of 320 ps, which the model writer leaves
out; the views of the fc0ae51 run have none. The two SPEF files hold the same extraction,
since the platform ships one set of extraction rules, and differ only in
their date line. The platform has no layout for the SRAM, so
fakeram7_256x34 is an empty cell in the GDS and must be replaced by the
memory's own layout before the chip is streamed out.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make handoff-<level>``
     - copies the views, then runs the check below
   * - ``make handoff-check-<level>``
     - compares the LEF outline and pins (names, directions, uses and
       shapes) with the routed database, the GDS top cell's box and pin
       labels with the LEF, and both Liberty models' pins, directions and
       bus ranges with the netlist, and reads the corner each model was
       written at
   * - ``make handoff-check-fails-<level>``
     - the same check on ten broken copies of the views, each of which
       must fail
   * - ``make handoff-arcs``
     - the top's Liberty arcs at every port against flat timing of the
       routed design (needs ``make flat-final-extract``), and
       ``make handoff-arcs-fails`` on two broken port lists

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - port and edge
     - func
     - shift
   * - clk
     - clk, north edge centre (x = 239.1 um)
     - 1.176 ns (850 MHz)
     - 10 ns
   * - hclk
     - hclk, east edge (y = 144.1 um)
     - 2.5 ns (400 MHz), asynchronous to clk
     - 10 ns, in phase with clk

In func mode scan_en and test_mode are low. In shift mode both are high,
which opens every clock gate and puts every flop on its scan input. Setup
uncertainty is 35 ps and hold uncertainty 8 ps in both modes, with 5%
on-chip variation on cells and nets. The block synchronizes every crossing
between the two clocks itself and needs no relation between them.

The block's clock tree is built and must be timed with propagated clocks.
The Liberty models give the tree's delay from each clock port to the
registers as clock tree paths, and OpenSTA takes that delay off every
clock-to-output arc of a block whose clock is ideal.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - Liberty, rise (min, max)
     - flat, registers behind the ports (early to late)
   * - clk
     - SS
     - 264.1, 306.7 ps
     - inputs 380 to 574 ps, outputs 495 to 688 ps
   * - clk
     - FF
     - 190.9, 225.9 ps
     - inputs 249 to 388 ps, outputs 326 to 428 ps
   * - hclk
     - SS
     - 59.8, 70.8 ps
     - inputs 57 to 72 ps, hrdata 122 to 146 ps
   * - hclk
     - FF
     - 38.1, 45.7 ps
     - inputs 36 to 46 ps, hrdata 73 to 86 ps

The flat figures are the clock arrivals at the registers on the worst path
of every port bit of the core ports (issue, writeback and operand ports,
rst_n and parity_error) and the AHB ports, from ``make handoff-arcs`` on
the flat netlists and extracted parasitics of release 1.1. The flat
insertion over all core registers, the partitions' included, was 682.5 ps
against the 595 ps limit, and the flat skew 106.3 ps against 100 ps (run
record "Release 1.1", section Own checks); in release 1.2 they were 666.1
and 121.9 ps, and 655.9 and 112.6 ps in the run at fc0ae51. The clock
table above was not read again from the later views. The models' clk tree paths lie
well inside the flat arrivals; why was not traced. In the
f1e4905 views the fast model's minimum read above its maximum; in release
1.1's it does not, and the cause of the old figure was not traced. A
chip-level tree must not be balanced on the models' figures alone.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers (the
SDC refers each one to the register nearest that mean), with a
BUFx2_ASAP7_75t_R driving every input and 5 fF on every pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - issue_*, wb_* inputs, opnd_ready, rst_n, scan_in[19:0]
     - clk
     - 470 ps, 0
     -
   * - issue_ready, opnd_valid, opnd_data*, wb_ready, scan_out[19:0]
     - clk
     -
     - 530 ps, 0
   * - parity_error
     - clk
     -
     - 600 ps, 0
   * - hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hready, hwdata,
       hresetn, scan_in[20]
     - hclk
     - 1300 ps, 0
     -
   * - hrdata, hreadyout, hresp, scan_out[20]
     - hclk
     -
     - 1300 ps, 0

In shift mode every port has 4 ns of the 10 ns period each way. opnd_ready
is used without a register inside the block, in the release logic and the
output clock gates, so the ALU must drive it from a register or with a
short path inside its own budget. hreadyout and hresp are constant and the
unused AHB inputs (haddr[1:0], hsize, hburst, hprot, htrans[0] and
hwdata[31:16]) have no arc in the models.

The top's Liberty model against flat timing of the same routed design
(make handoff-arcs in make signoff at da86a45, runs/clean_signoff.rst): no
port arc is more than 10 ps optimistic. The most optimistic are the
earliest clock-to-outputs at FF: 6.2 to 6.3 ps on every core output and
on hrdata, 6.8 ps on scan_out[5]. scan_en's hold time at FF is 2.1 ps
optimistic. The latest clock-to-outputs at SS and the other setup and
hold times are pessimistic, by up to 21.8 ps on the core inputs' setup
times at SS, and scan_out[20]'s earliest arc at FF by 165 ps. The check
compares setup and latest arcs at SS and hold and earliest arcs at FF
only: the earliest clock-to-output at SS is 11.3 to 13.3 ps optimistic on
the operand outputs and 14.9 ps on scan_out[5]. An integrator who times
hold at SS against this block should add that difference or time the
block flat. On bank_pair's routed model the derates add 20 to 72
ps to the setup times at SS (mean 34 ps) and 6 to 22 ps to the hold times
at FF (mean 18 ps) (runs/model_checks.rst).

Pins
====

Every signal pin reaches 0.192 um in from the edge and is 0.018 um wide on
M3, 0.024 um on M4 and M5 and 0.032 um on M6. The operand and writeback
buses lie under the partitions that hold their lanes, lane 0 at the west,
32 bits a lane in bit order.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - position (um)
   * - south (y = 0)
     - opnd_data0, opnd_data1, opnd_data2, wb_data, wb_lane_en
     - M3 and M5 (wb_lane_en M3)
     - x = 4.9 to 472.0
   * - south
     - opnd_valid, opnd_ready, wb_valid, wb_ready, wb_thread, wb_reg
     - M5
     - x = 236.5 to 240.4, the middle channel
   * - west (x = 0)
     - issue_valid, issue_thread, issue_src*_kind, issue_src*_index,
       issue_lane_addr, issue_ready
     - M4 and M6
     - y = 138.2 to 174.9
   * - east (x = 476.928)
     - hclk, hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hready,
       hwdata, hrdata, hreadyout, hresp, hresetn, parity_error
     - M6
     - y = 138.3 to 174.8
   * - north (y = 176.04)
     - clk, rst_n, scan_en, test_mode, scan_in, scan_out
     - M5
     - x = 228.7 to 248.3
   * - top of the block
     - VDD, VSS
     - M9
     - straps over the whole height

The abstract blocks every layer the block uses, M1 to M9, over the whole
outline, so no chip-level wire may cross the block.

Resets
======

rst_n and hresetn are independent, and either may be asserted alone at any
time. Both are synchronous to their own clock and must come from the
reset controller already synchronized.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - rst_n low
     - resets the core domain from a registered copy (the partitions
       receive the copy). issue_ready, wb_ready and opnd_valid fall at the
       edge where the pin is first sampled low. SRAM contents, CTRL and the
       AHB registers are kept, though the core's copy of CTRL may be zero, or
       a value that CTRL held before, until 24 hclk cycles after the reset
       ends. Parity flag, log and counters clear, and the AHB side reads
       STATUS with CORE_RESET set. Every clock gate is open
       while the reset copy is low.
   * - hresetn low
     - resets the AHB registers. hreadyout stays high, hrdata is zero and no
       transfer is taken. The core keeps running and follows CTRL back to
       zero within 24 hclk cycles after the reset ends. A command pending
       when hresetn falls may or may not be performed. STATUS, PERR_LOG and
       the counters read zero until the first snapshot after the reset, at
       most 16 hclk cycles after it ends.

The interface document (section Resets) gives the edge-by-edge outcome.
The clk halves of the two AHB crossings take no core reset and start from
the AHB side's cleared requests. At power-on, rst_n must therefore stay low
for at least three clk edges after hresetn is first sampled low, with both
clocks running.
After power-on, software must run a clear sweep (write 1 to CMD.SWEEP and
wait for STATUS.SWEEP_DONE) before the first instruction. The SRAMs are not
reset, and a register that is only partly written before the sweep may hold
bad parity. A core reset keeps the SRAM contents and needs no new sweep.

Scan
====

Full scan, 21 chains, one clock domain a chain. Every chain inverts once
per flop (the scan flop has only QN), so a chain with an odd number of flops
delivers its pattern inverted. scan_out is ANDed with scan_en and reads zero
in func mode. The lengths are those traced from the routed netlists of the
f1e4905 run, where ``make scan-sim`` shifted every chain correctly.

.. list-table::
   :header-rows: 1

   * - scan_in / scan_out bits
     - chain
     - clock
     - flops
   * - 2p (p = 0 to 7)
     - first chain of partition u_pair p
     - clk
     - 1617 (inverted)
   * - 2p + 1
     - second chain of partition u_pair p
     - clk
     - 1618
   * - 16
     - top, core
     - clk
     - 512
   * - 17, 18, 19
     - top, core
     - clk
     - 513 each (inverted)
   * - 20
     - top, AHB registers
     - hclk
     - 199 (inverted)

Power
=====

Standard cells and SRAMs share one supply pair, VDD and VSS, taken as M9
straps that run the full height of the block: 2.0 um straps every 6.0 um
for each rail on M8 and M9.

The static drop budget is 2.5% of the supply at TT (0.70 V), 1.8% in the
top and 0.7% inside a partition, with 2.5 mW per SRAM. The block expects
one bump per rail every 50 um in both directions, an array of ten by four
centred on the die, its south-west site near (13.5, 13.0) um. Each bump
pad must cover a crossing of its rail's M8 and M9 straps, and the feed
points of sign-off's configuration sit on those crossings
(``make power-sources`` checks both). With those feed points the run at
fc0ae51 read 1.14% on VDD and 1.07% on VSS in the top and 0.31% and 0.32%
in bank_pair's own sign-off.

SRAM model
==========

The SRAM (fakeram7_256x34) has a typical timing view only. Both Liberty
models and every timing figure here use it at SS and FF with twice the
cells' derate, so every slack of a path through an SRAM, and the
partition's power, is an estimate until the memory's own corner views
replace it.
