# eu_regfile

eu_regfile is the SIMD16 register file and indirect operand gather of one GPU
execution unit: 8 threads of 64 registers of 512 bits in 32 SRAMs, up to three
source operands per instruction, direct or gathered lane by lane, at 850 MHz in
ASAP7 on the yield-approved cell list. The top level holds the intake, the
address add, sixteen row pickers, the return bus, the in-order release and the
AHB-Lite registers, and places eight hardened bank_pair partitions of two banks
and two lanes each.

![eu_regfile routed, make signoff at da86a45](runs/eu_regfile_clean_signoff.png)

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
(`+test=gather_rate`, `sweep_reset`, `status_reset`). Every bench run
checks that its power-on sweep, which meets an idle block, holds the
readies low for the 260 edges that the interface gives, and the parity
run's `perr_saturate` reads PERR_COUNT at 0xfff0, at 0xffff and after
reads that carry past it (runs/mutants.rst, 1827969).

The targets table below is of `make signoff` at da86a45 from a clean
checkout and an empty build folder (runs/clean_signoff.rst): SIGNOFF PASS
at both levels, bank_pair 27 items passed and the top 29, and every own
check passed. The clone was made at 0276c2a and fast-forwarded to da86a45
at 17:57, while both levels were in detailed route; da86a45 changes only
the ECO script, which no stage had read by then, so every stage ran from
da86a45's files. Commits after da86a45 change documents, comments and
signoff/pending only.

The top's flow, against make signoff at ba5d8ff (runs/closure_run.rst):

* rst_n loads nine registers at the same edge: core_rst_n for the strip's
  logic and one for each partition's rst_n pin and request registers, each
  pair's request registers with a clock gate of their own (7115d39). At
  ba5d8ff the one core_rst_n wire to every partition gave 19 setup misses.
* Each partition's return-bus outputs and coll_head_done drive a BUFx8 of
  their own, held in strip rows 1 to 8 above the output pins (888 in all,
  don't-touch): the partition drives its outputs through small cells and
  was built against 5 fF on each, and the strip net had put 32.5 fF and
  450 ps on one of them.
* The parity log's perr_first_q and perr_number_q stand over the middle of
  the row, in strip rows 70 and 71.
* The top's global-route repair targets 60 ps of setup (10 before): on one
  tree stage a 10 ps repair routed to -61.7 ps and a 60 ps repair to
  -3.1 ps on the flow's extraction, before the ECO.
* The clock trunk runs at y = 174 um (172 before), above every lane word
  row. Its west branches still carry more wire than the east ones, and the
  ECO now puts whole BUFx16f delays ahead of the earlier branch of each
  trunk buffer (one, ahead of the east half, in this run): without it flat
  skew read 113.8 ps at SS.
* The ECO joins the supply pins of don't-touch cells, which global_connect
  leaves alone: without it sign-off's grid and IR checks failed on the 888
  return-bus drivers.
* The ECO runs two rounds (767aa35, 0276c2a, da86a45). The first balances
  the clock and repairs on extracted wires; the second repairs on the
  extracted wires of the first round's route and puts a repeater on each
  load pin that its repair_design leaves over the slew limit. At bcfbd36,
  with one round, the top's sign-off failed on one pin: wire7440/A at
  321.9 ps against 320, the far load of a net that the round had added and
  timed on a placement estimate. In this run the first round made the
  same pin; the second round's repair added one slew buffer and one hold
  buffer, the repeater went ahead of wire7440/A, and the round's 8 touched
  nets routed to 0 markers.
* The top's Liberty model is written from the flat netlist, with each
  partition's routed netlist and parasitics (bcfbd36,
  flow/scripts/model_flat.tcl): over the partitions' own models its
  earliest clock-to-output at FF was up to 13.3 ps optimistic against flat
  timing at 273047f, and is now at most 6.8 ps, 6.3 ps on the core outputs
  (runs/handoff_arcs.rst).
* Kept from ba5d8ff: each pair's 52 request registers over its request
  pins in strip rows 10 to 16, resistance-aware layer assignment in every
  incremental global route, the ECO's repair on extracted wires, and the
  top's route on 8 threads beside the partition's 12.

## Targets and results

Every figure below is from make signoff at da86a45 (runs/clean_signoff.rst)
unless the row says otherwise. Timing is at SS (0.63 V, 100 C) with 5%
derates and 35 ps setup uncertainty, on routed and extracted layout.
Paths through an SRAM rest on its typical-only model, so those figures
are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) | sign-off bank_pair +9.1 ps at SS, top +13.0 ps at SS (u_pickers.pending[6] into u_pickers.req_mask[245]), +190.5 ps at TT, +275.5 ps at FF (met); flat +12.4 ps at SS, +282.0 ps at FF (met) | signoff, make flat-final |
| hold | met at every corner | sign-off bank_pair +4.2 ps, top +11.1 ps (both at FF); flat +26.5 ps at SS, +4.9 ps at FF (met) | signoff, make flat-final |
| setup and hold uncertainty | 35 ps, 8 ps | in every SDC; sign-off sdc PASS | signoff |
| fabric clock | 400 MHz, asynchronous | hclk at 2.5 ns; crossings bounded by 1.176 ns max delay; sign-off crossings PASS | signoff |
| modes | func and shift (100 MHz), full scan | both SDCs per level, both modes timed in sign-off; every flop on a chain (3,235 per partition, 1,655 in the top) | signoff, make check-final-<level> |
| core skew, insertion delay | 100 ps, 595 ps | flat skew 97.5 ps and insertion 554.0 ps at SS (met); 69.2 and 347.3 ps at FF (27,368 sinks) | make flat-final |
| clock slew | 60 ps at TT | bank_pair 41.2 ps, top 37.6 ps (met) | signoff |
| slew | 320 ps | none over at either level, at every corner and mode; worst bank_pair 302.1 ps at SS, top 279.1 ps at SS (u_pair0/ret_tag[61]) and 269.8 ps at FF | signoff |
| SLVT share | at most 25% per level | bank_pair 1.8%, top 10.0% | make vt-final-<level> |
| banned cells | zero at every level | zero at both levels, tree, hold and repair buffers included | make vt-final-<level> |
| idle power | at most 15% of sustained, at SS | SS 13.0% (idle 11.376 mW, workload 87.623 mW standard cells); TT 9.8%, reported only; SRAMs left out | make idle-power |
| static IR drop | 2.5% (0.7% partition, 1.8% top) | bank_pair 0.31% (VDD), 0.32% (VSS); top 0.98% (VDD), 1.00% (VSS) | signoff |
| port budgets | 470 / 530 / 600 ps, AHB 1.3 ns | in the SDC; sign-off constrained and sdc PASS; port skew 28.9 ps (bank_pair) and 11.9 ps (top) at SS | signoff |
| rectangle | about 2.7:1 at 52% | 476.9 x 176.0 um (2.71:1), die 83,958 um2 inside the outline goal of 84,000 um2 (met); flat utilization 49.7% (within the check's 49 to 55%) | make check-final-eu_regfile, signoff goals |
| channels | at most 12 um | 5.18 um | make check-final-eu_regfile |
| pin sides | operands and writeback south in lane order, issue west, AHB east | all ports on their sides, lane order kept | make check-final-eu_regfile |
| routing layers | partitions M1-M6, top M7, M8 and M9 power | bank_pair 0 markers after nine rounds; top 0 after eight, 0 after the first ECO round's route of 502 touched nets in seven and after the second's of 8 in six; sign-off drc, lvs and routing PASS at both levels | signoff |
| direct issue interval | at most 2.0 | 2.0 | signoff bench |
| direct latency | at most 8 cycles | 8 | signoff bench; pipeline model (make model, 843d6c5) |
| gather latency excess | at most 0 | -3 | signoff bench; pipeline model (make model, 843d6c5) |
| gather issue interval | at most 1.0 (conflict-free one-source gathers back to back) | 1.0; k edges for one-source gathers with k registers in the busiest bank and 2k for two-source ones (k = 1 to 16), exact in `+test=gather_rate` | signoff bench |
| single-SRAM issue interval | recorded | 3.2 | signoff bench |
| size | about 169,000 placed cells, 32 SRAMs | 8 x 21,453 + 25,858 = 197,482 placed standard cells (8 x 19,434 + 13,855 = 169,327 at synthesis, SRAMs and partitions aside), 32 SRAMs | signoff |
| reset X check | no control output unknown after reset | XCHECK PASS (Icarus, RTL from unknown state); fails without reset | make xcheck |
| scan shift | every chain shifts | SCAN PASS, 21 chains, 1,746 shift cycles on the routed netlists | make scan-sim |
| bench, coverage, mutants | bench passes; 90% lines and branches; mutants | PASS at both levels: bank_pair 100% lines and branches, 29 of 30 and 20 of 20 mutants (survivor: wb_empty's writeback term stuck at 1, eu_bank.sv:430); top 99.4% lines, 98.7% branches, 29 of 30 and 19 of 20 (survivors: req_row's reset value, eu_pickers.sv:364, and a pair's request gate held open, eu_pickers.sv:357); the pickers' hold of a gather's pending lanes (eu_pickers.sv, `else if (!hold)`) is not reached | signoff |
| hand-off views | agree with the routed database and each other; Liberty no more than 10 ps optimistic against flat | view checks PASS at both levels (bank_pair 35, top 36 items); the top's Liberty is at most 6.8 ps optimistic on its 4,774 port arcs (scan_out[5], earliest clock-to-output at FF; 6.2 to 6.3 ps on every core output), none over 10 ps | make handoff-<level>, make handoff-arcs |

What is closed: sign-off of both levels (SIGNOFF PASS), the top's setup
at every corner among its items; flat setup and hold at SS and FF; flat
insertion delay and skew; flat utilization; slew at both levels; the
top's Liberty against flat timing; the gather issue rate and every bench
figure; scan shift, the X check, Vt and banned cells, idle power at SS,
coverage and mutants, the feed points' coverage and the hand-off views'
agreement with the layout. Both ECO rounds' routes converged (2,284
markers to 0 in seven rounds, 203 to 0 in six).

What is open: nothing that this run measures; signoff/pending is empty.

Other weaknesses: setup passes by 13.0 ps at the top and 12.4 ps flat, at
SS, 5.7 and 6.8 ps less than in the run at 273047f, whose global route
this run reproduced to the figure; the first ECO round read -1.8 ps
before its repair here and -3.1 ps there, and the worst path is now
inside the pickers (u_pickers.pending[6] into u_pickers.req_mask[245]);
flat hold at FF passes by 4.9 ps. The top's Liberty is 6.2 to 6.3 ps
optimistic on every core output's earliest clock-to-output at FF, the
same on paths of any length, and 6.8 ps on scan_out[5]; this was not
traced. Its earliest clock-to-output at SS, which make handoff-arcs does
not compare, is 11.3 to 13.3 ps optimistic on the operand outputs and
14.9 ps on scan_out[5]. The ECO's repeater step acts only on pins over the
limit itself, after repair_design's own 20% margin has been tried, so a
net that its repeater makes is not timed on extracted wires before
sign-off. The partition reset copies of u_pair5 to u_pair7
stand where the placer put them, near the middle of the row or further
west, not over their partitions; their paths pass. The trunk's west
branches carry more wire than the east ones, where the wire detours was
not traced, and the ECO's delay ahead of the east half repairs the skew
without removing the cause. The partition's timing model gives a 464 ps edge at a pin
that flat timing sees far faster, and how the top's sign-off and flat
timing reach such different edges on the same wire was not traced. The
writeback lanes' -15 ps minimum input delay holds in func mode only,
shift mode keeps 0 on them; the reset of the lane candidates' valid is not
covered by any test. After a core reset that cuts a sweep short,
issue_ready and wb_ready are high for 5 to 14 edges before the sweep is
requested again (the interface says that transfers taken then finish
before it); the bench's sweep_reset point in the drain phase is placed
from an estimate of the drain's length. The pin adders into the lane
words read -31.8 ps in synthesis before placement and are left to the
flow's repair. Three mutants survive. The top's two (runs/mutants.rst),
req_row's reset value with bit 2 set (eu_pickers.sv:364) and a pair's
request gate held open (eu_pickers.sv:357), reach at most the address of
an SRAM that is not read, as far as could be seen, since a bank takes a
request only with req_valid, which the reset clears and the ungated clock
keeps low when no pick is made; neither was proved equivalent, and no
bench run was written that could tell them apart at the ports. bank_pair's (wb_empty's writeback term
stuck at 1, eu_bank.sv:430) moves the start of a clear sweep by 3 edges
when a writeback is accepted at the edge the command arrives, which
neither the interface nor the plan fixes, so the bench does not check it.
The pickers' hold of a gather's pending lanes (`else if (!hold)`) is not
reached, and it appears unreachable: hold needs a bank with no credit,
and a bank skips a read only for a forced write with its queue empty, so
it never has fewer than one (the bank-queue model states the same
invariant). Neither argument is a proof. The detailed routes of both
levels differ between runs of the same files on the same thread counts
(bank_pair's first round 9,914 markers at ba5d8ff and at 273047f, 9,862
in the run at f83f1c9; the top's 18,685 at ba5d8ff against 18,612 in
trial D), so a rerun's figures can differ from these by a few ps. The
two clean runs of runs/clean_signoff.rst, at bcfbd36 and da86a45, gave the
same marker counts in every round of both levels' routes and the same
figures up to the first ECO round's route. Some RTL blocks and the stages' opening
lines still share code that `duplicates` lists.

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
top's last stage by default (`PNR_ECO_eu_regfile ?= 1`; `make
pre-final-<level>` builds the last round's database), with resistance-aware layer assignment
for the nets it routes again (`PNR_ECO_ENV_eu_regfile :=
PNR_GRT_RESISTANCE_AWARE=1`; `PNR_ECO_REPAIR=0` leaves the repair out); it is off in
bank_pair (`PNR_ECO_bank_pair ?= 0`), where its route takes about as long
a round as the partition's own route. The top
runs two ECO rounds (`PNR_ECO_ROUNDS_eu_regfile ?= 2`): the second repairs
on the extracted wires of the first's route, balances no clock and puts a
repeater on each load pin that its repair leaves over the slew limit. The
views stage writes beside each Liberty model an early-path companion,
`<level>_<corner>_min.lib`, for a timer to read with `read_liberty -min`;
the top's model is written from its flat netlist, with each partition's
routed netlist and parasitics (flow/scripts/model_flat.tcl).

`build/` holds every result and is not committed; make rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
