=================
eu_regfile plan
=================

eu_regfile is the general register file and operand collector of one GPU
execution unit. It holds 8 threads of 64 registers of 512 bits (16 lanes of
32 bits, 32 KB in all) and hands up to three source operands per instruction
to the ALU at 850 MHz. A source is direct, where lane l reads dword l of one
register, or a gather, where every lane reads its own dword of the thread's
1,024-dword file. Port behaviour is specified in the interface document
(doc/interface.rst). This document is the implementation plan: levels, units,
pipeline, clocking, floorplan and the budgets behind them.

The block is built in ASAP7 on the yield-approved cell list, with
SystemVerilog RTL, synthesis through OpenROAD-flow-scripts and our own
OpenROAD stages after it.

Levels
======

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
   * - eu_regfile (top)
     - 1
     - intake, lane matrices, address add, 16 row pickers with credits,
       return bus, in-order release, AHB-Lite registers and crossings, port
       buffers
   * - bank_pair (partition)
     - u_pair0 to u_pair7
     - banks 2p and 2p+1 with their request and write queues, lanes 2p and
       2p+1 of every collector, the output registers of those lanes

bank_pair is instantiated with no parameter override and the eight copies are
identical. A partition learns nothing about its position except through its
inputs: the top slices the return bus lane masks and the writeback lanes for
it.

The sizing parameter is ``COLLECTORS`` in the RTL package (6 to 12). Its
value and the cell counts that set it are recorded in runs/.

Storage
=======

Bank b (0 to 15) holds lane b of every register in two fakeram7_256x34
SRAMs, even registers in one (SRAM 0) and odd registers in the other
(SRAM 1). The row is ``{thread[2:0], reg[5:1]}``. Each word is 32 data bits
and two even-parity bits, bit 32 for bits 15:0 and bit 33 for bits 31:16.
Parity is generated on write and checked at the bank output register on every
read. Lane enables are bank write enables.

Pipeline
========

Edges are counted from the edge that accepts an instruction (edge 0) into an
idle block with opnd_ready high.

.. list-table::
   :header-rows: 1

   * - step
     - direct, 3 sources
     - gather, 3 sources, conflict-free
   * - accepted into the issue register, lane matrices and lane words loaded
     - 0
     - 0
   * - first request registered
     - 1
     - 1
   * - SRAM captures the address
     - 2
     - 2
   * - bank output register; a lane's two candidates registered from the read stage
     - 3
     - 3
   * - slot captures from the return bus
     - 4
     - 4
   * - last source's slot
     - 6
     - 6
   * - operand set loaded (opnd_valid seen high one edge later)
     - 7 (limit 8)
     - 7 (limit 11)

The one cycle of slack on the direct path and the first of the four on the
gather path are used by two rules below: a bank may fall one cycle behind,
and the release is in order. Neither is allowed to use more.

Intake
------

The issue register sits at the west end of the strip, beside the issue pins.
It allocates the next collector in ring order and holds the instruction until
its last row pick. issue_ready is registered and is computed from the state
after the current edge:

* the core reset copy, at its present value, and the rst_n pin are both
  high (the pin term makes the ready fall at the edge where rst_n is first
  sampled low, and the copy keeps it low for one more edge after a pulse),
* no clear sweep is commanded or running,
* a collector is free after counting one accepted at this edge,
* no pick of an earlier instruction remains after the next edge,
* no bank reports write pressure (``wb_urgent``),
* every bank holds at least two credits, so that the last pick of an earlier
  instruction cannot be held and "no pick remains" is exact.

The fourth term is the backlog rule. Every instruction, direct or gather,
makes its first pick in the cycle after the edge that accepts it, so it must
find the pickers free then, and no instruction waits for earlier picks. An
instruction makes one pick for each direct source and, for each gather source,
one for each distinct register (one SRAM row) in that source's busiest bank.
Which lanes share a bank, and which share a dword address, depends on
issue_lane_addr alone, since the immediate moves every lane by the same
amount. The intake therefore compares the sixteen lane addresses on the pins
in the accepting cycle and loads the two lane matrices with the instruction,
so at acceptance it knows whether its gathers have a conflict (two lanes in
one bank on different registers).

At the accepting edge the rule holds when the new instruction makes at most
one pick: it has no source, one direct source, or one gather source without a
conflict. Otherwise the pickers report it once the pick of the current cycle
leaves at most one. That is the case when the current source ends in this
cycle (a direct source, or a gather's last round) and the sources after it
make at most one pick, or when the current round is a gather's last but one
(no conflict among the lanes still pending after it) and no source follows. So
every gather source costs as many picker cycles as its busiest bank has
registers, every direct source one, and no cycle is lost between instructions.
Conflict-free one-source gathers issue every cycle, a gather and a two-source
direct instruction every three cycles, and a sustained two-source direct
stream every two: the instruction accepted at edge a picks at a+1 and a+2, and
the next is accepted at a+2.

Row pickers
-----------

The sixteen pickers, one per bank, all work on the same source: the oldest
source not yet picked. For a gather the state is the same-register matrix
``M[i][j]`` (lanes i and j have the same full 10-bit dword address, so the
same bank, SRAM and row), the same-bank matrix, and a 16-bit pending mask
that is all ones when a source starts. Each cycle the picker of bank b takes
the lowest pending lane in bank b, requests its SRAM and row with the lane
mask of every pending lane that has the same address, and clears those lanes
from the pending mask. The one-cycle loop is only pending mask, first-lane
select, matrix row and clear.

The pickers hold the current source's sixteen lane words, each lane's
address plus the source's immediate. At acceptance 48 adders on the pins
form the sums for all three sources and the first source's are loaded; at
each source step every word moves by the difference of the two immediates,
so the lane addresses need no register of their own. The words sit between
the pins and the banks, as a broadcast bus to every bank's select. With the
lane addresses in the issue register and the add in the pick cycle instead,
every bank's select was placed beside the issue register and sent its row
and mask along the strip, and global route overflowed in 2,759 cells
between u_pair1 and u_pair2 (runs/gather_rate.rst). The floorplan holds the
160 word registers in a column at the west end of the strip (x = 30 um),
one lane to a row, so that the pin sums stay west of it and only the lane
bus runs east.

Comparing the full address matters. With lane addresses ``16*l``, every lane
is in bank 0, and lanes 0 and 1 read registers 0 and 1, which sit on row 0 of
two different SRAMs. They need two reads.

A direct source needs no matrix. It is picked straight from the issue
register in one cycle, lane b from bank b. The backlog rule means the issue
register is never overwritten while one of its sources waits, so no separate
source queue or address table is needed. The current source's immediate is
a register of its own, loaded with the lane words.

Each pick is registered and sent to the bank's request queue in the
partition with SRAM, row, tag (collector and source) and lane mask. The top
keeps a credit counter per bank, 4 at reset. A pick spends a credit and the
partition's dequeue pulse (``req_credit``) returns it. A bank without credit
holds all sixteen pickers, so no request is dropped.

Each bank's request registers should stand above that bank's partition. Every
bank's row carries the same thread in its top three bits, so synthesis
would merge those sixteen registers into one per bit, and that one
register then drives all eight partitions from one place in the strip: in
release 1.0 those registers stood above u_pair1 and u_pair2, and the path into u_pair6's
read-forward word crossed 367 ps of strip wire, the worst flat class at
-157.3 ps. The top's synthesis keeps the sixteen request rows as written
(flow/eu_regfile/synth_keep.tcl), so that each can stand above its
partition, with the strip wire on the register's input side, where the
pickers' logic has the rest of the cycle (runs/request_rows_eco.rst). Since
the lane words are held at the west end, the placer put the request
registers there too, beside the pickers' logic, and the far banks' request
paths missed setup by up to 114 ps at sign-off (run at 1ceb0fb). The top's
floorplan therefore places each pair's 52 request registers over its
request pins, in strip rows 10 to 16, and holds them FIRM; in rows 1 to 7
they crowded the routing over the partitions' north edge (runs/closure_trial.rst).
In make signoff at 273047f the request registers' inputs from the picker
logic are the top's closest paths after the return bus, +20.5 ps at SS
(u_pickers.req_mask[207]), and their reset comes from their pair's own
core reset copy (Resets, below; runs/setup_recovery.rst).

Banks
-----

Each bank has a request queue of 4 and a write queue of 4 for each SRAM.
Each cycle each SRAM of the bank does one of these:

* read the head request, when it addresses this SRAM,
* write the head of its write queue,
* nothing.

Rules, in priority order:

#. A forced write takes the bank for one cycle and the head request waits. A
   write is forced when it has waited 8 cycles or its queue is full, and the
   bank is not behind: no request is held in its queue from an earlier
   cycle. The request that arrives in this cycle may wait, one that has
   already waited may not. Judging "behind" by queue occupancy alone lets a
   bank catch up to one late request and then delay it again, two cycles in
   all, which the bank queue model finds.
#. Otherwise the head request is read. If a queued write for the same SRAM
   and row exists, the read data is taken from the youngest such write
   (forwarding), and the write stays queued.
#. The SRAM that is not read writes the head of its write queue.

Forwarding replaces the plan's earlier rule that made the read wait for a
matching write, which could add a cycle to an accepted read. The forced write
can still delay one read, so a bank can fall one cycle behind. It cannot fall
further, since a behind bank forces no write, and it catches up in the first
cycle without a new request. The write-pressure report (``wb_urgent``: a
write that has waited 8 cycles or a full queue) holds issue_ready low, which
gives the bank those idle cycles. Writes therefore cannot starve, and an
accepted read is delayed by one cycle at most. A due write can still wait as
long as the picks already accepted keep its SRAM busy, about 50 cycles behind
a three-source gather with 16 registers in one bank, with wb_ready low
meanwhile.

Because a bank can run one cycle behind the others, two banks can return data
for the same lane from two different sources at one edge. No more than two
can: the pickers serve one source per cycle, every bank's output belongs to
the pick of three or four cycles earlier, and within one source each lane is
served by exactly one bank.

Clear sweep
-----------

On the SWEEP command the top lowers both readies, waits until the pickers are
idle, every credit is back, every bank pipeline is empty and every write queue
is empty (``wb_empty``), then pulses ``wb_sweep``. Each partition then writes
zero with good parity to row 0 to 255 of both SRAMs of both banks, one row per
cycle. The top counts the same 256 cycles and sets SWEEP_DONE.

Return bus and collector slots
------------------------------

A bank's read stage holds valid, tag and the 16-bit lane mask of the read in
flight, and its output register holds the data one edge later. The top
carries all sixteen banks to all eight partitions, the read stage's fields
one cycle ahead of the data, and gives partition p bits 2p and 2p+1 of each
mask. For each of its two lanes a partition finds the lowest and the highest
bank whose read is valid and has the lane's mask bit. These two candidates
carry different sources whenever there are two (see Banks). The slot for
collector c, source s and lane l takes a candidate whose tag is (c, s). Each
slot has its own clock gate, enabled by its capture.

The work is split over the two cycles so that neither holds both the strip
flight and a long decode:

* In the fields' cycle a lane finds its hits (valid and mask bit, one
  level), the lowest and the highest one-hot over sixteen banks (three
  levels) and the two candidates' tags through a 16-to-1 AND-OR (three
  levels), and registers the two one-hot bank selects, the two 6-bit tags
  and one valid: 16 + 16 + 2 x 6 + 1 = 45 flops per lane, behind one clock
  gate that opens on a hit, on the cycle after one and in reset. The valid
  is reset, so no slot takes a candidate in the first cycle after reset.
* In the data's cycle the registered tags are compared with each slot's
  (c, s) (two levels) to give each slot's candidate choice and its capture
  enable, the OR of the two, which goes to the slot's clock gate. Beside
  this, each candidate's data passes a 16-to-1 AND-OR under its registered
  one-hot select (three levels), and each slot a two-way select.

Budget, from the clean run's 61 ps per level and about 500 ps left after the
flight from u_pair7 to u_pair0: the fields' cycle has seven levels, about
430 ps, so about 70 ps to spare before any fan-out buffering (each hit bit
feeds both priority chains, and the gate's enable sets up earlier than a
flop); the data's cycle has the flight and four levels, about 245 ps of
logic after the wire, or 500 - 245 = 255 ps to spare. The fields' cycle is
the tighter one, and the flat run lists it as its own path class. Should it
miss, the fallback is to register the sixteen banks' tags once per
partition (96 flops shared by both lanes) and move the tag select into the
data's cycle. The compare and the
enable start at a local flop, so they take clock-to-Q and three levels into
the gate's enable, with no wire. The ret_* input budget and the flat run
check both paths.

The bank's output stage keeps its own valid, the 34-bit word with its two
parity bits, the SRAM and the row, so that the parity check is qualified
by the output stage's valid and reports the read that carried the bad word,
once. The valid is on the ungated clock and falls in the cycle after the
last read. A forwarded read takes its 34 bits from the write queue, whose
entries hold the parity as computed (or inverted by wb_inject) when the
write was queued, so a forwarded read of an injected word reports it as a
read from the SRAM would. rd_valid, rd_tag and rd_mask leave the read stage; the top keeps a
registered copy of rd_valid for its drain check, which waits for the output
stage.

We moved the decode out of the data's cycle because it sat behind the
longest wire in the block. With the tags travelling beside the data, a
return from u_pair7 to u_pair0 left about 500 ps for tag compare, bank
priority and the slot select, eleven levels, and the slot clocks are
gated, so the path missed by 172 ps in the clean run. The read stage's
fields are known a full cycle before the data for every read, forwarded or
not, so the early decode costs no latency, only 45 flops per lane.

A slot select over all sixteen banks per slot, as first planned, does the
same work with 1.9 times the partition's cells.

Release
-------

Collectors are released in acceptance order. Every partition keeps the same
allocation and release pointers as the top, driven by ``coll_alloc`` and by
the release itself, and the core reset clears them all. Each partition
reports ``coll_head_done`` when its slots of the head collector are complete,
from a flop that is loaded with the state after each edge, so that the round
trip starts at a register. The top ANDs the eight reports with its own record of the head, and returns
the result as ``coll_all_done``. The output registers load when
``coll_all_done`` is high and opnd_valid is low or opnd_ready is high. The
same expression advances the release pointers. opnd_ready is used
unregistered, by the top and by each partition's output stage, where it drives
only the output clock gates. A registered ready would let an operand set go
out twice. opnd_valid is not a partition port. Each partition keeps its own copy,
set by the load and cleared by opnd_ready, and reset by the core reset
copy. It differs from the top's flop only in the cycle after rst_n is first
sampled low, where the top's has already fallen, and both are low from the
next edge on.

The output register of a none source is loaded with zero.

Parity errors
-------------

The partition checks both halfword parities at the bank output register and
reports ``perr_valid`` with the SRAM and row one edge later. The top registers
the reports as they arrive, picks the lowest reporting bank and counts the
reports from those registers, and keeps the flag, the log of the first error
and the saturating count. parity_error rises three edges after the slot
load. With the select in the same cycle as the flight from u_pair7, the flat
run missed by 120 ps on this path.

AHB registers and crossings
---------------------------

The registers live in the hclk domain. Control reaches the core as a held
word (CTRL and the command request bits) with a four-phase request and
acknowledge handshake through two-flop synchronizers, started again whenever
the previous one completes, so the core's copy converges to the current
value after either reset. Status and counters reach hclk as a snapshot with
the same kind of handshake.

Each command is a request bit in the word. The AHB side keeps a command in
three states: idle (bit 0), requested (bit 1, until the snapshot shows the
core's acknowledge) and finishing (bit 0, until the snapshot shows the
acknowledge withdrawn). The core performs a command when a captured word has
its bit set and its acknowledge is clear, and clears the acknowledge when a
word arrives with the bit clear. It sets the acknowledge of PERR_CLEAR when it
takes the word and that of SWEEP when the sweep ends. A sweep that a core
reset cuts short is therefore requested again by the next word and starts
over from row 0, and a short request cannot be lost behind a running
handshake.

A command changes state on the AHB side only after a whole round since its
last change: a word loaded after that change has been taken by the core, and
a snapshot requested after that has come back. Otherwise a request word
loaded at the edge that enters finishing can cross a core reset and make the
core act again after CMD already reads 0, and a stale acknowledge could end
the next command before the core saw it. For the same reason a request bit is
kept out of the held word until one round has passed after hresetn, and
neither handshake starts until 7 hclk cycles after hresetn, so that a late
answer to a request from before the reset is not taken for a new one (this
holds for clk down to about 270 MHz).

The core halves of both handshakes take no core reset. A reset that dropped
an acknowledge would let the core half take a new word while the hclk half
still acts on the old acknowledge. Each held word therefore changes only while
its request or acknowledge is low, a core reset included. hresetn holds both
requests low for 7 hclk cycles, which also brings the core halves to idle.
While the core is in reset the hclk side shows reset values for the snapshot,
from a synchronized copy of the core reset.

Resets
------

rst_n is registered once and the core logic is reset from that copy; the
partitions receive the copy on their rst_n port. The copy is nine registers
of the pin, all loaded at the same edge and so always equal: one for the
strip's own logic, and one for each partition, which drives that
partition's rst_n pin and the synchronous reset of its two banks' request
registers. Top synthesis keeps the nine apart (flow/eu_regfile/synth_keep.tcl).
The placer puts them; in the run of runs/setup_recovery.rst five of the eight
stood over or beside their own partition and those of u_pair5, u_pair6 and
u_pair7 near the middle of the row or further west, so the wire to those
three partitions still crosses part of the strip.
As one register, its wire crossed the strip to all eight partitions, and in
make signoff at ba5d8ff it gave 19 of the top's setup misses at SS: the
request registers' reset, the request clock gates' enables and the rst_n
pins of u_pair1 and u_pair7 (runs/closure_run.rst). issue_ready, wb_ready and
opnd_valid are registered from the pin and the copy's present value
together, so that each falls at the edge where the pin is first sampled
low and rises no earlier than one edge after the copy has gone high. A
one-cycle pulse at edge r therefore holds all three low after r and r+1,
while the partitions' head flags are cleared at r+1, so no stale operand
set is loaded. The pin reaches each of the three flops through one AND
gate at its D input, an instance of eu_reset_gate that synthesis keeps.

The rst_n pin and the shared writeback and operand controls (wb_ready,
opnd_valid and the rest of that row) sit near the middle of the die, the
former on the north edge and the latter in the south pin row of the middle
channel between u_pair3 and u_pair4. The wb_ready and opnd_valid flops are
placed in the strip above that channel and drive their pins down it, so the
rst_n wire to them is a short vertical run through the strip. The longest
rst_n path goes to issue_ready at the west end of the strip, about 250 um.
rst_n shares the 470 ps input budget of the core inputs, which leaves
671 ps after the 35 ps uncertainty for a buffered wire and one AND. Left to
synthesis, the pin was folded into the ready logic, and with the strip
wires behind it the path missed by 190 ps in the clean run. Every clock
gate is open while the core reset copy is low, so the reset reaches every
flop behind a closed gate.

A transfer accepted at the edge where rst_n is first sampled low (ready was
still high) is discarded at the next edge, and so are the queued writes.
The SRAM contents survive a reset of the core domain.

Floorplan
=========

The eight partitions stand in one row along the south edge in lane order,
u_pair0 at the west, with 5.184 um channels between them. A strip along the
north edge holds the top's logic and every east-west bus. Port buffers sit in
a 4.32 um south margin directly under their partitions. Widths are multiples
of 0.432 um, which keeps the partitions' pins on the top's vertical
tracks, and heights are multiples of 0.54 um, two standard-cell rows, so
that every partition starts on a row of the same orientation (bank_pair
132.84 um is 246 x 0.54 um; the die's 176.04 um is 326 x 0.54 um).

.. list-table::
   :header-rows: 1

   * - item
     - size
     - from
   * - bank_pair
     - 54.00 x 132.84 um
     - the largest partition that the outline goal (die at most 84,000 um2)
       allows with the strip, channels and margins below. The density run's
       51.84 x 127.17 um (runs/dr9_bank_pair_density.rst) placed but did not
       route once the tree and repair had filled it to 77.4%
       (runs/second_pass.rst); at 54.00 x 132.57 um and placement density
       0.75 detailed route stalled at 12 markers after 3 h 40 min
       (runs/third_pass.rst); 56.16 x 137.70 um routed clean but gave a die
       of 89,402 um2 (runs/release_1.2.rst); at 54.00 x 132.84 um and
       placement density 0.80 it routed to 0 markers in nine rounds and met
       setup and hold (runs/outline_trial.rst)
   * - strip
     - 38.88 um
     - 1,371 wires at the worst cut over 37.7 usable tracks per um
   * - channels
     - 5.184 um
     - nothing crosses below the strip; limit 12 um
   * - side and south margins
     - 4.32 um
     - port buffers and the pin rows
   * - die
     - 476.9 x 176.0 um (2.71 to 1), 83,958 um2
     - 8 partitions, 7 channels, margins and strip

Inside a partition the four SRAMs form two stacks of two at the south end,
against the west and east edges, pins facing inward (the west stack is
mirrored). The bank logic sits between the stacks, and the collector slots
fill the north half under the return-bus pins. With the SRAMs at the north
end, as first planned, every return-bus bit had to cross the stacks to reach
the slots, and M3 and M5 overflowed.

The strip height comes from a count of the wires at each cut of a trial top
placement, not from the return bus alone. The worst cut, between u_pair1 and
u_pair2, carries 1,371 nets. M2, M4 and M6 give 62.4 horizontal tracks per
um; the router's 25% adjustment leaves 46.8, the M6 straps take 2.4, and 15%
is kept for the strip's own cells, which leaves 37.7. 1,371 wires then need
36.4 um, rounded up to nine rows of the grid.

Some of the strip's cells are held in place. Besides the lane words at the
west end and each pair's request registers over its request pins (Pickers,
above), each partition's return-bus outputs (rd_valid, rd_tag, rd_mask,
rd_data) and its coll_head_done drive a BUFx8 of their own, held in strip
rows 1 to 8 just above the output pins, 111 a partition. The partition was
built against 5 fF on each output and drives its outputs through small
cells (rd_data leaves 386 ps after the clock pin at 1.4 fF, and 2.5 ps
later for each further fF); driving the whole strip net itself, with its
own ret_data pin on it, it left 450 ps after its clock pin into 32.5 fF on
the worst return-bus path of a trial. The parity log's perr_first_q and
perr_number_q are held over the middle of the row in strip rows 70 and 71,
so that no parity report register is more than half the row away from
them; left to the placer they stood towards the AHB end, and the select
from u_pair0's reports missed setup (runs/setup_recovery.rst).

Flat utilization, the standard cells of both levels and the 32 SRAMs over
the top's core, was 51.5% at placement and 55.4% after routing on the
second pass's 459.6 x 170.4 um die, against the requirement's 52%. The
third pass's 476.9 x 175.8 um die stopped in detailed route
(runs/third_pass.rst). On the
fourth pass's 494.2 x 180.9 um die the routed figure was 48.9%
(runs/fourth_pass.rst), and 45.2% in release 1.2. On the 476.9 x 176.0 um
die of the 54.00 x 132.84 um partition, the largest the outline goal
allows, it is 48.2% routed (runs/outline_run.rst): the goal and the
partition's routability leave the design just under the check's 49%. The
partitions carry nearly all the cell area; the implied 45.8 x 109.4 um
partition does not place at all (116%).

Clock tree and power
====================

The clk pin is at the north edge centre. The top's tree feeds the eight
partition clock pins and its own registers, balanced so that flat skew,
partition flops included, is at most 100 ps and insertion delay at most
595 ps. No SLVT cell is used in any clock tree; the cell list gives the tree
its own cell list. Every data register bank sits behind a fine clock gate:
each collector slot, write queue entry and output register in the
partitions, and the matrices and the picker state in the
top. The gates open on their write enables, on the core reset and on scan.

The partition pins get a trunk of their own rather than a place in the tree
builder's balancing, which spread them over 190 ps in a trial. The pins lie
on one line along the top of the partition row, so the trunk is a binary
tree of equal branches: one BUFx16f over the middle, one over each half and
one for each pair of pins, and a leaf BUFx16f over each pin. The trunk runs
at y = 174 um, near the strip's north edge and above every lane word row,
and each leaf drives its pin straight down on M7. Run 2 um above the pins, its branches found no M6
track in the strip's lowest rows, where every partition pin's wire drops
in, and climbed and fell on M5 and M7 to find one, so that the pins
arrived at 368 to 407 ps at SS in the run at 1ceb0fb; near the north edge
they arrived at 233 to 251 ps in trial D (runs/closure_trial.rst). Delay buffers ahead of each
pin's last trunk buffer hold the eight pins within 12 ps of the latest on
the tree stage's placement wires. Routed at y = 172 um, the west pins of
trial D arrived 18.5 ps after the east ones, on wire detours of the west
branches beside lane 15's lane words (strip row 124, right below the
trunk's row); at y = 174 um the trunk stands about eight rows above the
highest lane word row.

The top's registers hang from register taps: two over each partition, in
the strip's lowest rows where the registers sit. Each partition's two taps
are fed by one BUFx16f over the partition's middle, and that buffer hangs
from the net that drives the partition's clock pin, so a path between a top
register and a partition has its clock in common down to that net. Every
register and clock gate goes to the tap nearest it in x, and a gate whose
registers lie under several taps is cloned, one copy a tap on the same
enable, test enable and clock. Each tap is a pair of BUFx24, one for its
registers and one for its gates; the tree builder builds a tree below each
tap's register side and below each gate, and nothing else. Delay buffers
ahead of the tap buffers then hold every side, gated or not, within 12 ps of
the latest, and the same count of whole BUFx16f ahead of each partition's
tap buffer moves the registers' mean arrival onto the partitions' mean flop
arrival, which is the pin arrival plus the mean of the early and late clock
tree paths of the partition's slow timing model. The ECO stage sets that
count again on extracted wires and the partition's routed view. Given
every register at once, as on the third pass, the tree
builder ran neighbouring registers through 3 to 12 of the long-wire
repair's buffers, and their arrivals spread over 276 ps (runs/third_pass.rst). Inside a partition the SRAM clock pins are
taken off before the tree and hung on the nearest register leaf after it,
each through a BUFx8 of its own beside the pin: an SRAM clock pin loads
25 fF, as much as about forty flops, and on its leaf's wire it broke the
60 ps clock slew limit in release 1.0 (72.4 ps at TT).

Flat insertion is limited to 595 ps at SS. The partition's own tree takes
303 ps from its clock pin to its mean flop (bank_pair sign-off, f1e4905) and
spreads its flops over about 45 ps, so the late flops sit about 325 ps
after the pin. With 30 ps kept for the top's registers and for variation,
the top's trunk may take at most 595 - 325 - 30 = 240 ps from the clock
port to the partition pins. At the tree stage, on placement wires, the
trunk reads 286 to 290 ps, already over that, and on the routed top the
ECO stage reads 386 to 412 ps (runs/top_eco_trial.rst), and 352 to 395 ps
in release 1.0 with the shared trunk, against 339 to 344 ps at its tree
stage, and 355 to 389 ps in release 1.1. The trunk therefore needs to be
about 120 to 150 ps faster than it is routed today. Wide wires on its long
branches moved the pins by a few ps only, and a trunk without its last
level (one BUFx24 for each pair of pins) moved them by about 8 ps at SS and
broke the 60 ps clock slew limit at the pins (89 to 96 ps at TT): a level
taken out puts its load and wire on the level above (runs/shared_trunk.rst).
What did move the pins was the trunk's height in the strip: at y = 172 um
flat timing read 552.8 ps of insertion and 98.7 ps of skew at SS in make
signoff at ba5d8ff (runs/closure_run.rst), within the targets.

The registers' share of the partition trunk is there for setup. Up to
f1e4905 the registers had a second trunk of their own from the clock port,
so no part of a launch and capture clock path was common, and the 5%
derates on both whole paths (about 600 ps each) put 136 ps between launch
and capture on the worst flat path (runs/return_bus_run.rst). With the
common part ending at the pin net, about 360 ps of each path is common and
only the partition's tree and the register tap's tree (about 250 ps each)
see the derates, which leaves about 25 ps between them. On the top alone,
built on the f1e4905 partition's views, global route read setup +9.9 ps
with the shared trunk against -9.8 ps without (runs/shared_trunk.rst).

The flow's SDC is the functional one with scan_en and test_mode free, so
that the enable net is buffered and the shift paths get hold repair. The
sign-off modes hold both by case analysis.

The top's tree builds its leaves as sink clusters of at most 10 flops, and
every clock wire longer than 35 um gets a buffer after the tree is built:
the top's registers stand thinly along the strip. Without clusters a leaf
spread 11 flops over 64 um (177 ps at TT); with clusters of 20 the leaves
still spread up to 169 um (340 ps), and the trunk's pair nets read 70 to
110 ps, against the 60 ps clock slew limit. The library's own limit lets a
clock wire run 178 um unbuffered.

Partitions use M1 rails and M5 and M6 straps, with supply pins on M6. The
top routes signals up to M7 and carries its grid on M8 and M9, with vias
onto the partitions' M6 pins. The top's grid keeps 0.54 um off the
partitions, half the rows' 1.08 um cut, so that the strip's first rail and
the south margin's last reach the M5 straps; at 1.08 um they had no via and
the strip's first rail drooped by 116 mV. The 2.5% static IR limit is shared as 0.7%
inside a partition and 1.8% in the top, with 2.5 mW per SRAM, and the top is
fed as the SoC's bumps feed it: one source point per rail every 50 um in both
directions, on the M9 straps.

Top supply grid
---------------

Sign-off judges static drop at the typical corner (TT, 0.70 V), because the
power table names no other, so the top's 1.8% is 12.6 mV on each rail. Each
partition draws bank_pair's own sign-off power, 24.9 mW or 35.6 mA, through
its M6 pins (straps 4.32 um apart), and the top's own cells add about 13 mW,
most of it in the strip. The partition figure is an estimate, since the SRAM
model has only a typical view. Over a partition the load is 4.6 uA per um2,
so the bump above it feeds 11.5 mA into its 50 x 50 um cell, and the path
from that bump to the farthest partition pin in the cell may have at most
1.1 ohm.

The bump array is centred on the die, ten columns by four rows, so that
every point of the die lies within half a pitch of a bump site. A site
starting half a pitch in from the south-west corner, as first planned, left
the east 74 um over u_pair7 without a bump. Each feed point is then moved to
the nearest crossing of its rail's M8 and M9 straps, at most half a strap
pitch, which keeps it inside the bump's pad. make power-sources checks both
rules against the grid.

Resistances are sign-off's: 0.40 ohm per square on M7 to M9 and 0.38 on M6,
8.2 ohm per V6 or V7 cut and 6.3 per V8 cut. The current leaves the bump
through the M8/M9 mesh, down the M7 straps between two M8 straps, through
V6 into the partition's M6 pins and along a pin to the next M7 strap. For a
square mesh of link resistance R (one strap between two crossings) fed at a
node, the drop to the edge of a cell of radius r is about
I R / (2 pi) x (ln(r / p) + 1.1), with p the strap pitch and r = 28.2 um for a
disc of the cell's area. A point midway between crossings adds about I R / 4,
which is 9.3 mV on the first grid, so every point sits on a crossing.

.. list-table::
   :header-rows: 1

   * - segment
     - first grid
     - this grid
   * - M8/M9 mesh, R per link
     - 1.6 um every 12.96 um, 3.25 ohm
     - 2.0 um every 6.0 um, 1.20 ohm
   * - mesh spread, 11.5 mA, from a point on a crossing
     - 11.3 mV
     - 5.9 mV
   * - V8 under the point (14 x 14 and 17 x 17 cuts)
     - 0.4 mV
     - 0.3 mV
   * - M7 between M8 straps (0.544 um)
     - 0.9 mV, every 12.96 um
     - 0.1 mV, every 6.48 um
   * - V6 onto the pins (4 x 7 cuts), V7
     - 0.1 mV
     - 0.05 mV
   * - M6 pin between M7 straps (0.288 um)
     - 0.6 mV
     - 0.14 mV
   * - total, against 12.6 mV
     - 13.3 mV (1.9%)
     - 6.5 mV (0.93%)

The mesh sets the drop, and the mesh link is what we size. With about 1 mV
for the rest and a third of the budget kept for the partition's power
estimate, the spread may take 7.4 mV, so R may be at most 1.5 ohm at a 6 um
pitch, which is a strap of 1.6 um. M8 and M9 carry no signals, so they take
the deck's widest strap, 2.0 um, at the 1.0 um spacing that wide metal needs,
a third of each layer for each rail. M7 straps are held at the width table's
0.544 um and come every 6.48 um, so that the M6 pins run half as far between
them. They take 22% of the M7 tracks, up from 11%, and the top's signals used
4.1% of M7 at global route of main's sign-off run at f1e4905. V8 keeps its
0.114 um cut pitch and V6 its 0.078 um, as the deck needs. On main's routed
top at f1e4905, sign-off read 1.97% on VDD with the centred points on the
first grid, close to the table's 1.9%. With this grid rebuilt on it, it read
1.20% on VDD and 1.13% on VSS, the worst in the strip's first row and every
partition between 0.59 and 0.96% (runs/ir_top.rst).

Model checking
==============

The bank and its queues are model-checked in Murphi (``make model``, outside
CI) before and beside the RTL. The model is one bank with its two SRAMs, a
request queue of 4 with credits, write queues of 2 per SRAM with writes
forced at age 2 (the RTL has 4 and 8), forwarding, and the intake's backlog
and write-pressure rules. The other banks appear only as free inputs that
lower issue_ready or wb_ready, which covers any number of them. Data is
tracked for one register. It checks that every read returns every writeback
accepted before its instruction, that writes land in order and none is lost,
that no queue overflows and credits never run out, that no read is more than
one cycle late, and that the queues can always drain. Three broken variants
(no forwarding, no behind check, behind judged by occupancy) each fail with
a counterexample, and each counterexample is a directed bench case.

The model leaves out the pickers' lane order, the return bus and slots,
release, the clear sweep, resets and parity.

A second model (``model/pipeline.m``) checks the latency limits of the
Pipeline table. It is the block cut down to two lanes, two banks and three
collectors, again one rule per edge: the intake with its backlog and credit
terms, the pickers, each bank's request queue, read stage and output
register, the two candidates of each lane, the slots, the head record and
the in-order release, and a port whose opnd_ready is free. An instruction
has up to three sources, and each source is made direct or gather when it
reaches the pickers. A gather's layout is chosen one pick at a time, so
every placement of its two lanes is reached: in two banks, or in one bank on
one row or on two. A bank may give an edge to a forced write whenever its
head request has not waited yet, which is how it falls one cycle behind.

Latency is counted for one instruction at a time, from the accepting edge
to the edge that loads its operand set, and any instruction can be the one
counted. The model checks that:

* an instruction without gathers loads within 8 edges, and one with gathers
  within 11 plus one edge for each extra row in a source's busiest bank,
  while opnd_ready stays high,
* operand sets leave once each and in acceptance order, whatever opnd_ready
  does,
* every return to a lane is one of its two candidates, and every slot
  captures once,
* credits match the request queues.

The direct limit is reached. With the limit set to 7 the model finds a
three-source direct instruction whose first read is delayed by a forced
write, with the bank one cycle behind until its last read. Instructions
with gathers reach 8 edges plus their extra rows (a gather limit of 7
fails, 8 holds), so the in-order release never takes more than one of the
gather path's four cycles of slack here. Broken variants each fail with a
counterexample: a bank that may fall two cycles behind and one more return
stage (direct latency), release of the oldest complete collector and a
registered opnd_ready (order), and one candidate per lane (a return is
lost). With gathers picking from the edge after acceptance, ``make model``
on four threads explored 4,983,986 states in 307 s for the pipeline model
and 67,908 states in 30 s for the bank queue model.

The pipeline model leaves out the write queues and all data, which the bank
queue model covers, and also parity, the clear sweep, resets and the
partitions' own copies of the ring pointers, which it takes to agree with
the top's. With two lanes a gather source has at most one extra row, and
with two banks a lane can never see three returns at once, so the claim
that no more than two banks return to one lane rests on the argument under
Banks. issue_ready rises as soon as the last picks can end at the next
edge, which is the Intake rule. The model lets each source's kind and a
gather's layout be chosen as the source reaches the pickers, where the
intake knows them from the pins, so it covers every instruction the intake
can take. The issue interval is measured by the bench, not here.

Units and files
===============

.. list-table::
   :header-rows: 1

   * - module
     - level
     - function
   * - eu_regfile
     - top
     - port registers, return bus, partition instances
   * - eu_intake
     - top
     - issue register, allocation, backlog rule
   * - eu_pickers
     - top
     - lane matrices, address add, sixteen row pickers, credits, request registers
   * - eu_release
     - top
     - head record, release, opnd_valid
   * - eu_core_ctrl
     - top
     - sweep sequencer, parity flag and log, counters
   * - eu_ahb_regs
     - top
     - AHB-Lite registers and both crossings
   * - bank_pair
     - partition
     - two banks, collector slots, output registers
   * - eu_bank
     - partition
     - request queue, write queues, SRAM pair, parity, output register
   * - eu_slots
     - partition
     - slots of one lane in every collector source, with their select
   * - eu_sram
     - wrapper
     - fakeram7_256x34
   * - eu_clock_gate
     - wrapper
     - ICGx1_ASAP7_75t_R
   * - eu_reset_gate
     - wrapper
     - AND2x2_ASAP7_75t_R, the core reset pin into a ready flop
   * - eu_sync
     - wrapper
     - two-flop synchronizer

Partition ports
===============

p is the partition index, j the local bank (0 or 1, bank 2p+j), l the local
lane (0 or 1, lane 2p+l). Fields of bank j or lane l sit at index j or l of
each bus. All outputs come from registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - the top's registered copy of the core reset
   * - scan_en, test_mode
     - in
     - 1 each
     - scan controls
   * - scan_in, scan_out
     - in, out
     - 2 each
     - the partition's two scan chains
   * - req_valid
     - in
     - 2
     - a request for bank j this cycle
   * - req_sram, req_row, req_tag, req_mask
     - in
     - 2, 16, 12, 32
     - SRAM, row, tag and 16-lane mask of each request
   * - req_credit
     - out
     - 2
     - one pulse per request dequeued by bank j
   * - rd_valid, rd_tag, rd_mask
     - out
     - 2, 12, 32
     - bank j's read stage, to the return bus one cycle ahead of its data
   * - rd_data
     - out
     - 64
     - bank output registers, to the return bus
   * - ret_valid, ret_tag
     - in
     - 16, 96
     - return bus, every bank's read stage
   * - ret_mask
     - in
     - 32
     - bank b's mask bits for lanes 2p and 2p+1 in bits 2b+1:2b
   * - ret_data
     - in
     - 512
     - bank b's dword in bits 32b+31:32b
   * - wb_valid
     - in
     - 1
     - a writeback is accepted at this edge
   * - wb_thread, wb_reg, wb_lane_en, wb_data
     - in
     - 3, 6, 2, 64
     - the writeback's fields for lanes 2p and 2p+1
   * - wb_inject
     - in
     - 2
     - store bad parity in bank j
   * - wb_sweep
     - in
     - 1
     - start the 256-row clear sweep at the next edge
   * - wb_room
     - out
     - 2
     - both write queues of bank j can take the writebacks that may still
       arrive before wb_ready falls
   * - wb_empty
     - out
     - 2
     - bank j has no queued write
   * - wb_urgent
     - out
     - 2
     - bank j has a write that has waited 8 cycles or a full queue
   * - coll_alloc
     - in
     - 1
     - allocate the next collector (high in the cycle after the accepting
       edge)
   * - coll_used
     - in
     - 3
     - sources of the allocated instruction that are not none
   * - coll_head_done
     - out
     - 1
     - the head collector exists and its slots here are complete
   * - coll_all_done
     - in
     - 1
     - every partition and the top report the head complete
   * - opnd_ready
     - in
     - 1
     - the port, unregistered
   * - opnd_data0, opnd_data1, opnd_data2
     - out
     - 64 each
     - output registers of lanes 2p and 2p+1
   * - perr_valid, perr_sram, perr_row
     - out
     - 2, 2, 16
     - parity error at bank j's output register, with its SRAM and row

Partition port budgets
----------------------

The partition's SDC times every port against the mean clock arrival at its
own registers, with a BUFx2 driving each input and 5 fF on each pin.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (max, min) or output delay (max, min)
     - from
   * - req_*
     - in 300, 15 ps
     - request registers in the strip
   * - coll_alloc, coll_used, wb_sweep, wb_inject
     - in 300, 35 ps
     - top registers in the strip
   * - rst_n
     - in 300, 60 ps
     - the partition's own core reset copy
   * - ret_*
     - in 640, 30 ps
     - other partitions' output registers, across the strip
   * - wb_valid, wb_thread, wb_reg, opnd_ready
     - in 700, 0
     - the top's ports, broadcast
   * - wb_lane_en, wb_data
     - in 530, -15 ps
     - the top's ports under the partition
   * - coll_all_done
     - in 660, 60 ps
     - the top's AND of the eight reports
   * - coll_head_done
     - out 1000, 0
     - into the top's AND
   * - rd_*
     - out 991, 0
     - onto the return bus
   * - req_credit, wb_room, wb_empty, wb_urgent, perr_*
     - out 700, 0
     - to the top's registers
   * - opnd_data*
     - out 590, 0
     - to the top's ports

The release round trip was split again from the flat routed timing of
release 1.1 at SS. The partition took 124 ps from its clock reference to the
coll_head_done pin (register, inverter, port buffer), the top 530 ps from
that pin through its AND to another partition's coll_all_done pin, and the
loop closed with 29.4 ps to spare. The former split (1026 and 620 ps) left
the partition's launch 115 ps, which those three cells missed by 7.6 ps in
the partition's sign-off, while its path from coll_all_done into the output
clock gates had 87 ps to spare. The output delay of 1000 ps gives the launch
141 ps, and the input delay of 660 ps leaves the top 519 ps and the
partition's gate path about 47 ps.

The minimum input delays come from the earliest arrivals that flat timing of
release 1.1 read at FF on the partition's pins, counted from each copy's mean
early register clock arrival: 20.8 ps on the request fields, 47.2 ps on the
return bus, 52.4 ps or more on the collector control, sweep and inject, 90.0
ps on rst_n and 93.8 ps on coll_all_done. Each budget is about two thirds of
that figure. With 0 ps on every input, 459 of the partition's 1,288 hold
buffers stood at its input pins, and those on the return bus's fields and on
the request rows sat on the setup paths into the slot select and the
read-forward word. Ports that the top takes from its own ports keep 0, as
the top's port budgets do, except the writeback lanes: flat timing of
release 1.1 held wb_lane_en by -3.2 ps and wb_data by +1.0 ps at FF, where
the partition's own check read about 17 ps, because the top's clock trunk is
derated late on the capture side and the data from a port shares no clock
path with it. Their minimum of -15 ps covers that; their setup has 217 ps
or more to spare.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - clk
     - clk
     - 1.176 ns (850 MHz), setup uncertainty 35 ps, hold 8 ps
     - 10 ns
   * - hclk
     - hclk
     - 2.5 ns (400 MHz), asynchronous to clk
     - 10 ns

Timing is closed at the slow corner (SS, 0.63 V, 100 C) for setup and at
both the slow and the fast corner for hold, with 5% on-chip variation on
cells and nets. In func mode scan_en and test_mode are held low by case
analysis; in shift mode both are high and every port has 40% of the 10 ns
period each way.

Crossings between hclk and clk are the control word and the status snapshot.
Each is bounded by set_max_delay of one core period (1.176 ns) with the hold
check removed, on the synchronizer first stages and on the held data that
their request and acknowledge qualify. Nothing else crosses.

Scan
====

Full scan. After synthesis every flip-flop is swapped for the SDFH cell of
the same drive by a database script. SDFH has only QN, so each chain inverts
once per flop. Chains are stitched by location after global placement, one
clock domain per chain. Each partition has two chains, passed straight to
top ports (scan_in and scan_out bits 2p and 2p+1). The top has four core
chains (bits 16 to 19) and one hclk chain (bit 20). No chain ends on a
synchronizer's first stage. Clock gates open on scan_en or test_mode.

Each chain's last flop reaches its scan_out port through an AND with
scan_en, so scan_out stays at zero in functional mode, as the interface
states. A scan input port gets its port buffer from the stitch, since it has
no load when the ports are buffered.

Once the clock tree is built the chains of each domain are laid again in
the order of a walk down the tree: the flops of one leaf follow each other,
nearest first, and the subtrees under one net are visited nearest first.
Two neighbours on different leaves see the clock apart by the uncommon part
of their branches, derated early on one side and late on the other, and
stitched by location alone 2,895 of bank_pair's 3,189 scan inputs needed a
hold buffer. In tree order 2,820 of its 3,187 links join flops of one leaf,
and hold repair inserted 774 buffers in all.

Cell list
=========

A build-time script derives the approved cells from the installed Liberty by
function. It removes the fractional-drive logic cells (xp33, xp5, xp67) in
every threshold voltage, keeping the fillers, and every AND-OR or OR-AND cell
with a three-input group, and it gives the clock tree a list without SLVT
cells. A per-level report counts cells by threshold voltage and banned
instances by class. Both levels must have zero banned instances, tree, hold
and repair buffers included, and at most 25% SLVT cells.
