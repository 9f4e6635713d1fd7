Channel partition: first placement
==================================

This run took the first complete channel netlist (``NUM_TAPS`` 24) through
floorplan, scan swap, power grid, global placement, scan stitching, repair
and detailed placement with ``make ci-flow``. It decided the partition's
outline, which came out taller than the plan's first estimate.

Cause
-----

Synthesis gave 31,511 cells with 5,924 registers, against the plan's 17,000
cells with about 4,300 registers. The floorplan sizes the core from the
netlist, so the height follows the cell count:

    (272,253 + 620,470 x 1.2) / 0.52 = 1,955,700 um2, or 1,155 x 1,693 um of core

where 620,470 um2 is the cell area with every flop at its scan size. The width
stays at 1,160 um, set by the I waveform SRAM and the code SRAM on the north
edge.

Lines from the reports::

    cells 620470 um2, SRAMs 272253 um2, core 1154.88 x 1693.44 um
    [INFO GPL-1014] Final placement area: 646991.48 (+6.94%)
    final |     +0.5% |      56 |     340 |           332 |         0
    worst slack max 0.83
    pass  utilization: 47.2% placed, 53.9% with 20% growth, target 52%
    pass  scan-chains: 8 chains of 740 741 740 741 740 741 741 740 flops, 5924 of 5924 scan flops stitched

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - cells (synthesis)
     - 17,000
     - 31,511
   * - partition outline
     - 1,160 x 1,250 um
     - 1,159.7 x 1,701.0 um
   * - utilization placed, with 20% growth
     - 52%
     - 47.2%, 53.9%
   * - worst setup slack at placement
     -
     - +0.83 ns (slow corner, ideal clocks, estimated wires)
   * - scan chains
     - 8
     - 8 of 740 or 741 flops
   * - layout run time (4 threads)
     -
     - about 11 s from netlist to placed DEF

Not checked
-----------

* Hold, the clock tree, routing and the fast corner: the run stops at
  placement.
* The top was placed against an abstract of this placed partition, not a
  routed one, so its slack (-0.84 ns, from ``scan_en``, which the flow's
  constraints leave free, into the partition's scan enable tree) is not a
  figure of the final design.
* Whether the cell count is to come down (fewer taps, or fewer registers)
  before the outline is frozen is open.
