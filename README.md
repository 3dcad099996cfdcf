# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile routed, second pass](runs/eu_regfile.png)

The third pass's top, routed on the partition's early views (no final
stage yet): runs/eu_regfile_route_third_pass.png.

The design is not signed off. Both levels have been routed to GDS at full
size twice. The first pass (runs/first_pass.rst) was signed off once in
both modes at both corners; the second (runs/second_pass.rst) fixed the
flow's routed timing, which had read every wire as zero, gated scan_out,
laid the scan chains in clock-tree order and routed the top clean, while
bank_pair's detailed route did not converge at its density. The third
pass (runs/third_pass.rst) grows bank_pair to 54.00 x 132.57 um, rebuilds
the top's clock trunk and grid halo and routes every net again in the ECO
stage; its `make signoff` from a clean checkout routed the top clean and
took bank_pair to 12 router markers in seven rounds (3 hours 40 minutes),
and was stopped there, so it has no final stage, GDS or sign-off yet.
The sign-off figures below and every failing check in signoff/pending are
the second pass's.

RTL freeze: the RTL is frozen at commit 0f46a54. Its last change made two
assertion blocks wait for reset, outside synthesis, and left both
synthesized netlists as they were. It gives 8 x 20,499 + 12,752 = 176,744 cells at
synthesis, COLLECTORS = 8, a 459.6 x 170.4 um die and the flat
utilization in the table below (second pass); the third pass's floorplan
grows the die to 476.9 x 175.8 um (doc/plan.rst), and its flat utilization
is not yet measured. Later RTL changes need a reason from a
report, a review finding or a failing test.

## Targets and results

Figures are from the runs named; the commit is the one that produced them.
Timing at placement uses the slow corner (SS, 0.63 V, 100 C) with 5% derates,
35 ps setup uncertainty and ideal clocks, and the SRAM's typical-only
timing model, so every timing figure is an estimate until the tree is built
and the design routed.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | second pass, routed and extracted: flat -276.2 ps, TNS -368 ns; sign-off bank_pair -141.2 ps on its own budgets (return bus into collector slots), top -156.1 ps on the routed partition views (first pass: flat -291.8 ps) | make flat-final, signoff, runs/second_pass.rst, f624371 |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; `signoff --early` sdc PASS | CI, da1bea3 |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; worst hclk slack +538 ps at placement | 5_dpl report, da1bea3 |
| modes | func and shift (100 MHz), full scan | both SDCs per level; 2 chains per partition, 4 core and 1 hclk chain in the top, every flop on a chain | check_floorplan, da1bea3 |
| SLVT share | at most 25% per level | routed: bank_pair 24.0%, top 3.2% | make vt-final-<level>, runs/second_pass.rst, f624371 |
| banned cells | zero at every level | routed: zero at both levels | make vt-final-<level>, runs/second_pass.rst, f624371 |
| core skew, insertion delay | 100 ps, 595 ps | flat, routed and extracted, SS: skew 271.4 ps, insertion 782.0 ps (MISS): the top's registers lag the partitions' flops by about 116 ps, and the ECO stage that rebalances them does not route yet; inside bank_pair sign-off reads 36.0 ps of skew and 311.9 ps of latency | make flat-final, signoff, runs/second_pass.rst, f624371 |
| hold at FF | met | sign-off bank_pair +9.7 ps (met); top -23.4 ps at FF on 90 endpoints; flat -50.4 ps at FF, -51.3 ps at SS | signoff, make flat-final, runs/second_pass.rst, f624371 |
| idle power | at most 15% of sustained | 10.5% (idle 9.97 mW, workload 95.3 mW standard cells, TT, RTL activity on the routed netlists with extracted parasitics; first pass 11.1%) | make idle-power, runs/second_pass.rst, f624371 |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; `signoff --early` sdc and constrained PASS | CI, da1bea3 |
| rectangle | about 2.7:1 at 52% | 459.6 x 170.4 um, 2.72:1; flat utilization 55.4% routed (limit of the check 49 to 55%; first pass 57.2%) | make check-final-eu_regfile, runs/second_pass.rst, f624371 |
| channels | at most 12 um | 5.18 um | check_floorplan, da1bea3 |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | check_floorplan, da1bea3 |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | routed in range; second pass: top clean (0 markers), bank_pair 7,342 markers after three rounds; third pass: top clean on the early partition views, bank_pair 12 markers after seven rounds (stopped) | routing reports, runs/second_pass.rst, f624371; runs/third_pass.rst, 4ed3754 |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | sign-off: bank_pair 0.28% (met); top 16.59% on VDD (MISS: the strip's first VDD rail had no via to the straps; the third pass's grid halo mends it, not yet measured) | signoff, runs/second_pass.rst, f624371 |
| direct issue interval | at most 2.0 | 2.0 | bench workload, da1bea3 |
| direct latency | at most 8 cycles | 8 | bench latency, da1bea3 |
| gather latency excess | at most 0 | -2 | bench latency, da1bea3 |
| single-SRAM issue interval | recorded | 3.2 | bench single_sram, da1bea3 |
| size | about 169,000 placed cells, 32 SRAMs | 8 x 23,057 + 16,548 = 201,004 placed standard cells (169,000 at synthesis), 32 SRAMs, COLLECTORS = 8 | runs/collectors.rst, da1bea3 |
| reset X check | no control output unknown after reset | PASS (Icarus, RTL from unknown state); fails without reset | make xcheck, da1bea3 |
| scan shift | every chain shifts | 21 of 21 chains on the routed netlists (27,746 scan flops, 1,723 shift cycles), scan_out at zero with scan_en low; a broken chain fails (first pass) | make scan-sim, runs/second_pass.rst, 4eb81d2 |
| bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | PASS at both levels: bank_pair 27 of 30, top 26 of 30 and 18 of 20 | CI, f9faeb7 |

Known weaknesses: bank_pair's detailed route takes over three and a half
hours at its new outline and stalled at 12 markers, so no run of the third
pass's floorplan has reached a final stage, GDS or sign-off, and `make
signoff` from a clean checkout has not yet run to its end (runs/third_pass.rst);
the top's register tree spreads its registers over about 275 ps at the tree
stage, since the long-wire repair after the tree adds up to nine buffers
more on some paths than on others (runs/third_pass.rst), which needed 3,521
hold buffers and alone misses the 100 ps skew target; the ECO stage, now on for the
top and routing every net again, has not run to its end on a full design;
setup misses at both levels need RTL or budget work (runs/second_pass.rst);
the second pass's IR drop at the top (16.59%, cause found and mended in the
grid halo, not yet measured) and its two LVS shorts (not traced) stand;
mutant survivors that no test reaches are listed in runs/mutants.rst; the
pipeline model with latency bounds is not written; the scripts share some
code that `duplicates` lists (the ECO's register balance with the tree
stage's balance and trim, the two gate-level benches' port lists, and
repeated blocks in the frozen RTL), which is not folded yet.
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
database; it is on by default for the top (`PNR_ECO_eu_regfile = 1`), which
it rebalances against the routed partition's views, and off for bank_pair.
On the second pass's routed top its route of every net read 18,075,
2,746, 2,236 and 94 markers in its first four rounds, and was not run to
its end (runs/third_pass.rst).

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
