=============================================
make signoff at ba5d8ff: the mended top's run
=============================================

``make signoff`` from a clean checkout of ba5d8ff with an empty build
folder::

    git clone <repository> && cd eu_regfile && make signoff

It started at 11:48 and ended at 16:51 (5 h 3 min), exit status 2: make
stopped in the own checks, where check-final-eu_regfile (flat
utilization), flat-final (flat setup) and handoff-arcs failed and every
other own check passed. One CI run (14:08 to 14:25), a timing session
of a few minutes on the routed top (16:05), the sign-off judged again
(below, from 16:34) and the layout pictures shared the cores. A first
start at b8e513a, which gave the top's ECO two rounds, was stopped at
11:47, in bank_pair's detailed route and the top's global route, once
trial E (runs/closure_trial.rst) had shown the second round to be worse;
ba5d8ff puts the ECO back to one round and changes nothing else.

::

    SIGNOFF PASS bank_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL eu_regfile (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's electrical check failed on six rows of signoff/pending alone
("nothing fails under the pending row ...: remove the row"): the rows
for the slew misses of the run at 1ceb0fb, which this run no longer
has. Its one open item is setup at SS.

ba5d8ff is the top's flow of trial D (runs/closure_trial.rst) as make
signoff runs it: each pair's request registers held over its request pins
in strip rows 10 to 16, the partition trunk at y = 172 um, resistance-aware
incremental global routes, the top's ECO with its repair on extracted
wires in one round, and the top's route on 8 threads beside the
partition's 12. make signoff runs the top's ECO beside the partition's
sign-off, and the top's sign-off beside the own checks.

Run
===

.. list-table::
   :header-rows: 1

   * - step
     - bank_pair
     - eu_regfile
   * - synthesis to the tree stage
     - 11:48 to 11:55
     - to 12:15 (on bank_pair's early views, written 11:57 to 12:00),
       the tree balanced against them
   * - global route with repair
     - to 12:09
     - to 12:59: 7 overflowing cells; setup -31.1 ps, TNS -0.160 ns, hold
       +10.1 ps at the stage's end (the same figures as trial D)
   * - detailed route
     - 12 threads, to 15:16: 9,914, 2,098, 1,466, 160, 57, 16, 4, 4, 0
       markers
     - 8 threads, to 13:52: 18,685, 4,310, 3,782, 216, 8, 0 markers
   * - final stage, GDS, views
     - to 15:20
     - 15:53 to 16:00
   * - ECO
     - off
     - 15:20 to 15:53, 8 threads, on bank_pair's routed views:
       extracted before the repair, setup -93.6 ps, hold +6.9 ps, 124
       slew violations; after it (touched nets estimated) +5.6 ps,
       +10.0 ps, 0; 171 cells resized, 805 nets touched; ECO route
       15,041, 1,337, 878, 148, 2, 1, 1, 0 markers
   * - sign-off
     - 15:20 to 15:33, SIGNOFF PASS
     - 16:00 to 16:29, beside the own checks (16:00 to 16:51)

bank_pair's route differs from the run at f83f1c9 in its markers
(9,862 there in the first round) and by tenths of a ps in its slacks, as
does the top's from trial D (18,612 there); the top's global route came
out as trial D's.

Results
=======

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - bank_pair
     - eu_regfile
   * - setup at SS, TT, FF (func)
     - +9.1, +56.8, +76.3 ps
     - -62.8 ps on 69 of 9,779 endpoints (TNS -1.192 ns), +161.7, +256.7 ps
   * - hold at SS, TT, FF
     - +26.5, +14.8, +4.2 ps
     - +33.9, +18.7, +10.3 ps
   * - pins over 320 ps of slew
     - none; worst 302.1 ps at SS
     - none at any corner or mode; worst place22409/A, 275.3 ps at SS
       (trial D: u_pair0/test_mode, 950 ps)
   * - clock latency, skew, slew at TT
     - 306.9 ps, 47.8 ps, 41.2 ps
     - 463.5 ps, 31.2 ps, 49.3 ps
   * - port skew at SS
     - 28.9 ps
     - 13.3 ps (clk), 3.0 ps (hclk)
   * - static drop (VDD, VSS)
     - 0.32%, 0.32%
     - 0.98%, 1.00%
   * - placed cells, cell area
     - 21,453, 3,098.9 um2
     - 25,533, 3,491.8 um2
   * - drc, lvs, routing
     - PASS
     - PASS
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL: setup at SS open, and six pending rows for slew
       misses that the run no longer has

The top's setup misses, by class (sign-off's SS report of the run):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
   * - return bus, u_pair0 and u_pair1 into u_pair6 and u_pair7 (data,
       valid, tag; worst u_pair0/rd_data[19] into u_pair7/ret_data[19],
       -62.8 ps)
     - 26
   * - collectors' done chain, u_pair0 into u_pair6 and u_pair7
     - 2
   * - valid and tag from u_pair6 and u_pair7 into u_pair0
     - 3
   * - core reset into the request registers (req_row, req_mask,
       req_sram), the request clock gates and u_pair1/u_pair7 rst_n
     - 19
   * - parity log's first-error register (perr_first_q from perr_valid_q)
     - 8
   * - request masks, valid and tags from the picker logic
     - 9
   * - wb_valid into u_pair7, coll_alloc into u_pair0
     - 2

The worst path is of trial D's kind: u_pair0's rd_data[19] leaves the
partition 387 ps after its clock pin, eight strip buffers carry it to
u_pair7 in 609 ps, and u_pair7's ret_data input checks setup at 168 ps;
the launching pin is clocked at 253 ps (late) and the capturing one at
204 ps (early, derated).

Judged again from 16:34 to 17:04 (``signoff run signoff/eu_regfile.toml
--record --out build/signoff/eu_regfile.judged``) with signoff/pending of
9a7e708, whose rows are this run's misses (between ba5d8ff and 9a7e708
only documents and signoff/pending changed), sign-off of the same build
folder read::

    SIGNOFF OPEN eu_regfile (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make flat-final
     - setup -48.2 ps at SS on 36 endpoints in 11 classes, TNS -0.626
       ns (MISS); hold +26.5 ps at SS, +4.9 ps at FF; setup +260.5 ps at
       FF; insertion 552.8 ps and skew 98.7 ps at SS, 345.2 and 67.2 ps
       at FF (within 595 and 100 ps)
   * - make handoff-arcs
     - FAIL: 1,540 of 4,774 arcs optimistic by more than 10 ps, at most
       12.9 ps (opnd_data1[457]), every one an earliest clock-to-output at
       FF (1,536 operand outputs, issue_ready, opnd_valid, parity_error,
       wb_ready)
   * - make check-final-<level>
     - bank_pair PASS; top FAIL on flat utilization 48.8% (49 to 55%),
       every other item PASS (pins, channels, scan chains)
   * - make vt-final-<level>
     - SLVT 1.8% (bank_pair), 6.9% (top); no banned cell
   * - make handoff-<level>
     - PASS (35 and 36 items)
   * - make xcheck
     - XCHECK PASS
   * - make scan-sim
     - SCAN PASS, 21 chains, 1,746 shift cycles
   * - make power-sources
     - PASS
   * - make idle-power
     - SS 13.0% (idle 10.949 mW, workload 83.997 mW of standard cells;
       SRAMs left out), within 15%; TT 10.2%, reported only

runs/signoff.csv holds both levels' figures from this run (make signoff
writes it with --record).

Against the figures before the gather-rate mend
===============================================

.. list-table::
   :header-rows: 1

   * - figure
     - before the mend (fc0ae51)
     - run at 1ceb0fb
     - this run
   * - top setup at SS
     - -26.6 ps on 3 endpoints
     - -113.8 ps on 141, TNS -3.807 ns
     - -62.8 ps on 69, TNS -1.192 ns
   * - flat setup at SS
     - +4.2 ps
     - -122.6 ps
     - -48.2 ps
   * - pins over 320 ps of slew
     - none
     - 90 at SS
     - none
   * - flat insertion and skew at SS
     - 655.9 and 112.6 ps
     - 707.1 and 116.7 ps
     - 552.8 and 98.7 ps
   * - top Liberty against flat timing
     - at most 14.4 ps optimistic
     - 26.7 ps
     - 12.9 ps
   * - top hold at FF
     - +9.1 ps
     - +0.0 ps
     - +10.3 ps

Slew, flat insertion and skew, flat hold, the Liberty arcs and top hold
are back within the figures before the mend, and insertion and skew meet
their targets. Top and flat setup are not: the top misses by 36 ps more
than before the mend, flat setup by 48.2 ps where it met.

What is left
============

* Top setup, -62.8 ps at SS (above). Not tried: a register stage on the
  return bus between the row's ends, which adds a pipeline stage and
  needs the architecture's review; the core reset's fan-out as a tree of
  its own registers over the partitions; routing the trunk's west
  branches like the east ones; the ECO timing its repaired nets on wires
  closer to what its route gives.
* Flat setup, -48.2 ps at SS, on the same paths.
* Flat utilization and the top's Liberty arcs, as listed in
  signoff/pending.
