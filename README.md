# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile routed, release 1.1](runs/eu_regfile_release_1.1.png)

Release 1.1 is `make signoff` at commit 5989190 from a clean checkout
(tag v1.1, runs/release_1.1.rst). It is not signed off. Both levels read
SIGNOFF FAIL in that run, and at both the failing items are pending rows
that the run itself had made stale (bank_pair's clock slew and slew, the
top's setup): nothing fails under them any more. What is unmet:
bank_pair's slack (coll_head_done's output -7.6 ps and one setup endpoint
-4.2 ps); at the top one slew pin (379 ps on a tie net), the partition's
verdict and the outline goal (89,402 against 84,000 um2). Flat, routed
and extracted, setup misses by 67.4 ps at SS on 178 endpoints, hold by
3.2 ps at FF on one input, the clock's skew by 6.3 ps (106.3 against 100)
and its insertion delay by 87.5 ps (682.5 against 595); flat utilization
is 45.2% against 49 to 55%, and the top's Liberty models are optimistic
against flat timing. Every unmet item has a row in signoff/pending with its
figure and cause. With the stale rows removed, sign-off on the release's
databases reads SIGNOFF OPEN at both levels (runs/release_1.1.rst, section
Sign-off again). The top's setup, static drop, hold in sign-off, LVS, DRC, scan,
the X check, Vt and banned cells, idle power and every bench figure pass.

After release 1.1, bank_pair's port budgets were derived again from the
release's flat routed timing (plan, section Partition port budgets), its
registers behind the return bus and coll_head_done went to SLVT, and its
global route repairs setup to 25 ps (runs/port_budgets.rst). make signoff
at 8c07143 (runs/budgets_run.rst) gave bank_pair setup +17.5 ps at SS and hold +6.3 ps
at FF in func mode, with one shift-mode hold miss of 1.6 ps that the
minimum delays caused; shift mode now keeps those minimum delays (5da58d5),
and sign-off of that run's partition databases with 5da58d5 reads SIGNOFF
PASS for bank_pair, its first. The top's sign-off in that run meets setup
(+14.0 ps), hold (+7.2 ps), slew (no pin over), drop, DRC and LVS; with the
partition's PASS its levels item passes, which leaves the outline goal
(89,402 against 84,000 um2) as the top's only open item. The run's own
checks (flat timing, idle power, the hand-off arcs) had not finished when
this was written, so the table below stays with release 1.1 except where a
row names that run (runs/budgets_run.rst).

## Targets and results

Every figure is from release 1.1 (5989190, runs/release_1.1.rst) unless the
row names another run. Timing is at SS (0.63 V, 100 C) with 5% derates and
35 ps setup uncertainty, on routed and extracted layout. Paths through an
SRAM rest on its typical-only model, so those figures are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | bank_pair +17.5 ps at SS, SIGNOFF PASS (run at 8c07143, sign-off with 5da58d5, runs/budgets_run.rst); top +14.0 ps at SS (same run); release 1.1: sign-off bank_pair -4.2 ps at SS on 1 endpoint (ret_valid[10] into lane 1's last_tag_q), coll_head_done output -7.6 ps on 1; top +2.1 ps (met); flat -67.4 ps at SS (TNS -5.51 ns, 178 endpoints, 157 of them req_row into read_forward_word), +267.5 ps at FF (MISS) | signoff, make flat-final, 5989190 |
| hold | met at every corner | bank_pair +6.3 ps, top +7.2 ps at FF (run at 8c07143, sign-off with 5da58d5); release 1.1: sign-off bank_pair +3.7 ps, top +7.1 ps (FF); flat +29.7 ps at SS, -3.2 ps at FF on one input, wb_lane_en[2] into u_pair1 (MISS) | signoff, make flat-final, 5989190 |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; sign-off sdc PASS | signoff, 5989190 |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; sign-off crossings PASS | signoff, 5989190 |
| modes | func and shift (100 MHz), full scan | both SDCs per level, both modes signed off; every flop on a chain (3,235 per partition, 2,295 in the top) | signoff, make check-final-<level>, 5989190 |
| core skew, insertion delay | 100 ps, 595 ps | flat skew 106.3 ps and insertion 682.5 ps at SS (MISS); 78.7 and 443.3 ps at FF; inside bank_pair 302.7 ps of mean latency; wide trunk wires, partition tree variants and fewer trunk levels each moved insertion by under 10 ps | make flat-final, 5989190; runs/shared_trunk.rst |
| clock slew | 60 ps at TT | bank_pair 44.9 ps, top 44.1 ps (met) | signoff, 5989190 |
| slew | 320 ps | run at 8c07143: none over at either level (top worst 295.8 ps, bank_pair 272.0 ps at FF); release 1.1: bank_pair none over (worst 265.7 ps); top 1 pin over, 379 ps on hresp's port buffer, driven by a tie cell 250 um away (MISS) | signoff, 5989190 |
| SLVT share | at most 25% per level | bank_pair 1.0%, top 1.8% | make vt-final-<level>, 5989190 |
| banned cells | zero at every level | zero at both levels, tree, hold and repair buffers included | make vt-final-<level>, 5989190 |
| idle power | at most 15% of sustained, at SS | SS 14.1% (idle 10.298 mW, workload 72.968 mW standard cells); TT 11.4%, reported only; SRAMs left out | make idle-power, 5989190 |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | bank_pair 0.42% (VDD), 0.37% (VSS); top 1.02% (VDD), 0.97% (VSS) | signoff, 5989190 |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; sign-off constrained and sdc PASS; clock port skew within limits at both levels | signoff, 5989190 |
| rectangle | about 2.7:1 at 52% | 494.2 x 180.9 um, core 2.75:1; flat utilization 45.2% (MISS of the check's 49 to 55%); die 89,402 um2 against the outline goal of 84,000 um2 (MISS) | make check-final-eu_regfile, signoff goals, 5989190 |
| channels | at most 12 um | 5.18 um | make check-final-eu_regfile, 5989190 |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | make check-final-eu_regfile, 5989190 |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | bank_pair 0 markers after six rounds (56 min), top 0 markers after its route and after its ECO stage's route of the touched nets; sign-off drc, lvs and routing PASS at both levels | signoff, 5989190 |
| direct issue interval | at most 2.0 | 2.0 | signoff bench, 5989190 |
| direct latency | at most 8 cycles | 8 | signoff bench, 5989190; pipeline model (make model) |
| gather latency excess | at most 0 | -1 | signoff bench, 5989190 |
| single-SRAM issue interval | recorded | 3.2 | signoff bench, 5989190 |
| size | about 169,000 placed cells, 32 SRAMs | 8 x 21,569 + 20,957 = 193,509 placed standard cells (168,327 at synthesis), 32 SRAMs | make vt-final-<level>, 5989190 |
| reset X check | no control output unknown after reset | XCHECK PASS (Icarus, RTL from unknown state); fails without reset | make xcheck, 5989190 |
| scan shift | every chain shifts | SCAN PASS, 21 chains, 1,746 shift cycles on the routed netlists | make scan-sim, 5989190 |
| bench, coverage, mutants | bench passes; 90% lines and branches; mutants | PASS at both levels: bank_pair 100% lines and branches, 29 of 30 and 20 of 20 mutants (survivor: wb_empty's pin writeback term stuck at 1); top 98.7% lines, 97.4% branches, 29 of 30 and 18 of 20 (survivors: u_pickers.bank_need[1] inverted, an address-table write stuck at 1, a write-queue gate's reset term stuck at 0; runs/mutants.rst) | signoff, 5989190 |
| hand-off views | agree with the routed database and each other; Liberty no more than 10 ps optimistic against flat | view checks PASS at both levels (bank_pair 25, top 26); the top's Liberty is optimistic on 2,931 of 4,774 port arcs, by up to 224.1 ps on hrdata's earliest clock-to-output at FF (MISS) | make handoff-<level>, make handoff-arcs, 5989190 |

What is closed: the top's setup in its own sign-off, clock slew and slew
in bank_pair, static drop at both levels, hold in sign-off, LVS and DRC,
scan shift, the X check, Vt and banned cells, idle power, the bench
figures, coverage and mutants, the feed points' coverage and the hand-off
views' agreement with the layout.

What is open, with its cause (signoff/pending has a row for each):

* bank_pair's slack in release 1.1. coll_head_done's output took 120 ps
  from its clock (register, inverter, port buffer) against the 112.5 ps
  that its 1,026 ps output budget left, and one return-bus endpoint missed
  by 4.2 ps. The budgets derived again, the SLVT output registers and the
  25 ps repair margin took the partition to +17.5 ps in the run at 8c07143
  (runs/budgets_run.rst); that is not yet a release. The ECO stage is off
  at bank_pair, since its route passes over the whole partition in every
  round (about 13 minutes a round; runs/request_rows_eco.rst).
* Flat setup. 157 of the 178 failing endpoints are still the pickers'
  req_row into the read-forward word. Keeping the request rows one register
  per bank took the class from -157.3 to -67.4 ps; the row bits that were
  never merged still sit with the pickers' logic for six of the sixteen
  banks, up to 230 um from their partition. A placement region for each
  bank's request registers is the next fix. The top's own sign-off passes
  these paths through the partition's Liberty model, which is optimistic.
* Flat hold at FF, one top input (wb_lane_en[2], 3.2 ps), and flat skew
  (106.3 ps).
* Flat insertion delay, 682.5 ps against 595 ps. Three attempts (wide
  trunk wires, partition tree variants, fewer trunk levels) each moved it
  by under 10 ps; the partition's own tree (about 303 ps, deep because of
  its clock gates) is what is left.
* The top's one slew pin in release 1.1, a tie net: port_buffers.tcl now
  moves the tie with its buffer, and the top's run from placement after the
  release had no slew pin over; that run missed setup by 48.6 ps on the
  return bus, so it is no release figure.
* The outline goal and flat utilization. The 56.16 x 137.70 um partition
  sets the die; the smaller partition of the route trials has had one
  round of detailed route only.
* The Liberty models of the top leave out the 5% derates of the paths
  inside the block and are optimistic against flat timing
  (runs/handoff_views.rst).

Other weaknesses: the top's detailed route reads 55 to 80 ps worse than
its global route on the strip's long nets (two runs, runs/port_budgets.rst
and runs/budgets_run.rst), and only the ECO stage's repair closes that gap,
by one run 2.1 ps over and by another 48.6 ps short; the writeback lanes'
-15 ps minimum input delay holds in func mode only, shift mode keeps 0 on
them; the fitted wire
values match the top within 20 ps on 121 of its 200 worst endpoints; the
second pass's two LVS shorts were not traced, though LVS has passed in
every run since; the reset of the lane candidates' valid is not covered by
any test; some RTL blocks and the stages' opening lines still share code
that `duplicates` lists. Three changes came after the release: port buffers
taking their tie cell along (port_buffers.tcl); the fill and route checks
that the route and ECO stages now share (route_common.tcl); and the
partition lag, mean register arrival and delay-buffer removal that the
tree, global-route and ECO stages now share (clock_taps.tcl). They ran
through the top's run from placement after the release (runs/release_1.1.rst,
section Top again after the release) and through the run at 8c07143 up to
the top's ECO stage.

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
16 minutes in release 1.1) and off in bank_pair (`PNR_ECO_bank_pair ?= 0`),
where its route takes about as long a round as the partition's own route.

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
