Code-domain analyzer: plan
==========================

The analyzer correlates one stream of complex baseband samples against four
locally generated spreading codes and reports, every integration period, the
correlation of each code at ``NUM_TAPS + 1`` code offsets, the chip waveform and
the state of its tracking loops. It is built in IHP SG13G2 for 115 MHz as one
hardened channel partition, ``cda_channel``, placed four times (``u_chan0`` to
``u_chan3``) in a top, ``cda_top``. What is seen at the ports and registers, and
the arithmetic, are in the interface specification. This note covers the
structure, the floorplan, clocking, reset, test and the budgets behind them.

Data flow
---------

* The top takes 12-bit I and Q samples on a valid-qualified bus at the west
  edge, removes DC, scales and saturates them to 10 bits and broadcasts them
  along the spine to the four partitions with equal latency.
* Each channel runs a code NCO and generator (Gold codes or memory codes of up
  to 16,384 chips, with a secondary code), a delay line of ``NUM_TAPS + 1`` cells
  at an eighth of a chip, a carrier NCO and mixer, the correlator bank, the
  waveform accumulator and the discriminator engine, all at one sample a cycle.
* At each dump the channel sends a record to the top's collector, which writes it
  with the analysis results into a ping-pong pair of 512x64 SRAMs that the host
  reads over the register port.
* The top routes each channel's dump strobe back to itself, or to its data
  channels, and the pilot phase words to the data channels.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - dump interval at 1 ms
     - 115,000 cycles
     - 10,230 chips at 10.23 Mcps with one sample a cycle at 115 MHz
   * - correlator sum
     - 28 bits
     - a 10-bit sample times 2^18 - 1 samples needs 9 + 18 + 1 bits
   * - longest integration
     - 262,143 samples (2.28 ms)
     - longer integrations are flagged in the record, since the sums may wrap
   * - highest chip rate
     - 14.375 Mcps
     - the delay line moves at most one cell (an eighth of a chip) a cycle
   * - code memory
     - 16,384 chips
     - 512 words of 32 chips; the secondary code (up to 1,024 chips) shares it
   * - waveform bins
     - 256 per rail, 1/256 chip
     - bins span half a chip either side of the nearest code transition
   * - record
     - ``NUM_TAPS + 5`` words
     - one word per correlator and four status words
   * - store slot
     - 64 words
     - header, record and three analysis words (25 at 16 taps, 41 at 32)
   * - dump bank
     - 8 slots
     - 512 words; at four channels and 1 ms a bank fills in 2 ms
   * - side-tap banks
     - ``NUM_TAPS/8``
     - banks of eight taps, four either side, each behind its own clock gate

``NUM_TAPS`` is 16, chosen from the trial synthesis as the accepted size nearest
the planned 17,000 cells (the trial synthesis record in ``runs/`` has the
figures). A correlator takes about 555 cells with its 112 flip-flops, and the
rest of the channel about 17,700 cells, so the channel comes to 26,700 cells
with 4,990 flip-flops at 16 taps and 31,500 with 5,920 at 24. The plan's first
estimate of 4,000 flip-flops and 13,000 other cells did not count the shadow
registers, the engine's operand registers or the streamer's record
multiplexer.

Floorplan
---------

Partition
~~~~~~~~~

The partition holds 272,253 um2 of SRAM: the 512x32 code SRAM
(416.64 x 191.34 um) and two 256x32 two-port waveform SRAMs
(702.83 x 136.97 um each). Its cells at 16 side taps come to about
520,000 um2 once every flip-flop is a scan flop (63.5 um2), and 20% is added
for the clock tree and repair, the SRAM hold padding and the spare groups. At
52% utilization the floorplan script sizes the core from the netlist:

    (272,253 + 1.2 x cell area) / 0.52, which gives a core of 1,160.2 x 1,489.3 um
    and a die of 1,165.0 x 1,496.9 um.

The width is set by the I waveform SRAM and the code SRAM side by side along the
north edge with 40 um between them, so the cell count sets the height. The
first estimate, 1,160 x 1,250 um at 24 taps, assumed 17,000 cells. The routed
partition comes to 50.8% (cells, spares and SRAMs over the core, without
decap and fill).

* The SRAMs sit at the edges, unrotated, because their supply pins run upright on
  Metal4 and must be crossed by Metal5 straps. Their pin edges face the logic.
* The I waveform SRAM and the code SRAM are placed side by side along the north
  edge, pins facing south. The Q waveform SRAM sits in the south-west corner,
  mirrored, pins facing north.
* All partition pins are on the south edge east of the Q waveform SRAM, with the
  clock pin in their middle.
* The waveform accumulator lies between the two waveform SRAMs, the code
  generator under the code SRAM, the correlator bank in the middle, and the
  mixer, streamer and engine near the pins.
* Nothing routes over an SRAM, since only Metal5 is left there and it carries the
  grid. Signals route on Metal2 to Metal5 (Metal1 holds the cell pins and
  rails), and the supply pins are on TopMetal1.
* The grid is the Metal1 rails with vertical TopMetal1 straps over the whole
  core, joined by via stacks, and horizontal Metal5 straps over the logic and
  over each SRAM, all joined to the TopMetal1 straps. Over an SRAM the Metal5
  straps cross its upright Metal4 supply pins. Over the logic a VDD and a VSS
  strap of 1.2 um run every 52.92 um (14 rows), each midway between two rails.
  Metal5 runs parallel to the rails, so the straps meet the rails only through
  the TopMetal1 straps. A strap over a rail of its own net leaves that rail
  without vias, and the grid builder then stops with PDN-0179.

Top
~~~

The four partitions stand in a row along the north, 40 um apart, with their pin
edges facing a spine along the south edge. The spine, about 350 um high, holds
the front end at its west end, the broadcast pipeline along its length, and the
collector, analysis unit, register port, TAP and the two 512x64 dump SRAMs
(784.48 x 191.34 um, mirrored at the south edge, pins facing north) near its
middle. Four partitions of 1,165 um and three channels of 40 um make 4,780 um.
Sized from its own cells at 52%, the spine would be 261 um high, only 60 um
above the dump SRAMs, and the first top layout overflowed global routing there
on 16% of the die. The spine is therefore sized by routing, with 160 um of rows
above the SRAMs: 362.9 um high, which gives a core of 4,779.8 x 1,863.5 um and a
die of 4,784.6 x 1,871.1 um, at 38.9% utilization of the spine. The top routes
signals up to TopMetal1, only in the spine and the channels, and also on
Metal5 over the dump SRAMs between their straps. Its grid is on Metal5,
TopMetal1 and TopMetal2, fed through six TopMetal2 taps per rail along the
spine.

Clocking and gating
-------------------

``clk`` enters at the middle of the south edge. Its trunk feeds the spine and
the four partition clock pins with equal delay. Inside each partition:

* The channel clock gate sits at the root of the tree, enabled while the
  channel runs or memory BIST is active. The tap bank, waveform and engine
  gates follow it, also near the root.
* The ungated branch keeps what a parked channel needs, each part behind its own
  gate: the pin registers and ``ch_en`` register, the configuration registers
  and bus interface, the reset synchronizer, the three SRAMs' clock pins with
  their host access path and output registers, the memory BIST engine and the
  streamer's output stage.
* Every gate between the root and an SRAM or the BIST engine is also enabled
  while memory BIST is active, from before the SRAMs' BIST enable rises until
  after it falls.
* All gates are ``sg13g2_slgcp_1`` behind one wrapper, with the test enable on
  ``scan_en``.

Every clock gate on the clock pin's net, and the gates behind the channel
gate, are fixed in a cluster in the lowest rows beside the clock pin before the
tree is built, so the part of the tree that runs in a parked channel starts
at the pin and stays short. The layout check holds the gates to these bounds:

* Each gate's clock input lies within 50 um of the clock pin (Manhattan). At
  32 taps the sixteen gates fill a cluster of four by four, which reaches about
  35 um, while a gate left by the placer in the core lies several hundred
  microns away.
* The clock arrives at the channel gate within 0.30 ns at the slow corner,
  which is the root buffer and the trunk with one buffer stage to spare.
* It arrives at the gates behind the channel gate within 0.80 ns, which adds
  the channel gate (about 0.22 ns) and two stages of its tree.
* It arrives at the other gates on the clock pin within 1.20 ns. The tree
  builder delays these on purpose to balance their short trees against the
  others, up to the registers' latency (about 1.6 ns) less the gate and one
  stage of its own tree (about 0.4 ns).

At the top the broadcast pipeline is gated when every channel reports
``ch_parked``. It is not gated on the enables alone, because a channel that is
parking may still be sending its record and binning samples.

A second gate at the top, ``u_work_gate``, is placed beside the clock root and
clocks the dump collector, the analysis unit and the pilot phase route. These
have nothing to do while every channel is parked, and they took 6.4 mW of the
22.1 mW idle figure when they ran on the ungated clock. The gate's enable is::

    work = run || busy || busy_d1 || busy_d2 || bist_active

Here ``run`` is the broadcast gate's enable, from the same registers, and
``busy`` is the OR of the three units' requests in the table below.
``busy_d1`` and ``busy_d2`` are ``busy`` delayed by one and two cycles on the
ungated clock, so the units get two more edges after their last busy cycle
and settle before the clock stops. ``bist_active`` is the top's BIST engine
state, which holds the gate open for a whole memory BIST run. Every term is a
flop output or an OR of flop outputs, so the enable has settled before the
latch closes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Busy while
   * - ``u_collector``
     - its grant sequence is not idle, a request is pending, or a ``dmp_valid``,
       ``dmp_ready`` or ``ep_in`` pin register is high
   * - ``u_analysis``
     - it is not idle, or the store has a slot waiting (``anl_pending``)
   * - ``u_phase_route``
     - a valid bit is high in any of its three stages

The rule is that no flop behind the gate changes in a cycle in which ``work``
is low. The requests cover the units' own state and the two inputs that start
them (``ep_in`` and ``anl_pending``). A record's first word only arrives after
a grant, while the collector is busy, and a phase word only leaves an unparked
channel, while ``run`` is high, so ``dmp_valid`` and ``ph_out_valid`` need no
term of their own. RTL assertions check on ``clk`` that, while ``work`` is
low, the gated units get no ``ep_in``, ``dmp_valid``, ``ph_out_valid`` or
``anl_pending`` and make no store access, slot strobe or analysis request.
The store's slot and completion strobes are decoded from the units' state, not
registered, so the store sees each of them exactly once.

.. list-table::
   :header-rows: 1

   * - Behind ``u_work_gate``
     - On the ungated clock
   * - every flop of ``u_collector``: the ``dmp_valid``, ``dmp_last``,
       ``dmp_data`` and ``dmp_ready`` pin registers, stamps, requests, grant
       sequence and slot registers
     - every flop of the register block: ``IRQ_STATUS``, ``IRQ_MASK``, the
       ``ch_irq`` pin registers, ``CYCLE``, ``CH_ENABLE`` and the timed start,
       ``parked``, ``PILOT_SEL``, ``FE_CTRL``, the configuration bus and the
       access sequence
   * - every flop of ``u_analysis``, with its CORDIC
     - the dump store: ``STORE_STATUS`` (complete bits, slot pointers, dropped
       count), the arbiters, the read return and the SRAMs' own gate
   * - every flop of ``u_phase_route``: the ``ph_out`` pin registers, the
       middle stage and the ``ph_in`` pin registers
     - the ``dump_ready`` register, fed from the store's complete bits, and the
       ``irq`` register
   * -
     - the strobe route, with the ``ep_out`` and ``ep_in`` pin registers
   * -
     - the top's BIST engine, the partitions' ``mbist_start`` pin registers and
       the ``mbist_done`` and ``mbist_fail`` receivers
   * -
     - the front end, register port, TAP, reset synchronizer and the two
       ``busy`` delay flops

No flop of the register block is gated. Each one either serves a host access,
which the host can make at any time, or feeds ``irq`` or ``dump_ready``, which
must follow a host write while the gate is closed. The gated flops keep their
asynchronous reset. After a reset of ``clk`` with every channel parked,
``CH_ENABLE`` is 0, the units are idle and no slot waits, so the gate stays
closed.

``reg_clk`` and ``tck`` are asynchronous to ``clk``. Every crossing is a
two-flop synchronizer or data held stable under a synchronized handshake.

Idle power
~~~~~~~~~~

With every channel parked, the channel gates stop the trackers, the broadcast
gate stops the spine pipeline, the work gate stops the collector, analysis unit
and phase route, and only the clock trunk, the front end, the register block,
the store and the ungated branches switch. The limit of 15% of full load is
measured by a project script from the idle and workload runs on the final
netlist.

The work gate was added after the first final layouts measured 14.52%, with
the three units taking 6.4 mW of the 22.1 mW idle figure. Gating them is
estimated to bring idle to about 10 to 11%, and the figure is measured again on
the rebuilt layouts.

Reset
-----

Each domain's reset is asserted asynchronously and released through its own
synchronizer, bypassed in ``test_mode``. What a reset of one domain alone does,
and its minimum length, are in the interface specification. The partition's
``rst_n`` pin comes from the top's synchronizer and is released again through
the channel's own, so a channel leaves reset two cycles after the top.

Scan and test
-------------

* Every flop in ``clk`` and ``reg_clk`` is a scan flop. Each partition has
  eight chains. At the top, chain k (0 to 7) runs from ``scan_in[k]`` through
  chain k of ``u_chan0`` to ``u_chan3`` and a top segment to ``scan_out[k]``.
  Chain 8 holds the ``reg_clk`` flops.
* A lockup latch follows each partition's ``scan_out``. No chain ends on a
  synchronizer's first stage.
* The TAP flops hold the test state and are not scanned.
* In ``shift``, ``clk`` and ``reg_clk`` run at 25 MHz and ``tck`` is idle. In
  ``mbist``, ``clk`` runs at 115 MHz and the engines drive the SRAMs' BIST
  ports. ``test_mode`` and ``scan_en`` are static in each mode and set by case
  analysis.

Memory BIST
~~~~~~~~~~~

The TAP starts every engine through a synchronizer into ``clk`` and reads their
status back through synchronizers. Each engine runs March C- on its SRAMs at
115 MHz. The SRAM datasheet forbids any access in the cycle before and after its
BIST enable changes, so the engines hold the memory enables low around that
edge.

Budgets
-------

SRAM read
~~~~~~~~~

The 512-word SRAMs take 6.45 ns from clock to data at the slow corner. Of the
8.695 ns period, 0.26 ns of uncertainty, 5% derate (0.43 ns) and the capture
flop's setup (about 0.2 ns) leave about 1.3 ns for the wire to a register beside
the macro. So every SRAM output goes straight into a register, and the macro's
clock must not arrive after that register's.

SRAM hold
~~~~~~~~~

At the tree's real clock slew (about 0.19 ns) the SRAM inputs need about 1.1 ns
of hold at the slow corner (1.2 ns on the two-port data and mask pins) and
0.45 ns at the fast corner. Their drivers get delay cells near the macro, sized
at both corners. Unused masks and the write inputs of the read-only port are
tied in the wrappers. About 1,000 delay cells per partition are allowed for in
the outline.

Partition pins
~~~~~~~~~~~~~~

Every partition pin is registered on both sides, so a boundary path is a flop,
the wire to the pin and a flop. The channel's port budget gives each side half
of the period less the uncertainty. The spine's flop-to-flop routes of up to
2.4 mm take 0.7 to 1.1 ns of wire at 0.3 to 0.45 ns/mm, so they get a register
stage at the middle of the spine.

IR drop
~~~~~~~

2% at 1.25 times the peak power is 1.6% at the workload's power, which sign-off
measures. It is split as 0.8% in the top's grid and 0.8% in each partition's.
Sign-off reads power over the workload run's tracking window (all four
channels at 10.23 Mcps with waveform accumulation), the peak workload. The
top counts each partition at 1.25 times its peak power, and the drop at 1.25
times the top's whole load is taken as 1.25 times the drop of that run, since
static drop is linear in the load current.

Decisions from the second review of the plan
--------------------------------------------

* Dumps align by delay, not by lead. The carrier mixer, correlators and waveform
  accumulator run on samples delayed by exactly the strobe's route, so the
  sample entering the mixer when ``ep_in`` arrives is the marked one, whatever
  the gaps in the sample stream.
* A channel dumps on every code epoch and every programmed number of chips
  within a code period, so a 4,092-chip code can be integrated over 1,023
  chips. The secondary code steps only at code epochs.
* A data channel uses the pilot word that arrives after its own dump, within 256
  cycles, and flags a miss if none arrives. Dump numbers are carried for the
  record only.
* A data channel whose pilot is parked gets its own strobe back, with the miss
  flagged in each record.
* The partition reports ``ch_parked``, and the broadcast pipeline is gated only
  when every channel is parked.
* A parking channel stops binning samples and lets every pending bin write finish
  before its gates close.

125 MHz grade
-------------

Release 1.2 is a faster grade of the same design: ``clk`` at 125 MHz with one
sample per cycle, built as new layouts of both levels from the release 1.1 RTL.
Release 1.1 at 115 MHz stays as it is and is still built by ``make signoff``.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 115 MHz (release 1.1)
     - 125 MHz grade
   * - ``clk`` in ``func`` and ``mbist`` at slow, 1.08 V, 125 C
     - 8.695 ns
     - 8.000 ns
   * - ``clk`` in ``shift``, ``reg_clk``, ``tck``
     - 40, 40, 50 ns
     - unchanged
   * - setup and hold uncertainty, derates
     - 0.26 ns, 0.05 ns, 5% early and late
     - unchanged, hold also met at fast
   * - sample input, ``dump_ready`` and ``irq``, register port
     - 3.9, 4.3, 16 ns
     - unchanged in ns
   * - partition pins, each side
     - half the period, 4.35 ns
     - half the period, 4.00 ns
   * - reset into a partition, from a port, crossings
     - 4.35, 8.695, 8.695 ns
     - 4.00, 8.000, 8.000 ns
   * - max transition, max fanout, every mode
     - library limits (2.5 ns for most cells), 8
     - 1.0 ns on every pin, clock paths included, 8
   * - setup slack at sign-off, each level
     - positive
     - at least 0.10 ns

Outlines, pins, the 52% partition utilization, channels of at most 40 um,
layers, supply taps, idle power, IR drop and the tapeout targets are those of
release 1.1. The grade's constraints are in ``sdc/g125/``. Since the 1.0 ns
limit also binds the clock trees, our own check reads the slew at every pin of
each clock tree (buffers, gates and clock pins) on the final layout at every
corner and mode, and ``make`` fails on a pin over the limit. The tree is built
to meet it at the slow corner.

The design counts time in cycles, so the dump interval follows the host's
programming. The bench programs the 115 MHz workload and measures 115,000
cycles at either clock. At 125 MHz a 1 ms integration of 10,230 chips at
10.23 Mcps is 125,000 samples, with the code NCO rate programmed for that
sample rate.

SRAM paths at 8.000 ns
~~~~~~~~~~~~~~~~~~~~~~

Every SRAM output goes straight into a register beside the macro in both
``func`` and ``mbist``, and the BIST engines compare that register's word in
the next cycle, through their own read register. Clock to output at the slow
corner is taken from the kit's Liberty over its load and slew range. The slack
is that of the release 1.1 layout timed at 8.000 ns with sign-off's slow
extraction, before any change.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock to output, slow
     - read register
     - read slack, 1.1 layout at 8.000 ns
   * - code, 512x32
     - 6.27 to 6.69 ns
     - ``u_core.u_mem.read_data``
     - +0.62 ns
   * - waveform, two-port 256x32 (I and Q)
     - 5.15 to 5.57 ns
     - ``u_wave.read_i``, ``read_q`` and the BIST registers ``w*_bist_a_dout``
     - +0.60 ns (Q, BIST register), +1.29 ns (I)
   * - dump store, 512x64
     - 6.31 to 6.73 ns
     - ``u_store.g_bank[*].dout_q``, then ``u_mbist.read_word``
     - +0.20 ns (bank 0), +0.34 ns (bank 1)

Of the 8.000 ns, 0.26 ns of uncertainty, 5% derate on 6.7 ns (0.34 ns) and the
scan flop's setup (0.32 to 0.34 ns) leave about 0.33 ns for the wire and the
clock skew between the macro and its register. The dump store's read is the
tightest, so its registers stay in the rows above the macro's pins and the
macro's clock must arrive no later than theirs. The inputs of every SRAM have
more than 2 ns of setup slack at 8.000 ns, so the hold delay cells of release
1.1 still fit.

Top at 8.000 ns
~~~~~~~~~~~~~~~

Timed at 8.000 ns, the release 1.1 top misses setup by 0.215 ns on 14
endpoints, all on the path from the collector's pin registers of a far channel
(``u_collector.data_q``) through the record select into the store's command
register (``u_store.cmd_wdata``). Size-1 drivers there load 100 to 200 fF of
spine wire with slews of 1.2 to 1.9 ns, since the library allows 2.5 ns. The
grade changes the following:

* Every mode's constraints set a max transition of 1.0 ns, so repair sizes and
  buffers those drivers. The pin registers stay beside their partitions, and
  timing-driven placement puts the record select and the store's command
  registers by the dump SRAMs' pins, leaving one buffered spine crossing of up
  to 2.4 mm (about 1.2 ns) in the cycle. A region that held the whole store
  over the SRAMs overflowed global routing in the strip over the west SRAM
  (1,355 nets against 970 tracks), so the store is placed by timing alone.
* The synchronized ``clk`` reset reaches the four partitions' ``rst_n`` pins
  through a planned buffer tree, not the repaired net of every reset pin. A
  leaf buffer stands under each partition's pin, a branch buffer midway
  between two neighbours' leaves and the root midway between the branches,
  0.27 mm east of the middle of the spine, because the pins sit at the same
  place in every partition. The synchronizer's bypass multiplexer stands
  beside the root, ``rst_n`` enters beside the clock pin, and the top's own
  reset pins hang on a buffer of their own there. The pin takes 1.7 ns of
  setup in the partition's view, which leaves 2.3 ns of the 4.00 ns bound for
  about 2.4 mm of wire and buffers. The release 1.1 net passed 13 buffers to
  ``u_chan3`` with 0.11 ns to spare.
* Timing-driven placement strings a high-fanout net into a chain of buffers.
  On the top's own reset net that left some thirty buffers along the spine,
  and on the tie net that holds the unused reset inputs high it gave slews
  that the flow does not time, since the net is a constant. After global
  placement those buffers are removed, every load of a tie cell gets a tie of
  its own and repair builds the reset net's tree afresh.
* The top's root clock gates (``u_work_gate`` and ``u_broadcast.u_gate``) are
  fixed beside the clock pin, between the dump SRAMs, as the partition's are,
  and the layout check measures their distance and insertion with a failing
  case. In release 1.1 the placer had put the work gate 0.8 mm from the pin,
  behind six levels of the tree. Beside the pin, the tree builder still
  clocked them late (1.35 and 1.67 ns) to balance their shallow branches
  against the top's registers, which follow the partitions' own latency to
  about 2.9 ns. Two and five clock buffers right behind the gates give the
  branches that depth after the gate, where it stops with the gate, and the
  gates are then clocked at 0.90 and 0.95 ns. The partition's waveform input
  gate gets two for the same reason.
* Detours of the routed repair's own new wires can leave a slew over the
  limit, so the routed repair extracts and repairs again, up to two rounds.

RTL changes of the grade, if a report shows their need, are patches in
``g125/`` applied after the release 1.1 patches to a copy of the RTL, and keep
every port's cycle behaviour.
