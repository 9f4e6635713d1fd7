125 MHz grade: closure of both levels
=====================================

The grade builds both levels again from the release 1.1 RTL with ``clk`` at
8.000 ns and a max transition of 1.0 ns in every mode (``make g125-layouts``,
build folder ``build/g125``). No RTL patch of the grade was needed, so
``g125/`` holds none and the grade's netlists come from the release 1.1 RTL.
Figures below are from the flow's reports, from the timer on sign-off's
extraction, or from sign-off's timing checks (``signoff run --only timing``),
as each row says. The whole runs are in ``runs/release_1_2.rst``.

Release 1.1 timed at 8.000 ns
-----------------------------

Before any change, the release 1.1 layouts were timed at 8.000 ns with the
grade's constraints on sign-off's slow extraction (``flow/handoff_timing.tcl``,
func and mbist).

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup
     - Worst paths
   * - partition
     - +0.604 ns
     - Q waveform SRAM to its BIST read register ``u_wave.wq_bist_a_dout``
       (+0.604 ns), code SRAM to ``u_core.u_mem.read_data`` (+0.621 ns),
       I waveform writes into its SRAM (+0.433 ns of hold margin aside)
   * - top
     - -0.215 ns, 14 endpoints, TNS -1.247 ns
     - ``u_collector.data_q[185]`` (channel 2's pin register) through the
       record select into ``u_store.cmd_wdata[121]``; ``u_collector.state``
       into ``u_store.cmd_wdata[10]`` (-0.149 ns). The reset bound into
       ``u_chan3/rst_n`` held with +0.114 ns.

The top's failing path ran through a ``sg13g2_buf_1`` with 205 fF at 1.06 ns
of slew, another at 0.54 ns, an ``a221oi_1`` at 1.86 ns and an ``inv_1`` at
1.23 ns: 4.3 ns of the 7.5 ns between the two registers went to weak drivers
on spine wire, which the library's 2.5 ns limit let stand.

Partition
---------

After placement at 8.000 ns the worst setup was +0.57 ns, on the code SRAM's
read into ``u_core.u_mem.read_data[24]``, and the worst recovery path from
``rst_n`` +0.68 ns. The routed partition met timing with no change: sign-off's
timing checks gave setup +0.620 ns and hold +0.126 ns in the first grade
layout, with every slew under 1.0 ns.

The own layout check then failed on one root clock gate: the waveform input
gate ``u_wave.u_in_gate``, behind the channel gate, was clocked at 0.830 ns
against the 0.80 ns limit. All gate insertions were 0.1 to 0.2 ns later than
in release 1.1, and this gate drives only 31 registers, so the tree builder
tapped it deep in the tree to balance its shallow branch. Two ``buf_8`` right
behind the gate give the branch that depth after the gate (``root_gate_delay``
in ``flow/cda_channel/g125.tcl``, stage ``4_1_cts``): 0.690 ns. The partition's
whole run on that layout gave setup +0.682 ns and hold +0.144 ns.

Top
---

Each attempt below changed the top's flow, rebuilt it from the floorplan and
was judged on the placed or routed database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
     - Cause found
   * - 1
     - grade constraints, a region keeping the store over the dump SRAMs, a
       planned reset tree to the partitions, root gates fixed at the pin
     - global route overflowed: 1,355 nets across the strip over the west
       dump SRAM against 970 tracks
     - the store's cells in the only strip that the spine's buses pass; the
       region was dropped
   * - 2
     - without the region; the synchronizer's bypass multiplexer fixed
       beside the tree's root
     - setup -4.26 ns after the clock tree, on the reset into ``u_chan1``
     - the root's input sat at the end of the repaired net of every top
       reset pin, 14 buffers from the multiplexer; the top's own reset pins
       were moved behind a buffer of their own
   * - 3
     - the split reset net
     - routed; sign-off timing: setup +0.382 ns, hold +0.108 ns, but 34 pins
       over 1.0 ns of slew and six nets without parasitics
     - a tie net holding 2,325 unused reset inputs high, which timing-driven
       placement had strung into 24 buffers (``sg13g2_buf_1`` at 1.22 ns), a
       ``buf_2`` of the routed repair on a 260 um detour (1.82 ns), and the
       tree's nets named after their buffers, which the parasitics reader
       then missed
   * - 4
     - ties one per load before global placement, a second round of routed
       repair, nets renamed
     - global route overflowed again over the west SRAM (1,574 nets against
       1,346 tracks)
     - the ties changed the global placement; the tie cells were added after
       it instead, once the placer's buffers on the tie net were removed
   * - 5
     - ties after global placement
     - sign-off timing: every check passes, setup +0.047 ns
     - recovery into the broadcast registers at the west end, through some
       thirty buffers that timing-driven placement had strung along the top's
       own reset net
   * - 6
     - the placer's buffers taken off the top's reset net, so that repair
       builds its tree afresh (``rebuffer_nets``)
     - sign-off timing: setup +0.243 ns, hold +0.108 ns, no slew over
       1.0 ns; own checks fail on the root gates: work gate 1.35 ns,
       broadcast gate 1.67 ns against 1.20 ns
     - the tree builder balances a gated branch by clocking its gate late,
       and the top's registers follow the partitions' own latency to about
       2.9 ns
   * - 7
     - two and five ``buf_8`` behind the work and broadcast gates
     - root gates at 0.90 and 0.95 ns; routed repair fixed four slews in
       its second round
     - released as the grade's top

The collector's path that failed at -0.215 ns is buffered by repair under the
1.0 ns limit in every attempt from the third on and no longer among the worst;
the first routed grade top had +0.225 ns on ``u_collector.state[1]`` into
``u_store.cmd_wdata[15]`` in the flow's timing.

Worst paths of the released grade
---------------------------------

After routing, sign-off's whole runs of the release build name SRAM reads
into the registers beside the macros as the worst paths of both levels, as
the plan budgets them:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup path, func and mbist at slow
     - Slack
   * - partition
     - code SRAM into ``u_core.u_mem.read_data[0]``
     - +0.682 ns (release 1.1 at 8.000 ns: +0.604 ns, the Q waveform SRAM)
   * - top
     - dump SRAM of bank 0 into ``u_store.g_bank[0].dout_q[35]``
     - +0.446 ns (release 1.1 at 8.000 ns: -0.215 ns, the collector's path)

The collector's path into the store's command register has +1.427 ns
(``u_collector.data_q[184]`` into ``u_store.cmd_wdata[120]``, the timer on
sign-off's slow extraction), its worst slew 0.70 ns, and the reset into
``u_chan1/rst_n`` +0.653 ns from ``rst_n`` in shift mode and +0.677 ns from
the synchronizer, against +0.114 ns in release 1.1 at 8.000 ns.

Smaller faults met on the way, each fixed in the flow:

* The scan stitch looks for a reset register to end each chain on by
  following the reset pin's net back through buffers. The placer's chain on
  the tie net was deeper than the 16 buffers that it followed, so one column
  of registers seemed to have none. It now follows up to 64.
* The partition's antenna diodes join the nets at its input pins, so the
  reset tree's leaf nets cannot be dont_touch like its trunk and branches.
* With the multiplexer free, the placer put it far from the port and the
  root (-0.83 ns on the reset into ``u_chan3`` after placement), so it is
  fixed beside the root, and ``rst_n`` enters beside the clock pin.

What was not done
-----------------

* The store's region was left out, so the record select and command
  registers are placed by timing-driven placement alone.
* No RTL change was made, so no patch in ``g125/`` exists.
