=====================================
make signoff from a clean checkout
=====================================

A fresh clone of main at b39e249, with an empty build folder, ran ``make
signoff`` on 15 cores from 00:20 and reached its end at 05:48 (5 h 28 min,
``real 327m44s``): both levels to GDS, views and hand-off, ``signoff run
--record`` on each, and every own check. make exits with an error, since
two own checks fail (the routed top's floorplan check and flat-final), as
the misses below say.
The RTL is the frozen RTL (0f46a54); the design is the fourth pass's
(runs/fourth_pass.rst). Figures are at SS in func mode unless stated, and
those of the SRAMs rest on the typical-only SRAM model, so they are
estimates.

Run
===

.. list-table::
   :header-rows: 1

   * - step
     - bank_pair
     - eu_regfile
   * - synthesis
     - 00:20 to 00:23
     - 00:20 to 00:21
   * - floorplan to detailed placement
     - to 00:30
     - 00:41 to 00:47 (on bank_pair's early views)
   * - tree stage
     - to 00:37
     - to 00:54
   * - global route with repair
     - to 00:51
     - to 01:48 (21 overflowing cells)
   * - detailed route
     - to 04:14 (3 h 20 min; 12,377, 3,388, 2,591, 262, 87, 6, 1, 0
       markers over eight rounds)
     - to 02:27 (36 min; 0 markers after seven rounds)
   * - final stage, GDS, views, hand-off
     - to 04:19
     - 04:29 to 04:35, on bank_pair's routed views
   * - signoff
     - SIGNOFF OPEN (slack)
     - SIGNOFF FAIL (ir, and the stale macros row), 04:35 to 05:07
   * - own checks (both levels)
     - 05:07 to 05:48
     - 

The partition's detailed route is the long pole, as on the fourth pass
(3 h 40 min then); the top waited two hours for its views.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - bank_pair
     - eu_regfile
   * - placed standard cells
     - 24,460 (66.2% of the core with the SRAMs)
     - 24,948, of them 5,680 hold buffers
   * - setup at SS, TT, FF
     - -172.6, -58.5, -29.3 ps (1,608 of 6,635 endpoints at SS, TNS -166.9
       ns; rd_* outputs -109.6 ps)
     - -189.5, -17.4, +68.9 ps (385 of 10,957 endpoints at SS, TNS -11.55
       ns)
   * - hold, worst corner
     - +5.2 ps at FF
     - -1.4 ps at FF on one endpoint (u_pickers.req_row[126] into
       u_pair2/req_row[14])
   * - clock
     - latency 315.8 ps, skew 41.1 ps, slew 54.4 ps
     - port-register skew 56.4 ps, slew 32.7 ps (pass)
   * - router markers, sign-off drc
     - 0, 0
     - 0, 0
   * - static drop (limit)
     - 0.36% (0.7%)
     - 8.37% VDD, 6.42% VSS (1.8%), worst in u_pair7
   * - electrical
     - pass
     - 131 pins over 320 ps at SS (worst 396 ps at place13916/A)
   * - SLVT share, banned cells
     - 22.7%, 0
     - 4.4%, 0
   * - floorplan check, routed
     - PASS
     - FAIL: flat utilization 48.8% against 49 to 55%

Own checks, on the routed netlists and extracted parasitics: scan shift
passes on all 21 chains (27,746 scan flops, 1,723 shift cycles), the reset
X check passes, the supply points match the top's M9 straps, and the idle
power ratio is 11.5% (idle 11.04 mW, workload 95.94 mW of standard cells,
limit 15%). make flat-final:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (TNS)
     - hold (TNS)
     - skew
     - insertion
   * - SS
     - -275.6 ps (-570.9 ns)
     - +11.4 ps
     - 215.7 ps (MISS)
     - 894.0 ps (MISS)
   * - FF
     - +12.1 ps
     - -14.9 ps (-0.058 ns, MISS)
     - 141.3 ps (MISS)
     - 540.9 ps

runs/clock_trunk.rst traces the clock misses to the repair's buffers on
the top's trunks.

The top's static drop
=====================

The top's drop is new in this run. Its sign-off gives each partition
instance the power of bank_pair's own sign-off (24.9 mW), which it reads
from the build folder; the fourth pass's top run had no bank_pair run
there, counted the partitions at 0 W and read 1.53%. With 200 mW drawn
through the partitions' M6 pins, every partition reads 3.9 to 5.3% and
u_pair7 8.37%. The feed points follow the plan's bump array every 50 um,
started half a pitch in from the south-west corner, and on the 494.2 um
die the last column stands at x = 420 um, so u_pair7 has none above it. A
trial with the same array centred on the die (``signoff run --only ir`` on
this run's database) read 4.55%, with every partition between 3.0 and
4.6%, so the array's position is not the main cause. The top's grid into
the partitions needs rework, and the row eu_regfile:ir in signoff/pending
holds it.

Report lines
============

From the run's log (the floorplan check's lines are the routed top's, and
the Vt report passed at both levels)::

    SIGNOFF OPEN bank_pair (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL eu_regfile (not signed off): 24 passed; failed: macros, ir; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL flat utilization 0.488 (52% planned)
    CHECK FLOORPLAN FAIL: 1
    VT REPORT PASS
    SCAN PASS, 21 chains, 1723 shift cycles
    XCHECK PASS at 371.616 ns
    FLAT TIMING corner slow setup_wns_ps -275.6 setup_tns_ns -570.891 hold_wns_ps 11.4 hold_tns_ns 0.000 clocks propagated
    FLAT CLOCK clk corner slow sinks 27579 insertion_ps 894.0 skew_ps 215.7 limits 595 100
    FLAT TIMING corner fast setup_wns_ps 12.1 setup_tns_ns 0.000 hold_wns_ps -14.9 hold_tns_ns -0.058 clocks propagated
    FLAT CLOCK clk corner fast sinks 27579 insertion_ps 540.9 skew_ps 141.3 limits 595 100
    IDLE POWER idle 11.044 mW workload 95.936 mW ratio 11.5% limit 15%

The top's macros check failed only on its pending row, which is removed
now that the partition's early and routed abstracts agree. With the
pending rows of this commit (eu_regfile:macros gone, eu_regfile:ir added),
``signoff run signoff/eu_regfile.toml`` was run again on the same build
folder, after the run (37 minutes, drc most of it)::

    SIGNOFF OPEN eu_regfile (not signed off): 26 passed; open: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

