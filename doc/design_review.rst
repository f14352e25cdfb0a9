=========================
Shkhara-SFB design review
=========================

The bridge's plan was reviewed before design work by reviewers who had only
the requirements and the plan. They worked concrete cases through it and
recomputed its budgets, and each fault below was shown with a failing case.
The plan was fixed before the RTL was written, and the specification carries
the fixes. Throughput figures in the failing cases come from queue models of
the plan's rules, not from the design. A second review of the refined plan
found five more cases, and the final revision's specification was reviewed in
the same way before its RTL. A later change to the architecture is reviewed
in the same way.

A status of pass means that the named bench runs pass at 192 tracker entries,
and planned means that the covering test or run has not been run yet. The
bench runs are named by their ``+test`` value, and ``make model`` runs the
three Murphi models.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With the set index taken from address bits 5:0, about 243 live lines in
       64 sets of four ways meet a full set about 30% of the time at random
       addresses, and each stall holds all of ingress. A 4 KB stride maps all
       lines to one set. The models gave 0.9 to 1.0 lines per flit at random
       and 0.05 at the stride.
     - high
     - The set index is an XOR fold of the line address, and a line whose set
       is full takes one of 96 overflow slots, compared in the same lookup.
       Ingress stalls only when both are full.
     - workload, with sequential, random and 4 KB-stride phases at the
       covered round trip of 470 cycles, 3.0 lines per flit
     - pass
   * - 2
     - Write A is the only one to line X. B, to X, reads the set in cycle n
       and compares in n+1. A retires in n+1, finds no successor and clears
       the way. B links behind A, which does not retire again. B is not sent,
       its entry leaks, and a later write to X overtakes it. A decline that
       completes in n+1 does the same.
     - high
     - Retirements are forwarded into the compare stage and the allocation
       register stage. A lookup whose youngest entry retires in the window
       takes over the way and is ready at once. A way is cleared only when the
       retiring entry has no successor, and the successor field is cleared on
       allocation.
     - ordering, with the acknowledge and the decline completion at each
       offset from 8 cycles before to 4 after B's compare. Lookup pipeline
       model and message model, and protocol for their counterexamples.
     - pass
   * - 3
     - Lines P and Q arrive back to back. P can write its merged tag row no
       earlier than the cycle in which Q reads the single-port RAM. Ingress
       then either loses a cycle per line (2.67 lines per 8 cycles) or lets a
       same-line lookup miss a queued write.
     - high
     - A two-deep allocation write queue writes in cycles with no lookup, each
       lookup compares against all queued rows, and the way's valid flop is
       set in the cycle after the compare, with a bypass to the next compare.
     - ordering, with same-set and same-line pairs at gaps of 0 to 3 cycles.
       The tag RAM wrapper's read-and-write assertion in all runs, workload,
       lookup pipeline model, protocol.
     - pass
   * - 4
     - A far die that declines all lines costs each line RAM one write, one
       read for the flit and one for the fabric write, 9 accesses per 8 cycles
       against 8. The bridge then carries 2.67 lines per flit.
     - medium
     - Fresh lines are sent from a fresh-line store in the packer, and the
       line RAMs are read for a flit only for reissues, released successors
       and lines not held in the store. The decline merger reads headers up
       to four lines ahead of the beats, so a refused read delays only its
       own step.
     - decline_all, with each fabric write checked, and with every line
       declined 100 cycles after its header at six moments of START after
       QUIET_DONE. The run fails below 3.0 lines per flit at any moment, and
       every run fails a beat 1 on ``fab_wr`` that is not presented in the
       cycle after beat 0 is accepted.
     - pass, 3.000 at every moment
   * - 5
     - 225 lines are in flight and ``rst_n`` is pulsed for 20 cycles. The far
       die keeps answering. A new line in entry 0 is then retired by the old
       acknowledge for entry 0, credit counts climb past the far die's
       buffers, a fabric write cut after beat 0 is completed by another line's
       beat, and a leftover second beat is taken as a first beat.
     - high
     - A core reset alone is a link restart. The adapter and fabric port are
       reset with ``rst_n``, receive beats are discarded for QUIET_CYCLES,
       counts start at their limits, and a beat with ``last`` set where a
       first beat is expected is dropped.
     - reset_core and reset_reg, each with an access in the first cycle after
       the reset
     - pass
   * - 6
     - Final drop. Target 4 has no base credit and six base lines ready, and 8
       critical credits and lines. After three critical issues the turn passes
       to the base class, which cannot issue. The critical lines then wait up
       to a round trip for a base credit.
     - high
     - The base turn counts only in a cycle in which a base line for that
       target can issue. The base credit test then sits in the single-cycle
       issue loop, which is timed with it.
     - final-revision bench runs with base credits held at zero and with both
       pools funded (share, share_no_base_credit, protocol_classes). Class
       model, which finds its fault 1 on this case.
     - planned
   * - 7
     - With 9-bit sequence numbers, lines A (100) and B (400) to a target
       whose credits are withheld are both retried. (400 - 100) mod 512 is
       over half the range, and B is judged older and reissued first.
     - medium
     - Sequence numbers are 12 bits, and ingress holds while the next number
       is 2,048 ahead of the oldest live entry.
     - retry, with one target's lines retried three times under withheld
       credit while the others run. Message model, and protocol for its
       counterexamples.
     - pass
   * - 8
     - An entry of 88 bits in flops, the line address among them, makes about
       22,500 scan flops, 8,200 um2 and 57,000 cells at 256 entries. It fills
       the centre band three times over, and the header read across the die
       takes 1.05 to 1.1 ns. Sized to 48,000 cells the tracker falls below 192
       entries.
     - high
     - The line address is held once for each line, in its tag way or overflow
       slot, which cuts an entry to about 50 bits. Fresh lines take header and
       data from the fresh-line store beside the packer, with a transit stage
       east, and the header leaves in c6. The tracker fills the full-width
       band between the line RAM rows.
     - Run record Trial synthesis at 256 and 192 tracker entries, done. It
       gave 115,572 cells at 192 entries, above the estimate of 48,000, and
       ``TRACKER_ENTRIES`` is set to 192. Run record Trial placement at
       1.0 GHz: the tracker lands in the centre band, and the whole block
       reaches -54.1 ps of setup slack after detailed placement at the slow
       corner. The scheduler, which holds the issue loop and the successor-link
       write, has no failing endpoint. The 18 failing ingress endpoints were
       not listed one by one, so the c2 compare is not shown to meet. Run
       record Full pass of the frozen RTL: -65.5 ps after placement, with 352
       ingress endpoints on the retirement clear (copies of ``ret_entry``
       through the 192:1 locator read to the way and slot valid bits) and 40
       scheduler endpoints. Run record Retire select after the freeze: with
       the one-hot retire select, placement reaches -47.1 ps (TNS -0.39 ns,
       30 endpoints, all in ingress), the way and slot valid bits have 6.6 and
       5.6 ps of slack and the scheduler has no failing endpoint; the worst
       path is now the header read of the locator.
     - partly run
   * - Limit
     - A line written more than once a round trip holds its later writes in
       turn, and since ingress is in order this throttles other lines. One
       line in 100 to a hot line gave 1.3 lines per flit in a model.
     - none
     - No fix, because it follows from the ordering rule. The specification
       states the bound in section Throughput limit for hot lines.
     - ordering, for the order of same-line chains. hotline, which prints
       1.043 lines per flit with one write in eight to one line at a
       120-cycle round trip.
     - pass


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The final drop needs the class of each write at ``fab_req``, and no pin
       carried it. Adding one after base freeze would break the frozen pins
       and the zero-difference pin comparison of the two revisions.
     - high
     - ``fab_req_class`` is in the base pin list, and the base revision reads
       it and treats all writes as base class.
     - all bench runs, which check class 0 in each header. The final
       revision's sign-off, which freezes pins and outline against the base,
       is planned.
     - pass (bench)
   * - S2
     - Lines A and B map to one empty set and arrive back to back. B reads the
       tag row before A's row leaves the write queue, and B's merge takes the
       RAM data. B's row then overwrites A's live tag. A later write to A then
       misses and overtakes it, and a decline of A takes B's address.
     - high
     - The newest queued row replaces the RAM data for the merge and for
       header reads as well as for the compare.
     - ordering, with back-to-back lines in one set followed by a write to the
       first line and a decline of it. Lookup pipeline model, protocol.
     - pass
   * - S3
     - The credit limits are core registers, and a core reset returns them to
       16. Counts that restart from the limits by themselves then overrun a
       far die with fewer buffers before you can program them again.
     - high
     - Counts are loaded from the limits only by the START bit, which software
       writes after programming the limits. Limits are frozen after START
       until the next core reset.
     - regs, for the START rules and frozen limits. reset_core, for counts
       within the programmed limits after a restart.
     - pass
   * - S4
     - Six lines to a target without credit fill a six-slot fresh-line store.
       A line to a funded target then has no slot and is fetched from the line
       RAMs, outside the 7-cycle bound.
     - medium
     - The store has eight slots, and an arrival evicts the oldest resident
       line that has not issued. An evicted line is sent from the line RAMs.
     - latency, with six or more lines blocked on one target before a line to
       a funded target
     - pass
   * - S5
     - A core reset during a register read that the core has acknowledged
       clears the read-data register, and the front end returns false data
       with a valid acknowledge.
     - medium
     - The core-side acknowledge is reset by the register-port reset
       synchronized into ``clk``, not by the core reset, and the read-data
       register has no reset, so a register-port reset that acts while the
       front end still takes the data cannot clear it either.
     - reset_reg, with ``rst_n`` during an acknowledged read, and with
       ``reg_rst_n`` falling 10.3 to 38.5 ns after a held read
     - pass


Final revision
==============

Cycles c0 to c6 are those of a fresh line, and the bound is the 7-cycle
latency bound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Base line B to target t waits for base credit, t's share count is 3,
       and critical line C to t is accepted in c0. A base return on the pin
       in c3 lets B issue in c4 on its turn. C issues in c5, misses B's flit
       and has its header on the pins in c14 or c15. Whether B counts as
       waiting for credit was not tied to a time, so a test could pass or
       fail the bound on the same trace.
     - medium
     - The interface states the bound's conditions once: credit in the
       line's own pool in c0, and every other line waiting for a credit of
       its own pool with a count of 0 in c0 and no return to that pool on the
       pin from c0 to c3. Such lines cannot issue in c4 whatever the share
       count.
     - latency, with a base line of the target waiting at share count 3
       and its return released after c3
     - planned
   * - F2
     - Reissues were outside the share count and an eligible retry head won
       over both queues. With every critical line retried once, issues to t
       ran C, R, C, R, C, R, B, one base issue in seven. With every base
       line retried, base reissues took every other issue while critical
       lines waited.
     - medium
     - A reissue counts as an issue of its class in the share count, and a
       critical retry head gives way to a base line of its target that can
       issue when the count is 3. Oldest-first reissue is kept, so a base
       reissue still goes ahead of critical lines out of turn and clears the
       count. This is accepted, because each base line is reissued at most
       RETRY_LIMIT times.
     - class model faults 9 to 11, reference model cases with reissues,
       share run with retried lines
     - model pass, run planned
   * - F3
     - The outline table gave three different standard-cell areas, and the
       final revision's 53% had no stage. From the cell area given, the base
       stood at 55% at synthesis and the final revision near 59%.
     - medium
     - The outline is derived from the routed cell area of the first routed
       run (section Outline). The final revision's estimate is measured the
       same way, 53.5% routed in that outline.
     - floorplan check and sign-off of the final revision
     - planned
   * - F4
     - The base queue of t held only B1. After B1 issued, its head was in the
       refill cycle with no successor. Whether the base class could issue in
       that cycle changed the share count and when a later base line went.
     - low
     - A refilling head counts only when head and tail differed at the issue
       that started the refill, which the scheduler sees in registers.
     - share run, a lone base line followed by a critical stream
     - planned
   * - F5
     - The class model's observer counted every critical issue, while the
       rule left reissues out. A checker copied from the observer would fail
       a correct design after a critical reissue.
     - low
     - The rule now counts reissues, and the observer is written from the
       rule, with base reissues not judged.
     - class model
     - pass
   * - F6
     - The one-in-four rule is in issue order, and lines complete in the
       fresh-line store leave ahead of older issues. A wrong issue order and a
       correct one could show the same headers at the pins.
     - low
     - The interface gives the set-up in which headers to a target leave in
       issue order, and the testbench checks the rule at the pins only there.
     - share and share_no_base_credit, on targets set up this way
     - planned
   * - F7
     - A CRITICAL_LIMIT write is in flight when ``reg_rst_n`` falls, after its
       request has reached the core side. The limit could end at the old or
       the new value, and the outcome was not given.
     - low
     - The outcome is free and is listed in the interface's reset table.
     - reset_reg_classes, with a write in flight at the reset, which accepts
       either value
     - planned
   * - F8
     - ``fab_req_ready`` can be 1 in the third cycle after ``rst_n`` falls,
       so a beat can complete on the edge that resets the logic, which
       contradicted the rule that no port accepts a transfer in reset.
     - low
     - Reset begins at the third edge, and a beat that completes on that
       edge is dropped with the lines in flight.
     - reset_core and reset_core_classes, with a beat offered on that edge
     - planned
   * - F9
     - The far die has four critical buffers for a target and software
       programs only the base limits. CRITICAL_LIMIT stays at 8, and the
       fifth critical line overruns the far die.
     - low
     - Both limit rows state that a limit must not exceed the far die's
       buffers of its pool, and that the critical limit must be programmed
       before START when the far die has fewer than 8.
     - regs_final
     - planned
   * - F10
     - The ID register's fields had no bit positions, so a decode of the
       revision could read 1, 0x01 or 0x0100.
     - low
     - The ID row gives bits 31:16 block and 15:8 revision.
     - regs and regs_final
     - planned
   * - F11
     - The ID value, the critical limit's reset and freeze, the return
       timing, the latency conditions and the one-credit case were each given
       in two or three places.
     - low
     - The port-visible numbers and rules are given in the interface only,
       and the specification refers to them.
     - none needed, a document change
     - done
