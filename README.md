# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile routed, release 1.2](runs/eu_regfile_release_1.2.png)

Release 1.2 is `make signoff` at commit ca32abe from a clean checkout
(tag v1.2, runs/release_1.2.rst). bank_pair is signed off: SIGNOFF PASS,
setup +17.5 ps at SS, hold +6.3 ps at FF. The top reads SIGNOFF OPEN: it
passes every item (setup +14.0 ps, hold +7.2 ps, slew, drop, DRC, LVS, its
partition's verdict) but the outline goal, a die of 89,402 against 84,000
um2 (pending row eu_regfile:goals). The own checks miss flat timing, routed
and extracted: setup by 31.4 ps at SS on 41 endpoints (the pickers'
request registers into the partitions), hold by 1.1 ps at FF on one input,
the clock's skew by 21.9 ps (121.9 against 100) and its insertion delay by
71.1 ps (666.1 against 595); flat utilization is 45.2% against 49 to 55%,
and the top's Liberty models are optimistic against flat timing. Every
unmet item has a row in signoff/pending with its figure and cause. Scan,
the X check, Vt and banned cells, idle power at SS, the feed points and
every bench figure pass.

After the release, the partition's Liberty models carry the derates inside
the partition in their setup and hold times (da28181), which the timing
model writer leaves out and which the flat misses above come from. A trial
of the top on those models, with the release's partition, ended with 3 flat
setup endpoints at -28.1 ps, all between top registers, and flat hold +7.5
ps at FF, at the cost of about 1,100 more hold buffers at the top
(runs/model_checks.rst). It is not a release: no full make signoff has run
that change.

## Targets and results

Every figure is from release 1.2 (ca32abe, runs/release_1.2.rst) unless the
row names another run. Timing is at SS (0.63 V, 100 C) with 5% derates and
35 ps setup uncertainty, on routed and extracted layout. Paths through an
SRAM rest on its typical-only model, so those figures are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | sign-off bank_pair +17.5 ps at SS (req_row[8] into the read-forward word), top +14.0 ps (met); flat -31.4 ps at SS (TNS -0.423 ns, 41 endpoints, request registers into the partitions), +243.3 ps at FF (MISS); trial on the derated partition models: flat -28.1 ps on 3 endpoints inside the top, top sign-off -28.7 ps (runs/model_checks.rst, da28181) | signoff, make flat-final, ca32abe |
| hold | met at every corner | sign-off bank_pair +6.3 ps, top +7.2 ps (FF); flat +26.5 ps at SS, -1.1 ps at FF on one input, wb_lane_en[1] into u_pair0 (MISS); trial on the derated models: flat +7.5 ps at FF | signoff, make flat-final, ca32abe |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; sign-off sdc PASS | signoff, ca32abe |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; sign-off crossings PASS | signoff, ca32abe |
| modes | func and shift (100 MHz), full scan | both SDCs per level, both modes signed off; every flop on a chain (3,235 per partition, 2,295 in the top) | signoff, make check-final-<level>, ca32abe |
| core skew, insertion delay | 100 ps, 595 ps | flat skew 121.9 ps and insertion 666.1 ps at SS (MISS); 88.1 and 426.9 ps at FF; bank_pair 296.4 ps of latency and 41.6 ps of skew inside; wide trunk wires, partition tree variants and fewer trunk levels each moved insertion by under 10 ps | make flat-final, ca32abe; runs/shared_trunk.rst |
| clock slew | 60 ps at TT | bank_pair 54.3 ps, top 28.2 ps (met) | signoff, ca32abe |
| slew | 320 ps | none over at either level (top worst 295.8 ps at SS, bank_pair 272.0 ps at FF) | signoff, ca32abe |
| SLVT share | at most 25% per level | bank_pair 1.7%, top 1.5% | make vt-final-<level>, ca32abe |
| banned cells | zero at every level | zero at both levels, tree, hold and repair buffers included | make vt-final-<level>, ca32abe |
| idle power | at most 15% of sustained, at SS | SS 14.1% (idle 10.324 mW, workload 73.399 mW standard cells); TT 11.2%, reported only; SRAMs left out | make idle-power, ca32abe |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | bank_pair 0.36% (VDD), 0.34% (VSS); top 1.04% (VDD), 0.97% (VSS) | signoff, ca32abe |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; sign-off constrained and sdc PASS; port skew 23.9 ps (bank_pair) and 12.0 ps (top) at SS | signoff, ca32abe |
| rectangle | about 2.7:1 at 52% | 494.2 x 180.9 um, core 2.75:1; flat utilization 45.2% (MISS of the check's 49 to 55%); die 89,402 um2 against the outline goal of 84,000 um2 (MISS) | make check-final-eu_regfile, signoff goals, ca32abe |
| channels | at most 12 um | 5.18 um | make check-final-eu_regfile, ca32abe |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | make check-final-eu_regfile, ca32abe |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | bank_pair 0 markers after eight rounds (1 h 42 min on a shared machine), top 0 markers after its route and after its ECO stage's route of the touched nets; sign-off drc, lvs and routing PASS at both levels | signoff, ca32abe |
| direct issue interval | at most 2.0 | 2.0 | signoff bench, ca32abe |
| direct latency | at most 8 cycles | 8 | signoff bench, ca32abe; pipeline model (make model) |
| gather latency excess | at most 0 | -1 | signoff bench, ca32abe |
| single-SRAM issue interval | recorded | 3.2 | signoff bench, ca32abe |
| size | about 169,000 placed cells, 32 SRAMs | 8 x 21,547 + 20,383 = 192,759 placed standard cells (168,327 at synthesis), 32 SRAMs | signoff, ca32abe |
| reset X check | no control output unknown after reset | XCHECK PASS (Icarus, RTL from unknown state); fails without reset | make xcheck, ca32abe |
| scan shift | every chain shifts | SCAN PASS, 21 chains, 1,746 shift cycles on the routed netlists | make scan-sim, ca32abe |
| bench, coverage, mutants | bench passes; 90% lines and branches; mutants | PASS at both levels: bank_pair 100% lines and branches, 29 of 30 and 20 of 20 mutants (survivor: wb_empty's pin writeback term stuck at 1); top 98.7% lines, 97.4% branches, 29 of 30 and 18 of 20 (survivors: u_pickers.bank_need[1] inverted, an address-table write stuck at 1, a write-queue gate's reset term stuck at 0; runs/mutants.rst) | signoff, ca32abe |
| hand-off views | agree with the routed database and each other; Liberty no more than 10 ps optimistic against flat | view checks PASS at both levels (bank_pair 25, top 26); the top's Liberty is optimistic on 2,912 of 4,774 port arcs, by up to 215.1 ps on hrdata's earliest clock-to-output at FF (MISS); with the derated checks of da28181, on the trial's top, 1,613 arcs (runs/model_checks.rst) | make handoff-<level>, make handoff-arcs, ca32abe |

What is closed: bank_pair's sign-off (SIGNOFF PASS); at the top every
sign-off item but the outline goal, setup and hold in its own sign-off,
clock slew and slew, static drop, LVS and DRC among them; scan shift, the X
check, Vt and banned cells, idle power at SS, the bench figures, coverage
and mutants, the feed points' coverage and the hand-off views' agreement
with the layout.

What is open, with its cause (signoff/pending has a row for each):

* Flat setup, -31.4 ps at SS on 41 endpoints: the pickers' req_row,
  req_sram and req_valid registers into the partitions' read-forward word,
  wb_urgent and wb_room. The top's own sign-off passes them through
  bank_pair's Liberty model, whose setup and hold times leave out the 5%
  derates inside the partition (30 to 55 ps on these inputs at SS). The
  models carry them since da28181; on those models the top's flow repairs
  these paths itself, and the trial's flat timing kept only 3 endpoints
  inside the top at -28.1 ps, which the top's own sign-off then also reads
  (-28.7 ps), so that is where closure goes on (runs/model_checks.rst).
* Flat hold at FF, one top input (wb_lane_en[1], 1.1 ps): the same model
  cause; +7.5 ps in the trial.
* Flat insertion delay, 666.1 ps against 595 ps, and skew, 121.9 against
  100 ps. Three attempts (wide trunk wires, partition tree variants, fewer
  trunk levels) each moved insertion by under 10 ps; the partition's own
  tree (about 296 ps, deep because of its clock gates) is what is left.
* The outline goal and flat utilization. The 56.16 x 137.70 um partition
  sets the die. At 54.00 x 132.84 um, the size the goal needs (a die of
  83,958 um2), the partition routed to 0 markers in a trial beside the
  release and met setup (+9.1 ps) and hold (+4.2 ps) in sign-off's slack
  item; no top has been built on it yet (runs/outline_trial.rst).
* The top's Liberty models are optimistic against flat timing (2,912 of
  4,774 arcs). With the derated checks (da28181) the trial's top had
  1,613: the earliest clock-to-output at FF, which the change does not
  touch (hrdata's short path through the read enable is lost, up to 231.6
  ps), and inputs still up to 42.4 ps optimistic in setup and 49.1 ps in
  hold for a reason not yet traced (runs/model_checks.rst,
  runs/handoff_views.rst).

Other weaknesses: the top's detailed route reads 55 to 80 ps worse than
its global route on the strip's long nets (three runs), and only the ECO
stage's repair closes that gap; its estimate and the sign-off figure were
not compared path by path. The derated models double the top's hold
buffers (956 to 2,045 at the tree stage) and raised global route's
overflow to 58 cells, for which the stage's limit went from 50 to 80. The
writeback lanes' -15 ps minimum input delay holds in func mode only, shift
mode keeps 0 on them; the fitted wire values match the top within 20 ps on
121 of its 200 worst endpoints; the second pass's two LVS shorts were not
traced, though LVS has passed in every run since; the reset of the lane
candidates' valid is not covered by any test; some RTL blocks and the
stages' opening lines still share code that `duplicates` lists.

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
touched. It is the top's last stage by default (`PNR_ECO_eu_regfile ?= 1`,
16 minutes in release 1.1, 27 in release 1.2 on a shared machine) and off in bank_pair (`PNR_ECO_bank_pair ?= 0`),
where its route takes about as long a round as the partition's own route.

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
