Release 1.5: flag 52 and the partition's input antennas
=========================================================

Release 1.5 mends two faults of release 1.4's channel partition, one in the
RTL and one in its layout, and lays the partition out again at both grades.
The tops keep their layouts, as in release 1.4, and are timed and signed off
again with the new partition.

Flag 52 of a skip before the dump
---------------------------------

A host access to the waveform memory takes the place of the sample in the
accumulator's input stage and marks ``wave_skip`` one cycle later, on the
memory's clock. That is two cycles after the sample left the core's copy
stage, where the dump closes the integration. The record copied
``skip_seen`` at the dump, and the dump cleared it, so a skip of one of the
last two samples before the dump sample went into the next record (review row
P14-2). Flags 49 and 50 are taken at the copy stage with the sample count and
were right; no other record field comes from a later stage.

In 87b477b the record takes the skip of the sample two before the dump
together with its other fields, and that of the last sample one cycle later
(``take_late``). The next integration's flag starts two cycles after the dump
(``dump_late``), so it begins with the dump sample's own skip. Both new
registers need the channel clock for two cycles after the dump's copy stage.
By the park's timing (``cda_chan_park.sv``) the last dump that a park lets
through reaches the copy stage in the last cycle of the flush, and the clock
runs for at least two more cycles, so a park cannot cut the late take short.
This is reasoning from the RTL, not a proof or a bench case. The partition
has two registers more (4,972).

The check is a case at the end of ``collisions`` (``wave_skip_at_dump``),
written from the specification's rules for flag 52 and the waveform
accumulator. Channel 0 runs as a pilot on its own marks with ``wave_en``,
loops off and ``bc_valid`` high in every cycle, on an alternating 32-chip
memory code with a code rate of 44,739,243, so that it dumps every 768
samples and every waveform bin gets exactly three samples per integration.
I bin 127 then holds only the three samples before each dump sample D, and a
read of it near a dump shows by its value which sample it displaced: D - 3
or earlier, D - 2, D - 1, or D and later, against the model's history of the
bin. The reads are aimed at D - 1 and D - 2 on the ``reg_clk`` edge nearest
to them, with the delay from the port learnt by halving in the first reads.
Every record must carry flag 52 exactly when its own integration lost a
sample; the model reports the flag as 0, so the case masks it in the
comparison and checks it itself.

.. list-table::
   :header-rows: 1

   * - Period
     - Reads on D - 1
     - on D - 2
     - on D - 3 or earlier
     - on D or later
     - Records checked
   * - 8.695 ns
     - 4
     - 4
     - 2
     - 2
     - 38 (14 without an access, 2 after a write)
   * - 8.000 ns
     - 4
     - 4
     - 2
     - 2
     - 35 (11 without an access, 2 after a write)

On release 1.4's RTL the run fails at the first misplaced flag::

   collisions: flag 52 in the wrong record: channel 0 dump 10 (bank 1 slot 1, stamp 10162) has it clear, although its own integration had a waveform read that took the place of sample D - 2

With the error limit raised, all four D - 1 and all four D - 2 reads fail at
both periods, each with its own record clear and the next one set; the other
classes pass. The case adds about 0.3 ms of simulated time (0.45 s) to
``collisions``. It checks I-bin reads only, not writes, and does not read
``CH_STATUS`` bit 3 or the bins after a park. Its D - 3 class does not tell
D - 3 from earlier samples.

Antennas at the partition's inputs
----------------------------------

Release 1.4's hold repair put delay cells (``sg13g2_dlygate4sd3_1``) at three
partition inputs, and on the merged tops the top's wires into those pins gave
strict ratios of 211 to 227 against 200 (``runs/release_1_4.rst``). The
partition's flow sees none of the top's wire, and the top's diode beside the
pin did not join the net on the failing layers.

The partition's flow now places an ``sg13g2_antennanp`` beside every gate on
the net of each input port (``protect_input_gates`` in ``flow/common.tcl``,
set by ``input_gate_diodes`` in the partition's settings, so both grades take
it). It runs after the hold repair of global routing and after each routed
repair, and a later pass adds a diode only where none lies within 10 um of a
gate. At 115 MHz global routing placed 99 diodes, one for each gate behind
the 99 signal inputs, and the routed repair 5 more for the gates that it
added; at the grade 99 and 1. Behind ``bc_i[5]``, ``ph_in[15]`` and
``bc_q[8]`` each net now has its input buffer and a diode.

``make antenna-strict`` and the same target on the grade (``make g125
G125_GOAL=antenna-strict``) ran on the new layouts in main's working build,
laid out from the RTL and flow of the release commit before it was
committed: its final DEFs equal the release build's below, and its GDS
files equal them in every record but the dates. The strict deck finds no
violation at either level of either grade, and none on the ECO top's GDS,
which the target leaves out (``runs/signoff/antenna_strict.txt``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Release 1.4
     - Release 1.5
   * - ``cda_channel``, both grades
     - none
     - none
   * - ``cda_top``, 115 MHz
     - 18 violations: ``u_chan2`` ``bc_i[5]`` 227.2, ``u_chan1``
       ``ph_in[15]`` 211.1
     - none (03:27 to 04:29 UTC with the partition, 6 threads)
   * - ``cda_top_eco``, 115 MHz
     - not run
     - none (43 minutes, 4 threads)
   * - ``cda_top``, 125 MHz grade
     - ``u_chan2`` ``bc_q[8]`` 214.9
     - none (03:41 to 04:45 UTC with the partition, 5 threads)

The check's failing case, ``make antenna-strict-bad`` (the top's GDS without
its top cell's diodes), was not run again for this release.

Laying the partition out again
------------------------------

The partition was laid out again at both grades by the same flow as release
1.4, with the diodes added. The floorplan takes the rows and every signal pin
from the kept abstract of ``views/top_layout`` and ``views/g125/top_layout``
and passed, so the outline and pins are those of release 1.4. The new
abstract differs from release 1.4's only in the pins' antenna figures. The
tops' final DEFs are release 1.4's (``b432065e...``, ``c5838ab4...``,
``1464a544...``), since make lays them out against the kept views.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.4, 115 MHz
     - Release 1.5, 115 MHz
     - Release 1.4, grade
     - Release 1.5, grade
   * - cells after synthesis
     - 26,514
     - 26,549
     - 26,627
     - 26,658
   * - cell area
     - 605,979 um2
     - 608,804 um2
     - 614,713 um2
     - 612,255 um2
   * - wire length
     - 2.057 m
     - 2.071 m
     - 2.048 m
     - 2.049 m
   * - setup and hold slack, worst mode and corner
     - +1.299 ns, +0.151 ns
     - +1.277 ns, +0.138 ns
     - +0.739 ns, +0.147 ns
     - +0.759 ns, +0.139 ns
   * - power at the peak workload
     - 35.36 mW
     - 35.64 mW
     - 38.85 mW
     - 38.83 mW

At 115 MHz the timed endpoints rose from 46,286 to 46,307 and the excepted
ones from 9,952 to 9,962; we did not trace which endpoints these are. A first
whole run of the partition in main's working build (commit 87b477b's bench,
without the new case) passed every check but the record check, which failed
on that count alone; the release build's runs below write the new figures
with ``--record``.

Sign-off
--------

Commit bbcf024 was cloned twice afresh next to the project's other
checkouts, so that the sign-off command compares the locked limits, each with
an empty build folder, and built and signed off by the commands of release
1.4's build, all started at 04:43: ``make signoff-cda_channel
SIGNOFF_FLAGS=--record`` (``-j 6``), then the ECO top's and the 1.0 top's
whole runs side by side (``-j 4 --record``) and ``make signoff-own-eco`` in
the first clone, and ``make signoff-g125 G125_SIGNOFF_FLAGS=--record``
(``-j 6``) in the second. The final DEFs of all five layouts equal those of
main's working build, the tops' those of release 1.4.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (UTC)
     - Result
   * - 115 MHz layouts, views and ``cda_channel`` (``channel_signoff_15``)
     - 04:43 to 06:07
     - SIGNOFF PASS, 30 checks pass; setup +1.277 ns, hold +0.138 ns,
       35.64 mW, drop 0.069% VDD and 0.045% VSS, coverage 99.2% and 98.9%,
       mutants 28/30 and 17/20 (survivors 9, 19, 92, 99 and 109, as in
       release 1.4)
   * - ``cda_top_eco`` (``eco_signoff_5``)
     - 06:07 to 08:22
     - SIGNOFF PASS, 32 checks pass; setup +0.479 ns, hold +0.108 ns,
       203.20 mW, drop 0.64% VDD and 0.53% VSS, coverage 99.1% and 98.6%,
       mutants 27/30 and 19/20; frozen and the ECO's goals pass on the kept
       layout (59 nets rerouted)
   * - ``cda_top``, the 1.0 top (``top_signoff_15``)
     - 06:07 to 07:45
     - SIGNOFF PASS, 31 checks pass; setup +0.479 ns, hold +0.108 ns,
       203.20 mW, drop 0.64% VDD and 0.53% VSS, mutants 27/30 and 19/20
   * - own checks on the ECO layout (``signoff-own-eco``)
     - 07:42 to 07:58
     - all eleven pass (``runs/signoff/own_checks_eco.txt``): flat timing
       setup +0.480 ns and hold +0.108 ns (across the partitions' pins
       +0.580 and +0.262 ns), idle power 8.47%, root gates of the partition
       31.0 um and 0.990 ns at most, partition spares within 79.4 um
   * - grade layouts, views and ``cda_channel_g125``
       (``g125_channel_signoff_6``)
     - 04:43 to 06:30
     - SIGNOFF PASS, 30 checks pass; setup +0.759 ns, hold +0.139 ns,
       38.83 mW, drop 0.095% VDD and 0.042% VSS, coverage 99.2% and 98.9%,
       mutants 28/30 and 17/20 (the same survivors)
   * - ``cda_top_g125`` (``g125_top_signoff_6``)
     - 06:30 to 08:04
     - SIGNOFF OPEN on parasitics alone (the ``tool:`` row, ``spare_g186_lo``
       split at every corner), 30 checks pass; setup +0.446 ns, hold
       +0.111 ns, 223.53 mW, drop 0.69% VDD and 0.60% VSS, coverage 99.1%
       and 98.6%, mutants 27/30 and 19/20
   * - own checks on the grade's layouts (``g125-signoff-own``)
     - 08:04 to 08:22
     - all 17 pass (``runs/signoff/own_checks_g125.txt``): flat timing setup
       +0.446 ns and hold +0.111 ns (across the partitions' pins +0.636 and
       +0.210 ns), idle power 8.98%, clock-path slew 0.232 ns at the top and
       0.190 ns in the partition at most, root gates 31.0 um and 0.97 ns at
       most

In the partitions' runs all bench runs together stayed under sign-off's
40 s guide (no note). ``signoff run --release`` on both partitions was
started after their whole runs and stopped at 07:10, unfinished, to give the
cores to the tops' whole runs; it was not run to its end for this release.
A run of ``.ci/run`` on a clean clone of bbcf024 was started at 04:43 with
an environment that lacked ``FLOW_HOME`` and failed at the partition's
floorplan on that alone, after its lock, design, bench, coverage and mutant
stages had passed; a second start with the normal environment and an empty
``HOME`` was stopped at 06:47 for the same reason as the release runs.

The tops' setup slack at 115 MHz rose from +0.298 to +0.479 ns and at the
grade from +0.409 to +0.446 ns with the new partition's timing views; we did
not trace the paths. The partition's power at the peak workload is 35.64 mW
at 115 MHz and 38.83 mW at the grade, within the tops' allowance of 45 and
49 mW a partition at 1.25 times. The tops' only control survivor is the
divider's SETUP mutant, as in release 1.4.
