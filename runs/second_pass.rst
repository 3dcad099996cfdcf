===========================
Second pass
===========================

The first pass (runs/first_pass.rst) left findings that the flow rather
than the design had to answer: the flow's routed timing disagreed with
sign-off by up to 150 ps, the scan stitch drove scan_out in functional mode,
shift hold repair filled bank_pair with 3,424 buffers, the top's registers
were clocked after the partitions' flops, and one of the top's clock leaves
was 64 um wide. This pass fixes each and routes both levels again. Figures
are at the slow corner in func mode unless stated; every SRAM figure rests
on the SRAM's typical-only model, so those are estimates.

Routed timing was read without wires
====================================

The final stage and the partition views extracted the routed wires with
``extract_parasitics`` and then timed the design. OpenROAD's extraction
writes its result to the database but does not annotate the timer, so every
wire counted as zero. On the first pass's routed bank_pair, with the same
SDC and extraction rules:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - stage ``_29000_``, AO22x2 behind a 24-load BUFx10
   * - extract_parasitics only (the flow's final stage)
     - -8.6 ps
     - 19.2 ps; net4094 with 0 fF of wire
   * - extract_parasitics, write_spef, read_spef
     - -156.1 ps
     - 207.5 ps; 28.6 fF of wire
   * - sign-off
     - -156.1 ps
     - 207.5 ps

The SPEF that the flow writes and sign-off's own hold the same network for
that net (186 resistors, 7,577 ohm). The final stage, the views and the new
ECO stage now write the SPEF and read it back before timing, and read the
SDC after it. The first pass's views of the routed partition therefore had
no wire delay at all, which is why the routed partition looked 55 ps faster
than its tree-stage model; that finding is withdrawn.

Gate-level assertions before reset
==================================

Sign-off's gate-level runs of the top with the partitions' RTL failed the
collector slots' two-hit assertion (and, with another seed, a bank queue
assertion) at the first clock edge. The partitions' reset comes through the
top's core_rst_n register, which a randomized power-up can start high, while
the partitions' registers hold random values: the assertions, guarded by
rst_n alone, judged state that no reset had set. They now also wait until
reset has been seen low (rtl/eu_slots.sv, rtl/eu_bank.sv, outside
synthesis; the synthesized netlist is unchanged, the same checksum).

Scan: scan_out gated, scan inputs buffered, chains in tree order
================================================================

Each chain's last flop reaches scan_out through an AND with scan_en
(scan_out_gate_N), so scan_out is zero in functional mode as the interface
states and sign-off's bench expects. The scan inputs get their port buffer
in the stitch. The floorplan check follows chains through the gate and
fails a chain whose scan_out does not pass it; its damaged case now
bypasses the gates too, and fails on that.

After the tree, each domain's chains are laid again in tree order
(flow/scripts/scan_reorder.tcl): flops of one leaf follow each other,
nearest first, and the subtrees under a net are visited nearest first. Two
neighbours on different leaves see the clock apart by the uncommon part of
their branches, derated early on one side and late on the other; a link
inside a leaf sees none of that.

.. list-table::
   :header-rows: 1

   * - level
     - links within a leaf, stitched by location
     - in tree order
     - hold buffers after the tree, first pass
     - this pass
   * - bank_pair
     - 408 of 3,187
     - 2,820 of 3,187
     - 3,424
     - 774
   * - eu_regfile
     - 1,152 of 2,229
     - 2,086 of 2,229
     - 2,106
     - 1,258

Clock trees
===========

bank_pair's tree after the stage, estimated wires: insertion 339.2 ps, flops
303.2 to 339.2 ps, 490 tree buffers, 81 clock gates. The tree builder counts
the gates as macros and puts six delay buffers ahead of the ungated
registers' tree. On global-route wires the two groups' means stand 8.6 ps
apart (flow/scripts/cts_trim.tcl reads it and would shorten the chain), so
nothing was taken out.

The top's leaves are now sink clusters of at most 20 flops within 20 um. Its
register tree was delayed by 10 BUFx16f to 590.0 ps against a target of
584.9 ps (pins 339.6 to 340.9 ps on the stage's estimated wires, partition
lag 244.7 ps from the views). On extracted wires in the ECO stage the pins
arrived at 275.7 to 303.8 ps, so the partitions' flops sit near 532.8 ps,
while the top's registers arrived at 649.0 ps: 116 ps late. The ECO stage
now sets the register-root chain again on extracted wires
(flow/scripts/eco_balance.tcl) and took five buffers out.

Useful skew at the collector slots (tried, not adopted)
=======================================================

Most of bank_pair's setup misses are return-bus inputs into collector slot
words, whose gated clocks arrive some 56 ps before the registers' mean, from
which the port budgets count. A trial on the tree-stage database put
BUFx16f stages ahead of the 48 slot clock gates (func SDC, estimated wires):

.. list-table::
   :header-rows: 1

   * - stages
     - setup WNS
     - setup TNS
     - hold WNS
   * - 0
     - -87.3 ps
     - -106.2 ns
     - +29.8 ps
   * - 1
     - -69.5 ps
     - -67.7 ns
     - +23.2 ps
   * - 2
     - -78.0 ps (coll_head_done)
     - -53.0 ns
     - +3.5 ps
   * - 3
     - -82.3 ps
     - -32.4 ns
     - -16.2 ps

Each stage moves the slots about 17 ps, but the registers' mean moves with
them by about half that, so the slot paths gain some 9 ps a stage while the
paths that the slots launch lose. It halves TNS but does not close the
slots, and it was left out of this pass.

Global route
============

.. list-table::
   :header-rows: 1

   * - level
     - overflow
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - bank_pair, first pass
     - 32 (16 cells)
     - 68.5%
     - 81.5%
     - 59.1%
     - 62.7%
     - 22.4%
     -
   * - bank_pair
     - 7 (2 cells)
     - 65.6%
     - 78.8%
     - 50.7%
     - 56.7%
     - 16.5%
     -
   * - eu_regfile
     - 0
     - 47.4%
     - 31.6%
     - 44.3%
     - 26.3%
     - 30.2%
     - 5.9%

Setup repair on global-route wires was added to bank_pair and taken out
again: its 1,693 failing endpoints (WNS -150.9 ps there) kept the repair
busy for over an hour without finishing its first pass, and for half an
hour when held to the worst tenth. bank_pair now repairs slew at 80% of the
limits and hold there, and leaves setup to the tree and ECO stages. The top
keeps the full repair: -309.8 ps at global route, -108.0 ps after it
(u_pair7/req_row[11]), 911 slew buffers and 59 hold buffers.

Detailed route
==============

.. list-table::
   :header-rows: 1

   * - level
     - markers after each round
     - time (threads)
   * - bank_pair, first pass
     - 26,518, 10,786, 9,593
     - 94 min for three rounds (8)
   * - eu_regfile, first pass
     - 16,691, 3,148, 2,534
     - 63 min for three rounds (6)
   * - eu_regfile
     - 15,631, 3,014, 2,311, 116, 0
     - 47 min (8)
   * - bank_pair
     - 20,038, 8,346, 7,342
     - 84 min for three rounds (8)

The top routes clean. bank_pair's markers fall faster than in the first
pass but settle near 7,000: a run with up to 64 rounds read 20,038 and
8,346 after two and was stopped, and the database comes from a run limited
to three rounds (``make route-bank_pair PNR_DROUTE_END_ITER=2``), taken as
written although the stage stops on its markers. At 77.4% of its core in
cells and SRAMs after routing the partition does not route at this
outline; the outline has to grow, which moves the top's floorplan too.

ECO on the routed database (not working yet)
============================================

flow/scripts/eco.tcl extracts the routed wires, repairs slew, setup (the
worst tenth of endpoints) and hold at both corners with every existing cell
locked, sets the top's register-root delay again
(flow/scripts/eco_balance.tcl), takes the wires off every net whose pins,
cells or places changed, and routes those again. Run by hand on the top's
routed database with the tree-stage views (one session, 4 threads):

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - before
     - setup -90.6 ps, hold -19.2 ps, 70 slew violations
   * - register-root delay
     - partition flops at 532.8 ps (pins 275.7 to 303.8 ps, lag 244.7 ps),
       registers at 649.0 ps: five BUFx16f taken out
   * - after repair, touched nets estimated
     - setup -28.0 ps, hold +5.0 ps, 6 slew violations; 538 hold buffers,
       537 cells resized, 2,356 nets touched

The first trial stopped in detailed placement (DPL-0036: the fill cells
were locked with the rest, so the new cells found no room); the second on
overlaps of upsized cells that stayed locked. With both mended, the route
of the touched nets went from no marker at 20% of its first round to
754,090 at 30%, and again (754,159) with only plain fill put back instead of
fill and decap. The cause is not found, so the stage is off unless
``PNR_ECO=1`` and the final stage reads the routed database. The top's
register delay is therefore still the tree stage's, about 116 ps late.

How this pass was built
=======================

Each stage ran from make, with these exceptions, all for time:

- bank_pair's route was limited to three rounds and its database taken as
  written, as above.
- The top was laid out, up to detailed route, on bank_pair's tree-stage
  views (``make route-eu_regfile PNR_VIEWS_FROM=6_cts.odb``) while bank_pair
  was routed; its final stage, GDS and sign-off read the views of the routed
  partition. The top's stage records were pointed at those views by hand
  so that make did not lay the top out again.
- Two script changes landed while the top's global route had already run
  with the earlier text (the setup repair limit, then bank_pair's opt-out,
  neither of which applies to the top); its stage record was pointed at the
  new text by hand.

Results
=======

``signoff run signoff/bank_pair.toml -j 5 --record`` (14 minutes) and, on
the top, every check but drc, mutants, coverage and bench (``--only``, for
time; those three source checks pass in CI). Figures at SS in func mode.

bank_pair::

  PASS  placement, grid, size, structure, design, equiv, crossings,
        parasitics, corners, macros, rtl, coverage, bench, exceptions,
        constrained, sdc, gatesim, power, ir, clocks
  OPEN  routing      6,727 markers (sign-off's check)
  OPEN  drc          M4.S.2 202, M4.AUX.3 90, M5.S.2 80, M4.S.1 78 and more
  OPEN  lvs          286 shorts, at the router's markers
  OPEN  slack        setup -141.2 ps, ret_valid[0] to a collector slot word,
                     1,595 endpoints; rd_* outputs -103.7 ps; hold met
                     (+9.7 ps at FF)
  OPEN  electrical   slew over 320 ps on 21 pins (worst 341 ps)
  figures: cell_area_um2=3476.2, router_violations=6727,
           power_mw=25.1 (SRAMs 19.7), ir_drop_pct=0.28,
           clock_skew_ns=0.036, clock_slew_ps=55.1

The run's verdict was FAIL only because four pending rows (gatesim, power,
ir, clocks) no longer had a failure under them; they are removed.

eu_regfile (partial run)::

  PASS  placement, size, design, grid, equiv, rtl, routing, gatesim,
        power, parasitics, corners, structure (with the AHB ports listed)
  OPEN  slack        setup -156.1 ps, u_pickers.req_row to u_pair7/req_row,
                     555 endpoints; hold -23.4 ps at FF, 90 endpoints;
                     output hold -4.0 ps at FF, 30 endpoints
  OPEN  electrical   slew over 320 ps on 77 pins (worst 464 ps)
  OPEN  lvs          2 shorts: VDD to VSS, net12785 into u_pair4
  OPEN  ir           16.59% on VDD at (200.4, 132.6) um, limit 1.8%
  OPEN  macros       implant obstructions differ between the tree-stage
                     and the routed partition LEF
  OPEN  clocks       clock slew 340.5 ps at TT on 209 pins (limit 60 ps),
                     worse than the first pass's 176.7 ps with the 20 um
                     sink clusters, not yet traced; port register skew
                     89.2 ps at SS (limit 58.8 ps)
  FAIL  crossings    16 partition scan_out ports seen as asynchronous
                     crossings through the new scan_en gate
  FAIL  constrained  the same 16 scan_out ports unconstrained
  ERROR goals        the bench was left out of this run, so its figures
                     were missing

The views had been written from the functional SDC, whose case analysis
holds scan_en at 0; the new gate ahead of scan_out then made the port
constant, and the partition model lost its arc from clk to scan_out, which
left the 16 ports unconstrained at the top. The views now read the flow's
SDC, with both scan controls free, and model both arcs. A second run of
crossings, constrained and slack on the rewritten views (``--only``, 8
minutes): constrained PASS; the 16 crossings are gone, since the ports now
count from clk (a [[crossing]] entry written for them then matched nothing
and was removed); slack unchanged.

Own checks on the routed levels:

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - second pass
   * - flat setup / hold at SS (make flat-final)
     - -291.8 / -36.7 ps
     - -276.2 / -51.3 ps
   * - flat hold at FF
     - -26.5 ps
     - -50.4 ps (TNS -7.5 ns)
   * - flat insertion / skew at SS
     - 733.3 / 214.2 ps
     - 782.0 / 271.4 ps
   * - flat insertion / skew at FF
     - 477.0 / 144.5 ps
     - 527.2 / 203.6 ps
   * - idle power (make idle-power), TT, RTL activity
     - 11.1% (10.9 / 97.9 mW)
     - 10.5% (9.97 / 95.3 mW)
   * - scan shift on the routed netlists (make scan-sim)
     - not run on the routed netlists
     - PASS: 21 chains, 27,746 flops, scan_out at zero with scan_en low
   * - bump feed points (make power-sources)
     - 54 points on the M9 straps
     - 54 points on the M9 straps
   * - Vt (make vt-final-<level>)
     - top: 664 banned HB4xp67
     - PASS: bank_pair SLVT 24.0%, top 3.2%, no banned cell
   * - floorplan (make check-final-<level>)
     - bank_pair 80.1%; top flat 57.2%
     - bank_pair 77.4% (PASS); top flat 55.4% (FAIL, 49 to 55%)

make signoff from a clean checkout
==================================

``make signoff`` was started three times in a fresh clone with an empty
HOME, at nice 19 beside the runs above. The third, from 59b8d57, built the
cell list, synthesized bank_pair and took it through floorplan, placement,
the clock tree and global route in 33 minutes (06:03 to 06:36), then ran
the first round of detailed route (19,635 markers) and was stopped at 70
minutes, since it could not have finished in this session. The first two
were stopped when the scripts they ran were changed. No clean run has
reached sign-off yet.

What is next
============

- Grow bank_pair's outline until it routes, and the top's floorplan with it.
- Find why the ECO's route explodes, then let it rebalance the top's
  register tree and repair slew and hold after routing.
- List or mend the partition scan_out crossings; trace the top's IR drop
  at the strip's south edge and its two LVS shorts.
- Setup: the return bus into the collector slots and the rd_* outputs need
  RTL or budget work at bank_pair, and the top's request path into the
  partitions does too.
