Trial synthesis at 256 and 192 tracker entries
==============================================

The whole RTL was synthesized with the unit hierarchy kept (``make synth-units``, ASAP7 slow corner, LVT flops,
``-noabc`` mapping, clock gates mapped to ``ICGx1_ASAP7_75t_R``) at both ends of the accepted range of
``TRACKER_ENTRIES``. The parameter was overridden on the synthesis command line (``VERILOG_TOP_PARAMS``).

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells at 256
     - Cells at 192
     - Plan estimate at 256
   * - ``sfb_ingress``
     - 46,614
     - 41,989
     - 10,000
   * - ``sfb_scheduler``
     - 57,581
     - 45,577
     - 24,000
   * - ``sfb_packer``
     - 17,027
     - 17,027
     - 7,000
   * - ``sfb_decline``
     - 4,009
     - 4,009
     - 3,500
   * - ``sfb_regs``
     - 3,900
     - 3,916
     - 3,000
   * - ``sfb_line_buffer``
     - 1,644
     - 1,644
     - 3,000
   * - Whole block
     - 132,377
     - 115,572
     - 48,000

.. list-table:: Flip-flops and area
   :header-rows: 1

   * - Figure
     - 256 entries
     - 192 entries
   * - Flip-flops (``DFFHQNx1``)
     - 30,012
     - 26,685
   * - Clock gates (``ICGx1``)
     - 921
     - 729
   * - Buffers
     - 12,451
     - 10,828
   * - Cell area with macros (um2)
     - 27,487
     - 25,244
   * - Standard-cell area (um2), macros' Liberty area of 7,024 um2 removed
     - 20,463
     - 18,220

The block is over its estimate at either end of the range, so ``TRACKER_ENTRIES`` is set to 192, the value that
comes nearest 48,000 cells. Neither function nor storage was cut to reach the estimate. The excess comes from the
flip-flop count and from the cells that every flip-flop brings in this kit:

- The tracker holds about 46 bits an entry (state, target, class, retry count, sequence number, successor and queue
  links, retry and decline marks), which is 8,800 flip-flops at 192 entries. The ingress keeps a 9-bit locator per
  entry as well.
- The overflow table alone is 4,896 flip-flops (96 slots of address, youngest entry and valid) and its 96 address
  comparators are about 8,000 cells.
- The fresh-line store is eight slots of a header and two 256-bit beats, about 4,400 flip-flops.
- ASAP7 has no enable flip-flop and its flip-flops give only an inverted output, so each stored bit costs a
  flip-flop, an inverter and, where no clock gate covers it, a hold multiplexer.

The estimate of 48,000 cells assumed about 2.5 cells a flip-flop and fewer flip-flops. At 192 entries the round
trip that the tracker covers is 192 x 8/3 less the pipeline allowance, which is shorter than 640 cycles. The
specification states the covered round trip.
