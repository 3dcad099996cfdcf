======================
Static drop of the top
======================

The clean run's top failed its static drop limit of 1.8% with 8.37% on VDD
and 6.42% on VSS, worst in u_pair7 (runs/clean_run.rst). This record traces
the drop to the top's M8/M9 mesh and to the feed points, and gives the
sign-off figures of the fix (commits 23bc63d and 7ba05e0).

Every figure here comes from the routed top of main at f1e4905
(7_2_route.odb of that commit's sign-off run, placed and routed on the
partition's early views). For each trial, the special nets were stripped
from a copy of that database and the grid of the trial was built again with
pdn_eu_regfile.tcl, then ``signoff run CONFIG --only ir --out DIR`` was run
on it. CONFIG is a private copy of signoff/eu_regfile.toml, kept out of the
repository, which points files.odb at the copy, reads the partition's early
views and sets macro_mw.bank_pair = 24.9, bank_pair's sign-off power in the
clean run, since no bank_pair sign-off existed in that build yet. Sign-off
counted 212 mW at TT, 199 mW of it in the partitions. The partition power
rests on the typical-only SRAM model, so every figure is an estimate.

Cause
=====

The top's power enters at one point per rail per 50 um bump and spreads
over the M8 and M9 straps, which were 1.6 um wide every 12.96 um for each
rail (12% of each layer). A link of that mesh between two crossings is
3.25 ohm. The feed points also sat midway between two M8 crossings, so a
bump's current (11.5 mA over a partition) first ran along one M9 strap for
up to 6.5 um. The bump array started half a pitch in from the south-west
corner, and its last column stood at x = 420 um on the 494.2 um die, so
the east end of u_pair7 lay 70 um from the nearest point.

We made each layer ideal in turn in OpenROAD's analyze_power_grid, with
sign-off's resistances and the partitions at 24.9 mW, on main's placed top
(6_cts.odb) with main's grid and points. The model read 8.55% on VDD against
sign-off's 8.31% on the routed database.

.. list-table::
   :header-rows: 1

   * - made ideal
     - VDD drop
   * - nothing
     - 8.55%
   * - V7
     - 8.45%
   * - V8
     - 8.24%
   * - M7, V6 and V7
     - 7.27%
   * - M8
     - 4.02%
   * - M9
     - 3.52%
   * - M8, M9 and V8
     - 0.81%

The mesh carried nine tenths of the drop, and the path below M8 into the
partition pins only the rest.

Fix
===

scripts/power_sources.tcl now centres a ten by four bump array on the die
and moves each point to the nearest crossing of its rail's M8 and M9 straps.
make power-sources fails when a point of the die has no feed point within
half a pitch plus half a strap pitch, and make power-sources-fails shows it
failing on the clean run's array (tests/cases/power_sources_corner.toml).

pdn_eu_regfile.tcl now draws the M8 and M9 straps 2.0 um wide at 1.0 um
spacing, every 6.0 um for each rail (a link of 1.20 ohm), and the M7 straps
every 6.48 um instead of 12.96. The M7 straps now cover 17.0% of the die,
against 9.2%, which is about 22% of the M7 tracks against 11%. The top's
signals took 4.1% of M7 at global route in the same run (7_1_grt.log).
The derivation is in the plan (Clock tree and power, Top supply grid).

Results
=======

Drop at each partition's worst node and at the worst top cell, in % of
0.70 V, as sign-off wrote them in ir/VDD.voltage.csv and ir/VSS.voltage.csv.

.. list-table::
   :header-rows: 1

   * - where
     - main's grid and points
     - main's grid, centred points
     - new grid and points
   * - u_pair0
     - 3.83 / 3.22
     - 1.73 / 1.76
     - 0.82 / 0.86
   * - u_pair1
     - 4.08 / 2.94
     - 1.67 / 1.53
     - 0.83 / 0.75
   * - u_pair2
     - 4.56 / 3.65
     - 1.96 / 1.86
     - 0.96 / 0.94
   * - u_pair3
     - 4.51 / 3.63
     - 1.75 / 1.66
     - 0.73 / 0.59
   * - u_pair4
     - 4.12 / 3.34
     - 1.18 / 1.26
     - 0.79 / 0.78
   * - u_pair5
     - 4.53 / 3.64
     - 1.71 / 1.35
     - 0.88 / 0.83
   * - u_pair6
     - 5.29 / 4.50
     - 1.97 / 1.87
     - 0.85 / 0.96
   * - u_pair7
     - 8.31 / 6.37
     - 1.72 / 1.64
     - 0.88 / 0.77
   * - top cells
     - 7.85 / 5.87
     - 1.68 / 1.62
     - 1.20 / 1.13
   * - ir check (VDD / VSS)
     - FAIL 8.31 / 6.37
     - FAIL 1.97 / 1.87
     - PASS 1.20 / 1.13

Each cell gives VDD / VSS. The centred points alone nearly met the limit,
as the plan's table predicts (1.9%), and the new grid leaves 0.6 points of
the 1.8%. The worst node is now a cluster of repair buffers in the strip's
first row above u_pair3 (place12625 at 211.7, 143.4 um), fed through the
strip's M5/M6 straps.

Sign-off lines of the last trial::

    PASS  ir           2 of 2 items passed, 257 s
            pass drop/VDD: 1.2027 % (at most 1.8), 8.42 mV at place12625 (211.653, 143.37)
            pass drop/VSS: 1.1256 % (at most 1.8), 7.88 mV at place12610 (211.437, 143.64)
            note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 40 points of power.sources

and of main's grid and points::

    FAIL  ir           0 of 2 items passed, 207 s
            fail drop/VDD: 8.306 % (at most 1.8), 58.1 mV at u_pair7 (461.808, 73.212)
            fail drop/VSS: 6.373 % (at most 1.8), 44.6 mV at u_pair7 (461.808, 72.828)

Rules of the kit's deck
=======================

Sign-off's drc was not run. As a cheaper look, the supply nets' M6 to M9
shapes and V6 to V8 cuts (DEF of the trial database without signal wires,
read by KLayout with the partition's LEF pins) were cut into two windows,
x 180 to 310 um by y 100 um to the top edge, and the east 74 um, and the
platform's asap7.lydrc was run on them at 2 threads (30 s each). The same
was done with main's grid.

.. list-table::
   :header-rows: 1

   * - rule
     - main's grid
     - new grid
   * - M8.S.8, M9.S.8 (1.0 um beside wide metal)
     - 20, 15
     - 0, 0
   * - V6.M7.AUX.2, V7.M8.AUX.2
     - on every cut
     - on every cut
   * - V8.W.1
     - 392, all on the window's cut edge
     - 446, all on the window's cut edge

The AUX.2 markers stand on every V6 and V7 cut of either grid, and the
clean run's sign-off drc passed with main's grid, so we take them as the
deck's own. The old straps' 0.4 um spacing broke M8.S.8 and M9.S.8, which
the new 1.0 um spacing clears.

Not checked
===========

The new grid was built on a database routed around the old one, so its
M7 straps cross some signal wires there. Routing, the grid check, sign-off's
drc and lvs with the new grid wait for a full run. Only pdngen's own
check_power_grid ran (every shape of both nets connected). The partitions'
power is the clean run's, not the present partition's.
