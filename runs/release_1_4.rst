Release 1.4: the channel partition repaired
============================================

Release 1.4 repairs four faults of the channel partition that broke rules of
the interface specification, and a fifth that the review of the repair found.
The partition is laid out again from the repaired RTL at both grades. The tops
keep the layouts of their releases (1.1 with its stamp ECO at 115 MHz, 1.2 at
the 125 MHz grade) and are timed and signed off again with the new partition.

The faults and the repair
-------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
   * - A strobe that reached a parking channel after its last sample (from
       s + 5) made a record or a lost dump, with ``DUMP_COUNT`` and
       ``CH_STATUS[2]``.
     - The dump decision used ``ch_run``, which stays high until
       ``ch_parked`` rises, while the intake closes earlier.
     - A strobe is a dump only while the sample that it meets was taken:
       ``take_samples`` delayed through the five stages of the sample
       alignment, opened at a start (1120f6f).
   * - A second strobe 1 to 3 cycles after a dump overwrote the record's
       theta and carrier rate, and the phase word built from that theta.
     - The record copied both from the mixer four cycles after its dump, and
       the mixer reloaded them at every dump, lost ones too.
     - The record takes theta and the rate at its own dump (``take_now``),
       as it already took the code phase and rate. The mixer's copy is gone,
       32 flops fewer (ec62864).
   * - ``CH_STATUS[0]`` was not set again while runs went on missing their
       pilot word.
     - The register block set it on a rising edge of ``eng_missed``, a level
       that holds from run to run.
     - The engine flips a toggle at every committed data run without a word
       (1120f6f).
   * - A status event in the channel's last clocked cycle could not be
       cleared while the channel stayed parked.
     - The event terms were registers on the gated channel clock, ORed into
       ``CH_STATUS`` on the register block's clock in every cycle.
     - Every event that the channel clock hands over (pilot word missed,
       overrange, record lost, engine overrun) is a toggle, compared with a
       copy on the register block's side, so it sets its bit once
       (1120f6f). ``wave_skip`` stays a pulse, since its own gate keeps its
       clock running until it falls.
   * - Memory BIST on a parked channel let its engine finish the run that the
       park had abandoned (review P14-1).
     - BIST opens the channel clock, and the engine's gate followed only the
       engine's own state.
     - The engine's gate also needs ``ch_run`` outside the start cycle
       (7d409c1).

With these changes the partition's RTL has 4,970 registers against release
1.1's 4,993. The reference model follows the corrected specification (a
strobe from x + 5 before the first sample is a dump, and a second one closes
an integration of 0 samples, a pilot run with an early or late magnitude of 0
is 16 cycles shorter, ``CH_STATUS`` bit 0 from every missing run, a park drops
the updates still due, and a phase word due when ``ch_parked`` rises is
sent). Its self-test covers each change.

Laying the partition out again
------------------------------

The first build of the repaired partition, with the first form of the theta
repair, showed three things that the tops' layouts could not take:

* The floorplan, sized from the netlist at 52% with 20% growth, grew by two
  rows to 1,164.96 x 1,504.44 um (1,752,612 um2, over the die-area goal of
  1,750,000 um2).
* The pins moved. Pin placement follows the netlist, and 1,584 lines of pin
  shapes in the abstract changed.
* The 1.0 top, laid out afresh against the new partition's timing views,
  came out with another netlist. The stamp ECO then found channel 0's
  enable on 21 cut pins of one polarity, more than its two nets of 8 loads
  can take, and stopped ("no room left on the nets of polarity 0").

We therefore keep the tops' layouts and the partition's abstract. make lays
each top out against the partition views of its release, committed in
``views/top_layout`` and ``views/g125/top_layout`` from commit b6fe403, and
every sign-off run, hand-off and own check times the top with the partition
built from the repaired RTL. The partition's floorplan takes its rows (394,
and 395 at the grade) and every signal pin from the kept abstract, and fails
if the outline differs or a pin is missing. The theta repair moved to
``take_now``, so that the netlist has fewer cells than release 1.1's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Release 1.3 build
     - Release 1.4
   * - partition cell area at the floorplan (scan flops), 115 MHz
     - 521,691 um2
     - 520,112 um2
   * - the same at the grade
     - 523,193 um2
     - 520,609 um2
   * - partition outlines
     - 1,164.96 x 1,496.88 um and 1,164.96 x 1,500.66 um
     - the same
   * - partition abstract
     - 261 signal pins
     - the same pins, shapes and obstructions; only the antenna figures of
       the pins differ
   * - 1.0 top, ECO top and grade top final DEFs (sha256)
     - ``b432065e...``, ``c5838ab4...``, ``1464a544...``
     - the same

The grade's partition then failed two items of a trial sign-off run:
``port_buffers``, since timing repair had taken the ``rst_n`` port buffer
out (``rst_n`` met the test-mode reset mux directly), and the parasitics of
the spare tie net ``spare_g133_lo``, which sign-off's extraction left split
as it does ``spare_g186_lo`` at the grade top. The grade's partition now keeps
its port nets, as the top does, and the layout of that run has a buffer on
``rst_n`` and passes the parasitics at every corner.

The bench
---------

Each fault has a check in an existing run, written from the specification and
not from the repaired RTL. Each fails on the released RTL (commit b6fe403)
with its own message and passes on the repair, at 8.695 and 8.000 ns.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and check
     - First failure on the released RTL
   * - strobe after the last sample
     - ``park``: a parking data channel gets a pilot strobe at s + 4 (a
       dump) and at s + 5 to s + 9, without binning and with every sample
       binned so that ``ch_parked`` rises at s + 15, and once at s + 5 with
       its record still waiting for its grant
     - ``DUMP_COUNT``: got 0x2, expected 0x1 (the waiting-record case); every
       lag from s + 5 to s + 9 fails likewise
   * - theta at a lost dump
     - ``pilot_data``: a lost dump 1, 2 and 3 cycles after a pilot's own
       dump, made by a ``PILOT_SEL`` write placed to the cycle
     - theta got 0xea4f0bac, expected 0xea546928 (at t + 1; t + 2 and t + 3
       fail the same way)
   * - ``CH_STATUS[0]`` again after a clear
     - ``regs``: a data channel without pilot words, two clears
     - got 0x0, expected 0x1
   * - clear while parked
     - ``regs``: ``ch_parked`` rising at C, C + 1 and C + 2 of the commit
     - got 0x1, expected 0x0 at C + 1 (seen with the error limit raised,
       since the run stops at its first error)
   * - BIST on a parked channel (P14-1)
     - ``mbist``: the same channel parked at C and C - 120, loops open and
       closed, then a BIST run
     - ``CH_STATUS`` got 0x1, expected 0x0; with the loops closed
       ``CARR_INT`` got 0xfffffffb, expected 0x0

No run was added. All runs together took 28.6 s at 8.695 ns and 26.8 s at
8.000 ns on a loaded machine (27.6 and 25.5 s before). Both bench patches of
``eco/`` still apply, with offsets. The partition's coverage is 99.2% of lines
and 98.9% of branches, as before. Its mutants are 28 of 30 and 17 of 20: the
control mutant 109 (``dump_pulse`` never reset), which a bench case caught
after release 1.1, now survives, because the repair of P14-1 keeps the
engine's clock off while the channel is parked, so a stale ``dump_pulse``
only meets the start cycle, where ``start`` takes precedence, and the
registers that it loads there are loaded again by the first real dump before
any use. We argue it unobservable at the ports, by reasoning and not by
proof, like 9, 19, 92 and 99.

The engine's commit-case mutant
-------------------------------

The whole runs of the first build (commit f33e26f, below) left a new control
survivor at both tops: the case match of the engine's ``COMMIT`` state stuck
at 1 in the logic of ``eng_missed`` (number 106 in the ECO top's draw and
the grade top's, 105 in the 1.0 top's). With it, ``eng_missed`` follows the
live ``missed_work`` in every cycle of a run instead of the value that the
last commit left, and a start no longer clears it for good. Since the repair,
``CH_STATUS`` bit 0 comes from the missed run's event, so only record flag 48
still reads ``eng_missed``, and no run compared such a record.

The interface specification says that flag 48 is that of the previous dump's
engine run, 0 in the first record, and that it changes at the end of the
commit cycle. ``pilot_data`` now ends with a case for it (e48f4d4): data
channel 1 names the parked channel 0 as its pilot, so none of its runs gets a
word. It runs 512-sample integrations that commit with the flag set, parks,
and is enabled again on 192-sample integrations, so that each run is
abandoned by the next dump before its commit. Every record after the new
start must carry flag 48 clear and, from the second on, the overrun flag 51,
and all records are compared with the reference model. The case adds about
8,400 cycles to ``pilot_data``.

The first record after the start does not show the mutant, since the
engine's clock stays off from the start to the first dump. The records after
an abandoned run do: on a copy of the RTL with the assignment taken out of
the case, ``pilot_data`` fails at 8.695 and 8.000 ns with

::

   MISMATCH channel 1 dump 2 (bank 0 slot 5, stamp 5505) word 21: store 0x000d000000000000, model 0x000c000000000000

and, with the error limit raised, the case's own message for dumps 2 to 6
("... follows a run abandoned before its commit, so it must carry flag 48 of
the last committed run, and none has committed since the start"). In the
release build below, sign-off's mutation runs caught the mutant at every top
in ``pilot_data``, on the ECO top with the same mismatch line.
The bench passes at both periods, the ``eco/`` patches still apply, and the
release build below is of this commit.

Sign-off
--------

First build
~~~~~~~~~~~

Commit f33e26f was cloned twice afresh next to the project's other
checkouts, so that the sign-off command compares the locked limits, each with
an empty build folder. In the first, ``make signoff-cda_channel
SIGNOFF_FLAGS=--record`` built the 115 MHz layouts and ran the partition's
whole run; the ECO top's and the 1.0 top's whole runs (``signoff run ... -j 6
--record``) then ran side by side, and ``make signoff-own-eco`` after them.
That is ``make signoff`` and ``make signoff-cda_top`` with the two top runs
in parallel. In the second, ``make signoff-g125
G125_SIGNOFF_FLAGS=--record`` ran. A first start of both at 15:23 on commit
cf07639 was stopped to take in the BIST check, and the grade's once more by
mistake at 16:00, so its clone got an empty build folder again at 16:11.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (UTC)
     - Result
   * - 115 MHz layouts, views and ``cda_channel`` (``channel_signoff_13``)
     - 16:00 to 16:59
     - SIGNOFF PASS, 30 checks pass; setup +1.299 ns, hold +0.151 ns,
       35.36 mW, drop 0.090% VDD and 0.039% VSS, coverage 99.2% and 98.9%,
       mutants 28/30 and 17/20
   * - ``cda_top_eco`` (``eco_signoff_3``)
     - 16:59 to 18:05
     - SIGNOFF PASS, 32 checks pass; setup +0.298 ns, hold +0.108 ns,
       203.19 mW, drop 0.64% VDD and 0.53% VSS, coverage 99.1% and 98.6%,
       mutants 27/30 and 18/20; frozen and the ECO's goals pass on the kept
       layout
   * - ``cda_top``, the 1.0 top (``top_signoff_13``)
     - 17:00 to 17:52
     - SIGNOFF PASS, 31 checks pass; setup +0.299 ns, hold +0.108 ns,
       203.19 mW, drop 0.64% VDD and 0.53% VSS, mutants 27/30 and 18/20
   * - own checks on the ECO layout (``signoff-own-eco``)
     - 18:05 to 18:16
     - all eleven pass (``runs/signoff/own_checks_eco.txt``): flat timing
       setup +0.344 ns and hold +0.108 ns, idle power 8.59%, root gates of
       the partition 31.0 um and 1.14 ns at most
   * - grade layouts, views and ``cda_channel_g125``
       (``g125_channel_signoff_4``)
     - 16:11 to 17:40
     - SIGNOFF PASS, 30 checks pass; setup +0.739 ns, hold +0.147 ns,
       38.85 mW, drop 0.103% VDD and 0.048% VSS, coverage 99.2% and 98.9%,
       mutants 28/30 and 17/20
   * - ``cda_top_g125`` (``g125_top_signoff_4``)
     - 17:40, cut off by the end of the session; again from 19:57 to 21:04
       on the next day, in the same build (``signoff run ... -j 8 --record``)
     - SIGNOFF OPEN on parasitics alone (the ``tool:`` row), 30 checks
       pass; setup +0.409 ns, hold +0.111 ns, 223.52 mW, drop 0.69% VDD and
       0.60% VSS, coverage 99.1% and 98.6%, mutants 27/30 and 18/20
   * - own checks on the grade's layouts (``g125-signoff-own``)
     - not run in this build
     - the same 17 checks on layouts equal to this build's (equal final DEFs
       of both levels), built by the same flow in a second folder with the
       flow's extraction: all pass; flat timing setup +0.447 ns and hold
       +0.112 ns, idle power 8.91%, clock-path slew 0.244 ns at most, root
       gates 31.0 um and 0.98 ns at most

The 115 MHz tops' worst setup path is now the scan path from the lockup
latch after ``u_chan0`` into ``u_chan1``'s ``scan_in[5]``, +0.298 ns against
release 1.1's +0.462 ns on another path, because the repaired partition's
timing view asks about 0.24 ns more setup at that pin (-0.217 ns against
-0.453 ns at the smallest slew, slow corner). The
partition's power at the peak workload fell from 35.91 to 35.36 mW at
115 MHz and from 39.04 to 38.85 mW at the grade, so the tops' allowance of
45 and 49 mW a partition still covers 1.25 times its peak.

In this build the control mutant of the engine's commit case survived at
every top, which led to the bench case of e48f4d4 (above). The divider's
SETUP mutant survives as before.

Release build
~~~~~~~~~~~~~

Commit e48f4d4, the first build's commit with the bench case for that mutant,
was cloned twice afresh in the same way, with empty build folders, and built
and signed off by the same commands: ``make signoff-cda_channel
SIGNOFF_FLAGS=--record``, then the ECO top's and the 1.0 top's whole runs
side by side (``-j 5 --record``) and ``make signoff-own-eco`` in the first
clone, and ``make signoff-g125 G125_SIGNOFF_FLAGS=--record`` in the second,
all started at 20:40 on 26 December. The final DEFs of all five layouts
equal the first build's (``sha256``), and every figure that the runs
recorded equals the first build's. In ``runs/signoff.csv`` only the grade
top's rows changed, to its setup slack of +0.409 ns and power of 223.52 mW
with the repaired partition (release 1.3: +0.446 ns, 223.519 mW).

.. list-table::
   :header-rows: 1

   * - Run
     - Time (UTC)
     - Result
   * - 115 MHz layouts, views and ``cda_channel`` (``channel_signoff_14``)
     - 20:40 to 21:46
     - SIGNOFF PASS, 30 checks pass; setup +1.299 ns, hold +0.151 ns,
       35.36 mW, drop 0.090% VDD and 0.039% VSS, coverage 99.2% and 98.9%,
       mutants 28/30 and 17/20
   * - ``cda_top_eco`` (``eco_signoff_4``)
     - 21:46 to 23:08
     - SIGNOFF PASS, 32 checks pass; setup +0.298 ns, hold +0.108 ns,
       203.19 mW, drop 0.64% VDD and 0.53% VSS, coverage 99.1% and 98.6%,
       mutants 27/30 and 19/20; frozen and the ECO's goals pass on the kept
       layout
   * - ``cda_top``, the 1.0 top (``top_signoff_14``)
     - 21:46 to 22:48
     - SIGNOFF PASS, 31 checks pass; setup +0.299 ns, hold +0.108 ns,
       203.19 mW, drop 0.64% VDD and 0.53% VSS, mutants 27/30 and 19/20
   * - own checks on the ECO layout (``signoff-own-eco``)
     - 23:08 to 23:21
     - all eleven pass (``runs/signoff/own_checks_eco.txt``), with the
       first build's figures
   * - grade layouts, views and ``cda_channel_g125``
       (``g125_channel_signoff_5``)
     - 20:40 to 22:13
     - SIGNOFF PASS, 30 checks pass; setup +0.739 ns, hold +0.147 ns,
       38.85 mW, drop 0.103% VDD and 0.048% VSS, coverage 99.2% and 98.9%,
       mutants 28/30 and 17/20
   * - ``cda_top_g125`` (``g125_top_signoff_5``)
     - 22:13 to 23:19
     - SIGNOFF OPEN on parasitics alone (the ``tool:`` row), 30 checks
       pass; setup +0.409 ns, hold +0.111 ns, 223.52 mW, drop 0.69% VDD and
       0.60% VSS, coverage 99.1% and 98.6%, mutants 27/30 and 19/20
   * - own checks on the grade's layouts (``g125-signoff-own``)
     - 23:19 to 23:38
     - all 17 pass (``runs/signoff/own_checks_g125.txt``): flat timing setup
       +0.446 ns and hold +0.111 ns (across the partitions' pins +0.490 and
       +0.229 ns), idle power 8.91%, clock-path slew 0.232 ns at the top and
       0.182 ns in the partition at most, root gates 31.0 um and 0.98 ns at
       most

The mutant of the engine's commit case is caught at every top (106 in the
ECO top's and the grade top's draw, 105 in the 1.0 top's), so the tops'
control mutants are 19 of 20 again, as in releases 1.1 and 1.3; the
divider's SETUP mutant survives as before. All bench runs together took
34.8 s at 8.695 ns and 34.6 s at 8.000 ns in the partitions' runs.

Strict antenna deck
-------------------

``make antenna-strict`` (the kit's antenna deck with a diode counted only
where it joins the net, ``runs/release_1_0.rst``) ran on the GDS of the first
build, whose final DEFs equal the release build's, at both grades (4
threads, 55 minutes at 115 MHz and 45 at the grade for both levels). The
partitions are clean alone, but each merged top has gates over the ratio of
200 at a partition input:

.. list-table::
   :header-rows: 1

   * - Layout
     - Gate
     - Cumulative ratio
   * - ``cda_channel``, both grades
     - none
     - 
   * - ``cda_top``, 115 MHz
     - ``u_chan2`` ``bc_i[5]``, the input of ``input5448``
       (``sg13g2_dlygate4sd3_1``), mainly from the top's Metal4
     - 227.2
   * - 
     - ``u_chan1`` ``ph_in[15]``, the input of ``input5520``
       (``sg13g2_dlygate4sd3_1``), mainly from the top's Metal3
     - 211.1
   * - ``cda_top``, 125 MHz grade
     - ``u_chan2`` ``bc_q[8]``, the input of ``input6011``
       (``sg13g2_dlygate4sd3_1``)
     - 214.9

::

   cda_top: 31 rules of the strict antenna deck, 18 violations (build/cda_top/6_final.gds)
     Ant.b_Metal3: 2
     Ant.b_Metal4: 4
     Ant.b_Metal5: 4
     Ant.b_TopMetal1: 4
     Ant.b_TopMetal2: 4
   FAIL  cda_top: antenna violations

At 115 MHz the check passed in release 1.0 on the same top wires, when the
partition's first gate behind ``bc_i[5]`` was an ``sg13g2_buf_1``. The grade's
top had not been run through the strict deck before. The repaired
partition's hold repair put these delay cells at the pins, and the
partition's own flow sees no top metal. Each of these top nets has its
antenna diode beside the pin (``antenna_p_548`` and ``antenna_p_464`` at
115 MHz), but the strict deck finds none joined at the failing layers.
Sign-off's antenna check, with the kit's deck, passes at every level. The
repair is a diode beside each such input inside the partition, which changes
the partition's layout and needs every whole run again. It is not in this
release: the check fails and is listed as open. The ECO top's GDS was not
run through the strict deck. Both nets are wired there exactly as in the
1.0 top's DEF, so the same two gates stand over the ratio.

Release runs
------------

After the whole runs, ``signoff run --release`` (``-j 6``, each in a folder
of its own) ran on both partitions of the release build, side by side from
23:24: ``cda_channel`` ended SIGNOFF PASS with 31 checks at 00:27 and
``cda_channel_g125`` SIGNOFF PASS with 31 checks at 00:46, record 20 of 20
in each (``runs/signoff/cda_channel_release.txt``,
``runs/signoff/cda_channel_g125_release.txt``). The tops' release runs were
not run for release 1.4; the grade top's would fail on its ``tool:`` row, as
in release 1.3.
