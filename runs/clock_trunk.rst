=============================
Clock trunks at the top
=============================

The fourth pass's top (register taps, runs/register_taps.rst) missed the
flat clock targets by far: insertion 900.3 ps and skew 183.4 ps at SS
against 595 and 100 ps (runs/fourth_pass.rst). This record traces most of
that to the long-wire repair on the clock trunks and to a mistake in the
register balance, and gives the trial runs of the fix in cts_balance.tcl
(commits 01b1870 and 52edf73).

Every trial here started from the fourth pass's placed top (5_dpl.odb of
the run at 2e52b95; the clean run at b39e249 placed it the same and gave
the same tree-stage figures) with the partition's early views, and ran the
stages' scripts by hand outside make. Figures are at SS unless marked, on
the wires named. The partition views rest on the typical-only SRAM model,
so the partitions' figures are estimates.

Where the time went
===================

The fourth pass's routed path from the clock port to u_pair0/clk, read on
its final database with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - delay (ps)
   * - clock port
     - 
     - 37.3
   * - register root delay
     - 4 BUFx16f (trunk_delay)
     - 93.6
   * - long-wire repair
     - BUFx3, BUFx3, BUFx3, BUFx4f, BUFx12f, BUFx6f, BUFx6f
     - 288.4
   * - trunk and the pin's wire
     - trunk_8, trunk_4, trunk_2, trunk_1 (BUFx16f)
     - 200.7
   * - total at the pin
     - 
     - 620.0

Two causes:

1. cts.tcl runs repair_clock_nets at 35 um (PNR_CTS_MAX_WIRE) for the
   slew of the leaf nets, and it buffered the trunks as well, with BUFx3 to
   BUFx12f. The repair stops on a net marked dont_touch (RSZ-3006) instead
   of skipping it, so the trunks cannot be kept out of it.
2. One of those buffers sat on the clock port's net. cts_balance.tcl took
   every load of that net but trunk_* for a register root, so the four
   root delay buffers meant for the registers went ahead of the partitions'
   trunk too, and the registers' target, read before them, was never met.

The fix (cts_balance.tcl): the repair's buffers come out again from the
port down to every trunk_* and rtap_* buffer (27 buffers); the port may
drive only the two trunks, else the stage stops; each clock gate's
registers are held within 12 ps of the latest gate with BUFx2 ahead of the
gate (on trial 1 the single-register gate clones were clocked about 60 ps
before the mean); and each trunk branch over 70 um gets one BUFx16f half
way along.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - partition pins (ps)
     - registers min / mean / max (ps)
     - hold buffers
   * - fourth pass
     - as run (tree stage, placement wires)
     - 469.0 to 482.3
     - 567.8 / 632.8 / 651.7
     - 5,680
   * - 1 and 2
     - repair buffers off the trunks, root check
     - 287.2 to 289.7
     - 477.8 / 542.1 / 561.7
     - 1,424
   * - 3
     - and each clock gate balanced (01b1870)
     - 287.2 to 289.7
     - 513.5 / 534.8 / 552.5
     - 1,768
   * - 4
     - and a repeater on each branch over 70 um, measured to the
       partition's origin (wrong: 12 repeaters)
     - 421.0 to 423.9
     - 671.4 (mean, after 11 root delays)
     - 3,216
   * - 5
     - as 4, measured to the pins: 4 repeaters (52edf73)
     - 287.0 to 290.0
     - 534.3 (mean)
     - 1,791
   * - 6
     - a repeater every 35 um instead: 22 repeaters
     - 331.3 to 335.9
     - 579.8 (mean)
     - 2,102

On global-route wires (global route alone, no repair, read at SS):

.. list-table::
   :header-rows: 1

   * - trial
     - partition pins (ps)
     - registers min / mean / max (ps)
     - worst slew at a trunk buffer's input (ps)
   * - 2
     - 319.4 to 359.0
     - 521.8 / 593.9 / 629.5
     - not read
   * - 3 (after the stage's repair)
     - 326.8 to 368.4
     - 564.4 / 611.1 / 645.0
     - 245.3 (rtap_8 of the left half)
   * - 5
     - 349.9 to 360.2
     - 581.7 / 614.6 / 659.5
     - 127.0 (the port's net), 96.3 on the trunks
   * - 6
     - 443.5 to 464.9
     - 676.5 / 713.1 / 746.1
     - 100.2 (the port's net), 71.7 on the trunks

On trial 3's global route the left branch of the register trunk's root ran
up to the die's north edge and along it on M4 for about 85 um; the
partition trunk's left branch did the same. Trial 6's repeaters cost about
100 ps at the pins for five more BUFx16f on each path, so 52edf73 keeps one
repeater a long branch.

Trial 3, routed
===============

Global route with the stage's repair (13 overflowing cells; the clean
run's top at b39e249 had 21), detailed route in 27.5 minutes to 0 markers
(the clean run's top: 36 minutes), and the final stage on the routed
partition views of the fourth pass's bank_pair run (bc4b04d):

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (2e52b95)
     - trial 3
   * - setup at global route, after repair
     - -180.9 ps
     - -158.7 ps (TNS -5.96 ns)
   * - final stage: setup, TNS, hold (SS)
     - -209.7 ps, -20.25 ns, +27.2 ps
     - -174.1 ps, -14.55 ns, +28.8 ps
   * - partition pins, extracted (SS)
     - 540 to 594 ps (global route)
     - 337.0 to 384.0 ps (TT 264.7 to 306.4)
   * - top registers, extracted (SS)
     - 
     - 569.0 / 625.9 / 657.0 ps
   * - worst slew at a trunk buffer's input
     - 
     - 275.5 ps at SS, 266.6 ps at TT (the root's branches 194 to 267 ps
       at TT)
   * - flat setup, TNS, hold at SS (make flat-final)
     - -266.7 ps, -676.3 ns, +30.5 ps
     - -192.6 ps, -272.2 ns, +6.6 ps
   * - flat skew and insertion at SS
     - 183.4 ps, 900.3 ps
     - 93.1 ps (PASS), 661.9 ps (MISS)
   * - flat setup, hold, skew, insertion at FF
     - +10.6, +8.3, 124.9, 549.4 ps
     - +96.9, -6.7 (TNS -0.057 ns), 80.7, 443.7 ps

The flat hold miss at FF (-6.7 ps) follows the top's hold repair on the
partition's early views, whose clock lag (slow model, 225.8 to 276.2 ps)
is above the routed view's (205.5 to 262.9 ps). Trial 3's slew on the bare
root branches stays under Liberty's 320 ps but leaves little margin, which
52edf73 mends.

Trial 5, routed
===============

Trial 5 is the code of 52edf73 (and 66bf1f1, which gives the same
tree-stage figures). Global route with the stage's repair left 15
overflowing cells, worst setup -163.8 ps and hold -2.3 ps (TNS -4.41 ns);
on its wires the pins read 340.6 to 364.0 ps and the registers 588.6 /
614.2 / 649.0 ps. Detailed route reached 0 markers in eight rounds, and the
final stage ran on the same routed partition views as trial 3:

.. list-table::
   :header-rows: 1

   * - figure
     - trial 3
     - trial 5
   * - final stage: setup, TNS, hold (SS)
     - -174.1 ps, -14.55 ns, +28.8 ps
     - -182.4 ps, -12.80 ns, +2.2 ps
   * - partition pins, extracted (SS)
     - 337.0 to 384.0 ps
     - 355.0 to 379.9 ps
   * - top registers, extracted (SS)
     - 569.0 / 625.9 / 657.0 ps
     - 589.9 / 630.5 / 667.8 ps
   * - worst slew at a trunk buffer's input (TT, SS)
     - 266.6, 275.5 ps
     - 110.4, 121.5 ps
   * - flat setup, TNS, hold at SS
     - -192.6 ps, -272.2 ns, +6.6 ps
     - -197.9 ps, -369.2 ns, -22.9 ps
   * - flat skew and insertion at SS
     - 93.1 ps, 661.9 ps
     - 81.1 ps (PASS), 667.8 ps (MISS)
   * - flat setup, hold, skew, insertion at FF
     - +96.9, -6.7, 80.7, 443.7 ps
     - +74.4, -34.6 (TNS -0.358 ns), 59.7, 434.0 ps

The repeaters cut the trunk's slew by more than half and the skew by 12
ps. The flat hold miss at SS runs from a partition flop clocked at 524.3
ps (u_pair2's perr_sram) straight into u_core_ctrl.perr_sram_q[4], clocked
at 636.2 ps: once routed, the top's registers sit about 30 ps after the
partitions' mean flop, since their delay was set at the tree stage on
placement wires and on the early views' clock lag (251 ps against the
routed view's 234 ps). A balance on extracted wires against the routed
views, as the ECO stage's eco_balance.tcl does, is the next step; the ECO
stage is off by default and has not been run on this design.
