Release 1.0 sign-off
====================

Commit cbdd17e was cloned afresh next to the project's other checkouts, so
that the sign-off command compares the locked limits, and given an empty
build folder. ``make signoff`` then ran once, followed by
``signoff run --release`` on each level of the same build.

make signoff
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - both levels from the RTL to GDS, pictures, hand-off views
     - 00:45 to 00:48
     - built; ``views-built`` wrote the 14 views that sign-off compares
   * - ``signoff run signoff/cda_channel.toml -j 8`` (``channel_signoff_9``)
     - 00:48 to 01:20
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/cda_top.toml -j 8`` (``top_signoff_11``)
     - 01:20 to 01:53
     - SIGNOFF PASS, 32 checks
   * - own checks
     - 01:53 to 02:08
     - all eleven pass
   * - whole target
     - 77 minutes
     - exit 0

The layouts took three minutes because the flow is deterministic at its
fixed four threads: the build reproduced the final DEFs of commit 3671673
byte for byte (sha256 ``52a4b573...`` for ``cda_channel`` and ``b432065e...``
for ``cda_top``), as well as the synthesis netlists and the partition's
views. The GDS files differ from those of 3671673 only in the time stamps of
their structures (389 and 610 records; every other record is equal), so the
analyses recorded on those layouts in ``closure_margin.rst``,
``flat_timing.rst`` and ``power_idle.rst`` hold for this build.

Own checks of ``make signoff``::

   pass  check-layout-cda_channel
   pass  check-layout-cda_top
   pass  check-layout-bad
   pass  gatesim
   pass  gatesim-bad
   pass  flat-timing
   pass  flat-timing-bad
   pass  power-idle
   pass  power-idle-bad
   pass  check-kit-offgrid
   pass  check-kit-offgrid-bad

Flat timing gave setup +0.480 ns and hold +0.108 ns, and idle power 8.34% of
full load at typical (13.141 of 157.556 mW of cell power), as before.

Release runs
------------

``--release`` applies the release bars, under which an open item fails, and
it may not record figures. The partition's release run (``channel_release_1``,
``-j 6``, 30 minutes) ran beside the top's whole run, and the top's
(``top_release_1``, ``-j 8``, 43 minutes) beside the own checks, each
into a folder of its own, so that the top's whole run read the partition's
verdict from ``channel_signoff_9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_channel``
     - ``cda_top``
   * - verdict, whole run and release run
     - PASS, 31 checks; PASS, 31 checks
     - PASS, 32 checks; PASS, 32 checks
   * - rebuilt views
     - 7 of 7
     - 14 of 14
   * - setup / hold slack (worst mode and corner)
     - +1.300 / +0.147 ns
     - +0.464 / +0.108 ns
   * - clock latency / skew (slow)
     - 1.587 / 0.106 ns
     - 2.796 / 0.279 ns
   * - power over the peak workload
     - 35.91 mW
     - 203.18 mW (180.00 mW of it the partitions at 45 mW)
   * - IR drop, VDD / VSS
     - 0.085% / 0.054%
     - 0.64% / 0.53%
   * - die area
     - 1,743,805 um2
     - 8,952,540 um2
   * - utilization
     - 51.2%
     - 86.3% with the partitions and SRAMs as macros
   * - lines / branches covered
     - 99.2% / 98.9%
     - 99.1% / 98.6%
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 27 of 30 / 19 of 20

The release runs gave the same figures as the whole runs. The partition's
release run left the kit's extra DRC rules out, which the command does at a
release of over 10,000 cells (``note: the kit's extra rules were not run:
this is a release of over 10,000 cells``); its whole run had run and passed
them. The top leaves them out in every run (``decks.extra_rules = false``).

``runs/signoff.csv`` keeps the figures that ``channel_signoff_8`` and
``top_signoff_10`` recorded on the same layouts. Compared with the release
runs' ``report.json``, every recorded figure is equal to the file's six
significant digits, and the record check of both release runs passed (20 of
20 items each).

Hand-off
--------

``make handoff`` on the release build took 2 minutes 50 seconds and wrote 112
files with their manifest. Every report and timing summary in it equals the
one written on the layouts of 3671673, the parasitics are sign-off's
extraction of ``channel_signoff_9`` and ``top_signoff_11``, and
``make handoff-bad`` passed (each damaged abstract, the GDS without its
Metal3 fill and the manifest missing a file were rejected). The worst slack
of the timing summaries, over the three modes:

.. list-table::
   :header-rows: 1

   * - Level
     - slow setup / hold (ns)
     - typical setup / hold (ns)
     - fast setup / hold (ns)
   * - ``cda_channel``
     - +1.299 / +0.433
     - +2.486 / +0.272
     - +3.129 / +0.147
   * - ``cda_top``
     - +0.464 / +0.322
     - +1.891 / +0.187
     - +2.661 / +0.108

Strict antenna deck
-------------------

The kit's antenna deck counts a diode anywhere on a net, so a partition's
gate driven across its edge could break the rule while the deck passes.
``scripts/check_antenna_strict.py`` (``make antenna-strict``) writes a copy
of the deck at run time in which a diode counts only where it joins the net.
On this build's GDS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Violations
     - Time (4 threads)
   * - ``cda_channel``
     - 0
     - 11 minutes
   * - ``cda_top`` (partitions merged)
     - 0
     - 30 minutes

The failing case is the top's GDS without the 1,087 antenna diodes of its top
cell (the steps of ``make antenna-strict-bad``, run with the committed scripts
on this build, 32 minutes). It failed as it must::

   cda_top: 31 rules of the strict antenna deck, 262 violations
     Ant.b_Metal3: 28
     Ant.b_Metal4: 42
     Ant.b_Metal5: 56
     Ant.b_TopMetal1: 68
     Ant.b_TopMetal2: 68
   FAIL  cda_top: antenna violations

The markers are on the cumulative ratios, so a gate over the limit from
Metal3 up is counted again on each layer above; at most 68 gates are
affected. The check was added after commit cbdd17e (in 593ea01), so
``make signoff`` of the release did not run it; it is not among its own
checks, for its time.
