Trial placement at 1.0 GHz
==========================

Three placements of the full design were run with the flow in ``flow/`` (``make place``), each through detailed
placement. Slack is setup slack at the slow corner with 30 ps of uncertainty and ideal clocks, from the flow's
stage reports. Scan flops are swapped in at the floorplan and stitched after global placement, so every figure
includes them. The last run used 6 threads (``FLOW_CORES=6``), the others 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - After the RTL timing work
     - Landed RTL
   * - RTL
     - first integration, 256 entries
     - commit a845acc, 192 entries
     - commit c8b3c8b, 192 entries
   * - WNS after global placement (ps)
     - -413.6
     - -54.9
     - -56.4
   * - WNS after repair_design (ps)
     - -307.6
     - -105.0
     - -60.3
   * - WNS after detailed placement (ps)
     - -302.6
     - -101.2
     - -54.1
   * - TNS after detailed placement (ns)
     - -90.7
     - -1.02
     - -0.405
   * - ORFS design area (um2, with macros)
     - 29,726
     - 26,908
     - 26,922

Placement of the landed RTL
---------------------------

Flat synthesis of this RTL gave 104,737 cells (24,375 um2 with the macros' Liberty area), and 104,412 standard
cells stand in the placed database, taps and macros aside. The floorplan check (``make check-floorplan``) passed all seven of its checks on the placed design::

    PASS outline: die 255.960 x 170.640 um, core 251.640 x 166.320 um
    PASS utilization: 47.8% synthesized, 53.9% placed (17858 um2 of cells in 33123 um2)
    PASS macros: 10 RAMs placed, 4 pin channels
    PASS keepouts: rows clear a 2 x 2 um halo, 522 cells in halos (before legalization), 78 in pin channels
    PASS pins: 1028 pins on their edges, in order
    PASS layers: signals on M2 to M7, supply pins on M9
    PASS chains: 26468 scan flops in chains of 3309 3309 3309 3309 3308 3308 3308 3308

The picture (``make picture``) colours the cells by unit: ingress red, scheduler green, packer blue, decline merger
orange, register port purple and line buffer cyan. The tracker takes the centre band between the line RAM rows as
planned, but part of the scheduler is placed south of the lower tag RAM, far from the issue logic at the east end.

.. image:: trial_placement.png

Worst paths
-----------

The first placement missed by about 300 ps in the packer's fetch control and in the scheduler's 256-bit searches.
The RTL was then changed (one-hot retirement and refill selects, a registered decline hand-off, an extra retry scan
stage, header lookups a cycle ahead of the grant, compares of queued tag rows in cycle 1), and the worst slack
moved to -101 ps. The last change advanced the sequence counter from the input register rather than from
``fab_req_valid``, which was the worst path at global placement (-55 ps).

The worst path of the landed RTL runs from the packer's header request to the ingress locator lookup::

    u_packer.hdr_p_req_v/QN            76.84
    place21461 .. place16273 (buffers) 553.19 ... 611.62
    _114974_ .. _114980_               758.42
    u_ingress.look_loc[2]/D            979.96   arrival
                                       925.82   required
                                       -54.14   slack (VIOLATED)

``make report-timing`` on the same database (slow corner alone, functional constraints) gives the failing
endpoints by unit and the threshold-voltage mix::

    tns max -404.7
    wns max -54.1
    worst slack min 12.2
    Cells R      57473   55.0%
    Cells SL     10640   10.2%
    Cells L      36299   34.8%
    unit             endpoints     TNS (ps)   WNS (ps)
    u_ingress               18       -365.5      -54.1
    (top)                    1        -39.1      -39.1

The scheduler and the packer have no failing endpoint, so the issue loop and the successor-link write meet the
clock at this stage. The worst endpoints listed are bits of ``u_ingress.look_loc`` and ``scan_out[6]``, which the
functional mode holds to the fabric budget. Hold slack with ideal clocks is +12.2 ps. SLVT cells are 10.2% of the
total, within the 28% limit.

Half of the worst path is the buffer tree that spreads the request select over the 192 locators. Registering the selected
entry as a one-hot vector before the read would take that tree off the path. This is the next RTL change.

What was not run
----------------

Clock tree, timing repair after the tree, routing and every sign-off check after placement were not run. The 5%
target for this stage (-50 ps) is missed by 4 ps. The early sign-off run on the placed database is recorded in the
run table.
