Closure with margin
===================

Both levels had SIGNOFF PASS at commits edb3a5a and a530af5, with some targets
thin or not shown. We changed the partition's grid and clock gates, the top's
clocking and hold repair, and the read of power for the drop, rebuilt both
levels from commit 3671673 and signed them off again (``channel_signoff_8``,
``top_signoff_10``). Each change has its own record where one was needed:
``partition_grid.rst``, ``root_clock_gates.rst``, ``power_idle.rst`` and
``flat_timing.rst``.

Power of the peak workload
--------------------------

The top counted each partition at 23.2 mW, the power of the partition's own
sign-off run, while our full-load measurement read 32.9 mW of partition cell
power. Sign-off had read power over the whole workload run (3,164.5 us). Its
first 612.2 us load the configuration and codes with every channel parked, and
the last 395.4 us read back records after the third dump, so a third of the
window was idle. The two figures also differ in what they hold: sign-off's
includes the partition's SRAMs (2.2 mW over the whole run), and ours is the
cells alone over 20 us of full load.

Both configurations now read power and drop from the workload run's
``workload_start_ns`` to ``workload_end_ns``, the timed start of all four
channels to their third dump, which is the specification's peak workload
(four channels at 10.23 Mcps with waveform accumulation on). Over that window
the partition reads 35.15 mW on the signed layout and 35.91 mW on the rebuilt
one (30.7 and 31.4 mW of cells, 4.5 mW of SRAMs). The top counts each partition
at 45 mW (``power.macro_mw``), which is 1.25 times 36 mW, the peak with room for
the rebuild. The top's own cells are counted at their peak power. Static drop
is linear in the load current, so we give the top's drop at 1.25 times its
whole load as 1.25 times the figure of the run. This overstates it, since the
partitions' share is already counted at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Drop in the run
     - At 1.25 times the peak
     - Run
   * - partition VDD
     - 1.017 mV (0.085%)
     - 0.106%
     - ``channel_signoff_8``, 35.91 mW
   * - partition VSS
     - 0.643 mV (0.054%)
     - 0.067%
     - ``channel_signoff_8``
   * - top VDD
     - 7.69 mV (0.64%)
     - 0.80%
     - ``top_signoff_10``, partitions at 45 mW
   * - top VSS
     - 6.32 mV (0.53%)
     - 0.66%
     - ``top_signoff_10``

The levels' drops add, so at 1.25 times the peak workload the rails see 0.91%
(VDD) and 0.73% (VSS) against the specification's 2%. Each level also stays
under its share of 0.8%, which sign-off checks at the power of its run (the
top's run at 203 mW, with the partitions already at 1.25 times their peak).
Counting the partitions at 45 mW took the top's drop from 0.34% to 0.64% on
VDD; where the drop lies on the top's grid was not looked at again.

Sample inputs at the fast corner
--------------------------------

Flat hold from ``smp_i`` to the front end's port registers was +0.000 ns. The
top's hold repair now takes the sample inputs 0.25 ns earlier than the SDC's
minimum input delay (``input_hold_extra`` in the top's settings), so that it
pads them for flat timing's reference as well as for sign-off's. The budget and
sign-off's reading of it are unchanged. ``flat_timing.rst`` gives the figures.

The partition's extraction
--------------------------

The partition's routed repair and final extraction now take the cuts'
resistance from the kit's technology LEF (``kit_cut_resistance``), as the top's
do and as sign-off reads them. The routed repair of the rebuilt partition read
setup +1.32 ns and hold +0.16 ns with them, and sign-off +1.300 ns and
+0.147 ns.

The top after the work gate
---------------------------

The first top built with the work gate failed global routing: 5.5% of the die
over capacity, and 1,805 nets that had to cross the strip above the dump SRAMs
against 1,734 tracks (``GRT-1285``). The strip, 160 um between the SRAMs and
the partitions, is the spine's only way past the SRAMs. The congestion report
named the analysis unit's own datapath (CORDIC, squarer and record registers)
among the nets in it, together with the store's and collector's buses: the
placer had moved the analysis unit from east of the SRAMs (mean x 3,491 um)
into the strip (mean x 2,601 um). The top with the old RTL still routed, at
2.7% over capacity, so the margin was small before the change too.

* A partial placement blockage of 25% over the strip made it worse (11% over
  capacity), since the cells it pushed out crowded the SRAMs' corners.
* An exclusive region of 600 um east of the SRAMs for the analysis unit's
  cells (``analysis_cells``, ``analysis_region_width``) brought global routing
  to 3.2% over capacity with no overflow. The region first had no effect,
  because the cells were added to a group that had no region; they are now
  added to the region itself.

A layout built with the region left 29 shorts over the east dump SRAM on Metal5
and TopMetal1 after detailed routing, and the router's message said a further
call could go on from those wires. Detailed routing is now called again while
violations remain (at most three calls). The final top needed one call, with no
violations.

Two sign-off items failed on the way, each in a quick run of ``slack``,
``electrical`` and ``clocks`` before the whole run:

* ``port_buffers``: ``rst_n`` met logic with no buffer. Timing repair on the
  reset's long paths to the partition pins had taken out its port buffer. The
  top now keeps each signal port's own net as ``buffer_ports`` left it
  (``keep_port_nets``).
* That first version also kept the nets of ``reg_clk`` and ``tck``, which then
  got no clock tree (126 and 65 registers on the port, 709 ps of slew). Clock
  sources of the SDC are now left out.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup / hold
     - Drop
     - Power
   * - ``channel_signoff_8``
     - ``cda_channel``
     - PASS, 29 checks
     - +1.300 / +0.147 ns
     - 0.085% VDD, 0.054% VSS
     - 35.91 mW
   * - ``top_signoff_9``
     - ``cda_top``
     - FAIL on ``drc`` and ``lvs`` alone, 28 checks passed
     - +0.464 / +0.108 ns
     - 0.64% VDD, 0.53% VSS
     - 203.2 mW
   * - ``top_signoff_10``
     - ``cda_top``
     - PASS, 30 checks
     - +0.464 / +0.108 ns
     - 0.64% VDD, 0.53% VSS
     - 203.2 mW (180.0 of it the partitions)

Both were whole runs with ``--record`` from one checkout at commit 3671673,
with its layouts built by the flow from that commit. The partition's die is
1,743,805 um2 against its goal of 1,750,000, and the top's 8,952,540 um2
against 8,960,000.

``top_signoff_9`` was started while the partition's run was still going, and
read the partition's report before it existed. The top's DRC and LVS then
took the partition as unsigned: DRC marked the kit's off-grid SRAM pins inside
it (2,048 ``metal1_pin_Offgrid`` markers, the case that ``make
check-kit-offgrid`` was written for), and LVS found nothing to show the
partition clean. ``top_signoff_10``, started after the partition had passed on
the same GDS, took it as a black box and passed. The layouts did not change
between the two.

Not checked
-----------

* The top's drop was not traced on its grid again after the partitions were
  counted at 45 mW; only the run's figures are given.
* A single ``make signoff`` from a clean checkout was not run; the levels were
  built and signed in one checkout, level by level.
* The hand-off decap report had counted standard cells on no row (134 in the
  partition, 1,433 at the top) and cells in the channels between partitions.
  It tested each cell's origin, which for a cell in a flipped row lies at the
  row's top edge. It now tests the cell's placed corner and finds none, as a
  count over the rows of the final DEFs does (``make handoff`` on these
  layouts: decap 125.9% of the cell area in the partition and 224.8% at the
  top, no region below 115.8%).
