Final revision before the flow
==============================

The final revision is built from the frozen sources with ``eco/rtl.patch`` and
``eco/tb.patch`` (``make final-sources``). This record covers its function
checks, its synthesis and its placement timing, all at commit bdc4fea or
later with the same patches. No flow stage after placement has run on it.

Function
--------

``signoff run signoff/shkhara_sfb_final.toml --only lock,design,bench,coverage,mutants -j 3``
on the patched sources ended SIGNOFF PARTIAL with all five checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, the twelve final runs of ``eco/final_runs.txt``;
       3.0 lines per flit on mixed traffic with one line in four critical,
       6 cycles idle latency for each class
   * - coverage
     - 3 of 3 items
   * - mutants
     - 93.3% of 30 and 90.0% of 20 control mutants caught (bars 26 of 30 and
       14 of 20); survivors 6, 15, 98 and 104
   * - bench_wr_beat_gaps
     - 0 on the mixed workload; the decline merger is the base revision's,
       so late fab_wr beats stay as in the base (``decline_merger.rst``)

Survivors 6 and 104 sit in ``sfb_line_buffer``, which the patch leaves as it
is, and are the base revision's mutants 6 and 104, proved equal at the unit
level (``tb/README.md``). Survivor 15 is the inverted load of
``alloc_target`` in the patched ingress, the final revision's counterpart of
the base revision's mutant 18; its proof was not repeated on the patched unit.
Survivor 98 holds the packer's issue match at 0 for a used slot; the base
revision's ``workload`` and ``hotline`` runs catch it, and the final run list
leaves both out to keep to twelve runs. Neither 15 nor 98 has a test or proof
for the final revision yet.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Cells at flat synthesis
     - 110,891
     - 119,028 (+7.3%)
   * - Flops
     - 27,515
     - 28,595
   * - Cell area (um2)
     - 25,233.6
     - 26,244.8 (+4.0%)

Issue loop at placement
-----------------------

The stage timing report (``make report-timing`` and ``make
final-report-timing`` with ``SFB_REPORT_STAGE=3_place``; SS, functional mode,
ideal clocks, placement parasitics) reports the worst setup path into the
scheduler's credit counts and their nonzero flags, which close the
single-cycle issue loop:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Issue loop, worst setup slack
     - +92.6 ps over 144 credit registers
     - -101.8 ps over 288 credit registers
   * - Whole design, WNS and TNS
     - -22.1 ps, -0.13 ns
     - -137.9 ps, -16.04 ns

The final revision's worst loop path starts at ``u_scheduler.sts_started``,
which reaches the issue logic of every target through three placement buffers
(217 ps before the first gate), and then passes the class pick, the share
count and the credit check in about 16 levels to ``credit_count[23][4]``. The
loop therefore missed at placement by 101.8 ps with the first patch. The
restructured patch of ``final_issue_loop.rst`` (commit 845b3a1) meets with
+36.8 ps; its bench and coverage pass again, and its mutants were not rerun.
