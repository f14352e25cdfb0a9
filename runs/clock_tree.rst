Clock tree trials on the landed placement
=========================================

The clock tree and its repair were tried on the detailed placement of commit
c8b3c8b (``runs/trial_placement.rst``) before the flow's clock stage was fixed.
Each trial loaded the placed database, built the tree with the flow's settings
and reported arrivals and slack with placement parasitics. Arrivals are late
rising arrivals at the clock pins, at SS unless marked FF.

First tree
----------

The stock tree with the RAMs hung on the leaf of their nearest register gave
these arrivals at SS:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Mean (ps)
     - 10% to 90% (ps)
     - Max (ps)
   * - Registers on ``clk``
     - 26,463
     - 523
     - 504 to 541
     - 572
   * - Clock gates
     - 729
     - 426
     - 407 to 450
     - 474
   * - RAMs
     - 10
     - 571
     - 553 to 595
     - 595

Setup before repair was -216 ps over 320 endpoints, nearly all on clock-gate
enables. A gate that drives a whole 256-bit slot register is clocked early so
that its deep subtree lands with the other registers, and its enable then loses
that time::

    546.5  u_scheduler.iss_entry[2]$_SDFFE_PP0P_/CLK
   1407.7  u_packer.g_slot[3].u_beat0_gate.u_icg/ENA
   1301.3  clock at the gate, -78.9 library setup time
   -215.2  slack (VIOLATED)

Repair after the tree brought setup to -54.0 ps over 4 endpoints (TNS -0.10 ns),
the worst on ``u_ingress.in_gate``'s enable. Before the scan input was bounded
in the flow constraints, the repair stopped at -161.9 ps on ``scan_in[0]`` into
the first flop of the chain that starts in the ``reg_clk`` domain, whose port
budget counts from the mean ``clk`` arrival and could not fit the 1.0 ns
crossing bound.

Cutting every gate group above 32 flops into copies of the gate, each placed
at its slice's centre, moved the gates' mean arrival from 426 to 388 ps and cut
the worst gate skew from 277 to 230 ps, but spread each enable over up to nine
gates, and before repair it gave -335 ps. It was not kept. LVT ``ICGx2`` gates
in place of RVT ``ICGx1`` took 27 ps off the mean register arrival and are kept.

Hold
----

Hold repair after the first tree found 18,098 endpoints at FF with a 15 ps
margin and strung ``BUFx2`` cells, since the platform's ``*xp*`` pattern also
bars the HB delay cells. It had placed 18,000 buffers after 20 minutes with
-22 ns of hold TNS left, and was stopped. The misses had three causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - Before repair at FF
     - Change
   * - Hold kept on the ``clk`` and ``reg_clk`` crossings in the flow
     - -236 ps at ``u_regs.u_req_sync.stage1``
     - Dropped. In the shift mode the data pins are not timed and chains
       pass a lockup latch where they change domain.
   * - Scan hops (flop to the next flop's scan input)
     - 9,400 below 0 ps, 2,500 more in each 5 ps step up to 15 ps
     - HB delay cells allowed; hold margin 10 ps
   * - RAM write data (50 ps hold in the RAM view)
     - -103 ps at ``line_ram[1]/wd_in[35]``, the RAM clocked 110 ps after
       its driver
     - RAM hung on the nearby leaf closest in arrival to its drivers: -88 ps

With the crossings dropped and the HB cells allowed, the same repair, still at a 15 ps margin, took 18
minutes and placed 2,942 hold buffers. Setup stayed at -54.0 ps and the worst
hold slack left was -10.6 ps at FF.

What was not run
----------------

These trials used placement parasitics only. Skew and insertion of the routed
tree, and hold with extracted parasitics, are in the record of the full run.
