# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile routed, make signoff at f1e4905](runs/eu_regfile_return_bus_run.png)

![bank_pair routed, same run](runs/bank_pair_return_bus_run.png)

Earlier pictures: runs/eu_regfile_clean_run.png and
runs/bank_pair_clean_run.png (clean run at b39e249), runs/eu_regfile.png
(second pass), runs/eu_regfile_route_third_pass.png and
runs/eu_regfile_fourth_pass.png.

The design is not signed off. The latest full run is `make signoff` on the
content of f1e4905 with an empty build folder (runs/return_bus_run.rst),
which moves the return bus's valid, tag and mask a cycle ahead of the data
and puts rst_n into the three readies through one kept gate. It ran in
2 h 43 min. bank_pair routed clean in six rounds (1 h 23 min) and reads
SIGNOFF OPEN on slack alone (-36.4 ps at SS on 26 endpoints); the top reads
SIGNOFF OPEN with ir, slack (-154.8 ps), slew, the partition's verdict and
the outline goal open. Flat, routed and extracted, setup reads -220.6 ps at
SS (TNS -23.05 ns, against -570.9 ns in the clean run), hold is met at both
corners, and the flat clock meets its skew limit (95.6 ps) but not its
insertion limit (655.5 ps against 595). The failing endpoints are grouped
by class in that record; the worst class is the pickers' req_row into the
banks' read-forward logic, where the launch clock (late) and the capture
clock (early) differ by 136 ps: the top's registers and the partitions
hang from separate trunks, so the 5% derates apply to the whole of both
clock paths.

Since that run, main has the top's new supply grid and feed points
(runs/ir_top.rst: sign-off's ir check on that run's routed top with the
grid rebuilt reads 1.20% on VDD, against 8.15% on the old grid) and
calibrated wire values for the top's estimates (runs/rc_calibration.rst).
The top alone was then rebuilt with both and with the ECO stage on, on
the f1e4905 run's bank_pair (runs/top_eco_trial.rst): its sign-off reads
setup -96.0 ps on 38 endpoints, 2 pins over the slew limit, static drop
1.03% (limit 1.8%), and flat setup -140.7 ps (TNS -10.53 ns), but flat skew
122.2 ps, over its limit. The ECO stage is now on by default for the top,
and balances each register tap on extracted wires: on the same routed top
that reads flat skew 82.6 ps (met), flat setup -103.5 ps (TNS -8.08 ns)
and flat hold -2.0 ps at FF on one path.
bank_pair's M5 straps moved onto M3 tracks (runs/bank_pair_route.rst),
which halves one class of route markers but has not been through a full
route. No full make signoff has run with these changes; the figures
below that name f1e4905 come from the old grid, the platform's wire values
and no ECO stage.

RTL: the RTL was frozen at 0f46a54 and changed since only for the reasons
given in each commit; f1e4905 (return bus and reset readies) is the latest
change, asked for by the clean run's two worst setup classes and reviewed
before it was built (doc/design_review.rst, R3 and R4). It gives
8 x 19,434 + 12,827 = 168,299 cells at synthesis, 8 x 21,363 + 20,975 =
191,879 placed standard cells after routing and COLLECTORS = 8. The die
is 494.2 x 180.9 um (doc/plan.rst), and the routed flat utilization is
45.1%.

## Targets and results

Figures are from the runs named; the commit is the one that produced them.
Timing at placement uses the slow corner (SS, 0.63 V, 100 C) with 5% derates,
35 ps setup uncertainty and ideal clocks, and the SRAM's typical-only
timing model, so every timing figure is an estimate until the tree is built
and the design routed.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | sign-off bank_pair -36.4 ps at SS on 26 endpoints (ret_mask into the candidates' tag flops; coll_head_done output -9.5 ps), top -154.8 ps at SS on 101 endpoints (u_pair0 rd_data into u_pair7 ret_data), +92.7 ps at TT; flat, routed and extracted, -220.6 ps at SS (TNS -23.05 ns, 490 endpoints), +255.4 ps at FF (MISS); top rebuilt with the new grid, fitted wires and the ECO stage: sign-off -96.0 ps at SS on 38 endpoints, flat -140.7 ps (TNS -10.53 ns); with the ECO's tap balance, final stage -76.7 ps and flat -103.5 ps (TNS -8.08 ns) | signoff, make flat-final, runs/return_bus_run.rst, f1e4905; runs/top_eco_trial.rst, ce78df6 |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; `signoff --early` sdc PASS | CI, da1bea3 |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; worst hclk slack +538 ps at placement | 5_dpl report, da1bea3 |
| modes | func and shift (100 MHz), full scan | both SDCs per level; 2 chains per partition, 4 core and 1 hclk chain in the top, every flop on a chain | check_floorplan, da1bea3 |
| SLVT share | at most 25% per level | routed: bank_pair 0.7%, top 1.3% | make vt-final-<level>, runs/return_bus_run.rst, f1e4905 |
| banned cells | zero at every level | routed: zero at both levels | make vt-final-<level>, runs/return_bus_run.rst, f1e4905 |
| core skew, insertion delay | 100 ps, 595 ps | flat, routed and extracted: skew 95.6 ps (met) and insertion 655.5 ps (MISS) at SS, 74.1 and 429.6 ps at FF; inside bank_pair sign-off reads 41.8 ps of skew and 303.0 ps of latency; top rebuilt with the ECO stage: skew 122.2 ps and insertion 672.5 ps at SS (MISS); with the ECO's tap balance skew 82.6 ps (met), insertion 663.8 ps | make flat-final, signoff, runs/return_bus_run.rst, f1e4905; runs/top_eco_trial.rst, ce78df6 |
| hold at FF | met | sign-off bank_pair +9.8 ps, top +1.9 ps; flat +24.3 ps at SS and +9.8 ps at FF (met); top trial with the ECO's tap balance: flat -2.0 ps at FF on one path (MISS) | signoff, make flat-final, runs/return_bus_run.rst, f1e4905; runs/top_eco_trial.rst, 40019f1 |
| idle power | at most 15% of sustained, at SS | SS: 13.8% (idle 10.00 mW, workload 72.37 mW standard cells); TT: 11.1% (9.79 and 88.00 mW), reported only; RTL activity on the routed netlists with extracted parasitics, SRAMs left out | make idle-power (run again after ce78df6 on the same databases), runs/return_bus_run.rst, f1e4905 |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; `signoff --early` sdc and constrained PASS | CI, da1bea3 |
| rectangle | about 2.7:1 at 52% | 494.2 x 180.9 um, core 2.75:1; flat utilization 45.1% routed (MISS of the check's 49 to 55%); die 89,400 um2 against the outline goal of 84,000 um2 (MISS) | make check-final-eu_regfile, signoff goals, runs/return_bus_run.rst, f1e4905 |
| channels | at most 12 um | 5.18 um | check_floorplan, da1bea3 |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | check_floorplan, da1bea3 |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | routed in range: bank_pair 0 markers after six rounds, top 0 markers; sign-off drc 0 at both levels | routing reports, signoff, runs/return_bus_run.rst, f1e4905 |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | sign-off: bank_pair 0.26% (met); top 8.15% on VDD and 6.25% on VSS on the old grid (MISS, runs/return_bus_run.rst, f1e4905); the new grid routed with the top, 1.03% on VDD and 1.01% on VSS (met; runs/top_eco_trial.rst, top rebuilt at ce78df6 on the f1e4905 partition) | signoff, runs/return_bus_run.rst, f1e4905; signoff --only power,ir, runs/top_eco_trial.rst, ce78df6 |
| direct issue interval | at most 2.0 | 2.0 | bench workload, runs/return_bus_run.rst, f1e4905 |
| direct latency | at most 8 cycles | 8 | bench latency, runs/return_bus_run.rst, f1e4905; pipeline model, 2c551b3 |
| gather latency excess | at most 0 | -2 (runs/return_bus_run.rst, f1e4905); -1 with the bench's directed cases of a bank one cycle behind (dde3bb7) | bench latency; pipeline model, 2c551b3 |
| single-SRAM issue interval | recorded | 3.2 | bench single_sram, runs/return_bus_run.rst, f1e4905 |
| size | about 169,000 placed cells, 32 SRAMs | 8 x 21,363 + 20,975 = 191,879 placed standard cells (168,299 at synthesis), 32 SRAMs, COLLECTORS = 8 | signoff, runs/return_bus_run.rst, f1e4905 |
| reset X check | no control output unknown after reset | PASS (Icarus, RTL from unknown state); fails without reset | make xcheck, ce78df6 |
| scan shift | every chain shifts | 21 of 21 chains on the routed netlists (28,130 scan flops, 1,746 shift cycles), scan_out at zero with scan_en low; a broken chain fails (first pass) | make scan-sim, runs/return_bus_run.rst, f1e4905 |
| hand-off views | agree with the routed database and each other; Liberty no more than 10 ps optimistic against flat | every view check passes at both levels (bank_pair 25, top 26) and each of ten broken copies fails; the top's Liberty is optimistic on 3,179 of 4,774 port arcs: setup up to 57 ps short (132 ps on scan_en), hold up to 30 ps short, earliest clock-to-output up to 231 ps late at FF on hrdata (MISS) | make handoff-check-<level>, make handoff-arcs, runs/handoff_views.rst, f1e4905 views |
| bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | PASS at both levels: bank_pair 100% lines and branches, 29 of 30 and 20 of 20 mutants; top 98.7% lines, 97.4% branches, 29 of 30 and 18 of 20 | signoff --only bench,coverage,mutants, runs/mutants.rst, f738fc5 |

Known weaknesses: setup misses at both levels and flat (runs/return_bus_run.rst
and runs/top_eco_trial.rst list the classes), with the derated clock paths
of the top's registers and the partition flops, which share no trunk, as
the largest single cause; the flat insertion delay misses (655.5 ps in the
full run, 663.8 ps in the top trial with the ECO's tap balance), which
needs a faster trunk; the tap balance leaves flat hold -2.0 ps at FF on one
path; the ECO stage routes every net again rather than
the ones it touched; the new grid, the fitted wires, the ECO stage and
bank_pair's moved straps have not been through one full make signoff
together; the die (89,400 um2) is over its outline goal and the routed
flat utilization (45.1%) under the check's range, and the smaller
partition of the route trials has only had its first round of detailed
route; the fitted wire values match the top within 20 ps on 121 of its 200
worst endpoints; the second pass's two LVS shorts were not traced, though
LVS passes since; the reset of the lane candidates' valid is not covered
by any test (removing it shows nothing at the ports); mutant survivors that
no test reaches are listed in runs/mutants.rst; the top's Liberty models
do not carry the 5% derates of the paths inside the block and are
optimistic against flat timing by up to 57 ps at setup and 231 ps on
hrdata's earliest clock-to-output (runs/handoff_views.rst); the scripts
share some code that `duplicates` lists, which is not folded yet.
signoff/pending lists every failing sign-off check.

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
