Runs
====

One row for each run that reached a stage. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.26 ns of setup uncertainty, ideal clocks
and wires estimated from placement. Hold, overflow and DRC need a clock tree
and routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``cda_channel_placement`` (24 taps)
     - ``cda_channel``
     - 63c0b45
     - placement
     - +0.83
     - 0
     - not run
     - not run
     - not run
     - 1,972,650 (1,159.7 x 1,701.0 outline)
   * - ``placement_16taps``
     - ``cda_channel``
     - 339557e
     - placement
     - +0.85
     - 0
     - not run
     - not run
     - not run
     - 1,744,666 (1,159.7 x 1,504.4 outline)
   * - ``placement_16taps``
     - ``cda_top``
     - 339557e
     - placement
     - +0.15
     - 0
     - not run
     - not run
     - not run
     - 8,498,882 (4,763.5 x 1,784.2 outline)
   * - ``placement_16taps`` before the test_mode hold
     - ``cda_top``
     - 5317913
     - placement
     - -1.15
     - -3.35
     - not run
     - not run
     - not run
     - 8,498,882

Records: ``cda_channel_placement.rst``, ``trial_synthesis.rst``,
``placement_16taps.rst``.
