Sign-off run of the frozen RTL after one routing round
======================================================

The frozen RTL of the sign-off pass (``runs/signoff_pass.rst``) was taken on
from that pass's saved global-route database through detailed routing, fill,
the final database and the GDS, and the full sign-off command and the own
checks were run on the result, with the command that builds the GDS and then
runs the sign-off::

    make signoff FLOW_CORES=4 ROUTE_CORES=12

The checkout was at commit cabacb3 when the run began and at 55b3e9e, which
only sets ten sign-off jobs, when the sign-off command started. Its stages up
to global routing have the same inputs as commit 4b29276, whose clean-checkout run had
saved them, so the flow began at detailed routing: a stage is rebuilt when the
content of its inputs changes. Between the two runs the route stage changed in
two ways: the router stops after one round (``DETAILED_ROUTE_END_ITERATION =
0``, commit b89185f) and antenna repair after detailed routing is skipped
(``SKIP_ANTENNA_REPAIR_POST_DRT = 1``, commit cabacb3), because any jumper it
inserts sends the design through detailed routing again from round 0.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - Detailed routing: pin access
     - 6 min 12 s
     - 2.2 GB
   * - Detailed routing: first round
     - 2 h 35 min 55 s (29 h 20 min of processor time)
     - 47,670 MB, with the whole stage at 48.8 GB in the process
       accounting
   * - Detailed routing stage in all
     - 2 h 44 min 27 s
     -
   * - Fill cells, metal fill
     - 22 s, 19 s
     - 1.3 GB, 1.1 GB
   * - Final database, extraction and the flow's final report
     - 6 min 53 s
     - 5.1 GB
   * - GDS
     - 21 s
     - 1.3 GB

The first round ended with 423,187 violations, the same count, by kind and
layer, as in the sign-off pass, and the same 1,693,670 um of wire and
2,159,068 vias: the router repeated its result at the same thread count. The
round took 23 minutes less than in the sign-off pass, on this machine.
``check_antennas`` found no net or pin violation on the routed wires
(``drt_antennas.log``), so the skipped repair would have had nothing to do.

Detailed routing
----------------

The router's report (``5_route_drc.rpt``) keeps at most 10,000 markers of each
kind, so it holds 67,164 of the 423,187. Their positions repeat with a period
of 8.0 um in both directions: 81% of them fall in one half of each period
in x, and 71% in y. The period is 14 of the router's global-routing cells of
0.57 um. That the markers gather where the router's work regions of its first
round meet, which its later rounds move, is a guess from the regular period
alone; it was not checked.

The heat map below draws those 67,164 markers over the routed cells in tiles of
2 um (``make picture`` on ``5_route.odb`` with the router's report; at most
296 markers in one tile). The densest tiles lie in the band between the RAM
rows, left of the die centre and in the centre.

.. image:: signoff_run_violations.png

The layout of the final GDS, with the M8 and M9 mesh hidden
(``make layout-picture``):

.. image:: signoff_run_layout.png

Sign-off
--------

``signoff run`` on the final database took 46 min 28 s at 10 jobs, its
routing check ending 17 minutes after all the others, and ended::

    SIGNOFF FAIL shkhara_sfb (not signed off): 22 passed; failed: routing, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every failing item stands in ``signoff/pending`` with its figure. The checks
and their main figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Items passed
     - Figures
   * - lock, design, bench, coverage, mutants
     - all
     - 3.0 lines per flit, 6 cycles idle latency, 98.99% of lines and 98.44%
       of branches, 93.3% of mutants and 95.0% of control mutants
   * - gatesim, equiv, rtl
     - 24 of 24, 6 of 6, 7 of 7
     - the 12 bench runs on the synthesized and the final netlist; 27,516
       registers proved equal to the synthesized netlist; 8 of 84,744 compare
       points of the RTL comparison rest on 20,000 random cycles
   * - size, structure, crossings, placement, macros, grid
     - all
     - 101,324 cells (buffers and ties aside) against 144,000; 62 crossings
       listed; placement legal; 10 RAMs reach the grid
   * - power
     - 4 of 4
     - 94.61 mW on the workload at SS in func (RAMs 62.42 mW, an estimate
       since their models are abstract, clock 13.31 mW, leakage 3.34 mW),
       100% of pins annotated
   * - ir
     - 2 of 2
     - 2.33% (14.7 mV) on VDD and 1.97% (12.4 mV) on VSS at line RAM 1,
       against 3%
   * - parasitics, corners
     - all
     - every one of 118,479 loaded nets extracted at SS, TT and FF
   * - sdc, constrained, exceptions
     - all
     - 114,378 timed endpoints, 11 exceptions over 133 endpoints
   * - goals
     - 6 of 6
     - die 255.96 x 170.64 um
   * - routing
     - 4 of 45
     - no open net and nothing above M7; 156,806 violations of the
       technology LEF's rules, 108,024 of them shorts
   * - drc
     - 3 of 24
     - 12,367 judged markers in 21 rules in the 94 of 468 windows that the
       deck drew
   * - lvs
     - 6 of 7
     - no open net, 2,658 shorts
   * - slack
     - 27 of 36
     - below
   * - clocks
     - 13 of 16
     - port skew of ``clk`` 55.4 ps at SS (50 ps allowed), clock slew
       354.9 ps at TT (60 ps allowed)
   * - electrical
     - 0 of 13
     - 3,928 pins over the 320 ps slew limit at SS, 9 outputs over the
       capacitance limit, 2 scan ports with no buffer

``antenna`` did not apply, because the kit has no antenna rules; the flow's
``check_antennas`` found no violation on the routed wires. ``record`` wrote
16 figures to ``runs/signoff.csv``.

Timing
------

With extracted parasitics, at 1.0 GHz:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup failing endpoints, TNS (ns)
     - Hold WNS (ps)
     - Hold failing endpoints, TNS (ns)
   * - func, SS
     - -382.6
     - 1,769, -165.72
     - -64.4
     - 84, -0.91
   * - func, TT
     - -94.4
     - 12, -0.45
     - -67.5
     - 123, -1.56
   * - func, FF
     - -2.7
     - 2, -0.004
     - -76.3
     - 258, -2.80
   * - shift, SS
     - +4,794.6
     - 0
     - -329.7
     - 137, -11.13
   * - shift, TT
     - +4,924.2
     - 0
     - -247.3
     - 185, -9.51
   * - shift, FF
     - +4,933.5
     - 0
     - -203.2
     - 326, -9.75

The failing setup endpoints at SS in func, by unit: 614 in the ingress (worst
-256.1 ps, TNS -80.60 ns), 534 in the scheduler (-167.4 ps, -25.48 ns), 309 in
the packer (-238.2 ps, -26.33 ns), 276 in the decline merger (-382.6 ps,
-31.54 ns), 20 clock-gate enables, 12 RAM inputs (11 of them on the ingress's
tag RAMs) and 4 register-port flops. The worst path runs from the decline
merger's read slot to its filled-address flag, 15 cells with long buffered
wires (three stages of 143 to 212 ps) and a launch clock 72.8 ps later than
the capture clock::

     0.4774  u_decline.slot_rd[1]$_SDFFE_PP0P_/CLK (clock arrival)
     0.6360  place24081/Y (BUFx5_ASAP7_75t_L)
     0.8480  _107011_/Y (INVx4_ASAP7_75t_R), 212 ps
     0.9905  place22080/Y (BUFx3_ASAP7_75t_L), 143 ps
     1.5684  place16543/Y (BUFx3_ASAP7_75t_L)
     1.7577  _186143_/Y (NOR2x1_ASAP7_75t_R), 189 ps
     1.7578  u_decline.addr_filled[1]$_SDFF_PP0_/D
     1.4046  capture clock arrival (1.0 ns later edge)
    -0.3826  slack (VIOLATED)

Setup after the clock stage was -31.4 ps; with global-route parasitics it was
-172.3 ps (``runs/signoff_pass.rst``). No timing repair runs after global
routing in this flow, so the routed wires are timed as the global router's
estimate left the cells.

Hold in func misses mostly into the scheduler's entries (44 D and 12 scan
inputs at SS) and the east fresh-data register (26). In shift mode, 50 of the
137 endpoints at SS, with 9.76 of its 11.13 ns, are the register port's held
address, data and write flag, which cross from ``reg_clk`` into ``clk``, and
the ``reg_rst_n`` input of the core-side reset synchronizer. The func
constraints bound those paths by a maximum delay and drop their hold checks;
the shift constraints time them as synchronous paths. The other shift misses
are the func-mode hold misses.

Clock tree
----------

The sign-off's clock check gives a mean ``clk`` arrival of 453.8 ps at SS
(330.2 at TT, 260.6 at FF) and 188.6 ps of skew; it limits only the port
registers' skew, to 50 ps, and clock slew, to 60 ps. The own clock check
(``make check-clock`` on ``6_final.odb`` with the flow's extracted
parasitics):

.. list-table::
   :header-rows: 1

   * - Sinks of ``clk``
     - Count
     - SS min, mean, max (ps)
     - SS spread (ps)
     - FF min, mean, max (ps)
     - FF spread (ps)
   * - registers
     - 27,452
     - 421.9, 483.5, 621.1
     - 199.2
     - 241.5, 277.2, 400.5
     - 159.0
   * - RAMs
     - 10
     - 482.5, 498.3, 520.5
     - 38.0
     - 275.3, 291.3, 311.4
     - 36.2
   * - port registers
     - 1,066
     - 425.4, 461.4, 489.9
     - 64.5
     - 246.1, 269.0, 290.8
     - 44.7
   * - all
     - 27,462
     - 421.9, 483.5, 621.1
     - 199.2
     - 241.5, 277.2, 400.5
     - 159.0

The latest sinks are registers of scheduler entries 73 (621.1 ps at SS) and
11 (400.5 ps at FF), each on a gated clock leaf net of 8 or 9 sinks driven by
a ``BUFx8``; the sign-off's routing check lists shorts and spacing faults of
both nets to signal nets, and the worst clock slew of the run (354.9 ps at TT)
is at the second. At the clock stage the spread was 112.1 ps and the latest
sink 538.4 ps. The ``reg_clk`` tree reaches its 64 registers at 146.2 to
186.8 ps at SS.

Own checks
----------

``make signoff`` then ran the own checks on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan (``make check-floorplan``)
     - stopped with an error at commit 55b3e9e: its layer check called a
       method that the routed wires do not have. Commit f7f984c reads them with
       the wire decoder and plants an M8 wire in the check's bad case, on which
       it fails; on this run's ``6_final.odb`` it then passes 7 of 7: 50.4%
       synthesized and 61.4% placed utilization, 10 RAMs, 1,028 pins in
       order, signals on M2 to M7, 27,515 scan flops in chains of 3,439 and
       3,440
   * - Vt (``make check-vt``, ``check-vt-fault``)
     - SLVT 7.72% (9,247 of 119,751 cells), against at most 28%; the fault
       case fails as it must
   * - Clock (``make check-clock``, ``check-clock-fault``)
     - skew and insertion fail (above); the fault case fails as it must
   * - Scan shift (``make scan-shift``, ``scan-shift-fault``)
     - every chain of the final netlist shifts (8 chains of 3,439 to 3,440
       flops, with ``reg_clk`` 0 and 2.0 ns ahead)
   * - Four-state reset check (``make xcheck``, ``xcheck-fault``)
     - no control output unknown in 849 samples over 400 idle cycles after
       reset and a register read; the fault case fails as it must

``make signoff`` printed ``Own checks: 7 passed, 2 failed`` for the floorplan
check's error and the clock check's misses; the floorplan check's figures
above come from its rerun at f7f984c on the same database.

Shift constraints after the run
-------------------------------

In this run the shift constraints timed the register port's crossings and the
reset inputs as synchronous paths, although in shift every scan flop takes its
scan input. A first trial that skipped their hold checks failed the
constrained check, which asks for a maximum delay on a port whose hold is cut.
Commit 69639bb skips the hold checks from ``reg_clk`` to the request
synchronizer and the held address, data and write flag, and from ``clk`` to the
acknowledge synchronizer and the read data, and bounds ``rst_n`` and
``reg_rst_n`` by one shift period with no hold check. The sign-off's slack,
sdc, constrained and exceptions checks were then run on this run's routed
design (``signoff run --only`` into its own folder, 24 minutes). Hold in shift
then misses by 64.4, 67.5 and 76.3 ps at SS, TT and FF on 84, 123 and 258
endpoints, the func-mode misses, and setup in shift still passes; sdc,
constrained and exceptions pass, with 15 exceptions over 8,505 endpoints. CI
passed on that commit (6 of 6 steps, with the early run's constraint checks on
the placed design).

What was not run
----------------

The design was not routed past the router's first round, no timing repair or
ECO ran on the routed database, and the sign-off's DRC deck ran on 94 of the
die's 468 windows only, as it draws them. The shift-mode hold figures above are those of
the shift constraints at commit 55b3e9e. The stages up to global routing were not rerun for
this run: their inputs' content was that of commit 4b29276, whose
clean-checkout ``make signoff`` had saved them in the same build folder, and
this ``make signoff`` began at detailed routing.
