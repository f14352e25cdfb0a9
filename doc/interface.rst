=====================
Shkhara-SFB interface
=====================

The bridge takes stash writes from the I/O fabric on the west edge and sends
them to the die-to-die adapter on the east edge. Declined lines go back to the
fabric on a write channel, also on the west edge. The register port, the
clocks, the resets and scan are on the south edge. Every channel except the
register port runs on ``clk``. On a valid/ready channel a beat is transferred
at a rising edge of ``clk`` at which valid and ready are both 1.


Ports
=====

Fabric request, west edge
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fab_req_valid``
     - in
     - 1
     - beat valid
   * - ``fab_req_ready``
     - out
     - 1
     - beat accepted, from a register
   * - ``fab_req_addr``
     - in
     - 42
     - line address (byte address bits 47:6), sampled on the first beat
   * - ``fab_req_target``
     - in
     - 4
     - target cluster, sampled on the first beat
   * - ``fab_req_class``
     - in
     - 1
     - stash class, sampled on the first beat (0 base, 1 latency-critical).
       The base revision treats all writes as base class. The final revision
       gives the line this class for all its sends.
   * - ``fab_req_last``
     - in
     - 1
     - 0 on the first beat, 1 on the second
   * - ``fab_req_data``
     - in
     - 256
     - bytes 0 to 31 on the first beat, 32 to 63 on the second, byte 0 in bits
       7:0

Fabric write, west edge
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fab_wr_valid``
     - out
     - 1
     - beat valid
   * - ``fab_wr_ready``
     - in
     - 1
     - fabric accepts the beat
   * - ``fab_wr_addr``
     - out
     - 42
     - line address, the same on both beats
   * - ``fab_wr_last``
     - out
     - 1
     - 0 on beat 0, 1 on beat 1
   * - ``fab_wr_data``
     - out
     - 256
     - as ``fab_req_data``

Transmit, east edge
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``d2d_tx_valid``
     - out
     - 1
     - beat valid
   * - ``d2d_tx_ready``
     - in
     - 1
     - adapter accepts the beat
   * - ``d2d_tx_start``
     - out
     - 1
     - 1 on beat 0 of a flit
   * - ``d2d_tx_data``
     - out
     - 256
     - flit beat

Receive, east edge
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``d2d_rx_valid``
     - in
     - 1
     - beat valid. There is no ready, and the bridge takes each beat.
   * - ``d2d_rx_data``
     - in
     - 64
     - credit return and response

Register port, south edge
-------------------------

These ports are on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - register index (a word index, not a byte address)
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is 1

Clock, reset and scan, south edge
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - 1 in scan modes. The reset pins then drive the logic directly.
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 in RTL and driven by the chains after stitching

In functional use ``scan_en`` and ``test_mode`` must be held at 0.


Fabric request channel
======================

A line is two beats. The first accepted beat, with ``fab_req_last`` at 0,
carries the address, target, class and bytes 0 to 31. The next accepted beat
carries bytes 32 to 63 and completes the line whatever its ``fab_req_last``.
The source should set ``fab_req_last`` to 1 on it. A beat with
``fab_req_last`` at 1 where a first beat is expected is accepted and dropped,
and counted in DROPPED_BEATS. While a second beat is expected,
``fab_req_ready`` is 1 unless the core is in reset. A beat that has not been
accepted may be changed or withdrawn.

``fab_req_ready`` comes from a register and does not depend on
``fab_req_valid``. The second beat of a line is accepted in every cycle in
which the core is running. Where a first beat is expected, ``fab_req_ready``
is low:

* while the core is in reset, and in the release cycle and the next cycle
  (it can rise in the cycle after that),
* while no tracker entry is free,
* while the next sequence number is 2,048 or more ahead of the oldest live
  line's,
* while a line in its lookup has found its tag set and the overflow table
  both full (that line has been accepted and waits for a way or slot),
* while the packer waits for a header read of a line that it has issued,
* while a tag header read has waited three cycles.

Because it is computed a cycle ahead, it can stay low for one cycle after such
a condition has cleared. Lines accepted before START wait in the tracker.


Fabric write channel
====================

A declined line is written in two beats with the same address, beat 0 with
bytes 0 to 31 and ``fab_wr_last`` at 0, then beat 1 with bytes 32 to 63 and
``fab_wr_last`` at 1. Once ``fab_wr_valid`` is 1, it stays 1 with address,
data and ``fab_wr_last`` stable until the beat is accepted. The bridge
presents beat 0 only once it holds the whole line, so beat 1 is presented in
the cycle after beat 0 is accepted, whatever the traffic on the line RAMs. The
two beats of a line are never separated by a beat of another line. With
``fab_wr_ready`` at 1, a line can follow the previous one with no idle cycle.
The order of different declined lines is free, but a declined line is written
after at most ``TRACKER_ENTRIES`` + 7 fabric writes of other lines: one for each
other tracker entry, and the lines already on their way to the port.


Transmit channel
================

A flit is eight beats sent in order, with ``d2d_tx_start`` at 1 on beat 0
only. Once ``d2d_tx_valid`` is 1, it stays 1 with the data stable until the
beat is accepted. Within a flit each beat is valid in the cycle after the
previous beat is accepted. Between flits ``d2d_tx_valid`` can be low for any number
of cycles.

Beat 0 holds three 64-bit line headers. Line slot k (0, 1 or 2) is bits
64k+63:64k, and bits 255:192 are zero. Valid slots are packed from slot 0,
oldest issue first.

.. list-table:: Line header, bits within the 64-bit field
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - 0
     - valid
     - 1 for a line in this slot
   * - 42:1
     - line address
     - as ``fab_req_addr``
   * - 46:43
     - target
     - as ``fab_req_target``
   * - 54:47
     - entry
     - tracker entry, returned in the response
   * - 55
     - class
     - 0 in the base revision. Final revision only: the line's class, 1 for
       latency-critical, on every send of the line including reissues.
   * - 56
     - reissue
     - 1 when the line has been sent before
   * - 63:57
     - zero
     -

Beats 1 to 6 carry the lines. Slot k takes beat 1+2k (bytes 0 to 31) and beat
2+2k (bytes 32 to 63), with byte 0 in bits 7:0. An empty slot's 64-bit header
field and its beats are zero, and beat 7 is zero. The reissue bit is 0 on the first send of a line,
including a line released behind an older write and a line sent from the line
RAMs after eviction from the fresh-line store.


Receive channel
===============

Each cycle with ``d2d_rx_valid`` at 1 carries one beat, which can hold one
credit return and one response. The two are independent.

.. list-table:: ``d2d_rx_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - 0
     - credit valid
     -
   * - 4:1
     - credit target
     -
   * - 9:5
     - credit count
     - credits returned, 1 to 31 (0 returns none)
   * - 10
     - credit class
     - The base revision ignores a return with this bit at 1. Final revision
       only: 0 returns the credits to the base pool of the credit target, 1 to
       its critical pool.
   * - 15:11
     - zero
     -
   * - 16
     - response valid
     -
   * - 24:17
     - entry
     - the entry of the line being answered
   * - 26:25
     - code
     - 1 acknowledge, 2 retry, 3 decline. 0 is reserved, and a response with
       code 0 is ignored and counted in UNEXPECTED_RESPONSES.
   * - 63:27
     - zero
     -

The fields marked zero must be sent as zero, and the bridge does not check
them. The far die must answer each send of a line with one response, and it
returns credits only in the credit field.


Register port
=============

An access is a four-phase handshake on ``reg_clk``:

#. You set ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise
   ``reg_req``. They must stay stable while ``reg_req`` is 1.
#. The bridge performs the access in the core and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid while ``reg_ack`` is 1. For a write it shows
   the data of the last read, which neither reset clears. Until the first
   read after power-up it is undefined.
#. You lower ``reg_req``.
#. The bridge lowers ``reg_ack``, and you can start the next access.

Request and acknowledge each cross two-flop synchronizers. An access therefore
takes several ``reg_clk`` cycles, and you must not rely on a fixed count. A
read takes its value in one ``clk`` cycle during the access.


Registers
=========

``reg_addr`` is a word index. An index not listed reads 0 and ignores writes,
and bits not listed read 0. Core registers are reset by the core reset. Access
C means that a write of any value clears the register.

.. list-table::
   :header-rows: 1
   :widths: 10 22 7 12 49

   * - Index
     - Name
     - Access
     - Reset
     - Bits and meaning
   * - 0x00
     - CONTROL
     - RW
     - 0
     - Bit 0 START. A write of 1 loads each credit count from its limit and
       lets issue begin, when QUIET_DONE is 1 and the bridge has not started.
       Otherwise the write is ignored and not held. Reads 1 once started. Bit
       1 QUIET_DONE, read-only, 1 once the quiet period has ended, until the
       next core reset.
   * - 0x01
     - QUIET_CYCLES
     - RW
     - 1024
     - Bits 15:0, length of the quiet period after a core reset in ``clk``
       cycles. A write takes effect at once. The period ends when the cycles
       since release reach the value.
   * - 0x02
     - RETRY_LIMIT
     - RW
     - 3
     - Bits 2:0, reissues allowed before a line is declined. A line is sent at
       most RETRY_LIMIT + 1 times.
   * - 0x03
     - STATUS
     - RO
     -
     - Bit 0 started, bit 1 quiet done, bit 2 tracker empty, bits 15:8 live
       entry count (0 to ``TRACKER_ENTRIES``). A count above 255, which only
       a tracker of 256 entries can reach, reads 255.
   * - 0x04
     - ID
     - RO
     - 0x5FB00100
     - Bits 31:16 block, 0x5FB0. Bits 15:8 revision, 1 in the base revision
       and 2 in the final revision, so the final revision reads 0x5FB00200.
       Bits 7:0 read 0.
   * - 0x05
     - PARAMS
     - RO
     -
     - Bits 8:0 ``TRACKER_ENTRIES``, bits 23:16 overflow slots (96)
   * - 0x10 + t
     - CREDIT_LIMIT[t]
     - RW
     - 16
     - Bits 7:0, base-class credit limit of target t. Writes are ignored after
       START until the next core reset. The limit must not exceed the far
       die's buffers of this pool for target t, because the bridge sends up to
       the limit without a return.
   * - 0x20 + t
     - CREDIT_COUNT[t]
     - RO
     - 0
     - Bits 7:0, base-class credit count of target t
   * - 0x30 + t
     - CRITICAL_LIMIT[t]
     - RW
     - 8
     - Final revision only, reads 0 in the base revision. Bits 7:0,
       critical-class credit limit of target t. Writes are ignored after
       START until the next core reset. The limit must not exceed the far
       die's critical buffers for target t, so you must program it before
       START whenever the far die has fewer than 8.
   * - 0x40 + t
     - CRITICAL_COUNT[t]
     - RO
     - 0
     - Final revision only, reads 0 in the base revision. Bits 7:0,
       critical-class credit count of target t
   * - 0x50
     - LINES_ACCEPTED
     - C
     - 0
     - lines accepted at ``fab_req``, without dropped beats
   * - 0x51
     - LINES_ISSUED
     - C
     - 0
     - issues, first sends and reissues
   * - 0x52
     - LINES_REISSUED
     - C
     - 0
     - reissues
   * - 0x53
     - FLITS_SENT
     - C
     - 0
     - flits started. The count can run ahead of beat 0 on the pins by a few
       cycles.
   * - 0x54
     - ACKS
     - C
     - 0
     - acknowledges taken
   * - 0x55
     - RETRIES
     - C
     - 0
     - retries taken, including one that declines a line at the limit
   * - 0x56
     - DECLINES
     - C
     - 0
     - lines declined, by the decline code or at the retry limit
   * - 0x57
     - FABRIC_WRITES
     - C
     - 0
     - declined lines whose last ``fab_wr`` beat was accepted
   * - 0x58
     - UNEXPECTED_RESPONSES
     - C
     - 0
     - responses ignored, for an entry not awaiting one or with code 0
   * - 0x59
     - CREDIT_OVERFLOWS
     - C
     - 0
     - credit returns clamped at the limit, one for each clamped return
   * - 0x5A
     - DROPPED_BEATS
     - C
     - 0
     - ``fab_req`` beats dropped
   * - 0x5B
     - CRITICAL_ACCEPTED
     - C
     - 0
     - Final revision only, reads 0 in the base revision. Lines accepted with
       ``fab_req_class`` at 1.
   * - 0x5C
     - CRITICAL_ISSUED
     - C
     - 0
     - Final revision only, reads 0 in the base revision. Issues of critical
       lines, first sends and reissues.

Counters are 32 bits and wrap. In the final revision, CREDIT_LIMIT and
CREDIT_COUNT are the base pool, and the counters at 0x50 to 0x5A count lines
and events of both classes. CREDIT_OVERFLOWS counts clamped returns of either
pool.


Latency and throughput
======================

A line's latency is counted from the cycle in which its first beat is accepted
at ``fab_req`` (c0) to the cycle in which the flit beat carrying its header is
on ``d2d_tx_data`` with ``d2d_tx_valid``. It must be at most 7 cycles, and the
design gives 6, for a line of either class when all of these hold:

#. The bridge has been started, ``d2d_tx_ready`` is 1 from c0 until the
   line's header has been sent, and the line's second beat is accepted in c1.
#. In c0 the pool of the line's class on its target has at least one credit.
   In the base revision every line uses the base pool.
#. Every other line in the bridge waits for a credit. Such a line is ready or
   retried, the pool of its own class on its own target has a count of 0 in
   c0, and no return to that pool reaches ``d2d_rx`` from c0 to c3. A line
   that waits behind an older write to its address counts as waiting too. A
   line counts as in the bridge until 7 cycles after its acknowledge reaches
   ``d2d_rx`` or the last ``fab_wr`` beat of its decline is accepted.

A return that reaches the pin in c4 or later is too late to affect the line,
so a testbench can release held returns once c3 has passed. Lines waiting for
credit may be of either class and on any target, the line's own target
included. Under these conditions they cannot issue in c4, so no base line of
the target can take the issue on its turn, whatever the share count.

With no retries, the bridge sustains three lines per flit (three lines in
eight ``clk`` cycles) while the round trip stays within the tracker's
coverage, as the specification derives in section Sizes and margins.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Writes to the same line
     - Acceptance order is the order of the lines' first accepted beats. A
       write is not sent until all older writes to the line have retired, by
       an acknowledge or by the last beat of its fabric write. Writes to a
       line are delivered in acceptance order, and any number can wait.
   * - A declined line and a later write to it
     - The last ``fab_wr`` beat of the declined line is accepted before the
       header of the later write is on ``d2d_tx_data``.
   * - A retried line and a later write to it
     - The later write waits until the retried line has retired, after its
       reissues or its decline.
   * - Writes to different lines
     - The order in which different lines are sent is free. Lines in one tag
       set are independent, except that a line whose lookup finds its set and
       the overflow table both full holds ``fab_req_ready`` low until a way or
       slot frees.
   * - Reissues
     - Retried lines are reissued oldest first by acceptance order, among the
       lines retried when the retry selection ends its sweep. A chosen line
       that waits for credit is displaced by an older one that a later sweep
       finds, and it returns to the retried lines.
   * - Lines to one target
     - Each send, first or reissue, uses one credit. Sends to target t since
       START, less credits returned to t, never exceed CREDIT_LIMIT[t]. A
       target with no credit holds its lines, and other targets go on.
   * - Back-to-back issues to one target
     - Each issue sees the count left by the one before. With one credit left,
       one line is sent and the next waits for a return.
   * - Credit return and issue to one target in one cycle
     - The count becomes count + returned - granted. A return at the pin in
       cycle n counts from the issue decision of n+1, and a header that uses
       it can be on ``d2d_tx_data`` in n+3.
   * - Credit return past the limit
     - The count is set to CREDIT_LIMIT[t] and CREDIT_OVERFLOWS counts one. A
       grant in the same cycle is taken off before the clamp.
   * - Credit return in reset, in the quiet period or before START
     - Discarded and not counted.
   * - Credit return in the cycle in which START loads the counts
     - The count is the limit either way. Whether CREDIT_OVERFLOWS counts the
       return is free.
   * - Response for an entry not awaiting one
     - An entry that is not in ISSUED (free, waiting, ready, retried,
       declined, or a number at or above ``TRACKER_ENTRIES``) ignores the
       response, and UNEXPECTED_RESPONSES counts one.
   * - Two responses to one send
     - The second finds the entry not awaiting one, unless the entry has been
       sent again, in which case it is taken for the new send. The far die
       must not do this.
   * - Acknowledge and decline completion in one cycle
     - Both entries retire, one a cycle later. Their order is free.
   * - Retirement during a lookup of the same line
     - The later write is sent once, after the earlier one has retired, and no
       entry is lost. A retirement inside the forwarding windows makes the
       later write ready at once.
   * - Retry at the limit
     - A retry for a line that has been sent RETRY_LIMIT + 1 times or more
       declines it, with RETRY_LIMIT read when the response is taken.
   * - Fresh-line store held by lines without credit
     - The oldest resident line that has not issued is evicted, and a line to
       a funded target still meets the latency bound. The evicted line is sent
       later from the line RAMs.
   * - Register write during traffic
     - CREDIT_LIMIT writes after START are ignored. RETRY_LIMIT applies to
       retries taken after the write reaches the core. QUIET_CYCLES applies at
       once and has no effect after the quiet period. A START write before
       QUIET_DONE is ignored.
   * - Counter cleared while it counts
     - Events from the cycle after the clear are counted. An event in the same
       ``clk`` cycle as the clear is counted too, and the counter reads 1.
   * - Writes to one line faster than one per round trip
     - The waiting writes hold tracker entries, and once the tracker is full
       they throttle all ingress. The limit is derived in the specification,
       section Throughput limit for hot lines.

In the final revision, these cases are added, and the cases above hold for
each class and each pool.

.. list-table:: Final revision only
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Lines of both classes to one target
     - Critical lines issue first, and the base class keeps one issue in four
       at each target, first sends and reissues counted alike. Only an
       eligible base reissue goes ahead of critical lines out of turn. The
       share count that decides each issue is given in the Shkhara-SFB
       specification, section Final revision, and below is how a testbench
       sees it at the pins.
   * - Critical lines to a target with no base credit
     - Critical lines issue at the rate of their own credits, and the base
       lines to the target wait for a base return.
   * - Critical write behind an older base write to the line, or the reverse
     - The later write is not sent until the older one has retired, after
       its reissues or its fabric write. Writes to a line are delivered in
       acceptance order whatever their classes.
   * - Back-to-back issues to one target in both pools
     - With one credit left in each pool and lines of both classes, one line
       of each class is sent and the rest wait for returns.
   * - Credit return of either class and an issue to its target in one cycle
     - The pool of the return's class follows the base revision's case above
       for a grant of that class, and the other pool is not changed by the
       return.
   * - Retried critical line
     - Reissued oldest first among the retried lines of both classes, with
       its class bit, taking a credit from the critical pool. A critical line
       at the retry limit, or declined, is written to the fabric like a base
       line.
   * - Retry head and a first send in one cycle
     - The retry head is sent first when its own pool has a credit, whatever
       the classes, except that a critical retry head to a target whose base
       turn is due gives way to a base line of that target that can issue.

The one-in-four rule orders issues, and the pins show issue order only in a
set-up. A flit takes complete lines oldest issue first, so a line that is
complete in the fresh-line store, or whose address is among the 16 most
recent fresh lines, can leave ahead of an older issue whose header read has
not finished. To see the rule at the pins, accept every line to the target
while it has no credit in either pool, follow them with at least 16 lines to
another target without credit, and then return the target's credits. None of
the target's lines is then in the store or among the recent addresses, each
is fetched with a header read, and their headers leave in issue order. The
testbench checks the rule at the pins only on targets set up in this way.


Resets
======

Each reset pin passes through a two-flop synchronizer in its clock domain,
and register outputs change on the third rising edge of that clock after the
pin changes. For example, ``fab_req_ready`` can still be 1 in the third cycle
after ``rst_n`` falls. A reset below begins at that third edge. A beat that
completes a handshake at that edge (``fab_req``, ``fab_wr`` or ``d2d_tx``) is
dropped with the lines in flight, and from then on no port accepts a transfer
until release. Release below means the first cycle in which the
synchronized reset is inactive. Hold ``rst_n`` low for at least three ``clk``
cycles and ``reg_rst_n`` for at least three ``reg_clk`` cycles, with both
clocks running. This holds at power-up too. Until the register front end has
taken its reset, its flops can hold what looks like a complete request, which
the core would take as soon as its own resets release. A register access may
start at any time after ``reg_rst_n`` rises, or ``reg_req`` may be held across
the release, and it is served once the register-port reset has released.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``rst_n`` alone, in traffic
     - All lines in flight are dropped. In reset ``fab_req_ready``,
       ``fab_wr_valid`` and ``d2d_tx_valid`` are 0 and ``d2d_rx`` is ignored.
       Core registers and counters return to their reset values. The register
       front end is untouched. In the final revision this holds for lines of
       both classes and for both pools, and returns of either class are
       discarded until START.
   * - ``fab_req`` beat in the first cycles after core release
     - Not accepted. ``fab_req_ready`` is 0 in the release cycle and in the
       next cycle, and can rise in the cycle after that.
   * - ``d2d_rx`` beat in the first cycle after core release
     - Discarded and not counted, as are all beats until QUIET_DONE.
   * - Register access during a core reset
     - An access that the core acknowledged before the reset completes with
       the data taken before it. A write that the core has taken but not
       finished when the reset arrives is applied after release, to the
       registers as reset. A request that arrives in reset waits until
       release and is then served, and a read returns the value after reset.
   * - Register access in the first cycle after core release
     - Served. CREDIT_LIMIT and QUIET_CYCLES writes take effect, and in the
       final revision CRITICAL_LIMIT writes too.
   * - ``reg_rst_n`` alone, in traffic
     - ``reg_ack`` is 0 and no request reaches the core. Traffic, core
       registers and counters are untouched, in the final revision for both
       classes.
   * - Register write in progress when ``reg_rst_n`` falls
     - Free. The core may have taken the request before the register-port
       reset reached its handshake flops, so the register holds either its
       old value or the written one. Read it back after release and write it
       again if needed. A write of START or a counter clear behaves the same
       way.
   * - Register read in progress when ``reg_rst_n`` falls
     - If the core took the read before the reset reached it, ``reg_ack`` can
       still rise before the front end takes its reset, and ``reg_rdata`` then
       holds the register's value. Otherwise ``reg_ack`` stays 0. A request
       held through the release is served again after it.
   * - Register access in the first ``reg_clk`` cycle after release
     - Served. A request held through the release is served too.

After a core reset you must program the bridge again and write START, as the
integration notes describe.
