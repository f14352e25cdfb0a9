Decline merger on the frozen RTL
================================

The decline_all bench run (``+test=decline_all +seed=5``) measures 2.493 lines
per flit on the frozen RTL, where review finding 4 expects 3.0. Over seeds 1 to
8 it gives 2.493 to 2.547 (commit 49ce5ae). The trace figures below come from a probe that was
bound into the testbench in a build folder and not committed. It recorded
every line RAM request, header request and ingress stall of the run, and the
counts are taken over the run's measuring window (phase 1 of the first part,
1,784 cycles).

Flits are sent back to back, but 99 of 223 carry fewer than three lines. The
tracker is full for most of the window (189 of 192 entries live on average),
and ``fab_req_ready`` is held by the entry count in 603 cycles. The decline
queue is full in 1,253 cycles, and the merger finishes a line (its beat 1
read) three cycles after the one before in 483 of 530 cases. The pattern
repeats from the first cycles of the window::

    cycle  ingress        decline merger
    2400   beat 0 write   beat 0 read of entry 20 refused (group 0 written),
           tag lookup     header request in its locator lookup
    2401   beat 1 write   beat 0 read granted, header read granted
    2402                  beat 1 read granted, entry 20 leaves the queue
    2403   beat 0 write   beat 0 read of entry 22 refused, and so on

The merger asks for a line's header only after the previous line's beat 1
read, and the request spends one cycle in the locator lookup of the header
lane before it can be granted. The merger therefore cannot finish a line in
fewer than three cycles, which is 2.67 lines per flit at most. Each retirement
frees one entry, ingress takes one line into it, and that line's beat 0 write
falls in the merger's first cycle for the next line. The group 0 write refused
the beat 0 read in 505 cycles, about once for each of the 530 lines. The
refusal falls in the cycle of the header's lookup, so it costs nothing beyond
it.

Three changes to ``sfb_decline`` were tried on a branch, each run on all
twelve bench runs:

* reading headers ahead of the beat reads, up to the two address registers
  that the merger has,
* an address register for each of the four queued lines,
* separate queue pointers for the beat 0 and beat 1 reads, so one line RAM
  group can serve the next line while the other is busy.

.. list-table::
   :header-rows: 1

   * - Merger
     - decline_all, seed 5
     - decline_all, seeds 1 to 8
   * - frozen RTL
     - 2.493
     - 2.493 to 2.547
   * - headers read ahead
     - 2.790
     - not run
   * - an address register for each line
     - 2.927
     - 2.842 to 2.933
   * - separate beat pointers
     - 2.938
     - 2.902 to 2.973

None of the three is in the base revision. The base RTL is frozen and its
closure run had started from it, and even the fastest merger did not reach
3.0. With it, most lines are evicted from the fresh-line store before they
issue while the tracker fills, and a line RAM group then needs a write, a flit
read and a decline read for each line. The specification states the base
revision's rate and its cause in section Decline merger, and a faster merger
belongs in the final revision's RTL patch. The figures of the three changes
were measured on that branch and were not run again on this revision.

The frozen merger also breaks the rule of the interface document (section
Fabric write channel) that beat 1 of a declined line follows in the cycle
after beat 0 is accepted. It moves beat 0 to ``fab_wr`` once beat 0 and the
line's address are in. Beat 1 is read only after the beat 0 read and the
header read, and group 1 writes and packer reads can refuse it. The testbench
counts the late lines in every run and prints them as ``FIGURE wr_beat_gaps``
(commit 49ce5ae), without failing the run:

.. list-table::
   :header-rows: 1

   * - Run
     - Declined lines
     - Beat 1 late
     - Most cycles late
   * - decline_all, seed 5
     - 1,100
     - 57
     - 6
   * - random, seed 10
     - 184
     - 42
     - 5
   * - reset_reg, seed 9
     - 204
     - 87
     - 6
   * - regs, seed 7
     - 42
     - 14
     - 6
   * - reset_core, seed 8
     - 84
     - 1
     - 1
   * - retry, seed 4
     - 210
     - 0
     - 0
   * - ordering, seed 3
     - 23
     - 0
     - 0
   * - protocol, seed 11
     - 10
     - 0
     - 0

Over decline_all seeds 1 to 8, beat 1 is late for 49 to 74 of 1,100 lines, by
up to 7 cycles (seed 4), and the rate is 2.493 to 2.547 lines per flit. The
workload, latency, credits and hotline runs decline no line. The sign-off
takes ``bench_wr_beat_gaps`` from the workload run, where it is 0, so the goal
of at most 0 is set on ``bench_max_wr_beat_gaps``, the most over the runs. The
goals check gives::

    fail bench_max_wr_beat_gaps: 87 (at most 0) [open: ...]

The miss is listed in the pending list. On the branch, the merger with
separate beat pointers still left 96 of 1,100 lines late in decline_all, and
holding beat 0 until beat 1 was in its slot removed every late line at 2.896
lines per flit. Those figures were measured there and not again here.

The probe was not run again for this record. Its window matches the committed
testbench, whose decline_all run still reports 556 lines in 1,784 cycles,
because the beat count adds no stimulus.
