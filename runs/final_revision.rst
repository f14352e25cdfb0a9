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
leaves both out to keep to twelve runs. Neither 15 nor 98 had a test or proof
for the final revision at that commit. Section Mutants on the restructured
issue loop gives both.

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
+36.8 ps. Its bench, coverage and mutants are in the next section.

Mutants on the restructured issue loop
--------------------------------------

The function checks were run again on the restructured loop, from
``make final-sources`` and then
``signoff run signoff/shkhara_sfb_final.toml --only lock,design,bench,coverage,mutants``
(``-j 4`` for the first run, ``-j 3`` for the second). Both ended SIGNOFF
PARTIAL with design, bench, coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit f5afc95
     - Commit afaacf1
   * - bench
     - 16 of 16 items, 3.0 lines per flit, 6 cycles idle latency for each class
     - the same
   * - coverage, lines
     - 99.04% (1,653 of 1,669)
     - 99.04% (1,653 of 1,669)
   * - coverage, branches
     - 98.49% (587 of 596)
     - 98.49% (587 of 596)
   * - mutants, all (bar 26 of 30)
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants, control (bar 14 of 20)
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - survivors
     - 6, 16, 98, 105
     - 6, 16, 105
   * - mutant check time
     - 572 s
     - 774 s

The restructured scheduler moved the draw's numbers, so the inverted load of
``alloc_target`` is now mutant 16 and the chip enable of line RAM 3 is mutant
105. Mutant 6 kept its number. ``bench_max_wr_beat_gaps`` was 71 in both runs
and stays a listed miss of the decline merger.

Mutant 98 holds the packer's issue match at 0 for every slot, so every issue
is fetched from the line RAMs and the line stays behind in its slot. The
record above said that the base revision's ``workload`` and ``hotline`` runs
catch it. On the final sources they do not: both runs pass with mutant 98 on,
at 3.0 lines per flit, because under sustained load most lines are evicted
before they issue and are fetched anyway. An idle line also meets the 6-cycle
latency and the credit return of cycle n still gives its header in n + 3,
because an idle fetch is as fast as the store.

The test that kills it is a new case in ``credits_final`` (commit 88d3e51).
A line waits in the fresh-line store for a credit while a full-rate stream of
lines to a target without credit writes the line RAMs around it, and the
credit is returned in cycle n with n swept over four cycles, for each class.
The header must be on ``d2d_tx_data`` in n + 3, since a line in the store
needs no line RAM read (Shkhara-SFB specification, Line buffer and fresh-line
store). The design met n + 3 in all eight cases. With mutant 98 on, the header
came in n + 8 in three of them (``credit returned in cycle 15061 gave a header
in cycle 15069 amid the stream, expected 15064``), and the mutant check of
commit afaacf1 lists mutant 98 as caught by ``test=credits_final,seed=5``.
The run list keeps its twelve runs, which is the sign-off's limit.

The three survivors change no output of their unit. ``make
mutant-proofs-final`` proves them on the patched units of ``build/final/src``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Result
     - Time
   * - 6
     - ``sfb_line_buffer``
     - PROVED
     - 197 s
   * - 16
     - ``sfb_ingress``, with ``ev_critical_accept`` compared as well
     - PROVED
     - 524 s
   * - 105
     - ``sfb_line_buffer``
     - PROVED
     - 151 s

``make mutant-proofs-final-fault`` runs the same flow on the patched ingress
with ``alloc_target`` loaded from ``fab_req_target``, a change that does reach
an output, and it found the difference in cycle 6 (441 s). This shows that
the miter of the patched ingress sees a change of ``alloc_target`` that
reaches its outputs. The proofs ran one at a time, beside the second mutant
check.

The base targets were run again on the changed scripts at commit afaacf1.
``make mutant-proofs`` proved mutants 6, 18 and 104 (190 s, 418 s and
139 s), and ``make mutant-proofs-fault`` found fault6 in cycle 3 (200 s) and
fault18 in cycle 4 (417 s).

Clock stage and global routing
------------------------------

The final revision was taken through the clock stage and global routing in
the base outline with the base's scripts (``make final-grt FLOW_CORES=6``,
commit 74ade54). The own clock check on its clock-stage database, with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Sinks of ``clk``
     - SS min, mean, max (ps)
     - SS spread (ps)
     - FF spread (ps)
   * - 28,755 registers
     - 455.8, 514.1, 576.8
     - 121.0
     - 73.0
   * - 10 RAMs
     - 519.1, 537.9, 556.1
     - 37.0
     - 28.3
   * - 1,240 port registers
     - 461.9, 496.8, 521.2
     - 59.3
     - 34.3

The latest register is in scheduler entry 160 and the earliest in the line
buffer's output stage 0. The port registers spread further than the base's
(46.3 ps at SS), over the sign-off's 50 ps.

With the tree's rule kept on the clock nets of 40 um and more (308 nets, against
161 in the base), global routing cleared its overflow only by dropping the
rule on 15 of the scheduler's allocation clocks, in 15 min 19 s, with
2,061,209 um of wire and M2 at 57.2% of its derated tracks (base 53.9%).
Before repair, setup was -388.1 ps (TNS -16.53 ns) and hold -114.5 ps with
global-route parasitics, against -95.5 ps and -35.1 ps in the base. The
repair of the global-route stage was stopped before it ended, to leave the
machine's memory to the base revision's detailed routing, and its
incremental routing had by then dropped the rule on 32 more allocation
clocks. The rule length that serves the base does not serve the final
revision, so the final revision has no global-route database yet, and its
issue loop has not been timed after placement.

Global routing with the nearest-neighbour scan order and the trunk rule
------------------------------------------------------------------------

The final revision was built again from synthesis with the base's new scan
order (commit 551ded8, ``make final-cts FLOW_CORES=6``). The clock stage took
10 min 15 s and gave the same tree as before (own clock check: registers
455.8 to 576.8 ps, spread 121.0 ps at SS and 73.0 ps at FF, port registers
59.3 ps at SS and 34.3 ps at FF). The stitcher made 57.5 mm of scan hops with
10,762 leaf crossings, against 182.5 mm and 3,629 by whole leaves and 52.5 mm
in placement order, and hold repair at the clock stage placed 3,931 buffers.

Global routing was run twice from that clock stage, at 10 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule on clock nets of 40 um and more
     - Rule on the trunk alone (``SFB_CLOCK_RULE_SCOPE = trunk``)
   * - Nets that keep the rule
     - 308
     - 10 (1,494 nets below a clock gate lose it)
   * - Rules dropped by global routing
     - 1 (``clknet_0_u_scheduler.g_entry[97].alloc_clk``)
     - none
   * - Global routing time, wire
     - 6 min 44 s, 1,843,776 um
     - 1 min 53 s, 1,809,213 um
   * - M2, M3, M4 of the derated tracks
     - 52.8, 48.9, 45.6%
     - 51.5, 46.8, 44.6%
   * - Setup and hold before repair (flow figures)
     - -116.1 ps (TNS -5.98 ns), hold -41.1 ps
     - -67.9 ps (TNS -5.28 ns), hold -43.1 ps
   * - After repair
     - the repair's incremental routing ended with overflow (GRT-0116) and
       the stage stopped
     - -38.7 ps (TNS -0.086 ns), no overflow; 31 slew buffers, 219 cells
       resized

Before this run the same stage had dropped 15 rules and started at -388.1 ps;
the shorter scan wires account for most of the change. The stage report of
the trunk run (``make final-report-timing SFB_REPORT_STAGE=5_1_grt``, SS,
functional mode, global-route parasitics) gives setup -29.4 ps on 7
endpoints (TNS -0.067 ns) and hold -3.7 ps, with 130,798 standard cells (R
68,318, L 46,511, SL 15,969, 12.2% SLVT). The two worst endpoints are the
decline merger's clock gate enables (-29.4 and -21.5 ps), as in the base; the
scheduler's ``head_entry`` registers follow at -8.3 and -4.9 ps. The whole
stage took 13 min 8 s with a peak of 4.4 GB.

Detailed routing of the final revision was started once from this database
(``make final-route FLOW_CORES=6 ROUTE_CORES=10``, commit a79c9ed's settings).
Its round 0 stood at 66,236 violations and 46.7 GB at 30%, after 7 min 30 s,
and at 40% after 9 min 54 s with 45.2 GB, with about 16 GB of swap in use; the
base's router stood at 17,690 violations and 33.7 GB at 30% of its round 0
(sixth run, ``closure_base.rst``). The run was stopped there to leave the
machine to the base's repair, and its log was lost with that machine, so these
figures are the ones read from the log while it ran. The final revision's
router does not fit 48 GB as the flow stands; its detailed routing has not
finished.

Placement in the 281.88 x 187.92 um outline
-------------------------------------------

With the base's outline moved to 281.88 x 187.92 um (commit 970568f), the
final revision was synthesized and placed again in it (``make final-sources``
and ``make final-place FLOW_CORES=4``), and both revisions' placed databases
were timed by the stage report (``make report-timing`` and ``make
final-report-timing`` with ``SFB_REPORT_STAGE=3_place``; SS, functional mode,
ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Design area at global placement, RAMs included (placement log)
     - 27,638 um2
     - 28,814 um2 (+4.3%; standard cells +6.2%)
   * - Issue loop, worst setup slack
     - +81.9 ps over 144 credit registers
     - +4.8 ps over 288 credit registers
   * - Whole design, WNS and TNS
     - -88.2 ps, -0.58 ns
     - -48.4 ps, -0.42 ns

The final revision's loop still meets at placement in the new outline, with
4.8 ps where the restructured patch had 36.8 ps in the 278.64 um outline;
its worst loop endpoint is ``u_scheduler.credit_count[18][4]``. At global
placement its standard cells take 20,084 um2 of the 42,230 um2 of core less
RAMs (47.6%; base 18,908 um2, 44.8%), before placement repair, the tree, the
hold buffers and the later repairs. Nothing past placement has
been run for the final revision in this outline.

Mended RTL through global routing
---------------------------------

The final revision of the mended RTL (the RTL patch rebased on the mended
units) was laid out from synthesis at commit a4de3e2 with ``make final-grt
FLOW_CORES=6 ROUTE_CORES=10``, beside the base revision's twelfth run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 121,422 cells (base 111,424, +9.0%)
   * - Clock stage
     - 25 min 55 s, 3.4 GB; 156 gates cloned with 325 copies; 315 leaves
       split with 546 buffers (after the split 12 leaves of 40 to 60 um and
       2 of 80 um and more); 84 scan enable nets split with 359 buffers;
       3,605 hold buffers; setup after the stage's repair -81.9 ps on 10
       endpoints, worst ``u_packer.room_none``
   * - Global routing and its repairs
     - 69 min 15 s, 5.2 GB. First full route with no overflow, setup
       -94.9 ps (TNS -22.73 ns) and hold -32.3 ps before repair; -52.6 ps
       after the first repair; full route of the repaired design
       1,891,448 um with no overflow, -57.7 ps; -57.7 ps after the second
       setup repair (worst the decline merger's data gate enable). The hold
       repair then worked on 2,110 endpoints (worst -32.6 ps, line RAM 1's
       write data) and stopped with RSZ-0064 at -7.4 ps against its 5 ps
       margin, and after its incremental route setup was -218.4 ps (TNS
       -4.59 ns) and hold -16.5 ps

The stage report of that database (``make final-report-timing
SFB_REPORT_STAGE=5_1_grt``, slow corner alone, functional mode) gives
-158.3 ps, TNS -2.29 ns, hold -8.5 ps, with 21 of the 38 failing endpoints in
the scheduler (TNS -2.08 ns) and the worst five on its ``release_low``
registers:

.. code-block:: text

   u_scheduler.pick_onehot[78] (clock 500.1)                         605.9
   2 placement buffers, OA22x2                                       874.5
   4 x AND4x1_ASAP7_75t_SL, slews 218.1, 232.2, 87.6, 34.0 ps        1293.2
   AO21x1, INVx1, AND3x1, AO21x1, AND2x2                             1572.7
   u_scheduler.release_low[11]/D, required                           1414.4
   slack                                                             -158.3

The four AND4x1 cells each drive one load 35 to 41 um away (x 181.1, 146.3,
187.8 and 174.3 um on the die), which the setup repair before the hold
repair had not reached. The hook now measures setup after the hold repair's
incremental route and, when it fell by more than 20 ps
(``SFB_GRT_SETUP_SLIP``), repairs setup once more with its own incremental
route; the base's twelfth run (-86.6 to -86.8 ps) does not take that branch.
A rerun of the stage with it was stopped during its hold repair, to give the
memory to the base's detailed routing. The branch's commands were then tried
by hand on the stage's database (a full global route with the stage's
settings, then ``repair_timing`` for setup with the 30 ps margin,
``detailed_placement`` and an incremental route, 4 threads, flow figures
with both corners loaded):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - Full route of the stage's database
     - -129.7
     - -2.81
     - -16.6
   * - After the extra setup repair (225 cells resized, 157 of them Vt
       swaps, 22 pin swaps, 316 s) and its incremental route
     - -63.3
     - -1.04
     - -16.6

The worst endpoint is then the decline merger's data gate enable
(``u_decline.out_data_gate.u_icg/ENA``, -63.3 ps), as in the base, and no
scheduler endpoint is among the worst six. Hold is left at -16.6 ps, which
the stage's hold repair had left. The final revision has no routed
database.

Mended RTL, global routing with the extra setup repair inside the stage
----------------------------------------------------------------------

The same sources were laid out again from synthesis at commit ddcd1ac, whose
global-route hook holds the extra setup repair (commit 6379873), with ``make
final-cts FLOW_CORES=6 ROUTE_CORES=10`` and ``make final-grt FLOW_CORES=6
ROUTE_CORES=10`` on a new machine, beside the base revision's thirteenth run
(``closure_base.rst``) up to its detailed routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to the clock stage
     - as in the run above: 121,422 cells at synthesis; clock stage 15 min
       15 s in its log, 3,605 hold buffers, setup -81.9 ps (TNS -0.23 ns)
       after the stage's repair
   * - Global routing and its repairs
     - 49 min 14 s, 5.2 GB. As in the run above up to the hold repair's
       incremental route: -94.9 ps before repair, -57.7 ps after both setup
       repairs (1,891,448 um in the full route of the repaired design), hold
       repair stopped with RSZ-0064 at -7.4 ps, then -218.4 ps after its
       route. The hook printed ``Setup -57.7 ps after the setup repair,
       -218.4 ps after the hold repair's routes`` and took the branch. Its
       repair found 267 failing endpoints, starting from -57.7 ps in its own
       view (worst ``u_decline.out_data_gate.u_icg/ENA``), and resized 143
       cells (108 Vt swaps), added 26 buffers and swapped pins on 10 cells
       in 229 s. After its incremental route: setup -82.3 ps (TNS
       -1.91 ns), hold -19.6 ps, and 43 pins over the 320 ps slew limit
       (worst 448.9 ps on a scan input in the scheduler's successor
       registers), flow figures with both corners loaded
   * - Overflow check before detailed routing (``scripts/check_overflow.sh``
       by hand on the stage log and report folder)
     - passed: last total overflow 0 in 2 congestion tables, no congestion
       report from the incremental routes

The extra repair took the stage from -218.4 to -82.3 ps, less than the
trial by hand above (-63.3 ps from a fresh full route), and hold ends at
-19.6 ps against -16.5 ps in the run above. The repair's own view began at
-57.7 ps, while the hook had measured -218.4 ps just before it, after
``estimate_parasitics -global_routing``; why the two views differ by
160 ps was not found in this run. The stage report of this database (``make final-report-timing
SFB_REPORT_STAGE=5_1_grt``, slow corner alone, functional mode), made after
the base's detailed routing, gives -32.7 ps, TNS -0.38 ns and hold -8.8 ps
(the run above: -158.3 ps, TNS -2.29 ns), worst again on the scheduler's
``release_low`` registers:

.. code-block:: text

   u_scheduler.g_entry[11].line_succ[0] (clock 530.4)             687.4
   OA22x2, AND4x1, AND4x2, AND4x1, AND4x1                         1167.3
   AO21x1, INVx1, AND3x1, AO21x1, AND2x2                          1418.1
   u_scheduler.release_low[11]/D (clock 1435.6), required         1385.5
   slack                                                           -32.7

The final revision has no routed database.

.. image:: final_revision_grt_extra_setup.png
   :alt: The final revision's global-route database with the extra setup repair, cells coloured by unit

Mended RTL, detailed routing stopped
------------------------------------

The global-route database of the run above was taken on to detailed routing
with ``make final-route FLOW_CORES=6 ROUTE_CORES=10`` (commit a4ef4a6, whose
stamps up to global routing matched, so only the router ran), with runs of
the rtl check (two jobs each) beside it from its sixth minute and a
synthesis-to-global-route run of the base (four threads) from 1 h 10 min. The router was stopped after round 9, at 3 h 4 min, because it was
not converging:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it (final revision)
     - Base, thirteenth run
     - Round time, final revision
   * - 0
     - 93,486
     - 74,430
     - 30 min 39 s
   * - 1
     - 32,190
     - 18,545
     - 36 min 48 s
   * - 2
     - 30,581
     - 16,006
     - 26 min 32 s
   * - 3
     - 11,112
     - 1,890
     - 18 min 23 s
   * - 5
     - 6,337
     - 375
     - 8 min 58 s
   * - 9
     - 4,029
     - 48
     - 14 min 38 s

The base routed clean after round 16. In the final revision the count fell
by about a tenth a round from round 5 on, and the router's CPU time per round
fell to 2.7 times its elapsed time at 10 threads, so the rest lay in a few
regions that the threads could not share. Peak memory was 47.8 GB in the
router (48.9 GB for the process), with up to 22 GB of swap in use. After
round 9, on 1,635,943 um of wire (base 1,547,295 um):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    150      0    124      0     13      0      9      0
   EOL                  0    110      0    127      0    129      0     37      0     10      0      0
   Metal Spacing       14     96      0    154      0     72      0     31      0     10      0      0
   Short                0    388     44    293      6    238      8     48      1     38      2      4
   eolKeepOut           0    435      0    436      0    702      0    177      0     57      0      3

The router's report after round 9, drawn over the global-route database
(``make picture PICTURE_ODB=.../5_1_grt.odb PICTURE_MARKERS=.../5_route_drc.rpt-9.rpt``):
the 4,029 violations lie in 141 tiles of 2 um, at most 255 in one; 3,969 of
them lie in the scheduler's block below the upper row of line RAMs, 155 to
200 um from the left edge and 70 to 145 um up (2,387 in the 20 um square at
160, 100 um), and 60 in ingress. That
block holds the logic that the final revision adds to the scheduler. In the
global-route database, cells (counted by their centres in squares of 20 um)
cover 79.7% of the square at 160, 100 um and 84.8% of the one above it,
with 184 and 283 clock tree cells, most on the trees of the scheduler's entry clock
gates, 206 hold buffers and 128 placement repair buffers in the first; in
the base's fourteenth run at global routing no square exceeds 77.4%, and the
square at 160, 100 um holds 50.2%. The next layout of the final revision
needs room there (a lower local density or a soft blockage) before it is
routed. The netlist of this run also carries the six unnamed
address registers that fail the rtl check (``closure_base.rst``, The rtl check
and the register arrays' read ports), so the revision is laid out again from
synthesis with the flow's new setting rather than routed on.

.. image:: final_revision_drt_round9.png
   :alt: The final revision's global-route database with the detailed router's violations after round 9 as a heat map, cells coloured by unit

Mended RTL synthesized with -nordff, to global routing
------------------------------------------------------

The final revision's sources were laid out from synthesis with the flow's
new synthesis setting (commit 619433a, ``make final-sources`` and ``make
final-grt FLOW_CORES=4 ROUTE_CORES=10``), beside the base's fourteenth run
(``closure_base.rst``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 121,652 cells (121,422 without ``-nordff``), 28,892 flip-flops; the
       rtl check passes on this netlist (``closure_base.rst``, The rtl
       check and the register arrays' read ports)
   * - Clock stage
     - 12 min 40 s, 2,698 hold buffers, setup -139.7 ps (TNS -0.72 ns)
       after the stage's repair (run above: -81.9 ps)
   * - Global routing and its repairs
     - 42 min 25 s, 5.1 GB; -120.1 ps before repair, -96.9 ps after the
       first setup repair, 1,912,864 um in the full route of the repaired
       design, 1,661 hold buffers, then -97.0 ps after the second setup
       repair and -97.5 ps (TNS -0.59 ns) with hold -8.4 ps after the hold
       repair's route (flow figures); the hook's extra setup repair did not
       run, since setup fell by only 0.5 ps; no pin over the slew limit in
       the stage's report; overflow check passed

The worst slack is 15 ps worse than the run above (-82.3 ps) and the total
a third of it (-1.91 ns). Counted as above, cells cover 84.3% of the 20 um
square at 120, 120 um, 83.4% of the one at 100, 120 um and 83.0% of the one
at 160, 80 um, with 249 to 284 clock tree cells in each: the crowding that
stopped the router above has moved, not gone. This database has not been
routed.

Mended RTL, clock gates held for the tree builder
-------------------------------------------------

The crowding above comes from the clock stage. The tree builder moves each
clock gate to the centre of the registers that it drives: in the database
above, 1,073 of 1,074 gates had moved (724 by more than 5 um) between the
placed and the clock-stage databases. The scheduler has three gates an
entry, and an entry's registers spread over 30 to 60 um along the bit
columns of its block, so the gates and their root buffers met where the
entries overlap: the 20 um square at 120, 120 um held fewer than 11 gates
after placement and 126 after the tree, with 277 clock buffers and 511
registers, at 84.2% of its area. A trial of the clock stage on the same
placement with the gates FIRM moved none of them. Trials on the clock-stage
database (flow figures, cells counted by their centres): the gates put back
where placement left them took the fullest square to 78.8%, and the gates
with their root buffers beside them to 74.0%.

The flow now holds the gates FIRM through the tree builder and frees them
after it, and a root buffer that is its gate's only load moves beside the
gate (``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``, commit f3fb132). The
final revision's stages from the clock tree on were run again from the
``-nordff`` placement above (``make final-route FLOW_CORES=4
ROUTE_CORES=10``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock stage
     - 11 min 57 s; 1,074 gates held and freed, 1,074 root buffers moved;
       3,480 hold buffers (run above 2,698), setup -169.0 ps (TNS -0.96 ns)
       after the stage's repair (run above -139.7 ps)
   * - Global routing and its repairs
     - 38 min 21 s, 5.1 GB; -165.6 ps before repair, -163.5 ps after the
       first setup repair, 1,886,558 um in the full route of the repaired
       design, -142.8 ps after it and -142.2 ps after the second setup
       repair; the hold repair found 2,399 endpoints, resized cells and
       added 13 buffers and stopped with RSZ-0064 at -10.9 ps (the scan
       input of ``u_ingress.overflow[37].addr[0]``); -143.5 ps (TNS
       -1.11 ns) after its routes (flow figures); overflow check passed
   * - Cell cover at global routing
     - fullest 20 um squares 80.2% at 120, 120 um, 76.2% at 100, 120 um
       and 75.8% at 140, 120 um (run above: 84.3%, 83.4% and 83.0%; the
       base's fourteenth run: 77.4% at most)

Setup lost 46 ps against the run above. One likely cause is that, with
the roots beside their gates, the wire from a root to its leaves is longer
than the tree builder planned; the paths have not been traced one by one.

Detailed routing (10 threads, the base's sign-off run and a clean-clone CI
run beside it for part of the time) converged: violations after each round

.. code-block:: text

   round   0      1      2      3     4     5    6    7    8    9   10   11  12  13  14  15  16  17  18  19  20  21
   viol.   82,176 20,163 18,146 2,816 1,530 1,010 721 572 461 324 157 108 44  19  11  11  16  16   7   1   1   0

0 violations after round 21, 1,612,545 um of wire, 2 h 13 min 36 s for the
stage, peak 48.6 GB for the process (47.4 GB in the stage's summary), with
up to 26 GB of swap in use while the base's sign-off ran beside its first
rounds; that sign-off was stopped after 20 minutes and run again later, since the
router then waited on swap (one reading of top showed it at 36% CPU). After round 9 the count was
324, against 4,029 for the old synthesis with the gates where the tree
builder put them (section Mended RTL, detailed routing stopped).

The router's database was repaired by swaps and taken to GDS (``make
final-gds FLOW_CORES=4 ROUTE_CORES=10``, swap script of commit cbca1ef; flow
figures, extracted parasitics): setup -126.0 ps (TNS -1.40 ns) and hold
-14.2 ps before the swaps; 181 setup swaps took the total to -0.73 ns and
left the worst path at -126.0 ps; 41 hold swaps took hold to -4.0 ps with 2
endpoints left; 135 slew swaps on 97, 49 and 47 nets in three passes, the
last with none kept. 313 cells changed master, none moved or added.

.. image:: final_revision_routed.png
   :alt: The final revision's final database after the swap repair, cells coloured by unit

Sign-off of the final revision's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slack, electrical, clocks and frozen groups were run alone first
(``signoff run signoff/shkhara_sfb_final.toml ... --only
slack,electrical,clocks,frozen``, 24 minutes at 12 jobs), their failing
items were listed in the pending list, and the full run followed (``make
signoff-final-run SIGNOFF_JOBS=14``, 48 minutes): ``SIGNOFF OPEN``, 26
checks passed, slack, clocks and electrical open on listed rows alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl, equiv, gatesim
     - rtl 6 of 6 with a full proof (28,988 registers, 1,130 RAM inputs),
       equiv 6 of 6, gatesim 24 of 24
   * - frozen
     - 4 of 4: ports, pins, pin order and outline unchanged against the
       base's present database
   * - routing, DRC, LVS
     - routing 6 of 6 (137,022 signal nets), DRC 3 of 3 (111 of 551
       windows; 55,823 markers in 16 rules that the check does not judge),
       LVS 7 of 7
   * - power, IR drop
     - 97.71 mW on the workload at SS (an estimate, abstract RAM models);
       VDD 2.45% (15.4 mV), VSS 2.10%
   * - slack (open)
     - setup -125.2 ps at SS on 16 of 59,673 endpoints (0.716 ns in all),
       worst ``fab_wr_ready`` to ``sfb_gate_copy_5/ENA``, a copy of the
       decline merger's clock gate; +25.1 ps at TT, +108.4 ps at FF; hold
       -4.0 ps at FF on 2 endpoints in both modes (scan inputs of the
       ingress's overflow table), +6.8 ps at SS, +4.3 ps at TT
   * - electrical (open)
     - 649 pins over 320 ps at SS, 705 at TT, 1,100 at FF in both modes,
       worst 523.3 ps at FF on the scan enables of the ingress's overflow
       table registers; capacitance within the limits
   * - clocks (open)
     - clk port registers 66.8 ps from their mean at SS in the func mode
       against 50 ps (30 of 1,262, the decline merger's output data
       registers earliest at 401.6 ps against 468.3 ps); clock slew
       133.9 ps at TT on 36 pins, worst ``u_decline.out_addr[0]``

Own checks with the final revision's arguments (``FINAL_CHECK_ARGS``: its
design description, ID 0x5FB00200 and the 53% target): floorplan (54.2%
routed utilization, 22,910 um2 of cells in 42,230 um2), Vt (SLVT 9.17% of
137,475 cells) and its fault case, the clock check's fault case, scan shift
and its fault case, and the four-state reset check and its fault case pass.
The clock check fails: skew 131.4 ps at SS and 86.6 ps at FF, insertion
422.7 to 554.2 ps at SS against at most 500 ps. The first scan shift run
failed in Verilator's own build, because it had inherited a ``--eval`` rule
from the make command that started it; run again from a plain make command,
it passed, as did its fault case.
