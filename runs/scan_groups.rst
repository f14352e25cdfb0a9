Scan chains ordered by clock group
==================================

Hold repair at the clock stage of the routed pass (``runs/routed_pass.rst``)
found 8,632 endpoints, nearly all scan inputs of flops behind clock gates, for
example ``u_packer.g_slot[4].beat1[195]/SI`` at -98 ps. The chains were
ordered along a serpentine by placement alone, so 17,652 of the 27,507 hops
joined flops on different clock gates, and a gated subtree arrives up to about
150 ps before or after its neighbours. The hold buffers went into the packer's
slot registers, the most congested part of the block, and after global routing
another 1,311 took 69 minutes of repair.

Commit 065e068 orders each domain by the net on the flops' clock pins before
the tree, the root net or a gate's output, and keeps the placement serpentine
within each group. Groups follow a serpentine of their centroids, and each is
entered from the end nearer the previous flop. The run below is a clean build
to the clock stage at 4 threads, with the one-hot retire select of
``runs/retire_select.rst``; the figures before are from the routed pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement order (routed pass)
     - Ordered by clock group
   * - Hops between clock groups, of 27,507
     - 17,652
     - 746
   * - Scan hop length, flop to flop
     - 44.6 mm
     - 193.0 mm
   * - Hold endpoints before repair, clock stage
     - 8,632
     - 787
   * - Hold buffers, clock stage
     - 5,637
     - 906
   * - Repair time, setup and hold
     - 642 s
     - 420 s
   * - Legalization after repair
     - failed on 8 cells, wide retry, 14.7 um largest move
     - passed at once, 6.8 um largest move
   * - Setup WNS, TNS after the clock stage (stage report)
     - -56.8 ps, -1.49 ns
     - -31.4 ps, -0.33 ns
   * - Worst hold after the clock stage (stage report)
     - -40.0 ps
     - -10.7 ps

The setup figures also carry the RTL change. What is left for hold repair is
now mostly functional paths (tag RAM write data, ``in_data``, ``rx_resp_q``),
worst -56 ps before repair. The scan shift simulation passes on the clock-stage
database through all 8 chains and fails on a broken chain, and the floorplan
check passes 7 of 7 there, after its search along a hop was raised from 4 to 64
buffers (commit 0f410d5): repair had put six buffers on the wire from chain 5's
last flop, 314 um from ``scan_out[5]``.

The scan wire is 4.3 times longer, because groups such as the 122 overflow
entries of 42 flops each are spread over the same area and each is walked on
its own. Global routing was not run on this order, so whether the added wire
costs more in the congested band than the 4,700 fewer hold buffers save is not
measured.

Global routing
--------------

A clean build of commit 44ce36b (the one-hot retire select and this scan
order) at 4 threads was then taken through global routing, where the new order
shows its cost. The first 10 rounds of rip-up did not clear overflow. The
router dropped the clock rule of 26 scheduler ``alloc_clk`` gate roots, ran
another 10 rounds, dropped one more, and cleared overflow in the third set,
after 26 minutes of routing (9 minutes in the routed pass):

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed pass (placement order, frozen RTL)
     - Ordered by clock group, with c7b0af5
   * - Rounds to clear overflow
     - 9
     - 10, 10 and part of a third, 27 clock rules dropped
   * - Wirelength
     - 1,830,856 um
     - 1,993,659 um
   * - M2, M3, M4 usage
     - 55.2%, 50.9%, 43.2%
     - 58.3%, 54.2%, 47.4%
   * - Nets routed
     - 126,214
     - 118,479

The added 163 mm of wire is close to the 148 mm that the new order adds to the
scan hops, and it lands in the tracker band, where the scheduler's gated groups
are spread. The one-hot retire select adds 192 wires across the same band, so
the two changes are not separated here. With global-route parasitics, setup before repair was -150.7 ps over 498
endpoints (``u_decline.addr_filled[1]``), against -330.9 ps over 944 in the
routed pass. That repair, and the hold repair after it, on which the routed
pass spent 69 minutes, had not finished when the run was stopped with the
session.
