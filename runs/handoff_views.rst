=========================
Hand-off views at f1e4905
=========================

The hand-off views of both levels agree with their routed databases and
with each other, but the top's Liberty models are optimistic against flat
timing of the same routed design, on 3,179 of the 4,774 port arcs compared.

Every figure here comes from the ``make signoff`` build of main at f1e4905
(make signoff with the return-bus RTL): its 8_final.odb, 8_final.gds and
views/ of each level, copied into our own build folder, and the flat
netlists and extracted SPEF its ``make flat-final`` wrote. No full run has
used the new hand-off rules yet. ``make handoff-<level>`` was run with
``make -o`` on the copied GDS and views, so the copy and the check ran but
no stage was rebuilt.

Views against the database
==========================

``make handoff-check-<level>`` passes at both levels, 25 checks on
bank_pair and 26 on the top, where the top's folder also carries bank_pair.v
and its netlist has the database's eight bank_pair instances.

::

  PASS LEF outline 494.208 x 180.9 um against the database's 494.208 x 180.9 um at (0, 0)
  PASS LEF pins: 2422 in the LEF, 2422 in the database
  PASS every LEF pin shape is where the database has it
  PASS GDS top cell's bounding box (0, 0) to (494.208, 180.9) against the LEF outline 494.208 x 180.9 um
  PASS pin labels: 2422 in the GDS, 2422 in the LEF
  PASS slow Liberty pins: 2420 in the slow Liberty, 2420 in the netlist
  PASS fast Liberty is written at 0.77 V and 0 C (expected 0.77 V and 0 C)
  HANDOFF CHECK eu_regfile PASS: 26 passed, 0 failed

``make handoff-check-fails-<level>`` feeds the check ten broken copies of
the views (a LEF pin renamed, the LEF outline one column wider, a LEF pin
on M7, a Liberty bus bit dropped, a Liberty bus one bit wider, the fast
model in place of the slow one, a netlist input turned into an output, no
fast SPEF, a GDS label renamed and a GDS shape past the outline). Each
fails with the FAIL line expected, at both levels.

Liberty arcs against flat timing
================================

``make handoff-arcs`` times the top at each corner twice in OpenSTA, once
flat from the routed netlists and extracted parasitics and once as the
Liberty cell alone, under the constraints the models were written with
(func clocks, 5 fF loads, no driving cell, scan_en and test_mode free,
the crossing bounds) and port delays of 0 at the clock port. Both sessions
propagate the clocks. Only the flat session gets the 5% derates, since the
model's arcs are meant to carry them already. A port's setup time is then
the period less its setup slack, its hold time the negative of its hold
slack, and its clock-to-output the period less the setup slack or the hold
slack itself. Optimism is the model's slack less the flat slack, so a
positive figure is a promise the design does not keep. The check allows
10 ps for the interpolation of the model's tables.

.. list-table:: Worst bit of each port group at SS (setup time, latest clock-to-output, ps)
   :header-rows: 1

   * - ports
     - worst bit
     - Liberty
     - flat
     - optimism
   * - issue_* inputs
     - issue_valid
     - 19.1
     - 66.8
     - 47.7
   * - wb_* inputs
     - wb_valid
     - 29.6
     - 86.9
     - 57.3
   * - opnd_ready
     - opnd_ready
     - 18.9
     - 32.3
     - 13.4
   * - rst_n
     - rst_n
     - -132.5
     - -92.3
     - 40.2
   * - scan_in[19:0]
     - scan_in[15]
     - -86.0
     - 22.3
     - 108.3
   * - scan_en
     - scan_en
     - 1776.4
     - 1908.5
     - 132.1
   * - test_mode
     - test_mode
     - 357.2
     - 379.2
     - 22.0
   * - AHB inputs, scan_in[20]
     - hresetn
     - 361.3
     - 384.2
     - 22.9
   * - opnd_data0 to 2
     - opnd_data2[190]
     - 717.3
     - 726.0
     - 8.7
   * - issue_ready, wb_ready, opnd_valid
     - opnd_valid
     - 858.5
     - 888.8
     - 30.3
   * - parity_error
     - parity_error
     - 709.1
     - 728.7
     - 19.6
   * - scan_out
     - scan_out[18]
     - 917.3
     - 950.6
     - 33.3
   * - hrdata
     - hrdata[3]
     - 710.5
     - 731.4
     - 20.9

.. list-table:: Worst bit of each port group at FF (hold time, earliest clock-to-output, ps)
   :header-rows: 1

   * - ports
     - worst bit
     - Liberty
     - flat
     - optimism
   * - issue_* inputs
     - issue_lane_addr[106]
     - 255.8
     - 278.4
     - 22.6
   * - wb_* inputs
     - wb_lane_en[5]
     - 268.5
     - 298.1
     - 29.6
   * - opnd_ready
     - opnd_ready
     - 254.0
     - 283.8
     - 29.8
   * - rst_n
     - rst_n
     - 284.2
     - 303.5
     - 19.3
   * - scan_in[19:0]
     - scan_in[18]
     - 209.7
     - 233.5
     - 23.8
   * - scan_en
     - scan_en
     - 324.7
     - 344.9
     - 20.2
   * - test_mode
     - test_mode
     - 191.2
     - 208.6
     - 17.4
   * - AHB inputs, scan_in[20]
     - scan_in[20]
     - -83.0
     - -74.4
     - 8.6
   * - opnd_data0 to 2
     - opnd_data2[136]
     - 460.9
     - 406.7
     - 54.2
   * - issue_ready, wb_ready, opnd_valid
     - opnd_valid
     - 535.8
     - 486.0
     - 49.8
   * - parity_error
     - parity_error
     - 430.7
     - 389.0
     - 41.7
   * - scan_out
     - scan_out[3]
     - 635.1
     - 552.4
     - 82.7
   * - hrdata
     - hrdata[3]
     - 351.6
     - 121.1
     - 230.5

The largest optimism is on hrdata at FF: hrdata[3] 230.5 ps, hrdata[1]
219.9 ps, hrdata[2] 214.5 ps, hrdata[7] 198.6 ps and hrdata[0] 196.9 ps.
Every core input misses the 10 ps at both corners (740 bits), and so does
every core output's earliest clock-to-output at FF (1,540 bits), while the
latest clock-to-output of the core outputs at SS is within 10 ps on all but
4 bits. The AHB inputs and scan_in[20] are within it at FF and on 25 of
their 32 bits at SS. The 31 unused or constant ports (hreadyout, hresp,
haddr[1:0], hsize, hburst, hprot, htrans[0] and hwdata[31:16]) have
neither an arc nor a flat path.

Cause
=====

The hold side is the derate the model does not carry. issue_valid at FF
reaches its flop in 73.2 ps behind a capture clock of 347.8 ps and a hold
time of 5.1 ps, so the flat hold time is 279.7 ps. Without the 0.95 and
1.05 derates, 347.8 / 1.05 + 5.1 - 73.2 / 0.95 = 259.3 ps, exactly the
model's figure. Timing the model with the derates applied to its cell makes
its latest clock-to-output pessimistic by up to 34 ps at SS, so those arcs
carry part of it. Its setup and hold times do not move, since cell derates
leave checks alone.

hrdata's earliest clock-to-output is not a derate. The flat earliest path
leaves u_ahb.ahb_read and passes two gates and the port buffer in 121.1 ps,
while the model's 351.6 ps is close to the latest path at FF (374.1 ps), so
the model has lost the short path through the read enable. scan_en and the
scan inputs reach every flop's scan input through a buffer tree of their
own, and their larger figures were not traced.

The fast model also gives clk a minimum clock tree path of 299.9 ps (rise)
and a maximum of 223.5 ps, the wrong way round. The slow model's 446.4 and
555.9 ps are in order.

The fix is in the views stage, which is outside this change: write the
models with the derates on the paths inside the block, and find why the
read enable's path is dropped. Until then the integration notes give the
integrator the differences above as extra budget.

Not run or not checked
======================

The check ran on copies of the f1e4905 views, not inside a full make
signoff. Neither a driving cell nor the models' load tables was varied, so
the comparison holds at zero input slew and 5 fF only. The typical model,
the shift mode and the content of the SPEF files beyond their design name
were not compared. No port's worst path passes through an SRAM (the
comparison looks for fakeram7_256x34 on each), so the SRAM's typical-only
model does not enter these figures directly, although it is in both sessions.
