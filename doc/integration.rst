Code-domain analyzer: integration notes
=======================================

The analyzer is delivered as one hard block, ``cda_top``, in IHP SG13G2. It
holds four copies of the hardened channel partition ``cda_channel`` and the
two dump SRAMs, and runs on one main clock of 115 MHz with a register port
and a test access port on clocks of their own. These notes give what chip
integration needs to place, connect, time and test the block. What is seen at
the ports and registers is specified in the interface specification, and the
structure in the plan.

Figures below come from the files that ``make handoff`` writes into
``build/handoff/`` (named here without that prefix) on the release build of
commit cbdd17e (sign-off runs ``channel_signoff_9`` and ``top_signoff_11``),
unless another source is named. Its final DEFs equal those of commit 3671673.

Release 1.6
-----------

Releases 1.5 and 1.6 mend faults of the channel partition (the release notes
list them). At both grades the block's abstract, pins, supplies, timing views
and constraints are those of releases 1.1 and 1.2: the top's layouts are kept
byte for byte, and the partition keeps the outline and every pin shape of its
predecessor. Only the partition's own views inside the block are new, and the
sign-off runs time the top with them (at 115 MHz setup +0.323 ns and hold
+0.108 ns, against release 1.5's +0.479 and +0.108 ns; at the grade setup
+0.389 ns and hold +0.111 ns, against release 1.5's +0.446 and +0.111 ns).

Against releases 1.1 and 1.3, what changes at the registers is what the
interface specification states:

* A strobe that reaches a parking channel after its last sample makes no
  record, lost dump or count.
* A record's theta and carrier rate are those of its own dump, also when a
  lost dump follows within 3 cycles.
* ``CH_STATUS`` bit 0 is set by every data run without a pilot word, and every
  bit is set once per event, so a clear while the channel is parked holds.
  Bit 4 and the interrupt that it raises come one cycle later than in release
  1.1 after the overrunning dump.
* A memory BIST run on parked channels no longer lets an abandoned engine run
  finish.
* A record carries flag 52 exactly when a host access to the waveform
  memory took the place of a waveform sample of its own integration, also
  of one of the last two before its dump or of the single sample of a
  one-sample integration, and never for a sample before the dump that
  opened its integration (release 1.5 for the last two samples, release 1.6
  for one-sample integrations).
* ``rst_n`` must be held for 8 ``clk`` cycles and 3 ``reg_clk`` cycles (the
  table below), and ``trst_n`` must stay high until the second rising edge of
  ``clk`` after the ``tck`` edge that leaves Update-DR of a BIST start.

The block's GDS passes the kit's antenna deck at both grades, and the
project's stricter reading, in which a diode counts only where it joins the
net, finds no gate over the ratio at either level of either grade
(``make antenna-strict``). Each gate behind a partition input has a diode
beside it inside the partition.

Release 1.1
-----------

Release 1.1 is a metal-only ECO of the top for the dump collector's header
stamp (``doc/eco.rst``). For integration nothing changes at the pins:

* The die, core, pins, pin shapes and order, supplies, cells and their places,
  scan chains and clock tree are those of release 1.0 (sign-off's frozen
  check on the ECO layout against the 1.0 top: 0 changes in each).
* The abstract has the same pins, shapes and obstructions as release 1.0's,
  written in another pin order, because the ECO reads the layout from DEF.
* The top's timing views differ from release 1.0's by at most 8.9 ps in any
  table value (0.15%, a clock-to-output time of ``scan_out[3]`` at the slow
  corner, whose chain runs beside wires that the ECO moved); the ECO's own
  paths are internal.
* The constraints are now plain SDC written by the timer, one file a mode,
  where release 1.0 shipped the project's SDC with the mode set. They name
  the same clocks, port budgets and exceptions, and read back within 1.3 ps
  of sign-off's worst slacks (``runs/handoff_sdc.rst``).

``make handoff`` builds the top's views from the ECO layout
(``build/cda_top_eco``) and takes its drop results from the ECO's sign-off
run. ``HANDOFF_FROM_cda_top=build/cda_top SIGNOFF_RUN_cda_top=build/signoff/cda_top``
builds those of the 1.0 top.

The 125 MHz grade (releases 1.2 and 1.3)
----------------------------------------

Release 1.3 signs off the layouts and views of release 1.2 unchanged, so
nothing below changes for integration between the two.

Release 1.2 is a second grade of the block, with ``clk`` at 8.000 ns, built
as new layouts of both levels from the release 1.1 RTL. It is a different
hard macro from release 1.1, so it is integrated from its own views in
``views/g125/`` (``make g125-handoff`` builds the full hand-off in
``build/g125/handoff``). What differs from release 1.1:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``clk`` in ``func`` and ``mbist``
     - 8.695 ns
     - 8.000 ns
   * - max transition in the constraints
     - none (library limits, up to 2.5 ns)
     - 1.0 ns on every pin, clock paths included
   * - top die and core
     - 4,784.6 x 1,871.1 um
     - the same
   * - top pins
     - plan's sides and layers
     - the same names, sides and layer sets; ``rst_n`` moves next to ``clk``
       between the dump SRAMs, and the placer's positions of the other
       south-edge pins differ (median 26 um, the register port's data pins
       up to 1.7 mm), some on Metal4 where 1.1 had Metal2
   * - supply feed points
     - six TopMetal2 taps per rail
     - the same six taps at the same places
   * - partition outline
     - 1,165.0 x 1,496.9 um
     - 1,165.0 x 1,500.7 um, one row taller for the grade's repair cells,
       so the spine is one row lower
   * - timing views (Liberty)
     - from the 1.1 layouts, one corner a session; pins allow about 2.5 ns of
       transition
     - from the grade's layouts, written the same way; every pin allows at
       most 1.0 ns of transition, and the arcs are those of the new layouts
   * - constraints
     - plain SDC per mode from ``sdc/``
     - plain SDC per mode from ``sdc/g125/``: the same clocks, port budgets in
       ns and exceptions, the clk-based bounds at 8.000 ns, the reset bound
       from ``rst_n`` to the partitions' pins in shift mode, and
       ``set_max_transition 1.0``

The grade's constraints read back with its hand-off netlists, parasitics
and views within 4.2 ps of its sign-off runs in all 12 cases of level, mode
and corner (``make g125-handoff-sdc-check``, ``runs/release_1_2.rst``).

Programming a 1 ms integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel counts chips and samples, and a sample comes with every ``clk``
cycle, so the host programs the code and carrier NCOs for the grade's sample
rate. ``INT_CHIPS`` holds the chips of one integration minus 1, and is the
same at both grades. ``CODE_RATE`` is the chip rate in eighths of a chip per
sample, scaled by 2^32, and ``CARR_RATE`` the carrier offset in turns per
sample, scaled by 2^32:

``CODE_RATE = round(chip_rate * 8 / f_clk * 2^32)``,
``CARR_RATE = round(f_doppler / f_clk * 2^32)``

For a 1 ms integration on the two usual code lengths:

.. list-table::
   :header-rows: 1

   * - Code
     - ``INT_CHIPS``
     - ``CODE_RATE`` at 115 MHz
     - ``CODE_RATE`` at 125 MHz
     - cycles between dumps
   * - 10,230 chips at 10.23 Mchip/s
     - 10229
     - ``0xB62ED63D``
     - ``0xA79BBADC``
     - 115,000 and 125,000
   * - 1,023 chips at 1.023 Mchip/s
     - 1022
     - ``0x1237E239``
     - ``0x10C2C5E3``
     - 115,000 and 125,000

A Doppler offset of 1 kHz is ``CARR_RATE`` 37,348 (``0x91E4``) at 115 MHz and
34,360 (``0x8638``) at 125 MHz, and a negative offset is the two's
complement. The code rate is corrected for the Doppler on the code in the
same way (``chip_rate * (1 + f_doppler / f_carrier)``). The bench programs
the channels by these rules from the period of each run, and its workload
shows a dump every 115,000 cycles at 8.695 ns and every 125,000 at 8.000 ns.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Core (um)
     - Placed inside
   * - ``cda_top``
     - 4,784.64 x 1,871.10
     - 4,779.8 x 1,863.5
     - ``u_chan0`` to ``u_chan3`` at x = 2.40, 1,207.36, 2,412.32 and
       3,617.28 um, y = 370.44 um, unrotated, 40 um apart; the dump SRAMs at
       the south edge, mirrored
   * - ``cda_channel``
     - 1,164.96 x 1,496.88
     - 1,160.2 x 1,489.3
     - code SRAM and I waveform SRAM along the north edge, Q waveform SRAM in
       the south-west corner

The outlines are those of the abstracts (``cda_top/lef/cda_top.lef``,
``cda_channel/lef/cda_channel.lef``). The block is a rectangle with every
signal pin on its south and west edges.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Grid
     - Pins
     - Blocked in the abstract
   * - ``cda_top``
     - Metal2 to TopMetal1
     - Metal5, TopMetal1, TopMetal2
     - signals on Metal2 to Metal5, supplies on TopMetal2
     - Metal1 to TopMetal2 over the whole outline
   * - ``cda_channel``
     - Metal2 to Metal5
     - Metal5 (over the SRAMs), TopMetal1
     - signals on Metal2 and Metal4, supplies on TopMetal1
     - Metal1 to Metal5 whole, TopMetal1 but for a notch round each south
       supply pin, TopMetal2 in the bands of its own fill

Nothing of the chip may be routed over ``cda_top``. Its TopMetal2 straps run
east to west at a 100 um pitch, 6 um wide, and the chip grid joins them only
at the taps given below.

Pins
----

Every input is budgeted for a ``sg13g2_buf_4`` driver and every output for a
10 fF load. A budget is the delay outside the block, counted from the clock
edge as it reaches the block's own registers (their mean arrival), not from
the ``clk`` pin. Minimum delays are 0 ns throughout, so hold is met inside the
block for any outside delay of 0 ns or more. Input and output budgets in
``func`` and ``mbist`` are the same, since both run ``clk`` at 115 MHz, and
in ``shift`` ``clk`` runs at 25 MHz.

.. list-table:: Pins of ``cda_top``
   :header-rows: 1

   * - Ports
     - Edge, layer, place (um)
     - Clock
     - Budget in ``func`` and ``mbist``
     - Budget in ``shift``
   * - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - west, Metal3 and Metal5, y 186 to 260
     - ``clk``
     - input 3.9 ns
     - input 12.0 ns
   * - ``dump_ready``, ``irq``
     - south, Metal2 at x 3,227 and Metal4 at x 1,557
     - ``clk``
     - output 4.3 ns
     - output 12.0 ns
   * - ``clk``
     - south, Metal2, x 2,392
     -
     -
     -
   * - ``rst_n``
     - south, Metal4, x 3,227
     - asynchronous
     - at most 8.695 ns to every register it reaches
     - the same
   * - ``reg_clk``, ``reg_rst_n``
     - south, Metal2, x 1,524 and 1,547
     -
     -
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - south, Metal2 and Metal4, x 1,497 to 1,554
     - ``reg_clk``
     - input 16 ns
     - input 16 ns
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - south, Metal2 and Metal4, x 1,513 to 1,558
     - ``reg_clk``
     - output 16 ns
     - output 16 ns
   * - ``tck``, ``trst_n``
     - south, Metal2, x 3,284 and 3,280
     -
     -
     -
   * - ``tms``, ``tdi``
     - south, Metal2, x 3,296 and 3,283
     - ``tck``
     - input 15 ns
     - input 15 ns
   * - ``tdo``
     - south, Metal2, x 3,302
     - ``tck``, falling edge
     - output 15 ns
     - output 15 ns
   * - ``test_mode``, ``scan_en``
     - south, Metal2 and Metal4, x 3,228
     - static
     - held at 0
     - held at 1
   * - ``scan_in[7:0]``
     - south, Metal2 and Metal4, x 21 to 1,035
     - ``clk``
     - input 2.61 ns
     - input 12.0 ns
   * - ``scan_out[7:0]``
     - south, Metal2, x 3,352 to 3,362
     - ``clk``
     - output 2.61 ns
     - output 12.0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - south, with the scan ports above
     - ``reg_clk``
     - 12.0 ns
     - 12.0 ns

The sample, event and register port budgets are the specification's. The test
ports have none there and are held to 30% of their clock's period. The pin
places are the centres of the pin shapes in the abstract, rounded to 1 um.

The partition's 261 signal pins lie on its south edge on Metal2 and Metal4,
between x = 716 and 1,033 um of its own frame, with ``clk`` at x = 875 um.
Every one is registered on both sides of the boundary, so each side takes half
of the ``clk`` period (4.35 ns in ``func`` and ``mbist``, 20 ns in ``shift``).
The partition's supply pins are upright TopMetal1 straps that reach its south
edge, where the top joins each by a TopMetal1 bridge to the spine.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Drives
   * - ``clk``
     - port ``clk``
     - 115 MHz in ``func`` and ``mbist``, 25 MHz in ``shift``
     - the front end, broadcast pipeline, dump collector and store,
       analysis unit, the clock side of the register crossing, the top's BIST
       engine and the four partitions
   * - ``reg_clk``
     - port ``reg_clk``
     - any frequency up to 25 MHz, asynchronous to ``clk``
     - the register port's own side and scan chain 8
   * - ``tck``
     - port ``tck``
     - any frequency up to 20 MHz, asynchronous to both
     - the TAP, which is not scanned

Each crossing between the clocks is a two-flop synchronizer or data held
under a synchronized handshake, and is bounded in the constraints by one
``clk`` period without a hold check. The chip need not relate the three
clocks.

The block builds its own trees. The chip delivers each clock to its pin, and
the block's budgets count from the registers' mean arrival, so the insertion
delay below is already inside them. In the ``clk`` tree of the top, the
partitions' clock pins are reached early, at 0.80 to 0.88 ns at the slow
corner, so that the partitions' own trees (1.84 to 2.02 ns) bring their
registers level with the top's.

.. list-table:: Insertion delay (late arrival at the register clock pins, ns), ``func``
   :header-rows: 1

   * - Level and clock
     - Slow
     - Fast
     - Worst slew at slow
   * - ``cda_top`` ``clk``, top registers
     - 2.85 to 3.20
     - 1.23 to 1.44
     - 0.252 (tree buffer input)
   * - ``cda_top`` ``reg_clk``
     - 0.51 to 0.52
     - 0.21 to 0.22
     - 0.087
   * - ``cda_top`` ``tck``
     - 0.55 (``tdo`` flop on the falling edge 25.0 ns later)
     - 0.23
     - 0.161
   * - ``cda_channel`` ``clk``, from its own pin
     - 1.84 to 2.02
     - 0.76 to 0.86
     - 0.171 (channel gate input)

The figures are from ``cda_top/timing/func_*.clock_tree.rpt`` and
``cda_channel/timing/func_*.clock_tree.rpt``, which also list each branch.

Gated and ungated branches
~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside a partition the channel gate ``u_gate_channel`` sits near the root and
feeds the tap bank, engine and waveform input gates, and the ungated branch
keeps the pin registers behind gates of their own (``u_gate_cfg_pins``,
``u_gate_track_pins``, ``u_gate_dump_pins``, ``u_gate_phase_pins``), the
configuration registers, the SRAM clock pins with their host path and the
BIST engine. Every gate is a ``sg13g2_slgcp_1`` with its test enable on
``scan_en``, so in ``shift`` every branch runs.

The partition's pin registers are all on the ungated branch. Its clock
tree report lists 7 input and 3 output registers at the root and the rest
behind the pin gates, the register block's gate or the BIST engine's gate. The
only port paths into or out of the channel gate's branch are the scan ports,
whose first and last flops of a chain may sit anywhere.

Timing views
------------

Each level has a Liberty view at the slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C) corners, written from the routed layout with
its parasitics in one session a corner, because with several corners loaded
the fast view takes the slow clock-to-output times. The views are written from
the layout constraints without their driving cells and without a mode, so
``test_mode`` and ``scan_en`` are free and the scan paths are in the arcs.

* Every arc starts or ends at the ``clk`` pin (``reg_clk`` or ``tck`` for
  their ports), with the clock tree's insertion delay inside it. A
  clock-to-output arc is the pin register's clock arrival, its clock-to-Q and
  the wire to the pin. A setup or hold arc is the wire from the pin to the
  pin register, less that register's clock arrival.
* The clock pin carries its pulse-width checks and capacitance.
* A gated branch appears only through the scan ports, since the channel gate's
  branch holds no other port register. The gates open in ``shift``, so those
  arcs hold in every mode.
* The view writer leaves out path exceptions given with ``-through`` or
  ``-to``, so a view can be tighter than the block.

The partition's views are those that the top was built and signed with
(``flow/views.tcl``), read with the flow's own extraction of the partition.
The top's views (``flow/handoff_views.tcl``) read the flow's extraction of the
top with the capacitance scaled as sign-off reads each corner (1.12 slow, 1.0
typical, 0.88 fast). Both are built ahead of the sign-off runs, which hold the
committed copies in ``views/`` equal to them, so neither reads sign-off's own
extraction; the timing reports in ``timing/`` do (see below).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - every ``clk`` register, the partitions through their own
       synchronizers; the register port's own side and the TAP keep running
     - 8 ``clk`` cycles and 3 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - the register port's own side; the channels keep tracking
     - 4 ``reg_clk`` cycles
   * - ``trst_n``
     - the TAP and its data registers; a running memory BIST goes on
     - 2 ``tck`` cycles

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock, which ``test_mode`` bypasses. The clocks must
run during a reset, except that ``trst_n`` needs none. The interface
specification defines what each reset does alone, so no release order is
required. At power-up we assert all three together and release ``rst_n``
first. A register access to a ``clk`` resource may be refused for up to 3
``reg_clk`` cycles after ``rst_n`` rises (``PORT_STATUS.refused``), so the
host starts accessing no earlier than that.

Supply
------

``VDD`` (1.2 V) and ``VSS`` are the only supplies, and the SRAMs' array supply
joins ``VDD`` inside the block. The chip grid feeds each rail through six
TopMetal2 taps on the spine, on the block's own straps:

.. list-table:: Taps in the frame of ``cda_top`` (um)
   :header-rows: 1

   * - Rail
     - y
     - x
   * - ``VDD``
     - 178.78
     - 398.72, 1,196.16, 1,993.60, 2,791.04, 3,588.48, 4,385.92
   * - ``VSS``
     - 228.78
     - 398.72, 1,196.16, 1,993.60, 2,791.04, 3,588.48, 4,385.92

The current per rail at 1.25 times the peak workload is

    I = 1.25 x (4 x P_channel + P_top) / 1.2 V

where ``P_channel`` is 35.91 mW, the partition's power over the workload's
tracking window in ``channel_signoff_9``, and ``P_top`` is the top's own cells
over the same window, 23.2 mW in ``top_signoff_11`` (203.2 mW in all, less
4 x 45 mW for the partitions). That gives about 174 mA on each rail.

The drop in ``cda_top/reports/cda_top_ir_summary.txt`` is that of
``top_signoff_11``, with each partition at 45 mW: 7.69 mV (0.64%) on ``VDD``
and 6.32 mV (0.53%) on ``VSS``. The partition's own drop at its peak is
1.02 mV (0.085%) on ``VDD`` and 0.64 mV (0.054%) on ``VSS``. At 1.25 times the
peak workload the two levels together stay under 0.91% (``runs/closure_margin.rst``),
against 2%.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
     - Flops
   * - 0 to 7
     - ``clk``
     - ``scan_in[k]``, chain k of ``u_chan0`` to ``u_chan3`` (624 flops
       each, 625 in chain 7), a lockup latch after each partition, the top's
       segment (341 or 342 flops), ``scan_out[k]``
     - 2,837 to 2,842
   * - 8
     - ``reg_clk``
     - ``scan_in[8]``, the register port's own side, ``scan_out[8]``
     - 126

The lockup latches are ``sg13g2_dllrq_1``, open while ``clk`` is low, so the
next partition's first flop takes the data whatever the skew between them.
For shift, ``test_mode`` and ``scan_en`` are held at 1 and ``clk`` and
``reg_clk`` run at 25 MHz with ``tck`` idle, which loads the longest chain in
2,842 cycles (114 us). For capture ``scan_en`` falls and ``test_mode`` stays
at 1, which bypasses the reset synchronizers so that the resets are
controlled from their pins. The chains are stitched by place
(``flow/scan_stitch.tcl``) and listed in ``build/<level>/scan_chains.txt``.
The TAP is not scanned.

Memory BIST
-----------

The 14 SRAMs are tested through the TAP at the ``clk`` rate with every
channel parked. The TAP's 4-bit instruction register holds ``IDCODE``
(``0x1``, reading ``0x1CDA_0001``), ``MBIST_CTRL`` (``0x8``), ``MBIST_STATUS``
(``0x9``) and ``BYPASS`` (``0xF`` and every other code).

#. Reset the TAP (``trst_n`` or five ``tck`` cycles with ``tms`` high).
#. Load ``MBIST_CTRL`` into the instruction register and shift a 1 through
   its one-bit data register. The rising edge of ``tck`` that leaves
   Update-DR starts every engine. Keep ``trst_n`` high until the second
   rising edge of ``clk`` after it, since an earlier ``trst_n`` can cancel the
   start.
#. Wait at least 15,371 ``clk`` cycles (134 us at 115 MHz), the longest
   engine's run. The top's own engine takes 10,251 cycles.
#. Load ``MBIST_STATUS`` and shift out its 10 bits: bits 4 to 0 are done and
   bits 9 to 5 fail, each for the top engine and channels 0 to 3 in that
   order.
#. The test passes when every done bit is 1 and every fail bit is 0.

A test leaves every word at 0, so the code memories must be loaded again, and
both dump banks are undefined afterwards. The interface specification
(section Test access and memory BIST) gives the engines' order and timing.

Register port
-------------

The host reaches every register and memory of the block over a four-phase
request and acknowledge handshake on ``reg_clk``, with a 16-bit word address
and 32-bit data. One access is outstanding at a time, and its time depends on
the resource, so the host waits for ``reg_ack``. The protocol and the
register map are in the interface specification (sections Register port
protocol and Register map).

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layouts into
``build/handoff/<level>/`` and writes ``build/handoff/MANIFEST.txt``, which
lists every file with its size and, where a rebuild gives the same bytes, its
sha256. It took under 3 minutes here, with one layout session at a time.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``gds/``
     - the level's ``6_final.gds``: filled (metal, active and the partition's
       TopMetal2), with the kit's cells and SRAMs, and at the top the
       partitions' GDS, merged in
   * - ``lef/``
     - the abstract
   * - ``lib/``
     - the timing views at the three corners
   * - ``netlist/``
     - the routed netlist without supply pins, and with them (``*_pg.v``)
   * - ``spef/``
     - parasitics at each corner, with a note of their source
   * - ``sdc/``
     - the constraints of each mode (``func``, ``shift``, ``mbist``) as plain
       SDC
   * - ``timing/``
     - for each mode and corner: setup and hold by path group, the worst paths
       of each group, and the clock tree by clock and branch
   * - ``reports/``
     - the abstract's read-back check, the drop summary and maps of both
       rails, density, spare groups, decap by region of rows

The parasitics are sign-off's extraction when sign-off ran on exactly this
layout (its copy of the DEF equals the level's), and otherwise the flow's own
extraction with the capacitance scaled as sign-off reads each corner (1.12
slow, 1.0 typical, 0.88 fast). The drop reports need sign-off's drop results
of this layout and fail without them.

The project's own constraints take the mode from the environment and count
the port budgets from the registers' mean clock arrival, which a helper of the
sign-off command finds on the layout. The files in ``sdc/`` are what the timer
made of them on the final layout, one file a mode, and hold only SDC commands.
Each port delay names a reference register pin (``-reference_pin``), the
register of its clock whose arrival is nearest the mean at both the slow and
the fast corner, and the clocks are propagated. Read with the netlist, the
parasitics and the timing views of ``build/handoff/``, they give sign-off's
worst setup and hold in every mode at the slow and fast corners within 1.3 ps
(``runs/handoff_sdc.rst``).

The checks:

* The abstract is read into a fresh session with the kit's technology LEF and
  must match the layout's die and every one of its pins with its direction
  and use, carry its supplies on the expected layer and block every layer from
  Metal1 to that one. One instance of it is then placed in a small test
  floorplan and its supply pins connected.
* The density report holds every metal, active and poly layer to the kit's
  global and window rules.
* The manifest fails on any expected file that is missing or empty, or on a
  file it cannot describe.
* ``make handoff-sdc-check`` reads the constraints of each level and mode into
  a fresh session of the timer that sign-off uses, with the hand-off netlist,
  parasitics and timing views at the slow and the fast corner, and fails
  unless the worst setup and hold slack are within 5 ps of those in the
  report of sign-off's whole run. A session that stops or a missing figure
  fails it.
* ``make handoff-bad`` feeds each check a damaged input and fails unless each
  check rejects it: four abstracts with one fault each, a GDS without its
  Metal3 fill and a manifest missing one file. ``make handoff-sdc-check-bad``
  does the same for the constraints with a clock period changed and with a
  line naming a port that does not exist.

The abstracts, timing views and constraints of both levels are committed in
``views/`` for a checkout without a build; ``make handoff-views`` copies them
there from ``build/handoff/``. Each starts with a line naming what wrote it.
Both sign-off configurations list them as rebuilt views (the partition's
configuration its own seven files, the top's all fourteen), and
``make signoff`` builds them ahead of its runs, so a whole sign-off run fails
unless each committed view equals the one just built from the layout.

Open items and known weaknesses
-------------------------------

* The partition's Metal5 straps reach its Metal1 rails through the TopMetal1
  straps and the rails' via stacks, not by Metal1 to Metal5 vias of their own,
  since Metal5 runs parallel to the rails (``runs/partition_grid.rst``).
* The top's own clock gates (work and broadcast) are placed by the placer; only
  the partition's are fixed beside its clock pin.
* Behaviour: a data channel gets no strobe for 9 to 13 samples after its
  pilot's last sample at a park. Release 1.1 keeps a parked data channel's
  waiting record on the stamp of its own dump; with integrations short enough
  that a second strobe reaches a channel before its record's grant, the stamp
  names the latest requesting strobe (interface text, stamp rule). The
  reference model covers a data channel's engine overrun only in part.
* In the partition's mutant draw, mutants 9, 19, 92 and 99 survive and are
  argued unobservable at the ports by reasoning, not proof (both draws are
  over their bars).
* The bench's check that channel 0's first record comes before channel 1's
  in ``parked_top`` once failed at another timed start. The check's expected
  order was wrong for that timing, not the collector; the corrected check is
  in the bench of release 1.1 (``runs/parked_top_order.rst``).
