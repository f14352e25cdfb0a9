Sign-off pass of the frozen RTL, stopped in detailed routing
============================================================

The frozen RTL, with the one-hot retire select (``runs/retire_select.rst``)
and the scan order by clock group (``runs/scan_groups.rst``), was started from
a clean checkout of commit 4b29276 with the command that builds the GDS and
then runs the full sign-off::

    make signoff FLOW_CORES=4 ROUTE_CORES=12

The build folder was empty at the start. Synthesis through the clock tree ran
at 4 threads, and global and detailed routing at 12. The machine has 15 cores
and 48 GB; 92 GB of swap was added by hand before the run, as the README
describes, and is not part of the flow.

The run did not reach the GDS. The detailed router's first round took 2 h 59 min
and left 423,187 violations. The flow was meant to stop there, but
``DETAILED_ROUTE_END_ITERATION = 1`` gives two rounds, not one, and the second
round is again a pass over the whole die, which on the kit's small design took
nearly as long as the first (below). With fill, the final database, the GDS
and the sign-off run after it, it could not have ended inside the session, so
the run was stopped by hand within a quarter of an hour of that round's start.
No detailed-routed database was saved, and no sign-off run, own check on a
routed database or layout picture was made. Commit b89185f sets the end
iteration to 0.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - Synthesis (canonicalize, Yosys, database)
     - 3 min 55 s
     - 1.0 GB
   * - Floorplan, macros, taps and grid
     - 1 min 08 s
     - 1.4 GB
   * - Global placement (with scan stitching)
     - 8 min 02 s
     - 2.5 GB
   * - Repair and detailed placement
     - 2 min 41 s
     - 1.7 GB
   * - Clock tree, repair and legalization
     - 5 min 46 s
     - 2.7 GB
   * - Global routing, with its antenna check
     - 15 min 54 s
     - 4.5 GB
   * - Detailed routing: pin access
     - 5 min 15 s
     - 2.2 GB
   * - Detailed routing: first round
     - 2 h 59 min (33 h 38 min of processor time)
     - 47,672 MB at the peak, as the router and the process accounting both
       print it, with up to 6 GB in swap
   * - Detailed routing: second round
     - stopped within 15 min
     -

The same flow ran through the clock stage and global routing in the
scan-order run on another machine of this kind, and the figures below are
equal to its figures: 906 hold buffers, -31.4 ps WNS and -0.33 ns TNS after
the clock stage, -10.7 ps worst hold, and 1,993,659 um of global wire with the
same usage on every layer. The stages before detailed routing gave the same
figures on a new machine.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - Value
   * - Instances that the detailed placer counted after repair
     - 119,751
   * - Hold buffers
     - 906
   * - Setup WNS, TNS (stage report, ``make report-timing``)
     - -31.4 ps, -0.33 ns; 48 endpoints in ``u_ingress``, 2 in
       ``u_decline``, 3 in ``u_packer``
   * - Worst hold (stage report)
     - -10.7 ps
   * - Cells by threshold voltage (stage report)
     - RVT 54.1%, SLVT 7.7%, LVT 38.1%

The own clock check (``make check-clock`` on ``4_cts.odb``, placement
parasitics, clock wires estimated on M5) gives the ``clk`` arrivals below.
Port registers are the first registers after a data input of the ``fab_``,
``d2d_`` and ``reg_`` ports and the last ones before a data output:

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
     - 426.3, 486.7, 533.4
     - 107.1
     - 240.5, 275.4, 302.8
     - 62.3
   * - RAMs
     - 10
     - 497.9, 515.8, 538.4
     - 40.5
     - 281.1, 296.8, 314.7
     - 33.6
   * - port registers
     - 1,066
     - 431.4, 472.6, 506.8
     - 75.4
     - 244.6, 270.1, 287.9
     - 43.3
   * - all
     - 27,462
     - 426.3, 486.7, 538.4
     - 112.1
     - 240.5, 275.4, 314.7
     - 74.2

Both targets fail: 112.1 ps of skew at SS (74.2 at FF) against 60 ps, and an
insertion of up to 538.4 ps at SS, at the line RAM ``line_ram[2]``, against
500 ps. The earliest sink is ``u_decline.slot_pair[0].beat1[156]``. The
``reg_clk`` tree reaches its 64 registers at 150.0 to 185.8 ps at SS. The SLVT
share is 7.72% (own Vt check), and the floorplan check passes 7 of 7 on the
clock-stage database (50.4% synthesized and 61.4% placed utilization, 27,515
scan flops in chains of 3,439 and 3,440).

Global routing
--------------

Global routing took 577 s. As in the scan-order run, the first set of 10
rounds of rip-up left overflow in the scheduler's centre; the router dropped
the clock rule of 26 scheduler ``alloc_clk`` gate roots (GRT-0273), ran another
set, dropped one more, and cleared overflow in the seventh round of the third
set:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
   * - M2
     - 1,126,412
     - 657,042
     - 58.33%
   * - M3
     - 1,624,194
     - 880,144
     - 54.19%
   * - M4
     - 1,252,151
     - 592,884
     - 47.35%
   * - M5
     - 1,344,821
     - 338,346
     - 25.16%
   * - M6
     - 1,051,906
     - 366,347
     - 34.83%
   * - M7
     - 1,126,152
     - 73,158
     - 6.50%

Total wire is 1,993,659 um over 118,479 nets, and the antenna check after
global routing found no violation. ``grt_congestion.png`` shows the placement
by unit (``make picture`` on ``5_1_grt.odb`` with the round-5 congestion
report as markers): the 60 overflow markers of round 5 lie in 29 tiles of
2 um in the scheduler's centre, at most 5 in one tile. Of the 1,400 nets
that the report names on those edges, 519 are clock nets, and 52 of the 60
edges carry at least one of the scheduler's ``alloc_clk`` trees.

.. image:: grt_congestion.png

With global-route parasitics (``make report-timing SFB_REPORT_STAGE=5_1_grt``)
and no repair at this stage (``SKIP_INCREMENTAL_REPAIR = 1``), setup at SS is
-172.3 ps, TNS -55.03 ns, and the worst hold -61.0 ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - TNS (ns)
     - WNS (ps)
   * - ``u_ingress``
     - 528
     - -41.18
     - -172.3
   * - ``u_decline``
     - 92
     - -3.99
     - -170.8
   * - ``u_packer``
     - 163
     - -7.15
     - -139.2
   * - ``u_regs``
     - 10
     - -0.43
     - -76.9
   * - ``u_scheduler``
     - 85
     - -2.27
     - -72.6
   * - ``u_line_buffer``
     - 1
     - -0.01
     - -9.9

The worst path is the retirement clear, from the scheduler's one-hot retire
select to the ingress slot valid bits. Its launch flop is clocked 71.5 ps after
the capture flop, and a buffer on the long wire from the scheduler to the
ingress takes 242 ps with global-route parasitics, on a path of 15 cells
after the launch flop::

     503.7  clock network delay at u_scheduler.ret_onehot[22]
     614.7  place22492/Y (BUFx5_ASAP7_75t_L)
     856.9  place22491/Y (BUFx5_ASAP7_75t_L), 242.2 ps
    1575.1  u_ingress.slot_valid[17]$_SDFF_PP0_/D
     432.2  clock network delay at the capture flop
    -172.3  slack (VIOLATED)

The second worst ends on the enable of the decline merger's output data gate
(``u_decline.slot_rd[1]`` to ``u_decline.out_data_gate.u_icg/ENA``, -170.8 ps).

Detailed routing
----------------

Pin access took 5 minutes for 70,663 groups of instance pins. The first round
then went through the die in ten steps, the first three quickly and the rest
at 10 to 46 minutes a step:

.. list-table::
   :header-rows: 1

   * - Progress
     - Elapsed
     - Violations counted
     - Memory
   * - 10%
     - 4 min 27 s
     - 0
     - 16.2 GB
   * - 30%
     - 12 min 46 s
     - 117,851
     - 32.0 GB
   * - 50%
     - 38 min 24 s
     - 117,851
     - 37.6 GB
   * - 70%
     - 1 h 25 min
     - 225,992
     - 40.0 GB
   * - 90%
     - 2 h 26 min
     - 317,325
     - 47.1 GB
   * - 100%
     - 2 h 59 min
     - 398,785 (423,187 after the round's own check)
     - 46.4 GB

The memory grew with progress, as on the earlier trials, and stayed near
47 GB over the last fifth of the round, with up to 6 GB in swap. The round's violations
by kind and layer, as the router printed them::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      5      0      6      0      5      0      1      0      1      0      0
    CutSpcTbl            0      0      0      0   9272      0   7857      0   1104      0    615      0
    EOL                  0  13513      0  10687      0   5944      0   1952      0    552      0    137
    Metal Spacing      573  11807      0  27911      0  17139      0   5303      0   3183      0    358
    Recheck             63  11346      0   8519      0   3203      0   1021      0    224      0     26
    Short                0  54156   5269  35402    830  27102    755   4602    207   4991     85    291
    eolKeepOut           0  56485      0  35895      0  39778      0  11014      0   3536      0    462

Shorts (133,690) and end-of-line keep-out faults (147,170) are most of them,
and they are spread over M2 to M4, not only on the fullest layer. The routed
wire after the round was 1,693,670 um (M2 302,955, M3 508,334, M4 395,910,
M5 212,168, M6 225,249, M7 49,052; nothing on M1, M8 or M9) with 2,159,068
vias, 1,098,899 of them between M2 and M3.

The router's stop was checked on the kit's small design (the flow's ``gcd``
on the same platform, at 4 threads): an end iteration of 0 ran one round, and
1 ran two, the second in 11 s against 13 s for the first. On that design a new
``detailed_route`` on the routed database did not go on from the saved route:
it began again at round 0 with a pass over the whole die, and ended with more
violations than it started with (9 before, 13 after, in 7 s). A route is
therefore not carried from one session to the next by running the router again
on a saved database.

At this rate a first round alone needs about 3 h after pin access, and if
later rounds take nearly as long as the first, as on the small design, the
design cannot be routed to convergence inside one session on this machine.
The placed utilization after the clock stage was 61.4% in the scan-order run,
whose clock-stage figures this run repeated; every layer from M2 to M7 is
routed at its full track count, and M2 and M3 carry 58% and 54% of their
tracks after global routing. On the earlier placement a derate of 15% on those
layers left overflow in the global router (``runs/global_route_trials.rst``).

Dry run of the back end
-----------------------

Because no later stage of the flow had ever run on this design, the saved
global-route database was copied to a separate build folder and taken through
the route stage with detailed routing skipped (``SKIP_DETAILED_ROUTE=1``),
fill, the final database and the GDS, and the sign-off command was run on
that result without ``--record``. Its layout has no signal wires, so it is no
figure of the design: routing and LVS fail on 118,479 open nets, and
extraction, and with it timing, power and IR drop, stops on the unrouted
layout. The stages themselves ran through, and the run found three faults of
the sign-off configuration that do not depend on routing:

- ``structure`` failed on 59 unread inputs: the zero fields of the response
  beat (``d2d_rx_data`` bits 15:11 and 63:27), ``fab_req_class``, which the
  base revision ignores, and ``reg_wdata`` bits 31:16, which no register
  stores;
- ``crossings`` failed on 62 crossings with no entry: the register port's
  request and acknowledge synchronizers, the two reset pins and the held
  address, write data and read data;
- ``size`` failed on the pending row for the cell count, under which nothing
  fails, because the bar is 1.5 times the planned 96,000 cells, and the
  synthesized netlist holds 110,881 cells, 101,324 of them logic cells
  (buffers and ties aside).

Commit 506b567 lists the unread inputs and the crossings with their reasons
and removes the row, and ``size``, ``structure`` and ``crossings`` then pass
on the same final netlist. The checks of that run that read only the
netlist passed: ``gatesim`` 24 of 24 on the synthesized and final netlists,
``equiv`` 6 of 6 and ``rtl`` 7 of 7, both compared with ``scan_en`` and
``test_mode`` at 0 (8 of 84,744 compare points of ``rtl`` rest on 20,000
random cycles, not on proof). ``drc`` passed on the unrouted GDS, that is on
the cells, RAMs and grid, in the 94 of 468 windows that the deck drew, with
37,733 markers in 10 rules that the command does not judge. The whole
sign-off run took 27 minutes at 6 jobs, most of it in the mutant runs.

What was not run
----------------

The detailed-routed database, fill, the final database with extracted
parasitics, the GDS, the full sign-off run (timing in both modes at both
corners, power, IR drop, DRC, LVS, gate-level simulation of the final netlist,
equivalence and crossings) and the own checks on a routed database were not
reached, so ``runs/signoff.csv`` is not written and the layout picture of the
GDS is not made. The own clock, Vt and floorplan checks were not run on this
run's databases; their latest figures are those of the routed pass and the
scan-order run.
