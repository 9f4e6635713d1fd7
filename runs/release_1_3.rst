Release 1.3 sign-off
====================

Commit 5ff9dd8 was cloned afresh next to the project's other checkouts, so
that the sign-off command compares the locked limits, and given an empty
build folder. ``make signoff-g125 SIGNOFF_JOBS=8 G125_SIGNOFF_FLAGS=--record``
then ran once. ``signoff run --release`` ran on both levels of the same build,
the partition's once its whole run had passed and the top's beside the top's
whole run. The 115 MHz configurations ran from ``make signoff
signoff-cda_top SIGNOFF_FLAGS=--record`` on a second clone of the same commit,
whose layouts had been built ahead from the same files.

make signoff-g125
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - both levels from the RTL to GDS at 8.000 ns, the partition's views,
       the hand-off views that sign-off compares with ``views/g125``
     - 00:48 to 00:59
     - built
   * - ``signoff run signoff/cda_channel_g125.toml -j 8 --record``
     - 00:59 to 01:37
     - SIGNOFF PASS, 30 checks pass; not applicable: frozen, levels, faults,
       record
   * - ``signoff run signoff/cda_top_g125.toml -j 8 --record``
     - 01:37 to 02:35
     - SIGNOFF OPEN, 30 checks pass; open: parasitics (the ``tool:`` row); levels passes on the partition's PASS
   * - own checks on the grade's layouts (``g125-signoff-own``)
     - 02:35 to 02:45
     - all 17 pass (``runs/signoff/own_checks_g125.txt``), the split-net check with its DEF comparison among them
   * - whole target
     - 117 minutes
     - exit 0

The machine also ran the 115 MHz sign-off runs and ``make ci`` in the same
hours, so the times are longer than release 1.2's.

The grade's layouts are release 1.2's
-------------------------------------

The final databases, DEFs, netlists, flow parasitics and synthesis netlists of
both levels equal those of the release 1.2 build byte for byte (``sha256``
of the partition's DEF ``fb16d204...``, of the top's ``1464a544...``). The GDS
files differ only in their time stamps: a geometric comparison with KLayout's
layout diff finds all 391 cells of the partition and 614 of the top equal.
Item 2 of the job, the split tie net, changed no layout, because the written
layout reads back joined (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_channel_g125``
     - ``cda_top_g125``
     - Release 1.2
   * - setup slack, worst mode and corner
     - +0.682 ns
     - +0.446 ns
     - +0.682 and +0.446 ns
   * - hold slack, worst mode and corner
     - +0.144 ns
     - +0.111 ns
     - +0.144 and +0.111 ns
   * - power at the peak workload
     - 39.04 mW
     - 223.52 mW, the partitions counted at 49 mW each
     - 39.14 and 223.51 mW
   * - IR drop in the run, VDD and VSS
     - 0.098%, 0.052%
     - 0.687%, 0.602%
     - 0.097% and 0.052%, 0.686% and 0.602%
   * - bench runs, also on both netlists from four starts
     - 11 of 11
     - 11 of 11
     - 7 of 11
   * - coverage, lines and branches
     - 99.2%, 98.9%
     - 99.1%, 98.6%
     - not measured
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - not measured
   * - ``bench_dump_interval_cycles``
     - 125,000
     - 125,000
     - 115,000

The power moves because the workload now integrates 1 ms at 125 MHz
(125,000 cycles) where release 1.2's bench programmed the 115 MHz NCO words,
and its window ends later (2.733 ms against 2.570 ms). The partition's 39.04
mW stays under the 39.2 mW that the top counts at 1.25 times (49 mW).

The split tie net
-----------------

Sign-off's extraction leaves ``spare_g186_lo`` of the grade top split. Its
wires as written: the tie cell's Metal2 segment ``( 3052320 289380 ) ( *
291690 )`` is the net's first DEF path, and its lower end meets, at (3052320,
289380), the end of the Metal2 segment below it, the ends of two horizontal
Metal2 segments and the Via1_YY onto ``spare_g186_nand2_0/B``. The five shapes
overlap in a full 0.2 x 0.2 um square.

* The DEF read into a fresh database gives the same 17 paths, points and
  vias as the router's final database, for all 25,937 nets of the top.
* The flow's extraction of that read-back joins every net.
* Sign-off's extraction, rerun alone on the release 1.2 build, splits the net
  at all three corners: the tie's output joins only its own segment.
* A copy of the DEF with only the net's first two path lines swapped, the same
  shapes, passes sign-off's parasitics check at all three corners, and so do
  the tie path written second or last and the tie path reversed but not
  first.

So the written layout is joined, and only sign-off's extraction splits it,
from the order of the paths. The row in ``signoff/pending`` stays, with the
construct named, and ``make check-spef-nets`` stands in. That check now also
compares the pins of each net in the parasitics with the DEF's connections,
since an extraction that leaves a pin out of a net passes the joining test
alone; a second failing case leaves one pin out. A flow step that reorders
paths would only work around the extractor's reading and was not made.

115 MHz configurations with the revised bench
---------------------------------------------

``make -j 3 signoff signoff-cda_top SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
ran on the second clone from 00:48 to 02:27 and exited 0. Its layouts and views were up to date, and
only the patched RTL's synthesis ran again, to a netlist equal to release
1.1's byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures (release 1.1 in brackets)
   * - ``cda_channel``
     - SIGNOFF PASS, 30 checks
     - setup +1.300 ns, hold +0.147 ns, power 35.82 mW (35.91)
   * - ``cda_top_eco``
     - SIGNOFF PASS, 32 checks
     - setup +0.462 ns, hold +0.108 ns, power 203.19 mW (203.18)
   * - ``cda_top`` (release 1.0 top)
     - SIGNOFF PASS, 31 checks
     - setup +0.464 ns, hold +0.108 ns, power 203.19 mW (203.18)
   * - own checks on the ECO layout (``signoff-own-eco``)
     - all 11 pass
     - flat timing setup +0.480 ns, hold +0.108 ns, as release 1.1

The runs wrote their figures with ``--record``. The bench's figures moved: the
workload's window starts at 608,891 ns (612,187) and ends at 2,765,810 ns
(2,769,110), and the idle run ends at 339,116 ns (338,906). The host's
``reg_clk`` is now 500 ppm slow and its phase walks, so the configuration
before the timed start takes a few microseconds less. The partition's power
over the shifted window moved by 0.24%, the top's by 0.005%. Timing, areas
and every layout figure are unchanged. Coverage and mutants of the patched
RTL at 8.695 ns are release 1.1's: 99.1% of lines, 98.6% of branches, 27 of
30 and 19 of 20 at the top (``make ci``); the partition's run gave 99.2%,
98.9%, 28 of 30 and 18 of 20.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Time (UTC)
     - Result
   * - ``signoff run signoff/cda_channel_g125.toml --release -j 5``
     - 01:37 to 02:33
     - SIGNOFF PASS, 31 checks pass (the record among them)
   * - ``signoff run signoff/cda_top_g125.toml --release -j 5``
     - 01:38 to 02:43
     - SIGNOFF FAIL, 31 checks pass (the record and levels among them);
       failed: parasitics, the ``tool:`` row, since a release admits no open
       row

The top's release run read the partition's verdict from the whole run above
and finished after the top's whole run had recorded its figures. The kit's
extra DRC rules on the top were not run again: ``cda_top_g125_drc`` passed
its ``drc`` check on the same layouts in release 1.2
(``runs/release_1_2.rst``), and the layouts are unchanged.

Continuous integration
----------------------

A clean clone of c1f9960 (the bench of 5ff9dd8, with records) ran
``.ci/run`` with an empty ``HOME``. The function part passed: the lock,
design, bench, coverage and mutants of ``cda_top`` and ``cda_top_eco``
(coverage 99.1% and 98.6%, mutants 27 of 30 and 19 of 20 for both), and the
lock, design and bench of ``cda_channel``, ``cda_channel_g125`` and
``cda_top_g125``. The run then stopped at the partition's floorplan, because
the environment that we started it in lacked ``FLOW_HOME``, which the
machine sets. The rest of ``make ci`` (tools check, layout, floorplan and
gate-level checks with their failing cases, equivalence, early constraint
checks) then ran in the same clone with ``FLOW_HOME`` set and passed, in
17 minutes. The two parts together took 77 minutes on a machine that was
running both sign-off builds at the same time.
