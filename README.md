# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile routed, fourth pass, register taps](runs/eu_regfile_fourth_pass.png)

![bank_pair routed, fourth pass](runs/bank_pair.png)

Earlier pictures of the top: runs/eu_regfile.png (second pass) and
runs/eu_regfile_route_third_pass.png (third pass, early partition views).

The design is not signed off. The fourth pass (runs/fourth_pass.rst) grew
bank_pair to 56.16 x 137.70 um and ran `make signoff` from a clean checkout
at bc4b04d: bank_pair routed clean in eight rounds of detailed route
(3 hours 40 minutes) and its sign-off passes every check but slack (setup
-176.5 ps at SS; the run read FAIL only on four pending rows that nothing
failed under any more, which are now removed). The top's global route
stopped that run (GRT-0116 in the incremental route after the slew
repair), so the run has no top GDS or sign-off; the fix is in
global_route_repair.tcl. The top's new clock tree of register taps
(runs/register_taps.rst) was then taken from the same partition's early
views through detailed route (0 markers in 48 minutes, against 2 hours 28
minutes on the third pass) and a final stage on the routed partition's
views, outside a clean `make signoff`, and signed off there: routing, drc,
lvs, IR and clocks pass, and slack (-209.7 ps at SS), slew on long strip
wires and the partition abstract's blockages are open. The top's figures
below and its rows in signoff/pending are that run's.

RTL freeze: the RTL is frozen at commit 0f46a54. Its last change made two
assertion blocks wait for reset, outside synthesis, and left both
synthesized netlists as they were. It gives 8 x 20,499 + 12,752 = 176,744 cells at
synthesis and COLLECTORS = 8. The die is 494.2 x 180.9 um from the fourth
pass on (doc/plan.rst), and its routed flat utilization on that pass is
48.9% (table below). Later RTL changes need a reason from a
report, a review finding or a failing test.

## Targets and results

Figures are from the runs named; the commit is the one that produced them.
Timing at placement uses the slow corner (SS, 0.63 V, 100 C) with 5% derates,
35 ps setup uncertainty and ideal clocks, and the SRAM's typical-only
timing model, so every timing figure is an estimate until the tree is built
and the design routed.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | fourth pass: sign-off bank_pair -176.5 ps at SS on its own budgets (return bus into collector slots; rd_* outputs -156.3 ps); sign-off top on register taps -209.7 ps at SS (rst_n into u_intake.issue_ready); flat, routed and extracted, -266.7 ps, TNS -676.3 ns (second pass: flat -276.2 ps, top -156.1 ps) | signoff, make flat-final, runs/fourth_pass.rst, bc4b04d (bank_pair), 2e52b95 (top, final stages outside a clean run) |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; `signoff --early` sdc PASS | CI, da1bea3 |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; worst hclk slack +538 ps at placement | 5_dpl report, da1bea3 |
| modes | func and shift (100 MHz), full scan | both SDCs per level; 2 chains per partition, 4 core and 1 hclk chain in the top, every flop on a chain | check_floorplan, da1bea3 |
| SLVT share | at most 25% per level | routed, fourth pass: bank_pair 22.7%, top 4.4% | make vt-final-<level>, runs/fourth_pass.rst, bc4b04d (bank_pair), 2e52b95 (top) |
| banned cells | zero at every level | routed, fourth pass: zero at both levels | make vt-final-<level>, runs/fourth_pass.rst, bc4b04d (bank_pair), 2e52b95 (top) |
| core skew, insertion delay | 100 ps, 595 ps | flat, routed and extracted, fourth pass with register taps: skew 183.4 ps and insertion 900.3 ps at SS, skew 124.9 ps and insertion 549.4 ps at FF (MISS; second pass 271.4 and 782.0 ps at SS): the trunk to the partitions slows by about 180 ps once routed, after the balance made at the tree stage; the top's clock slew and port-register skew pass sign-off; inside bank_pair sign-off reads 41.4 ps of skew and 315.4 ps of latency | make flat-final, signoff, runs/fourth_pass.rst, runs/register_taps.rst, 2e52b95; bc4b04d |
| hold at FF | met | sign-off bank_pair +4.9 ps (met); top -4.8 ps at FF on 18 endpoints (second pass -23.4 ps on 90); flat +8.3 ps at FF and +30.5 ps at SS (met; second pass -50.4 and -51.3 ps) | signoff, make flat-final, runs/fourth_pass.rst, bc4b04d, 2e52b95 |
| idle power | at most 15% of sustained | 10.5% (idle 9.97 mW, workload 95.3 mW standard cells, TT, RTL activity on the routed netlists with extracted parasitics; first pass 11.1%) | make idle-power, runs/second_pass.rst, f624371 |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; `signoff --early` sdc and constrained PASS | CI, da1bea3 |
| rectangle | about 2.7:1 at 52% | fourth pass: 494.2 x 180.9 um, core 2.75:1; flat utilization 48.9% routed (MISS of the check's 49 to 55%; second pass 55.4% on 459.6 x 170.4 um) | make check-final-eu_regfile, runs/fourth_pass.rst, 2e52b95 |
| channels | at most 12 um | 5.18 um | check_floorplan, da1bea3 |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | check_floorplan, da1bea3 |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | routed in range; fourth pass: bank_pair 0 markers after eight rounds and sign-off drc 0, top 0 markers on the early partition views (register taps); second pass: top clean, bank_pair 7,342 markers | routing reports, signoff, runs/fourth_pass.rst, bc4b04d, 2e52b95; runs/second_pass.rst, f624371 |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | sign-off, fourth pass: bank_pair 0.36% (met); top 1.53% (met; the second pass's 16.59% is gone with the grid halo) | signoff, runs/fourth_pass.rst, bc4b04d, 2e52b95 |
| direct issue interval | at most 2.0 | 2.0 | bench workload, da1bea3 |
| direct latency | at most 8 cycles | 8 | bench latency, da1bea3 |
| gather latency excess | at most 0 | -2 | bench latency, da1bea3 |
| single-SRAM issue interval | recorded | 3.2 | bench single_sram, da1bea3 |
| size | about 169,000 placed cells, 32 SRAMs | fourth pass: 8 x 24,461 + 24,977 = 220,665 placed standard cells, of them 5,698 hold buffers in the top (169,000 at synthesis), 32 SRAMs, COLLECTORS = 8 | make vt-final-<level>, runs/fourth_pass.rst, bc4b04d, 2e52b95 |
| reset X check | no control output unknown after reset | PASS (Icarus, RTL from unknown state); fails without reset | make xcheck, da1bea3 |
| scan shift | every chain shifts | 21 of 21 chains on the routed netlists (27,746 scan flops, 1,723 shift cycles), scan_out at zero with scan_en low; a broken chain fails (first pass) | make scan-sim, runs/second_pass.rst, 4eb81d2 |
| bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | PASS at both levels: bank_pair 27 of 30, top 26 of 30 and 18 of 20 | CI, f9faeb7 |

Known weaknesses: no `make signoff` from a clean checkout has yet run to
its end: the fourth pass's stopped at the top's global route (fixed since)
after 4 hours 20 minutes, and bank_pair's detailed route alone took 3
hours 40 minutes, so a full run needs most of a working session; the top
with register taps was built, routed and signed off partly by hand
(stages of two commits, the partition's views copied in), its flat clock
still misses (skew 183.4 ps, insertion 900.3 ps, since the trunk to the
partitions slows once routed), and the idle-power and scan-shift checks
have not run on it; the top's hold repair puts in about
5,700 buffers (1,533 of them drive partitions' wb_data pins directly and
380 their req_mask pins), which takes the placed cell count to 220,665
against about 169,000; the
flat utilization (48.9%) is just under the check's 49%; a return-bus net
across the strip was routed on M2 behind one buffer at global route
(-348.2 ps there, -209.7 ps after detailed route); setup misses at both
levels need RTL or budget work (runs/second_pass.rst, runs/fourth_pass.rst);
the second pass's IR drop at the top (16.59%, cause found and mended in
the grid halo, not yet measured) and its two LVS shorts (not traced)
stand; the ECO stage is off by default, since its route of every net
takes as long as the top's route; mutant survivors that no test reaches
are listed in runs/mutants.rst; the pipeline model with latency bounds is
not written; the scripts share some code that `duplicates` lists (the
ECO's register balance with the tree stage's balance and trim, the two
gate-level benches' port lists, and repeated blocks in the frozen RTL),
which is not folded yet.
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
| model/ | Murphi model of a bank's queues (`make model`) |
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
png-<level>`, `make model`. Own checks of the routed levels, each with a
`-fails` twin that must fail on a bad input where one is written: `make
flat-final`, `make idle-power`, `make power-sources`, `make
check-final-<level>`, `make scan-sim`, `make xcheck`. `make signoff`
rebuilds both levels to GDS, runs `signoff` on each and then every own
check. `make eco-<level>` runs the ECO stage on the routed
database, which rebalances the top's registers against the routed
partition's views and routes every net again; it is off by default at both
levels (`PNR_ECO_eu_regfile ?= 0`), since that route takes as long as the
top's own, and `make signoff PNR_ECO_eu_regfile=1` turns it on. On the
second pass's routed top its route read 18,075, 2,746, 2,236 and 94
markers in its first four rounds, and was not run to its end
(runs/third_pass.rst).

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
