Release 1.6: flag 52 of a one-sample integration
================================================

Release 1.6 mends the case of review row P14-2 that release 1.5 left in the
channel partition, and lays the partition out again at both grades. The tops
keep their layouts, as in releases 1.4 and 1.5, and are timed and signed off
again with the new partition.

The fault
---------

Release 1.5 has the record take ``skip_seen`` together with the skip of the
sample two before its dump sample at ``record_take``, and the skip of the last
sample one cycle later. When the previous dump was on the sample just before
the dump sample, the sample two before lies before the record's integration:
in the integration that the previous dump closed, or in none when that dump
opened the first integration after a start. A waveform read that displaced it
set flag 52 in a record whose own integration of one sample skipped nothing.
The same structure moved the skip of a lost dump's last sample into a record
taken one sample after the lost dump. Every other field of the record was
right (dump number, sample count, flags 49 and 50).

In dd994fa the term is masked with ``dump_late``, which is high in exactly
the cycle after a dump. At a dump one cycle after the previous one the record
then starts from the skips that ``skip_seen`` holds (none, since both dumps
clear it) and takes the skip of its own sample one cycle later, as before.
At larger spacings nothing changes. The partition keeps its 4,972 flops.

The check
---------

The top's bench cannot make this input. At the top two strobes one sample
apart need a ``PILOT_SEL`` write placed to the cycle (one channel's marks are
at least a chip apart, and a pilot's start or park leaves its route silent
around the switch), and the waveform read would have to reach the partition
four cycles after that write, while the top's register port takes accesses a
four-phase handshake apart, about 18 ``clk`` cycles at 8.695 ns. By this
reasoning, which is neither a proof nor a bench run, the fault cannot be
reached from the top's pins, but it can at the partition's, where the
interface specification defines the strobes and the ``cfg`` bus.

``tests/partition/cda_channel_tb.sv`` is a bench of the partition at its own
pins, written from the interface specification: the strobe rules, the
``cfg`` bus, the dump stream, records and their flags, the waveform
accumulator and ``CH_STATUS``. Its run ``skip_flag`` starts a pilot channel
with ``wave_en`` on an alternating 1,024-chip memory code, with every sample
0 but one marked sample (``bc_i`` 100). Each case runs twice from a start:
without a read, which shows in the I bins after a park that the marked sample
is binned and where, and with a read whose ``cfg_req`` rises 8 cycles after
the marked sample, which must leave that bin empty and set ``CH_STATUS``
bit 3. So every case observes that a binned sample was displaced.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Flag 52 wanted
     - Release 1.5
   * - one-sample integration after the opening dump, read on D1 - 1
     - 4 (leads of 300, 301, 302 and 457 samples)
     - clear
     - fails in all 4
   * - one-sample integration after a lost dump L, read on L - 1
     - 2
     - clear
     - fails in both
   * - one-sample integration, read on D1
     - 2
     - set
     - passes
   * - two-sample integration, read on D1 - 1
     - 2
     - clear
     - passes
   * - two-sample integration, read on D1 and on D1 + 1
     - 1 and 1
     - set
     - passes

For the lost dump the bench holds the grant of record 1, then places dump L
three cycles before that record's ``dmp_last`` (lost, by the specification's
rule at the partition pins) and dump L + 1 two cycles before it (taken), and
checks ``dmp_last``, dump numbers 1 and 3, ``DUMP_COUNT`` 3 and ``CH_STATUS``
bit 2. A run makes 28 records and 219 checks in 44,685 cycles, the same at
8.695 and 8.000 ns. ``make bench-partition`` runs it with the simulator at
both periods (under a second a run). On release 1.5's RTL it fails at both
periods with six lines of this form::

   one-sample integration, read on D1 - 1 before the opening dump, lead 300: flag 52 set in record 1, whose own integration of 1 sample skipped no sample, and the read took the place of sample D1 - 1 before the dump that opened it
   one-sample integration after a lost dump L, read on L - 1, lead 120: flag 52 set in record 3, whose own integration of 1 sample skipped no sample, and the read took the place of sample L - 1 before the dump that opened it

The bench is also an extra bench of both partition configurations
(``[[extra_bench]]``). Sign-off runs it in its coverage and mutant checks,
not in its bench check, and not at a release; ``make ci`` runs it through
``make bench-partition``. The reference model is unchanged. It reports flag
52 as 0, and the partition bench checks the flag itself.

Weaknesses of the check: the 8-cycle delay from ``cfg_req`` to the displaced
sample is the work order's figure, not one the specification states (a wrong
value fails the bin check, it does not pass silently); a displaced sample
that would not have been binned is not tried, since the alternating code bins
every sample; a data channel and a dump on the last sample that a park takes
are not tried; under Verilator the run stops at its first error, so sign-off's
logs show only the first failure, while ``make bench-partition`` lists all.
Reading the model for this case also showed that it has no notion of a lost
dump: it makes a record and runs the engine at every dump. The case read for
this that loses a dump on purpose (the theta check of release 1.4) does not
compare those records with the model; we did not check the other runs for
lost dumps.

Laying the partition out again
------------------------------

The partition was laid out again at both grades from dd994fa by the flow of
release 1.5, without a change to the flow or its settings. The floorplan
takes the rows and every signal pin from the kept abstracts in
``views/top_layout`` and ``views/g125/top_layout``, so the outline and pins
are those of release 1.4. The new abstracts differ from release 1.5's only
in the pins' antenna figures. The flow's diodes beside the gates behind the
99 signal inputs came to 99 at global routing and 7 more after the routed
repair at 115 MHz, and 99 and 5 at the grade. The tops' final DEFs are
release 1.4's (``b432065e...``, ``c5838ab4...``, ``1464a544...``), since make
lays them out against the kept views.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.5, 115 MHz
     - Release 1.6, 115 MHz
     - Release 1.5, grade
     - Release 1.6, grade
   * - cells after synthesis
     - 26,549
     - 26,556
     - 26,658
     - 26,561
   * - cell area
     - 608,804 um2
     - 605,322 um2
     - 612,255 um2
     - 613,739 um2
   * - wire length
     - 2.071 m
     - 2.031 m
     - 2.049 m
     - 2.039 m
   * - setup and hold slack, worst mode and corner
     - +1.277 ns, +0.138 ns
     - +1.438 ns, +0.141 ns
     - +0.759 ns, +0.139 ns
     - +0.719 ns, +0.130 ns
   * - power at the peak workload
     - 35.64 mW
     - 35.56 mW
     - 38.83 mW
     - 38.61 mW
   * - drop at the run's power, VDD and VSS
     - 0.069%, 0.045%
     - 0.090%, 0.039%
     - 0.095%, 0.042%
     - 0.084%, 0.052%

Timed and excepted endpoints are release 1.5's (46,307 and 9,962) at both
grades. Synthesis of the changed RTL gives a new netlist, so the layouts
differ throughout, as in any new run; we did not trace the slack moves
(+0.161 ns of setup at 115 MHz, -0.040 ns at the grade).

``make antenna-strict``, the same target on the grade and the same script on
the ECO top's GDS ran on the new layouts in main's working build, laid out
from the RTL and flow of the release commit: its final DEFs equal the release
build's, and its GDS files equal them in every record but the dates. The
strict deck finds no violation at either level of either grade, nor on the
ECO top (``runs/signoff/antenna_strict.txt``). Its failing case, ``make
antenna-strict-bad`` (the 115 MHz top's GDS without its top cell's diodes),
was run again and reports 138 violations, from Metal3 to TopMetal2, as it
should.

Sign-off
--------

Commit e3910c7 was cloned twice afresh next to the project's other
checkouts, so that the sign-off command compares the locked limits, each with
an empty build folder, and built and signed off by the commands of release
1.5's build, all started at 10:54: ``make signoff-cda_channel
SIGNOFF_FLAGS=--record`` (``-j 5``), then the ECO top's and the 1.0 top's
whole runs side by side (``-j 4 --record``) and ``make signoff-own-eco`` in
the first clone, and ``make signoff-g125 G125_SIGNOFF_FLAGS=--record``
(``-j 5``) in the second. ``signoff run --release`` ran on both partitions
once their whole runs had passed their first checks (``-j 3``, at the lowest
priority while the tops ran). A first start of the same runs on the
views commit 40b4e8f, before the partition bench was committed, was stopped
after 25 minutes and its clones removed. The final DEFs of all five layouts
equal those of main's working build, the tops' those of releases 1.4 and 1.5.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (UTC)
     - Result
   * - 115 MHz layouts, views and ``cda_channel`` (``channel_signoff_16``)
     - 10:54 to 12:23
     - SIGNOFF PASS, 30 checks pass; setup +1.438 ns, hold +0.141 ns,
       35.56 mW, drop 0.090% VDD and 0.039% VSS, coverage 99.2% and 98.9%,
       mutants 28/30 and 17/20 (survivors 9, 19, 92, 99 and 109, as in
       releases 1.4 and 1.5)
   * - ``cda_channel`` with ``--release`` (``channel_release_4``)
     - 12:13 to 14:04
     - SIGNOFF PASS, 31 checks pass (record 20/20)
   * - ``cda_top_eco`` (``eco_signoff_6``)
     - 12:23 to 14:30
     - SIGNOFF PASS, 32 checks pass; setup +0.323 ns, hold +0.108 ns,
       203.20 mW, drop 0.64% VDD and 0.53% VSS, coverage 99.1% and 98.6%,
       mutants 27/30 and 19/20; frozen and the ECO's goals pass on the kept
       layout (59 nets rerouted)
   * - ``cda_top``, the 1.0 top (``top_signoff_16``)
     - 12:23 to 14:12
     - SIGNOFF PASS, 31 checks pass; setup +0.324 ns, hold +0.108 ns,
       203.20 mW, drop 0.64% VDD and 0.53% VSS, mutants 27/30 and 19/20
   * - own checks on the ECO layout (``signoff-own-eco``)
     - 14:30 to 14:41
     - all eleven pass (``runs/signoff/own_checks_eco.txt``): flat timing
       setup +0.299 ns and hold +0.108 ns (across the partitions' pins
       +0.299 and +0.241 ns), idle power 8.42%, root gates of the partition
       31.0 um and 1.150 ns at most, partition spares within 85.0 um
   * - grade layouts, views and ``cda_channel_g125``
       (``g125_channel_signoff_7``)
     - 10:54 to 12:54
     - SIGNOFF PASS, 30 checks pass; setup +0.719 ns, hold +0.130 ns,
       38.61 mW, drop 0.084% VDD and 0.052% VSS, coverage 99.2% and 98.9%,
       mutants 28/30 and 17/20 (the same survivors)
   * - ``cda_channel_g125`` with ``--release`` (``g125_channel_release_4``)
     - 12:13 to 14:42
     - SIGNOFF PASS, 31 checks pass (record 20/20)
   * - ``cda_top_g125`` (``g125_top_signoff_7``)
     - 12:54 to 14:37
     - SIGNOFF OPEN on parasitics alone (the ``tool:`` row, ``spare_g186_lo``
       split at every corner), 30 checks pass; setup +0.389 ns, hold
       +0.111 ns, 223.53 mW, drop 0.69% VDD and 0.60% VSS, coverage 99.1%
       and 98.6%, mutants 27/30 and 19/20
   * - own checks on the grade's layouts (``g125-signoff-own``)
     - 14:37 to 14:51
     - all 17 pass (``runs/signoff/own_checks_g125.txt``): flat timing setup
       +0.446 ns and hold +0.111 ns (across the partitions' pins +0.701 and
       +0.178 ns), idle power 9.12%, clock-path slew 0.232 ns at the top and
       0.165 ns in the partition at most, root gates 31.0 um and 0.97 ns at
       most

The tops' worst setup paths moved with the new partition's timing views. At
115 MHz it is now the lockup latch ``lockup_u_chan0_5`` into ``u_chan1``
``scan_in[5]`` (+0.323 ns in func and mbist at slow), whose setup time comes
from the partition's view; release 1.5's worst, the collector into the store
(+0.479 ns), is unchanged. At the grade it is ``rst_n`` into ``u_chan1``
``rst_n`` in shift mode (+0.389 ns against the reset's 4.00 ns budget), where
release 1.5's worst was the store's SRAM read (+0.446 ns, unchanged). The
partition's power at the peak workload is 35.56 mW at 115 MHz and 38.61 mW at
the grade, within the tops' allowance of 45 and 49 mW a partition at 1.25
times. The tops' only control survivor is the divider's SETUP mutant, as in
release 1.5.

The runs' times overlap, and the cores were shared by up to five sign-off
runs at once. A pre-stop run of ``.ci/run`` on a clean clone of the release
commit was not made; ``make bench-partition`` and ``make tools-check`` passed
on a clean clone of e3910c7 with an empty ``HOME``.
