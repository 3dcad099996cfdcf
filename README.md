# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile routed, make signoff from a clean checkout at b39e249](runs/eu_regfile_clean_run.png)

![bank_pair routed, same run](runs/bank_pair_clean_run.png)

Earlier pictures of the top: runs/eu_regfile.png (second pass),
runs/eu_regfile_route_third_pass.png (third pass, early partition views)
and runs/eu_regfile_fourth_pass.png (fourth pass, register taps).

The design is not signed off. `make signoff` from a clean checkout at
b39e249 ran to its end in 5 h 28 min (runs/clean_run.rst):
bank_pair routed clean in eight rounds of detailed route (3 h 20 min) and
reads SIGNOFF OPEN on slack alone (setup -172.6 ps at SS); the top routed
clean in 36 minutes and read SIGNOFF FAIL, on its static drop (8.37%
against 1.8%, now that its sign-off counts the partitions' own power) and
on a pending row that nothing failed under any more. With both rows set
right, sign-off of the same database reads SIGNOFF OPEN, with ir, slack,
slew and the partition's OPEN verdict open. Its flat clock misses
(skew 215.7 ps, insertion 894.0 ps at SS): the long-wire repair had put
weak buffers on the top's clock trunks, and a register delay chain was
shared with the partitions' trunk. The fix in cts_balance.tcl was tried on
the same placed top through detailed route and a final stage, outside
make (runs/clock_trunk.rst, trial 5, the code on main): flat skew 81.1 ps
(met) and insertion 667.8 ps at SS, with 1,791 hold buffers in place of
5,680, but flat hold -22.9 ps at SS and -34.6 ps at FF, since the top's registers end up
about 30 ps after the partitions' flops once routed; no clean run has been
made with it. The figures below are the clean run's unless a row says
otherwise.

RTL freeze: the RTL is frozen at commit 0f46a54, and the clean run at
b39e249 was built from it. It gives 8 x 20,499 + 12,752 = 176,744 cells at
synthesis, 8 x 24,460 + 24,948 = 220,628 placed standard cells after
routing (5,680 of them hold buffers in the top) and COLLECTORS = 8. The
die is 494.2 x 180.9 um (doc/plan.rst), and the routed flat utilization is
48.8%. Later RTL changes need a reason from a report, a review finding or
a failing test.

## Targets and results

Figures are from the runs named; the commit is the one that produced them.
Timing at placement uses the slow corner (SS, 0.63 V, 100 C) with 5% derates,
35 ps setup uncertainty and ideal clocks, and the SRAM's typical-only
timing model, so every timing figure is an estimate until the tree is built
and the design routed.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | clean run: sign-off bank_pair -172.6 ps at SS on its own budgets (return bus into the collector slots; rd_* outputs -109.6 ps), top -189.5 ps at SS (rst_n into u_intake.issue_ready), -17.4 ps at TT; flat, routed and extracted, -275.6 ps at SS (TNS -570.9 ns), +12.1 ps at FF. Clock-trunk trial 5: top -182.4 ps, flat -197.9 ps (TNS -369.2 ns) | signoff, make flat-final, runs/clean_run.rst, b39e249; runs/clock_trunk.rst, 52edf73 (by hand) |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; `signoff --early` sdc PASS | CI, da1bea3 |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; worst hclk slack +538 ps at placement | 5_dpl report, da1bea3 |
| modes | func and shift (100 MHz), full scan | both SDCs per level; 2 chains per partition, 4 core and 1 hclk chain in the top, every flop on a chain | check_floorplan, da1bea3 |
| SLVT share | at most 25% per level | routed: bank_pair 22.7%, top 4.4% | make vt-final-<level>, runs/clean_run.rst, b39e249 |
| banned cells | zero at every level | routed: zero at both levels | make vt-final-<level>, runs/clean_run.rst, b39e249 |
| core skew, insertion delay | 100 ps, 595 ps | flat, routed and extracted: skew 215.7 ps and insertion 894.0 ps at SS, skew 141.3 ps and insertion 540.9 ps at FF (MISS); clock-trunk trial 5: skew 81.1 ps (met) and insertion 667.8 ps at SS (trial 3, without the trunk repeaters, 93.1 and 661.9 ps); the top's clock slew and port-register skew pass sign-off; inside bank_pair sign-off reads 41.1 ps of skew and 315.8 ps of latency | make flat-final, signoff, runs/clean_run.rst, b39e249; runs/clock_trunk.rst, 52edf73 (by hand) |
| hold at FF | met | sign-off bank_pair +5.2 ps (met); top -1.4 ps at FF on one endpoint; flat +11.4 ps at SS and -14.9 ps at FF (TNS -0.058 ns, MISS); clock-trunk trial 5: flat -22.9 ps at SS and -34.6 ps at FF (MISS; trial 3 -6.7 ps at FF) | signoff, make flat-final, runs/clean_run.rst, b39e249; runs/clock_trunk.rst |
| idle power | at most 15% of sustained | 11.5% (idle 11.04 mW, workload 95.94 mW standard cells, TT, RTL activity on the routed netlists with extracted parasitics) | make idle-power, runs/clean_run.rst, b39e249 |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; `signoff --early` sdc and constrained PASS | CI, da1bea3 |
| rectangle | about 2.7:1 at 52% | 494.2 x 180.9 um, core 2.75:1; flat utilization 48.8% routed (MISS of the check's 49 to 55%; second pass 55.4% on 459.6 x 170.4 um) | make check-final-eu_regfile, runs/clean_run.rst, b39e249 |
| channels | at most 12 um | 5.18 um | check_floorplan, da1bea3 |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | check_floorplan, da1bea3 |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | routed in range: bank_pair 0 markers after eight rounds, top 0 markers after seven; sign-off drc 0 at both levels | routing reports, signoff, runs/clean_run.rst, b39e249 |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | sign-off: bank_pair 0.36% (met); top 8.37% on VDD and 6.42% on VSS (MISS), worst in u_pair7, with each partition's 24.9 mW drawn through the top's grid (the fourth pass's 1.53% counted the partitions at 0 W) | signoff, runs/clean_run.rst, b39e249 |
| direct issue interval | at most 2.0 | 2.0 | bench workload, da1bea3 |
| direct latency | at most 8 cycles | 8 | bench latency, da1bea3 |
| gather latency excess | at most 0 | -2 | bench latency, da1bea3 |
| single-SRAM issue interval | recorded | 3.2 | bench single_sram, da1bea3 |
| size | about 169,000 placed cells, 32 SRAMs | 8 x 24,460 + 24,948 = 220,628 placed standard cells, of them 5,680 hold buffers in the top (176,744 at synthesis), 32 SRAMs, COLLECTORS = 8; clock-trunk trial 5: 1,791 hold buffers at the tree stage | make vt-final-<level>, runs/clean_run.rst, b39e249; runs/clock_trunk.rst |
| reset X check | no control output unknown after reset | PASS (Icarus, RTL from unknown state); fails without reset | make xcheck, runs/clean_run.rst, b39e249 |
| scan shift | every chain shifts | 21 of 21 chains on the routed netlists (27,746 scan flops, 1,723 shift cycles), scan_out at zero with scan_en low; a broken chain fails (first pass) | make scan-sim, runs/clean_run.rst, b39e249 |
| bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | PASS at both levels: bank_pair 27 of 30, top 26 of 30 and 18 of 20 | CI, f9faeb7 |

Known weaknesses: a clean `make signoff` takes 5 h 28 min, of which
bank_pair's detailed route is 3 h 20 min, so a run has to start at the
opening of a working session; the top's static drop misses (8.37%) once
the partitions' power is counted, and its grid into the partitions needs
rework; the flat clock misses in the clean run, and the fix in
cts_balance.tcl (01b1870, 52edf73) has only been tried by hand on the
fourth pass's placed top, where insertion still misses (667.8 ps at SS)
and flat hold reads -22.9 ps at SS and -34.6 ps at FF, since the top's register delay is set
at the tree stage on placement wires and on the partition's early views,
whose clock lag is about 17 ps above the routed view's; the clean run's
top puts in 5,680 hold buffers,
which takes the placed cell count to 220,628 against about 169,000; the
flat utilization (48.8%) is just under the check's 49%; setup misses at
both levels need RTL or budget work (runs/second_pass.rst,
runs/fourth_pass.rst); the second pass's two LVS shorts (not traced)
stand, though LVS passes since; the ECO stage is off by default, since
its route of every net takes as long as the top's route; mutant survivors
that no test reaches are listed in runs/mutants.rst; the scripts share
some code that `duplicates` lists (the ECO's register balance with the tree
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
