Root clock gates at the partition's clock pin
=============================================

The channel clock gate is the root of the trackers' gated trees in
``cda_channel``, and the tap bank, engine and waveform input gates come right
behind it. The placer had put them near their registers, and the tree builder
moved them again, so on the final layout they stood 640 to 1,380 um from the
clock pin. Each gated tree therefore started deep in the core, behind a trunk
that ran up from the south edge first.

Fix
---

The placement stage now fixes the clock gates in a cluster in the lowest rows
beside the ``clk`` pin, before legalization and before the tree is built. They
are found by query. ``root_clock_gates`` in the partition's settings names the
gates on the clock port's net that are taken (``*``, all ten), and every clock
gate on the output net of one of them follows it (the two bank gates, the
engine gate and the waveform input gate, behind the channel gate). The top
sets no root gates for now, so its flow is unchanged.

We first fixed only the channel gate and the four gates behind it, and left
the ungated branch's gates to the placer. Timing and distances were fine, but a
parked channel then took 24% more power than before. The tree builder still
had to reach the ungated gates in the core, and to balance them against the
now faster gated trees it drove that trunk with ``sg13g2_buf_16`` and
``sg13g2_buf_8`` where ``sg13g2_buf_4`` had stood (0.54 mW against 0.40 mW in
that trunk). That trunk runs in a parked channel, so the idle ratio went over
its limit. With every gate on ``clk`` in the cluster, a parked channel takes
less than before.

The layout check has a new item, ``root-gates``, with the bounds of the plan's
clocking section: 50 um from the clock pin, and a clock arrival at the slow
corner of 0.30 ns at the channel gate, 0.80 ns at the gates behind it and
1.20 ns at the other gates on ``clk``. It also reports the worst hold at the
fast corner among the registers behind each gate, and stops on a missing SPEF
or one that does not fit the layout. From ``make check-layout-cda_channel``::

    pass  root-gates: 10 gates on clk and 4 behind them, farthest 31.0 um from the pin (limit 50 um), latest insertion 1.060 ns at slow (...), 0 beyond the distance, 0 beyond the insertion
          u_core.u_mem.u_gate.u_cell                      22.8 um  0.610 ns    37 sinks  hold +0.187 ns at u_core.u_mem.host_busy$_DFF_PP0_/SCD
          u_core.u_streamer.u_gate.u_cell                 14.7 um  0.770 ns   125 sinks  hold +0.182 ns at u_core.u_streamer.hold_ed[4]$_DFFE_PP0P_/SCD
          u_gate_cfg_pins.u_cell                          27.4 um  0.780 ns    45 sinks  hold +0.176 ns at cfg_wdata_pin[21]$_DFF_PP0_/SCD
          u_gate_channel.u_cell                           15.5 um  0.150 ns  1308 sinks  hold +0.156 ns at u_core.u_gen.g1[2]$_DFFE_PP0P_/SCD
          u_gate_dump_pins.u_cell                         19.3 um  0.910 ns    64 sinks  hold +0.182 ns at dmp_data[40]$_DFF_PP0_/SCD
          u_gate_phase_pins.u_cell                        11.1 um  1.060 ns    32 sinks  hold +0.186 ns at ph_out[30]$_DFF_PP0_/SCD
          u_gate_track_pins.u_cell                        23.4 um  0.910 ns    41 sinks  hold +0.182 ns at ph_in_pin[3]$_DFF_PP0_/SCD
          u_mbist.u_gate.u_cell                           11.5 um  0.610 ns   123 sinks  hold +0.158 ns at u_mbist.bist_din[8]$_DFFE_PP0P_/SCD
          u_regs.u_gate.u_cell                            15.3 um  0.610 ns   263 sinks  hold +0.162 ns at u_regs.g2_init[1]$_DFFE_PP1P_/SCD
          u_wave.u_mem_gate.u_cell                         7.1 um  0.350 ns   442 sinks  hold +0.163 ns at u_wave.history2_i[23]$_DFF_PP0_/SCD
          u_core.g_bank\[0\].u_bank.u_gate.u_cell         26.8 um  0.570 ns   896 sinks  hold +0.167 ns at u_core.g_bank[0].u_bank.g_corr[1].u_corr.shadow_q[4]$_DFFE_PP0P_/SCD
          u_core.g_bank\[1\].u_bank.u_gate.u_cell         18.7 um  0.570 ns   896 sinks  hold +0.165 ns at u_core.g_bank[1].u_bank.g_corr[2].u_corr.shadow_q[23]$_DFFE_PP0P_/SCD
          u_engine.u_gate.u_cell                          31.0 um  0.570 ns   676 sinks  hold +0.168 ns at u_engine.state[2]$_DFFE_PP0P_/SCD
          u_wave.u_in_gate.u_cell                         19.0 um  0.700 ns    31 sinks  hold +0.188 ns at u_wave.in_i[3]$_DFFE_PP0P_/SCD
          parasitics build/cda_channel/6_final.spef at both corners

The same item on the layout from before the change fails on both bounds (all
14 gates beyond the distance, up to 1,588.6 um, and 8 beyond the insertion,
up to 1.39 ns). ``make check-layout-bad`` moves a bank gate to the middle of
the core, and the item fails on the distance alone (1,036.4 um), while the
final layout passes.

Results
-------

All three layouts were built from this branch with ``make cda_channel-final``.
Idle power is from ``make power-idle`` with each partition under the same top
layout, the one built against the first try.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Channel gate group only
     - All gates on ``clk``
   * - channel gate from the pin
     - 672.1 um
     - 7.1 um
     - 15.5 um
   * - bank, engine and waveform input gates from the pin
     - 640.6 to 1,381.9 um
     - 11.1 to 19.3 um
     - 18.7 to 31.0 um
   * - other gates on ``clk`` from the pin
     - 233.1 to 1,588.6 um
     - 233.1 to 1,534.7 um
     - 7.1 to 27.4 um
   * - insertion at the channel gate, slow
     - 0.540 ns
     - 0.140 ns
     - 0.150 ns
   * - insertion behind the channel gate, slow
     - 1.000 to 1.350 ns
     - 0.530 to 0.650 ns
     - 0.570 to 0.700 ns
   * - insertion at the other gates on ``clk``, slow
     - 0.960 to 1.390 ns
     - 0.660 to 0.980 ns
     - 0.350 to 1.060 ns
   * - register latency from the tree builder
     - 1.83 to 1.94 ns
     - 1.52 to 1.62 ns
     - 1.55 to 1.66 ns
   * - clock skew at 6_final, slow (fast)
     - 0.32 ns (0.13 ns)
     - 0.29 ns (0.12 ns)
     - 0.38 ns (0.13 ns)
   * - clock buffers
     - 1,229
     - 1,235
     - 1,240
   * - clock wire from the tree builder
     - 114,948 um
     - 118,564 um
     - 122,926 um
   * - setup and hold at 6_final, as the flow reports (slow)
     - +1.28 ns, +0.46 ns
     - +1.22 ns, +0.45 ns
     - +1.12 ns, +0.45 ns
   * - worst hold at fast on the 14 gated trees
     - +0.155 ns
     - +0.161 ns
     - +0.156 ns
   * - sign-off slack item, setup and hold over all modes and corners
     - +1.258 ns, +0.140 ns
     - +1.263 ns, +0.146 ns
     - +1.224 ns, +0.146 ns
   * - hold cells
     - 1,403
     - 1,688
     - 1,678
   * - utilization (cells, spares and SRAMs over the core)
     - 50.9%
     - 51.2%
     - 51.2%
   * - a parked channel, typical
     - 0.589 mW
     - 0.732 mW
     - 0.499 mW
   * - idle against full load, limit 15%
     - 14.89%
     - 15.16%
     - 14.59%

The skew figures are ``report_clock_skew`` on each final layout with its
extracted parasitics. The worst setup path in the flow now ends at the ``SCE``
pin of ``u_gate_track_pins``, because ``scan_en`` reaches a gate whose clock
arrives early. It has 1.12 ns in hand, and sign-off's worst setup path is
still a data path in the engine (+1.224 ns).

Hold
----

Hold on the gated trees is met with about the repair's margin of 0.15 ns on
every tree, before and after. Its worst endpoints are scan data inputs, in the
flow's constraints and in the functional mode alike. The figures come from the
flow's final extraction (``6_final.spef``, nominal), read at both corners. The
sign-off slack item (``signoff run signoff/cda_channel.toml --only slack``),
with its own extraction, puts the worst hold of the partition on the memory
BIST path into ``u_wave.u_sram_q.u_macro/B_BIST_DIN[2]`` (+0.146 ns at fast).

The hold repair added 275 to 285 more hold cells than before. On the first try
most went in front of registers in the channel gate's tree (292 against 142)
and the second bank's (224 against 110). The gated trees now fan out from the
south edge, so more scan and data paths run between branches that differ in
latency. Utilization rises from 50.9% to 51.2% of the core, under the 52%
target.

Not checked
-----------

* Hold was read from the flow's nominal extraction, without the capacitance
  scaling that sign-off applies per corner. The sign-off slack item ran on all
  three layouts, but no whole sign-off run was made.
* The idle figures pair each partition with a top built against the first
  try's partition views. The top was not rebuilt against the final partition.
  With the top recorded in the earlier idle power notes the ratios would be
  lower, since that top idled at 19.75 mW against 20.42 mW here.
* The insertion bounds were seen to fail only on the layout from before the
  change. The failing case moves a gate without new parasitics, so it tests
  the distance bound alone.
* Only the partition at 16 taps was built. The cluster for 32 taps (sixteen
  gates) was not placed.
