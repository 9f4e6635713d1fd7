Release 1.1 sign-off
====================

Commit 61657de was cloned afresh next to the project's other checkouts, so
that the sign-off command compares the locked limits, and given an empty
build folder. ``make signoff`` then ran once, followed by
``signoff run --release`` on the partition and on the ECO configuration of
the same build.

make signoff
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - both levels from the RTL to GDS, the ECO and its GDS, the patched RTL
       and its synthesis, pictures, hand-off views
     - 07:54 to 07:59
     - built; ``views-built`` wrote the 14 views that sign-off compares
   * - ``signoff run signoff/cda_channel.toml -j 8``
     - 07:59 to 08:28
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/cda_top_eco.toml -j 8``
     - 08:28 to 09:09
     - SIGNOFF PASS, 33 checks (frozen 7 of 7, goals, rebuilt 14 of 14,
       levels, record)
   * - own checks on the ECO layout (``signoff-own-eco``)
     - 09:09 to 09:21
     - all eleven pass
   * - whole target
     - 87 minutes
     - exit 0

The final DEFs are those of release 1.0 for both released levels (sha256
``52a4b573...`` and ``b432065e...``) and ``c5838ab4...`` for the ECO top.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - ``cda_channel``
     - ``cda_top_eco``
   * - setup, worst mode and corner
     - +1.300 ns
     - +0.462 ns (1.0: +0.464 ns)
   * - hold, worst mode and corner
     - +0.147 ns
     - +0.108 ns
   * - power at the peak workload
     - 35.91 mW
     - 203.18 mW
   * - IR drop, VDD and VSS
     - 0.085%
     - 0.64%, 0.53%
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 59 (goal at most 59)
   * - bench, coverage, mutants
     - 13 items; 28/30 and 18/20
     - 16 items with ``stamp``; 99.09% and 98.62%; 27/30 and 19/20

Own checks on the ECO layout::

   pass  check-layout-cda_channel, 23 s
   pass  check-layout-cda_top, 6 s
   pass  check-layout-bad, 103 s
   pass  gatesim, 7 s
   pass  gatesim-bad, 13 s
   pass  flat-timing, 42 s
   pass  flat-timing-bad, 23 s
   pass  power-idle, 289 s
   pass  power-idle-bad, 151 s
   pass  check-kit-offgrid, 11 s
   pass  check-kit-offgrid-bad, 10 s

Flat timing with the ECO top's sign-off parasitics gave setup +0.480 ns and
hold +0.108 ns, idle power 8.34% of full load at typical (13.141 of
157.556 mW), and the top's spares reach every cell within 82.7 um counting
only the untouched ones (9 cells in use, 294 complete groups), as on 1.0.

Hand-off constraints read back against the whole runs (``make
handoff-sdc-check``, after ``make signoff``)::

   pass  cda_channel  func   fast_1p32V_m40C  3.245083  3.243792  -1.3  0.146969  0.146969  +0.0
   pass  cda_top      func   slow_1p08V_125C  0.461808  0.461808  +0.0  0.322479  0.322479  +0.0
   pass  cda_top      func   fast_1p32V_m40C  2.661273  2.661273  +0.0  0.108139  0.108139  +0.0
   SDC READ-BACK PASS: 12 of 12 cases within 5 ps

``make handoff-sdc-check-bad`` passed: both damaged cases failed as required.

The flow is deterministic at its fixed four threads: the 1.0 top's final DEF
is byte for byte that of the release 1.0 build, and the ECO's final DEF equals
the one built in the project's working build before the clone, on which the
trial runs below were made.

The ECO stage
-------------

``flow/eco_stamp.tcl`` on the released top found the cut pins, took four
spare groups and routed the 31 changed nets; the restore rounds gave 145
moved nets their released wires back and left 27 with new wires
(``doc/eco.rst``)::

   round 1: 21 violations
   round 2: 13 violations
   round 3: 5 violations
   round 4: 0 violations

.. list-table:: Spares used
   :header-rows: 1

   * - Channel
     - Group
     - Cells (distance from the centre of the cut pins)
     - Function
   * - 0
     - ``spare_g161``
     - ``nand2_0`` (51.7 um), ``inv_0`` (43.1 um), ``inv_1`` (38.7 um)
     - NAND2 of ``ep_in`` and ``!parked[0]``, two inverters for 17 cut pins
   * - 1
     - ``spare_g182``
     - ``nand2_0`` (25.7 um), ``inv_0`` (32.7 um)
     - NAND2 of ``ep_in`` and ``!parked[1]``, inverter
   * - 2
     - ``spare_g155``
     - ``nor2_0`` (26.0 um), ``inv_0`` (19.2 um)
     - NOR2 of ``!ep_in`` and ``parked[2]``, inverter
   * - 3
     - ``spare_g116``
     - ``nand2_0`` (54.9 um), ``inv_0`` (52.2 um)
     - NAND2 of ``ep_in`` and ``!parked[3]``, inverter

Nets routed again (31): the new nets ``eco_stamp_0_en``, ``_en_n``,
``_copy_n``, ``eco_stamp_1_en``, ``_en_n``, ``eco_stamp_2_en``, ``_en_n``,
``eco_stamp_3_en``, ``_en_n``; the enable trees' ``net1364``, ``net1365``,
``net1367``, ``net1368``, ``net1370``, ``net1371``, ``net4485`` (channel 0),
``net1373``, ``net6310``, ``net1386``; the ``parked`` nets ``_00001_``,
``_00002_``, ``net6198``, ``net590``; the four groups' ``_lo`` and ``_lo_ff``
ties. With the 27 moved neighbours, 58 nets differ from the released DEF, and
sign-off's ``nets_rerouted`` is 59.

Fill: 1,646 shapes were cleared under the new guides before routing and 212
more near the new wires after the restore; 1,874 were added in 331 boxes and
276 of those removed again where ``density_fill`` came closer than 0.6 um to a
new wire.

.. list-table:: New paths in the flow's extraction (``reports/eco_stamp.rpt``)
   :header-rows: 1

   * - Corner
     - Worst setup
     - Worst hold
   * - slow
     - +0.42 ns, ``parked[2]`` to ``stamp[66]``
     - +1.13 ns, to ``stamp[19]``
   * - fast
     - +5.50 ns
     - +0.34 ns, to ``stamp[19]``

.. image:: cda_top_eco_area.png
   :width: 700

The picture shows the spine from x = 1,040 to 2,000 um and y = 150 to 330 um
with only the wires of the 58 nets that the ECO routed anew.

Trial runs that decided something
---------------------------------

On the working build, before the clone:

* The first whole-layout runs of the ECO configuration failed ``equiv`` on
  all 128 stamp registers. The ``parked`` pin registers reset to 1 on flops
  that only reset to 0, so they hold ``!parked``; the script had taken their
  output as ``parked``. It now reads the polarity from the register's name
  and cell, and an evaluation of every stamp register's next state on the
  ECO netlist matched the patched RTL before ``equiv`` passed.
* The first choice of the ``parked`` net for channel 2 added 580 um of wire to
  a ``buf_1`` net (0.42 pF against 0.30, slew 2.64 ns against 2.51). Taking
  the nearer net of either polarity cleared both.
* The whole run with ``--record`` (its figures are the ECO's row in
  ``runs/signoff.csv``) failed DRC on 34 fill shapes too close to Metal3 and
  Metal4 (``M3Fil.c``, ``M4Fil.c``) beside nets that the router had moved
  to make room, whose wires the clearing under the new guides had not
  covered. The finish step now clears fill against every net with new wires
  and fails on any left within 0.42 um; ``--only drc`` on the corrected
  layout had no fill violation; it failed only on the kit's off-grid SRAM
  pins inside the partitions (``metal1_pin_Offgrid``), which a run without
  ``levels`` does not take as a black box. That run also failed ``levels``, because the
  working build's partition GDS was newer than its last whole run, and
  ``goals`` on ``nets_rerouted`` (59 against the 58 first set).

Release runs
------------

On the same build, the partition's and the ECO's configurations were run with
``--release``, side by side, each into a folder of its own
(``build/signoff_release/<name>``), from 09:19:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - ``signoff run signoff/cda_channel.toml --release -j 6``
     - SIGNOFF PASS, 31 checks, 09:19 to 10:00
     - figures equal to the whole run; the kit's extra DRC rules left out, as
       the command does at a release of over 10,000 cells, while the whole
       run ran them and passed
   * - ``signoff run signoff/cda_top_eco.toml --release -j 6``
     - SIGNOFF PASS, 33 checks, 09:19 to 10:25
     - record 20 of 20, levels on the partition's whole run, frozen 7 of 7,
       goals 8 of 8; the top leaves the extra rules out in every run

Deviations: the two release runs ran beside each other and beside
``make handoff-sdc-check`` and a whole run of the 1.0 top's configuration
(below). The runs recorded in ``runs/signoff.csv`` for the ECO are those of
the working build before the fill correction, whose figures equal these to
the file's six digits for timing and power.

The 1.0 top's configuration
---------------------------

To show that release 1.0's configuration still serves, ``signoff run
signoff/cda_top.toml -j 4`` ran whole on the same build (09:35 to 10:32),
beside the release runs: SIGNOFF PASS, 32 checks, on the 1.0 top's layout
(``build/cda_top``), with its record row of release 1.0 (20 of 20), its
rebuilt views (14 of 14, now the views of release 1.1, which the hand-off
builds from the ECO layout) and the partition's verdict of this build.
``make signoff-cda_top`` runs it with the partition's whole run first.
