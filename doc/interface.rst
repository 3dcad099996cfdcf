==========================
eu_regfile port behaviour
==========================

eu_regfile holds 8 threads of 64 registers of 512 bits and hands up to three
source operands per instruction to the ALU. This document gives everything
that is visible at the ports and in the AHB registers, so that the block can
be verified from it alone. The internal organisation is in the plan.

All core ports are sampled on the rising edge of ``clk``. "Edge a" is a
rising edge of ``clk``, and a transfer happens at the edge where both valid
and ready are sampled high. Every ready and every valid that the block drives
comes from a register, except where a table below says otherwise.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock, 850 MHz
   * - rst_n
     - in
     - 1
     - core reset, active low, synchronous to clk
   * - issue_valid
     - in
     - 1
     - an instruction is offered
   * - issue_ready
     - out
     - 1
     - the block accepts an instruction at the next edge (registered)
   * - issue_thread
     - in
     - 3
     - thread of the instruction
   * - issue_src0_kind, issue_src1_kind, issue_src2_kind
     - in
     - 2 each
     - 0 none, 1 direct, 2 gather, 3 is taken as none
   * - issue_src0_index, issue_src1_index, issue_src2_index
     - in
     - 10 each
     - direct: register number in bits 5:0, bits 9:6 ignored; gather: immediate
   * - issue_lane_addr
     - in
     - 160
     - lane address of lane l in bits 10l+9:10l, used by gathers
   * - opnd_valid
     - out
     - 1
     - an operand set is offered (registered)
   * - opnd_ready
     - in
     - 1
     - the ALU takes the operand set at this edge
   * - opnd_data0, opnd_data1, opnd_data2
     - out
     - 512 each
     - source 0, 1 and 2; lane l in bits 32l+31:32l (registered)
   * - wb_valid
     - in
     - 1
     - a writeback is offered
   * - wb_ready
     - out
     - 1
     - the block accepts a writeback at the next edge (registered)
   * - wb_thread
     - in
     - 3
     - thread of the destination
   * - wb_reg
     - in
     - 6
     - destination register
   * - wb_lane_en
     - in
     - 16
     - lane l is written when bit l is set
   * - wb_data
     - in
     - 512
     - lane l in bits 32l+31:32l
   * - parity_error
     - out
     - 1
     - the parity error flag (registered, clk domain)
   * - hclk
     - in
     - 1
     - AHB clock, 400 MHz, asynchronous to clk
   * - hresetn
     - in
     - 1
     - AHB reset, active low, synchronous to hclk
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0], hready, hwdata[31:0]
     - in
     -
     - AHB-Lite subordinate inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     -
     - AHB-Lite subordinate outputs
   * - scan_en, test_mode
     - in
     - 1 each
     - both low in functional mode, both high in scan shift
   * - scan_in, scan_out
     - in, out
     - 21 each
     - scan chains (bits 2p+1:2p belong to partition p, bits 19:16 are the
       core chains of the top, bit 20 the hclk chain)

Addressing
==========

Register R of thread T is 16 dwords, one per lane. Seen as a flat per-thread
file of 1,024 dwords, dword A of thread T is lane ``A[3:0]`` of register
``A[9:4]``.

A direct source with index R gives lane l the dword l of register ``R[5:0]``
of the instruction's thread. A gather source with immediate I gives lane l the
dword ``(issue_lane_addr[l] + I) mod 1024`` of the instruction's thread. A
source of kind none gives zero in every lane. For example, a gather with lane
addresses ``16*l`` and immediate 3 gives lane l dword 3 of register l, and all
sixteen lanes read bank 3.

Issue
=====

An instruction is accepted at an edge where issue_valid and issue_ready are
both high. issue_ready is a register and does not depend on issue_valid in the
same cycle. It is low while any of these holds:

* the core is in reset, or the first edge after reset has not passed (see
  Resets),
* a clear sweep has been commanded and has not finished,
* every collector is in use (8 instructions in collectors and one at the
  outputs),
* earlier instructions still have row picks to make, so that a new one would
  miss its latency limit,
* a bank has a queued write that has waited 8 cycles, or a full write queue
  for one SRAM, so that the bank needs cycles without reads.

The instruction fields are only read at the accepting edge.

Operands
========

Operand sets leave in acceptance order, one per accepted instruction. The
block raises opnd_valid with the instruction's three sources on opnd_data0 to
opnd_data2, and holds both until opnd_ready is sampled high. A new set can be
loaded at the same edge, so with opnd_ready high one set leaves each cycle.

Latency is counted in edges from the edge that accepts an instruction to the
edge that loads its operand set (opnd_valid is then seen high at the next
edge). With opnd_ready high from acceptance to delivery:

.. list-table::
   :header-rows: 1

   * - instruction
     - latency at most
   * - direct sources only
     - 8
   * - one or more gather sources
     - 11 plus, for each gather source, the number of distinct registers in
       its busiest bank less one

The bench reports ``direct_latency`` (largest latency of any instruction
without gathers), ``gather_latency_excess`` (largest latency less the bound,
over instructions with gathers), ``direct_issue_interval`` (mean edges between
accepted instructions in the sustained workload),
``single_sram_issue_interval`` and ``gather_issue_interval``.

A gather source takes one pick cycle for each distinct register in its
busiest bank, and a direct source one, with no cycle lost between
instructions. Back-to-back conflict-free one-source gathers (every bank read
once, one register each) with opnd_ready high and no writebacks are accepted
one an edge (``gather_issue_interval`` at most 1.0), one-source gathers with
k registers in the busiest bank one every k edges, two-source gathers one
every 2k, and a gather alternating with a two-source direct instruction one
pair every 3 edges.

The sustained workload is back-to-back direct two-source instructions over
all eight threads, one source register even and one odd, each followed by one
full writeback (wb_lane_en all ones) of a destination of either parity. It
runs at one instruction every two cycles (``direct_issue_interval`` at most
2.0). With both sources and the destination in one SRAM (all even registers,
for example) every bank needs three cycles an instruction, and the rate is
about one instruction every three cycles.

Writeback
=========

A writeback is accepted at an edge where wb_valid and wb_ready are both high.
Each lane whose wb_lane_en bit is set gets its dword of wb_data, the other
lanes keep their contents. A writeback with no lane enabled is accepted and
changes nothing. wb_ready is a register. It is low during a core reset and in
the first edge after it, while a clear sweep is commanded or running, and
while a bank's write queue could not take one more writeback. Outside a reset
and a sweep, wb_ready is high at least once in every 80 edges, whatever the
issue traffic: a write that cannot find its SRAM free holds issue_ready low
until it is written.

Ordering
========

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - writeback to register R accepted at an edge before the edge that
       accepts an instruction reading R
     - the instruction reads the written data
   * - writeback to R accepted at the same edge as, or after, an instruction
       reading R
     - free: the instruction reads the old or the new data, lane by lane
   * - two writebacks to R
     - written in acceptance order; a later read sees the second in every
       lane that both enable
   * - operand sets
     - delivered in acceptance order
   * - issue while earlier gathers still pick rows
     - issue_ready stays low until a new instruction would meet its latency
       limit; no instruction is refused or reordered
   * - writeback or issue during a clear sweep
     - not accepted: both readies are low from the edge after the command
       reaches the core until the sweep ends

Parity
======

Every dword is stored with two even-parity bits, one per halfword, generated
when it is written. Every read of a dword checks them. On an error the block
sets the parity error flag, drives parity_error high, counts the error in
PERR_COUNT and, if the flag was clear, records the bank, thread and register
in PERR_LOG. The data is delivered as read. An error while the flag is already
set is counted and does not change PERR_LOG. When several banks report an
error at one edge, PERR_LOG takes the lowest bank and PERR_COUNT grows by the
number of errors. The flag stays set until software clears it with
CMD.PERR_CLEAR or the core is reset.

parity_error rises within 4 edges of the edge that loads the bad dword into an
operand set's collector, and never before that edge.

CTRL.INJECT_BANKS forces bad parity: a writeback lane written into bank b
while bit b is set is stored with the parity of its low halfword inverted.
Sweep writes always carry good parity.

Clear sweep
===========

The SRAMs are not reset. After power-on, software starts a clear sweep by
writing 1 to CMD.SWEEP. When the command reaches the core, issue_ready and
wb_ready go low. Work accepted up to that edge is finished first: every
accepted instruction reads the old contents (with the writebacks accepted
before it) and delivers its operand set, and every accepted writeback is
written. Then all 256 rows of all 32 SRAMs are written with zero and good
parity, one row per cycle, in 256 cycles. STATUS.SWEEP_DONE is then set, and
the readies rise again. STATUS.SWEEP_BUSY is set from the command to the end.
When no work is in flight at the command's edge, the drain takes four edges
and the readies are low for 260 edges in all.
A register that no writeback has written since the sweep reads as zero with
no parity error.

Without a sweep, a register that was never fully written may hold any value
and may report parity errors.

AHB registers
=============

The subordinate has no wait states: hreadyout is always high and hresp is
always OKAY. A transfer is taken when hsel, htrans[1] and hready are high.
Every access acts on the 32-bit word at ``haddr[11:2]``, whatever hsize says;
hburst and hprot are ignored. Writes to read-only or unmapped words are
ignored, and unmapped words read as zero. Bits that the table does not name
read zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - offset
     - name
     - access
     - contents
   * - 0x00
     - ID
     - RO
     - 0x45524631
   * - 0x04
     - CTRL
     - RW
     - bits 15:0 INJECT_BANKS, reset 0
   * - 0x08
     - CMD
     - RW
     - bit 0 SWEEP, bit 1 PERR_CLEAR. Writing 1 requests the command; the bit
       reads 1 until the core has performed it (see Commands). Writing 0 has
       no effect.
   * - 0x0C
     - STATUS
     - RO
     - bit 0 SWEEP_DONE, bit 1 SWEEP_BUSY, bit 2 PERR, bit 3 CORE_RESET
   * - 0x10
     - PERR_LOG
     - RO
     - first error since the flag was cleared: bits 3:0 bank, bits 9:4
       register, bits 12:10 thread
   * - 0x14
     - PERR_COUNT
     - RO
     - bits 15:0 parity errors since the last clear or core reset, saturating.
       A source reads each distinct dword once, so a bad dword read by several
       lanes of one gather source counts once.
   * - 0x18
     - ISSUE_COUNT
     - RO
     - instructions accepted since the core reset, 32 bits, wrapping
   * - 0x1C
     - WB_COUNT
     - RO
     - writebacks accepted since the core reset, 32 bits, wrapping
   * - 0x20
     - OPND_COUNT
     - RO
     - operand sets delivered since the core reset, 32 bits, wrapping

STATUS, PERR_LOG and the counters are a snapshot of the core. A read returns
values that the core held at most 24 hclk cycles earlier (with clk running at
850 MHz). While the core is in reset they read as their reset values, zero,
with STATUS.CORE_RESET set.

SWEEP_DONE is set when a sweep ends and cleared by the core reset and by the
start of the next sweep. PERR mirrors parity_error.

Commands
--------

Writing 1 to a CMD bit makes the command pending. A pending command reaches
the core, which performs it once and acknowledges it. The bit then reads 1
until the acknowledge has come back and been withdrawn, and a new write of 1
is possible only after the bit reads 0; a write of 1 while the bit reads 1 is
ignored. PERR_CLEAR clears the flag, PERR_LOG and PERR_COUNT. SWEEP starts a
clear sweep, and the core acknowledges it when the sweep ends, so the bit
reads 1 while the sweep runs and reads 0 soon after STATUS.SWEEP_DONE is set.
A SWEEP command that reaches the core while a sweep runs is answered by the
end of that sweep. Once a CMD bit reads 0, STATUS, PERR_LOG and the counters
show the state after the command.

A completed command is never performed again. A core reset after the core has
performed a command, but before the bit reads 0, can make the core perform it
a second time after the reset. A command written during a core reset is
performed after it.

Control crossing
----------------

CTRL takes effect in the core at most 24 hclk cycles after the write. The
core's copy always converges to the AHB side's current value, whatever
happened before.

Resets
======

rst_n and hresetn are independent. Either can be asserted at any time.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - outcome
   * - rst_n sampled low at edge e
     - issue_ready, wb_ready and opnd_valid are low after edge e. A transfer
       at edge e on any core port is the last one, and an operand set
       transferred at edge e is delivered. Instructions whose operand sets
       have not been transferred by edge e deliver none. A writeback accepted
       in the 64 edges up to edge e may or may not be written, lane by lane;
       earlier ones are written. SRAM contents are kept. The parity error
       flag, its log and the counters are cleared. A clear sweep commanded or
       running at edge e is performed in full after the reset, and
       SWEEP_DONE is set at its end.
   * - rst_n sampled high again at edge r
     - issue_ready and wb_ready are high from edge r+1 unless another rule
       holds them low, so the first transfer is at edge r+2. The first issue or writeback
       accepted then behaves as in a block just out of power-on, with the
       SRAM contents kept. A sweep carried over the reset reaches the core
       again within 24 hclk cycles of edge r, and transfers accepted before
       then are finished before it, as for any sweep. The core's copy of
       CTRL may be zero, or a value that CTRL held before, until 24 hclk
       cycles after the reset ends.
   * - hresetn low
     - hreadyout stays high, hrdata is zero and no transfer is taken. CTRL and
       the CMD bits return to zero, and the core follows CTRL within 24 hclk
       cycles of the end of the reset. The core keeps running. A command
       pending when hresetn falls may or may not be performed. STATUS,
       PERR_LOG and the counters read zero until the first snapshot after the
       reset, at most 16 hclk cycles after it ends.
   * - AHB write during a core reset
     - taken as usual; the core follows CTRL and performs a pending command
       after its reset ends
   * - core reset during an AHB transfer
     - the transfer completes; a read of STATUS returns reset values

Modes
=====

In functional mode scan_en and test_mode are low. In scan shift mode both
are high, both clocks run at 100 MHz, and each scan_in bit shifts through its
chain to scan_out. A chain inverts, so the pattern comes out inverted when the
chain holds an odd number of inverting scan flops; the scan shift test gives
the expected polarity of each chain. In functional mode scan_out is zero.
