Partition grid on Metal5 and TopMetal1
======================================

The partition grid now carries horizontal Metal5 straps over the logic as well
as over the SRAMs. A VDD and a VSS strap of 1.2 um run every 52.92 um, 50
straps in all from y = 17.01 um to y = 1313.55 um, each midway between two
Metal1 rails and joined to every TopMetal1 strap that crosses it. The rails
keep their via stacks to TopMetal1, and the SRAM grid is unchanged.

.. image:: cda_channel_grid.png

The picture (``make runs/cda_channel_grid.png``) is drawn from the grid stage
at the south-west corner of the code SRAM: Metal1 rails in blue, Metal5 in red,
TopMetal1 in light blue, the SRAM and its own Metal5 grid at the top right.

Cause of PDN-0179
-----------------

We put back the straps that the first layout had left out (2 um at a 50.4 um
pitch, offset 12.6 um, joined to TopMetal1) and ran the grid step alone on the
scan-swapped database. The grid builder listed 59 channels and stopped::

    [WARNING PDN-0178] Remaining channel (2.4000, 158.5400) - (1162.5600, 174.1000) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (2.4000, 185.0000) - (1162.5600, 200.5600) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (2.4000, 211.4600) - (1162.5600, 227.0200) on Metal1 for nets: VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Each channel is a single Metal1 rail across the whole core, widened by one rail
pitch (7.56 um) on either side, and each such rail lies under a Metal5 strap of
its own net. The channel at y = 158.54 to 174.10 um is the VDD rail at
y = 166.32 um, and the VDD strap above it spans y = 166.58 to 168.58 um. The
VSS strap at y = 192.78 um lies exactly on the VSS rail of the next channel.

Metal5 runs horizontally in this kit, parallel to the rails. Where a strap
covers a rail of its own net, or comes within about 0.2 um of it, the grid
builder makes no via stack from that rail to TopMetal1, and it makes no Metal1
to Metal5 via either, because the two wires never cross. The rail is left
joined to nothing above. The builder then tries to repair it with new straps on
the lowest layer that Metal1 is joined to, which is TopMetal1, and a vertical
strap cannot give a rail its vias back, so the step ends. At a pitch of 50.4 um
the straps drift across the 3.78 um rail pitch, and every strap of the first
attempt lay on or within 0.04 um of a rail of its own net.

We ran the grid step alone with other widths and places:

.. list-table::
   :header-rows: 1

   * - Metal5 straps over the logic
     - Joined
     - Result
   * - 2 um, 50.4 um pitch, offset 12.6 um (first attempt)
     - Metal1 and Metal5 to TopMetal1
     - 59 channels, PDN-0179
   * - the same
     - also Metal1 to Metal5
     - 45 channels, PDN-0179
   * - 0.8, 1.2 or 2 um, centred on a rail of their own net
     - with or without Metal1 to Metal5
     - one channel a strap, PDN-0179
   * - 1.5 to 1.8 um, over or 0.07 to 0.17 um from a rail of their own net
     - Metal1 and Metal5 to TopMetal1
     - one channel a strap, PDN-0179
   * - 0.8 to 1.4 um, 0.27 um or more from every rail
     - Metal1 and Metal5 to TopMetal1
     - built, all shapes connected
   * - 1.2 um midway, 1.07 um from both rails (chosen)
     - Metal1 and Metal5 to TopMetal1
     - built, all shapes connected

A second limit showed up with the chosen straps. A 26th pair puts a VDD strap
at y = 1340.01 um, just below the 20 um pocket of rows between the two north
SRAMs. The pocket's rails then lost the TopMetal1 straps that fed them, the
builder reported them cut off from the rest of the grid and removed the 39
rows there. The pocket holds no cells, but its TopMetal1 straps are supply pins
of the view, so we stop at 25 pairs. The grid step then prints no warning, and
the view's supply pins and obstructions are the same as before.

Choice of width and pitch
-------------------------

The partition's drop was 0.056% with TopMetal1 alone, against 0.8%, so the
tracks rather than the drop set the straps. Metal5 carries horizontal signals,
and a horizontal 1.2 um strap with its spacing takes about 5 of the 63 tracks
between two straps. The global router's count of Metal5 tracks falls by 6.1%,
and Metal5 stays the least used signal layer. A pitch of 52.92 um is 14 rows,
so that a VDD and a VSS strap 7 rows apart can both lie midway between rails.

Results
-------

Both runs start from the same netlist and floorplan, at the same commit apart
from the grid settings, through to the final database and GDS. The drop is
from ``signoff run signoff/cda_channel.toml --only grid,ir`` (SIGNOFF PARTIAL,
grid and ir both PASS in each run).

.. list-table::
   :header-rows: 1

   * - Figure
     - TopMetal1 only
     - Metal5 over the logic
   * - Global route overflow, first routes (tracks on edges)
     - 3,074 on 2,025
     - 3,108 on 2,017
   * - Global route overflow, final (tracks on edges)
     - 23 on 19
     - 13 on 12
   * - Placed setup WNS / TNS (slow)
     - +1.25 ns / 0
     - +1.18 ns / 0
   * - Routed setup / hold, final stage (slow corner)
     - +1.28 ns / +0.46 ns
     - +1.37 ns / +0.45 ns
   * - Routed setup / hold, last repair (slow and fast corners)
     - +1.33 ns / +0.07 ns
     - +1.41 ns / +0.07 ns
   * - Router violations after the last repair
     - 0 (37 at cells and blockages, left uncounted)
     - 0 (37 at cells and blockages, left uncounted)
   * - Static drop VDD / VSS
     - 0.0559% / 0.0384%
     - 0.0503% / 0.0354%
   * - Metal5 tracks after adjustment (global router)
     - 369,630
     - 347,159 (-6.1%)
   * - Metal5 use by signals (global router)
     - 16.77%
     - 16.58%

The router's congestion report after repair, Metal5 and all layers::

    before  Metal5          369630         61981           16.77%             0 /  0 /  0
            Total          1014401        271019           26.72%             1 /  4 / 23
    after   Metal5          347159         57567           16.58%             0 /  0 /  0
            Total           991930        270430           27.26%             1 /  3 / 13

What was not checked
--------------------

* The straps meet the rails only through the TopMetal1 straps. No Metal1 to
  Metal5 via was built, since the builder joins only wires that cross.
* No whole sign-off was run on the new layout. Besides grid and ir, only
  routing, antenna and slack ran (``--only routing,antenna,slack``), and all
  three passed: no marker from the router's checker and no short or open, and
  setup +1.347 ns and hold +0.140 ns over every mode and corner. These three
  were not run on the layout before. DRC and LVS of the new Metal5 straps and
  their TopVia1 arrays, the electrical checks and equivalence are unchecked.
  The floorplan and layout checks (``make check-floorplan-cda_channel
  check-layout-cda_channel``) pass on the new layout.
* The top was not rebuilt against the new view. The view's supply pins (47 VDD
  and 50 VSS rectangles on TopMetal1) and obstructions were compared with the
  earlier view and are the same, and its timing arcs differ only as the
  rerouted layout does.
* The limit of about 0.2 um from a rail of the strap's own net was found by
  trial on this floorplan. The pair count of 25 follows the north SRAMs and
  must be set again if the partition's height changes.
