=========================
Shkhara-SFB specification
=========================

The Shkhara-SFB bridge carries stash writes from the I/O fabric to a core
cluster on the far die. A write is a 64-byte line with a line address and one
of 16 target clusters. The bridge keeps each line in a tracker entry and a
line buffer row until the far die has answered for it, and sends it across the
die-to-die adapter in flits of eight 256-bit beats. The far die answers each
line with an acknowledge, a retry or a decline. Retried lines are sent again,
oldest first, and a declined line is written back to the fabric as an ordinary
write. Writes to one line are delivered in the order in which the fabric gave
them.

The block runs at 1.0 GHz in ASAP7 as one flat level with ten SRAM macros and
192 tracker entries. It sustains three lines per flit while the link round
trip stays within the tracker's coverage, which is 470 cycles at 192 entries.
A final RTL drop adds a latency-critical class in the same
outline and with the same pins. The ports, formats and registers are given in
full in the Shkhara-SFB interface document.

The base revision's RTL was frozen at commit 8d4e1e2, with the outline and the
pin order. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and its commit names that reason. Commit fa9f947
moves two declarations in the scheduler so that Icarus compiles it, and
changes no logic. Commit c7b0af5 adds the one-hot retire select described
under retirement forwarding, because the placement timing report put 352 of
the 392 failing endpoints on the retirement's binary read of the locator
table. Neither changes behaviour at the ports. The outline was derived again
from the first routed run's cell area and declared at commit de535e6 with the
same pin order (section Outline). Three mends change behaviour at the ports,
each with a testbench phase that fails without it: the decline merger reads
headers ahead of the beats and presents beat 1 in the cycle after beat 0
(commit 6161b52), the scheduler hands declined lines to the merger in turn
and the header read lane alternates its ports (commit 7f70bae), and the
register port's read-data register has no reset (commit 8dcfd86). The pins
are unchanged.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Module
     - Placed
     - Contents
   * - ``sfb_ingress``
     - west
     - input register, tag lookup pipeline, two tag RAMs, way valid flops,
       overflow table, allocation write queue, free list, entry locators,
       sequence counter
   * - ``sfb_line_buffer``
     - centre
     - eight line RAMs, write staging, read arbitration
   * - ``sfb_scheduler``
     - centre band, east
     - tracker table, per-target ready queues, credit counters, response
       decode, retry selection, quiet counter and start flag
   * - ``sfb_packer``
     - east
     - fresh-line store, flit assembly, transmit register
   * - ``sfb_decline``
     - west
     - decline queue, fabric write channel
   * - ``sfb_regs``
     - south
     - ``reg_clk`` front end, clock-domain crossing, registers and counters

The top, ``shkhara_sfb``, holds the reset synchronizers and the transit
register that carries a fresh line east. SRAMs, clock gates and synchronizers
are placed behind the wrappers ``sfb_tag_ram``, ``sfb_line_ram``,
``sfb_clock_gate`` and ``sfb_sync``. The core units are reset by ``rst``, the
synchronized core reset, which is synchronous and active high.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Sets
   * - ``TRACKER_ENTRIES``
     - 192 (range 192 to 256)
     - tracker rows, free-list bits and line buffer rows in use. Entry numbers
       are 8 bits.
   * - ``FRESH_SLOTS``
     - 8
     - lines held in the fresh-line store
   * - ``OVERFLOW_SLOTS``
     - 96
     - slots of the overflow table

The trial synthesis gave 115,572 cells at 192 entries and 132,377 at 256.
The block is above the estimate of 48,000 cells at either end of the range,
so ``TRACKER_ENTRIES`` is set to 192, the value that comes nearest. The counts
by unit and the causes of the excess are in the run record Trial synthesis at
256 and 192 tracker entries.


Pipeline of a fresh line
========================

Cycle c0 is the cycle in which the first beat of a line is accepted at
``fab_req``. With credit available and no other traffic, the line's header
beat is on ``d2d_tx_data`` in c6, one cycle inside the bound of 7 cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - West (ingress)
     - East (scheduler and packer)
   * - c0
     - beat 0 with address, target and class accepted
     -
   * - c1
     - input register holds beat 0. Both tag RAMs are read, the overflow table
       and write queue are compared, and entry E is taken from the free list.
       Beat 0 is written to line RAMs 0 to 3 at row E.
     -
   * - c2
     - tag data out. Four-way, write-queue bypass and retirement compare. Beat
       1 is written to line RAMs 4 to 7. The header and beat 0 leave ingress,
       and the allocation register is loaded at the end of c2.
     -
   * - c3
     -
     - allocation seen by the scheduler, tracker row written, ready-queue head
       set. Beat 0 passes the transit register into the store.
   * - c4
     -
     - issue select and credit decrement, issue register loaded. Beat 1 is
       written to the store.
   * - c5
     -
     - header beat built from the store into the output register
   * - c6
     -
     - header beat on ``d2d_tx_data`` with ``d2d_tx_start``
   * - c7, c8
     -
     - the line's two data beats, when it holds line slot 0

Two paths set the cycle. The tag read, the four-way compare, the bypass and
the retirement forwarding all fall in c2, from the RAM's clock-to-output to
the compare register. The issue select with its credit decrement fills c4. The
spare cycle is the only room for a stage added on this path.


Tracker
=======

An accepted line gets a tracker entry from the free list in c1. The entry
number is also the line's row in the line buffer. It travels in the flit
header, and the far die returns it in its response. The line address is not
held in the entry. It is held once for each line, in a tag way or an overflow
slot, which keeps an entry near 50 bits.

.. list-table:: Entry fields
   :header-rows: 1
   :widths: 22 10 16 52

   * - Field
     - Bits
     - Unit
     - Meaning
   * - state
     - 3
     - scheduler
     - FREE, WAIT, READY, ISSUED, RETRY or DECLINE
   * - target
     - 4
     - scheduler
     - target cluster
   * - class
     - 1
     - scheduler
     - stash class, 0 in the base revision
   * - retry count
     - 3
     - scheduler
     - retries taken so far
   * - sequence
     - 12
     - scheduler
     - acceptance sequence number
   * - successor
     - 1 + 8
     - scheduler
     - valid bit and entry of the next write to the same line
   * - queue link
     - 8
     - scheduler
     - next entry in the target's ready queue
   * - retry and decline pending
     - 2
     - scheduler
     - inputs of the retry selection and the decline search
   * - locator
     - 1 + 8
     - ingress
     - tag way and set, or overflow slot, of the line

.. list-table:: Entry states
   :header-rows: 1
   :widths: 14 58 28

   * - From
     - Event
     - To
   * - FREE
     - allocation, with no live write to the line
     - READY
   * - FREE
     - allocation behind a live write to the line
     - WAIT
   * - WAIT
     - the predecessor retires
     - READY
   * - READY
     - issue
     - ISSUED
   * - ISSUED
     - acknowledge
     - FREE (retired)
   * - ISSUED
     - retry, when the line has been sent fewer than RETRY_LIMIT + 1 times
     - RETRY
   * - ISSUED
     - retry, when the line has been sent RETRY_LIMIT + 1 times or more, or
       decline
     - DECLINE
   * - RETRY
     - chosen by the retry selection
     - READY (retry head)
   * - DECLINE
     - the fabric accepts the last beat of the line's write
     - FREE (retired)

The successor field is cleared when an entry is allocated and set when a later
write to the same line is linked behind it. When an entry retires, its
successor becomes READY and is sent from the line RAMs, with its header from
the tag way or overflow slot. Retirement also returns the entry to the free
list.


Tag array
=========

The tag array finds the youngest live write for a line. It has 64 sets of four
ways and is held in two ``fakeram7_64x256`` macros. RAM 0 holds ways 0 and 1
of a set, and RAM 1 holds ways 2 and 3, with the even way in bits 127:0 of the
row.

The set index is an XOR fold of the 42-bit line address into six bits,
``a[5:0] ^ a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ a[35:30] ^ a[41:36]``.
Sequential, page-aligned and power-of-two strides then spread over all 64
sets. A way holds the line address in bits 41:0 and the youngest entry for
that line in bits 49:42. Bit 50 is written as 1 and never read, and bits
127:51 are written as zero. Whether a way is in use is held only in 64 x 4
valid flops, because the RAMs start with unknown contents. A lookup or header
read skips a RAM whose two ways are both invalid, so a row that has never been
written is not read.

A lookup reads both RAMs in c1 and compares the four ways in c2. A hit links
the new write behind the youngest entry, which puts it in WAIT, and makes it
the way's youngest entry. A miss takes the lowest free way of the set, or,
with all four ways valid, the lowest free overflow slot. The new write is then
READY. The way's valid flop is set in the cycle after the compare, and the
next compare is bypassed from that pending update. The flop is cleared when an
entry with no successor retires, which needs no RAM write.

A line whose set and the overflow table are both full stalls ingress until one
of them frees. The stall is predicted in the read cycle (c1), because
``fab_req_ready`` for the next line is computed before that line's set is
known. At most one line is in the lookup at a time, and a stalled lookup reads
the tag RAMs again every other cycle until it finds a free way or slot.

Because the RAMs have one port and no write mask, an allocation rewrites the
whole row, merged from the lookup's read data. Every allocation writes its
row, including a hit and a takeover, which change only the youngest entry. A
two-deep allocation write queue holds the new way word and the 51-bit word of
its sibling way, and writes the row in a cycle with no lookup. A queued row is
not yet in the RAM, and reads of the tag RAMs are bypassed from the queue. The
compare, the merge of the next allocation into the row, and both header reads
take the newest queued row for the same RAM and set in place of the RAM data.
The bypass compare is made in c2 against the queue as it stands then, because
a compare in c1 cannot see the row of the line just ahead. Without the bypass
on the merge, two lines that arrive back to back in one empty set would leave
only the second line's tag in the row.

Each tag RAM is arbitrated on its own. A lookup read takes both RAMs. A full
queue drains ahead of a header read to its RAM, and otherwise a header read
goes ahead of a queue write. The packer and the decline merger share one
header lane. A header request is looked up in the entry locators one cycle
before it can be granted, and the requester holds it until it is accepted.
While one port's request waits for its grant, the other port's request is
looked up, so two waiting ports take turns and the lane can grant in every
cycle. When neither has a lookup pending, the merger goes next after a grant
to the packer that it waited through. The response follows two cycles after
acceptance.

Ingress takes no new line while the packer requests a header, or while a
header read has waited three cycles. Under sustained load the tracker is full,
lines wait longer for issue than the packer's list of recent addresses covers,
and nearly every issued line needs a header read. When entries free in bursts,
lines accepted back to back fill every tag RAM cycle with lookups and row
writes, and a header read held off for three to five cycles leaves its line
out of the next flit. The merger's requests do not hold ingress, because with
every line declined they are pending about half of the time, and ingress
would then refill the entries that the merger frees too slowly.
The write queue never stalls ingress. A lookup adds a row only in its compare
cycle, which reads no tag RAM, and a full queue writes a row in every cycle
without a lookup read, ahead of a header read to the same RAM, so a full
queue writes one row in the cycle in which the next row comes in.


Overflow table and free list
============================

The overflow table holds 96 slots in flops, each with a valid bit, a line
address and a youngest entry. The address compare starts in c1 and is
registered for c2, where a hit is qualified again with the slot's valid bit
and youngest entry as they stand in c2. Without this, a slot cleared by a
retirement in c1 would still match, and the new write would wait behind a
freed entry and never be sent. A header read of a line in a slot is
answered from the flops with the same two-cycle latency as a tag RAM read.

The free list is a bitmap of ``TRACKER_ENTRIES`` bits with a registered
find-first. An entry is taken in c1, and the next candidate is ready two
cycles later, in time for a line that arrives back to back. The registered
find-first is enough only because two lookups are at least two cycles apart.
``fab_req_ready`` is computed from the bitmap as it will stand at the end of
the cycle, after the take, so the last free entry is never given twice. A
retired entry is returned in the cycle in which ``ret_v`` reaches ingress,
together with the clearing of its way or slot.


Retirement forwarding
=====================

The scheduler reports each retirement to ingress with ``ret_v``, ``ret_entry``
and ``ret_last``. ``ret_last`` is 1 when the entry had no successor, counting
an allocation in the same cycle that names it as predecessor. A registered
one-hot copy of the entry, ``ret_onehot`` (``TRACKER_ENTRIES`` bits), comes in
the same cycle and is zero whenever ``ret_v`` is 0. Ingress reads the retiring
entry's locator and returns the entry to the free list with the one-hot, so
that no binary select fans out over the whole table, and keeps ``ret_entry``
for the 8-bit compares below. A retirement can
land while a lookup for the same line is in flight, and two windows are
forwarded to avoid a lost write.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Window
     - Condition
     - Action
   * - compare (c2)
     - the matched youngest entry equals ``ret_entry`` with ``ret_v`` and
       ``ret_last``
     - the new write takes over the way or slot as its youngest entry and is
       READY at once
   * - allocation register (c3)
     - ``alloc_pred`` equals ``ret_entry`` with ``alloc_pred_v``, ``ret_v``
       and ``ret_last``
     - ingress keeps the way or slot, and the scheduler makes the new entry
       READY

A retirement reported in c1 or earlier has cleared the valid flop before the
compare. The lookup then misses and allocates afresh.


Line buffer and fresh-line store
================================

The line buffer holds one 64-byte row for each entry in eight
``fakeram_256x64`` macros. RAMs 0 to 3 hold beat 0 and RAMs 4 to 7 beat 1, and
RAM i of a group holds bits 64i+63:64i of its beat. Ingress writes beat 0 in
c1 and beat 1 in c2, and its writes always win. For each group the packer's
read wins over the decline merger's, and read data is out two cycles after a
read is accepted.

A fresh line is sent from the packer's fresh-line store and needs no line RAM
read for its flit. The store has eight slots, each with an entry number, the
header fields, both beats and a state. A fresh arrival takes a free slot, or
else evicts the oldest resident line that has not been issued. An evicted line
is sent later from the line RAMs. A slot is locked from the issue of its line
until its last data beat is accepted by the adapter. The packer lowers
``pk_room`` so that at most seven slots are locked. A fresh arrival is not
stored in a cycle in which a fetch takes the last unlocked slot, and that line
is fetched when it issues. An issued line that is not resident is fetched into
a slot, with its header from the tag array and its data from the line RAMs.
This covers reissues, released successors and evicted lines. The packer sends
a missed issue straight to any fetch port that is free and has no older fetch
waiting, and chooses its slot in the next cycle. The three fetch ports (header
and the two data groups) each serve the oldest issued line that waits for
them, and a data port takes its next request in the cycle in which the last
one is accepted.

The packer also keeps the entry number and line address of the last 16 fresh
lines, written in turn from each first beat. A newer line with the same entry
number clears an older copy, so a match always names the current line. An
issued line that misses the store but is found here needs no header read, and
its address goes straight to its slot. Under sustained load the tracker is
full and about nine issues in ten miss the store, and the tag RAMs, which also
serve lookups, row writes and the write queue, cannot supply a header for
every one of them in time.

Eight slots hold the working set of full-rate traffic with room to spare.
Three slots are locked by the flit being sent and three by the lines issued
for the next flit. The line whose beats are arriving and the one before it,
which may not have issued yet, take the other two. Lines that wait for credit
to one target are evicted oldest first. They cannot then fill the store and
hold a line for a funded target outside the 7-cycle bound.

A flit starts when no flit is in progress and at least one issued line is
complete in the store. It takes all complete issued lines, up to three, oldest
issue first. Under sustained load three lines gather while a flit is sent, and
back-to-back flits carry three lines each. A slot is freed when its last data
beat is accepted.


Issue and credits
=================

Each target has a ready queue, a linked list through the entries' queue links
with a head register and a tail register. An entry joins its target's queue
when it becomes READY. The scheduler issues at most one line a cycle. The
candidates are the retry head register and the 16 queue heads, and a candidate
is eligible when all of these hold:

* the bridge has been started,
* the packer has room (``pk_room``),
* the target's count plus the credit return registered at the port this
  cycle is above zero,
* for a queue head, the head is not refilling.

The retry head wins when it is eligible, and otherwise a round-robin picks
among the eligible targets. The grant decrements the target's count in the
same cycle, and the next decision for that target sees the decremented count.
The loop holds no table read. After a head issues, its successor is read from
the queue-link table through one read port in the next cycle. A target
therefore issues from its queue at most once in two cycles. This is above the
rate of one line in 2.67 cycles that a single target needs at full load.

The count of target t is updated each cycle as count + returned - granted. A
result above ``CREDIT_LIMIT[t]`` is set to the limit and counts one credit
overflow. A credit returned at the pin is registered at the port and added in
the issue decision of the next cycle, and the issue register is loaded at the
end of the decision cycle. The interface document gives the cycles at the pins
in section Where requests meet. Credits return only through the credit field,
never with a response. Before START no return is taken, and START loads
each count from its limit.


Flit and receive formats
========================

A flit is eight beats. Beat 0 carries up to three 64-bit line headers, packed
from slot 0, and beats 1 to 6 carry the three lines, two beats each. Beat 7 is
sent as zeros. A line header holds a valid bit, the line address, the target,
the entry number, the class and a reissue bit. Bit 55 of each line header
(bits 55, 119 and 183 of beat 0) is the class, reserved for the final drop and
0 in the base revision.

A ``d2d_rx_data`` beat can carry one credit return (target, class, count of 1
to 31) and one response (entry, code). Bit 10 is the credit class. The base
revision ignores a return with bit 10 set. The ``fab_req_class`` pin carries
the class of a write on its first beat, and the base revision reads it and
treats all writes as base class. The field tables are given in the interface
document, sections Transmit channel and Receive channel.


Retry selection and sequence numbers
====================================

An accepted line gets a 12-bit sequence number that counts up modulo 4,096. A
retry response sets the entry's retry-pending bit. A pipelined scanner reads a
group of eight entries each cycle and keeps the oldest pending entry by the
signed 12-bit difference of sequence numbers. A retry that arrives during a
sweep is compared with the current best directly, which makes the result at
the end of a sweep the true oldest. A sweep takes 29 cycles at 192 entries,
five of them idle. The winner is offered to the retry head register one cycle
after the sweep ends and becomes READY, and its pending bit is cleared one
cycle after that. The idle cycles keep the next sweep from reading the
winner's pending bit before it is cleared.

The retry head stays in its register until it issues, unless it waits for
credit and a later sweep finds an older retried entry. The older entry then
takes the register, and the old head returns to the retried set. The sweep
length does not matter for latency, because reissues are off the latency path.

The same scanner keeps the oldest live sequence number, never newer than the
true one. Ingress holds ``fab_req_ready`` low while the next sequence number
is 2,048 or more ahead of it, modulo 4,096. Any two live entries are then less
than 2,048 apart, and the signed difference orders them correctly across a
wrap.


Decline merger
==============

A line becomes DECLINE on a decline code, or on a retry after its last allowed
send. The decline-pending bits feed a search that hands entries to the decline
merger through a candidate register. A hand-off therefore takes one more
cycle, and at most one entry is handed over every two cycles. The search
starts after the entry handed over last and wraps to the lowest entry, so a
declined line waits for at most one hand-off of every other entry, and for the
eight lines already in the merger and the hand-off registers. Its group flags
are registered, and they are exact in every cycle in which the candidate
register is empty. The merger keeps up to four entries in
order, reads each line's address through its header port and both beats from
the line RAMs, and writes the line on ``fab_wr`` in two beats. When the fabric
accepts the last beat, the merger reports the entry done and the scheduler
retires it. A later write to the same line is linked behind the declined entry
and becomes READY only at that retirement. The fabric therefore holds the
declined data before the later write leaves for the far die.

Each queue position has its own address register. Three pointers walk the
queue ahead of the output, one for the header read and one for each beat read,
and each step of a line starts as soon as its resource is free. A header request is raised as
soon as a line is queued, so header reads run up to four lines ahead of the
fabric and are not held back by the beat reads. The line at queue position p
keeps its beats in slot pair p[0], so the beat reads of a line wait only for
the line two places ahead to leave. A grant refused for a lookup in ingress,
or a beat read refused for a line RAM write or a packer read, delays that step
alone and not every line behind it.

Beat 0 of a line moves to the fabric write register only when beat 0, beat 1
and the address are all in the merger. Beat 1 counts as in from the cycle in
which its read data arrives, because it cannot move before the next cycle.
Beat 1 is therefore presented in the cycle after beat 0 is accepted (Shkhara-SFB
interface, Fabric write channel). The testbench fails any run in which it is
not, and prints the number of late lines as the figure ``wr_beat_gaps``.

With no refusal the merger writes a line every two cycles, which is the rate
of the fabric write channel, and three lines per flit need one line in 2.67
cycles. Traffic that the far die declines in full therefore runs at
three lines per flit. The decline_all run measures it with every credit limit
at 255, RETRY_LIMIT at 3, a far die that declines every line 100 cycles after
its header beat and returns the credit in the same beat, and a fabric that
offers a line in every cycle that ``fab_req_ready`` allows. START is written
at six moments from 0 to 24 cycles after QUIET_DONE, each after a core
reset, and the rate is taken over the flits that start 2,500 to 4,000 cycles
after START. It is 3.000 lines per flit at every moment, and the run fails
below 3.0. The run's first phase, in which one line in ten goes to one of
eight hot lines, gives 2.995.


Registers
=========

The register port is a four-phase request and acknowledge on ``reg_clk``, with
a word index of eight bits. The map is given in full in the interface
document, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Index
     - Contents
   * - 0x00 to 0x05
     - CONTROL (START, QUIET_DONE), QUIET_CYCLES, RETRY_LIMIT, STATUS, ID,
       PARAMS
   * - 0x10 to 0x1F
     - base-class credit limits, frozen after START until the next core reset
   * - 0x20 to 0x2F
     - base-class credit counts
   * - 0x30 to 0x4F
     - reserved for the final drop's critical-class limits and counts
   * - 0x50 to 0x5A
     - 32-bit event counters, cleared by any write


Resets
======

Each clock domain has an active-low reset pin, ``rst_n`` for the core and
``reg_rst_n`` for the register port. Each pin passes through a two-flop
synchronizer in its clock domain, and the logic behind it is reset
synchronously, because the kit's scan flops have no reset pin. ``reg_rst_n``
is also synchronized into ``clk`` for the core-side handshake flops. The
read-data register has no reset, because the front end can still take its
data after either reset has reached ``clk``. With ``test_mode`` at 1 the raw
pins drive the synchronized resets, so that scan controls them. Each pin must be held low
across at least three rising edges of its clock, at power-up too, because the
logic behind a two-flop synchronizer takes its reset on the third edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - A link restart. In reset ``fab_req_ready``, ``fab_wr_valid`` and
       ``d2d_tx_valid`` are low, ``d2d_rx`` beats are ignored, and the core
       side takes no register request. After release a quiet period of
       QUIET_CYCLES runs, in which ``d2d_rx`` is discarded and nothing is
       issued. ``fab_req`` is accepted from the second cycle after release,
       and accepted lines wait in the tracker until START. Core registers
       return to their reset values. An acknowledged register access completes
       with the data captured before the reset.
   * - ``reg_rst_n`` alone
     - The front end and the core-side handshake flops are reset and
       ``reg_ack`` is low. No request reaches the core. Core registers,
       counters and traffic are untouched.

A core reset alone drops all lines in flight, and the far die can still answer
the old entries. The quiet period discards those answers, and counts start at
their limits only at START. No new line can then be retired by an old answer,
and no count can pass the far die's buffers. A ``fab_req`` beat with ``last``
set where a first beat is expected is dropped, which removes the second half
of a line cut by the reset. The adapter and the fabric port must be reset with
``rst_n``, so that neither holds a partial flit or write.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns
     - everything but the register front end. 16 lanes at 16 GT/s fill the
       256-bit path at this rate.
   * - ``reg_clk``
     - 10 ns
     - register front end, asynchronous to ``clk``

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
     - Use
   * - func
     - both at speed
     - 0, 0
     - operation
   * - shift
     - both at 10 ns
     - 1, 1
     - scan load and unload

The register port crosses into ``clk`` by its four-phase handshake. Request
and acknowledge pass through two-flop synchronizers, and address, write data
and read data are held stable while they cross. These are the only paths
between the clocks.

Scan is full scan in eight chains, balanced to within one flop. The chains
are stitched once the clock tree is built, by clock leaf: the flops under one
leaf buffer follow each other in placement order, and the leaves are visited in
placement order, so that a hop's launch and capture flops mostly share a leaf
and hops stay short. Each scan input and output has a buffer at its pin, and
``scan_en`` gets a buffer tree to every scan flop and clock gate. A chain that passes from one clock
domain to the other has a lockup latch, and no chain ends on the first stage
of a synchronizer. A chain can invert its data, because the kit's scan flops
have an inverted output only. Register groups of 32 bits or more with one
enable are clock gated through ``sfb_clock_gate``, which synthesis maps to
``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``.


Floorplan
=========

Outline
-------

The outline is a rectangle 1.5 times wider than tall, with a 2.16 um ring
between core and die. Utilization here means standard-cell area over the
core area less the RAMs, where the standard cells are those of the routed
design: scan flops, the clock tree and every repair and hold buffer count,
and fill and tap cells do not. The base revision is held to 49% of that area,
within 2 points, so that about 8% more logic in the final drop lands near
53% in the same outline.

The first outline was derived from the synthesized area and was too small.
Scan flops, repair, the clock tree and hold buffers added 22% to the cell
area, and the routed design filled 61.4% of it (run record Sign-off run of the
frozen RTL after one routing round). The outline below is derived from that
run's routed cell area. With C the routed cell area and R the RAM area, the
core needs C / 0.49 + R. With the 2.16 um ring and the die 1.5 times wider
than tall, the die height is the smallest multiple of 2.16 um (eight rows)
whose core reaches that area. The outline and the pin order were declared
together, and the sign-off configuration holds the die to them.

That outline, 278.64 x 185.76 um, was derived from the first routed run's
20,339 um2. Once repair at global routing, hold repair and the scan enable
tree were in place, the eighth run's routed design had 21,082 um2 of cells,
51.4% of that core, over the 2-point band (run record Closure of the base
revision, eighth run). By the rule above that area needs a core of
51,754 um2 and a die 190.08 um tall, whose 54,196 um2 is over the
specification's 53,500 um2. The outline is therefore the largest die that
the limit allows on the rule's grid: 187.92 um tall (87 x 2.16 um) and
281.88 um wide, exactly 1.5 times the height. The pin order is unchanged; the
pins and RAMs move with the edges, since their scripts place them from the
core's edges.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - RAM area, 2 x 33.25 x 46.80 + 8 x 16.72 x 42.00
     - 8,730 um2
   * - Routed standard-cell area of the eighth run
     - 21,082 um2
   * - Core area needed at 49%
     - 51,754 um2
   * - Die width x height
     - 281.88 x 187.92 um (52,971 um2)
   * - Core width x height
     - 277.56 x 183.60 um (50,960 um2)
   * - Utilization, base revision
     - 49.9% for the eighth run's cell area; the routed figure is in the
       README's table of targets
   * - First outline of this rule (first routed run, 20,339 um2)
     - 278.64 x 185.76 um (51,760 um2)

Macros
------

The two tag RAMs stand at the west, one flush with the north core edge and one
with the south, set back about 20 um from the west edge with their pins facing
west. Ingress, the overflow table and the decline merger's output registers
fill the strip between them and the fabric pins. The line RAMs form two rows
of four east of the tag RAMs, RAMs 0 to 3 flush with the north edge and RAMs 4
to 7 with the south edge. They stand in facing pairs with a pin channel of
about 10 um, because a ``fakeram_256x64`` has all its pins on one edge. The
band between the rows runs the full width and carries the tracker table, which
is most of the standard-cell area, and both 256-bit streams. The issue logic,
the credit counters, the fresh-line store and the packer sit at the east end
next to the adapter pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports along the edge
     - Pins
   * - west
     - ``fab_req_*`` in the north half, ``fab_wr_*`` in the south half
     - 607
   * - east
     - ``d2d_tx_*`` in the north half, ``d2d_rx_*`` in the south half
     - 324
   * - south
     - ``reg_*`` in the west part, ``clk`` and ``rst_n`` in the middle,
       ``scan_en``, ``test_mode`` and the scan chains in the east part
     - 97

The pin order is written in the flow's pin order file and is frozen with the
outline.

Layers, grid and clock tree
---------------------------

Signals route on M2 to M7, with M1 used inside cells. The block's supply pins
are on M9. Static IR drop must stay within 3% (18.9 mV) on each rail at SS,
with 3 mW for each line RAM and 5 mW for each tag RAM, which are estimates
because the RAM models are abstract.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 22 22 40

   * - Layer
     - Width, pitch (um)
     - Region
     - Connects to
   * - M1, M2
     - 0.018 rails, 0.54
     - every row
     - M5 through a via stack at each strap of its net
   * - M5
     - 0.12, 10.8
     - logic
     - M2 rails and M6
   * - M5
     - 0.12, 5.4
     - each RAM and its 1.8 um halo
     - the RAM's M4 supply pins and M6
   * - M6
     - 0.288, 10.8
     - logic
     - M5 and M7
   * - M6
     - 0.288, 5.4
     - each RAM and its 1.8 um halo
     - M5 and M7
   * - M7
     - 0.544, 21.6
     - whole core
     - M6 and M8
   * - M8, M9
     - 1.6, 21.6
     - whole core, block pins on M9
     - each other

The strap pitch follows the current that each region draws. The RAMs draw 62
of the 95 mW on the workload, and the first routed run, with 5.4 um straps
everywhere, dropped 14.7 mV on VDD at line RAM 1 and no more than 5 mV in the
logic band between the RAM rows (sign-off IR check, run record Sign-off run of
the frozen RTL after one routing round). Every M5 strap puts a V2, V3 and V4
stack onto each M2 rail of its net, 64,725 stacks in all, and these stacks
block M3 and M4 exactly where the router's first round left most of its
violations. Over the logic the straps therefore stand at 10.8 um. There the
logic draws about 1.5 uA per um2, so a rail segment between two straps of its
net carries about 9 uA, which adds about 0.4 mV in the rail and the via stack,
and the M5 strap between two M6 straps adds about 0.9 mV. The logic's drop
then stays near 6.5 mV, a third of the budget. The logic pitch halves the
stacks per unit area (41,238 stacks in the larger core).

Over the RAMs both M5 and M6 stand at 5.4 um. A RAM draws 3 to 5 mW through
its M4 pins, and with M6 at 10.8 um that current ran along M5 for up to 5.4 um
to an M6 strap; with this grid the sixth routed run dropped 19.2 mV (3.04%)
at line RAM 6. M6 at 5.4 um over the RAMs cut the RAMs' drop by a third in a
grid trial on that run's database (run record Closure of the base revision,
Power grid trials). The RAM grid's halo is 1.8 um so that it ends between
rails: at 2.0 um it began 0.075 um beyond the rails along the tag RAMs, and
the grid generator dropped those rails' via stacks over the tag RAMs' width.

The clock tree is rooted at the ``clk`` pin and estimated on M5, with its
horizontal runs on M4 and M6. The ``reg_clk`` tree serves only the front end at
the south edge. Flops, clock gates and clock buffers are LVT. SLVT is used only
on failing paths, for at most 28% of the cells.

The RAM clock pins are taken off the tree before it is built and joined to a
nearby register leaf afterwards, because the tree builder would otherwise give
the RAMs a macro tree of their own, clocked well ahead of the registers. Of the
leaves near each RAM, the one chosen arrives closest to the registers that drive
the RAM's inputs, which keeps the RAMs' 50 ps input hold time within reach of a
few delay cells.

Clock tree targets
------------------

The targets below are held by the project's own clock check at SS and FF, one
corner a session. The registers on port paths are held by the sign-off clock
check to 30 ps of their mean arrival, because port budgets count from that mean
and every picosecond of offset comes out of a fabric or adapter budget.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Target
     - Derivation
   * - ``clk`` insertion delay at SS
     - at most 500 ps
     - The 5% derates act in opposite directions on the launch and capture
       branches, so a path loses about 10% of the insertion that the two
       branches do not share. Holding that loss to 5% of the period gives
       500 ps.
   * - ``clk`` skew over all registers and RAMs
     - at most 60 ps
     - Twice the 30 ps setup uncertainty. Skew beyond that turns into hold
       buffers on the scan hops, which make up a third of the paths.
   * - Port registers from their mean arrival
     - at most 30 ps
     - Port budgets are given from the mean arrival (sign-off clock check).


Sizes and margins
=================

Round-trip coverage
-------------------

At full rate one line leaves per 8/3 cycles, and each entry is held for the
round trip plus an allowance P. The round trip is counted from the header on
``d2d_tx_data`` to the response on ``d2d_rx_data``. P is 42 cycles and covers
the time from allocation in c1 to the header in c6, the wait for a flit, the
6 cycles from the response at the pin to ``ret_v``, and queueing. The round
trip covered is::

   coverage = TRACKER_ENTRIES x 8/3 - P

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``TRACKER_ENTRIES``
     - Round trip covered (cycles)
   * - 192
     - 470
   * - 256
     - 640

The workload run uses this round trip and sustains 3.0 lines per flit at 192
entries (commit 8d4e1e2). It holds 3.0 whenever START is written, from the
testbench's normal time to 400 ns later, and for workload seeds 1 to 8, which
gave between 2.966 and 2.992 before the packer kept recent addresses. With the
testbench's workload traffic, 3.0 was also sustained up to a round trip of 496
cycles, and 2.983 lines per flit was measured at 498, where only two funded
lines wait and the tracker's size sets the limit. A 640-cycle round trip needs
at least 256 entries with this allowance.

Sequence window
---------------

The retry scan orders entries by a signed 12-bit difference, which is correct
while the live entries span fewer than 2,048 sequence numbers. Ingress holds
at that span, which at three lines per flit is about 5,460 cycles, more than
eight round trips of 640 cycles. Only a line held for that long, such as one
whose target's credits are withheld, can cause the hold. Nine bits are not
enough, because a withheld line can be passed by more than 256 later lines.

Credit widths
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Quantity
     - Bits
     - Range
   * - credit limit and count, per target
     - 8
     - 0 to 255, limit reset to 16
   * - credit return per ``d2d_rx`` beat
     - 5
     - 1 to 31, 0 returns none
   * - count + returned - granted, before the clamp
     - 9
     - 0 to 286

Line RAM accesses
-----------------

Each line RAM does one access a cycle. At three lines per flit each group
takes three writes per eight cycles. Fresh lines are read from the store, so
the group's other five cycles serve reissues, released successors, evicted
lines and decline reads. When the far die declines all lines, a group does
three writes and three decline reads per eight cycles. That leaves room for
three lines per flit (Shkhara-SFB design review, finding 4), and the decline
merger keeps that rate (section Decline merger).

Cycle budgets
-------------

The figures below are estimates at SS made before synthesis, and they rest on
the RAMs' abstract timing models. The trial placement's slow-corner timing
replaces them. A cycle holds about 20 to 25 levels of simple cells at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Estimate (ps)
     - Budget (ps)
   * - tag read, four-way and bypass compare (c2)
     - 640
     - 970, the 1,000 ps period less 30 ps setup uncertainty
   * - credit loop, select and decrement (c4)
     - 610 to 690
     - 970

The final drop adds a second pool and the one-in-four rule to the credit loop,
which is why the loop is kept inside ``sfb_scheduler`` with no port on it.


Throughput limit for hot lines
==============================

Writes to one line are sent one at a time, each after the previous one has
retired. One line therefore takes at most one write per T cycles, where T is
the round trip plus P. Later writes to that line wait in the tracker. Because
ingress is in order, when a fraction f of the accepted lines goes to one line
faster than that, its waiting writes fill the tracker, and the whole bridge is
held near the hot line's rate::

   lines per flit = 8 / (f x T), approximately

With one line in 100 going to a hot line and a 640-cycle round trip (T = 682),
the bridge carries about 1.2 lines per flit. This follows from the ordering
rule and is not a fault.

The hotline run sends one write in eight to one line with a 120-cycle round
trip and measures 1.043 lines per flit (commit 5bbc7ab), above the 0.4 that the
formula gives. The formula describes the state in which waiting writes have
filled the tracker, and the run does not check that its measured window
reaches it. The run read 1.214 before the packer kept recent addresses, which
lets more hot writes stay live and leaves fewer entries to other lines, and
1.115 before the testbench held the register-port reset for three edges,
which moves every later event.


Final revision
==============

The final revision adds a latency-critical stash class. A critical line has
its own credit pool and ready queue for each target, and it issues ahead of
the base class, except that the base class keeps one issue in four for each
target. The revision is built from the frozen base sources with an RTL and
testbench patch, in the base outline and with the base pins. It adds about 8%
more logic. Measured as in section Outline, the base's 49% grown by 8% is
52.9%, so the floorplan check holds the final revision's routed design to 53%
within 2 points. The ID register
names the revision (interface document, section Registers).

Every rule of the sections above holds in the final revision unless this
section changes it, and the sections above describe the base revision as it
is built. The final revision changes only the class of a write, the credit
pools, the ready queues, the issue selection and the registers. Ingress, the
tag array, the overflow table, the free list, retirement forwarding, the line
buffer, the fresh-line store, flit assembly, the decline merger, the sequence
window, the quiet period, START, the clocks, scan and the floorplan do not
look at the class and work as in the base revision. For example, the store
evicts the oldest resident line that has not issued whatever its class, and a
flit takes complete issued lines oldest issue first.

Class of a write
----------------

The class is sampled from ``fab_req_class`` on the first accepted beat of a
line, together with its address and target. A 0 marks a base write and a 1 a
latency-critical write, and the value on the second beat is not read. The
entry's class field holds the class until the entry retires, and every send of
the line carries it, whether it is a first send, a release behind an older
write, a fetch after eviction or a reissue. A declined critical line is
written to the fabric like a base line, because ``fab_wr`` has no class.

.. list-table:: Class fields
   :header-rows: 1
   :widths: 30 30 40

   * - Field
     - Base revision
     - Final revision
   * - ``fab_req_class``
     - read and ignored
     - class of the line, sampled on the first beat
   * - line header bit 55 (beat 0 bits 55, 119 and 183)
     - 0
     - class of the line in that header slot, 1 for critical
   * - ``d2d_rx_data`` bit 10, credit class
     - a return with the bit at 1 is ignored
     - 0 returns to the base pool, 1 to the critical pool
   * - ``d2d_rx_data`` bits 26:16, response
     - entry and code
     - unchanged. The response carries no class, and it applies to the entry
       whatever its class.

Credit pools
------------

Each target t has a base pool and a critical pool. The base pool is the base
revision's count, with limit CREDIT_LIMIT[t] and count CREDIT_COUNT[t]. The
critical pool has limit CRITICAL_LIMIT[t] and count CRITICAL_COUNT[t], with
the reset values and the freeze at START given in the interface document,
section Registers. Each pool follows the base revision's credit rules on its
own. Both counts reset to 0 and are loaded from their limits by START, and
returns before START are discarded. A return with bit 10 at 0 is added to the base pool of
its target and one with bit 10 at 1 to the critical pool, each as count +
returned - granted and set to its own limit when the result is above it.
CREDIT_OVERFLOWS counts one for each clamped return of either pool. A send of
a line takes one credit from the pool of its class and never from the other
pool. Sends of class k to target t since START, less returns of class k to t,
never exceed the limit of that pool.

A return counts for its own pool with the base revision's timing, and each
issue decision sees the counts left by the one before, in both pools. The
outcomes at the pins are given in the interface document, section Where
requests meet.

Ready queues
------------

Each target has two ready queues, one for each class, built like the base
revision's queue with a head register and a tail register. A line joins the
queue of its own class and target when it becomes READY, at allocation or
when the older write that it waits behind retires. A released line joins the
queue of its own class, not that of the line it waited behind. Lines in one
queue issue in the order in which they became READY.

Issue selection
---------------

The scheduler still issues at most one line a cycle, gated by START and
``pk_room``. First sends and reissues both count as issues in this section.
In each cycle, class k can issue on target t when the class-k pool of t has a
credit and a class-k line to t is in one of these places:

* the retry head register,
* the class-k queue of t.

The pool has a credit when its count plus the class-k return registered at
the port in that cycle is above zero. A queue holds a line when its head
register is valid. In the cycle after an issue from the queue, while its head
is refilled from the queue-link table, the queue holds a line only if head and
tail differed at that issue, because the queue link has no valid bit. These
terms are all registers, so the single-cycle loop contains no table read.

Each target picks one class in each cycle:

#. the base class, when it can issue and either the critical class cannot or
   the target's share count is 3,
#. otherwise the critical class, when it can issue,
#. otherwise none.

The head of the picked class's queue is the target's candidate, unless that
queue is empty or its head is being refilled in this cycle. The other class
does not take its place. The line that issues is then chosen as follows:

#. When the retry head holds a critical line to target t and is eligible, the
   share count of t is 3 and the base class can issue on t, the base candidate
   of t issues.
#. Otherwise the retry head issues when it is eligible, that is when the pool
   of its class on its target has a credit.
#. Otherwise a round-robin over targets picks among the candidates.

In the first case the base candidate is always present. Its queue cannot be
refilling, because the base issue that starts a refill also clears the share
count, and the count needs three more issues to reach 3.

Each target has a 2-bit share count, which the core reset sets to 0. It
changes only when a line to its target issues:

.. list-table:: Share count
   :header-rows: 1
   :widths: 60 40

   * - Issue to target t in the cycle
     - Share count of t
   * - a critical line, first send or reissue, in a cycle in which the base
       class can issue on t
     - count + 1
   * - a critical line, first send or reissue, in a cycle in which the base
       class cannot issue on t
     - unchanged
   * - a base line, first send or reissue
     - 0
   * - no issue to t
     - unchanged

While both classes can issue on a target at each of its issues, the issues to
it run critical, critical, critical, base, and the first base issue comes
after 3 - count critical issues. A critical reissue takes a critical turn, so
retries of critical lines do not reduce the base share. A cycle in which no
base line can issue does not use up the base turn. With no base line ready or
no base credit, critical lines issue at the rate of their own credits and the
count stays where it is. With no critical line that can issue, base lines
issue as in the base revision.

A base reissue is the one exception to critical priority. The retry head keeps
the base revision's oldest-first order across both classes, so an eligible
base retry head issues ahead of critical lines whatever the count, and then
clears it. Each base line is reissued at most RETRY_LIMIT times, so this bounds
the base class's extra issues at a target by RETRY_LIMIT for each retried
base line to it.

Reissues
--------

Retried lines of both classes form one retried set with one retry head, and
they are reissued oldest first by acceptance sequence, whatever their class.
A reissued line keeps its class. Its header has bit 55 set to its class and
the reissue bit at 1, and it takes a credit from the pool of its class. A
retry head that waits for a credit of its class does not hold queue issues,
and an older retried line that a later sweep finds displaces it, as in the
base revision.

RETRY_LIMIT applies to both classes. A critical line that is answered with
decline, or with retry after its last allowed send, is declined and written
to the fabric, and it retires when the fabric accepts its last beat.

Writes to one line
------------------

The ordering check does not look at the class. A write to a line with a live
older write of either class is linked behind the youngest of them and waits
until that write retires, by its acknowledge or by the last ``fab_wr`` beat of
its decline. A critical write behind an older base write to its line is
therefore not sent until the base write has retired, after all its reissues
or its fabric write, and a base write behind a critical write waits in the
same way. Writes to one line are delivered in acceptance order whatever their
classes. A critical write that waits behind an older write is outside the
conditions of the latency bound.

Resets
------

A core reset alone drops the lines of both classes and sets every share count
to 0. The critical pool's count and limit reset with the other core registers.
A register-port reset alone leaves the share counts untouched, like the rest
of the core. The outcomes at the pins are in the interface document, section
Resets.

Latency
-------

A line of either class meets the 7-cycle bound, and the design gives 6, by the
pipeline of a fresh line with no added stage. The issue decision with both
pools, the class pick and the share count stays in c4. The conditions under
which the bound applies are given in the interface document, section Latency
and throughput. They keep every other line from issuing in c4, so a base line
whose turn is due cannot take c4 from a critical line. The single-cycle
credit loop is wider than in the base revision and is kept inside
``sfb_scheduler`` with no port on it. Its slack is not known until the final
revision is synthesized, and the estimate of 610 to 690 ps in section Sizes
and margins is for the base revision only.

Registers
---------

The final revision uses the indices that the base revision reserves for the
critical pool's limits and counts, and two indices past the base counters for
the critical counters. The map is given in the interface document, section
Registers. The base counters count lines and events of both classes.

Verification of the final revision
----------------------------------

The reference model of the final revision, ``sfb_ref_final``, extends the base
model with the class of each line, the header class bit, both credit pools and
the share count. The runs that the final revision needs are listed in the
document Shkhara-SFB testbench, section Runs of the final revision. The
protocol model ``sfb_classes`` checks the rules of this section (section
Protocol model checking).


Protocol model checking
=======================

The ordering and replay rules were checked in two Murphi models before the RTL
was written, and the stash classes of the final revision in a third before its
RTL. ``make model`` compiles them with Rumur and runs them outside CI. It
fails on any error and on a model that runs past five minutes. No model gives
a counterexample for the design as modelled.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Model
     - Size
     - States
     - Run time
   * - ``sfb_link``
     - 3 entries, 2 lines, 1 target with 2 credits, retry limit 1, sequence
       numbers modulo 8 with a window of 4, decline queue of 4
     - 2,546,104
     - about 60 s
   * - ``sfb_ingress``
     - 3 entries, 3 lines, 1 set of 2 ways, 1 overflow slot, 2-deep write
       queue, 1 header read port
     - 1,169,658
     - about 72 s
   * - ``sfb_classes``
     - 3 entries, 3 lines, 2 targets with 1 credit in each pool, one base
       issue in four, retry limit 1, 1 receive beat in flight, decline queue
       of 1
     - 3,281,756
     - 204 s on two threads

``sfb_link`` is the message model. It holds the tracker, the ready queue, the
retry selection, the credit count, the decline merger and a far die that may
answer in any order. A message that a state does not expect is an error, such
as a response for an entry that is not awaiting one, or a count past its
limit. It checks that each line is delivered once with its own data, that
writes to one line are delivered in acceptance order, that each line has one
owner, that credits match the far die's buffers, and that the tracker always
drains. It leaves out the core and register resets, the quiet period and
START, the final drop's class, flit packing, the fresh-line store and all
timing.

``sfb_ingress`` models the lookup pipeline cycle by cycle, with the tag rows,
way valid flops, overflow slot, write queue, free list, locators and the
retirement path. The packer and decline header ports are merged into one. It
checks that each entry is in exactly one place, that each live line is held
by its youngest entry and its locator points at it, that a waiting entry has a
live predecessor, that writes to one line leave in acceptance order, and that
the tracker drains. The scheduler is abstract, and any live entry may retire
in any cycle except one with a header read of that entry in flight. It leaves
out more than one set and the set fold, the sequence window, line RAM data,
the stall with no free way or slot, power-up tag contents, more than one
retirement a cycle, and ``cfg_run``.

The models needed the following rules, and each is a rule of this
specification:

* An overflow hit is qualified again in c2 with the slot's current valid bit
  and youngest entry (section Overflow table and free list).
* The write-queue bypass is compared in c2, and every compare, merge and header
  read takes the newest queued row of its set. The queue never holds more than
  two rows (section Tag array).
* Every allocation writes its tag row, a hit and a takeover included (section
  Tag array).
* A retirement seen in c1 or earlier clears the way before the compare, one in
  c2 is a takeover, and one in c3 leaves the way to the new entry. A
  retirement decided in the cycle in which the scheduler receives the
  allocation counts the new link, so ``ret_last`` is 0 and the new entry is
  READY (section Retirement forwarding).
* ``fab_req_ready`` is computed from the free bitmap after the cycle's take,
  and lookups are at least two cycles apart (section Overflow table and free
  list).
* The stall with no free way or slot is predicted in the read cycle (section
  Tag array).
* A declined entry retires only when the fabric accepts its last beat, ingress
  holds at the sequence window, and every send, a reissue included, takes a
  credit.

``sfb_classes`` is the message model of the final revision. It holds the
tracker with the class of each entry, the ready lines of each class and
target, the share counts, the retry head with oldest-first selection and
displacement, both credit pools of each target, the decline merger, and a far
die with a buffer for each pool that may answer in any order and return a
credit with its response or later. A message that a state does not expect is
an error, such as a response for an entry that is not awaiting one, a return
past a pool's limit, or a send to a pool with no buffer free. It checks that
each line is delivered once with its own data and class, that writes to one
line are delivered in acceptance order whatever their classes, that each line
has one owner, that each pool's credits match the far die's buffers of that
pool, and that the tracker always drains. An observer follows the share
count of each target from the rule as stated in section Issue selection,
independently of the scheduler's own count. It counts the critical first
sends and reissues to the target made while a base line to it can issue, and
it restarts at 0 on each base first send or reissue. A critical issue while
a base line can issue and the count stands at 3, or a base first send while a
critical line can issue and the count is below 3, is an error. A base reissue
is not judged, because the retry head keeps its oldest-first order. A target
with a line that can issue in either class must have a candidate. The
model leaves out the core and register resets, the quiet period and START,
sequence numbers and the sequence window (age is an exact order, and
``sfb_link`` checks the window), the round-robin between targets and
``pk_room`` (any target with a candidate may issue), the order inside a queue
(a queue is a set, because the order of different lines is free), the cycle
in which a head is refilled, pools of more than one credit, clamping (the far
die returns only what it owes, so a return past the limit is an error),
register writes, flit packing, the fresh-line store and all timing.

Writing ``sfb_classes`` needed the following decisions, and each is a rule of
section Final revision:

* A class can issue on a target when a line of that class to the target is
  ready and the pool of that class on the target has a credit. A ready line
  without credit does not take the base turn (Shkhara-SFB design review,
  finding 6).
* A base issue clears the share count, also when no critical line could
  issue. A reissue counts as an issue of its class.
* One retried set serves both classes, oldest first, and an eligible retry
  head goes ahead of both classes' queues, except a critical retry head on the
  base turn of its target while a base line to it can issue. A reissue takes
  a credit from the pool of its own class.
* Whether a class can issue includes the retry head, so a base retry head
  with a base credit makes the base class able to issue.
* A released successor joins the queue of its own class.
* The ordering check links a write behind a live write of either class.
* A return is decoded by its class bit into one pool.
* The model has three lines. With two, three live writes always share a
  line and one of them waits. A model of two lines has not been run against
  the present faults.
* Only a base issue takes a base credit, and every base issue clears the
  share count, so a target whose count is 3 always has a base credit. A fault
  that only lets a ready base line without credit take the base turn then
  changes no behaviour, and the checker did not report it (3,281,756 states,
  no error). Fault 1 below therefore also counts such a line toward the base
  turn.
* Entries, lines and targets are symmetric, and a write takes any free entry,
  so that the checker can reduce the states by symmetry.

``make model-faults`` builds a copy of each model with one planted fault and
requires the checker to report it. All 22 faults are found.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Model
     - Fault
     - Change
   * - ``sfb_link``
     - 1
     - a decline retires when it is handed to the merger
   * - ``sfb_link``
     - 2
     - no hold at the sequence window
   * - ``sfb_link``
     - 3
     - a reissue takes no credit
   * - ``sfb_ingress``
     - 1
     - the merge takes the RAM data, not the queued row
   * - ``sfb_ingress``
     - 2
     - the compare has no write-queue bypass
   * - ``sfb_ingress``
     - 3
     - no retirement forwarding at the compare
   * - ``sfb_ingress``
     - 4
     - no retirement forwarding at the allocation register
   * - ``sfb_ingress``
     - 5
     - a retirement ignores a link made in the same cycle
   * - ``sfb_ingress``
     - 6
     - the overflow slot is sampled in c1
   * - ``sfb_ingress``
     - 7
     - ``fab_req_ready`` is taken from the free bitmap before the cycle's take
   * - ``sfb_ingress``
     - 8
     - a header read has no write-queue bypass
   * - ``sfb_classes``
     - 1
     - a ready base line that has no credit counts toward the base turn and
       takes it
   * - ``sfb_classes``
     - 2
     - the share count advances on a critical issue when no base line can
       issue
   * - ``sfb_classes``
     - 3
     - a base issue clears the share count only when a critical line could
       have issued
   * - ``sfb_classes``
     - 4
     - a reissue takes a base credit whatever its class
   * - ``sfb_classes``
     - 5
     - a released successor joins the queue of its predecessor's class
   * - ``sfb_classes``
     - 6
     - a write does not link behind a live write of the other class
   * - ``sfb_classes``
     - 7
     - the retry selection takes critical lines ahead of older base lines
   * - ``sfb_classes``
     - 8
     - a critical return is added to the base pool
   * - ``sfb_classes``
     - 9
     - a reissue leaves the share count unchanged
   * - ``sfb_classes``
     - 10
     - a critical retry head does not give way on the base turn
   * - ``sfb_classes``
     - 11
     - a base reissue does not clear the share count

The counterexamples that the planted faults of ``sfb_link`` and
``sfb_ingress`` produce are the directed cases of the protocol run of the
testbench. Those of ``sfb_classes`` are cases of the final revision's runs,
listed in the document Shkhara-SFB testbench, section Runs of the final
revision.
