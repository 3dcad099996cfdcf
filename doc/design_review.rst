=============
Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, looking for faults they could show with a concrete case. A second read
followed once the bank rules and the intake were worked out. Each row gives
the failing case, its severity, the fix that is now in the plan and the bench
run (``+test=NAME``) or flow run that covers it. The rows R5 come from a read
of the intake change that lets gathers pick from the edge after acceptance,
made before it was built.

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

Return bus and reset readies
----------------------------

The clean run's two worst setup classes led to two changes: the return bus's
valid, tag and mask now leave the banks' read stage a cycle ahead of the data,
and rst_n reaches the three readies through one kept AND gate. Each change was
read against the requirements and the plan by a reviewer who had no part in
it, first as proposed (R3) and again once R3's fixes were in the plan (R4).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A gather source whose lane 0 address is in bank 15: the tags leave
       u_pair7 and cross the strip to u_pair0, which then needs the hit,
       the priority, the tag select, the compare and the enable, about ten
       levels after the flight, in the cycle before the data.
     - high
     - In the early cycle each lane registers only its two one-hot bank
       selects and the two candidates' tags and a valid (45 flops). The
       compare, the slot choice and the capture enables are decoded in the
       data's cycle from those flops.
     - flat run, return-bus classes of the failing-endpoint table; latency;
       mixed (120 directed cases of two banks on one lane of lanes 0 to 3).
       Removing the reset of the candidates' valid shows nothing at the
       ports, so that reset is not covered
   * - R3-2
     - With valid, tag and mask moved to the read stage, the output stage has
       no qualifier, SRAM or row for the parity check, so a bad word held in
       the output register is reported every cycle.
     - medium
     - The output stage keeps its own valid (on the ungated clock), the
       34-bit word, SRAM and row. The check is qualified by that valid.
     - parity (a bad word left in the output stage for 60 idle edges counts
       once, with the right bank, thread and register; bad words in two
       output stages followed by the sweep give no report)
   * - R3-3
     - The flop count per lane was given for 12 collectors.
     - low
     - The plan gives 16 + 16 + 2 x 6 + 1 = 45 flops per lane.
     - not a test case
   * - R3-4
     - The partition and die heights are not multiples of 4.32 um, as the
       plan claimed.
     - low
     - The plan states the real grid: widths on 0.432 um, heights on
       0.54 um (two rows).
     - check_floorplan (pin sides and channels)
   * - R4-1
     - A one-cycle rst_n pulse at edge r with a complete head and opnd_ready
       low: if the readies used the copy's next state, opnd_valid would rise
       at r+1 with a set that belongs to no instruction.
     - high
     - The readies use the core reset copy's present value, as the RTL does,
       so all three stay low after r and r+1. The plan now says so.
     - reset_core (six one-cycle resets in random traffic, opnd_valid checked
       low with the readies); parity (ten one-cycle resets after a bad read).
       A pulse that lands on a complete head with opnd_ready low is not
       built on purpose
   * - R4-2
     - wb_ready and opnd_valid placed by their south pins would pull their
       input logic across the partition row.
     - medium
     - The two flops are placed in the strip above the middle channel and
       drive their pins down it. The plan gives the pin positions.
     - flat run, rst_n and ready classes
   * - R4-3
     - The reset path's arithmetic (641 ps) was wrong and rst_n's budget
       unstated.
     - low
     - 671 ps after the 35 ps uncertainty; rst_n shares the core inputs'
       470 ps.
     - constraints (rst_n in the core inputs)
   * - R4-4
     - The fields' cycle keeps about 70 ps before fan-out buffering.
     - low
     - Stated in the plan with a fallback (tags registered once per
       partition) and listed as its own class in the flat run.
     - flat run
   * - R4-5
     - A gated output-stage valid would stay high after the last read and
       repeat a parity error.
     - low
     - The valid is on the ungated clock.
     - parity (the same idle case)
   * - R4-6
     - The parity of a forwarded word was not defined.
     - low
     - Write-queue entries hold the 34-bit word with its parity, inverted
       by wb_inject when queued.
     - not covered: no directed case
   * - R4-7
     - opnd_valid is not a partition port, yet the partitions' release
       uses it.
     - low
     - Each partition keeps its own copy; the plan states how it differs
       from the top's after rst_n falls.
     - reset_core, backpressure
   * - R4-8
     - What a core reset does to transfers in flight was not stated.
     - low
     - The plan states that a transfer accepted at the reset edge and the
       queued writes are discarded and the SRAM contents survive.
     - reset_core
   * - R4-9
     - The routed flat utilization (48.9%) is under the check's 49%.
     - low
     - Listed as a miss in the README's targets table.
     - make check-final-eu_regfile
   * - R5-1
     - The first wording of the backlog rule let a two-round gather followed
       by a direct source report at its first round, so that a new
       instruction accepted two edges later replaced the issue register
       before the direct pick.
     - high
     - The rule reports at a gather's last but one round only when no
       source follows it, as the pickers implement it.
     - gather, latency, ordering, backpressure: with the rule as first
       worded, each stops with 8 operand sets outstanding (tried on a copy
       of the RTL)
   * - R5-2
     - The conflict test on the issue pins feeds issue_ready in the
       accepting cycle, after the 470 ps input budget: about 850 ps at the
       clean run's 61 ps a level, against 640 ps.
     - medium
     - The matrices and the conflict bit are compared at the west pins,
       beside the ready flop. The synthesized netlist reads +143 ps on
       this path before placement, and sign-off times it.
     - sign-off slack
   * - R5-3
     - Judging "one round left" from the loop's next pending mask puts the
       whole loop ahead of issue_ready.
     - medium
     - Kept: the synthesized netlist reads +346 ps from the pending mask to
       issue_ready before placement, and sign-off times it.
     - sign-off slack
   * - R5-4
     - With the address add in the pick cycle, the path from the issue
       register to the far banks' request rows has the adder, the lane
       select and the whole strip.
     - medium
     - The pickers hold the lane words with the immediate added, loaded
       from the pins at acceptance by 48 parallel-prefix adders, so the
       pick cycle has no adder.
     - sign-off slack
   * - R5-5
     - "Which lanes share a register depends on the lane addresses alone"
       is false: addresses 15 and 16 are registers 0 and 1, and with
       immediate 1 both are in register 1.
     - low
     - The plan says "share a dword address", which is what the matrix
       holds.
     - gather (random immediates)
   * - R5-6
     - The requirements' "distinct rows" could be read as SRAM row numbers,
       which two registers of one bank share.
     - low
     - The plan counts one pick for each distinct register, which is one
       SRAM row of one of the bank's two SRAMs.
     - gather_rate
   * - R5-7
     - The pipeline model's section still gave the old gather figures.
     - low
     - The model was run again with gathers picking at the edge after
       acceptance, and the section gives its new figures.
     - make model, make model-broken
