=========================
bank_pair clock tree
=========================

The first clock tree of bank_pair (``make cts-bank_pair``), built on the
placed database of the placement record. The tree takes LVT BUFx4, BUFx8 and
BUFx12 with a BUFx16f root from the cell list's clock cells, the SRAM clock
pins are hung on the nearest register leaf afterwards (the tree builder
would otherwise put them on a macro tree of their own), and the SDC is read
again with the tree marked as built, so that port budgets count from the
mean clock arrival.

Three problems showed on the way, each from a failing check:

* The tree builder's balancing loads came out as SLVT (113 cells), which
  the Vt report failed as SLVT in the clock tree. SLVT is now don't-use
  while the tree is built.
* Setup repair pushed SLVT to 25.4 to 26.6%, over the cap, and the stage
  failed on the Vt report. Cells with at least 10 ps of slack are now swapped
  back to LVT, most slack first, down to 24%, each swap kept only if the path
  still meets.
* With repair at the slow corner only, hold at the fast corner missed by
  29.6 ps on 318 endpoints. Repair with both corners loaded (each Liberty set
  under its own corner) met hold at both.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - tree, repair at slow
     - tree, repair at slow and fast (trial)
     - make cts-bank_pair (commit a202e01)
   * - setup WNS at slow (ps)
     - -55.1 (ideal clock)
     - -70.6
     - -63.6
     - -74.0
   * - setup TNS at slow (ns)
     - -48.3
     - -73.7
     - -73.5
     - -70.8
   * - hold WNS at fast (ps)
     - not timed
     - -29.6 (318 endpoints)
     - met
     - -0.4 (one endpoint)
   * - insertion at slow / fast (ps)
     -
     - 344.6 / 202.1
     - 344.6 / 202.1
     - 336.3 / 194.2
   * - skew of late arrivals at slow / fast (ps)
     -
     - 53.3 / 39.6
     - 54.5 / 40.5
     - 33.9 / 25.4
   * - tree buffers
     -
     - 488
     - 488
     - 495
   * - standard cells, SLVT share
     - 23,057, 19.0%
     - 24.0%
     - 27,525, 24.0%
     - 26,735, 23.5%

Insertion includes about 68 ps from the SDC's BUFx2 driving cell on clk;
the partition's own insertion is 215 to 265 ps at slow. The setup misses are
the return-bus inputs, where the 5% clock derate on about 340 ps of tree
costs about 35 ps against budgets that take the mean arrival. Most hold
buffers sit on input paths, whose budgets take a minimum delay of zero.

Not done: the top's tree. A trial against partition models written from
this database put the partitions' flops at about 446 to 682 ps and the top's
own flops at 448 to 725 ps at slow, so flat skew about 280 ps and insertion
about 725 ps, both over the 100 ps and 595 ps targets. The top needs its own
trunk to the eight partition clock pins, balanced to the partitions'
insertion, before its tree is judged.
