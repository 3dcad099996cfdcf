=======================================
The mended top: request rows and trunk
=======================================

The run at 1ceb0fb left the mended top with setup -113.8 ps at SS on 141
endpoints and 90 pins over the 320 ps slew limit at SS, where the top
before the gather-rate mend had met slew and missed setup by 26.6 ps
(runs/gather_rate.rst). This record traces the causes on that run's
databases, and the trials that followed, each in a build folder of its own
on the same synthesis and the same bank_pair databases (those of the run
at f83f1c9, whose files have not changed), with the top's stages rerun by
make from the stage that changed. Detailed routes ran on 8 threads, where
make signoff gives the top's route 3, so the trials are not sign-off runs.

Causes found
============

Slew on the return bus. The net that place21035 (BUFx12f) drives along
the strip to u_pair2, u_pair3, u_pair4 and place21031 spans 210 um; sign-off
read 783.5 ps at place21031/A. Its global-route guides in 7_1_grt.odb ran
130 um on M4, 67 um on M6 and 94 um on M7 (vertical). After each of its
repairs the global-route stage routes again, with ``global_route
-end_incremental``, every net that the repair changed or whose cells the
detailed placement then moved. Every call of ``global_route`` sets the
router's layer assignment from its own flags, and the incremental calls
did not ask for ``-resistance_aware``, which the top's first global route
does (PNR_GRT_RESISTANCE_AWARE), so those nets were assigned layers as
plain nets. The ECO stage's incremental route had the same gap. Whether
this net was among them was not traced; trial A below measures the flag's
effect on the whole stage. It did not remove the slew misses on extracted
wires: C and D still read 103 and 125 before their ECO's repair.

Setup on the request rows. The pickers' request registers stood at the west
end with the picker logic, so that each far bank's row, mask and valid
crossed up to 400 um of strip to a partition pin budgeted at 0.30 ns after
the clock (u_pickers.req_row[121] into u_pair7/req_row[9]; net req_row[107]:
one INVx5 driving 282 um, 74 fF of wire, 776.5 ps of slew at the pin).

Clock skew between partitions. In the routed top of 1ceb0fb the clock pins
of u_pair0 and u_pair1 arrived at 407 ps at SS and those of u_pair6 and
u_pair7 at 368 ps. The trunk is a tree of equal branches 2 um above the
pins, but the net from trunk_2_60 to the leaves of u_pair0 and u_pair1
carried 35 um of M5 and 53 um of M7 besides its 60 um of M6, against 46 um
of M7 on its east twin: the strip's lowest rows, where every partition
pin's wire drops in, had no M6 track left, and the branches climbed to find
one. The extra wire took 35 ps at the leaf level alone, and the 39 ps
between the ends of the row count against every west-to-east return-bus
path (launch late, capture early) and add to the flat skew.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - change (each adds to the one above)
     - overflowing cells at global route
     - setup after the stage's repair (estimate)
     - setup at the end of the stage
   * - run at 1ceb0fb
     - lane words at x = 30 um
     - 19
     - -66.5 ps
     - -113.6 ps, TNS -1.923 ns
   * - A
     - the incremental routes assign layers by resistance
     - 19
     - -74.4 ps
     - -100.6 ps, TNS -1.127 ns
   * - B
     - request registers over their partitions, strip rows 1 to 7
     - 53
     - -39.9 ps
     - -69.9 ps, TNS -1.063 ns
   * - C
     - request registers in strip rows 10 to 16
     - 10
     - -18.3 ps
     - -53.6 ps, TNS -0.277 ns
   * - D
     - clock trunk at y = 172 um
     - 7
     - +10.1 ps
     - -31.1 ps, TNS -0.160 ns

A ran from the 1ceb0fb tree stage's database. B's overflow sat along the
partitions' north edge (y = 135 to 138 um, at x = 57 to 63, 116 to 123,
234, 294 and 353 to 360 um), under the request registers' rows; C's rows,
2 um higher, cleared it. The worst path at the end of B, C and D is the
return bus from u_pair0 into u_pair7, and in B and C the clock pin of
u_pair0 arrived 60 ps after that of u_pair7 (356 against 296 ps in C, at
global route). D's trunk runs near the strip's north edge, where M6 is
free, and each leaf buffer drives its partition's pin straight down on M7:
the partitions' clock pins then arrived at 220 to 253 ps at global route,
against 296 to 356 ps in C. B was stopped in its second routing round.

Route and ECO
=============

C and D were routed (8 threads) and given the ECO stage with its repair
on and resistance-aware incremental routes:

.. list-table::
   :header-rows: 1

   * - figure
     - C
     - D
   * - detailed route markers by round
     - 19,028, 4,225, 4,024, 259, 20, 16, 16, 0
     - 18,612, 4,198, 3,768, 224, 16, 5, 5, 0
   * - extracted, before the ECO's repair
     - setup -62.5 ps, hold -4.3 ps, 103 slew violations
     - setup -94.2 ps, hold +5.5 ps, 125 slew violations
   * - after the repair (touched nets estimated)
     - setup +0.1 ps, hold +10.0 ps, 2 slew violations
     - setup +5.1 ps, hold +10.0 ps, 0 slew violations
   * - nets touched, cells resized
     - 806, 130
     - 802, 118
   * - ECO route markers by round
     - 20,412, 2,552, 1,462, 269, 38, 21, 21, 0
     - 13,791, 1,423, 894, 82, 30, 18, 18, 0

The ECO's route converged in both, where at 923da6f the route of 1,087 touched
nets had stood at 20,466 markers after three rounds.

Sign-off of the trials
======================

Sign-off of the top ran on each trial's databases, with the signoff/pending
rows of the run at 1ceb0fb (so an item that now passes reads as a pending
row with nothing under it), and make flat-final on the top's routed
databases with bank_pair's of the run at f83f1c9:

.. list-table::
   :header-rows: 1

   * - figure
     - run at 1ceb0fb
     - C
     - D
   * - top setup at SS
     - -113.8 ps, 141 endpoints, TNS -3.807 ns
     - -71.0 ps, 87 endpoints, TNS -1.186 ns
     - -64.6 ps, 63 endpoints, TNS -1.016 ns
   * - top hold (worst of the corners)
     - +0.0 ps at FF
     - +10.6 ps
     - +10.7 ps
   * - pins over the 320 ps slew limit
     - 90 at SS, 60 at TT, 57 at FF
     - 1 at SS (place26476/A, 328.7 ps), none at TT and FF
     - 1 at each corner (u_pair0/test_mode, 950 ps at SS)
   * - flat setup at SS
     - -122.6 ps, TNS -10.126 ns
     - -41.4 ps, TNS -1.035 ns
     - -54.7 ps, TNS -0.505 ns
   * - flat hold at SS, FF
     - +26.1 ps, +5.5 ps
     - +26.7 ps, +6.7 ps
     - +26.7 ps, +5.4 ps
   * - flat insertion and skew at SS (595 ps, 100 ps)
     - 707.1 ps, 116.7 ps
     - 685.4 ps, 110.6 ps
     - 552.5 ps, 97.6 ps (both met)
   * - flat insertion and skew at FF
     - 460.6 ps, 86.8 ps
     - 443.2 ps, 78.3 ps
     - 347.0 ps, 68.1 ps
   * - drc, lvs, routing
     - PASS
     - PASS
     - PASS

The levels item failed in C's folder only because no run of bank_pair's
own had been recorded there; D's folder held a copy of bank_pair's sign-off
of its run at f83f1c9.

Among D's 63 setup misses are the return bus into u_pair7 (18), the
request registers' own inputs from the picker logic (req_row, req_mask,
req_valid, req_sram: 19), the parity log's first-error register
(perr_first_q: 8), the request clock gates' enables and a few tags. The
worst path, u_pair0/rd_data[26] into u_pair7/ret_data[26], reads the clock
at u_pair0's pin at 251.4 ps (late, launching) and at u_pair7's at
203.9 ps (early, capturing, with the 5% early derate), and the return bus
travels 587 ps through seven buffers, three of them BUFx3. The ECO's
estimate of its repaired nets had read +5.1 ps.

Of those 47.5 ps between launch and capture, 18.5 ps is the trunk's own
difference: read late at both pins on sign-off's SS parasitics (an
OpenSTA session on D's 8_final.odb), u_pair0's pin arrives at 251.4 ps and
u_pair7's at 232.8 ps; the eight pins arrive at 232.8 to 251.4 ps, the two
easternmost earliest. The rest is the early derate on the capturing branch.
The west branches carry wire that their east twins don't: the net from
trunk_2_60 to the leaves of u_pair0 and u_pair1 has 30 um of M3 and 42 um
of M7 besides its 55 um of M6 (its twin from trunk_2_416, 57 um of M6
alone; 48.6 against 34.3 ps of buffer delay, rising, late), and the net
from trunk_4_120 has 59 um of M5 besides its 117 um of M6 (its twin, 58 um
of M3; 45.9 against 39.9 ps).

D's one slew pin is a wire of 43 fF between the ECO's buffer wire30688
and u_pair0/test_mode, whose pins lie 34 um apart: the ECO's route took
it round a detour.

Trial E: a second ECO round
===========================

E ran the ECO stage a second time (7_4_eco, the stage's own rule, on 8
threads) on D's routed top, extracted again, and sign-off's slack and
electrical checks (``signoff run --only slack,electrical``) on its final
database:

.. list-table::
   :header-rows: 1

   * - figure
     - D (one round)
     - E (two rounds)
   * - extracted before the round's repair
     - setup -94.2 ps, 125 slew violations
     - setup -64.6 ps, hold +10.7 ps, 1 slew violation
   * - after the repair (touched nets estimated)
     - setup +5.1 ps
     - setup -4.5 ps, hold +10.5 ps, 1 slew violation
   * - nets touched, cells resized
     - 802, 118
     - 248, 61 (10 setup and 11 hold buffers, 4 slew buffers)
   * - ECO route markers by round
     - 13,791, 1,423, 894, 82, 30, 18, 18, 0
     - 5,075, 473, 274, 31, 28, 28, 0
   * - sign-off setup at SS
     - -64.6 ps, 63 endpoints, TNS -1.016 ns
     - -99.6 ps, 44 endpoints, TNS -0.756 ns
   * - pins over 320 ps at SS
     - 1 (u_pair0/test_mode, 950 ps)
     - 2 (u_pair0/test_mode 949.9 ps, place26479/A 335.8 ps)

The second round took the return bus's worst bit from -64.6 to -99.6 ps:
on u_pair0/rd_data[17] into u_pair7/ret_data[17] it resized the first
buffer to BUFx24, whose net to the next buffer (place26479) read 42.5 fF
and a 335.8 ps edge at that buffer's input once routed again, and the
next stage then took 185 ps. As in the first round, the repair timed the
nets it changed on estimates, and their new routes read far slower. The
test_mode wire kept its detour. make signoff runs the top's ECO in one
round (ba5d8ff).

What is left
============

* Setup at the top, -64.6 ps at SS in D, against -26.6 ps before the
  gather-rate mend. The ECO's estimates of the nets it repairs read 70 ps
  better than the route that followed, and a second round (E) did worse;
  the trunk's west branches arrive 18.5 ps after the east ones, on wire
  detours of their own.
* The one slew pin of D, a detoured ECO wire, which the second round did
  not mend.
* No make signoff has run with this flow; the trials used 8 threads for
  the top's route, where make signoff gave it 3 until b8e513a.

Further figures of D: the top's Liberty models are optimistic against flat
timing on 1,540 of 4,774 arcs by more than 10 ps, at most 13.1 ps
(opnd_data1[265], earliest clock-to-output at FF; make handoff-arcs), where
1ceb0fb read 26.7 ps at scan_out[3]; flat utilization 48.8% (make
check-final-eu_regfile, against 49 to 55%); SLVT 6.7% (make
vt-final-eu_regfile). Sign-off's power figure of D (212.52 mW) counts the
eight partitions' power from bank_pair's sign-off, whose record D's folder
held; C's (17.36 mW) is the top's cells alone.
