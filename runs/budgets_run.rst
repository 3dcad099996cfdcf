=====================================================
make signoff with the partition budgets (at 8c07143)
=====================================================

make signoff from a clean checkout, with an empty build folder::

    git clone <repository> && cd eu_regfile && make signoff

The run's checkout held the files of 8c07143 without the placement-check
rule of fa1f81a. The commits it was made from were committed again with the
same content after the machine was replaced; the hashes here are those on
main. It started at 14:42. It carries the changes of runs/port_budgets.rst over
release 1.1: bank_pair's round-trip budgets and minimum input delays, its
registers behind rd_* and coll_head_done in SLVT, its 25 ps setup margin at
global route, and the top's resistance-aware global route. At 15:25, before
any sign-off had read them, the checkout was given bank_pair's port table
in the sign-off configuration (its sdc check had read the new budgets as
below the old table), the check-gpl rule of the test target (fa1f81a) and a
run record; no flow stage reads any of them.

The run had not finished when this record was written: at 17:30 it was in
the own checks after both sign-offs (scan shift simulation); flat timing,
the hand-off arc comparison and idle power had not run. It is not a release: no tag, and the README's
figures stay those of release 1.1 except where they name this run. What is
below is what had finished.

bank_pair
=========

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to the tree stage
     - 14:42 to 14:48; 111 output registers swapped to SLVT at the
       floorplan; 1,202 hold buffers at the tree stage (1,288 in release
       1.1's partition)
   * - global route with repair
     - to 14:56, setup +21.2 ps, hold +9.0 ps
   * - detailed route
     - 14:56 to 16:37 (1 h 41 min on 12 threads; 9,169, 1,788, 1,224, 64,
       16, 15, 15, 0 markers over eight rounds). Release 1.1 took 56 min
       and six rounds; CI ran on the same cores from 14:50 to 15:43.
   * - sign-off, as make ran it
     - SIGNOFF FAIL on slack alone: hold in shift mode at FF -1.6 ps on 1
       of 6,729 endpoints (req_mask[18] into a request-queue entry)

In func mode every slack item passes: setup +17.5 ps at SS (req_row[8] into
the read-forward word), the outputs +23.9 ps (rd_data[15]), hold +6.3 ps at
FF. Clock slew 54.3 ps at TT (limit 60), no slew or capacitance pin over,
port skew 23.9 ps at SS against 58.8, static drop 0.36% (VDD) and 0.34%
(VSS), 17,286 cells with buffers and ties aside, 24.44 mW at TT on the
workload.

The shift-mode miss comes from the new minimum input delays: the flow
repairs hold in func mode, where the request fields now have 15 ps, and
shift mode still held every input at 0. In shift mode the same registers
drive the same wires, so shift mode now keeps the functional minimum on the
register-driven inputs (5da58d5, constraints/bank_pair_shift.sdc and the
sign-off port table). Sign-off run again on this run's databases with the files
of 5da58d5: every item passes but record, which compares the figures with
runs/signoff.csv from release 1.1 (setup slack then -7.6 ps, now +17.5 ps).
A third sign-off with --record, to write the new figures into
runs/signoff.csv, ran from 16:57 to 17:03 on the same databases with the files of 5da58d5::

    SIGNOFF PASS bank_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

This is bank_pair's first SIGNOFF PASS: setup +17.5 ps at SS, hold +6.3 ps
at FF, every check of the partition met. runs/signoff.csv holds that run's
figures for bank_pair.

eu_regfile
==========

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - placement and tree
     - 14:50 to 15:00, on bank_pair's early views
   * - global route with repair
     - to 15:18, 35 overflowing cells; setup +5.0 ps, hold +10.1 ps
   * - detailed route
     - to 16:10 on 3 threads, 0 markers
   * - ECO stage
     - before: setup -74.6 ps, hold +6.1 ps, 446 slew violations on the
       extracted route; after repair, estimated: +3.1 ps, +10.1 ps, 0; 134
       cells resized, 512 nets touched; its route to 16:58, 0 markers, 0
       unrouted nets
   * - sign-off, as make ran it
     - SIGNOFF FAIL eu_regfile: 27 passed; failed: levels; open: goals.
       slack, electrical, clocks, ir, drc, lvs and routing pass

The top's own sign-off meets setup at +14.0 ps at SS (u_pickers.pending
into the matrix clock gate's enable) and hold at +7.2 ps at FF; no slew pin
is over the limit (worst 295.8 ps), so the tie cell moved with hresp's port
buffer holds; static drop 1.04% (VDD) and 0.97% (VSS); 11,422 cells with
buffers and ties aside; 207.9 mW at TT on the workload. levels failed
because bank_pair's report in that run read FAIL (the shift hold miss
above), and goals is open on the die area (89,402 against 84,000 um2,
pending row eu_regfile:goals). runs/signoff.csv holds this sign-off's
figures for eu_regfile.

As in the trial on the follow-up run's tree (runs/port_budgets.rst), the
routed top read about 80 ps worse than its global route before the ECO, with hundreds of
slew violations on the strip's long nets. Resistance-aware layer assignment
did not close that gap. The ECO stage repairs it on the estimate, and
release 1.1's route and ECO ended at +2.1 ps, the follow-up run's at -48.6
ps, this one at +14.0 ps. Why the top's detailed route differs this much
from its global route was not traced.

Sign-off again
==============

bank_pair's sign-off with the files of 5da58d5 was then run once more into the run's own
report folder (17:27 to 17:32), and the top's levels and goals items after
it (--only, a folder of its own)::

    SIGNOFF PASS bank_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  levels       1 of 1 items passed

With that, the only item of the top's sign-off that is not met is the
outline goal (goals OPEN, die area). The top's full sign-off was not run
again after the partition's.

Not run or not checked
======================

* Flat timing (make flat-final), the hand-off arc comparison, idle power,
  the X check and the power-source check of this run had not run when this
  record was written; their last figures are release 1.1's.
* No layout picture of this run was written before landing.
* The ECO stage's result on the top was read from sign-off only; the
  estimate after repair (+3.1 ps) and sign-off (+14.0 ps) were not compared
  path by path.
