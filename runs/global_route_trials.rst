Global route trials on the landed placement
===========================================

The clock tree database of the c8b3c8b placement (``runs/clock_tree.rst``) was
taken to global routing with the flow's stock settings, and it stopped before
routing any net::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (264, 190) usage=3425 limit=3300

The global-cell grid is 0.57 um, so the edge lies at about (150, 108) um, in
the full-width band between the line RAM rows that holds the tracker. The
floorplan stage sets a 50% derate on every routing layer, which the router
showed as a 26% to 33% cut in resources. The same database was then routed in
scratch sessions with each derate below, with pin access already done.

.. list-table::
   :header-rows: 1

   * - Derate (M2 to M7)
     - Clock layers
     - Result
   * - 50% (floorplan default, set again)
     - with signals
     - GRT-0228 at (233, 190), usage 3,424 against 3,300
   * - 25%
     - with signals
     - GRT-0228 at (264, 190), usage 3,425 against 3,300
   * - 15%
     - with signals, and M4 to M6
     - overflow left after 20 rounds of rip-up in both; stopped
   * - none
     - with signals
     - no overflow after 11 rounds, 400 s

Usage with no derate, from the router's final report:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Used
   * - M2
     - 1,135,090
     - 53.2%
   * - M3
     - 1,624,194
     - 48.1%
   * - M4
     - 1,252,151
     - 40.6%
   * - M5
     - 1,344,821
     - 20.0%
   * - M6
     - 1,051,906
     - 28.3%
   * - M7
     - 1,126,152
     - 3.1%

The demand sits on M2 to M4 near the cells' pins, and M7 is nearly empty. The
flow now routes every layer at its full track count and keeps the clock on the
signal layers, the only settings that cleared overflow. Detailed routing then
has less slack on M2 and M3 than the default derate would leave it, which is
why its run time and violation count are watched in the record of the full
run. Lowering the placement density in the tracker band, which would relieve
M2 and M3 directly, was not tried.
