=============================================
make signoff at ba5d8ff: the mended top's run
=============================================

``make signoff`` from a clean checkout of ba5d8ff with an empty build
folder::

    git clone <repository> && cd eu_regfile && make signoff

It started at 11:48 and ended at @END@, @STATUS@. No other run shared the
cores, but for the preview of trial E's sign-off (11:38 to 11:47, before
this run started) and one CI run (14:08 to 14:25). A first start at
b8e513a, which gave the top's ECO two rounds, was stopped at 11:47 before
any stage past synthesis had ended, once trial E (runs/closure_trial.rst)
had shown the second round to be worse; ba5d8ff puts the ECO back to one
round and changes nothing else.

::

@VERDICTS@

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
     - @TOPFINAL@
   * - ECO
     - off
     - 15:21 to @ECOEND@, 8 threads, on bank_pair's routed views:
       extracted before the repair, setup -93.6 ps, hold +6.9 ps, 124
       slew violations; after it (touched nets estimated) +5.6 ps,
       +10.0 ps, 0; 171 cells resized, 805 nets touched; ECO route
       @ECOMARKERS@
   * - sign-off
     - 15:20 to 15:33, SIGNOFF PASS
     - @TOPSIGNOFF@

bank_pair's route differs from the run at f83f1c9 in its markers
(9,862 there in the first round) and by tenths of a ps in its slacks, as
does the top's from trial D (18,612 there); the top's global route came
out as trial D's.

Results
=======

@RESULTS@
