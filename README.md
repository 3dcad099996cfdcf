# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile routed, run at 1ceb0fb](runs/eu_regfile_lane_column_run.png)

Release 1.2 is the latest release: `make signoff` at commit ca32abe from a
clean checkout (tag v1.2, runs/release_1.2.rst), bank_pair SIGNOFF PASS and
the top SIGNOFF OPEN on the outline goal alone. The partition is now 54.00
x 132.84 um and the top's die 476.9 x 176.0 um, 83,958 um2, inside the
outline goal of 84,000 um2.

Gathers pick from the edge after acceptance, as direct sources do: the
intake compares the lane addresses on the issue pins, so it knows at
acceptance how many picks a gather makes, and the pickers hold the current
source's lane words (runs/gather_rate.rst). Conflict-free one-source
gathers issue every edge, and a gather with k registers in its busiest
bank every k edges. A clear sweep that a core reset cuts short is
performed again after the reset, and the AHB crossings' core halves take
no core reset, so a STATUS read at the start of a core reset returns the
old value or CORE_RESET. The bench has a case for each
(`+test=gather_rate`, `sweep_reset`, `status_reset`).

The targets table below is of the run at 1ceb0fb, the last sign-off of
both levels (bank_pair SIGNOFF PASS; the top OPEN on setup, -113.8 ps at
SS, and FAIL on slew, 90 pins over 320 ps at SS, with both rows in
signoff/pending). The top's flow has changed since, and no `make signoff`
has run with it; its trials are in runs/closure_trial.rst:

* Each pair's 52 request registers stand over its request pins, in strip
  rows 10 to 16 (PNR_REQUEST_ROWS), where the placer had drawn them to
  the west end, up to 400 um of strip from the far banks' pins.
* The clock trunk to the partitions runs at y = 172 um near the strip's
  north edge (PNR_CTS_TRUNK_Y), where at 2 um above the pins its branches
  climbed and fell on M5 and M7 to find an M6 track.
* The incremental global routes after each repair, and the ECO's, assign
  layers by resistance as the first global route does; before, the nets
  they routed again were assigned layers as plain nets (trial A: the
  stage's end from -113.6 to -100.6 ps on the same tree).
* The top's ECO round repairs slew, setup and hold on extracted wires
  again (`PNR_ECO_ENV_eu_regfile := PNR_GRT_RESISTANCE_AWARE=1`); its
  route of about 800 touched nets converged to 0 markers in both routed
  trials.
* A stage's own environment and thread count now join its build stamp.

In the trial with all of these (trial D, the top placed, routed with
8 threads and given its ECO on the bank_pair databases of the run at
f83f1c9), sign-off of the top read setup -64.6 ps at SS on 63 endpoints
(TNS -1.016 ns), the worst the return bus from u_pair0 into u_pair7, and
one pin over the slew limit, u_pair0/test_mode at 950 ps, on a wire that
the ECO's route took round a detour; its partition clock pins arrived at
233 to 251 ps at SS, against 368 to 407 ps at 1ceb0fb. Flat timing of
the trial (make flat-final) read insertion 552.5 ps and skew 97.6 ps at
SS, both within the targets of 595 and 100 ps, setup -54.7 ps at SS and
hold +26.7 ps at SS and +5.4 ps at FF. In its sign-off every
other item passed, DRC, LVS, routing and hold (+10.7 ps) among them; the
top's Liberty models were optimistic against flat timing by at most 13.1
ps (1,540 of 4,774 arcs by more than 10 ps), and flat utilization read
48.8%. These figures are a
trial's and not a sign-off; the next step is one make signoff of a clean
checkout with this flow. Two causes of the remaining setup miss are seen
and not mended: the trunk's west branches arrive 18.5 ps after the east
ones at SS, on wire detours of their own, and the ECO's estimate of the
nets it repairs read about 70 ps better than their route. A second ECO
round on trial D's top (trial E) read -99.6 ps once routed, so the top's
ECO stays at one round.

## Targets and results

Figures marked 1ceb0fb are from the run at 1ceb0fb (runs/gather_rate.rst:
the top placed, given its tree and routed at 923da6f from the same
synthesis, its ECO, views and sign-off at 1ceb0fb, with bank_pair's
databases of its run at f83f1c9, whose files have not changed since).
Timing is at SS (0.63 V, 100 C) with 5% derates and 35 ps
setup uncertainty, on routed and extracted layout. Paths through an SRAM
rest on its typical-only model, so those figures are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | sign-off bank_pair +8.1 ps at SS (met); top -113.8 ps at SS on 141 of 9,777 endpoints, the request rows into u_pair5 to u_pair7 and the return bus (MISS); flat -122.6 ps at SS (MISS), +236.9 ps at FF | signoff, make flat-final, 1ceb0fb |
| hold | met at every corner | sign-off bank_pair +5.1 ps, top +0.0 ps (FF, issue_lane_addr[32] into same_bank_q[16]); flat +26.1 ps at SS, +5.5 ps at FF (met) | signoff, make flat-final, 1ceb0fb |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; sign-off sdc PASS | signoff, 1ceb0fb |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; sign-off crossings PASS | signoff, 1ceb0fb |
| modes | func and shift (100 MHz), full scan | both SDCs per level, both modes timed in sign-off; every flop on a chain (3,235 per partition, 1,647 in the top) | signoff, make check-final-<level>, 1ceb0fb |
| core skew, insertion delay | 100 ps, 595 ps | flat skew 116.7 ps and insertion 707.1 ps at SS (MISS); 86.8 and 460.6 ps at FF; bank_pair 307.9 ps of latency and 49.2 ps of skew inside; wide trunk wires, partition tree variants and fewer trunk levels each moved insertion by under 10 ps | make flat-final, 1ceb0fb; runs/shared_trunk.rst |
| clock slew | 60 ps at TT | bank_pair 42.9 ps, top 24.9 ps (met) | signoff, 1ceb0fb |
| slew | 320 ps | bank_pair none over; top 90 pins over at SS, worst 783.5 ps, on the return-bus and request-row nets into the partitions (MISS) | signoff, 1ceb0fb |
| SLVT share | at most 25% per level | bank_pair 1.8%, top 7.1% | make vt-final-<level>, 1ceb0fb |
| banned cells | zero at every level | zero at both levels, tree, hold and repair buffers included | make vt-final-<level>, 1ceb0fb |
| idle power | at most 15% of sustained, at SS | SS 13.2% (idle 10.869 mW, workload 82.522 mW standard cells); TT 10.3%, reported only; SRAMs left out | make idle-power, 1ceb0fb |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | bank_pair 0.31% (VDD), 0.32% (VSS); top 0.98% (VDD), 1.00% (VSS) | signoff, 1ceb0fb |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; sign-off constrained and sdc PASS; port skew 29.2 ps (bank_pair) and 13.1 ps (top) at SS | signoff, 1ceb0fb |
| rectangle | about 2.7:1 at 52% | 476.9 x 176.0 um (2.71:1), die 83,958 um2 inside the outline goal of 84,000 um2 (met); flat utilization 48.6% (MISS of the check's 49 to 55%) | make check-final-eu_regfile, signoff goals, 1ceb0fb |
| channels | at most 12 um | 5.18 um | make check-final-eu_regfile, 1ceb0fb |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | make check-final-eu_regfile, 1ceb0fb |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | bank_pair routed clean (run at f83f1c9); top 2 markers after ten rounds (10 threads, 923da6f) and 0 after the ECO's route of 81 nets; sign-off drc, lvs and routing PASS at both levels | signoff, 1ceb0fb |
| direct issue interval | at most 2.0 | 2.0 | signoff bench, 1ceb0fb |
| direct latency | at most 8 cycles | 8 | signoff bench, 1ceb0fb; pipeline model (make model, 843d6c5) |
| gather latency excess | at most 0 | -3 | signoff bench, 1ceb0fb; pipeline model (make model, 843d6c5) |
| gather issue interval | at most 1.0 (conflict-free one-source gathers back to back) | 1.0; k edges for one-source gathers with k registers in the busiest bank and 2k for two-source ones (k = 1 to 16), exact in `+test=gather_rate` | signoff bench, 1ceb0fb |
| single-SRAM issue interval | recorded | 3.2 | signoff bench, 1ceb0fb |
| size | about 169,000 placed cells, 32 SRAMs | 8 x 21,453 + 24,892 = 196,516 placed standard cells (8 x 19,434 + 13,689 = 169,161 at synthesis), 32 SRAMs | signoff, make vt-final-<level>, 1ceb0fb |
| reset X check | no control output unknown after reset | XCHECK PASS (Icarus, RTL from unknown state); fails without reset | make xcheck, 1ceb0fb |
| scan shift | every chain shifts | SCAN PASS, 21 chains, 1,746 shift cycles on the routed netlists | make scan-sim, 1ceb0fb |
| bench, coverage, mutants | bench passes; 90% lines and branches; mutants | PASS at both levels: bank_pair 100% lines and branches, 29 of 30 and 20 of 20 mutants (survivor: wb_empty's writeback term stuck at 1, eu_bank.sv:430); top 99.3% lines, 98.3% branches, 30 of 30 and 19 of 20 (survivor: a write-queue gate's reset term stuck at 0, eu_bank.sv:238); the pickers' hold of a gather's pending lanes (eu_pickers.sv, `else if (!hold)`) is not reached | signoff, 1ceb0fb |
| hand-off views | agree with the routed database and each other; Liberty no more than 10 ps optimistic against flat | view checks PASS at both levels (bank_pair 35, top 36 items); the top's Liberty is optimistic on 1,538 of 4,774 port arcs by more than 10 ps, the earliest clock-to-output at FF of scan_out[3] by 26.7 ps and of the operand outputs by up to 14.3 ps (MISS) | make handoff-<level>, make handoff-arcs, 1ceb0fb |

What is closed: bank_pair's sign-off (SIGNOFF PASS at 1ceb0fb); the
gather issue rate and every bench figure at the mended RTL; the three RTL
faults' bench cases; the outline goal (die 83,958 um2); a clean route of
the mended top; at the top every sign-off item but setup and slew, hold,
clock slew, static drop, LVS and DRC among them; flat hold at SS and FF;
scan shift, the X check, Vt and banned cells, idle power at SS, the bench
figures, coverage and mutants, the feed points' coverage and the hand-off
views' agreement with the layout.

What is open, with its cause (signoff/pending has a row for each):

* The top's setup, -113.8 ps at SS on 141 endpoints (flat -122.6 ps), and
  slew, 90 pins over at SS (worst 783.5 ps), in the run at 1ceb0fb. The
  failing nets run along the strip into the partitions: the request rows,
  masks and valids from the pickers' request registers into u_pair5 to
  u_pair7, and the return bus. The lane-word column that made the top
  routable also draws the picker logic, and with it the request registers,
  to the west end, so each far bank's request crosses up to 400 um of
  strip against the partition's input budget of 0.30 ns. The ECO stage,
  which repaired such nets on extracted wires before, ran without repair
  at 1ceb0fb, since the route of the 1,087 nets that its repair touched
  at 923da6f did not converge (53,129 to 20,466 markers in three rounds),
  so these nets kept the slews of global-route repair. At head the
  repair is back (see above). A trial that also holds each bank's
  request registers over its partition read -38.4 ps at global route
  against -66.5 ps (56 overflowing cells against 19); the flow now holds
  them in strip rows 10 to 16 (trial D above, runs/closure_trial.rst).
* Flat insertion delay, 707.1 ps against 595 ps, and skew, 116.7 against
  100 ps (1ceb0fb). Three attempts (wide trunk wires, partition tree variants, fewer
  trunk levels) each moved insertion by under 10 ps; the partition's own
  tree (308 ps, deep because of its clock gates) is what is left.
* Flat utilization, 48.6% against 49 to 55% (1ceb0fb), on the largest die that the
  outline goal allows; a smaller die needs a smaller partition, and the
  51.84 x 127.17 um partition did not route (runs/second_pass.rst).
* The top's Liberty models are optimistic against flat timing on 1,538 of
  4,774 arcs at 1ceb0fb: the earliest clock-to-output at FF of scan_out[3]
  (26.7 ps) and the operand outputs (14.3 ps). Traced on opnd_data0[6]
  (runs/handoff_arcs.rst): the check had derated the flat run but not
  the model, whose arcs are nominal, and the top's views had taken the
  partition's latest clock-to-output for their early paths; both are
  fixed. The rest (the partition's clock pin and its earliest arc, about
  8 ps without derates) and the scan_out[3] arc were not traced.

Other weaknesses: the run at 1ceb0fb was assembled in one build folder
(the top's placement and route at 923da6f, its ECO, views and sign-off at
1ceb0fb, with stamps rewritten for the committed settings and the top's
route on 10 threads where make signoff gives it 3), so no clean make
signoff has run at head. The top's hold at FF passes by 0.002 ps (an
issue pin into same_bank_q). The partition's timing model gives a 464 ps
edge at a pin that flat timing sees far faster, and how the top's
sign-off and flat timing reach such different edges on the same wire was
not traced. The writeback lanes' -15 ps minimum input delay holds in func
mode only, shift mode keeps 0 on them; the reset of the lane candidates'
valid is not covered by any test. After a core reset that cuts a sweep
short, issue_ready and wb_ready are high for 5 to 14 edges before the
sweep is requested again (the interface says that transfers taken then
finish before it); the bench's sweep_reset point in the drain phase is
placed from an estimate of the drain's length. The pin adders into the
lane words read -31.8 ps in synthesis before placement and are left to
the flow's repair. Two mutants survive. The top's (a write-queue gate's
reset term stuck at 0, eu_bank.sv:238) changes only idle SRAM pins as far
as could be seen, since reset clears the queue's count and an entry is
read only after a push has written it. bank_pair's (wb_empty's writeback
term stuck at 1, eu_bank.sv:430) moves the start of a clear sweep by 3
edges when a writeback is accepted at the edge the command arrives, which
neither the interface nor the plan fixes, so the bench does not check it.
The pickers' hold of a gather's pending lanes (`else if (!hold)`) is not
reached, and it appears unreachable: hold needs a bank with no credit,
and a bank skips a read only for a forced write with its queue empty, so
it never has fewer than one (the bank-queue model states the same
invariant). Neither argument is a proof. Some RTL blocks and the stages'
opening lines still share code that `duplicates` lists.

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
repairs slew, setup and hold on extracted wires and routes again the nets
it touched and those that the previous route left markers on. It is the
top's last stage by default (`PNR_ECO_eu_regfile ?= 1`), in one round
(`PNR_ECO_ROUNDS_eu_regfile ?= 1`; `make pre-final-<level>` builds the
last round's database), with resistance-aware layer assignment
for the nets it routes again (`PNR_ECO_ENV_eu_regfile :=
PNR_GRT_RESISTANCE_AWARE=1`; `PNR_ECO_REPAIR=0` leaves the repair out); it is off in
bank_pair (`PNR_ECO_bank_pair ?= 0`), where its route takes about as long
a round as the partition's own route. The views
stage writes beside each Liberty model an early-path companion,
`<level>_<corner>_min.lib`, for a timer to read with `read_liberty -min`.

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
