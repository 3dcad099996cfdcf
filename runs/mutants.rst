==================
Mutant survivors
==================

``make test`` runs signoff's mutants check on both levels. The figures below
come from ``signoff run signoff/<level>.toml --only
lock,design,bench,coverage,mutants -j 2`` on commit f738fc5, against the
``make test`` run on commit f1e4905. Both levels pass, and the draw is the
same in both runs because the RTL did not change.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - f1e4905
     - f738fc5
   * - bank_pair
     - all modules
     - 27 of 30
     - 29 of 30
   * - bank_pair
     - control logic
     - 20 of 20
     - 20 of 20
   * - eu_regfile
     - all modules
     - 28 of 30
     - 29 of 30
   * - eu_regfile
     - control logic
     - 18 of 20
     - 18 of 20

Coverage is unchanged, 100% of lines and branches in bank_pair and 98.7% of
lines and 97.4% of branches in the top. bench_gather_latency_excess is now -1
rather than -2, because the new lane 0 to 3 cases hold a bank one cycle
behind under a gather on purpose. The bench runs take 3.4 s together.

Caught by the new tests
=======================

The release edge is now checked exactly. The reference model gives every
instruction with three direct sources, or three gather sources, a ready edge
from the pipeline table (7 edges, or 9 plus each gather source's further
registers in its busiest bank), and the bench requires its set to load at that
edge or at the edge that takes the set before it, whichever is later. The
check applies wherever no writeback came in the 128 edges before the
instruction, which was 1,111 sets over the twelve runs. It catches
rtl/bank_pair.sv:194, where next_onehot[5] is never set and collector 5,
already complete when collector 4 leaves, is released one edge late. The
latency run holds eight complete sets behind a stalled port twice, so that
every collector is once the complete successor of a leaving head.

parity_error is judged at every edge once reset has acted, the edges after
every reset included. Only the first edge after rst_n is sampled low is left
out, since the core is reset from a registered copy of the pin. The parity run
adds ten one-cycle core resets, one to ten edges after a read of a bad dword.
Without the reset of perr_valid (rtl/eu_bank.sv:399), a bad word in the output
stage at the reset edge is reported in the cycle after reset and sets the flag
with no read.

The two-candidate select is now reached on lanes 0 to 3. An even direct
stream keeps SRAM 0 of every bank busy while six writes to one bank wait, and
an instruction of a direct source and two conflict-free gathers follows. The
late bank's lane in the first gather then arrives with the same lane of the
second gather from another bank. The mixed run does this 120 times, with every
bank once the lower and once the higher of the two on each lane, which
catches rtl/eu_slots.sv:51 (last_select of lane 0).

The parity run also reads a bad word in six banks over both SRAMs and leaves
it in the output stage for 60 idle edges (PERR_COUNT must read 1 and PERR_LOG
name the bank, thread and register), and clears the flag over two bad words in
output stages before a sweep (no report). The reset_core run adds six
one-cycle core resets in random traffic. opnd_valid is checked low with the
readies after the reset edge. No mutant of this draw needed these cases.

Each new check was seen to fail once on a bad input, a mutant of the draw or a
broken copy of the RTL that was not kept: the release check on the next-head
mutant above, the parity judgment on the perr_valid mutant, the lane 0 to 3
cases on the last_select mutant, the opnd_valid check with the pin term
removed from the opnd_valid flop, the sweep case with the output stage's valid
held high during the sweep, and the guard on the lane 0 to 3 cases (at least
108 of 120 streams with the bank behind) with forced writes removed.

rtl/eu_bank.sv:417 (the room count of a write queue) is caught only by the
random phases of the mixed run. The lane 0 to 3 cases run after those phases,
since placed before them they changed the random traffic and the mutant
survived. No directed case was found for it.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no bench run fails
   * - rtl/eu_bank.sv:430, pin writeback term of wb_empty (bank_pair)
     - The top waits two quiet cycles before the sweep, which covers a
       writeback still on the pins.
   * - rtl/eu_pickers.sv:162, bank_need inverted (top)
     - Credits never run out (bank queue model), so the hold it selects never
       happens.
   * - rtl/eu_addr_table.sv:43, table write stuck at 1 (top, control)
     - An extra write of an entry that no later pick reads; only power
       changes.
   * - rtl/eu_bank.sv:238, reset term of a write-queue data clock gate (top,
       control)
     - The data behind that gate needs no reset.

Survivors of the draw at 7115d39
================================

7115d39 gives each pair its own core reset copy and request clock gate, and
the draw, which follows the RTL, changed with it. ``signoff run
signoff/eu_regfile.toml --only lock,design,bench,coverage,mutants`` at
7115d39 passes: lines 99.4% (617 of 621), branches 98.7% (232 of 235),
mutants 29 of 30 (2 others proved equivalent) and 19 of 20 (4 proved
equivalent, 1 set aside). Two survive, and no bench run was written that
kills either: by the reasoning below neither changes a port, and neither
was proved equivalent.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no bench run fails
   * - rtl/eu_pickers.sv:364, bit 2 of req_row's reset value inverted
       (all modules)
     - The reset clears req_valid, and a bank queues or reads a request
       only with req_valid, which comes with a new req_row. With req_valid
       low, req_row reaches at most the address of an SRAM that is not
       read (eu_bank.sv, head), so the reset value changes no port.
   * - rtl/eu_pickers.sv:357, the reset term of a pair's request gate
       enable stuck at 1 (control)
     - The gate then stays open: the pair's request registers load every
       edge instead of only while a pick is pending. req_valid is clocked
       without the gate and is low whenever no pick is made, so the extra
       loads reach at most the address of an SRAM that is not read; only
       power changes.

Two faults outside the draw
===========================

Two one-line faults of rtl/eu_core_ctrl.sv, each seen at the top's ports,
are caught by checks added at 1827969. Each was put into a copy of the RTL
and the bench built with the bench's own Verilator command.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - fault
     - check
     - with the fault
   * - line 89, the drain's quiet-count compare inverted: the row writes
       start after one registered quiet cycle instead of two
     - start_run, every run: the power-on sweep of an idle block holds the
       readies low for 260 edges (interface, clear sweep)
     - every run fails at edge 380, 259 edges
   * - line 185, the saturated PERR_COUNT written as 0xfffe
     - perr_saturate, in the parity run: PERR_COUNT read at 0xfff0, at
       0xffff with no carry, after one read that carries past it, after
       eight more and after a clear
     - the parity run fails at edge 13990, PERR_COUNT 0xfffe

The first fault starts the sweep's row writes after one registered quiet
cycle instead of two, so work accepted at the edge where the command
reaches the core is no longer finished first, as the interface's clear
sweep requires. A writeback accepted at that edge can be written after its
row has been cleared, and the register then keeps the written value after
the sweep instead of zero. An instruction accepted at that edge can be
delivered after the sweep, some 260 cycles after its acceptance, against
the direct latency bound of 8 cycles, with the cleared contents. On an
idle block the sweep is one edge short: the readies are low for 259 edges
instead of 260, which the length check in start_run finds on every run.

Without the faults, ``signoff run signoff/eu_regfile.toml --only
lock,design,bench,coverage,mutants -j 12`` at 1827969 passes: the twelve
runs take 15.0 s together, coverage is 99.3% of lines and 98.7% of
branches, and the draw catches 30 of 30 and 19 of 20 (the survivor is the
write-queue gate's reset term, rtl/eu_bank.sv:238).
