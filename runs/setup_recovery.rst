=================================================
Top setup after the gather-rate mend: the causes
=================================================

make signoff at ba5d8ff (runs/closure_run.rst) left the top with setup
-62.8 ps at SS on 69 endpoints and flat setup -48.2 ps on 36, where before
the gather-rate mend the top had read -26.6 ps on 3 endpoints and flat
setup had met. This record gives the causes found in that run's figures and
in three trials of the top's flow, and the run that followed.

Every trial below rebuilt the top from the stage that changed, on the same
bank_pair databases (bank_pair's flow of ba5d8ff, unchanged, run again from
an empty build folder in the same session: SIGNOFF PASS). The tree stage,
global route and detailed route ran as make runs them (4 threads, the route
on 8). Figures marked "flow extraction" are the top's own extraction
(extract.tcl, the stage that the ECO reads) timed at SS with the routed
partition's slow view; they are not sign-off's figures.

Causes
======

Core reset fan-out (19 misses at ba5d8ff). One register, core_rst_n, drove
the synchronous reset of all 416 request registers, which stand over their
partitions across the whole row, the request clock gate's enable, and
every partition's rst_n pin, whose budget is 300 ps after the clock.

Return-bus outputs (31 misses). The partition drives rd_data through a
small cell: its slow view gives 386 ps from the clock pin at 1.44 fF and
about 2.5 ps more for each further fF, and its constraints build it against
5 fF on every output. The top put the whole strip net on the pin. On the
first trial's global route, u_pair1/rd_data[54] drove 32.5 fF (its own
partition's ret_data pin, 6.1 fF, and the wire to two strip buffers) and
left the partition 450 ps after its clock pin with a 136 ps edge, on the
worst path of that stage (-29.8 ps, into u_pair7/ret_data[118]).

Global-route estimates. The global-route stage repairs setup on its own
estimates, to 10 ps at the top, and those read the strip's long paths far
better than their route: at ba5d8ff the stage ended at -31.1 ps and the
routed top read -93.6 ps before its ECO, and the ECO, whose repair times the
nets it changes on estimates again, left -62.8 ps.

Parity log (8 misses). perr_first_q and perr_number_q take the lowest
reporting bank and the count from the sixteen report registers, which the
placer puts near their partitions along the row; left to the placer, the
first-error register stood towards the AHB end, and the select from
u_pair0's reports crossed most of the row in one cycle.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - end of global route (estimates)
     - routed, flow extraction, before the ECO
   * - 1
     - reset copies (RTL, 7115d39); parity log registers held mid-row;
       trunk at y = 174 um
     - -29.8 ps, TNS -0.148 ns; 37 overflowing cells; no core-reset path
       among the misses, perr_first_q[6] at -2.6 ps, the rest the return
       bus
     - not routed
   * - 2
     - 1, and a BUFx8 on each partition output onto the return bus
     - -47.3 ps, TNS -0.193 ns; 11 overflowing cells
     - route 14,353 to 0 markers in six rounds; -61.7 ps, TNS -1.298 ns
       (u_pair6/rst_n; request masks from the picker logic into the far
       pairs' request registers; the return bus into u_pair7 at -31.9 ps)
   * - 3
     - 2, with the global-route repair to 60 ps
     - -3.3 ps, TNS -0.006 ns; 11 overflowing cells
     - route 14,375 to 0 markers in nine rounds; -3.1 ps on two request
       masks of pair 7, TNS -0.003 ns; the return bus +2.1 ps and more

Trials 2 and 3 share the tree stage. In trial 2 the partition output of
the worst path left 406 ps after its clock pin into its BUFx8 (2.3 fF),
against 450 ps before; the path then lost the gain on a last strip net of
85 fF that the stage's final incremental route had made, with a 765 ps
edge at u_pair7/ret_data[57]. The 60 ps repair of trial 3 split that net
and buffered the rest, so that the same path arrived 121 ps earlier at the
stage's end.

The request clock gates of the first RTL version tested were all on
core_rst_n, and synthesis merged core_rst_n's register into pair 0's copy;
both were mended before trial 1 (synth_keep.tcl keeps all nine registers).
The first start of trial 2 held the BUFx8 FIRM without don't-touch: the
tree stage's repair resized two of them to BUFx12f, which overlapped their
neighbours, and detailed placement stopped (DPL-0033).

The trunk
=========

At y = 172 um (trial D of runs/closure_trial.rst) the trunk stood in strip
row 125, directly above lane 15's lane words, and the west pins arrived
18.5 ps after the east ones. At y = 174 um the imbalance is not mended: on
trial 3's flow extraction before the ECO the four west pins arrive at 248.5
to 253.0 ps (late, SS) and the four east pins at 219.6 to 228.9 ps, and the
west trunk nets carry more wire than their east twins (extracted: 28.8
against 17.4 fF at the quarter level, 15.3 against 8.5 fF from trunk_2_60
and trunk_2_416, 16.9 against 7.6 fF below the middle). Where the west
wires detour was not traced.

The runs
========

How the build folder was made, in this session: bank_pair's flow of
ba5d8ff, whose files no later commit changes, ran from an empty build
folder (``make signoff-level-bank_pair``, 10:02 to 11:50, route on 12
threads, SIGNOFF PASS). The top's stages ran with make up to the tree
stage (trials 1 and 2), and trial 3's global route and detailed route ran
with the stage scripts and the settings that 10fe881 commits
(PNR_GRT_SETUP_MARGIN=60) in a folder of their own; their databases and
reports were copied into the build folder and the two stages' content
stamps written from 10fe881's files, so that make took them as its own.
Every later stage ran in make signoff. No make signoff from a clean
checkout and an empty build folder has run at these commits.

First make signoff, at e0e7db8 (12:24 to 13:04, stopped in the own checks
once its figures were read): the ECO read -3.1 ps of setup, +0.2 ps of hold
and 8 slew violations before its repair and estimated +5.6 ps after it;
sign-off read setup +8.1 ps at SS and hold +10.2 ps at FF, and every item
passed but two::

    SIGNOFF FAIL eu_regfile (not signed off): 27 passed; failed: grid, ir

The grid check found 1,776 supply pins on no net, those of the 888
return-bus drivers: marked don't-touch at the floorplan, they were left
alone by every global_connect after it, and the IR check could not count
their current. make flat-final read setup +9.2 ps and hold +26.5 ps at SS,
and flat skew 113.8 ps at SS against the 100 ps target, with the four west
partition pins 24 to 33 ps after the east ones (above). 273047f joins the
supply pins in the ECO and balances the partition pins there
(flow/scripts/eco.tcl, eco_balance.tcl); the join's check was seen to fail
on a database with its global connection rules cleared (1,776 pins still
on no net).

Second make signoff, at 273047f (13:04 to 13:51; the top's ECO, final
stage, views and sign-off, bank_pair's sign-off again, and every own
check; exit status 2, on make handoff-arcs alone). The ECO put one
BUFx16f ahead of the east half of the trunk (branches at 251.4 and
224.6 ps, 24.8 ps a delay), read -3.1 ps before its repair and estimated
+9.0 ps after it; it touched 780 nets, added 32 slew buffers and 313 hold
buffers, and its route went from 2,333 markers to 0 in six rounds::

    SIGNOFF PASS bank_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS eu_regfile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before the mends (fc0ae51)
     - make signoff at ba5d8ff
     - make signoff at 273047f
   * - top setup at SS (sign-off)
     - -26.6 ps on 3 endpoints
     - -62.8 ps on 69, TNS -1.192 ns
     - +18.7 ps (u_pair0/rd_tag[10] into u_pair7/ret_tag[10]); +176.3 ps
       at TT, +251.6 ps at FF
   * - top hold at SS, TT, FF
     - FF +9.1 ps
     - +33.9, +18.7, +10.3 ps
     - +30.2, +16.6, +10.2 ps
   * - flat setup at SS (make flat-final)
     - +4.2 ps
     - -48.2 ps on 36
     - +19.2 ps; +270.9 ps at FF
   * - flat hold at SS, FF
     -
     - +26.5, +4.9 ps
     - +26.5, +3.6 ps
   * - flat insertion and skew at SS
     - 655.9, 112.6 ps
     - 552.8, 98.7 ps
     - 554.3, 97.7 ps; 347.5 and 69.4 ps at FF
   * - pins over 320 ps of slew
     - none
     - none
     - none; worst 299.5 ps at SS (wire7440/A), 313.6 ps at FF
       (u_pickers.credit[0]/SE)
   * - top Liberty against flat timing
     - 14.4 ps
     - 12.9 ps, 1,540 arcs over 10 ps
     - 13.3 ps, 1,540 arcs over 10 ps
   * - flat utilization (49 to 55%)
     -
     - 48.8%
     - 49.8%
   * - top cell area, placed cells
     -
     - 3,491.8 um2, 25,533
     - 4,279.9 um2, 25,995
   * - static drop, top (VDD, VSS)
     -
     - 0.98%, 1.00%
     - 0.98%, 1.00%
   * - idle power at SS
     -
     - 13.0%
     - 13.0% (11.376 mW idle, 87.664 mW workload); TT 9.8%
   * - SLVT share, top
     -
     - 6.9%
     - 9.9%

Every own check passed but make handoff-arcs: check-final at both levels
(flat utilization 49.8%, within 49 to 55%), vt-final (bank_pair 1.8%, top
9.9% SLVT), power-sources, xcheck, scan-sim (21 chains, 1,746 shift
cycles), flat-final and idle-power, and the hand-off view checks (35 and 36
items). make handoff-arcs found 1,540 of 4,774 arcs optimistic by more
than 10 ps, the same 1,536 operand outputs, issue_ready, opnd_valid,
parity_error and wb_ready as at ba5d8ff, at most 13.3 ps
(opnd_data1[329]); at ba5d8ff the most was 12.9 ps. This layout was not
traced for it.

bank_pair's route went from 9,914 markers to 0 in nine rounds by the same
counts as in ba5d8ff's run, and its sign-off figures are that run's (setup
+9.1 ps at SS, hold +4.2 ps at FF).

Not done
========

* No make signoff from a clean checkout has run at 273047f; the figures
  above rest on the build folder described under The runs.
* Three of the eight partition reset copies (u_pair5 to u_pair7) stand
  near the middle of the row or further west, where the placer put them;
  their paths pass at sign-off (u_pair6/rst_n +34.8 ps at SS in the run
  at 273047f), but they are not over their partitions. Holding them there needs
  a floorplan change and a new layout.
* The trunk's west branches carry more wire than the east ones; the ECO
  now puts a delay ahead of the earlier half, which is a repair, not a
  cause found.
* The hand-off arcs' optimism grew by 0.4 ps and was not traced.
