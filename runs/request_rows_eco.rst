=====================================================
Request rows, SRAM clock buffers and the ECO's route
=====================================================

Four trials on release 1.0's databases (005e887, runs/release_1.0.rst),
each aimed at one failing item of that release, and the changes that came
of them. Every trial read the release's own netlists and partition views
unless it says otherwise, and each ran one stage or a few, not the whole
flow. The figures are from those runs' logs and reports.

The request rows (flat class 1)
===============================

Release 1.0's worst flat class was the pickers' req_row into the banks'
read-forward word: 170 endpoints, -157.3 ps at SS. Its worst path starts at
u_pickers.req_row[104], which stands above u_pair1, and crosses 367 ps of
strip wire into u_pair6. The top's own sign-off path starts at
u_pickers.req_row[126] and reaches u_pair6 through five BUFx24.

The cause is in synthesis. The pickers write the same thread into the top
three bits of every bank's row (eu_pickers, row_next), so those sixteen
registers per bit are equal, and synthesis merged them: the release netlist
holds 83 request-row registers where the RTL writes 128, and one register
for each of bits 7 to 5 drives the req_row pins of all eight partitions,
from one place in the strip. No placement can put that register near all of
its loads.

The top's synthesis now keeps the request-row registers as the RTL writes
them (flow/eu_regfile/synth_keep.tcl, a keep on those sixteen registers
after elaboration). The trial synthesized the top again and ran it to
global route on release 1.0's partition views (early views for placement,
as the flow does):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - request rows kept
   * - request-row registers in the netlist
     - 83
     - 128
   * - bit 7's register, x (um)
     - 158.5, one for all banks (above u_pair2)
     - one for each bank, above its own partition (36.6 and 36.8 over
       u_pair0, up to 464.2 and 464.4 over u_pair7)
   * - placement, worst before and after repair
     - -49.4 ps (u_pair7/req_row[14]), +5.3 ps
     - -29.5 ps (u_pickers.req_row[114]/D), +16.3 ps
   * - global route, failing endpoints before setup repair
     - 175, -154.3 ps
     - 84, -129.3 ps
   * - global route, after repair (stage report)
     - -37.6 ps, TNS -85.2 ps
     - -4.6 ps, TNS -4.6 ps (one endpoint, u_pair6 rd_data to u_pair0
       ret_data)
   * - global route overflow
     - 21 cells
     - 28 cells

With one register per bank, each stands above its own partition, and the
wire moves to the register's input side, where the pickers' logic has the
rest of the cycle. The worst placement path is now that input side
(req_row[114]/D), repaired to +16.3 ps. The change is on main (a0685a9).

Repeaters on long strip wires (not adopted)
===========================================

A first trial on the same class split every signal wire over 80 um with
repeaters (repair_design -max_wire_length 80 at placement, global-route
repair and the ECO stage), as the 367 ps wire suggested. On the release
top's placement 1,634 nets have a half-perimeter over 80 um, 1,165 over
120, 402 over 150 and 19 over 200. Placement repair put in 2,068 buffers on
1,605 nets, and global route then left 684 overflowing cells (the stage
stops at 50), most of them between x = 110 and 136 um in the strip's lowest
rows and along u_pair1's and u_pair2's north edges, where the new buffers
stood. The trial stopped there. With the request rows kept per bank, the
wire that asked for repeaters is gone, so the option was taken out again
and is not on main.

SRAM clock buffers (bank_pair clock slew)
=========================================

Release 1.0's bank_pair failed the clock slew limit on one pin: 72.4 ps at
TT against 60 ps on g_bank[1].u_bank.wb_empty. The tree stage hangs each
SRAM's clock pin on the nearest register leaf, and g_sram[1] of bank 1 went
to a leaf whose buffer stood 33.4 um away; the SRAM's clock pin loads 25 fF
(its Liberty), as much as about forty flops, and wb_empty sits on the
leaf's wire towards it.

Each SRAM clock pin now gets a BUFx8 of its own beside the pin, fed from
that leaf (flow/scripts/cts.tcl). The tree stage was run again on the
release's placed partition (5_dpl.odb) and its clock pins read at TT on
placement wires, with the clock wires at M5's resistance as the stage
estimates them:

.. list-table::
   :header-rows: 1

   * - pin
     - release 1.0 tree
     - with the SRAM buffers
   * - g_bank[1].u_bank.g_sram[1] clock
     - 71.4 ps
     - behind its buffer
   * - g_bank[1].u_bank.wb_empty CLK
     - 59.9 ps
     - under 39.5 ps
   * - worst clock pin
     - 71.4 ps
     - 39.5 ps (a collector clock gate's CLK)

The buffer adds one stage to each SRAM's clock; its delay was not read
separately, and the tree stage's timing repair runs after it. The change is
on main (e7906e3).

The ECO stage's route
=====================

Release 1.0's ECO stage, on the top only, took every signal wire out and
routed the whole level again, because routing only the touched nets had
met 754,159 markers 30% into its first round on the second pass, and the
cause was not found.

The stage was run on release 1.0's routed bank_pair (7_2_route.odb), with
only the touched nets' wires taken out. Its repair read, on extracted wires:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - before
     - setup -14.4 ps, hold +2.1 ps, 25 slew violations
   * - after repair, touched nets estimated
     - setup -8.6 ps, hold +10.0 ps, 0 slew violations; 46 cells resized,
       241 nets touched

Its route went from no marker at 20% of the first round to 369,714 at 30%,
and ended that round with 962,359 markers; the router then reported
hundreds of nets whose pins its wires did not reach ("pin not visited")
and stopped on a broken net (checkConnectivity, req_mask[9]). The same jump
at the same point of the first round as on the second pass's top pointed
at something the stage does to every net, not at the touched ones. The
stage extracted the wires in its own session before the repair, and
extraction drops the detailed router's patches from the database (the final
stage writes its views ahead of extraction for that reason), so the wires
the route kept were, most likely, no longer the wires that had been routed
clean.

With the extraction moved into a session of its own, whose database is not
written (flow/scripts/extract.tcl), the same repair gave the same figures,
and the route of the 241 touched nets read:

.. list-table::
   :header-rows: 1

   * - round (8 threads)
     - markers after it
     - time
   * - 1
     - 1,223
     - 13 min 24 s
   * - 2
     - 690
     - 12 min 44 s

The rounds are nearly as long as a full route's rounds of the partition
(19 min 52 s and 26 min 3 s for the first two on 8 threads in release 1.0,
8 to 14 minutes for the later ones with 5 to 178 markers left), even though
only 241 nets are routed: the router passes over the whole partition in
every round, and the markers fell by less than half in the second. A
partition ECO would therefore add about an hour to the longest branch of
make signoff, so the stage stays off at bank_pair (PNR_ECO_bank_pair=1 turns
it on), and bank_pair's misses go to the repair on global-route wires
instead (setup repair there, slew to 70% of the limit). At the top, the ECO
stage now routes only the touched nets as well, and routes the whole level
again only if the router stops on a pin without access (DRT-1231), which
the stage catches.

Not run
=======

- The bank_pair ECO trial's route was stopped after its second round, to
  free the cores for the full run; it was not routed to the end, and its
  result was not signed off.
- The top's ECO stage with only the touched nets routed was not tried
  alone; the full run at 5989190 is its first use.
- The repeater trial was not routed past global route.
