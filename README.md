# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile routed, run at fc0ae51](runs/eu_regfile_outline_run.png)

Release 1.2 is the latest release: `make signoff` at commit ca32abe from a
clean checkout (tag v1.2, runs/release_1.2.rst), bank_pair SIGNOFF PASS and
the top SIGNOFF OPEN on the outline goal alone. The partition is now 54.00
x 132.84 um and the top's die 476.9 x 176.0 um, 83,958 um2, inside the
outline goal of 84,000 um2.

Since 989f868 gathers pick from the edge after acceptance, as direct
sources do: the intake compares the lane addresses on the issue pins, so
it knows at acceptance how many picks a gather makes, and the pickers
hold the current source's lane words (runs/gather_rate.rst). Conflict-free
one-source gathers now issue every edge, where they issued every 4 at
f83f1c9, and a gather with k registers in its busiest bank every k edges.
Since 2d56329 a clear sweep that a core reset cuts short is performed
again after the reset, and since 9632504 the AHB crossings' core halves
take no core reset, so a STATUS read at the start of a core reset returns
the old value or CORE_RESET. The bench has a case for each
(`+test=gather_rate`, `sweep_reset`, `status_reset`); each failed at
f83f1c9 and passes now.

bank_pair, whose files did not change, was built again from an empty build
folder and signed off with the mended bench at 6a73bb5: SIGNOFF PASS, setup
+8.1 ps at SS, hold +5.1 ps at FF, the same figures as at fc0ae51. The top
is not laid out at the mended RTL. Its placement at 989f868 meets setup on
placement wires, but global route leaves 566 overflowing cells in the strip
over u_pair1 and u_pair2, where the cut carries 1,394 nets against 1,303
with the RTL of f83f1c9, which left 40 in the same flow; the flow stops
above 80. So there is no routed top, no top sign-off and no flat timing at
head. The top's last sign-off is that of the run at fc0ae51
(runs/outline_run.rst), at the RTL before the mends: setup -26.6 ps at SS
on 3 return-bus endpoints, every other item passing but the own checks'
flat clock, flat utilization and hand-off arcs. Every unmet item has a row
in signoff/pending with its figure and cause.

The top's ECO stage now keeps new cells out of global route's overflowing
cells, and the top's global-route repair holds slew to 70% of the limit
(362e7ee), for the ECO route that did not converge in the run at 75b33bd
(runs/release_1.3.rst). Neither has run yet. `make flat-final` now fails
on negative setup or hold slack at either corner (1c2c826); its two new
`-fails` cases have not run, since they need routed databases of both
levels.

## Targets and results

Every figure is from the run at fc0ae51 (runs/outline_run.rst: started
clean at 2a35205, resumed at bab8ad2 and fc0ae51) unless the row names
another run. The top's layout figures are therefore of the RTL before the
gather, sweep and STATUS mends; the bench figures and bank_pair's sign-off
are of the mended RTL, from bank_pair's sign-off at 6a73bb5. Timing is at SS (0.63 V, 100 C) with 5% derates and 35 ps
setup uncertainty, on routed and extracted layout. Paths through an SRAM
rest on its typical-only model, so those figures are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | sign-off bank_pair +8.1 ps at SS (met, again at 6a73bb5); top at the mended RTL not routed (global route left 566 overflowing cells at 989f868, MISS); before the mends top -26.6 ps on 3 endpoints, u_pair0 rd_data into u_pair7 ret_data through the partition model (MISS); flat +4.2 ps at SS, +263.8 ps at FF (met), the same path +15.2 ps flat | signoff, make flat-final, fc0ae51 |
| hold | met at every corner | sign-off bank_pair +5.1 ps (again at 6a73bb5), top +9.1 ps (FF); flat +26.7 ps at SS, +6.7 ps at FF (met) | signoff, make flat-final, fc0ae51 |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; sign-off sdc PASS | signoff, fc0ae51 |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; sign-off crossings PASS | signoff, fc0ae51 |
| modes | func and shift (100 MHz), full scan | both SDCs per level, both modes timed in sign-off; every flop on a chain (3,235 per partition, 2,295 in the top) | signoff, make check-final-<level>, fc0ae51 |
| core skew, insertion delay | 100 ps, 595 ps | flat skew 112.6 ps and insertion 655.9 ps at SS (MISS); 82.0 and 415.8 ps at FF; bank_pair 307.9 ps of latency and 49.2 ps of skew inside; wide trunk wires, partition tree variants and fewer trunk levels each moved insertion by under 10 ps | make flat-final, fc0ae51; runs/shared_trunk.rst |
| clock slew | 60 ps at TT | bank_pair 42.9 ps, top 33.6 ps (met) | signoff, fc0ae51 |
| slew | 320 ps | none over at either level by sign-off (top worst 295 ps at SS); sign-off judges no limit on partition pins, and u_pair7 ret_data[53] takes a 464 ps edge (see core clock) | signoff, fc0ae51 |
| SLVT share | at most 25% per level | bank_pair 1.8%, top 1.6% | make vt-final-<level>, fc0ae51 |
| banned cells | zero at every level | zero at both levels, tree, hold and repair buffers included | make vt-final-<level>, fc0ae51 |
| idle power | at most 15% of sustained, at SS | SS 14.4% (idle 10.606 mW, workload 73.626 mW standard cells); TT 11.5% (bab8ad2), reported only; SRAMs left out | make idle-power, fc0ae51 |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | bank_pair 0.31% (VDD), 0.32% (VSS); top 1.14% (VDD), 1.07% (VSS) | signoff, fc0ae51 |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; sign-off constrained and sdc PASS; port skew 29.2 ps (bank_pair) and 32.3 ps (top) at SS | signoff, fc0ae51 |
| rectangle | about 2.7:1 at 52% | 476.9 x 176.0 um (2.71:1), die 83,958 um2 inside the outline goal of 84,000 um2 (met); flat utilization 48.2% (MISS of the check's 49 to 55%) | make check-final-eu_regfile, signoff goals, fc0ae51 |
| channels | at most 12 um | 5.18 um | make check-final-eu_regfile, fc0ae51 |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | make check-final-eu_regfile, fc0ae51 |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | bank_pair 0 markers after eight rounds (62 min on 12 threads), top 0 markers after its route (seven rounds) and after each ECO round's route of the touched nets; sign-off drc, lvs and routing PASS at both levels | signoff, 2a35205 and fc0ae51 |
| direct issue interval | at most 2.0 | 2.0 | signoff bench, 6a73bb5 |
| direct latency | at most 8 cycles | 8 | signoff bench, 6a73bb5; pipeline model (make model, 843d6c5) |
| gather latency excess | at most 0 | -3 | signoff bench, 6a73bb5; pipeline model (make model, 843d6c5) |
| gather issue interval | at most 1.0 (conflict-free one-source gathers back to back) | 1.0; k edges for one-source gathers with k registers in the busiest bank and 2k for two-source ones (k = 1 to 16), exact in `+test=gather_rate`; 4.0 at f83f1c9 | signoff bench, 6a73bb5 |
| single-SRAM issue interval | recorded | 3.2 | signoff bench, 6a73bb5 |
| size | about 169,000 placed cells, 32 SRAMs | 8 x 21,453 + 21,251 = 192,875 placed standard cells (168,327 at synthesis), 32 SRAMs | signoff, fc0ae51 |
| reset X check | no control output unknown after reset | XCHECK PASS (Icarus, RTL from unknown state); fails without reset | make xcheck, 989f868 |
| scan shift | every chain shifts | SCAN PASS, 21 chains, 1,746 shift cycles on the routed netlists | make scan-sim, fc0ae51 |
| bench, coverage, mutants | bench passes; 90% lines and branches; mutants | PASS at both levels: bank_pair 100% lines and branches, 28 of 30 and 20 of 20 mutants (survivors: a write queue's count bit inverted in room_sram, eu_bank.sv:417, and wb_empty's writeback term stuck at 1, eu_bank.sv:430); top 99.3% lines, 98.3% branches, 29 of 30 and 19 of 20 (survivors: one slot's filled stuck at 1, eu_slots.sv:158, and a write-queue gate's reset term stuck at 0, eu_bank.sv:238); the pickers' hold of a gather's pending lanes (eu_pickers.sv, `else if (!hold)`) is not reached | make test (CI), 4a47647 |
| hand-off views | agree with the routed database and each other; Liberty no more than 10 ps optimistic against flat | view checks PASS at both levels (bank_pair 35, top 36 items); the top's Liberty is optimistic on 1,645 of 4,774 port arcs, by up to 54.0 ps (scan_out[1]) and 44.6 ps (operand outputs) on the earliest clock-to-output at FF (MISS); with 75b33bd's fixes, on the same databases, 1,538 arcs and up to 14.4 ps (operand outputs at FF, MISS; runs/handoff_arcs.rst); hrdata's 215 ps of release 1.2 is gone with the early-path companion models | make handoff-<level>, make handoff-arcs, fc0ae51; 75b33bd |

What is closed: bank_pair's sign-off (SIGNOFF PASS, at the mended RTL's
bench too); the gather issue rate and every bench figure at the mended
RTL; the three RTL faults' bench cases; the outline goal
(die 83,958 um2); flat setup and hold at SS and FF; at the top every
sign-off item but setup, hold, clock slew and slew, static drop, LVS and
DRC among them; scan shift, the X check, Vt and banned cells, idle power
at SS, the bench figures, coverage and mutants, the feed points' coverage
and the hand-off views' agreement with the layout.

What is open, with its cause (signoff/pending has a row for each):

* The top at the mended RTL has no layout. Global route of its placement
  at 989f868 left 566 overflowing cells in the strip over u_pair1 and
  u_pair2 (the flow stops above 80): at x = 110 um 1,394 nets cross, 91
  more than with the RTL of f83f1c9, since both the pin sums into the lane
  words and the lane bus out of them cross that cut. A placement region
  for the lane words acted as a fence and was reverted. Trial placement
  settings left 157 overflowing cells (routability-driven placement, with
  setup -83.8 ps after the tree) and 304 (density 0.55), both still over
  the flow's limit (runs/gather_rate.rst). So the mended design has no top sign-off, no
  flat timing and no hand-off figures; the items below are from the run
  at fc0ae51, before the mends.
* The top's own setup, -26.6 ps at SS on 3 endpoints from u_pair0's
  rd_data into u_pair7's ret_data, the return bus across the whole row.
  The last strip wire reaches the partition pin with a 464 ps edge, which
  the partition's Liberty model gave no limit, and the model's setup time
  at that edge is 138 ps; flat timing with the partition's own netlist and
  parasitics passes the same path with +15.2 ps. Two ECO rounds on
  extracted wires (the second since fc0ae51) estimated +5.1 and +5.6 ps
  after repair and the sign-off figure after each was 38 and 32 ps below
  that: the estimates of the strip nets the stage changes are optimistic
  (runs/eco_estimates.rst). The models' data inputs carry the cells' 320
  ps max_transition since a8b1ab7, so that the top repairs those edges.
  In the run at 75b33bd the top's placement buffered 1,033 such nets
  (2,081 buffers); global route read -57.1 ps with 40 overflowing cells,
  all in the strip over u_pair1 and u_pair2, and the first ECO round's
  route of the 822 nets it touched did not converge there (14,276
  markers after eight rounds; routing every net again, tried at 0c9b0e1
  and reverted, was worse). The top was not signed off in that run
  (runs/release_1.3.rst). The ECO's keep-out of global route's
  overflowing cells and the 70% slew repair at global route (362e7ee) are
  meant for that and have not run.
* Flat insertion delay, 655.9 ps against 595 ps, and skew, 112.6 against
  100 ps. Three attempts (wide trunk wires, partition tree variants, fewer
  trunk levels) each moved insertion by under 10 ps; the partition's own
  tree (308 ps, deep because of its clock gates) is what is left.
* Flat utilization, 48.2% against 49 to 55%, on the largest die that the
  outline goal allows; a smaller die needs a smaller partition, and the
  51.84 x 127.17 um partition did not route (runs/second_pass.rst).
* The top's Liberty models are optimistic against flat timing on 1,645 of
  4,774 arcs at fc0ae51: the earliest clock-to-output at FF of scan_out
  (54.0 ps) and the operand outputs (44.6 ps). Traced on opnd_data0[6]
  (runs/handoff_arcs.rst): the check derated the flat run but not the
  model, whose arcs are nominal, and the top's views took the partition's
  latest clock-to-output for their early paths. With both fixed (75b33bd)
  and measured on the same databases, 1,538 arcs remain over 10 ps, the
  operand outputs by up to 14.4 ps; the rest (the partition's clock pin
  and its earliest arc, about 8 ps without derates) was not traced.

Other weaknesses: until fc0ae51 every extraction of the top used the
fitted estimate's 22.8 ohm on every via where sign-off uses the kit's
figures, so the flow's extracted timing of the top, flat timing included,
was about 30 ps pessimistic on long paths in every run before it; the
figures of earlier run records carry that. The run at fc0ae51 was resumed
twice in one build folder, so no clean make signoff has run at a commit
with the 54.00 x 132.84 um partition to its end. The partition's timing
model gives a 464 ps edge at a pin that flat timing sees far faster, and
how the top's sign-off and flat timing reach such different edges on the
same wire was not traced. The top's hold buffers (1,742 at the tree
stage) and global route's overflow (50 cells, limit 80) stay high with the
derated models. The writeback lanes' -15 ps minimum input delay holds in
func mode only, shift mode keeps 0 on them; the second pass's two LVS
shorts were not traced, though LVS has passed in every run since; the
reset of the lane candidates' valid is not covered by any test. At the
mended RTL, after a core reset that cuts a sweep short, issue_ready and
wb_ready are high for 5 to 14 edges before the sweep is requested again
(the interface says that transfers taken then finish before it); the
pickers' hold of a gather's pending lanes is not reached by the bench; the
pin adders into the lane words read -31.8 ps in synthesis before
placement and are left to the flow's repair; the bench's sweep_reset
point in the drain phase is placed from an estimate of the drain's length;
the four mutant survivors above have no better test yet. Some RTL
blocks and the stages' opening lines still share code that `duplicates`
lists.

## Layout

| file | what |
|---|---|
| doc/plan.rst | the specification: levels, pipeline, floorplan, clocking and budgets |
| doc/interface.rst | every port and register, with the outcome wherever requests meet |
| doc/integration.rst | views, budgets, pins and power for the integrator |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, reference model and the SRAM's simulation model |
| model/ | Murphi models of a bank's queues and of the operand pipeline (`make model`) |
| constraints/ | SDC by level and mode |
| flow/ | synthesis set-up (ORFS) and our own OpenROAD stages |
| scripts/ | cell list, Vt report, floorplan check, layout picture |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records and layout pictures |

## Use

Tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with its built-in SystemVerilog reader, Verilator, OpenSTA
and KLayout. `make model` installs Debian's `rumur` when it is missing.

The test command, which CI runs:

    make test

It runs `signoff lock`; `signoff run --only lock,design,bench,coverage,mutants`
on both levels; and the flow of bank_pair through global and detailed
placement with checks that stop on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply, the
floorplan and scan check, the cell-list and Vt-report self-tests, and
`signoff run --early` on bank_pair's placed database and on the top's
synthesized netlist. Every project check is also run on a bad input and must
fail there.

Other targets: `make synth`, `make detail-place-<level>`, `make
report-<level>`, `make groute-<level>`, `make cts-<level>`, `make
route-<level>`, `make gds-<level>`, `make views-<level>`, `make
handoff-<level>`, `make vt-report-<level> VT_INPUT=<odb>`, `make
png-<level>`, `make model`. `make handoff-<level>` copies the hand-off
views and runs `make handoff-check-<level>` on them, and `make
handoff-arcs` compares the top's Liberty arcs with flat timing of the
routed design. Own checks of the routed levels, each with a `-fails` twin that must fail on a bad input where one is written: `make
flat-final`, `make idle-power`, `make power-sources`, `make
check-final-<level>`, `make scan-sim`, `make xcheck`, `make
handoff-check-<level>`, `make handoff-arcs`. `make signoff`
rebuilds both levels to GDS, runs `signoff` on each and then every own
check. `make eco-<level>` runs the ECO stage on the routed database,
which rebalances the top's registers against the routed partition's views,
repairs slew, setup and hold on extracted wires and routes only the nets it
touched. It is the top's last stage by default (`PNR_ECO_eu_regfile ?= 1`),
in two rounds (`PNR_ECO_ROUNDS_eu_regfile ?= 2`: 11 and 7 minutes at
fc0ae51), each on the previous database extracted again with the kit's via
resistances; it is off in bank_pair (`PNR_ECO_bank_pair ?= 0`), where its
route takes about as long a round as the partition's own route. The views
stage writes beside each Liberty model an early-path companion,
`<level>_<corner>_min.lib`, for a timer to read with `read_liberty -min`.

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
