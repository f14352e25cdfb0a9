Issue loop of the final revision at placement
=============================================

The first RTL patch of the final revision placed with an issue loop slack of
-101.8 ps and a WNS of -137.9 ps, where the base revision gives +92.6 ps and
-22.1 ps at the same stage. Every figure here is from the stage report at
``3_place`` (SS, ideal clocks, placement parasitics) after ``make final-place
FLOW_CORES=4``, and each RTL version passed the twelve final bench runs first.
The base figures were not rerun here.

Cause
-----

The worst loop path started at ``sts_started``, which gated the registered
credit return of all 32 pools inside the loop. Three placement buffers took
217 ps before the first gate. About 16 levels followed, with the retry head's
credit read as a 32-wide reduction, the one-in-four share check, the class
pick, the round robin and the credit mux::

    u_scheduler.sts_started$_SDFFE_PP0P_/QN        58.7
    place27685/Y (BUFx5_ASAP7_75t_L)              217.4
    _163116_/Y (OR4x1_ASAP7_75t_SL)               451.5
    u_scheduler.credit_count[23][4]/D            1048.5   slack -101.8

Fix
---

Each change keeps the cycle behaviour at the ports. A lockstep simulation of
the old and new scheduler under random inputs gave no difference in 1.8 million
cycles. The simulation was not committed.

* The credit return is closed until the start by the run flag's next value at
  the port register, so ``sts_started`` no longer gates the pools.
* ``class_can`` (credit and held line per pool), ``share_due`` and the retry
  head's credit flags (``retry_nonzero``, ``retry_hit``) are registers. Their
  next values are worked out for both outcomes of the grant, and the grant
  picks one at the end, as the credit counts already did.
* The nonzero flags of the counts come from the count and return bits rather
  than from the adders.
* Each pool's returned amount has its own register. A single amount register
  fanned out to 32 adders and became the worst loop path once the start gate
  was gone.
* The round robin and its mask use prefix ORs. The gate and the retry head's
  check close the round robin's requests instead of masking the grant.
* The overflow event is an OR of registered pool flags.
* The issued entry is registered as four one-hot bit pairs, which puts half of
  its decode on each side of the register.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL patch
     - Issue loop (ps)
     - WNS (ps)
     - TNS (ps)
     - Cells placed
   * - First patch
     - -101.8
     - -137.9
     - -16,037.7
     - 120,315
   * - Start gate out, registered class check (f9d234c)
     - +40.7
     - -18.7 (``u_ingress``)
     - -73.0
     - 119,424
   * - Amount per pool, grant rewritten (not committed)
     - +2.4
     - -49.5 (``u_ingress``)
     - -348.6
     - 119,215
   * - Requests closed ahead of the round robin, entry in bit pairs (845b3a1)
     - +36.8
     - -21.8 (``u_packer``)
     - -26.6
     - 119,251

The ingress paths did not change between these runs, but their worst slack went
from -18.7 to -49.5 and then to -2.9 ps. Placement therefore moves a figure by
about 30 ps from run to run, and one run cannot show a gain smaller than that.

In the last run the worst loop path (+36.8 ps) starts at ``sts_started``, goes
through the issue gate into ``retry_go`` and fans out to the 32 credit muxes
and the issue register. SLVT cells rose from 8.8% to 12.4% of the placed cells,
which is within the specification's 28%.

Open
----

The loop does not reach +50 ps at placement. The next step is to take
``retry_go`` off the end of the loop by registering the retry head's pool per
target with its valid bit. The clock tree, routing and sign-off stages were not
run on these patches.
