Mends at the pins: decline merger, decline hand-off, header lane, register read data
=====================================================================================

Five defects at the bridge's pins were traced in the RTL of commit 6dce98a, each
with an input that shows it. Each mend has a testbench phase that fails on the
RTL of 6dce98a and passes on the mended RTL, with the same testbench in both
builds. The runs below are the project's testbench under Verilator (one
thread), seed as listed in ``design.json``. The final revision carries the
same mends, because its RTL patch applies to the mended units with only its
context moved (commit 3353392).

Decline merger
--------------

Under decline-all traffic the merger raised a line's header request only after
the previous line's beat 1 read was accepted, so the three steps of a line had
no slack. A header grant is refused in every cycle in which ingress reads the
tag RAMs for a lookup, and under decline-all traffic that lookup falls at the
same offset in every line. At some moments of START it landed on the grant
cycle every time, and the bridge settled at 2.000 lines per flit. The merger
also moved beat 0 to its output register before beat 1 had been read, so a
line RAM conflict could hold beat 1 back by up to 16 cycles.

The merger now keeps an address register for each of its four queue places
and walks them with separate header, beat 0 and beat 1 pointers, so header
reads run up to four lines ahead of the fabric, and a refused grant or read
delays only its own step. Beat 0 moves to the output register only once both
beats and the address are held (commits a2e54f8, 6161b52, f274ceb).

.. list-table::
   :header-rows: 1

   * - decline_all, seed 5
     - 6dce98a
     - Mended
   * - START 0 and 13 cycles after QUIET_DONE
     - 2.670 lines per flit
     - 3.000
   * - START 1, 20 and 24 cycles after
     - 2.665
     - 3.000
   * - START 5 cycles after
     - 2.000 (376 lines in 1,504 cycles)
     - 3.000 (564 lines in 1,504 cycles)
   * - Hot-line phase at a 64-cycle round trip
     - 2.493
     - 2.995
   * - Late beat 1 on ``fab_wr``, all runs
     - 741 lines, up to 16 cycles late
     - 0

The testbench now fails any beat 1 that is not presented in the cycle after
beat 0 is accepted, in every run. On 6dce98a six of the twelve runs fail on
it, for example ``fab_wr beat 1 of the write to 066b9c5ff9e not presented in
the cycle after beat 0 was accepted``. The credits run adds a phase with
returns in batches of six up to 300 cycles late and mixed answers, so that
declined lines meet flits read back from the line RAMs: 59 of 232 lines were
late on 6dce98a, none after.

Decline hand-off and header lane
--------------------------------

The scheduler handed declined entries to the merger by a find-first over the
decline-pending bits, lowest entry first, so under steady declines the high
entries waited for thousands of cycles and held the sequence window, and with
it ``fab_req_ready``. The merger's header requests also yielded to the
packer's on the shared header lane. The search now starts after the entry
handed over last, the header lane alternates its two ports while one waits,
and ingress holds new lines while the packer's header request is up, since
bursts of lookups and row writes held those reads off and the packer then
started flits with two lines (commits dd50b8d, 7f70bae).

.. list-table::
   :header-rows: 1

   * - random, seed 10
     - 6dce98a
     - Mended
   * - Every line declined: most lines written ahead of one declined line (limit 199)
     - 1,068
     - 174 (164 with the merger mend)
   * - Every line declined: longest wait from ``d2d_rx`` to ``fab_wr``
     - 4,097 cycles
     - 778 (614 with the merger mend)
   * - Three lines in ten declined: lines per 8 cycles
     - 2.898, 25 flits short
     - 3.000
   * - Round trip 135 to 335 cycles
     - 2.975, 10 flits short
     - 3.000
   * - Round trip 40 to 470 cycles
     - 2.978, 9 flits short
     - 3.000

The run fails on the count of lines written ahead of a declined line, whose
limit of ``TRACKER_ENTRIES`` + 7 follows from the hand-off order, and on the
three rates. The longest wait in cycles is printed but not checked: with
every line declined it is 614 cycles on the mended RTL of both mends (seed 10),
over the 600 cycles (three cycles a line) that a full tracker would allow, so
that figure is a listed miss.

Register read data
------------------

The core-side read-data register was cleared by the register-port reset
synchronized into ``clk``, which acts about three ``clk`` cycles after the
pin, while the ``reg_clk`` front end still takes two more edges. A read that
the core had taken was then acknowledged with 0. The register now has no
reset and loads only on a completed read (commits bfbc99c, 8dcfd86, ac9a2ee).

.. list-table::
   :header-rows: 1

   * - reset_reg, seed 9
     - 6dce98a
     - Mended
   * - PARAMS read, ``reg_rst_n`` falling 10.3 to 38.5 ns after the request (13 steps)
     - 7 steps acknowledged with 00000000
     - 006000C0 in every step
   * - LINES_ACCEPTED read in traffic (6 steps)
     - 6 acknowledged with 00000000
     - the count in every step
   * - Write acknowledge after an idle register-port reset
     - 00000000
     - the last read's data

Not checked
-----------

- The bench runs above are RTL simulations. The gate-level runs of the
  sign-off were not run on the mended RTL.
- The 600-cycle wait figure under decline-all traffic is missed by 14 cycles
  (above).
- Mutant 98 (the packer's issue match of one slot held at 0) survived the
  mutant check of the mended RTL, which still passed its bars (28 of 30 and 18
  of 20). The credits run gained a case for it, described in the testbench
  guide, which catches it on the sign-off's mutant build. The case runs before
  the credits run's last phase and puts the random state back after it, since
  placed elsewhere it moved the traffic of the last phase, which had caught
  mutants 11 and 26 (a check with the case at the run's end: 26 of 30 and 18
  of 20). With it in place mutant 26 is caught, and mutant 11, one bit of the
  packer's oldest-slot encode for its second read port, is not: it has no test
  of its own.
