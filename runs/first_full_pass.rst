First full pass to GDS
======================

Both levels were taken from the trial netlist (``NUM_TAPS`` 16) through clock
tree, routing, routed-timing repair, fill and the GDS merge, and judged by the
sign-off command in every mode. The flow stages after placement are
``4_1_cts`` (decap spread, clock tree, repair, spare groups), ``5_1_global_route``
(antenna repair, repair on global routes), ``5_2_route`` (decap and fill in
the rows, detailed route), ``5_3_eco`` (extraction of the routed wires, repair,
incremental route) and ``6_final`` (metal fill, extraction, netlist). A level
goes from netlist to GDS in about two minutes on 8 threads. The findings below
are in the order they were met, each with the change that followed.

Top global route overflow
-------------------------

The first top run overflowed global routing on 16% of the die (146,000 tracks
over) and stopped. The congestion report put every overflow in the middle of
the spine, over and above the two dump SRAMs, and all of it horizontal. The
spine was 261 um high, so only 60 um of rows lay above the 191 um SRAMs, and
the grid step had blocked Metal5 over both SRAMs, which left no horizontal
layer across them. Every bus between the partitions and the collector, store
and register block crosses that middle.

We opened Metal5 over the dump SRAMs between their straps, raised the room
above them to 160 um (a 363 um spine, as the plan first gave) and lowered the
spine's placement density to 0.40 so the collector and store spread out.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Die above 100%
   * - first run
     - 146,333
     - 16.1%
   * - Metal5 open over the SRAMs, lower layer adjustments
     - 53,756
     - 6.8%
   * - spine 363 um high
     - 15,547
     - 4.5%
   * - placement density 0.40
     - 2,534
     - 3.0%

The remaining overflow lies on edges with free tracks nearby. The detailed
router finished the top with no violation.

Port delays before and after the tree
-------------------------------------

The top's first sign-off timing failed setup by 1.92 ns from ``smp_i[7]`` to
the front end's pin registers. The path held nine delay cells (5.9 ns) that
hold repair had added. The constraints time every port from the registers'
mean clock arrival once the tree is built, but the flow read them before it
told the constraints that the tree existed, so the ports kept an ideal clock
against registers 2.5 ns late, and hold repair padded every input. The flow now
sets the tree flag and reads the constraints again after the tree, as sign-off
does. The same fault had padded each partition ``scan_in`` with 3.4 ns of
delay cells.

Routed detours
--------------

With the ports mended, the top still failed setup by 1.05 ns at sign-off from
``u_collector.state[0]`` to ``u_store.cmd_wdata[44]``, while the flow's own
report after global routing showed +0.72 ns. The path ran through an
``a22oi_1`` and a ``buf_1`` that drove 0.11 and 0.19 pF with 1.2 to 1.8 ns
edges, on nets that the detailed router had led round the crowded middle of
the spine. The new stage ``5_3_eco`` extracts the routed wires, repairs slew,
setup and hold on them, legalizes and routes the changes incrementally. The
flow's timing reports now read the extracted SPEF back, since the extraction
alone left the estimates in use (which had shown a false hold miss of
-0.55 ns at the slow corner).

Reset in shift mode
-------------------

In shift mode ``test_mode`` bypasses the reset synchronizers and ``rst_n``
reaches every flop. Sign-off bounds that path by one functional period
(8.695 ns), and flat timing showed it 2.3 ns over at the slow corner: the top
took 6.2 ns to reach a partition's pin and the partition 4.5 ns more. The flow
held ``test_mode`` at 0 by case analysis, so it never saw the bypass. The
bound is now split at the partition pin (4.35 ns on each side, the top's half
also bounding the synchronized reset of the other modes), and the flow leaves
``test_mode`` free with a false path from the port itself, so both sides of the
bypass are repaired.

Scan chain tails
----------------

The top's reset simulation found ``scan_out`` unknown after reset on chains
1, 3, 4, 5 and 7: each ended on a data register with no reset. Stitching now
ends every chain on a flop whose reset is driven, following the reset net
through the buffers that placement puts on tie nets (the first version looked
only for a tie cell and missed them).

Density
-------

The kit's density deck failed the first partition GDS on Activ (34.4%
against 35%) and on Metal1 to Metal5 (22.9% to 34.2% against 35%). The
platform's metal fill rules keep 1 um from other metal and use one shape size.
We fill the rows' gaps with decap cells ahead of detailed routing (plain fill
only where decap does not fit) and give metal fill its own rules per level
(``flow/<level>/fill.json``: 0.5 um to other metal and four shape sizes).

.. list-table::
   :header-rows: 1

   * - Layer (partition)
     - Before
     - After
   * - Activ
     - 34.4%
     - 40.3%
   * - GatPoly
     - 25.1%
     - 26.9%
   * - Metal1
     - 26.8%
     - 42.1%
   * - Metal2
     - 22.9%
     - 39.6%
   * - Metal3
     - 27.3%
     - 40.4%
   * - Metal4
     - 25.4%
     - 42.5%
   * - Metal5
     - 34.2%
     - 54.1%

The partition alone still fails TopMetal2's global minimum, because the
partition has no TopMetal2: the top's straps and fill cover it, and fill in
the partition would short those straps. This stays in ``signoff/pending``.

Gate-level simulation from random starts
----------------------------------------

Sign-off's gate-level check failed three bench runs from random starts. Two
(the BIST status set before the first start, and the TAP's Capture-IR reading
0) came from the bench holding every reset low from time zero: in a two-state
simulation whose registers start random, a reset that is low from the first
instant makes no edge, so registers whose clock does not run during reset
keep their random value. Silicon clears on the level. With the resets raised
and lowered after time zero, every run passed on the synthesized and the
routed netlists from all four starts. The third (a missing record on the
routed netlist) came from a bench version that was replaced before it was
committed, and did not occur again with the committed bench.

Closing the first pass (``top_signoff_3`` to ``top_signoff_4``)
----------------------------------------------------------------

``top_signoff_3`` (commit ebc23ce) was stopped by the end of its session in
the DRC deck; by then it had reported four findings besides its 24 passing
checks:

* ``rtl`` and ``equiv`` did not run: ``[[inserted]] ports`` had listed
  ``u_chan*/scan_in*``, which are instance pins, not ports. The partitions'
  scan inputs are now held at 0 under ``hold`` instead (``--only rtl,equiv``
  on that layout then passed, 6 of 6 equivalence items).
* ``lvs`` and ``levels`` need the partition's own run to pass on the same GDS,
  and that run was OPEN on the kit's global TopMetal2 density (TM2.c, 25% at
  least), since the partition had no TopMetal2. The partition now carries
  TopMetal2 fill, 9 um squares in three rows in each band between the
  corridors where the top's 6 um straps cross it every 50 um (39.7% of the
  partition's die). Its LEF blocks those bands alone. The first try left 4 um
  between the straps and the bands, and the top's grid step then dropped
  every strap over the partitions; 4.5 um, with three rows of
  9 um in place of 10 um, was accepted. The top's grid step now fails if a
  strap crosses a band. The top's straps and TopVia2 count are unchanged
  (2,403 TopVia2 arrays), and the top's own fill keeps out of the bands.
* One part of the deck marked ``metal1_pin_Offgrid`` 2,048 times. Traced in
  the merged GDS: each marker is a vertex of a Metal1 pin shape of
  ``RM_IHPSG13_1P_BLDRV`` inside the partitions' 512x32 SRAMs, which the kit's
  own GDS draws 1 nm off the 5 nm grid (4 vertices in the kit's cell, in
  both the 512x32 and the 512x64 SRAM). Sign-off takes the SRAMs that a level
  places as black boxes, so the partition's run and the top's own 512x64
  SRAMs show nothing; the partition's SRAMs reach the top inside the
  partition's GDS and are checked in full there. This is a ``tool:`` row in
  ``signoff/pending``, and ``make check-kit-offgrid`` stands in: every
  off-grid vertex of the top's GDS must be the kit's own, in a cell of the
  kit's layouts with the same vertices, and an off-grid box of our own in a
  copy of the partition's GDS fails it.
* The TopMetal2 fill changed the partition's extraction a little, and so its
  timing views in the fourth decimal; the top's timing-driven placement
  followed another course (placed WNS -0.76 ns against -0.11 ns) and sign-off
  setup at the top came out -0.027 ns on two collector-to-store paths
  (``--only slack``), where the flow's routed repair had read +0.47 ns. The
  paths run through a nand2_1 and two a22oi_1 with 116 to 177 fF of wire and
  1.1 to 1.7 ns of slew, and the gap is mostly the 12% more capacitance that
  sign-off gives the slow corner. The top's routed repair now reads each
  corner's extracted wires scaled as sign-off reads them (1.12 slow, 0.88
  fast, ``scripts/spef_scale.py``) and keeps 0.5 ns: it sized 20 cells, and
  sign-off setup became +0.343 ns (hold +0.111 ns unchanged). A repair
  allowed to spend more area for the same slack, on nominal wires, was tried
  first and changed nothing.

The whole runs that followed are ``channel_signoff_7`` and ``top_signoff_4``
in ``runs.rst``.

The top's static drop (``top_signoff_4`` to ``top_signoff_5``)
----------------------------------------------------------------

``top_signoff_4`` failed ``ir`` alone: 3.91% on VDD (46.9 mV) and 30.8% on VSS
(370 mV), the worst at the four partitions, against 0.8%. The earlier 0.10%
of ``top_signoff_3`` is no comparison: the drop scripts of that run give each
``u_chanN`` 0 W, so it covered the spine's cells alone. ``top_signoff_4``
gives each partition 23.2 mW, the power of the partition's own run.

The current file of ``top_signoff_4`` (``ir/VSS.current.csv``) shows the
path. Each partition's 19.4 mA leaves over the TopMetal2 straps that cross
it to the TopMetal1 straps in the channels beside it, down those straps to
y = 359.1 um (26.3 mA in the one at x = 3601.6 um) and through the Metal1 to
TopMetal1 stacks into the spine's Metal1 rails, which carry it on to the
next spine strap. The grid step cuts the spine's TopMetal1 straps at the
partitions' halo (they end at y = 359.7 um on VSS and 356.0 um on VDD,
against the partitions' edge at 370.4 um), and the channel straps start
there too, so the only joins between the partitions' row and the six feed
points on the spine's TopMetal2 were those rail stacks.
The TopVia2 count was not the question: the straps over the partitions were
well joined to the partitions' pins, but not to the spine.

The fix joins each partition supply pin that meets the south edge to the spine
strap of its net below it. The spine straps have the partitions' pitch
(75.6 um) and offset, and the partitions sit 2.4, -2.2, -6.9 and -11.5 um off
that phase, so a TopMetal1 bridge covers both the strap's end and the pin's
x range, and its last 5 um (the halo) has the pin's width and ends on the
partition's edge, where the pin continues it. The grid step builds 123
bridges (the last VSS pin of ``u_chan3``, at the core's east edge, has no
spine strap below it). The first layout with them left 123 shorts in the
router's check, one per bridge: the partition's view blocked all of
TopMetal1, and each bridge touched that blockage on the edge. The view now
blocks TopMetal1 except a notch of one spacing (1.64 um) round each such
pin's end, 1.64 um deep; routing then closed with no violations. The top's
flow slack at the final stage is +0.57 ns setup and +0.33 ns hold. As a
quick look before the whole run, the drop scripts that ``top_signoff_4`` had
written were run by hand on the new layout (0.35% and 0.30%); the figures
below are the whole runs'.

``top_signoff_5`` (commit cb73373) read 0.36% on VDD (4.29 mV) and 0.30% on
VSS (3.57 mV) and passed 26 other checks, among them LVS, routing, timing
(setup and hold in every mode and corner) and power; ``ir`` failed only
because its pending row had nothing left to cover. The own layout check on
that layout then failed the spare groups: one buffer of the routed repair
(``load_slew7387`` at 4123.7, 117.2 um, on a long spine wire through empty
rows) stood 115.3 um from the nearest group, against 100 um. The groups are
placed after the tree, where each covers the cells within 80 um, and the
empty rows had none. At the top they now also cover points every 20 um along
every row (``spare_row_step``): 304 groups in place of 170, worst distance
79.6 um, utilization 40.1% with the spares. That run was stopped in its DRC
deck, since the layout was to change, and ``top_signoff_6`` ran on the new
one.

``top_signoff_6`` (commit e6b8467) gave SIGNOFF PASS with 30 checks: drop
0.34% on VDD (4.10 mV) and 0.29% on VSS (3.50 mV), setup +0.028 ns, hold
+0.084 ns. The own checks on that layout all pass (flat setup +0.026 ns and
hold +0.045 ns, idle power 14.52%, spares 79.6 um).

The top's setup margin (``top_signoff_7``)
-------------------------------------------

``top_signoff_6`` passed with setup at +0.028 ns, on paths from
``u_regs.cfg_ack_q[3]`` to ``u_regs.host_rdata``, where the flow's routed
repair had read +0.50 ns with the slow corner's capacitance scaled as
sign-off scales it. The flow's timer, given sign-off's parasitics of that
layout, read the same +0.03 ns, so the gap lay in the extraction. On the
worst path, the net driven by ``rebuffer8036`` (an inv_1, 0.18 to 0.21 pF)
had 430 ohms in the flow's extraction and 1,282 ohms in sign-off's, and that
cell's delay rose from 1.48 to 1.87 ns. Sign-off extracts with the cuts'
resistance of the kit's technology LEF (22 ohms a contact, 20 a Via1 to Via4
cut, 4 a TopVia1, 2.2 a TopVia2); the platform's RC script sets the cuts to a
tenth of that for its wire estimates, and the database keeps that value, so
the flow's extraction read 2 ohms a cut. With the LEF's values, the flow's
extraction gives that net 1,276 ohms.

The top's routed repair and final extraction now put the LEF's cut
resistance back first (``kit_cut_resistance`` in the top's settings). The
rebuilt top read +0.533 ns setup and +0.109 ns hold in ``signoff run --only
slack``, and the flow's final report, on nominal capacitance, reads +0.59 ns.
The partition's flow is left as it was, so that its signed layout stands; its
sign-off setup margin is +1.26 ns.

``top_signoff_7`` (commit 7f34923) on that layout read setup +0.533 ns, hold
+0.109 ns and the same drop (0.34% and 0.29%), but failed ``electrical`` on one
pin: a dump SRAM's ``A_BIST_REN`` at 0.696 ns of slew at the slow corner
against its 0.595 ns, in all three modes. Hold repair, which runs after the
repair of slews and loads, had put a buf_1 (``hold9989``) 284 um from the
SRAM to drive it. The run was stopped in its DRC deck. The top's routed
repair now repairs slews and loads once more after hold repair
(``repair_design_after_hold``); that pin then reads 0.22 ns in the flow with
the slow corner's capacitance scaled as sign-off scales it, and the flow's
slack is unchanged. ``top_signoff_8`` (commit a530af5) on that layout gave
SIGNOFF PASS with 30 checks: setup +0.533 ns, hold +0.109 ns, drop 0.34% on
VDD (4.12 mV) and 0.29% on VSS (3.51 mV). The own checks on it all pass.
