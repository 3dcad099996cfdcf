=====================================================
make signoff from a clean checkout, the mended RTL
=====================================================

Two make signoff runs, each from a fresh clone of main and an empty build
folder, on 15 cores: the first at bcfbd36, which failed the top's
sign-off on one slew pin, and the second at da86a45, with the ECO changes
that the first one asked for. Figures are at SS in func mode unless
stated; sign-off's figures are its own, flat figures are make flat-final's
(both netlists and their extracted parasitics in sta). Paths through an
SRAM rest on its typical-only model, so those figures are estimates.

The first run, at bcfbd36
=========================

A clone of main at 7275932 started make signoff at 14:31; before any stage
that reads the top's views or the partition's views scripts had run, the
clone was fast-forwarded to bcfbd36, whose only change is the writing of
the views (the top's timing model from its flat netlist,
runs/handoff_arcs.rst). make took the new files by their content: the
partition's views were written again with the new scripts, byte for byte
the same Liberty as before (SPEF date lines aside), and no other stage ran
again. make ended at 16:58 (``real 146m28s``) with status 2 on the top's
sign-off verdict.

* bank_pair: SIGNOFF PASS, 27 items; setup +9.1 ps, hold +4.2 ps.
* The top's global route reproduced trial 3 of runs/setup_recovery.rst to
  the figure (-3.3 ps, TNS -0.006 ns, 11 overflowing cells); its detailed
  route ended with 0 markers.
* The ECO (one round) read -1.8 ps of setup, +0.3 ps of hold and 2 slew
  violations before its repair, estimated +8.0 ps after it, touched 502
  nets and routed them to 0 markers.
* The top's sign-off::

      SIGNOFF FAIL eu_regfile (not signed off): 28 passed; failed: electrical

  One pin over the slew limit, in both modes at SS: wire7440/A at
  321.9 ps against 320 (319.1 at TT, 320.0 at FF). Setup +13.0 ps at SS
  (u_pickers.pending[6] to u_pickers.req_mask[245]), hold +8.5 ps at FF.
* Every own check passed: flat setup +12.4 ps and hold +26.5 ps at SS,
  hold +4.9 ps at FF; flat insertion 554.0 ps and skew 97.6 ps at SS;
  make handoff-arcs PASS (no arc more than 10 ps optimistic); idle power
  13.0% at SS; both floorplan checks, Vt reports, the X check, scan shift
  and the feed points.

The slew pin. wire7440 is a BUFx24 that an earlier repair had added; its input net, net18692, is driven by load_slew18692, a BUFx16f
that the ECO's repair_design added at (68.1, 139.1) um, with loads at
(127.4, 138.2) and (178.6, 126.9) um. The ECO times the nets it adds on
placement estimates, under which this one passed its 256 ps target; routed
and extracted it read 321.9 ps at its far load. The flow's own extraction
of the routed top gave the same 321.9 ps, and 9 pins over 256 ps.

Two rounds of ECO
=================

767aa35 runs a second ECO round at the top (7_4_eco), which repairs on the
extracted wires of the first round's route. Run in the first run's build
folder, it stopped in the clock balance: the first round had taken both
trunk_delay buffers out of each register chain, and the balance measures
its step on them. 0276c2a balances in the first round only. The second
round then read setup +13.0 ps, hold +7.4 ps and 1 slew violation before
its repair, and after it still 1: repair_design buffers a net on its
Steiner estimate, under which net18692 passes. da86a45 gives each load pin
that repair_design leaves over 320 ps a BUFx16f halfway from its driver,
driving that pin alone. On the second round's routed top, extracted again,
that step added one repeater in 4 s and wire7440/A read 59.6 ps on
placement estimates. A round whose repair leaves no pin over the limit is
unchanged by it, as the first round is in this design.

The second run, at da86a45
==========================

A clone of main at 0276c2a started make signoff at 17:19 with an empty
build folder. At 17:57, while bank_pair and the top were in detailed
route, it was fast-forwarded to da86a45, which changes only
flow/scripts/eco.tcl; the first ECO round, the first stage to read it,
started after that, so every stage ran from da86a45's files. (The clone
at 0276c2a had replaced an earlier start at 767aa35, stopped in synthesis
once the first run's build folder showed the second round's stop.)

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - bank_pair route
     - 9,914, 2,098, 1,466, 160, 57, 16, 4, 4, 0 markers, as in the first run
   * - top global route
     - -3.3 ps, TNS -0.006 ns, 11 overflowing cells, as in the first run
   * - top route
     - 14,604, 2,566, 2,268, 119, 20, 1, 1, 0 markers, as in the first run
   * - ECO, first round
     - before: setup -1.8 ps, hold +0.3 ps, 2 slew violations; after the
       repair, estimated: +8.0, +10.1, 0; 3 cells resized, 502 nets
       touched, routed 2,284 to 0 markers in seven rounds (the same
       figures as the first run)
   * - ECO, second round
     - before: setup +13.0 ps, hold +7.4 ps, 1 slew violation (wire7440/A,
       321.9 ps); repair_design added one buffer for 8 pins over its
       256 ps target, repair_timing one hold buffer, the repeater step one
       BUFx16f ahead of wire7440/A; after, estimated: +13.0, +11.1, 0;
       8 nets touched, routed 203 to 0 markers in six rounds
   * - final stage (flow's extraction)
     - setup +13.0 ps, hold +26.9 ps at SS; 0 pins over 280 ps of slew at
       SS, 7 over 256 ps

Sign-off::

    SIGNOFF PASS bank_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS eu_regfile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank_pair
     - eu_regfile
   * - setup at SS, TT, FF
     - +9.1 ps (wb_valid into g_bank[1].u_bank.wb_room), +133.5, +199.0
     - +13.0 ps (u_pickers.pending[6] into u_pickers.req_mask[245]),
       +190.5, +275.5
   * - hold at SS, TT, FF
     - +26.5, +14.8, +4.2 ps
     - +26.9, +18.6, +11.1 ps
   * - worst slew (limit 320 ps)
     - 302.1 ps at SS
     - 279.1 ps at SS (u_pair0/ret_tag[61]), 269.8 ps at FF
   * - clock slew at TT, port skew at SS
     - 41.2 ps, 28.9 ps
     - 37.6 ps, 11.9 ps (clk), 3.3 ps (hclk)
   * - IR drop, VDD and VSS
     - 0.31%, 0.32%
     - 0.98%, 1.00%
   * - placed standard cells, cell area
     - 21,453, 3,098.9 um2
     - 25,858, 4,270.1 um2 (top cells)

Own checks, all PASS:

* make flat-final: setup +12.4 ps and hold +26.5 ps at SS, setup
  +282.0 ps and hold +4.9 ps at FF; clk insertion 554.0 ps and skew
  97.5 ps at SS (limits 595 and 100), 347.3 and 69.2 ps at FF, 27,368
  sinks.
* make handoff-arcs: ``HANDOFF ARCS PASS: 4774 arcs, 0 optimistic by more
  than 10 ps, 3119 pessimistic by more``; the most optimistic arc is
  scan_out[5]'s earliest clock-to-output at FF, 6.8 ps, and every core
  output's is 6.2 to 6.3 ps.
* make check-final at both levels (flat utilization 49.7%, channels
  5.18 um, every scan flop on a chain), Vt reports (SLVT 1.8% and 10.0%),
  the feed points (80), the X check, scan shift (21 chains) and idle
  power (13.0% at SS: 11.376 mW idle, 87.623 mW workload, standard cells;
  9.8% at TT, reported only).

make ended at 19:43 (``real 144m46s``) with status 0. The layout pictures
are runs/bank_pair_clean_signoff.png and runs/eu_regfile_clean_signoff.png
(``make png-<level>`` after the run).

Compared with make signoff at 273047f (runs/setup_recovery.rst), which was
not from a clean checkout: top setup +13.0 against +18.7 ps, top hold at
FF +11.1 against +10.2 ps, flat setup +12.4 against +19.2 ps, flat hold at
FF +4.9 against +3.6 ps, worst slew 279.1 against 313.6 ps, flat skew 97.5
against 97.7 ps, and the top's Liberty at most 6.8 against 13.3 ps optimistic.
The global route is the same to the figure; where the layouts part was not
traced.
