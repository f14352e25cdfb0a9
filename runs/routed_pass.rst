Routed pass of the frozen RTL
=============================

The frozen RTL was taken from a clean checkout to GDS and the full sign-off
with ``make signoff FLOW_CORES=12``, at commit 91fe6b3. That commit is the
frozen RTL with the flow of commits 8f024ef and 280a68e, the sign-off settings
of e8f2a5a and the bench fix of 91fe6b3; it does not hold the one-hot retire
select (``runs/retire_select.rst``). Four changes from the first full pass
(``runs/full_pass.rst``) made routing possible within a session:

- each scan chain's output buffer is placed at its port, since a buffer left at
  the chain's last flop drove the wire to the die edge unrepaired (-62.9 ps at
  ``scan_out[6]`` after placement, 968 ps of slew at the pin);
- hold repair works to the constraints' 8 ps uncertainty with no extra margin,
  where the 10 ps margin had placed 9,047 buffers in the packer's region;
- global routing stops after 10 rounds of rip-up and hands any overflow to the
  detailed router;
- detailed routing stops after its first round.

The detailed router's memory grew steadily with its progress on the trial
(31 GB at 30% of its first round, ``runs/full_pass.rst``; a second probe at 4
threads held 13 GB at 10%, so the growth does not come from the thread count),
and at that rate it would pass the machine's 48 GB. A 64 GB swap file was
added to the machine by hand before the run. That file is not part of the
flow.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - First full pass
     - This run
   * - Setup WNS, TNS after placement (stage report, ideal clocks)
     - -65.5 ps, -13.7 ns
     - -68.6 ps, -13.96 ns
   * - Hold endpoints before repair at the clock stage
     - not recorded
     - 8,632
   * - Hold buffers at the clock stage
     - 9,047
     - 5,637
   * - Legalization after repair
     - failed on 29 cells, wide retry
     - failed on 8 cells, wide retry, 14.7 um largest move
   * - Setup WNS, TNS after the clock stage (stage report)
     - -216.7 ps, -5.10 ns
     - -56.8 ps, -1.49 ns
   * - Cells after the clock stage
     - 133,301
     - 127,462
   * - SLVT share (own Vt check)
     - 7.5%
     - 7.87%
   * - ``clk`` insertion at registers, SS (own clock check)
     - 453.7 to 593.3 ps
     - 438.9 to 594.5 ps
   * - ``clk`` skew, SS and FF (own clock check)
     - 139.6 and 97.2 ps
     - 155.6 and 99.1 ps

The scan output path no longer fails after placement, and the worst paths are
the retirement clear of the frozen RTL. After the clock stage the worst path
runs from ``u_scheduler.refill_low[15]`` to ``head_entry[0][6]`` (-56.8 ps).

The tree still misses both of its targets, but the misses come from its tails.
The ``clk`` arrivals at the 27,276 registers at SS, read from the saved
database with placement parasitics, spread as follows:

.. list-table::
   :header-rows: 1

   * - Share of registers
     - Arrival (ps)
   * - earliest
     - 438.9 (``east_fresh_addr[35]``, gated ``east_fresh_clk``)
   * - 1%
     - 463.2
   * - 5%
     - 480.0
   * - median
     - 511.0
   * - 95%
     - 534.6
   * - 99%
     - 547.3
   * - latest
     - 594.5 (one leaf of 8 flops: the core reset synchronizers, the
       register request synchronizer, ``u_regs.access_pending`` and
       ``core_ack``)

Nine registers in ten lie within 55 ps. The early tail is made of small gated
groups (the hot-line queue's ``hb_clk``, 445 to 453 ps, and the fresh-line
store's ``east_fresh_clk``), the late tail of that one leaf at 594 ps and of
two scheduler entries' ``alloc_clk`` subtrees at 570 to 576 ps. Those few
leaves, not the bulk of the tree, set the 155.6 ps spread.

Global routing
--------------

Pin access took about 20 minutes. Global routing then cleared overflow in 9
rounds at the full track count (520 s), where the first full pass still had
overflow after 30:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
   * - M2
     - 1,128,116
     - 622,571
     - 55.2%
   * - M3
     - 1,624,194
     - 826,086
     - 50.9%
   * - M4
     - 1,252,151
     - 541,267
     - 43.2%
   * - M5
     - 1,344,821
     - 315,127
     - 23.4%
   * - M6
     - 1,051,906
     - 340,334
     - 32.4%
   * - M7
     - 1,126,152
     - 57,646
     - 5.1%

Repair with global-route parasitics started at -330.9 ps over 944 endpoints
(``u_scheduler.credit_count``) and ended at -30.1 ps on the enable of
``u_ingress.in_gate``. Hold repair then found 3,248 endpoints, nearly all
scan inputs in the packer's gated slot registers, and placed 1,311 buffers in
69 minutes. Legalization moved cells up to 30.9 um.

The incremental global routing that follows that repair reroutes the nets
that legalization moved. It ran 10 rounds at a time and, when overflow was
left, dropped the clock rule of one net and began again. By 110 minutes it had
dropped the rule on all 16 clock roots of the packer's slot gates, for
example::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_packer.g_slot\[4\].beat0_clk

It was still running more than four hours after it started and was stopped
with the session, so this run never reached detailed routing. The 1,311
hold buffers and the 30.9 um moves land in the packer's slot registers, which
is where the router meets overflow.

What was not run
----------------

Detailed routing, filling, the GDS, the full sign-off run and the own checks on
a routed database were not reached, so there is no DRC, LVS, power, IR drop,
equivalence, crossing or extracted-timing figure, no congestion map from the
detailed router and no layout picture of the GDS, and ``runs/signoff.csv`` is
not written.
