Releases
========

Release 1.6
-----------

Release 1.6 mends the case of review row P14-2 that release 1.5 left in the
channel partition, at both grades (``runs/release_1_6.rst``). A record whose
integration was a single sample took flag 52 from a host access to the
waveform memory that displaced the sample before the dump that opened the
integration, when that dump opened the first integration after a start or
was lost. Such a record now takes only the skips of its own sample, so flag
52 counts the samples of the record's own integration at every spacing of
the dumps. No other record field changes.

The top's register port cannot place a strobe and a waveform read close
enough to make this input, so the case is in a bench of the partition at its
own pins (``tests/partition/cda_channel_tb.sv``, run ``skip_flag``), which
fails on release 1.5's RTL. ``make bench-partition`` and ``make ci`` run it at
8.695 and 8.000 ns, and sign-off runs it as an extra bench of both partition
configurations in its coverage and mutant checks. The reference model is
unchanged.

The partition is laid out again at both grades, within the outline and pins
of its previous abstract. The tops keep the layouts of releases 1.1 and 1.2
byte for byte, the 1.1 stamp ECO included, and are signed off again with the
new partition. For integration the block's abstract, pins, timing views and
constraints are unchanged.

Commit e3910c7 was built from fresh clones with empty build folders
(``runs/release_1_6.rst``). Both partitions also pass ``signoff run
--release``, and the project's strict antenna check passes on both levels at
both grades, the ECO top included.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_channel``, 115 MHz
     - ``cda_top_eco``
     - ``cda_channel_g125``
     - ``cda_top_g125``
   * - whole run
     - SIGNOFF PASS, 30 checks (``--release``: PASS, 31)
     - SIGNOFF PASS, 32 checks (the 1.0 top: PASS, 31)
     - SIGNOFF PASS, 30 checks (``--release``: PASS, 31)
     - SIGNOFF OPEN on the ``tool:`` row alone, 30 checks
   * - setup and hold slack, worst mode and corner
     - +1.438 ns, +0.141 ns
     - +0.323 ns, +0.108 ns
     - +0.719 ns, +0.130 ns
     - +0.389 ns, +0.111 ns
   * - power at the peak workload
     - 35.56 mW
     - 203.20 mW
     - 38.61 mW
     - 223.53 mW

Release 1.5
-----------

Release 1.5 mends two faults of release 1.4's channel partition at both
grades (``runs/release_1_5.rst``):

* A host access to the waveform memory that took the place of one of the
  last two binned samples before a dump set flag 52 in the next record, not
  in the record of that dump (review row P14-2). The record takes the skips
  of those two samples, and the next integration's flag starts after them.
  Release 1.5 still let a one-sample integration's record take the skip of
  the sample before its opening dump; release 1.6 mends that case.
* On the merged tops, three partition inputs broke the strict antenna rule:
  release 1.4's hold repair had put delay cells at the pins, and the top's
  wire into each pin charged the gate on layers where the top's diode did not
  yet join the net. The partition's flow now puts a diode beside every gate
  behind an input after each repair, and ``make antenna-strict`` passes on
  both levels at both grades.

The testbench run ``collisions`` has a case for the first fault, which fails
on release 1.4's RTL. The reference model reports flag 52 as 0 and is
unchanged; the runs that access the waveform memory during an integration
mask the flag in the comparison, and the new case checks it itself.

The partition is laid out again at both grades, within the outline and pins
of its previous abstract. The tops keep the layouts of releases 1.1 and 1.2
byte for byte, the 1.1 stamp ECO included, and are signed off again with the
new partition. For integration the block's abstract, pins, timing views and
constraints are unchanged.

Commit bbcf024 was built from fresh clones with empty build folders
(``runs/release_1_5.rst``). The project's strict antenna check passes on both
levels at both grades, the ECO top included. ``signoff run --release`` was
not run to its end on this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_channel``, 115 MHz
     - ``cda_top_eco``
     - ``cda_channel_g125``
     - ``cda_top_g125``
   * - whole run
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks (the 1.0 top: PASS, 31)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN on the ``tool:`` row alone, 30 checks
   * - setup and hold slack, worst mode and corner
     - +1.277 ns, +0.138 ns
     - +0.479 ns, +0.108 ns
     - +0.759 ns, +0.139 ns
     - +0.446 ns, +0.111 ns
   * - power at the peak workload
     - 35.64 mW
     - 203.20 mW
     - 38.83 mW
     - 223.53 mW
   * - IR drop in the run, VDD and VSS
     - 0.069%, 0.045%
     - 0.64%, 0.53%
     - 0.095%, 0.042%
     - 0.69%, 0.60%
   * - coverage, lines and branches
     - 99.2%, 98.9%
     - 99.1%, 98.6%
     - 99.2%, 98.9%
     - 99.1%, 98.6%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 17 of 20
     - 27 of 30, 19 of 20
   * - strict antenna deck
     - no violation
     - no violation (the 1.0 top too)
     - no violation
     - no violation

Release 1.4
-----------

Release 1.4 repairs the channel partition at both grades. Four faults broke
rules of the interface specification, and the review of the repair found a
fifth (``runs/release_1_4.rst``):

* A strobe that reached a parking channel after its last sample made a record
  or a lost dump. A strobe is now a dump only while the sample that it meets
  was taken.
* A second strobe 1 to 3 cycles after a dump overwrote the record's theta
  and carrier rate, and the phase word built from them. The record now takes
  both at its own dump.
* ``CH_STATUS[0]`` was not set again while runs kept missing their pilot
  word. Every data run without a word now sets it.
* A status event in the channel's last clocked cycle could not be cleared
  while the channel stayed parked. Every event that the channel clock hands
  to the register block now sets its bit once.
* Memory BIST on a parked channel let its engine finish a run that the park
  had abandoned. The engine's clock now stops with the channel.

The testbench has a check for each, which fails on the released RTL, and a
case for the engine's commit-case mutant that the repair left alive. The
reference model follows the corrected specification. The interface
specification was corrected in three statements and gained ten rules, among
them the minimum length of ``rst_n`` (8 ``clk`` and 3 ``reg_clk`` cycles)
and the ``tck`` edge from which ``trst_n`` no longer cancels a BIST start.

The partition is laid out again from the repaired RTL at both grades, within
the outline and pins of its previous abstract. The tops keep the layouts of
releases 1.1 and 1.2 byte for byte, the 1.1 stamp ECO included, and are signed
off again with the new partition. For integration the block's abstract, pins,
timing views and constraints are unchanged.

Commit e48f4d4 was built from fresh clones with empty build folders
(``runs/release_1_4.rst``), and both partitions also pass ``signoff run
--release``. The project's strict antenna check failed on both
tops at three gates of the new partition's inputs (ratios 211 to 227 against
200), while sign-off's antenna check passed; release 1.5 mends it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_channel``, 115 MHz
     - ``cda_top_eco``
     - ``cda_channel_g125``
     - ``cda_top_g125``
   * - whole run
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks (the 1.0 top: PASS, 31)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN on the ``tool:`` row alone, 30 checks
   * - setup and hold slack, worst mode and corner
     - +1.299 ns, +0.151 ns
     - +0.298 ns, +0.108 ns
     - +0.739 ns, +0.147 ns
     - +0.409 ns, +0.111 ns
   * - power at the peak workload
     - 35.36 mW
     - 203.19 mW
     - 38.85 mW
     - 223.52 mW
   * - IR drop in the run, VDD and VSS
     - 0.090%, 0.039%
     - 0.64%, 0.53%
     - 0.103%, 0.048%
     - 0.69%, 0.60%
   * - coverage, lines and branches
     - 99.2%, 98.9%
     - 99.1%, 98.6%
     - 99.2%, 98.9%
     - 99.1%, 98.6%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 17 of 20
     - 27 of 30, 19 of 20

Release 1.3
-----------

Release 1.3 signs off the 125 MHz grade. Its layouts are those of release
1.2: ``make signoff-g125`` rebuilt them from the same RTL, constraints and
flow, and the final databases and GDS equal release 1.2's (the record in
``runs/release_1_3.rst``). What changed is the testbench and the grade's
sign-off configurations.

* The testbench derives its timing from the clock period (release 1.4 lists
  periods at which it fails). The sample rate is one sample per
  ``clk`` cycle, and every NCO word, chip rate and cycle count that stands for
  a time follows from the run's period. ``reg_clk`` and ``tck`` come from
  oscillators of their own whose edges walk across ``clk``'s, and each
  outcome that depends on the host's timing is derived from the cycles at
  which its requests reached the port, with the case asserted reached. No
  check of the 1.1 bench was removed or widened (``runs/bench_1_3.rst``,
  review B13-1 to B13-5).
* The workload now shows the 1 ms dump at each grade: 125,000 cycles at
  8.000 ns, 115,000 at 8.695 ns. The integration notes give the NCO words
  for a 1 ms integration at 115 and 125 MHz.
* The grade's configurations include the grade's own limits
  (``signoff/cda_channel_g125.limits.toml``, ``signoff/cda_top_g125.limits.toml``).
* Sign-off's extraction still splits the spare tie net ``spare_g186_lo`` of
  the grade top. The written layout reads back joined, so the item stays a
  ``tool:`` row, which now names the construct, and ``make check-spef-nets``,
  which now also compares each net's pins with the DEF, stands in.

Commit 5ff9dd8 was built from a fresh clone with an empty build folder by one
``make signoff-g125``. The partition's whole run and its ``--release`` run
ended SIGNOFF PASS (30 and 31 checks). The top's whole run ended SIGNOFF OPEN
with 30 checks passed, open only on the ``tool:`` row of the split tie net,
and its ``--release`` run fails on that row, since a release admits none. Every
own check passed on the grade's layouts. ``make signoff`` at the same commit
still ends SIGNOFF PASS on the 115 MHz partition, ECO top and 1.0 top
(``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_channel_g125``
     - ``cda_top_g125``
   * - setup and hold slack, worst mode and corner
     - +0.682 ns, +0.144 ns
     - +0.446 ns, +0.111 ns
   * - power at the peak workload
     - 39.04 mW
     - 223.52 mW, the partitions counted at 49 mW each
   * - IR drop in the run, VDD and VSS
     - 0.098%, 0.052%
     - 0.687%, 0.602%
   * - testbench, also on both netlists
     - 11 of 11 runs
     - 11 of 11 runs
   * - coverage, lines and branches
     - 99.2%, 98.9%
     - 99.1%, 98.6%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - dump interval in the workload
     - 125,000 cycles
     - 125,000 cycles

Release 1.2
-----------

Release 1.2 is a 125 MHz grade of the analyzer: ``clk`` at 8.000 ns in
``func`` and ``mbist`` with one sample per cycle, and a max transition of
1.0 ns on every pin in every mode's constraints. Both levels are new layouts
of the release 1.1 RTL (``rtl/`` with ``eco/1_collector_stamp.patch``); the
grade needed no RTL change of its own. Release 1.1 stays as it was: ``make
signoff`` still builds it from the head of main, and its databases equal
release 1.1's byte for byte (``runs/release_1_2.rst``).

* The grade has its own constraints (``sdc/g125/``), settings that each
  level's settings read last (``flow/<level>/g125.tcl``), sign-off
  configurations (``signoff/cda_channel_g125.toml``,
  ``signoff/cda_top_g125.toml``), views (``views/g125/``) and make targets
  (``mk/g125.mk``, ``mk/g125_checks.mk``), and builds in ``build/g125``.
* The top's worst path of release 1.1 at 8.000 ns, the collector's pin
  registers into the store's command register (-0.215 ns), is repaired under
  the 1.0 ns limit. The reset reaches the partitions through a planned
  buffer tree, the top's root clock gates stand at the clock pin with clock
  buffers behind them, and tie nets and the top's reset net lose the buffer
  chains of timing-driven placement (``runs/g125_closure.rst``).
* Review rows G-1 to G-6 came before the first layout of the grade.

Commit acd11fe was built from a fresh clone with an empty build folder by one
``make signoff-g125`` (107 minutes): the partition's and the top's whole
runs ended SIGNOFF OPEN, with every layout, timing, power and drop check
passed, and every own check passed on the grade's layouts
(``runs/release_1_2.rst``). The grade is not signed off, for these open
items:

* Four runs of the testbench (``regs``, ``resets``, ``collisions``,
  ``pilot_data``) fail at ``+period_ns=8.0``. The bench is kept as released
  and was written for the 115 MHz clock ratio between ``clk`` and the host's
  ``reg_clk``; ``regs`` cannot pass at any period but 8.695 ns. Coverage,
  mutants and the gate-level runs of those four runs are open with them.
* Sign-off's extraction splits one spare tie net of the top that the router,
  LVS and the flow's extraction find joined (``tool:`` row; ``make
  check-spef-nets`` stands in).
* No run shows a 1 ms dump at 125 MHz (125,000 cycles); the bench and the
  goal count 115,000 cycles (review row G-1).

``signoff run --release`` cannot pass with these rows open; its runs are in
``runs/release_1_2.rst``. The top's run with the kit's extra DRC rules passed
its ``drc`` check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_channel_g125``
     - ``cda_top_g125``
   * - clk period
     - 8.000 ns
     - 8.000 ns
   * - setup slack, worst mode and corner
     - +0.682 ns
     - +0.446 ns
   * - hold slack, worst mode and corner
     - +0.144 ns
     - +0.111 ns
   * - flat timing across the hierarchy
     -
     - setup +0.446 ns, hold +0.111 ns
   * - power at the peak workload
     - 39.14 mW
     - 223.51 mW, the partitions counted at 49 mW each
   * - IR drop in the run, VDD and VSS
     - 0.097%, 0.052%
     - 0.686%, 0.602%
   * - idle power against full load
     -
     - 8.93% at typical, against 15%
   * - worst slew, data and clock paths
     - under 1.0 ns; clock 0.166 ns
     - under 1.0 ns; clock 0.232 ns


Release 1.1 changes one rule of the dump collector and nothing else: a
channel's header stamp loads ``CYCLE`` only on a strobe that raises the
channel's request, so a parked data channel's waiting record keeps the stamp
of its own dump while its running pilot dumps (interface text, stamp rule,
with the outcome of each case where a strobe and a park meet). The change is a
metal-only ECO of the released top with four of its spare groups
(``doc/eco.rst``). The partition is that of release 1.0.

* The 1.0 RTL, bench, model and flow are unchanged, and make still rebuilds
  the 1.0 databases from them. The RTL change and the bench and model
  changes are patches in ``eco/``, applied to a copy by ``make eco-src``.
* ``make signoff`` builds the 1.0 databases, the ECO on the top's and the
  patched RTL's synthesis, runs the partition's and the ECO's whole sign-off
  and every own check on the ECO layout. ``make signoff-cda_top`` still runs
  the released 1.0 top.
* The views in ``views/`` are those of release 1.1. Against 1.0 the top's
  abstract has the same pins, shapes and obstructions (in another pin order),
  its timing views differ by at most 8.9 ps (0.15%), and the constraints are now
  plain SDC written by the timer, read back within 1.3 ps of sign-off
  (``runs/handoff_sdc.rst``). Nothing changes at the pins for integration.
* The bench adds the run ``stamp``, which fails on the 1.0 RTL and passes on
  1.1 (``runs/stamp_eco_bench.rst``), and the corrected order check of
  ``parked_top`` with a case at the timing where it once failed
  (``runs/parked_top_order.rst``).

Commit 61657de was built from a fresh clone with an empty build folder by one
``make signoff`` (87 minutes): the partition's whole run and the ECO top's
whole run gave SIGNOFF PASS (31 and 33 checks), and every own check passed on
the ECO layout. ``signoff run --release`` then passed on the partition and
on the ECO top (31 and 33 checks, the same figures) (``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_channel``
     - ``cda_top`` with the ECO
   * - setup slack, worst mode and corner
     - +1.300 ns
     - +0.462 ns
   * - hold slack, worst mode and corner
     - +0.147 ns
     - +0.108 ns
   * - flat timing across the hierarchy
     -
     - setup +0.480 ns, hold +0.108 ns
   * - power at the peak workload
     - 35.91 mW
     - 203.18 mW, the partitions counted at 45 mW each
   * - IR drop in the run, VDD and VSS
     - 0.085%, 0.054%
     - 0.64%, 0.53%
   * - idle power against full load
     -
     - 8.34% at typical, against 15%
   * - cells added, removed, resized or moved by the ECO
     -
     - none
   * - nets routed anew by the ECO
     -
     - 59 (goal 59)

Open items of release 1.1, beyond those of 1.0 below:

* With integrations short enough that a second strobe reaches a channel
  before its record's grant, the stamp names the latest requesting strobe
  (review rows E-1 to E-3); a fix needs a register per channel, more than a
  metal-only change.
* Sign-off counts 59 rerouted nets where a comparison of the DEFs finds 58.
* The 1.0 items on the header stamp and on the ``parked_top`` order check
  are closed by this release.

Release 1.0
-----------

Release 1.0 of the code-domain analyzer is commit cbdd17e: the hard block
``cda_top`` in IHP SG13G2 at 115 MHz, with four copies of the hardened
channel partition ``cda_channel`` and the two dump SRAMs. Both levels were
built from the RTL by one ``make signoff`` on a clean checkout, signed off
whole and then with the release bars (``signoff run --release``), and every
own check passed on the same build. The runs are recorded in
``runs/release_1_0.rst``.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - abstract (LEF) of each level
     - ``views/``, committed, and ``build/handoff/<level>/lef/``
   * - Liberty at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C)
     - ``views/``, committed, and ``build/handoff/<level>/lib/``
   * - constraints of the ``func``, ``shift`` and ``mbist`` modes
     - ``views/``, committed, and ``build/handoff/<level>/sdc/``
   * - filled, merged GDS
     - ``build/handoff/<level>/gds/``
   * - netlists without and with supply pins
     - ``build/handoff/<level>/netlist/``
   * - SPEF at each corner
     - ``build/handoff/<level>/spef/``
   * - timing reports of every mode and corner
     - ``build/handoff/<level>/timing/``
   * - IR, fill, spare-cell and decap reports
     - ``build/handoff/<level>/reports/``

``make handoff`` builds the whole set with a manifest of sizes and checksums.
Sign-off holds the committed views equal to the ones built from the layout.
The integration notes give the pins, clocks, resets, supplies, scan and BIST
that chip integration needs.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_channel``
     - ``cda_top``
   * - setup slack, worst mode and corner
     - +1.300 ns
     - +0.464 ns
   * - hold slack, worst mode and corner
     - +0.147 ns
     - +0.108 ns
   * - flat timing across the hierarchy
     -
     - setup +0.480 ns, hold +0.108 ns
   * - power at the peak workload
     - 35.91 mW
     - 203.2 mW, the partitions counted at 45 mW each
   * - IR drop in the run, VDD and VSS
     - 0.085%, 0.054%
     - 0.64%, 0.53%
   * - IR drop at 1.25 times the peak, VDD and VSS
     - 0.106%, 0.067%
     - 0.80%, 0.66%; with the partition's own 0.91% and 0.73%, against 2%
   * - idle power against full load
     -
     - 8.34% at typical, 8.28% at slow, against 15%
   * - die area
     - 1,743,805 um2 (goal 1,750,000)
     - 8,952,540 um2 (goal 8,960,000)
   * - strict antenna deck
     - no violation
     - no violation

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's Metal5 straps reach its Metal1 rails only through the
  TopMetal1 straps and the rails' own via stacks, since Metal5 runs parallel
  to the rails.
* The top's own root clock gates (work and broadcast) are left to the placer.
* In the partition's mutant draw, the release runs left seven survivors
  (26 of 30 and 17 of 20, over the bars; 27 of 30 and 19 of 20 at the top).
  Bench cases added after the release catch mutants 28, 30 and 109; mutants
  9, 19, 92 and 99 are argued unobservable at the ports by reasoning, not
  proof. The bench is verification only, so the released design is the
  same.
* A data channel gets no strobe for 9 to 13 samples after its pilot's last
  sample at a park.
* While a parked data channel's record waits for its grant, a dump of its
  running pilot moves the header stamp.
* The reference model covers a data channel's engine overrun only in part.
* The bench's check that channel 0's first record comes before channel 1's
  in ``parked_top`` once failed at another timed start, and its cause was not
  found.
* The release run of the partition leaves the kit's extra DRC rules out, as
  the sign-off command does for a release of over 10,000 cells; the whole run
  of the same build ran them and passed. The top's configuration leaves them
  out in every run, for their time on the whole die.
