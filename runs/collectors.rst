==================================
COLLECTORS from the first counts
==================================

The plan sets COLLECTORS once, within 6 to 12, to bring eight bank_pair
instances and the top nearest 169,000 cells. Counts are standard cells of the
synthesized netlist (ORFS synthesis, slow corner, fill and tap excluded).

The first synthesis, with a 16-way select in every slot, gave far more than
the plan's 19,000 cells per partition:

.. list-table::
   :header-rows: 1

   * - COLLECTORS
     - bank_pair
     - top
     - 8 x bank_pair + top
   * - 6
     - 28,900
     - 13,058
     - 244,258
   * - 8
     - 35,148
     - 12,996
     - 294,180
   * - 12
     - 54,356
     - 13,284
     - 448,132

The slot select was most of it (10,900 AO22 and 3,200 OR4 cells at eight
collectors, and about 6,000 buffers on the return bus fan-out). Since a bank
is never more than one cycle behind, a lane receives at most two sources at
one edge, so each lane now selects two candidates and each slot picks one of
them by tag (plan, Return bus and collector slots). The top's lane address
table was cut from 3 x COLLECTORS entries to three, since the backlog rule
never lets two instructions' gathers wait at once. Recounted with the same
flow:

.. list-table::
   :header-rows: 1

   * - COLLECTORS
     - bank_pair
     - 8 x bank_pair + top (13,000)
   * - 6
     - 16,830
     - 147,672
   * - 7
     - 16,899
     - 148,224
   * - 8
     - 18,496
     - 161,000

COLLECTORS stays at 8, the planned value and the nearest to 169,000 of the
three. Nine was not synthesized. Placement adds port, repair and (later)
clock tree and hold buffers, so the placed count lies above these figures;
the README gives the placed count of the current run.

With the capture enables taken from decoded bank tags (commit 0f3db25) the
partition synthesized to 19,416 cells at eight collectors, which puts the
block at about 168,300 cells.
