Runs
====

Each run that decided something has a record in this folder. Slack figures are setup slack at the slow corner
(SS, 0.63 V, 100 C) with 30 ps of uncertainty and ideal clocks, as the flow's own reports give them after the
stage named. The early sign-off run (``make early``) on the last placement passed lock, placement (taps),
exceptions, constrained and sdc in both modes (SIGNOFF PARTIAL, as an early run always is). Hold, routing overflow and DRC are not reached by any run yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Entries
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2, ORFS design area)
   * - Trial synthesis (``trial_synthesis.rst``)
     - a9a624d
     - 256 and 192
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 27,487 and 25,244 (cells and macros, Liberty)
   * - First placement (``trial_placement.rst``)
     - first integration, before 3e981d1
     - 256
     - detailed placement
     - -302.6
     - -90.7
     - not run
     - not run
     - not run
     - 29,726 (63%)
   * - Placement after the RTL timing work (``trial_placement.rst``)
     - a845acc
     - 192
     - detailed placement
     - -101.2
     - -1.02
     - not run
     - not run
     - not run
     - 26,908 (64%)
   * - Placement of the landed RTL (``trial_placement.rst``)
     - c8b3c8b
     - 192
     - detailed placement
     - -54.1
     - -0.405
     - not run
     - not run
     - not run
     - 26,922 (64%)
