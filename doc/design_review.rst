=============
Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, looking for faults they could show with a concrete case. A second read
followed once the bank rules and the intake were worked out. Each row gives
the failing case, its severity, the fix that is now in the plan and the bench
run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A gather with lane addresses ``16*l`` puts every lane in bank 0.
       Lanes 0 and 1 read registers 0 and 1, both on row 0 but in the even and
       odd SRAM. Clearing every lane "on that row" serves lane 1 with
       register 0's dword.
     - high
     - The pickers and the same-register matrix compare the full 10-bit
       dword address (bank, SRAM and row). The gather bound counts distinct
       registers in the busiest bank.
     - gather (stride 16, one dword, even and odd split, random)
   * - DR-2
     - With opnd_ready registered before it reaches the partitions, a set
       taken at edge k is still on opnd_data at k+1 and goes out twice while
       the next is dropped.
     - high
     - opnd_ready is used unregistered by the release logic and each
       partition's output clock gates. The output registers load when the
       head is complete and opnd_valid is low or opnd_ready is high.
     - backpressure; partition port budget of opnd_ready in the partition
       constraints
   * - DR-3
     - Sustained code with all-even registers needs three cycles of the even
       SRAM per instruction, so it cannot reach 2.0.
     - high
     - The sustained workload is defined with one even and one odd source.
       The one-SRAM rate is reported as its own figure.
     - workload (direct_issue_interval), single_sram
       (single_sram_issue_interval)
   * - DR-4
     - After power-on, a predicated write leaves banks holding power-up
       contents, and a later direct read flags parity errors in normal code.
     - high
     - An AHB-started clear sweep writes zero with good parity to every row
       of every SRAM, with both readies low, and sets SWEEP_DONE.
     - parity, sweep; the four-state simulation
   * - DR-5
     - Two three-source direct instructions back to back give the second a
       latency of 9; a gather followed by a direct gives the direct 10.
     - high
     - issue_ready requires that no pick of an earlier source remains after
       the accepting edge, so every instruction starts picking at once.
     - latency (direct_latency, gather_latency_excess)
   * - DR-6
     - Request queues without back-pressure overflow when a bank falls
       behind, a request is lost and release hangs.
     - high
     - Per-bank credits in the top, returned on dequeue; a bank can fall
       at most one cycle behind.
     - bank queue model (make model); ordering (all-even stress)
   * - DR-7
     - A core reset from idle does not reach flops behind closed clock gates,
       so partition pointers disagree with the top and the next instruction
       never releases.
     - high
     - Every clock gate is open while the core reset is asserted.
     - reset_core (from idle, then an issue in the first cycle it can be
       accepted); four-state simulation
   * - DR-8
     - The north strip's worst cut carries more wires than its tracks when
       the address add results cross it.
     - high
     - The address add sits beside the table. The strip height comes from a
       count of every bus at each cut.
     - top floorplan and global route (runs/)
   * - DR-9
     - At 52% flat with a wiring strip, the partitions come out 68 to 75%
       dense with no fallback.
     - high
     - One bank_pair is placed and globally routed at that density before
       the outline is frozen.
     - runs/dr9_bank_pair_density.rst
   * - DR-10
     - With only the partitions gated, the top's registers alone cost about
       15 to 21% of the sustained power when idle.
     - medium
     - The top is gated too: table entries on write, address add, matrix and
       picker state on busy flags.
     - idle power ratio script on the final netlist
   * - DR-11
     - A toggle-based control crossing reverts after an AHB reset, and the
       outcome depends on the number of earlier writes.
     - medium
     - The control word is sent again after every completed handshake, so
       the core's copy converges to the AHB side's current value.
     - reset_ahb (even and odd number of CTRL writes); reset_core (CTRL
       written during a core reset)
   * - DR-12
     - rst_n falls while the registered readies are still high, a transfer
       is accepted and silently discarded.
     - medium
     - The readies and opnd_valid are registered from the pin and the copy,
       so the transfer at the reset edge is the last one and is specified.
     - reset_core (transfers offered at the reset edge)
   * - R2-1
     - Sweep start and flag clear carried as levels in a word that is sent
       again for ever: a core reset after a sweep starts a second sweep and
       wipes the file, and a held clear bit hides later parity errors.
       Pulses instead can be lost behind a running handshake.
     - high
     - Commands are events with a request held until the core acknowledges,
       then withdrawn, with the acknowledge cleared by the withdrawn request.
       The core acts once per request.
     - reset_core (data written after a sweep survives a core reset); parity
       (an error after a clear is flagged)
   * - R2-2
     - A direct instruction accepted one cycle after a gather whose row
       count is not known yet waits for all its rows, 24 cycles in the worst
       case.
     - high
     - After a gather, issue_ready stays low until the pickers hold its last
       source and every bank has at most one register left.
     - latency (16-row gather followed by a three-source direct)
   * - R2-3
     - Forced writes and the rule that made a read wait for a matching
       queued write delay reads that were already accepted, so a direct
       instruction takes 11 cycles.
     - high
     - Reads take a matching queued write's data (forwarding) instead of
       waiting. A forced write happens only when the bank is not behind, so
       a bank falls one cycle behind at most, which the slack covers. Write
       pressure holds issue_ready low so that the bank catches up.
     - latency (even writebacks back to back, then a three-source direct on
       even registers); bank queue model
   * - R2-4
     - The clear sweep has no order against accepted reads and queued
       writes, so a gather can return zeros and a queued write can land
       after the sweep.
     - medium
     - On a sweep command both readies fall, accepted reads and queued
       writes finish, then the 256 sweep cycles run and SWEEP_DONE is set.
     - sweep
