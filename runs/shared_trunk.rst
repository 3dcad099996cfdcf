===========================================
Shared clock trunk and the insertion trials
===========================================

The f1e4905 run's worst flat class was the pickers' req_row into the banks'
read-forward word. The top's registers and the partitions hung from two
trunks that met only at the clock port, so the 5% derates applied to about
600 ps of launch clock and 600 ps of capture clock, 136 ps apart on the
worst path (runs/return_bus_run.rst). b7220e1 hangs the registers above each
partition from the net that drives that partition's clock pin: each
partition's two register taps get one BUFx16f over the partition's middle,
moved onto the pin net after the trunk is built, and the tree stage and the
ECO stage delay those eight buffers by the same whole BUFx16f count.

Every trial below rebuilt the top alone from its placed database, on the
f1e4905 partition's views, with the flow of the commit named. Figures are
at SS in func mode. Timing into an SRAM rests on the typical-only SRAM model
and is an estimate.

Shared trunk
============

The tree stage moved all eight pair buffers onto the pin nets and reached
the partitions' mean flop arrival with two delay buffers a root::

    Register pair buffers moved onto the partition pin nets: 8
    partition pins 338.6 to 344.2 ps, flop lag 246.4 ps, target 587.8 ps
    registers at 546.1 ps, after 2 delay buffers a root 587.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - separate trunks (ce78df6, runs/top_eco_trial.rst)
     - shared trunk (b7220e1)
   * - global route setup
     - -9.8 ps, TNS -13.8 ps
     - +9.9 ps, TNS 0
   * - worst path at global route
     - pickers' req_row into u_pair7
     - u_pair6 rd_data into u_pair0 ret_data (a BUFx5 driving 66 fF of
       strip wire, 648 ps slew, repaired by the ECO stage)
   * - detailed route
     - 18 min, 0 markers
     - 27 min with the cores shared, 0 markers
   * - ECO stage, extracted, before repair
     - -96.0 ps (sign-off)
     - -89.8 ps, hold +5.5 ps, 315 slew pins
   * - partition pins routed and extracted
     - 364.4 to 402.6 ps
     - 355.7 to 391.5 ps

The ECO stage's tap balance then read the routed tap sides at 579.5 to
657.6 ps and added 52 BUFx2. The partitions' flops sit at 588.5 ps with the
routed view's lag (218.2 ps against the early view's 246.4 ps), so the
registers were 66 ps late and the root balance took out both delay buffers
of every chain, leaving them about 21.6 ps late. The latest tap side
(657.6 ps) carries no delay buffer of its own, so it cannot come down by
taking delays out. A version of the tap balance that also takes delays out
of late sides was tried on that routed database and found the same floor,
so it is not on main.

Wide trunk wires
================

The plan gives the trunk at most 240 ps to the partition pins, against the
356 to 392 ps above. The trunk's ten long nets (the port net and the
trunk_8, trunk_mid, trunk_4 and trunk_2 nets) were given the layers' first
wide width, 0.12 um on M4 and M5 and 0.16 um on M6 and M7 (the LEF's width
tables allow nothing between one track and five), with the 0.072 um
wide-metal spacing. Routed and extracted, the pins moved by a few ps only::

    pin arrival (ps)    default width    wide trunk
    u_pair0             391.5            374.5
    u_pair1             391.3            376.2
    u_pair2             376.9            371.5
    u_pair3             377.1            370.7
    u_pair4             356.3            386.4
    u_pair5             358.7            386.7
    u_pair6             355.7            359.9

The stage delays stay near 40 ps a BUFx16f plus 25 to 35 ps of wire at
each level, so the wire's resistance is not what sets the trunk's delay.
Detailed route left six RECTONLY markers where the wide wires meet the clk
port's M5 pin and a via on trunk_2_63. The trial was stopped after detailed
route, and the wide rule is not on main. What is left for the trunk is
fewer buffer levels, which the clock slew limit at TT has held back
(one buffer for each pair of pins gave 77 to 80 ps at TT against 60 ps).

Partition tree
==============

The other share of flat insertion is the partition's own tree: 303 ps from
its clock pin to its mean flop in the f1e4905 sign-off. The tree stage of
bank_pair was run again on the f1e4905 partition's placed database with
three changes, stopped after the tree and read on placement wires:

.. list-table::
   :header-rows: 1

   * - tree
     - mean flop arrival
     - latest flop
     - clock buffers
   * - as built (BUFx4, BUFx8, BUFx12)
     - 337.8 ps
     - 365.7 ps
     - 491
   * - sink clusters of 24 within 40 um
     - 334.0 ps
     - 369.3 ps
     - 501
   * - BUFx12 and BUFx16f only
     - 333.4 ps
     - 362.0 ps
     - 491

No change moved the partition's tree by more than 5 ps. Its depth comes
from its clock gates, one for every collector source, queue entry and
pipeline stage: the path to a slot register runs through three
buffers above the gate and two or three below it. A root buffer placed at
the clock pin in place of the tree's own root, 70 um further south, was
also tried, but that trial was not built correctly and gave no figure.

Fewer trunk levels
==================

The third attempt took the trunk's last level out: each trunk_2 buffer, now
a BUFx24, drives its two partition pins directly, with no trunk_1 buffer
per pin (cts_trunk.tcl, and the pin balance of cts_balance.tcl reading one
side per driver). The top's tree stage was run again on release 1.0's
placed top (005e887's 5_dpl.odb, early partition views) and read on
placement wires:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 tree stage
     - without the trunk_1 level
   * - partition pins at SS (tree stage's own report)
     - 338.7 to 343.6 ps
     - 330.5 to 336.8 ps
   * - partition pins at TT, arrival
     - 243.2 to 247.6 ps
     - 241.9 to 247.7 ps
   * - partition pins at TT, clock slew
     - 21.3 to 22.0 ps
     - 88.9 to 95.7 ps (limit 60 ps)

One buffer level fewer moved the pins by about 8 ps at SS and not at all at
TT, since the BUFx24 then drives two 20.8 fF pins over about 30 um of wire
each, and the pins' clock slew went past the limit. The trunk's time is in
its wires and loads as much as in its buffers, so removing a level gives
back little of it. The change is not on main.

These are the three attempts on flat insertion delay: wide trunk wires, the
partition tree variants and fewer trunk levels. Each moved the figure by
less than 10 ps. What is left is the partition's own tree, about 303 ps
from its pin to its mean flop, whose depth comes from its clock gates
(three buffers above each gate and two or three below), and the port net's
59 ps into the trunk's root.

Not run
=======

The shared-trunk trial was stopped in its ECO stage's detailed route, to
free the cores for the full run, so its sign-off and flat timing were not
read; the full run of 005e887 (runs/release_1.0.rst) carries the shared
trunk through every stage. The wide-trunk trial was stopped after its
detailed route and extraction.
