=============================
Shkhara-SFB integration notes
=============================

The I/O die carries eight Shkhara-SFB bridges, one for each compute-chiplet
link. Each bridge sits between a fabric mesh stop to its west and the link's
die-to-die adapter, which abuts its east edge. It is delivered as one hard
block with a fixed outline, pins, power grid and clock tree, in two revisions
that share the outline and pins.


Clocks
======

``clk`` runs at 1.0 GHz and must be the clock of the adapter's 256-bit path
(16 lanes at 16 GT/s) and of the fabric port. ``reg_clk`` runs at 100 MHz and
is asynchronous to ``clk``. No timing path between the two clocks needs a
constraint from you. In scan shift both clocks run at 10 ns with ``scan_en``
and ``test_mode`` at 1. In functional use you must tie both to 0.

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, 3,448 or
3,449 flops each in the fourteenth run, stitched by clock leaf once the clock tree is built. Each
chain may invert its data, because the kit's scan flops have an inverted
output only.

``clk`` reaches the 1,090 registers on port paths at a mean of 406.5 ps after
its pin at SS, and none lies farther than 50 ps from that mean at any corner:
the farthest at SS (u_ingress.rec_target[3], at 366.6 ps) lies 39.8 ps from it,
29.0 ps at TT and 28.7 ps at FF. These figures come from the sign-off clocks
check with extracted parasitics on the fourteenth run's routed design,
repaired by threshold-voltage swaps, which is the database delivered (run
record Closure of the base revision, fourteenth run). ``reg_clk`` reaches its 59 port registers
within 50 ps of their mean at every corner in the same check. The port budgets
below count from the block's pins, and the block's own timing already allows
for that insertion, so you need not add it.


Resets
======

You must reset the adapter and the fabric port together with the bridge's
``rst_n``. A core reset alone is a link restart. It drops all lines in flight,
and a neighbour that kept a partial flit or a partial fabric write would then
pair it with new data. ``reg_rst_n`` resets only the register front end and
can be used alone at any time. The pulse lengths are given in the interface
document, section Resets.

After a core reset the bridge discards the receive channel for QUIET_CYCLES
clock cycles. Set it above the longest time in which the far die can still
answer a line sent before the reset. The default of 1,024 cycles covers the
longest round trip that 256 entries sustain.

After each core reset, follow this sequence:

#. If you need a different quiet period, write QUIET_CYCLES.
#. Read CONTROL until QUIET_DONE (bit 1) is 1.
#. Write CREDIT_LIMIT for each target with the number of buffers that the
   far die holds for it.
#. Write 1 to START (CONTROL bit 0), and read CONTROL bit 0 back as 1.

A START written before QUIET_DONE is ignored, and CREDIT_LIMIT writes are
ignored after START. Lines that the fabric sends before START are accepted and
wait in the tracker.


Pins and neighbours
===================

The fabric channels are on the west edge, with ``fab_req_*`` in the north half
and ``fab_wr_*`` in the south half. The adapter channels are on the east edge,
with ``d2d_tx_*`` in the north half and ``d2d_rx_*`` in the south half. The
register port, ``clk``, ``rst_n`` and scan are on the south edge. The pin
order is fixed at base RTL freeze and is the same in both revisions. The die
is 281.88 x 187.92 um. Signals stay on M7 and below. The supply pins are the
block's M9 straps, 1.6 um wide at a 21.6 um pitch, VDD and VSS alternating,
where your grid connects to them. M8 runs under them at the same pitch, and
nothing of yours may route on M8 or M9 over the block except that grid.


Port budgets
============

Each figure is the external delay that your side of the path may take,
measured from the clock at the block's pin. The block's timing assumes a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load on each port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Clock
     - Input and output delay
     - Reason
   * - ``fab_req_*``, ``fab_wr_*``
     - ``clk``
     - 500 ps
     - the mesh stop is far away
   * - ``d2d_tx_*``, ``d2d_rx_*``
     - ``clk``
     - 350 ps
     - the adapter abuts the block
   * - ``reg_*``
     - ``reg_clk``
     - 4.0 ns
     -
   * - all ports, shift mode
     - both, at 10 ns
     - 4.0 ns
     -

The reset pins have no budget in functional use, because they are synchronized
inside. ``scan_en`` and ``test_mode`` are static there.


Power
=====

Power is given at SS, 0.63 V and 100 C. The RAM figures are estimates, because
the RAM models are abstract.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Power
   * - Tag RAMs, 2 x 5 mW (estimate)
     - 10 mW
   * - Line RAMs, 8 x 3 mW (estimate)
     - 24 mW
   * - Whole block on the workload run's activity, with the RAMs as their
       abstract models give them (sign-off power check, fourteenth run
       after its swap repair)
     - 95.5 mW

Static IR drop stays within 3% on each rail, measured from the block's M9
supply pins. The drop in your grid up to those pins adds to it and must fit in
the rest of the die's budget.


Revisions
=========

The first stepping ships the base revision. The final revision adds the
latency-critical class once its encoding is approved after base netlist
freeze. Both are built in the same outline with the same pins, and a pin
comparison between them shows no difference.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Final
   * - ``fab_req_class``
     - read and ignored, all writes are base class
     - 1 marks a latency-critical write
   * - header bit 55 of each line
     - 0
     - the line's class
   * - ``d2d_rx_data`` bit 10
     - a return with bit 10 at 1 is ignored
     - selects the critical pool
   * - credit pools
     - one per target
     - base and critical per target
   * - issue order per target
     - one class
     - critical first, with one issue in four kept for a base line that can
       issue
   * - registers 0x30 to 0x4F
     - read 0
     - critical credit limits and counts
   * - ID revision field
     - 1
     - 2
   * - logic
     - 110,891 cells at flat synthesis with 192 tracker entries, held to 49%
       routed utilization
     - 119,028 cells at flat synthesis (7.3% more, 1,080 more flops), planned
       near 53% routed utilization in the same outline


Hand-off views
==============

``make views`` writes the views of each revision into a folder of its own,
``build/views/base`` and ``build/views/final``. The views are written from the
revision's final database and results, which the rule does not rebuild, so you
must run ``make gds`` and ``make final-gds`` first. A missing database or a
failed tool step stops the rule with a message. Each folder contains a
``manifest.txt`` that lists every file with its corner or mode and the
database it came from.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - View
   * - ``shkhara_sfb.gds``
     - layout, copied from the final GDS
   * - ``shkhara_sfb.v``
     - netlist written from the routed database, without fill, tap and decap
       cells
   * - ``shkhara_sfb.lef``
     - abstract with the signal pins and the VDD and VSS pins on M9
   * - ``shkhara_sfb_ss.lib``, ``shkhara_sfb_tt.lib``, ``shkhara_sfb_ff.lib``
     - timing models in the func mode at SS, TT and FF
   * - ``shkhara_sfb_ss.spef``, ``shkhara_sfb_tt.spef``, ``shkhara_sfb_ff.spef``
     - parasitics
   * - ``shkhara_sfb_func.sdc``, ``shkhara_sfb_shift.sdc``
     - constraints of the func and shift modes, copied from ``constraints/``

The three SPEF files are one extraction under three names, because the kit's
extraction rules have a single corner. The flow's SPEF is used where it
exists, and otherwise the routed database is extracted with the same rules.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
that loads only its own corner's standard-cell libraries and the two RAM
libraries. The session reads the routed database and the SPEF, then the func
constraints with the clock tree taken as built, and propagates every clock, so
the arcs include the clock insertion delay. The constraints are read without
their ``set_driving_cell`` lines, because ``write_timing_model`` would
otherwise add the clock port's driver to every arc. Output delays in the
models are tables over the output load, and the setup and hold checks at the
inputs are single values. The RAM libraries have one typical view for every
corner, so arcs through a RAM are estimates at SS and FF.
