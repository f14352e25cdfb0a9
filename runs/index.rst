Runs
====

Each run that decided something has a record in this folder. Slack figures are setup slack at the slow corner
(SS, 0.63 V, 100 C) with 30 ps of uncertainty, from the project's stage report (``make report-timing``), with
ideal clocks up to placement and propagated clocks after the tree. Hold is the worst hold slack at FF with the
flow constraints. The early sign-off run (``make early``) on the trial placement passed lock, placement (taps),
exceptions, constrained and sdc in both modes (SIGNOFF PARTIAL, as an early run always is).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Entries
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2, ORFS design area)
   * - Trial synthesis (``trial_synthesis.rst``)
     - a9a624d
     - 256 and 192
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 27,487 and 25,244 (cells and macros, Liberty)
   * - First placement (``trial_placement.rst``)
     - first integration, before 3e981d1
     - 256
     - detailed placement
     - -302.6
     - -90.7
     - not run
     - not run
     - not run
     - 29,726 (63%)
   * - Placement after the RTL timing work (``trial_placement.rst``)
     - a845acc
     - 192
     - detailed placement
     - -101.2
     - -1.02
     - not run
     - not run
     - not run
     - 26,908 (64%)
   * - Placement of the landed RTL (``trial_placement.rst``)
     - c8b3c8b
     - 192
     - detailed placement
     - -54.1
     - -0.405
     - not run
     - not run
     - not run
     - 26,922 (64%)
   * - Clock tree trials (``clock_tree.rst``)
     - c8b3c8b
     - 192
     - clock tree
     - -54.0
     - -0.10
     - -10.6
     - not run
     - not run
     - not recorded
   * - Global route trials (``global_route_trials.rst``)
     - c8b3c8b
     - 192
     - global route
     - not timed
     - not timed
     - not timed
     - 0 with no derate, GRT-0228 at 25% and 50%
     - not run
     - not recorded
   * - Full pass of the frozen RTL (``full_pass.rst``)
     - 8d4e1e2
     - 192
     - global route, overflow left after 30 rounds, second set unfinished
     - -216.7 (-65.5 after placement)
     - -5.10 (-13.7 after placement)
     - -94.4
     - not reached
     - not reached
     - 57.3% placed utilization
   * - Detailed route timing trial (``full_pass.rst``)
     - c8b3c8b
     - 192
     - 30% of the first detailed routing round in 37.7 minutes, stopped at 31 GB
     - not timed
     - not timed
     - not timed
     - 0
     - 66,908 router violations at 30%
     - not recorded
   * - Retire select after the freeze (``retire_select.rst``)
     - c7b0af5
     - 192
     - detailed placement
     - -47.1 (-68.6 for the frozen RTL on the same flow)
     - -0.39 (-13.96)
     - not run
     - not run
     - not run
     - 56.9% placed utilization
   * - Routed pass of the frozen RTL (``routed_pass.rst``)
     - 91fe6b3
     - 192
     - global route; incremental routing after repair unfinished
     - -56.8 (clock tree), -30.1 (flow figure after global-route repair)
     - -1.49 (clock tree)
     - -40.0 at SS (clock tree, stage report), FF not read
     - 0 after 9 rounds, before repair
     - not reached
     - 127,462 cells after the clock tree
   * - Scan chains ordered by clock group (``scan_groups.rst``)
     - 065e068 (clock tree), 44ce36b (global route)
     - 192
     - global route
     - -31.4 (clock tree)
     - -0.33 (clock tree)
     - -10.7 at SS (clock tree, stage report)
     - 0 after three sets of rounds, 27 clock rules dropped
     - not run
     - 61.4% placed utilization after the clock stage
   * - Sign-off pass, stopped in detailed routing (``signoff_pass.rst``)
     - 4b29276
     - 192
     - first detailed routing round in 2 h 59 min at 12 threads; stopped in
       the second, no routed database
     - -31.4 (clock tree), -172.3 (global-route parasitics, no repair)
     - -0.33 (clock tree), -55.03 (global route)
     - -10.7 at SS (clock tree), -61.0 at SS (global route), stage report
     - 0 after three sets of rounds, 27 clock rules dropped
     - 423,187 router violations after the first round
     - 119,751 instances after the clock stage
   * - Sign-off run after one routing round (``signoff_run.rst``)
     - cabacb3 (flow), 55b3e9e (sign-off), f7f984c (floorplan check)
     - 192
     - GDS and the full sign-off in both modes: SIGNOFF FAIL, 22 checks
       passed, routing, drc, lvs, slack, clocks and electrical failed
     - -382.6 at SS with extracted parasitics (-94.4 TT, -2.7 FF)
     - -165.72 at SS
     - -64.4 at SS, -76.3 at FF in func; -329.7 at SS in shift (sign-off)
     - 0 after three sets of rounds, 27 clock rules dropped
     - 156,806 routing rule violations (sign-off), 12,367 DRC markers in 94
       of 468 windows
     - 61.4% placed utilization; 94.61 mW, IR drop 2.33%
   * - Decline merger on the frozen RTL (``decline_merger.rst``)
     - 49ce5ae (testbench), frozen RTL
     - 192
     - RTL bench only: decline_all 2.493 lines per flit, beat 1 late for
       57 of 1,100 declined lines, 87 of 204 in reset_reg
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Closure of the base revision on the 49% outline (``closure_base.rst``)
     - de535e6 (outline, grid, scan), 9110309 (derate, repair stage),
       13cdab3 (no global-route repair)
     - 192
     - detailed routing, first round in progress at the time of writing
     - 0 after the clock stage's repair (flow constraints); -271.3 with
       global-route parasitics and no repair (stage report)
     - 0 (clock stage); -15.35 (global route)
     - -124.3 at SS with global-route parasitics (stage report)
     - 0 after the first set of rounds at 15% and 10% derate, 2 clock
       rules dropped; overflow left at 30% and 20%, 103 dropped
     - 123,411 router violations at 80% of the first round
     - 50.1% after the clock stage (121,695 cells)
   * - Final revision before the flow (``final_revision.rst``)
     - bdc4fea
     - 192
     - placement; bench, coverage and mutants of the final configuration
       passed
     - -137.9 at placement, ideal clocks; issue loop -101.8
     - -16.04 at placement
     - not run
     - not run
     - not run
     - 119,028 cells at synthesis (+7.3%)
   * - Final revision's issue loop at placement (``final_issue_loop.rst``)
     - 845b3a1
     - 192
     - detailed placement of the final revision
     - -21.8 (issue loop +36.8, was -137.9 and -101.8)
     - -0.027
     - not run
     - not run
     - not run
     - 119,251 instances
   * - Base revision, third run on the 49% outline (``closure_base.rst``)
     - 74ade54
     - 192
     - detailed routing, round 5 in progress at the time of writing
     - -36.0 after the repair with global-route parasitics (flow figure);
       -32.1 at SS in the stage report
     - -0.064 (global route, after repair)
     - -35.1 with global-route parasitics (flow constraints)
     - 0 after 5 rounds, no clock rule dropped (161 rules kept)
     - router violations 110,852, 48,067, 46,592, 26,533 and 22,749 after rounds 0 to 4
     - 120,585 standard cells at global route, taps left out
   * - Final revision, clock stage and global route (``final_revision.rst``)
     - 74ade54
     - 192
     - global routing; its repair stopped
     - -388.1 with global-route parasitics before repair
     - -16.53 before repair
     - -114.5 before repair
     - 0 after dropping 15 clock rules
     - not run
     - not counted
   * - Base revision, fourth run: scan by nearest neighbour (``closure_base.rst``)
     - 551ded8
     - 192
     - detailed routing, stopped after round 1
     - -30.5 after the repair with global-route parasitics (flow figure);
       -38.6 at SS in the stage report
     - -0.856 (stage report)
     - -4.1 at SS (stage report)
     - 0 after 3 rounds, no clock rule dropped (161 rules kept)
     - router violations 85,833 and 26,471 after rounds 0 and 1
     - 122,922 standard cells at global route, taps left out
   * - Base revision, fifth run: clock rule on the trunk alone (``closure_base.rst``)
     - a79c9ed, ea9df8a
     - 192
     - detailed routing converged; repair of the routed design started
     - -6.4 after the repair with global-route parasitics (flow figure);
       -8.4 at SS in the stage report; -92.1 with extracted parasitics
       before the routed repair (flow figure)
     - -0.015 (stage report)
     - -15.2 at SS (stage report); -33.1 extracted, before repair
     - 0 after 3 rounds, no clock rule dropped (12 rules kept)
     - router violations 74,884 after round 0, none after round 27
       (2 h 22 min at 10 threads)
     - 122,908 standard cells at global route, taps left out
   * - Base revision, sixth run: the fifth rebuilt, signed off without the
       routed repair (``closure_base.rst``)
     - b017d38, ba84873, 5983c4e
     - 192
     - sign-off of the router's database (SIGNOFF FAIL); repair's routing
       stopped after round 0
     - -92.1 at SS, +105.3 at TT, +166.5 at FF (sign-off)
     - -3.517 at SS (sign-off)
     - -26.8 at SS, -33.1 at FF (sign-off)
     - 0 after 3 rounds, as the fifth run
     - router none after round 27 (2 h 44 min); sign-off routing 0, DRC no
       judged marker, LVS no short; repair's routing 90,952 after round 0
     - 20,795 um2 of cells, 50.7% routed utilization
   * - Base revision, seventh run: hold and a second setup repair at the
       global-route stage (``closure_base.rst``)
     - 1302741
     - 192
     - global routing with both repairs, detailed routing; grid trial
     - -3.9 with global-route parasitics after repair; -97.6 extracted on the
       routed database (flow figures)
     - -2.245 extracted (flow figure)
     - -11.5 with global-route parasitics; -14.8 extracted (flow figures)
     - 0, 1,802,549 um in the full route of the repaired design
     - router 76,879 after round 0, 1 left at its round limit (3 h 26 min);
       no repair, no sign-off
     - 131,886 cells at global route (2,477 hold buffers added there)
   * - Base revision, eighth run: the new grid and the scaled wire load, signed
       off without the routed repair (``closure_base.rst``)
     - 2a35a2d, abf106e
     - 192
     - sign-off of the router's database (SIGNOFF FAIL on the ir pending row
       alone; open slack, clocks, electrical, goals); repair's routing
       stopped in round 1
     - -51.4 at SS, +119.7 at TT, +172.9 at FF (sign-off); -16.9 with
       global-route parasitics after repair (flow figure)
     - -0.623 at SS (sign-off)
     - -2.1 at SS, -8.9 at FF (sign-off)
     - 0, 1,803,073 um in the full route of the repaired design
     - router none after round 16 (2 h 9 min at 10 threads); sign-off
       routing 0, DRC no judged marker, LVS no short; repair's routing 70,559
       after round 0
     - 21,082 um2 of cells, 51.4% routed utilization; VDD drop 2.02%
   * - Base revision, ninth run: the 281.88 x 187.92 um outline, split clock
       leaves and scan enables, signed off without the routed repair
       (``closure_base.rst``)
     - 970568f, 779e9b6
     - 192
     - sign-off of the router's database (SIGNOFF FAIL: clocks, and goals on
       the configuration's old outline figures; open slack, electrical)
     - -71.4 at SS (sign-off); -29.2 with global-route parasitics after
       repair (flow figure)
     - -0.681 at SS (sign-off)
     - -4.7 at SS, -8.4 at FF (sign-off)
     - 0, 1,809,649 um in the full route of the repaired design
     - router none after round 16 (1 h 55 min at 10 threads, 47.70 GB);
       sign-off routing 0, DRC no judged marker, LVS no short
     - 21,233 um2 of cells, 50.3% routed utilization
   * - Final revision, placement in the 281.88 um outline (``final_revision.rst``)
     - 970568f
     - 192
     - detailed placement
     - -48.4 (issue loop +4.8; base -88.2, loop +81.9)
     - -0.42 (base -0.58)
     - not run
     - not run
     - not run
     - 28,814 at global placement (base 27,638)
   * - Final revision, global route with the trunk rule (``final_revision.rst``)
     - a79c9ed
     - 192
     - global routing and its repair
     - -38.7 after repair (flow figure); -29.4 at SS in the stage report
     - -0.067 (stage report)
     - -3.7 at SS (stage report)
     - 0 after 3 rounds, no clock rule dropped (10 rules kept)
     - not run
     - 130,798 standard cells at global route
   * - Tenth run, mended RTL, cloned gates (``closure_base.rst``, ``port_mends.rst``)
     - 6ee1025
     - 192
     - global routing: first full route and first repair, then stopped by the incremental route's congestion (GRT-0116)
     - -102.0 before repair, -69.7 after the first repair (flow figures); -92.7 after the clock stage
     - -15.30 before repair (flow figure)
     - -28.8 before repair (flow figure)
     - 0 on the first full route; the incremental route after the first repair stopped with congestion
     - not run
     - 111,424 cells at synthesis
   * - Eleventh run, output gates on ``head_ready`` (``closure_base.rst``, tenth run section)
     - 92910fe
     - 192
     - clock stage, setup repair; stopped, and the RTL change taken back (b57f14f)
     - -190.3 after the clock stage's setup repair, 610 endpoints (flow figure)
     - -43.1 after that repair (flow figure, endpoint TNS)
     - not run
     - not run
     - not run
     - not measured
   * - Twelfth run, mended RTL (``closure_base.rst``)
     - a4de3e2
     - 192
     - GDS, after detailed routing with 0 violations after round 16 (1,547,295 um); sign-off not finished
     - -86.8 after the global-route stage's repair (flow figure); -92.7 after the clock stage
     - -0.61 after that repair (flow figure)
     - +4.0 after that repair (flow figure)
     - 0 in both full routes and no congestion report from the incremental routes
     - router: 0 after round 16; sign-off not run
     - 111,424 cells at synthesis
   * - Final revision, mended RTL (``final_revision.rst``, Mended RTL through global routing)
     - a4de3e2
     - 192
     - global routing with its repairs
     - -218.4 after the hold repair's incremental route, -57.7 before it (flow figures); -158.3 in the stage report
     - -4.59 (flow figure), -2.29 (stage report)
     - -16.5 (flow figure), -8.5 at SS (stage report)
     - 0 in both full routes
     - not run
     - 121,422 cells at synthesis
   * - Final revision, mended RTL with the hook's extra setup repair (``final_revision.rst``, Mended RTL, global routing with the extra setup repair inside the stage)
     - ddcd1ac
     - 192
     - global routing with its repairs and the extra setup repair
     - -82.3 after the extra setup repair's route, -218.4 before it (flow figures); -32.7 in the stage report; -81.9 after the clock stage
     - -1.91 (flow figure), -0.38 (stage report)
     - -19.6 (flow figure), -8.8 at SS (stage report)
     - 0 in both full routes; overflow check passed
     - not run
     - 121,422 cells at synthesis
   * - Thirteenth run, mended RTL to sign-off, and the swap repair (``closure_base.rst``)
     - ddcd1ac (layout), f75e241 (swap repair)
     - 192
     - sign-off of the swap-repaired routed database (SIGNOFF FAIL: rtl, and the ninth run's stale rows; open slack,
       clocks, electrical); the router's database signed off too
     - -88.9 at SS after the swaps, -89.5 before them (sign-off); -86.8 after the global-route stage (flow figure)
     - -0.387 after the swaps, -1.474 before them (sign-off)
     - -2.8 at FF on one endpoint after the swaps, -4.3 on 35 before them (sign-off)
     - 0 in both full routes and no congestion report from the incremental routes
     - router none after round 16 (2 h 5 min at 10 threads, 47.81 GB); sign-off routing 0, DRC no marker, LVS 7 of 7
     - 21,317 um2 of cells, 50.5% routed utilization
   * - Final revision, mended RTL to detailed routing (``final_revision.rst``, Mended RTL, detailed routing stopped)
     - a4ef4a6
     - 192
     - detailed routing, stopped after round 9 as not converging
     - as the run above
     - as the run above
     - as the run above
     - as the run above
     - router 4,029 after round 9 (base 48), 3,969 of them in the scheduler's block; 3 h 4 min at 10 threads, 47.8 GB
     - as the run above
   * - Final revision, synthesized with ``-nordff`` (``final_revision.rst``, Mended RTL synthesized with -nordff)
     - 619433a
     - 192
     - global routing with its repairs
     - -97.5 after the stage's repairs, -139.7 after the clock stage (flow figures)
     - -0.59 (flow figure)
     - -8.4 (flow figure)
     - 0 in both full routes; overflow check passed
     - not run
     - 121,652 cells at synthesis
   * - Fourteenth run, synthesis with ``-nordff``, to sign-off (``closure_base.rst``)
     - 619433a
     - 192
     - sign-off of the router's database, no repair after the router (SIGNOFF FAIL: the two rtl rows with nothing under them, and hold at TT; open clocks, electrical)
     - -35.0 at SS (sign-off); -63.3 after the global-route stage (flow figure)
     - -0.355 (sign-off)
     - -7.4 at FF on 17 endpoints, -0.4 at TT on one (sign-off)
     - 0 in both full routes; overflow check passed
     - router none after round 12 (1 h 31 min at 10 threads); sign-off routing 6 of 6, DRC 3 of 3, LVS 7 of 7
     - 21,474 um2 of cells, 50.9% routed utilization
   * - Fourteenth run after its swap repair, to sign-off (``closure_base.rst``, Swap repair of the fourteenth run's routed database)
     - 619433a (layout), cbca1ef (swap repair with the slew pass)
     - 192
     - sign-off of the swap-repaired routed database (SIGNOFF OPEN: slack, clocks and electrical open on listed rows)
     - -32.7 at SS on 7 endpoints (sign-off); -23.1 after the swaps (flow figure)
     - -0.172 (sign-off)
     - met at every corner, +0.07 at FF (sign-off)
     - as the run above
     - as the run above; sign-off routing 6 of 6, DRC 3 of 3, LVS 7 of 7
     - 21,474 um2 of cells, 50.9% routed utilization
   * - Final revision, clock gates held for the tree builder (``final_revision.rst``, Mended RTL, clock gates held for the tree builder)
     - f3fb132
     - 192
     - sign-off of the swap-repaired routed database (SIGNOFF OPEN: slack, clocks and electrical open on listed rows)
     - -125.2 at SS (sign-off); -143.5 after the global-route stage (flow figure)
     - -0.716 (sign-off)
     - -4.0 at FF on 2 endpoints (sign-off)
     - 0 in both full routes; overflow check passed
     - router none after round 21 (2 h 14 min at 10 threads, 48.6 GB); sign-off routing 6 of 6, DRC 3 of 3, LVS 7 of 7, frozen 4 of 4
     - 22,910 um2 of cells, 54.2% routed utilization
