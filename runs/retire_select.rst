Retire select after the freeze
==============================

The placement of the frozen RTL missed the -50 ps setup target, and 352 of its
392 failing endpoints were the ingress way and slot valid bits. Each path began
at one of synthesis's copies of the scheduler's ``ret_entry`` register, which
selects every nine-bit multiplexer of the 192-row locator table, so the select
alone went through four buffer levels before the read and the clear decode::

      93.5  _190398_/QN (SDFHx1_ASAP7_75t_L)
     329.2  place23215/Y (BUFx10_ASAP7_75t_L), fanout 86
     432.0  place23214/Y (BUFx5_ASAP7_75t_L), fanout 50
    1011.4  u_ingress.slot_valid[44]$_SDFF_PP0_/D
     -65.5  slack (VIOLATED)

Commit c7b0af5 has the scheduler register a one-hot copy of the retiring entry
(``ret_onehot``, zero without ``ret_v``) beside ``ret_entry``. Ingress reads the
retiring entry's locator as an and-or over the one-hot, so each bit fans out to
nine flops, and frees the entry with the one-hot instead of a decoder. The
locator rows are written as separate registers, because reads of an array at
fixed indices made synthesis pad the table to 256 rows (2,304 flops instead of
1,728), which a first run showed. Both runs below used the flow of commit
8f024ef at 4 threads, so the frozen RTL was placed again for the comparison.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks, after detailed placement)
     - Frozen RTL
     - With the one-hot retire select
   * - Setup WNS, TNS
     - -68.6 ps, -13.96 ns
     - -47.1 ps, -0.39 ns
   * - Failing endpoints
     - 384 (352 ingress, 32 scheduler)
     - 30 (all ingress)
   * - Worst way and slot valid bit
     - -61.3 and -68.6 ps
     - +6.6 and +5.6 ps
   * - Worst scheduler endpoint
     - -31.0 ps
     - +65.7 ps
   * - Cells after flat synthesis
     - 111,611
     - 110,891
   * - Flip-flops
     - 27,339
     - 27,515

The worst path is now the header read of the locator. It starts at the decline
unit's queue head, which drives ``hdr_d_req_entry`` through a select rather
than from a register, and it was placed about 100 um further from the locator
table than in the frozen RTL's placement::

     395.3  place18894/Y (BUFx6f_ASAP7_75t_L), fanout 22
     988.1  u_ingress.look_loc[3]$_DFF_P_/D
     -47.1  slack (VIOLATED)

The other failing endpoints run from tag RAM 1's read data to ``alloc_v``,
``alloc_pred``, ``rec_pred``, ``rec_state`` and the overflow queue's sibling
bits, worst -18.6 ps. Registering the decline unit's header request entry
would shorten the first path, and was not tried.

Checks run on the change: every bench run passes with 3.0 lines per flit and an
idle latency of 6 cycles, coverage is 99.00% of lines and 98.44% of branches,
mutants score 27 of 30 and 19 of 20 (the one mutant drawn in the new logic was
caught), the four-state reset check passes, and the floorplan check passes 7 of
7 (56.9% placed utilization, 27,515 scan flops). The clock tree and routing
were not run on this RTL.

The gate-level simulation of the synthesized netlist first failed every run
from the first random start with ``reg_ack high while the register port is in
reset`` at 18 ns, the second ``reg_clk`` edge of the start-up reset. The bench
checked ``reg_ack`` from the second edge, but the register front end takes its
reset on the third edge after ``reg_rst_n`` falls, as the interface document
states, so the flop could still hold its power-up value. The frozen RTL's
netlist had passed only because its random start put a 0 there. With the check
moved to the value after the third edge, all 12 runs of the synthesized netlist
pass from every start, and the bench passes on the RTL.
