# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile placed, trial floorplan](runs/eu_regfile.png)

The design is not signed off. Both levels are synthesized and placed at full
size, and bank_pair has its clock tree. The top's clock tree, routing, GDS
and the full sign-off run are the next work.

## Targets and results

Figures are from the runs named; the commit is the one that produced them.
Timing at placement uses the slow corner (SS, 0.63 V, 100 C) with 5% derates,
35 ps setup uncertainty and ideal clocks, and the SRAM's typical-only
timing model, so every timing figure is an estimate until the tree is built
and the design routed.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | placement: flat across both levels +17.1 ps, TNS 0 (first flat run -120.3 ps); bank_pair -55.1 ps on its own budgets, -74.0 ps after its tree | runs/flat_timing.rst, runs/placement_timing.rst, da1bea3 |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; `signoff --early` sdc PASS | CI, da1bea3 |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; worst hclk slack +538 ps at placement | 5_dpl report, da1bea3 |
| modes | func and shift (100 MHz), full scan | both SDCs per level; 2 chains per partition, 4 core and 1 hclk chain in the top, every flop on a chain | check_floorplan, da1bea3 |
| SLVT share | at most 25% per level | bank_pair 19.0% placed, 23.5% after its tree; top 0.0% (2 cells) | Vt reports of 5_dpl and 6_cts, da1bea3 |
| banned cells | zero at every level | zero in every class at both levels, tree and hold buffers included | Vt reports of 5_dpl and 6_cts, da1bea3 |
| core skew, insertion delay | 100 ps, 595 ps | bank_pair alone: 33.9 ps and 336.3 ps at slow; top tree not built (a trial gave about 280 ps and 725 ps flat) | runs/clock_tree_bank_pair.rst, a202e01 |
| hold at FF | met | bank_pair after its tree: -0.4 ps at fast (one endpoint), met at slow; setup -74.0 ps at slow; top not timed | runs/clock_tree_bank_pair.rst, a202e01 |
| idle power | at most 15% of sustained | not measured | open |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; `signoff --early` sdc and constrained PASS | CI, da1bea3 |
| rectangle | about 2.7:1 at 52% | 459.6 x 170.4 um, 2.72:1, 51.5% flat at placement | check_floorplan, da1bea3 |
| channels | at most 12 um | 5.18 um | check_floorplan, da1bea3 |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | check_floorplan, da1bea3 |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | set in global route; top global route 0 overflow, bank_pair 0 | groute reports, da1bea3 |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | not measured | open |
| direct issue interval | at most 2.0 | 2.0 | bench workload, da1bea3 |
| direct latency | at most 8 cycles | 8 | bench latency, da1bea3 |
| gather latency excess | at most 0 | -2 | bench latency, da1bea3 |
| single-SRAM issue interval | recorded | 3.2 | bench single_sram, da1bea3 |
| size | about 169,000 placed cells, 32 SRAMs | 8 x 23,057 + 16,548 = 201,004 placed standard cells (169,000 at synthesis), 32 SRAMs, COLLECTORS = 8 | runs/collectors.rst, da1bea3 |
| reset X check | no control output unknown after reset | PASS (Icarus, RTL from unknown state); fails without reset | make xcheck, da1bea3 |
| scan shift | every chain shifts | 21 of 21 chains on the placed netlists, 27,585 scan flops; a broken chain fails | make scan-sim, 5759900 |
| bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | PASS at both levels: bank_pair 27 of 30, top 26 of 30 and 18 of 20 | CI, f9faeb7 |

Known weaknesses: mutant survivors that no test reaches are listed in
runs/mutants.rst; the pipeline model with latency bounds is not written; the
partitions' placed timing models are optimistic (clk to rd_data 20 ps in the
model, 205 ps in the partition), so the top is judged flat
(runs/flat_timing.rst); bank_pair detailed routing left 18,856 violations
after its first round and was stopped, and scan_en reaches 3,191 pins with
no buffer.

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
report-<level>`, `make groute-<level>`, `make views-bank_pair`, `make
vt-report-<level> VT_INPUT=<odb>`, `make png-<level>`, `make model`.

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
