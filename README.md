# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile routed, release 1.0](runs/eu_regfile_release_1.0.png)

Release 1.0 is `make signoff` at commit 005e887 from a clean checkout
(tag v1.0, runs/release_1.0.rst). It is not signed off. bank_pair reads
SIGNOFF FAIL: one clock pin over the 60 ps slew limit (72.4 ps) and 25
scan enable pins over 320 ps, which had no pending row at the time of the
run (the rows are there now), and setup -9.5 ps. The top reads SIGNOFF OPEN on setup (-73.1 ps on 24 endpoints),
slew (42 pins), the partition's verdict and the outline goal (89,402
against 84,000 um2). Flat, routed and extracted, setup misses by 157.3 ps
at SS on 195 endpoints and the clock's insertion delay by 76 ps (671.4
against 595 ps); flat utilization is 45.1% against 49 to 55%. Every
unmet item has a row in signoff/pending with its figure and cause. Static
drop, hold, skew, LVS, DRC, scan, the X check, Vt and banned cells, idle
power and every bench figure pass.

## Targets and results

Every figure is from release 1.0 (005e887, runs/release_1.0.rst) unless the
row names another run. Timing is at SS (0.63 V, 100 C) with 5% derates and
35 ps setup uncertainty, on routed and extracted layout. Paths through an
SRAM rest on its typical-only model, so those figures are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | sign-off bank_pair -9.5 ps at SS on 11 endpoints (req_row into the read-forward word), coll_head_done output -13.6 ps; top -73.1 ps on 24 endpoints (pickers' req_row into u_pair6), TNS -0.39 ns; flat -157.3 ps at SS (TNS -11.47 ns, 195 endpoints, 170 of them req_row into read_forward_word), +262.5 ps at FF (MISS) | signoff, make flat-final, 005e887 |
| hold | met at every corner | sign-off bank_pair +2.1 ps, top +10.2 ps (FF); flat +28.8 ps at SS, +5.8 ps at FF | signoff, make flat-final, 005e887 |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; sign-off sdc PASS | signoff, 005e887 |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; sign-off crossings PASS | signoff, 005e887 |
| modes | func and shift (100 MHz), full scan | both SDCs per level, both modes signed off; every flop on a chain (3,235 per partition, 2,250 in the top) | signoff, make check-final-<level>, 005e887 |
| core skew, insertion delay | 100 ps, 595 ps | flat skew 87.9 ps (met) and insertion 671.4 ps (MISS) at SS; 78.4 and 448.9 ps at FF; inside bank_pair 303 ps of latency | make flat-final, 005e887; wide trunk wires and partition tree variants, runs/shared_trunk.rst |
| clock slew | 60 ps at TT | top met; bank_pair 72.4 ps on one pin (MISS) | signoff, 005e887 |
| slew | 320 ps | bank_pair 25 pins over, worst 337 ps; top 42 pins over, worst 356 ps (MISS) | signoff, 005e887 |
| SLVT share | at most 25% per level | bank_pair 0.8%, top 1.8% | make vt-final-<level>, 005e887 |
| banned cells | zero at every level | zero at both levels, tree, hold and repair buffers included | make vt-final-<level>, 005e887 |
| idle power | at most 15% of sustained, at SS | SS 13.9% (idle 10.085 mW, workload 72.454 mW standard cells); TT 11.2%, reported only; SRAMs left out | make idle-power, 005e887 |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | bank_pair 0.26% (VDD), 0.27% (VSS); top 1.01% (VDD), 1.02% (VSS) | signoff, 005e887 |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; sign-off constrained and sdc PASS; clock port skew within limits at both levels | signoff, 005e887 |
| rectangle | about 2.7:1 at 52% | 494.2 x 180.9 um, core 2.75:1; flat utilization 45.1% (MISS of the check's 49 to 55%); die 89,402 um2 against the outline goal of 84,000 um2 (MISS) | make check-final-eu_regfile, signoff goals, 005e887 |
| channels | at most 12 um | 5.18 um | make check-final-eu_regfile, 005e887 |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | make check-final-eu_regfile, 005e887 |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | bank_pair 0 markers after nine rounds (2 h 13 min), top 0 markers after its route and its ECO route; sign-off drc, lvs and routing PASS at both levels | signoff, 005e887 |
| direct issue interval | at most 2.0 | 2.0 | signoff bench, 005e887 |
| direct latency | at most 8 cycles | 8 | signoff bench, 005e887; pipeline model (make model) |
| gather latency excess | at most 0 | -1 | signoff bench, 005e887 |
| single-SRAM issue interval | recorded | 3.2 | signoff bench, 005e887 |
| size | about 169,000 placed cells, 32 SRAMs | 8 x 21,327 + 21,671 = 192,287 placed standard cells (168,299 at synthesis), 32 SRAMs | make vt-final-<level>, 005e887 |
| reset X check | no control output unknown after reset | XCHECK PASS (Icarus, RTL from unknown state); fails without reset | make xcheck, 005e887 |
| scan shift | every chain shifts | SCAN PASS, 21 chains, 1,746 shift cycles on the routed netlists | make scan-sim, 005e887 |
| bench, coverage, mutants | bench passes; 90% lines and branches; mutants | PASS at both levels: bank_pair 100% lines and branches, 29 of 30 and 20 of 20 mutants; top 98.7% lines, 97.4% branches, 29 of 30 and 18 of 20 (survivors: u_pickers.bank_need[1] inverted, an address-table write stuck at 1, a write-queue gate's reset term stuck at 0; runs/mutants.rst) | signoff, 005e887 |
| hand-off views | agree with the routed database and each other; Liberty no more than 10 ps optimistic against flat | view checks PASS at both levels (bank_pair 25, top 26), each of ten broken copies fails; the top's Liberty is optimistic on 3,182 of 4,774 port arcs, by up to 237.9 ps on hrdata's earliest clock-to-output at FF (MISS) | make handoff-check-<level>, make handoff-arcs on the release databases, runs/release_1.0.rst |

What is closed: static drop at both levels, hold at every corner, flat
skew, LVS and DRC, scan shift, the X check, Vt and banned cells, idle
power, the bench figures, coverage and mutants, the feed points' coverage
and the hand-off views' agreement with the layout.

What is open, with its cause (signoff/pending has a row for each):

* Setup. Flat, 170 of the 195 failing endpoints are the pickers' req_row
  into the banks' read-forward word. The picker registers sit under other
  partitions' clock taps, so the shared trunk (runs/shared_trunk.rst)
  leaves only 12.3 ps of clock in common, and the request crosses up to
  367 ps of strip wire into the partition's input hold buffer. The picker
  registers' places and repeaters on those wires are the next fixes.
* Flat insertion delay, 671.4 ps against 595 ps. The trunk takes 352 to
  395 ps to the partition pins and the partition's own tree about 303 ps.
  Wide trunk wires and three partition tree variants moved it by a few ps
  each (runs/shared_trunk.rst); fewer trunk levels are what is left.
* bank_pair's clock slew on one pin, 25 slew pins and its few ps of setup.
  bank_pair has no repair after routing, since a second detailed route
  takes as long as its first; an ECO stage that routes only the nets it
  touched would close them.
* The top's 42 slew pins, left by the route after its ECO repair.
* The outline goal and flat utilization. The 56.16 x 137.70 um partition
  sets the die; the smaller partition of the route trials has had one
  round of detailed route only.
* The Liberty models of the top leave out the 5% derates of the paths
  inside the block and are optimistic against flat timing
  (runs/handoff_views.rst).

Other weaknesses: the ECO stage routes every net again, not only the ones
it touched; the fitted wire values match the top within 20 ps on 121 of
its 200 worst endpoints; the second pass's two LVS shorts were not traced,
though LVS has passed in every run since; the reset of the lane
candidates' valid is not covered by any test; the register balance of the
tree and ECO stages, the route settings of the route and ECO stages and
some RTL blocks still share code that `duplicates` lists.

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
repairs slew, setup and hold on extracted wires and routes every net
again. It is the top's last stage by default (`PNR_ECO_eu_regfile ?= 1`,
about 15 minutes of route, runs/top_eco_trial.rst) and off in bank_pair,
whose second route would take as long as its first.

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
