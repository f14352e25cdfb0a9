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

Routing
-------

Global routing of the frozen RTL started on the clock tree database, spent
20 minutes on pin access, and then ran 30 rounds of rip-up at two to four
minutes a round without clearing overflow. It then dropped the clock rule of
one gated net and began another 30 rounds::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_packer.g_slot\[5\].beat1_clk
    [INFO GRT-0102] Start extra iteration 1/30

It was still in those rounds when this record was written, 130 minutes after
it started, so the run reached no detailed routing, GDS or sign-off. The moves of the wider legalization lengthen
wires in the tracker band, where the trial's database had cleared overflow
after 11 rounds.

To learn the detailed router's run time, the trial's globally routed database
(c8b3c8b, no derate, ``runs/global_route_trials.rst``) was handed to the
flow's detailed routing stage with 8 threads. Its pin access took 22 minutes.
The first round then progressed as follows, and it was stopped at 30%,
because its memory grew by about 8 GB for each tenth and the 48 GB machine
would have run out before the round ended::

    Completing 10% with 0 violations.       elapsed time = 00:12:50, memory = 14964.75 (MB).
    Completing 20% with 0 violations.       elapsed time = 00:24:10, memory = 23586.48 (MB).
    Completing 30% with 66908 violations.   elapsed time = 00:37:44, memory = 30949.45 (MB).

At that rate the first round alone takes about two hours. The full-track
global routing leaves the detailed router little room on M2 and M3, and the
67,000 violations after 30% of the first round show it. A routed database of
this design needs a placement with less demand in the tracker band, or a
derate that the global router can meet, before detailed routing is worth its
run time.

What failed or was not run
--------------------------

Detailed routing, fill, GDS, the full sign-off run, the power and IR drop
analysis, DRC, LVS, the gate-level simulation of the final netlist and the
scan shift simulation of the routed netlist were not reached. The own checks
ran on the placed and clock tree databases only: floorplan check 7 of 7,
SLVT share 7.5%, scan shift of every chain on the placed netlist, and the clock
check, which fails both targets.
