Closure of the base revision on the 49% outline
===============================================

The first routed run (``signoff_run.rst``) filled 61.4% of its core and its
detailed router ended its first round with 423,187 violations. This run takes
the frozen RTL through the flow again on an outline sized for 49% of that
run's routed cell area, with a sparser grid over the logic, scan stitched by
clock leaf after the tree, padding for pin access, a global-route derate, and a
repair stage on the routed database. Every stage ran at 8 threads in a clean
build folder, detailed routing and the repair stage at 12.

Outline and grid
----------------

The die is 278.64 x 185.76 um (commit de535e6), derived in the
specification's Outline section from 20,339 um2 of routed cells. The logic's
M5 and M6 straps moved from 5.4 to 10.8 um while each RAM keeps 5.4 um in its
own grid. The grid's via stacks and the routing resources that the global
router found on the two floorplans:

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run
     - This run
   * - Core area (um2)
     - 41,852
     - 49,773
   * - V2 cuts of the grid (one per M2-to-M5 stack)
     - 64,725
     - 41,238
   * - M3 resource per um2 of core, global router
     - 38.8
     - 40.9
   * - M4 resource per um2 of core, global router
     - 29.9
     - 31.1

Placement and scan
------------------

Cells carry one site of padding on each side, at a placement density of 0.60.
Global placement left 46.1% of the free core area in cells before the clock
stage (floorplan check on ``3_3_place_gp.odb``, 7 of 7 passed). Scan is stitched
after the tree, by leaf. The stitcher measures the other two orders on the same
flops:

.. list-table::
   :header-rows: 1

   * - Order
     - Hops between clock leaves, of 27,507
     - Scan hop length
   * - Placement order
     - 21,515
     - 51.2 mm
   * - By clock group before the tree (the earlier order)
     - 11,203
     - 207.0 mm
   * - By clock leaf (this run)
     - 3,939
     - 182.7 mm

At the clock stage hold repair then found 1,711 endpoints and placed one hold
buffer, against 5,637 for the placement order and 906 for the group order in
earlier runs (``scan_groups.rst``). The leaf order is still 3.6 times the
placement order's wire, because 3,932 leaves average seven flops and a leaf of
a clock gate spreads as wide as the gate's registers.

Clock tree
----------

The tree builder made 749 clock nets: the root and 748 gated nets. Setup after
the clock stage's repair is met with the flow constraints (WNS 0, TNS 0), and
hold repair found 1,711 endpoints and placed one buffer. The own clock check on
``4_cts.odb`` (placement estimates) fails both its targets:

.. list-table::
   :header-rows: 1

   * - Sinks of ``clk``
     - SS min, mean, max (ps)
     - SS spread (ps)
     - FF spread (ps)
   * - 27,452 registers
     - 449.6, 556.9, 609.9
     - 160.3
     - 105.5
   * - 10 RAMs
     - 582.4, 595.9, 617.9
     - 35.6
     - 36.0
   * - 1,066 port registers
     - 540.5, 557.6, 591.0
     - 50.4
     - 32.3

Grouped by the gate (or the root) above each register, the earliest groups are
the line buffer's two output stages (256 flops each, mean 506 to 509 ps) and
the latest are 8-flop link and allocation gates of scheduler entries (about
603 ps), which the tree builder gave two levels of buffers each; 384 gated nets
have eight sinks. In a scratch session, driving every gate of at most 16 sinks
straight from an ICGx3 removed 1,867 clock buffers from 576 gates and moved
the registers' 1st and 99th percentiles from 509.3 and 601.8 ps to 505.7 and
593.8 ps, with the earliest and latest register unchanged (449.6 and 609.9 ps,
the latter under a 32-sink gate). The same step in the clock stage of the flow
stopped the following repair with signal 11, so it was not kept.

Global routing
--------------

Global routing ran from the clock-stage database with two derates:

.. list-table::
   :header-rows: 1

   * - Derate (M2 and M3, M4 to M7)
     - Result
     - Clock rules dropped
   * - 30%, 20%
     - overflow left after two sets of ten rounds, stopped in the third set
     - 103
   * - 15%, 10% (kept, commit 9110309)
     - no overflow after the first set, 2,057,043 um of wire; usage M2 56.4%,
       M3 52.9%, M4 48.1%, M5 26.5%, M6 34.5%, M7 9.1% of the derated tracks
     - 2
  
The overflow sat in the scheduler's blocks north of the south line RAMs
(x 125 to 175 um, y 40 to 80 um), where each of 192 entries has gated clock
nets with the tree's double-spacing rule; the dropped rules are all on
scheduler ``alloc_clk`` nets.

The repair with global-route parasitics that followed the kept run took 40
minutes to bring 446 setup endpoints from -42.1 to -21.5 ps and then placed 10
hold buffers in 16 minutes for 12,261 hold endpoints (worst -137.3 ps on a scan
input, with the 20 ps margin), because each buffer is routed again as it goes
in. It was stopped, and commit 13cdab3 moved all repair to the routed design.
Global routing then ran again without repair and gave the same routes. Its
timing in the stage report (SS, functional mode, global-route parasitics):
setup WNS -271.3 ps, TNS -15.35 ns, hold -124.3 ps. The worst setup path leaves
``u_scheduler.direct_v`` through an AO21x1 that drives 33.7 fF with a 377 ps
slew, and its launch clock arrives 69 ps after its capture clock.

Detailed routing
----------------

Detailed routing runs without a round limit at 8 threads (``make gds
FLOW_CORES=8 ROUTE_CORES=8`` from the global-route database of commit
13cdab3). Pin access took under a minute. The router's progress through its
first round:

.. list-table::
   :header-rows: 1

   * - Share of the first round
     - Elapsed
     - Violations so far
     - Memory
   * - 10%
     - 4 min 21 s
     - 0
     - 16.3 GB
   * - 20%
     - 10 min 28 s
     - 0
     - 26.2 GB
   * - 30%
     - 15 min 11 s
     - 46,666
     - 33.9 GB
   * - 40%
     - 39 min 38 s
     - 46,666
     - 34.1 GB
   * - 50%
     - 48 min 56 s
     - 46,666
     - 37.6 GB
   * - 60%
     - 1 h 10 min
     - 90,020
     - 39.1 GB
   * - 70%
     - 1 h 42 min
     - 90,020
     - 40.3 GB
   * - 80%
     - 1 h 51 min
     - 123,411
     - 41.0 GB

The violations come in three parts of the round, each about a tenth of it,
and each took over 20 minutes where the other tenths took five to ten. From
about 1 h 45 min other runs shared the machine and up to 9 GB of swap was in
use, so the later times are not the router's alone. The round had not reached 90%
another 34 minutes later, when the session ended, so the round's end, its
later rounds and everything after them did not run. The router
writes where its violations lie only at the end of a round, so which tiles they
are in was not read; the global router's hot spot was the scheduler's two
blocks. The first routed run counted 423,187 violations at the end of its
first round at 61.4%.

Trial: lower density and root-only clock rules
----------------------------------------------

While the router ran, a trial from the floorplan lowered the placement density
from 0.60 to 0.55 and built the tree with ``-apply_ndr root_only``, and was
judged at the derate that had overflowed (30% and 20%). It was no better:
global routing still had overflow after its first set of ten rounds and had
dropped 68 clock rules, against 67 at the same point with the kept settings,
and it was stopped. Reading its logs showed why. In both runs the placer's
routability passes raised its target density to 0.6741 (GPL-0063), whatever
the setting below that, and the default tree already put its rule on nearly
the same nets (1,520 nets with a rule, against 1,509 with ``root_only``).
Neither setting therefore reached the scheduler's blocks. The scheduler's
density is set by the placer's routability passes, and a next run has to
bound those (their maximum density, or the passes themselves) rather than the
target density.

Second run: placement without routability passes, clock tree trials
--------------------------------------------------------------------

The second run restarts from synthesis (commit after 2b1872d) with the
placer's routability passes off, because the first run's passes raised the
target density over the scheduler's blocks. Timing-driven placement still
raised its target to 0.640 (GPL-0110). Global placement again left 46.1% of
the free core area in cells (floorplan check on ``3_3_place_gp.odb``, 7 of 7
passed), and synthesis to placement took 13 minutes at 8 threads.

The clock stage log shows why the gated registers arrive late. The tree
builder puts the 743 clock gates on a tree of their own, which it clusters as
macros (groups of up to 4, up to 93.6 um across), and the 8,638 ungated
registers on a second tree; below each gate it builds one more tree, with a
root and a sink level even for 8 registers. Each trial below rebuilt the
clock stage from the same placed database (``make cts-trial``) and was judged
by the own clock check at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree builder arguments
     - Registers min to max (ps)
     - RAMs max (ps)
     - Register spread (ps)
     - Port registers spread (ps)
     - Hold buffers
     - Setup WNS after repair (ps)
   * - BUFx4, BUFx8 and BUFx12 (first run's setting)
     - 455.6 to 609.1
     - 614.8
     - 153.5
     - 58.5
     - 158
     - -8.5
   * - BUFx12 only (kept)
     - 460.1 to 576.1
     - 597.4
     - 116.0
     - 46.3
     - 1,626
     - -8.3
   * - BUFx12, gates clustered by 16 within 50 um
     - 418.8 to 570.0
     - 558.9
     - 151.2
     - 80.6
     - 1,733
     - -37.3
   * - BUFx12, register clusters of 10 within 30 um
     - 455.6 to 570.8
     - 598.7
     - 115.2
     - 90.2
     - 1,512
     - -5.6

A fifth setting, ``-balance_levels``, is obsolete in this tree builder
(CTS-0132) and gave the first run's tree exactly, so it is not counted as an
attempt. The BUFx12 tree is kept, since only it brings the port registers
under the sign-off's 50 ps; it misses the own check's 60 ps skew (137.3 ps
over registers and RAMs at SS, 94.4 ps at FF) and 500 ps insertion (460.1 to
597.4 ps). The gate tree with larger clusters moved every arrival about 40 ps
earlier but spread the port registers further. The latest sink in every
trial is a line or tag RAM, which the clock stage hangs on the leaf that
matches its driving registers.

Global routing of the first tree's database (15% and 10% derate) ended with
no overflow after 13 min 37 s: 2,072,437 um of wire, M2 58.7%, M3 56.1% and
M4 48.6% of the derated tracks. It dropped the rule on 57 clock nets to clear
its last overflow, all of them first-level nets of scheduler ``alloc_clk``
gates, against 2 with the routability passes on. Without those passes the
scheduler packs more tightly, so the trade is open: detailed routing of this
run has not been measured.

Third run: clock rules, repair after global routing, detailed routing
----------------------------------------------------------------------

The third run starts from the second run's clock stage (BUFx12 tree, commit
f5afc95, rebuilt in a clean build folder with the same result: registers
460.1 to 576.1 ps, RAMs up to 597.4 ps, port registers spread 46.3 ps at SS).
Global routing with every rule that the tree builder set still cleared its
overflow only by dropping the rule on the scheduler's allocation clocks, so
the derates and the rules were tried from the clock-stage database
(``make grt-trial``):

.. list-table::
   :header-rows: 1

   * - Derates (M2 and M3, M4, M5 to M7)
     - Nets that keep the rule
     - Result of global routing
   * - 15%, 10%, 10%
     - all 1,515
     - overflow after the first set of rounds; the base revision's run
       was stopped with 33 rules dropped, the final revision's with 48
   * - 30%, 20%, 5%
     - all 1,515
     - overflow after the first set, 42 rules dropped when stopped
   * - 40% and 35%, 25%, 5%
     - all 1,515
     - overflow after the first set, 55 rules dropped when stopped
   * - 15%, 10%, 10%
     - 571 of 20 um or more
     - overflow after the first set, 18 rules dropped when stopped
   * - 30%, 20%, 5%
     - 571 of 20 um or more
     - overflow after the first set, 20 rules dropped when stopped
   * - 15%, 10%, 10% (kept, commit 74ade54)
     - 161 of 40 um or more
     - no overflow after 5 rounds of the first set, no rule dropped;
       1,933,372 um; M2 53.9%, M3 50.1%, M4 45.7%, M5 23.4%, M6 34.8%,
       M7 7.5% of the derated tracks; 7 min 42 s

The tree builder gives its double-spacing rule to every net of each gate's
own tree, 1,515 nets of which 1,152 lie in the scheduler and 780 span under
10 um. The rule is now removed before global routing from clock nets that
span under 40 um (``flow/clock_rules.tcl``). Higher derates on the lower
layers overflowed sooner, because the scheduler's pins hold those layers
whatever the derate.

Repair after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slew, capacitance and setup are now repaired with global-route parasitics
after global routing (``flow/post_global_route.tcl``, 10 ps setup margin),
and hold is left to the routed design. Global routing and repair took
12 min 27 s at 12 threads with a peak of 5.0 GB:

.. list-table::
   :header-rows: 1

   * - Flow figure, global-route parasitics
     - Before repair
     - After repair
   * - Setup WNS, TNS
     - -95.5 ps, -7.49 ns
     - -36.0 ps, -0.064 ns
   * - Hold WNS (flow constraints, both corners)
     - -35.1 ps
     - -35.1 ps
   * - Pins over the 320 ps slew limit
     - 31 nets found
     - 8 pins (3 at 443 ps, 5 clock gate scan enables up to 322.7 ps)

Repair inserted 49 buffers on 31 slew violations, then worked on 505
setup endpoints (33 buffers, 392 cells resized, 290 of them to another
threshold voltage, 5 cloned). The stage report with the functional
constraints at SS (``make report-timing SFB_REPORT_STAGE=5_1_grt``) gives
setup -32.1 ps on 2 endpoints and hold -3.4 ps. Both failing endpoints are
the decline merger's clock gates (``u_decline.out_data_gate`` and
``out_addr_gate``), whose enables come from ``fab_wr_ready``: the port's
input delay is counted from the port registers' clock at 562.2 ps, while the
gates' own clock pins, high in the tree, see the edge at 312.0 and 359.1 ps.

.. image:: closure_base_grt.png

Why detailed routing is slow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing of a window of the scheduler (x 125 to 175 um, y 40 to
80 um), with the cells outside it dropped (``make route-window``), measured
the router's work per cell on each database at 4 threads:

.. list-table::
   :header-rows: 1

   * - Database of the window
     - Cells
     - First round: violations, CPU time, elapsed
   * - Placement, before the tree and scan stitching
     - 4,601
     - 3,715, 5 min 15 s, 1 min 29 s (0 violations after 5 rounds,
       5 min 43 s in all)
   * - Clock stage, every rule
     - 5,546
     - stopped at 30% of the round after 13 minutes
   * - Global route, rules of 40 um and more
     - 5,546
     - 6,851, 39 min 37 s, 11 min 52 s
   * - The same without the scan connections
     - 5,546
     - 4,495, 28 min 28 s, 7 min 41 s
   * - The same without the clock nets
     - 5,546
     - 4,227, 24 min 52 s, 6 min 44 s

The window routes clock nets on the signal layers, since it loads no
timing, and the later windows ran on a busier machine than the first. The
rule on short clock nets made the router slowest, and once it was removed
the scan connections and the clock nets each still took about a third of
the round's CPU time. The scan order by clock leaf makes 183.3 mm of hops,
against 51.3 mm in placement order (stitcher report of this run).

Detailed routing
~~~~~~~~~~~~~~~~

Detailed routing runs from the repaired global-route database at 12 threads
(``make route ROUTE_CORES=12``, commit 74ade54) with the router's
violations written after every round. Each round so far:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations at its end
     - Elapsed
     - CPU time
   * - 0
     - 110,852
     - 39 min 37 s
     - 7 h 34 min
   * - 1
     - 48,067
     - 55 min 14 s
     - 10 h 24 min
   * - 2
     - 46,592
     - 47 min 46 s
     - 9 h 9 min
   * - 3
     - 26,533
     - 57 min 39 s
     - 9 h 40 min
   * - 4
     - 22,749
     - 48 min 43 s
     - 7 h 27 min

Round 5 had just started when this record was written, and the run ended
there with the session, so the router had not converged after about four
hours and ten minutes.
The first round took 39 min 37 s, against well over two hours on the first
run of this outline, in which the tree's rule stayed on every clock net and
global routing had to drop it on the congested nets. The router's own peak
was 47.8 GB in the first round. The machine then had no free memory, and
from the second round on up to 17.9 GB of swap was in use with the router
alone, and up to 24.4 GB while a CI run shared the machine in round 3, so the router
does not yet fit the 48 GB machine at 12 threads, and the later rounds ran
slower than they would have in memory.

The report after round 1 keeps 10,000 markers of each kind, 36,752 of the
48,067. They lie on M2 (11,498), M3 (9,980) and M4 (8,445), mostly
end-of-line keep-out, shorts and metal spacing, and they gather in two
places: the ingress west of the south-west line RAMs and the scheduler's
block north of the south line RAMs, where the window runs above also found
the router slowest.

.. image:: closure_base_drt.png

Fourth run: scan order by nearest neighbour
-------------------------------------------

The window runs above showed the scan connections taking about a third of the
router's time in the scheduler, and the order by whole clock leaves made 3.6
times the hop length of the placement order, because a leaf of a clock gate
spreads as wide as the gate's registers. The stitcher's new order (commit
551ded8, ``SFB_SCAN_ORDER = near``) goes from each flop to the remaining flop
of least cost: the hop length, plus 4 um for a hop onto another clock leaf
and 0.1 um for each ps by which that leaf's clock arrives later than the
current one (slow corner, placement estimates), since a later capture clock
is what makes a hop miss hold. A compact leaf is so taken in one run, and a
wide one in pieces. The whole flow was rebuilt from synthesis in a new build
folder with the settings of commit 551ded8 (8 threads to the clock stage, 10
for global and detailed routing). The stitcher measures the other orders on
the same flops after the tree:

.. list-table::
   :header-rows: 1

   * - Order
     - Hops between clock leaves, of 27,507
     - Scan hop length
     - Hold buffers at the clock stage
   * - Placement order
     - 21,094
     - 51.3 mm
     - 5,637 in an earlier run (``scan_groups.rst``)
   * - By clock group before the tree
     - 10,208
     - 207.4 mm
     - 906 in an earlier run
   * - By whole clock leaf (third run)
     - 3,500
     - 183.3 mm
     - 1 in the third run
   * - Nearest neighbour, 4 um and 0.1 um/ps (this run)
     - 10,728
     - 56.7 mm
     - 3,965
   * - Nearest neighbour, 4 um and 1 um/ps (clock-stage trial, ``make cts-trial``)
     - 9,478
     - 71.6 mm
     - 2,706

The hold buffers at the clock stage are counted with placement estimates and
the flow constraints; the worst hold endpoints before repair were scan inputs
in the packer's read hold registers (-32.0 ps). The trial with the larger
skew weight saved 1,259 buffers for 14.9 mm more hop wire, and the run went on
with the first setting. The clock stage took 9 min 9 s; its repair left setup
at -8.3 ps (flow figure), and the own clock check gave the same tree as the
third run: registers 460.1 to 576.1 ps, RAMs to 597.4 ps, spread 137.3 ps at
SS and 94.4 ps at FF, port registers 46.3 ps at SS and 25.3 ps at FF.

Global routing, with the clock rule kept on the 161 nets of 40 um and more:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (commit 74ade54)
     - Fourth run (commit 551ded8)
   * - Rounds to clear overflow
     - 5 extra rounds
     - 3 extra rounds, no rule dropped
   * - Global routing time
     - 7 min 42 s
     - 1 min 48 s
   * - Wire
     - 1,933,372 um
     - 1,801,192 um
   * - M2, M3, M4, M5, M6, M7 of the derated tracks
     - 53.9, 50.1, 45.7, 23.4, 34.8, 7.5%
     - 51.3, 48.4, 43.1, 20.2, 29.9, 5.3%
   * - Setup before and after repair (flow figure)
     - -95.5 and -36.0 ps
     - -94.2 and -30.5 ps
   * - Pins over the slew limit after repair
     - 8
     - 4 (up to 345.8 ps)
   * - Stage report, SS, functional mode
     - -32.1 ps on 2 endpoints, hold -3.4 ps
     - -38.6 ps on 50 endpoints (TNS -0.856 ns), hold -4.1 ps

The whole global-route stage with its repair took 7 min 39 s at 10 threads
with a peak of 4.7 GB, and left 122,922 standard cells (R 68,065, L 44,476,
SL 10,381). The worst path now runs from ``u_scheduler.ret_onehot[172]`` to
the ingress ``way_valid`` registers, through a BUFx3 that drives 69.1 fF with
a 260.6 ps slew; the decline merger's clock gates follow at -11.5 ps.

.. image:: closure_base_near_grt.png

Window routing of the same scheduler window (x 125 to 175 um, y 40 to 80 um,
4 threads, ``make route-window``) on this global-route database kept 5,862
cells, 316 more than in the third run's window because of the hold buffers,
and its first round ended with 4,457 violations in 25 min 30 s of CPU time
and 6 min 51 s elapsed, against 6,851, 39 min 37 s and 11 min 52 s on the
third run's database: 35% fewer violations and 36% less CPU time.

Detailed routing at 10 threads from the repaired global-route database
(``make route ROUTE_CORES=10``):

.. list-table::
   :header-rows: 1

   * - Round
     - Violations at its end
     - Elapsed
     - CPU time
   * - 0
     - 85,833 (third run: 110,852)
     - 37 min 12 s
     - 5 h 58 min (third run: 7 h 34 min)
   * - 1
     - 26,471 (third run: 48,067)
     - 55 min 14 s, with up to 16.6 GB of swap in use and the window
       runs below beside it
     - 8 h 36 min (third run: 10 h 24 min)

The router's memory rose with the round's progress, not with its threads: 16.4
GB at 10% of round 0, 26.4 GB at 20%, 33.8 GB at 30%, 37.6 GB at 60%, 44.6 GB
at 80%, and a peak of 47.4 GB in round 0 at 10 threads, against 47.8 GB at 12
threads in the third run, so the memory follows the routed design rather than
the thread count (the window above grew from 1.5 GB before routing to 4.6 GB
for 5,862 cells at 4 threads). Fewer threads therefore do not bring the router
inside 48 GB, and swap was in use again from the end of round 0.

The run was stopped after round 1 to start the fifth run below. The report of
round 1 keeps 25,055 markers (end-of-line keep-out capped at 10,000, 4,934
shorts, 4,306 metal spacing, 2,732 end-of-line spacing, 1,420 cut spacing):
9,405 on M2, 6,894 on M3 and 5,450 on M4. Half of them lie in two places, as
in the third run: the ingress between x 20 and 80 um and y 40 and 80 um, just
north of the south-west line RAM (17.2% of the markers in the 20 um square at
x 40, y 60 alone), and the scheduler at x 120 to 180 um, y 60 to 80 um, north
of the south line RAMs.

.. image:: closure_base_near_drt.png

Router memory
~~~~~~~~~~~~~

Two more window runs of the same scheduler window and database, each stopped
after its first round, tried the C library's heaps as the cause of the growth:

.. list-table::
   :header-rows: 1

   * - Allocator
     - Round 0 violations
     - CPU time, elapsed
     - Memory at the end of round 0, peak
   * - C library, default heaps
     - 4,457
     - 25 min 30 s, 6 min 51 s
     - 3,471 MB, 4,557 MB
   * - C library, two heaps (``MALLOC_ARENA_MAX=2``)
     - 4,457
     - 27 min 36 s, 7 min 38 s
     - 2,485 MB, 3,364 MB
   * - jemalloc (``LD_PRELOAD``)
     - 4,457
     - 26 min 28 s, 7 min 8 s
     - 1,626 MB, 3,635 MB

The routing is the same with each allocator, and in the window the growth
over the 1.5 GB held before routing fell from 3.1 GB to 1.9 GB with two heaps.
The later two ran while the full router was swapping, so their times are not
comparable with the first. The full design did not follow the window: with
two heaps at 10 threads (commit a79c9ed) the router held 16.5 GB at 10% of
round 0 and 26.4 GB at 20%, as without them (16.4 and 26.4 GB), and reached
10% in 7 min 26 s against 2 min 12 s, at 592% of CPU with 16% of it in the
kernel, the heaps' locks serialising its threads. That run was stopped after
14 minutes and the setting taken out again, so the router's memory grows with
the routed design itself, and a window is no judge of it.

Fifth run: clock rule on the trunk alone
----------------------------------------

The final revision still dropped one clock rule at the 40 um length with this
scan order (``final_revision.rst``), so the rule is now also removed from
every clock net below a clock gate (``SFB_CLOCK_RULE_SCOPE = trunk``): 12 nets
of the trunk keep it and 1,490 nets below gates lose it. From the fourth
run's clock stage, global routing at 10 threads ended with no overflow after
3 extra rounds and no rule dropped, in 1 min 57 s, with 1,801,256 um, M2
51.4%, M3 48.5%, M4 43.2%, M5 19.8%, M6 29.0% and M7 4.9% of the derated
tracks. Its repair took setup from -108.0 to -6.4 ps (flow figures, TNS
-0.007 ns) with 40 slew buffers, 34 setup buffers and 355 cells resized, 236
of them to another threshold voltage; the stage took 8 min 37 s with a peak of
4.7 GB. The stage report (SS, functional mode) gives setup -8.4 ps on 3
endpoints (the decline merger's two clock gate enables and
``u_regs.read_hold[6]``, TNS -0.015 ns), hold -15.2 ps, and 122,908 standard
cells (R 68,125, L 44,488, SL 10,295).

Detailed routing at 10 threads from this global-route database (``make route
ROUTE_CORES=10``, commit ea9df8a, the same settings as a79c9ed for this
stage), with the result read below:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations at its end
     - Elapsed
     - CPU time
   * - 0
     - 74,884 (fourth run 85,833, third run 110,852)
     - 26 min 56 s
     - 4 h 12 min
   * - 1
     - 17,950 (fourth run 26,471, third run 48,067)
     - 28 min 42 s
     - 4 h 26 min
   * - 2
     - 15,803 (third run 46,592)
     - 19 min 35 s
     - 3 h 1 min
   * - 3
     - 2,038 (third run 26,533)
     - 9 min 48 s
     - 1 h 29 min
   * - 4
     - 921 (third run 22,749)
     - 2 min 47 s
     - 18 min
   * - 5 to 11
     - 614, 503, 442, 358, 351, 158, 93
     - 17 min 16 s in all
     - 39 min
   * - 12 to 15
     - 60, 23, 23, 23
     - 19 min 32 s in all
     - 21 min
   * - 16 to 20
     - 4, 4, 9, 3, 3
     - 10 min 54 s in all
     - 57 min
   * - 21 to 26
     - 1 after each
     - 4 min 0 s in all
     - 17 min
   * - 27
     - 0
     - 59 s
     - 6 min 42 s

Clock stage trials on the tree's size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between placement and global routing the design gains 11,346 cells and 1,857
um2: 6,801 clock buffers (1,258 um2, all BUFx12), 3,965 hold buffers (404
um2) and 580 repair buffers. In the scheduler's block north of the south line
RAMs (x 120 to 160 um, y 60 to 80 um) 528 clock buffers and 194 hold buffers
join, and the 10 um squares there go from 49 to 55% cell area after
placement to 70 to 78% after the clock stage, with about 1,600 pins each
against 1,238 on average: the block with most pins per area on the die. In
the ingress hot spot the square at x 40, y 60 goes from 53 to 66%. The
busiest nets of the ingress hot spot in the fourth run's round 1 report are
the overflow table's write buses (``u_ingress.overflow[*].addr``, one buffer
driving 14 to 16 entries' D pins over about 25 by 18 um) and its scan enable
and clock gate enable trees. Under each of the scheduler's 576 small clock
gates (8 or 16 registers) the tree builder puts a root and a sink level of
BUFx12, 3 or more buffers for 8 flops. Two trials rebuilt the clock stage
from the same placed database (``make cts-trial``, 4 threads), judged by
the own clock check at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers the tree builder created
     - Registers min to max (ps)
     - Spread over registers and RAMs, SS and FF (ps)
     - Port registers, SS (ps)
     - Hold buffers
   * - BUFx12, every gate's own tree (this run)
     - 4,687
     - 460.1 to 576.1
     - 137.3 and 94.4
     - 46.3
     - 3,965
   * - The 576 gates of fewer than 24 registers drive them unbuffered as
       ICGx4 (``SFB_CTS_GATE_MIN_SINKS = 24``, ``SFB_CTS_SMALL_GATE``)
     - 2,959
     - 356.2 to 580.8
     - 224.6 and 149.6
     - 99.5
     - 4,691
   * - BUFx4 at the sink level (``-sink_clustering_buffer``)
     - 6,350
     - 468.6 to 622.8
     - 174.5 and 118.6
     - 73.3
     - 42

Leaving the small gates unbuffered takes 1,728 buffers out, but the tree
builder does not balance the unbuffered gates against the rest, so their
registers arrive about 100 ps early and the spread grows. The BUFx4 sink level
needs more buffers and a later tree, yet nearly no hold buffers. Neither is
kept. The first was an option of ``flow/pre_cts.tcl`` at commit e979e2e and
was taken out again, so that the clock stage's inputs are those of the routed
database of the fifth run.

The fifth run's routing result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing converged: round 27 ended with no violation, and the router's
own antenna check found none, 2 h 22 min 43 s after the stage started (CPU
15 h 18 min, 665% of the 10 threads). Rounds 0 to 3 took 85 minutes; from
round 4 on each round took seconds to 10 minutes. The router's own peak was
47.7 GB, in round 1; the machine had up to 5.3 GB of swap in use during the
run, while two clock-stage trials shared it, so the router still does not fit
48 GB without swap. Against the fourth run the fifth differs only in the
clock rule (12 nets keep it, 161 before), and its round 0 fell from 85,833 to
74,884 violations and from 5 h 58 min to 4 h 12 min of CPU.

The repair of the routed design (``flow/eco.tcl``) was started on this
database at the end of the session and read, with OpenROAD's own extraction,
setup -92.1 ps (TNS -3.70 ns) and hold -33.1 ps before repair (flow figures);
it then placed 95 slew buffers and 2,438 hold buffers and resized 143 cells,
and sent 5,482 nets to be routed again. Its detailed routing, run on the whole
routed database, counted 2,951,113 violations at 30 to 50% of its round 0,
so the incremental routing did not start from the existing routes as the
script intends; it was stopped at the end of the session. The routed design
therefore has no repaired figures, no final database and no sign-off run, and
the ECO stage's routing step needs rework before it can serve.

Sixth run: the fifth rebuilt, and the repair with held wires
------------------------------------------------------------

The machine was replaced between sessions, so the base was rebuilt from
synthesis at commit b017d38, whose stage inputs are the fifth run's, with
``make route ROUTE_CORES=10 FLOW_CORES=8``. Synthesis to the end of global
routing took 33 minutes. Global routing gave the same 1,801,256 um and the same
repair, setup -108.0 ps to -6.4 ps (flow figures), and detailed routing the
same 74,884, 17,950 and 15,803 violations after rounds 0 to 2 and none after
round 27, so the flow repeats exactly at these thread counts. The router took
2 h 43 min 31 s this time (2 h 22 min 43 s in the fifth run), with the same
peak of 47.8 GB and up to 2.7 GB of swap in use with nothing else running. It
left 1,542,020 um of wire, and its own antenna check found no violation.

The repair of the routed design (``make eco``, commit ba84873) read setup
-92.1 ps (TNS -3.70 ns) and hold -33.1 ps before repair with OpenROAD's
extraction, as in the fifth run, and repaired in about 8 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result (flow figures)
   * - Slew and capacitance
     - 95 buffers on 100 nets over the slew limit
   * - Setup, 193 endpoints
     - 143 cells resized, 2 cloned, 7 pin swaps; -92.1 ps to -27.9 ps, 2
       endpoints left, both ``u_decline.out_data_gate.u_icg/ENA`` from
       ``fab_wr_ready``
   * - Hold, 2,457 endpoints at -33.1 ps
     - 2,438 hold buffers, none left below the 5 ps margin
   * - Legalization
     - 2,669 new or resized cells, every other cell locked
   * - Wires kept and dropped
     - 5,489 nets with changed pins; 93,299 nets held as special wires with
       1,732,030 shapes; 24,470 nets routed again because their M1 to M3
       wires pass within 0.3 um of a new or changed cell, and 968 because
       they reach a port

The held-wire method routed the kit's gcd design to no violation after four
rounds (12 hold buffers, 24 changed nets, 276 held, 143 routed again). On this
design the nets routed again carry 781,380 um, half of the routed wire, and
round 0 ended with more violations than a whole new route, in 21 min 49 s with
a peak of 47.8 GB and up to 8.3 GB of swap:

.. list-table::
   :header-rows: 1

   * - Round 0 violations
     - M2
     - M3
     - M4
     - M5 to M7
     - Vias
   * - Short
     - 14,076
     - 7,906
     - 4,134
     - 1,238
     - 1,102
   * - End-of-line keep-out and end-of-line
     - 20,167
     - 8,627
     - 8,157
     - 2,037
     - 0
   * - Spacing and recheck
     - 8,870
     - 8,132
     - 2,636
     - 880
     - 2,775

With 215 spacing violations on M1, 90,952 in all (the whole route's round 0:
74,884). Round 1 had reached 20%
after 4 minutes when the run was stopped: at the pace of the whole route it
would have ended near the end of the session's landing time, with the fill,
the final database and the sign-off still to run. The held wires block the
tracks that the 30,927 nets need, so the method does not save the router work
at this size. A count on the same repair (the script up to the choice of nets,
at 10 threads, which again gave 2,669 cells and 5,489 changed nets) shows how
many of the 117,769 other nets without a port have M1 to M3 wire within each
clearance of a new or changed cell:

.. list-table::
   :header-rows: 1

   * - Clearance (um)
     - 0
     - 0.05
     - 0.1
     - 0.2
     - 0.3
   * - Nets near a changed cell
     - 11,147
     - 13,804
     - 15,831
     - 20,920
     - 24,470

Even with no clearance, 16,636 nets would be routed again, because 2,438
hold buffers sit among wired cells all over the die. So the next attempt has
to cut the hold buffers after routing before it cuts the clearance. The
global-route stage repairs setup only, and its flow figure for hold was
already -35.7 ps (-33.1 ps extracted here), so hold repaired at that stage,
before the router, would leave the routed repair little to add.

So that the routed design could be judged at all, ``make gds SFB_ECO=skip``
(commit 5983c4e) took the router's database on to the fill, the final database
and the GDS without the repair, and ``make signoff-run`` judged it.

The sixth run's sign-off, without the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill, the final database and the GDS took 7 minutes, and ``make
signoff-run SIGNOFF_JOBS=12`` 38 minutes: **SIGNOFF FAIL**, 20 checks passed;
failed routing, IR, DRC, LVS, clocks and electrical; open slack and goals.
Routing, DRC and LVS failed only on rows of the pending list under which
nothing fails any more, so those rows are gone from it. Sign-off figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Routing
     - 0 of 122,248 signal nets open, 0 shorts, 0 rule violations,
       1,540,359 um of wire, 1,767,325 vias
   * - DRC
     - 258 rules of the kit's deck on 107 of 532 windows: no judged marker
       (52,496 markers in 17 rules that stock blocks break too, not judged)
   * - LVS
     - 0 shorts, 0 of 122,250 nets open, 0 of 1,030 ports without a label
       (the kit has no LVS deck: metal and vias traced to the cells' pins)
   * - Setup, func
     - -92.1 ps at SS (191 of 56,590 endpoints, 3.517 ns in all; worst
       u_ingress.hb_slot_index[0] to u_ingress.rsp_addr[9]), +105.3 ps at
       TT, +166.5 ps at FF
   * - Hold, func and shift
     - -26.8 ps at SS (27 endpoints), -25.5 ps at TT (115), -33.1 ps at FF
       (787, worst u_ingress.in_data[191] to the line RAM 2's wd_in[63])
   * - Clocks
     - port registers of clk within 35.2 ps of their mean at SS, 24.4 ps
       at TT, 19.3 ps at FF (limit 50 ps), mean arrival 479.7 ps at SS; clock slew 157 ps at TT
       on 119 of 27,516 pins against 60 ps
   * - Electrical
     - capacitance within the limits; every scan input has its port buffer;
       slew over 320 ps at 855 pins at SS, 735 at TT, 1,218 at FF, worst
       440.6 ps on the ingress overflow table's scan enables
   * - IR (static)
     - VDD 3.04% (19.2 mV) at the line RAM line_ram[6], VSS 2.99% at
       line_ram[2], against 3%
   * - Power, workload at SS
     - 94.25 mW, 62.41 mW of it in the RAMs (estimate, abstract RAM models)
   * - Equivalence, gate simulation, bench, coverage, mutants, crossings,
       grid, macros, placement, structure, constraints
     - passed

With the pending list brought up to date (seven rows removed, the VDD drop
added, commit a6e29d1), a second ``make signoff-run`` on the same database
gave **SIGNOFF OPEN**, 23 checks passed, with ir, slack, clocks, electrical
and goals open and every failing item on the pending list. That is not a
sign-off: the open items have not had the three attempts each that the
closure asks for.

The own checks on the same final database (``make own-checks``): floorplan 7
of 7, with 50.7% routed utilization (20,795 um2 of cells in 41,043 um2 of
core less RAMs), 1,028 pins in order and 27,515 scan flops in eight chains;
SLVT share 8.38% (10,295 of 122,908 cells); the clock check fails, with clk
at 437.4 to 577.8 ps and 140.3 ps of spread at SS (100.2 ps at FF) over
registers and RAMs and 44.4 ps over the port registers. The hand-off views of
the base (``make views-revision VIEWS_NAME=base``) were written from this
database in 6 minutes.

Against the first routed run on the old outline, this one has no routing
short or open, no judged DRC marker and no LVS short (were 108,024 shorts,
12,367 markers and 2,658 shorted nets), port registers within 50 ps of their mean (were
55.4 ps), and setup at SS -92.1 ps (was -382.6 ps) without any repair after
the router. What fails is what the repair stage would address (setup at SS,
hold, slew), the clock tree's slew and spread, and the VDD drop, 0.04 points
over at a line RAM after the straps over the logic were spread to 10.8 um.

.. image:: closure_base_routed.png
   :alt: Base revision after detailed routing in the sixth run, cells coloured by unit

Power grid trials on the sixth run's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's drop map of the sixth run has two kinds of hot spot: the RAMs
themselves (19.2 mV at line RAM 6) and the standard-cell row along the tag
RAMs' halo edges (18.4 mV at (37.58, 134.73) um), while the rest of the logic
stays under about 10 mV. The floorplan stage's log explains the second: the
grid generator warned eight times (PDN-0195) that it removed the M2-to-M5 via
stacks at x = 24.25, 35.05, 45.85 and 56.65 um on the rails at y = 51.035 and
134.725 um. The RAM grid's region starts 2.0 um from each tag RAM, 0.075 um
beyond those rails, and cuts the logic's M5 straps short of the stacks'
enclosure, so these rails are fed from stacks about 35 um apart. For the
first, the RAMs' M4 supply pins reach the M6 straps through M5 runs of up to
5.4 um, since M6 stands at 10.8 um over the RAMs as over the logic.

Each variant of ``flow/pdn.tcl`` was built by the grid generator on a copy of
the sixth run's final database, with the old grid removed, and analysed with
OpenROAD's static drop analysis with every M9 strap as a source. The load is
an own one and heavier than the sign-off's (a toggle rate of 0.2 on every net
and 6 mW for each RAM, 145 mW in all), so the figures compare the variants
with each other and are not sign-off figures:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop at a RAM
     - Worst drop at a standard cell
     - Stacks removed (PDN-0195)
   * - Sixth run (RAM grid halo 2.0 um, M6 at 10.8 um everywhere)
     - 28.4 mV
     - 41.3 mV
     - 8
   * - RAM grid halo 1.8 um
     - 28.4 mV
     - 26.8 mV
     - 0
   * - M6 at 5.4 um over the RAMs
     - 18.6 mV
     - 41.0 mV
     - 8
   * - Both
     - 18.6 mV
     - 26.8 mV
     - 0
   * - M6 at 5.4 um and M7 at 10.8 um over the RAMs
     - 23.5 mV
     - 40.9 mV
     - 8

The halo of 1.8 um gives the rails their stacks back and the M6 straps at
5.4 um over the RAMs cut the RAMs' drop by a third; M7 straps in the RAM grid
made the RAMs' drop worse, since they replace the logic's M7 there and meet
M8 at fewer points. Both accepted changes are in ``flow/pdn.tcl`` for the next
run. They change the floorplan, so the seventh run, which restarted at global
routing, still has the sixth run's grid.

Seventh run: hold and a second setup repair before detailed routing
-------------------------------------------------------------------

The sixth run showed two things about the global-route stage. Its repair
read setup -6.4 ps on the incremental routes, but a full global route of the
same repaired placement, run in a trial on its database, read -58.5 ps
(TNS -0.40 ns) and the routed design -92.1 ps; and the stage repaired no hold,
so 2,438 hold buffers were left to the routed design, where routing them did
not converge. The same trial then repaired hold on the full route to the
5 ps margin in 16 minutes (+2.4 ps after legalizing and routing the buffers
incrementally), so the old note that hold repair there routes each buffer at
a rate of 10 in 16 minutes no longer holds on this outline, which has no
overflow.

``flow/post_global_route.tcl`` (commit 1302741) now repairs slew,
capacitance and setup on the first routes as before, routes the repaired
design again in full, and repairs slew, setup (30 ps margin, for the gap
between a full route and extraction) and hold (5 ps margin) against that
route before it writes the guides. The seventh run restarted at global
routing from the sixth run's clock-stage database (``make route
ROUTE_CORES=10 FLOW_CORES=8``; synthesis to the clock tree unchanged) and the
stage took 35 min 17 s with a peak of 4.9 GB. Flow figures at SS with
global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Hold WNS
     - Changes
   * - First routes, before repair
     - -108.0 ps (TNS -5.24 ns)
     - -35.7 ps
     -
   * - First repair, incremental routes
     - -6.4 ps
     - -35.7 ps
     - 40 slew buffers on 29 nets; 343 setup endpoints
   * - Full global route of the repaired design (1,802,549 um)
     - -58.5 ps (TNS -0.40 ns)
     - -33.4 ps
     -
   * - Second repair
     - -3.9 ps, 2 endpoints
     - -11.5 ps
     - 18 slew buffers on 11 nets; 389 setup endpoints: 367 cells resized
       (283 of them to another threshold voltage), 86 buffers, 4 clones,
       37 pin swaps, 3 buffers removed; 2,479 hold endpoints: 2,477 hold
       buffers in 19 min 17 s

Detailed routing from these guides (10 threads, from 13:12) counted, after
each round:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 10
     - 20
     - 27 to 42
     - 43 to the limit
   * - Violations
     - 76,879
     - 19,144
     - 17,148
     - 2,972
     - 342
     - 12
     - 2
     - 1

The first rounds followed the sixth run's (74,884, 17,950 and 15,803), with
2,656 more cells, but the last violations did not clear. From round 27 two
remained: a metal spacing fault on M3 between a signal net and tag RAM 0's
obstruction on the RAM's lower edge, near (28.2, 136.8) um, and an M4 spacing
fault between a signal net and a VDD strap at (56.60, 61.27) um. From then on
each stubborn-tile round took 2 to 7 minutes on one or two workers. The router
stopped at its round limit after 3 h 26 min 24 s with one violation left, the
M3 fault at the tag RAM edge ((28.73, 136.79) um, net24133), and 1,551,232 um
of wire. It peaked at 47.85 GB, with 1.1 GB of swap in use before a CI run on
a clean clone started beside it and up to 4.4 GB after. The routed database
therefore carries one router violation; it was neither repaired nor signed
off within the session, and the sixth run's sign-off stays the latest. The
RAM-edge fault sits where the new grid's 1.8 um halo changes the straps, so
the next run, which starts at the floorplan with the new grid, is judged on
it again.

OpenROAD's extraction of this routed database, with both corners loaded and
the flow's constraints (the repair stage's first report, run on its own),
reads setup -97.6 ps (TNS -2.25 ns) and hold -14.8 ps, against -92.1 ps
(TNS -3.70 ns) and -33.1 ps on the sixth run's. Hold before routing cut the
hold miss by more than half and the setup repair against the full route cut
the total setup miss by 39%, but not the worst path: the worst endpoint is now
``u_scheduler.direct2_seq[4]`` at -97.6 ps, then ``u_ingress.lk_smatch[23]``
(-72.8 ps) and ``u_ingress.rsp_addr[8]`` (-67.4 ps), all of which read within
the 30 ps margin with global-route parasitics. So for these paths the gap
between a full global route and extraction is about 100 ps, not 34, and a
larger flat margin at that stage would spend area on every path to reach a
few; the paths have to be read one by one, which was not done in this session.
