Layout checks: utilization, channels, spares, decap and pins
============================================================

The layout check reads a level's DEF and holds it to the tapeout and
floorplan targets of the requirements that the sign-off command does not
measure. It runs as ``make check-layout-cda_channel`` and
``make check-layout-cda_top``. The DEF is ``LAYOUT_DEF_<level>``, which is the
placed DEF (``3_3_place.def``) until the final one is built. Each item prints
one line starting ``pass`` or ``FAIL``, and the check exits 1 on any failure
and on a DEF that is missing, empty or holds no placed logic.

The figures below come from the check at commit c48b9e0, run on the DEFs that
the flow had last written to the build folder.

What is measured
----------------

* Utilization counts the logic cells: every placed standard cell except fill,
  decap and taps, so buffers, the clock tree, hold cells, antenna diodes and
  spare groups are in, as in the outline's 20% growth. We give two measures,
  and both must stay at or under 52%. The outline's measure is cells and SRAMs
  over the core (at the top, over the core less the partitions and the blocked
  channels between them), the same as the floorplan script sizes with. The
  row measure is logic area over the rows left once the macros, their halos
  and the placement blockages are cut away. Each is also printed without
  spares and with decap and fill.
* Channels are the gaps where two macros, or a macro and the core edge, face
  each other with nothing between. Abutted edges do not count. The least gap
  must be at least 40 um, and a channel between two partitions at most 40 um.
  Both allow one manufacturing grid step, because macro origins are snapped.
* Spares are the cells named ``spare_g<N>_*``. A group counts when it holds
  a scan flop (a cell with an ``SCD`` pin) and a gate. Every logic cell's
  centre must lie within 100 um of a group's centre (the middle of the group's
  bounding box). The prefix is a variable at the head of the script.
* Decap is the area of ``sg13g2_decap_*`` cells over the logic area, at least
  3%. The core is cut into squares of 100 um, and every square that holds logic
  must hold some decap. The report prints the share in every square.
* Pins must touch their edge (the partition's all on the south, the top's
  ``smp_*`` on the west and the rest on the south), lie on a layer that runs
  across that edge (Metal2 or Metal4 on the south, Metal3 or Metal5 on the
  west), keep 20 um from the die corners and lie on the 0.005 um grid.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``cda_channel`` placed
     - ``cda_top`` placed
     - ``cda_channel`` final
   * - utilization (outline, rows)
     - pass, 47.4%, 38.3%
     - pass, 48.6%, 36.0%
     - pass, 50.6%, 42.1%
   * - channels
     - FAIL, 35.41 um
     - pass, 40.00 um
     - FAIL, 35.41 um
   * - spares (worst distance, groups)
     - FAIL, no groups
     - FAIL, no groups
     - FAIL, 133.0 um, 187 groups
   * - decap (share, squares without)
     - FAIL, 0%, 147 of 147
     - FAIL, 0%, 89 of 89
     - pass, 130%, 0 of 149
   * - pins
     - pass, 261 pins
     - pass, 139 pins
     - pass, 261 pins

The placed DEFs hold no spares or decap yet, so those two items fail there as
expected. The final channel DEF was written by the flow's routing stages from
a working tree whose layout scripts were not yet committed, so its column is
an early look, not a result of a committed run. No final DEF of the top
existed, so the top was checked on its placed DEF only.

Lines from the reports::

    FAIL  channels: least 35.41 um (u_core.u_mem.u_sram.u_macro to u_wave.u_sram_i.u_macro), limit 40.0 um
    pass  channels: least 40.00 um (u_chan0 to u_chan1), widest between partitions 40.00 um (u_chan0 to u_chan1), limit 40.0 um
    FAIL  spares: worst 133.0 um (clkbuf_0_clk at 987.8 3.8, nearest g3), limit 100 um, 1 cells beyond, 187 complete groups, ...
    pass  decap: 130.32% of the logic area (64611 cells, 784142 um2), limit 3%, lowest square 39.03%, 0 of 149 squares ...

Findings
--------

* The slot between the code SRAM and the I waveform SRAM on the partition's
  north edge is 35.41 um wide. The floorplan blocks it for cells, and no pin
  lies behind it, but it is a gap between macros under 40 um. Either the two
  SRAMs abut (leaving the slot at the east core edge instead, which fails the
  same way) or the outline widens by about 5 um, or the rule exempts a blocked
  slot that leads nowhere. Until that is decided the partition's check fails.
* In the final channel layout the clock root buffer ``clkbuf_0_clk`` sits at
  the pin edge 133 um from the nearest spare group. The spare groups are placed
  before the clock tree is built, so cells that the tree and later repair add
  are not covered. Placing the groups after the tree, or adding a pass for
  uncovered cells after repair, would close it.

Failing cases
-------------

``make check-layout-bad`` first copies the top's placed DEF and adds a spare
group in every 60 um square with logic and decap in the free sites, so that
every item passes on that base. Each case then copies the base with one
fault, and the target passes only if the base passes the item and the copy
fails it.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Base
     - Faulty copy
   * - utilization
     - scan flops worth a fifth of the row area stacked on the logic
     - 50.1%, 38.1%
     - FAIL, 65.6%, 60.1%
   * - channels
     - the east dump SRAM moved 60 um west
     - 40.00 um
     - FAIL, 20.00 um between the dump SRAMs
   * - spares
     - one logic cell moved to the core corner farthest from the spares
     - 57.7 um
     - FAIL, 1,661.5 um
   * - decap
     - decap removed from a 200 um square around the busiest square
     - 0 squares without
     - FAIL, 1 square without
   * - pins
     - one pin on the north edge, one on Metal3 on the south edge, one 5 um
       from the corner, one 2 nm off the grid
     - 0 faults
     - FAIL, 1 of each kind

The spares case also fails decap, since the moved cell lands in a square
with no decap. A missing DEF and a DEF with no components each stop the check
with exit code 1.

Not checked
-----------

* The decap spread rule asks for some decap in every square with logic, not
  3% in each. The lowest square in the final channel layout holds 39%.
* The failing cases run on the top only. The partition's layout is not used
  for them because its channels item already fails.
* Cells inside the partitions are not seen by the top's check. Their spare
  and decap coverage is the partition check's.
