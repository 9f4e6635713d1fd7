Both levels placed at NUM_TAPS 16
=================================

After the trial synthesis set ``NUM_TAPS`` to 16, both levels were taken
through floorplan, scan swap, power grid, global placement, scan stitching,
repair and detailed placement (``make cda_channel-place cda_channel-views
cda_top-place``). The top was placed against the placed channel's abstract and
its slow timing view, written in a session of its own from constraints without
the slow driving cell.

First top run
-------------

The top missed by 1.15 ns. Every failing path ran from ``test_mode`` through the
top's reset bypass multiplexer and the reset tree into the partitions' ``rst_n``
pins, where the channel view asked 3.41 ns of setup, which is the channel's own
bypass multiplexer and reset tree behind the pin::

    2.61    2.61 v input external delay
    0.24    3.18 ^ _13223_/X (sg13g2_mux2_2)
    ...
    0.01    6.18 ^ u_chan0/rst_n (cda_channel)
   -3.41    5.03   library setup time
   -1.15   slack (VIOLATED)

``test_mode`` is static in every mode, and the flow's constraints had left it
free along with ``scan_en``. We now hold ``test_mode`` at 0 in the flow's
constraints at both levels, as the functional and memory BIST modes do, and
still leave ``scan_en`` free, so that the shift paths are placed and repaired.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
     - Worst path after
   * - ``cda_channel``
     - +0.79 ns
     - +0.85 ns
     - ``u_engine.u_cordic.step[0]`` to ``u_engine.u_cordic.x[31]``
   * - ``cda_top``
     - -1.15 ns (TNS -3.35)
     - +0.15 ns
     - ``u_collector.channel[0]`` to ``u_store.cmd_wdata[48]``

Both levels are within the target of 5% of the period (-0.43 ns). The channel
holds 30,116 cells after placement (4,993 scan flops in eight chains of 624 or
625), with 47.3% of the core used and 53.6% allowing 20% for the tree, repair
and hold padding. The top holds 19,098 cells.

Not checked
-----------

Clock trees, hold at either corner, routing congestion, IR drop and the fast
corner were not run. The slack figures use ideal clocks and placement wires
and will move after the tree and extraction.
