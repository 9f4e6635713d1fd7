Release 1.2 sign-off
====================

Commit acd11fe was cloned afresh next to the project's other checkouts, so
that the sign-off command compares the locked limits, and given an empty
build folder. ``make signoff-g125 SIGNOFF_JOBS=8 G125_SIGNOFF_FLAGS=--record``
then ran once, and ``signoff run --release`` followed on both levels of the
same build. The top's run with the kit's extra DRC rules ran on the working
build of the same layouts (equal final DEFs, sha256 ``1464a544...`` for the
top and ``fb16d204...`` for the partition).

make signoff-g125
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - both levels from the RTL to GDS at 8.000 ns, the partition's views,
       the hand-off views that sign-off compares with ``views/g125``
     - 15:38 to 15:50
     - built
   * - ``signoff run signoff/cda_channel_g125.toml -j 8 --record``
     - 15:50 to 16:30
     - SIGNOFF OPEN, 26 checks pass; open: bench, coverage, mutants, gatesim
   * - ``signoff run signoff/cda_top_g125.toml -j 8 --record``
     - 16:30 to 17:13
     - SIGNOFF OPEN, 25 checks pass; open: bench, coverage, mutants,
       gatesim, parasitics, levels
   * - own checks on the grade's layouts (``g125-signoff-own``)
     - 17:13 to 17:25
     - all 17 pass
   * - whole target
     - 107 minutes
     - exit 0

Every open item is a row of ``signoff/pending``:

* ``bench``: four of the eleven runs fail at ``+period_ns=8.0``. The bench is
  kept as released, and it was written for 115 MHz. ``regs`` places its
  enable-write trials on 276 clk cycles for 60 ``reg_clk`` edges, true only at
  8.695 ns, so no design can pass it at another period. ``resets`` expects a
  waveform read timed by ``reg_clk`` to meet a sample being binned, and
  ``collisions`` expects the 25 MHz host to free a store bank before the next
  record, both true at 8.695 ns and 8.30 ns but not at 7.99, 8.00 or 8.01 ns,
  because the design counts clk cycles and the host counts ns.
  ``pilot_data`` resolves 0.0319 turn from the pilot's phase against the
  bench's 1/32 turn (0.03125) at exactly 8.000 ns, where the host's timed
  starts fall on one phase of clk, and passes at 7.99, 8.01 and 8.30 ns.
  The grade's RTL is release 1.1's, unchanged.
* ``coverage``, ``mutants``: both need every run to pass, so neither
  figure exists at 8.000 ns. Release 1.1's were 99.1% and 98.6%, 27 of 30 and
  19 of 20 on the same RTL.
* ``gatesim``: the same four runs on the netlists, as on the RTL.
* ``parasitics`` at the top: sign-off's extraction leaves the spare tie net
  ``spare_g186_lo`` split, the tie cell's output segment apart from the eight
  gate inputs, although the router reports no open, LVS passes and the flow's
  own extraction joins it. ``make check-spef-nets`` stands in: every net of
  the flow's extraction of both levels joins its pins (34,493 and 25,937
  nets), and the check fails on sign-off's extraction of the top and on a
  copy with one resistor removed. The row starts with ``tool:``.
* ``levels`` at the top: open because the partition's run is open.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - ``cda_channel_g125``
     - ``cda_top_g125``
   * - setup slack, worst mode and corner
     - +0.682 ns (func and mbist, slow)
     - +0.446 ns
   * - hold slack, worst mode and corner
     - +0.144 ns (fast)
     - +0.111 ns
   * - clock latency, skew, port skew
     - 1.579, 0.126, 0.075 ns
     - 2.645, 0.261, 0.077 ns
   * - power at the peak workload
     - 39.14 mW
     - 223.51 mW, each partition counted at 49 mW
   * - IR drop in the run, VDD and VSS
     - 0.097%, 0.052%
     - 0.686%, 0.602%
   * - die area
     - 1,748,209 um2 (goal 1,750,000)
     - 8,952,540 um2 (goal 8,960,000)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the grade's layouts
   * - layout, both levels
     - utilization 51.2%, channels 40.0 um, spares within 80.2 um
       (partition) and 75.8 um (top), decap in every square, pins as planned,
       root gates within 31.0 um and 1.07 ns (partition), 15.3 um and
       0.95 ns (top); each failing case fails
   * - clock-path slew
     - 67,680 pins of the partition and 44,937 of the top in nine sessions
       each (func, shift, mbist at slow, typical, fast), worst 0.166 and
       0.232 ns against 1.0 ns
   * - gate-level scan, reset from X, memory BIST at 8.000 ns
     - pass on the final netlists
   * - flat timing at 8.000 ns
     - setup +0.446 ns, hold +0.111 ns, across the partitions' pins
       +0.528 ns and +0.237 ns
   * - idle power at 125 MHz
     - 8.93% of full load (15.57 of 174.30 mW of cell power, typical)
   * - split nets in the parasitics
     - none in the flow's extraction of either level
   * - kit layout off the grid
     - pass

IR drop at 1.25 times the peak workload: the partition's run gives 0.097%
and 0.052%, so 0.121% and 0.066%; the top's run, with each partition at
1.25 times its 39.14 mW, gives 0.686% and 0.602%, so 0.857% and 0.752% when
the top's own cells count at 1.25 times as well. Together 0.98% VDD and
0.82% VSS against 2%.

Extra DRC rules
---------------

``signoff run signoff/cda_top_g125_drc.toml -j 6`` (the top's configuration
with ``extra_rules = true`` and a patience of 12) ran whole on the working
build from 15:38 to 16:34. ``drc`` passed, extra rules included, in 3,381 s.
The run's verdict is FAIL on items of that working build: the pending rows
did not yet name this configuration when it started (bench, coverage,
mutants, gate-level runs), the partition's run there predated its pending
rows (levels), and the configuration has no recorded figures (record). Its
timing, power and drop equal the release build's top.

Hand-off
--------

``make g125-handoff g125-handoff-sdc-check`` on the release build (4 minutes)
built the grade's hand-off in ``build/g125/handoff`` (filled GDS, abstracts,
timing views at three corners, netlists, parasitics, per-mode SDC, timing,
drop, fill, spare and decap reports, with its manifest) and read each mode's
constraints back with the hand-off netlist, parasitics and views at slow and
fast: 12 of 12 cases within 5 ps of the whole runs, the largest difference
-4.2 ps (the partition's func and mbist setup at fast). The two damaged
constraints fail (one 1,000 ps off, one with no figures). The committed
views in ``views/g125`` equal those built (sign-off ``rebuilt``, 7 and 14
items).

Release runs
------------

``signoff run --release`` ran on both levels of the release build, with
``--out build/signoff_release/<name>``, the partition from 16:34 to 17:48 and
the top from 17:13 to 18:08 (three and five threads beside the other runs).
A release admits no open item, so both fail on the pending rows above and
pass everything else:

* ``cda_channel_g125``: SIGNOFF FAIL, 27 checks pass, among them ``record``
  (20 of 20 figures within 2% of the whole run's), DRC without the extra
  rules as at any release over 10,000 cells, timing, power and drop with the
  whole run's figures; fail: bench, coverage, mutants, gate-level runs.
* ``cda_top_g125``: SIGNOFF FAIL, 26 checks pass, ``record`` 20 of 20; fail:
  bench, coverage, mutants, gate-level runs, parasitics (``tool:``) and
  levels (the partition's run is open).

Excerpts of the four runs and of the own checks are in ``runs/signoff/``
(``cda_*_g125.txt``, ``cda_*_g125_release.txt``, ``own_checks_g125.txt``,
``cda_top_g125_drc.txt``), written by ``make signoff-excerpts-g125``.

Release 1.1 from the same head
------------------------------

A fresh clone of 10a3027, after the grade's flow changes, built the 115 MHz
flow's layouts with ``make cda_channel-gds cda_channel-views cda_top-gds
eco-layout`` in four minutes. Its partition, 1.0 top and ECO top databases,
DEFs, partition views and abstract equal release 1.1's byte for byte
(``52a4b573...``, ``b432065e...``, ``c5838ab4...``). The GDS files differ only
in their time stamps: a geometric comparison of the partitions' finds them
equal. The grade's settings are read only when ``GRADE`` is set, and every
new step of the shared scripts runs only where a grade's setting asks for it.

Continuous integration
----------------------

``make ci`` passed on clean clones of acd11fe (45 minutes) and of bf5cbcc
(42 minutes), with the grade's lock, design and bench checks in it (bench
open on the four pending runs). Later commits change records and documents
only.
