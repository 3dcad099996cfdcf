==================================================
Partition budgets, port registers and layer choice
==================================================

Trials after release 1.1 (5989190, runs/release_1.1.rst), each aimed at a
failing item of that release, and the changes that came of them. Each trial
ran a few stages, not the whole flow; the figures are from their logs and
reports, and from probes on release 1.1's routed and extracted databases.

Where release 1.1's partition lost its slack
============================================

Probes read bank_pair's routed netlist and extracted wires (the flat run's
copies) at SS and FF in func mode, the worst path from or to each port
group. The probe's figures sit up to 6 ps from sign-off's (coll_head_done
-13.9 ps against -7.6 ps), so only differences are read from them.

* coll_head_done: register (clock-to-output 79.1 ps), inverter 15.3 ps,
  port buffer 25.0 ps, with the register's leaf 9 ps later than the clock
  reference; the output budget of 1,026 ps leaves 115 ps. The same
  partition's path from coll_all_done into its output clock gates had
  87.2 ps to spare.
* ret_valid[10] into lane 1's last_tag_q: +2.1 ps in the probe, -4.2 ps in
  sign-off. At global route every endpoint but coll_head_done had been
  repaired to 10 ps or more, so routing took up to 14 ps from it. The
  ret_mask path into the same register ran through a 38.2 ps hold buffer at
  its pin.
* Hold buffers: 1,288 in the partition, 459 of them within a few buffers of
  an input pin (wb_data 257, req_mask 71, ret_mask 29, ret_tag 26, req_tag
  25, wb_reg 17, req_row 12, wb_thread 9, ret_valid 7 and five more),
  because every input's minimum delay was 0.

Flat timing of the same release (make flat-final at 5989190) gave the loop
and the earliest arrivals:

* The release loop closed with 29.4 ps to spare: 124 ps from u_pair0's
  clock to its coll_head_done pin, 530 ps through the top's AND to
  u_pair6's coll_all_done pin, then 189.5 ps inside u_pair6 to its output
  gate's enable, 32.8 ps of that in a hold buffer at the pin.
* Earliest arrival at FF on each input group, against the partition's mean
  early register clock arrival (a probe on the flat run, all eight copies):
  req_* 20.8 ps, ret_* 47.2, coll_alloc and coll_used 52.5, wb_sweep and
  wb_inject 52.4, rst_n 90.0, coll_all_done 93.8; from the top's ports
  wb_lane_en 9.9, wb_data 21.9, wb_reg 22.8, wb_thread 23.6, wb_valid 43.3,
  opnd_ready 36.9.
* Flat hold at FF failed on wb_lane_en[2] into u_pair1 (-3.2 ps); wb_data
  held by 1.0 ps. The partition's own check on those pins read about 17 ps.

The new budgets (plan, section Partition port budgets) follow from these:
coll_head_done 1,000 ps and coll_all_done 660 ps, minimum input delays of
about two thirds of the earliest arrival on register-driven inputs (req_*
15, ret_* 30, collector control and sweep 35, rst_n and coll_all_done 60),
and -15 ps on the writeback lanes.

Partition to global route
=========================

bank_pair from synthesis to global route, on release 1.1's cell list, one
change set at a time:

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers after the tree
     - worst setup at global route
     - worst endpoint
   * - round-trip budgets and 25 ps setup margin at global route
     - 1,289
     - +1.1 ps
     - rd_valid[1]: register 78.3 ps, inverter, two buffers; 143 ps to the
       pin against 150
   * - as above, with the minimum input delays
     - 1,198
     - -11.4 ps
     - rd_data[6]: its register's leaf 24 ps later than the reference
   * - as above, with the registers behind rd_* and coll_head_done in SLVT
     - 1,278
     - +20.9 ps
     - rd_data[25]

The outputs onto the return bus and into the release AND have about 150 ps
from the clock reference to the pin, and their three cells take 120 to
140 ps, so the tree's spread of ±25 ps over the leaves decides them from one
run to the next. The SLVT register (same footprint) takes the spread out of
play; the floorplan stage swaps the registers behind rd_valid, rd_tag,
rd_mask, rd_data and coll_head_done (port_registers.tcl). The first version
of the swap took every output's register (329 of them); only those five
groups are tight, and the others (opnd_data, req_credit, perr_*, wb_*,
250 ps or more to spare) keep theirs, since SLVT leaks several times more
and idle power at SS is at 14.1% of the 15% limit. The hold buffer count of
the third trial was read from its tree stage; why it came out above the
second's was not traced.

The top's return bus across the die
===================================

After release 1.1 the top was run again from placement (runs/release_1.1.rst,
section Top again after the release) and missed setup by 48.6 ps on u_pair0's
rd_data[6] into u_pair7. On that path one BUFx24 drives 105 fF to five
partitions, and the wire to u_pair7 took 409.9 ps with 1.23 ns of slew.
Layer by layer, that net's guides at global route held 106.6 um on M2,
93.5 on M3, 72.4 on M4 and 147.1 on M6; after the ECO stage its wire held
126.6 um on M2 and 161.3 on M4. At the top's calibrated wire RC, M2 and M3
have about 33 ohm/um and M6 12.

Global route again on that run's tree (6_cts.odb), the stage as it stands
against the same with -resistance_aware:

.. list-table::
   :header-rows: 1

   * - figure
     - as it stands
     - resistance-aware
   * - worst setup after the stage's repair
     - -3.5 ps
     - +8.4 ps
   * - overflowing cells
     - 30
     - 30
   * - return-bus guides on M2 / M4 / M6 / M7 (um)
     - 91,014 / 118,169 / 86,358 / 15,882
     - 88,372 / 119,471 / 89,914 / 20,138

The option moves little wire but gains 11.9 ps at global route, and the top
now routes with it (PNR_GRT_RESISTANCE_AWARE). The resistance-aware database
was then routed (8 threads, 17 minutes, 0 markers) and its ECO stage run:
before the ECO's repair the extracted design read -50.2 ps with 428 slew
violations, after it +5.4 ps estimated, 225 cells resized and 819 nets
routed again with 0 markers. The routed design reads about 55 ps worse than
global route on this path class in both runs, so the option does not cure
the difference between global and detailed route on the strip; that
difference was not traced further. The ECO stage's result was not extracted
and timed again.
