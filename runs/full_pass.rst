Full pass of the frozen RTL
===========================

The frozen RTL (commit 8d4e1e2) was run with ``make gds FLOW_CORES=8`` from
synthesis, with the clock, hold and routing settings that the trials in
``runs/clock_tree.rst`` and ``runs/global_route_trials.rst`` chose. A first
attempt freed the HB delay cells for every stage, and synthesis took 8,057 of
them as plain buffers, which left setup TNS at -5.4 ns after placement. It was
stopped and the cells were barred again up to the clock tree.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after flat synthesis (with the ten RAMs)
     - 111,611
   * - Utilization, synthesized and placed (floorplan check)
     - 50.5% and 57.3%
   * - Scan chains (floorplan check)
     - 27,339 flops in 8 chains of 3,417 and 3,418
   * - Setup WNS and TNS after detailed placement, SS, ideal clocks
     - -65.5 ps, -13.7 ns over 392 endpoints
   * - Scan shift simulation of the placed netlist
     - every chain shifts (``scripts/scan_shift_sim.sh``)

All failing endpoints after placement were in ``u_ingress`` (352) and
``u_scheduler`` (40). The worst ran from a copy of the scheduler's
``ret_entry`` that synthesis made, through four buffer levels and the 192:1
locator read, to ``u_ingress.slot_valid[78]``::

      63.9  _190387_/QN (SDFHx1_ASAP7_75t_L)
     331.1  place23254/Y (BUFx10_ASAP7_75t_L), fanout 68
    1010.5  u_ingress.slot_valid[78]$_SDFF_PP0_/D
     -63.5  slack (VIOLATED)

Clock tree
----------

Repair after the tree brought setup to -1.6 ps (TNS -2.9 ps, two endpoints
on the decline merger's output gate enable) and placed 9,047 hold buffers.
Legalization then failed on 29 cells among the packer's slot registers, and
the retry with a wider search legalized them. The flow's own figures after the
tree did not see that move, because they were read before the parasitics were
estimated again. The project's stage report on the saved database reads:

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - Value
   * - Setup WNS, TNS (stage report, ``func.sdc``)
     - -216.7 ps, -5.10 ns
   * - Worst setup path
     - ``u_scheduler.sts_started`` to ``credit_count[0][7]``, with
       207 ps slews on cells that legalization moved
   * - Cells
     - 133,301, 7.5% SLVT (own Vt check)
   * - ``clk`` arrival at registers, min, mean, max
     - 453.7, 507.7, 593.3 ps (own clock check)
   * - ``clk`` skew, SS and FF
     - 139.6 ps and 97.2 ps, against 60 ps
   * - ``reg_clk`` arrival at registers
     - 198.3 to 203.3 ps
   * - Worst hold left at FF (flow constraints)
     - -94.4 ps, on scan hops into ``u_line_buffer.output_stage[1].data``,
       whose gated subtree arrives 150 ps after the packer flops that feed it

The tree misses both of its targets. The gated subtrees of the wide data
registers (line buffer output stages, packer slots) arrive well after the
ungated registers, which is where the skew and most hold buffers come from.
