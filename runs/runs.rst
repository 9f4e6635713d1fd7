Runs
====

One row for each run that reached a stage.

Placement runs
--------------

Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns of
setup uncertainty, ideal clocks and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``cda_channel_placement`` (24 taps)
     - ``cda_channel``
     - 63c0b45
     - placement
     - +0.83
     - 0
     - not run
     - not run
     - not run
     - 1,972,650 (1,159.7 x 1,701.0 outline)
   * - ``placement_16taps``
     - ``cda_channel``
     - 339557e
     - placement
     - +0.85
     - 0
     - not run
     - not run
     - not run
     - 1,744,666 (1,159.7 x 1,504.4 outline)
   * - ``placement_16taps``
     - ``cda_top``
     - 339557e
     - placement
     - +0.15
     - 0
     - not run
     - not run
     - not run
     - 8,498,882 (4,763.5 x 1,784.2 outline)
   * - ``placement_16taps`` before the test_mode hold
     - ``cda_top``
     - 5317913
     - placement
     - -1.15
     - -3.35
     - not run
     - not run
     - not run
     - 8,498,882

Routed runs
-----------

The flow's slack is from its own extraction at the slow corner, with
propagated clocks. The sign-off verdict and its figures are from a whole
``signoff run`` on that layout, whose report excerpts are in ``runs/signoff/``.
Overflow is that of the last global route, and DRC the detailed router's
count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Flow WNS / hold (ns)
     - Overflow
     - DRC
     - Sign-off
   * - ``top_first_route``
     - ``cda_top``
     - scripts of 4261205 before its spine change
     - -0.63 / +0.10 (tree)
     - 146,333 tracks (16.1% of the die)
     - not reached
     - not run: global route stopped; see ``first_full_pass.rst``
   * - ``channel_signoff_2``
     - ``cda_channel``
     - 4261205
     - +0.87 / +0.04 (fast)
     - 7 tracks
     - 0
     - FAIL: gate-level runs from random starts, unread ``ph_in[31:16]`` not listed, TopMetal2 density, mutants 25/30; every other check passed
   * - ``top_quick_1``
     - ``cda_top``
     - 6628bd1
     - +0.14
     - not recorded
     - 0
     - slack and electrical only: setup -1.92 ns on ``smp_i`` (ports padded by hold repair), 2 slew and 1 capacitance misses
   * - ``top_quick_2``
     - ``cda_top``
     - 84760af
     - +1.15
     - not recorded
     - 0
     - slack and electrical only: setup -1.05 ns (routed detour), shift-mode reset bound -2.10 ns
   * - ``top_full_1``
     - ``cda_top``
     - 497e75a
     - not recorded
     - not recorded
     - 0
     - stopped before the decks: setup -0.14 ns, VSS drop 6.6% and VDD 1.1% with the feed points over the partitions, rewired partition scan inputs not listed, GDS older than the database
   * - ``channel_signoff_4``
     - ``cda_channel``
     - 3bb93e1
     - +1.25 / +0.45
     - 23 tracks
     - 0
     - FAIL: 25 checks passed; open gate-level runs (bench reset edges), mutants 25/30, TopMetal2 density; no record row yet
   * - ``channel_signoff_6``
     - ``cda_channel``
     - f447279
     - +1.28 / +0.46
     - 23 tracks
     - 0
     - OPEN: 27 checks passed, TopMetal2 density of the partition alone is the one pending item (setup +1.26 ns, hold +0.14 ns, drop 0.06%)
   * - ``top_signoff_2``
     - ``cda_top``
     - f447279
     - +0.30 / +0.29
     - 2,122 tracks
     - 0
     - stopped after the timing group: setup -0.30 ns on the collector-to-store paths, one load 0.6 fF over its limit
   * - ``top_signoff_3``
     - ``cda_top``
     - ebc23ce
     - +0.67 / +0.30
     - 2,122 tracks
     - 0
     - stopped in its DRC deck by the end of a session: 24 checks passed (setup +0.005 ns, hold +0.11 ns, drop 0.10%); rtl and equiv did not run, lvs needed the partition's pass (``first_full_pass.rst``)
   * - ``channel_signoff_7``
     - ``cda_channel``
     - edb3a5a
     - +1.28 / +0.46
     - 23 tracks
     - 0
     - PASS: 28 checks (setup +1.258 ns, hold +0.140 ns, drop 0.056%), TopMetal2 fill 39.7%
   * - ``top_signoff_4``
     - ``cda_top``
     - edb3a5a
     - +0.43 / +0.11
     - not recorded
     - 0
     - FAIL on ``ir`` alone: drop 3.91% VDD, 30.8% VSS at ``u_chan3``; 29 checks passed (setup +0.343 ns, hold +0.111 ns, DRC without the extra rules, LVS, levels)
   * - ``top_signoff_5``
     - ``cda_top``
     - cb73373
     - +0.57 / +0.33
     - not recorded
     - 0
     - stopped in DRC, since the own layout check failed a spare distance (115.3 um): 26 checks passed, drop 0.36% VDD and 0.30% VSS; ``ir`` failed only on its stale pending row (``first_full_pass.rst``)
   * - ``top_signoff_6``
     - ``cda_top``
     - e6b8467
     - +0.55 / +0.32
     - 1,643 tracks
     - 0
     - PASS: 30 checks (setup +0.028 ns, hold +0.084 ns, drop 0.34% VDD and 0.29% VSS, DRC without the extra rules, LVS, levels)
   * - ``top_signoff_7``
     - ``cda_top``
     - 7f34923
     - +0.59 / +0.32
     - 1,643 tracks
     - 0
     - stopped in DRC after ``electrical`` failed one slew (a dump SRAM's ``A_BIST_REN``, 0.696 ns against 0.595 ns); 26 checks passed (setup +0.533 ns, hold +0.109 ns, drop 0.34% and 0.29%)
   * - ``top_signoff_8``
     - ``cda_top``
     - a530af5
     - +0.59 / +0.32
     - 1,643 tracks
     - 0
     - PASS: 30 checks (setup +0.533 ns, hold +0.109 ns, drop 0.34% VDD and 0.29% VSS, DRC without the extra rules, LVS, levels)
   * - ``top_workgate_1``
     - ``cda_top``
     - 531b31f
     - not reached
     - 5.5% of the die over capacity, 1,805 nets across 1,734 tracks
     - not reached
     - global route failed: the analysis unit's datapath in the strip above the dump SRAMs (``closure_margin.rst``)
   * - ``top_workgate_2``
     - ``cda_top``
     - b166121
     - routed, extraction stopped
     - 3.2% of the die over capacity
     - 29
     - 29 shorts over the east dump SRAM after one detailed routing call
   * - ``top_quick_3``
     - ``cda_top``
     - c255b59
     - +0.60 / +0.33
     - 3.2% of the die over capacity
     - 0
     - slack, electrical and clocks only: ``rst_n`` without a port buffer (setup +0.539 ns, hold +0.108 ns)
   * - ``top_quick_4``
     - ``cda_top``
     - cd5ddf5
     - +0.50 / +0.32
     - 2.9% of the die over capacity
     - 0
     - slack, electrical and clocks only: ``reg_clk`` and ``tck`` without a tree
   * - ``channel_signoff_8``
     - ``cda_channel``
     - 3671673
     - +1.27 / +0.45
     - 20 tracks
     - 0
     - PASS: 29 checks (setup +1.300 ns, hold +0.147 ns, power 35.91 mW at the peak workload, drop 0.085% VDD and 0.054% VSS, die 1,743,805 um2)
   * - ``top_signoff_9``
     - ``cda_top``
     - 3671673
     - +0.50 / +0.32
     - 2,204 tracks, no edge short
     - 0
     - FAIL on ``drc`` and ``lvs`` alone: started before the partition's run had passed, so the partition was not taken as signed (2,048 off-grid pin markers of the kit's SRAMs inside it); 28 checks passed (setup +0.464 ns, hold +0.108 ns, drop 0.64% VDD and 0.53% VSS at 45 mW a partition)
   * - ``top_signoff_10``
     - ``cda_top``
     - 3671673
     - +0.50 / +0.32
     - 2,204 tracks, no edge short
     - 0
     - PASS: 30 checks (setup +0.464 ns, hold +0.108 ns, power 203.2 mW with the partitions at 45 mW, drop 0.64% VDD and 0.53% VSS, DRC without the extra rules, LVS, levels, die 8,952,540 um2)
   * - ``channel_signoff_9``
     - ``cda_channel``
     - cbdd17e (release build)
     - +1.27 / +0.45
     - 20 tracks
     - 0
     - PASS: 31 checks, whole run of ``make signoff`` on a clean checkout (rebuilt views 7/7, record 20/20, setup +1.300 ns, hold +0.147 ns, power 35.91 mW, drop 0.085% VDD and 0.054% VSS)
   * - ``top_signoff_11``
     - ``cda_top``
     - cbdd17e (release build)
     - +0.50 / +0.32
     - 2,204 tracks, no edge short
     - 0
     - PASS: 32 checks, whole run of ``make signoff`` (rebuilt views 14/14, levels, record 20/20, setup +0.464 ns, hold +0.108 ns, power 203.2 mW, drop 0.64% VDD and 0.53% VSS)
   * - ``channel_release_1``
     - ``cda_channel``
     - cbdd17e (release build)
     - as above
     - as above
     - 0
     - PASS with ``--release``: 31 checks, figures equal to ``channel_signoff_9``; the kit's extra DRC rules left out, as the command does at a release of over 10,000 cells
   * - ``top_release_1``
     - ``cda_top``
     - cbdd17e (release build)
     - as above
     - as above
     - 0
     - PASS with ``--release``: 32 checks, figures equal to ``top_signoff_11``, the partition black-boxed on ``channel_signoff_9``'s verdict
   * - ``eco_trial``
     - ``cda_top_eco``
     - 3d4cc8c, working build
     - ECO +0.39 / +0.11 (flow)
     - incremental
     - 0
     - ``--only`` of the layout checks: ``equiv`` had failed on all 128 stamp registers before 3d4cc8c (the ``parked`` registers hold their complement) and passed after; ``goals`` failed ``nets_rerouted`` 59 against 58
   * - ``eco_record``
     - ``cda_top_eco``
     - 2262619 figures, working build
     - as above
     - incremental
     - 0
     - FAIL with ``--record``: ``drc`` (34 fill shapes too close to Metal3 and Metal4 beside moved nets), ``levels`` (partition GDS newer than its run), ``goals`` (59 against 58); its figures are the ECO's row in ``signoff.csv``
   * - ``channel_signoff_10``
     - ``cda_channel``
     - 61657de (release 1.1 build)
     - as release 1.0
     - as release 1.0
     - 0
     - PASS: 31 checks, whole run of ``make signoff`` on a clean checkout, figures equal to ``channel_signoff_9``
   * - ``eco_signoff_1``
     - ``cda_top_eco``
     - 61657de (release 1.1 build)
     - +0.42 / +0.34 on the new paths (flow)
     - incremental
     - 0
     - PASS: 33 checks, whole run of ``make signoff`` (frozen 7/7, goals 8/8, rebuilt 14/14, levels, record 20/20, setup +0.462 ns, hold +0.108 ns, power 203.18 mW, drop 0.64% VDD and 0.53% VSS)
   * - ``channel_release_2``
     - ``cda_channel``
     - 61657de (release 1.1 build)
     - as above
     - as above
     - 0
     - PASS with ``--release``: 31 checks
   * - ``eco_release_1``
     - ``cda_top_eco``
     - 61657de (release 1.1 build)
     - as above
     - as above
     - 0
     - PASS with ``--release``: 33 checks, figures equal to ``eco_signoff_1`` (record 20/20), the partition black-boxed on ``channel_signoff_10``'s verdict, the kit's extra rules left out as at 1.0
   * - ``g125_channel_1``
     - ``cda_channel`` (grade)
     - 1351493
     - +0.63 / +0.46 (flow, 6_final)
     - none left
     - 0
     - timing only: setup +0.620 ns, hold +0.126 ns, every timing check passes; own root-gate check fails (0.830 ns against 0.80 ns)
   * - ``g125_top_1``
     - ``cda_top`` (grade)
     - working tree after 1351493, store region
     - not reached
     - 1,355 nets against 970 tracks over the west dump SRAM
     - not reached
     - not run (``runs/g125_closure.rst``, attempt 1)
   * - ``g125_top_2``
     - ``cda_top`` (grade)
     - working tree after 1351493
     - -4.26 after the clock tree
     - not reached
     - not reached
     - not run (attempt 2)
   * - ``g125_top_3``
     - ``cda_top`` (grade)
     - working tree after 1351493
     - +0.39 / +0.32
     - none left
     - 0
     - timing only: FAIL on parasitics (six tree nets) and electrical (34 slews over 1.0 ns); setup +0.382 ns, hold +0.108 ns
   * - ``g125_top_4``
     - ``cda_top`` (grade)
     - working tree after 1351493, ties before placement
     - -1.03 after placement
     - 1,574 nets against 1,346 tracks over the west dump SRAM
     - not reached
     - not run (attempt 4)
   * - ``g125_top_5``
     - ``cda_top`` (grade)
     - working tree after 1351493
     - +0.13 / +0.32
     - none left
     - 0
     - timing only: every check passes, setup +0.047 ns, hold +0.108 ns
   * - ``g125_top_6``
     - ``cda_top`` (grade)
     - 57ddd6e
     - +0.32 / +0.32
     - none left
     - 0
     - timing only: every check passes, setup +0.243 ns, hold +0.108 ns; own root-gate check fails (1.35 and 1.67 ns against 1.20 ns)
   * - ``g125_channel_2``
     - ``cda_channel`` (grade)
     - 321c44f
     - +0.68 / +0.46
     - none left
     - 0
     - whole run on the working build: setup +0.682 ns, hold +0.144 ns, 39.14 mW; FAIL on mutants and gate-level runs (pending rows added after the run started) and record (no row yet), bench and coverage open
   * - ``g125_channel_signoff_1``
     - ``cda_channel`` (grade)
     - acd11fe (release 1.2 build)
     - +0.68 / +0.46
     - none left
     - 0
     - OPEN: 26 checks pass (setup +0.682 ns, hold +0.144 ns, 39.14 mW, drop 0.097% VDD), whole run of ``make signoff-g125`` on a clean checkout with ``--record``; open: bench, coverage, mutants, gate-level runs (``signoff/pending``)
   * - ``g125_top_signoff_1``
     - ``cda_top`` (grade)
     - acd11fe (release 1.2 build)
     - +0.45 / +0.33
     - none left
     - 0
     - OPEN: 25 checks pass (setup +0.446 ns, hold +0.111 ns, 223.51 mW, drop 0.686% VDD and 0.602% VSS), whole run with ``--record``; open: bench, coverage, mutants, gate-level runs, parasitics (``tool:``), levels
   * - ``g125_top_drc_1``
     - ``cda_top`` (grade)
     - 3506f18 (working build, same layouts)
     - as above
     - as above
     - 0
     - FAIL as a whole (pending rows and records of that build), but ``drc`` with the kit's extra rules PASS in 3,381 s (``signoff/cda_top_g125_drc.toml``)
   * - ``g125_channel_release_1``
     - ``cda_channel`` (grade)
     - acd11fe (release 1.2 build)
     - as above
     - as above
     - 0
     - FAIL with ``--release``: 27 checks pass (record 20/20); bench, coverage, mutants and gate-level runs fail, since a release admits no open row
   * - ``g125_top_release_1``
     - ``cda_top`` (grade)
     - acd11fe (release 1.2 build)
     - as above
     - as above
     - 0
     - FAIL with ``--release``: 26 checks pass (record 20/20); bench, coverage, mutants, gate-level runs, parasitics (``tool:``) and levels fail as open rows
   * - ``channel_signoff_11``
     - ``cda_channel``
     - 5ff9dd8 (release 1.3, 115 MHz)
     - +1.27 / +0.45
     - 20 tracks
     - 0
     - PASS: 30 checks, whole run of ``make signoff`` with the revised bench and ``--record`` (setup +1.300 ns, hold +0.147 ns, power 35.82 mW; coverage 99.2% and 98.9%, mutants 28/30 and 18/20)
   * - ``eco_signoff_2``
     - ``cda_top_eco``
     - 5ff9dd8 (release 1.3, 115 MHz)
     - as ``eco_signoff_1``
     - incremental
     - 0
     - PASS: 32 checks, whole run with the revised bench and ``--record`` (setup +0.462 ns, hold +0.108 ns, power 203.19 mW)
   * - ``top_signoff_12``
     - ``cda_top``
     - 5ff9dd8 (release 1.3, 115 MHz)
     - +0.50 / +0.32
     - 2,204 tracks, no edge short
     - 0
     - PASS: 31 checks, whole run of the 1.0 top with the revised bench and ``--record`` (setup +0.464 ns, hold +0.108 ns, power 203.19 mW)
   * - ``g125_channel_signoff_2``
     - ``cda_channel`` (grade)
     - 5ff9dd8 (release 1.3 build)
     - +0.68 / +0.46
     - none left
     - 0
     - PASS: 30 checks, whole run of ``make signoff-g125`` on a clean checkout with ``--record`` and the revised bench (setup +0.682 ns, hold +0.144 ns, 39.04 mW, drop 0.098% VDD; coverage 99.2% and 98.9%, mutants 28/30 and 18/20)
   * - ``g125_top_signoff_2``
     - ``cda_top`` (grade)
     - 5ff9dd8 (release 1.3 build)
     - +0.45 / +0.33
     - none left
     - 0
     - OPEN: 30 checks pass (setup +0.446 ns, hold +0.111 ns, 223.52 mW, drop 0.687% VDD and 0.602% VSS; coverage 99.1% and 98.6%, mutants 27/30 and 19/20; levels on the partition's PASS); open: parasitics (``tool:``)
   * - ``g125_channel_release_2``
     - ``cda_channel`` (grade)
     - 5ff9dd8 (release 1.3 build)
     - as above
     - as above
     - 0
     - PASS with ``--release``: 31 checks
   * - ``g125_top_release_2``
     - ``cda_top`` (grade)
     - 5ff9dd8 (release 1.3 build)
     - as above
     - as above
     - 0
     - FAIL with ``--release``: 31 checks pass (record, levels); parasitics (``tool:``) fails as an open row
   * - ``channel_signoff_12``
     - ``cda_channel``
     - 746a349 (release 1.4 trial)
     - +1.30 / +0.43
     - 24 tracks, no edge short
     - 0
     - FAIL on record alone: 30 checks pass (setup +1.299 ns, hold +0.151 ns, 35.36 mW); the layout's figures differ from release 1.3's recorded ones (excepted endpoints 9,952 against 9,998, wire length), as a new layout's do, since the run had no ``--record``
   * - ``g125_channel_signoff_3``
     - ``cda_channel`` (grade)
     - 746a349 (release 1.4 trial)
     - +0.46 / +0.44
     - 4 tracks, no edge short
     - 0
     - FAIL: 28 checks pass; parasitics (sign-off's extraction splits the spare tie net ``spare_g133_lo``), electrical (``port_buffers``: timing repair took the ``rst_n`` port buffer out) and record fail. The grade's partition then kept its port nets and got the root gate delays (8da143e, ba241d4)
   * - ``g125_top_signoff_3``
     - ``cda_top`` (grade)
     - 746a349 (release 1.4 trial)
     - +0.45 / +0.33
     - none left
     - 0
     - FAIL on levels alone (the partition's trial FAIL): 30 checks pass (setup +0.446 ns, hold +0.111 ns, 223.52 mW); open: parasitics (``tool:``)
   * - ``channel_signoff_13``
     - ``cda_channel``
     - f33e26f (release 1.4 first build)
     - +1.30 / +0.43
     - 24 tracks, no edge short
     - 0
     - PASS: 30 checks, whole run of the release build with ``--record`` (setup +1.299 ns, hold +0.151 ns, power 35.36 mW, drop 0.090% VDD and 0.039% VSS; coverage 99.2% and 98.9%, mutants 28/30 and 17/20)
   * - ``eco_signoff_3``
     - ``cda_top_eco``
     - f33e26f (release 1.4 first build)
     - as ``eco_signoff_1``
     - incremental
     - 0
     - PASS: 32 checks, whole run with the repaired partition and ``--record`` (setup +0.298 ns, hold +0.108 ns, power 203.19 mW, drop 0.64% VDD and 0.53% VSS; coverage 99.1% and 98.6%, mutants 27/30 and 18/20); frozen and goals pass on the kept layout
   * - ``top_signoff_13``
     - ``cda_top``
     - f33e26f (release 1.4 first build)
     - +0.50 / +0.32
     - 2,204 tracks, no edge short
     - 0
     - PASS: 31 checks, whole run of the 1.0 top with the repaired partition and ``--record`` (setup +0.299 ns, hold +0.108 ns, power 203.19 mW)
   * - ``g125_channel_signoff_4``
     - ``cda_channel`` (grade)
     - f33e26f (release 1.4 first build)
     - +0.72 / +0.44
     - 4 tracks, no edge short
     - 0
     - PASS: 30 checks, whole run of ``make signoff-g125`` on a clean checkout with ``--record`` (setup +0.739 ns, hold +0.147 ns, 38.85 mW, drop 0.103% VDD and 0.048% VSS; coverage 99.2% and 98.9%, mutants 28/30 and 17/20)
   * - ``g125_top_signoff_4``
     - ``cda_top`` (grade)
     - f33e26f (release 1.4 first build)
     - +0.45 / +0.33
     - none left
     - 0
     - SIGNOFF OPEN on parasitics alone (``tool:``), 30 checks pass (setup +0.409 ns, hold +0.111 ns, 223.52 mW, drop 0.69% VDD and 0.60% VSS; coverage 99.1% and 98.6%, mutants 27/30 and 18/20 with the engine's commit-case mutant surviving; levels on the partition's PASS). The first start was cut off by the session's end; a second ``signoff run`` with ``--record`` in the same build ran to its end in 67 minutes
   * - ``channel_signoff_14``
     - ``cda_channel``
     - e48f4d4 (release 1.4)
     - +1.30 / +0.43
     - 24 tracks, no edge short
     - 0
     - PASS: 30 checks, whole run of the release build with ``--record``, same figures as ``channel_signoff_13`` (final DEFs equal)
   * - ``eco_signoff_4``
     - ``cda_top_eco``
     - e48f4d4 (release 1.4)
     - as ``eco_signoff_1``
     - incremental
     - 0
     - PASS: 32 checks, whole run with ``--record`` (setup +0.298 ns, hold +0.108 ns, power 203.19 mW, drop 0.64% VDD and 0.53% VSS; coverage 99.1% and 98.6%, mutants 27/30 and 19/20, the engine's commit-case mutant now caught)
   * - ``top_signoff_14``
     - ``cda_top``
     - e48f4d4 (release 1.4)
     - +0.50 / +0.32
     - 2,204 tracks, no edge short
     - 0
     - PASS: 31 checks, whole run of the 1.0 top with ``--record`` (setup +0.299 ns, hold +0.108 ns, power 203.19 mW; mutants 27/30 and 19/20)
   * - ``g125_channel_signoff_5``
     - ``cda_channel`` (grade)
     - e48f4d4 (release 1.4)
     - +0.72 / +0.44
     - 4 tracks, no edge short
     - 0
     - PASS: 30 checks, whole run of ``make signoff-g125`` on a clean checkout with ``--record``, same figures as ``g125_channel_signoff_4`` (final DEFs equal)
   * - ``g125_top_signoff_5``
     - ``cda_top`` (grade)
     - e48f4d4 (release 1.4)
     - +0.45 / +0.33
     - none left
     - 0
     - SIGNOFF OPEN on parasitics alone (``tool:``), 30 checks pass (setup +0.409 ns, hold +0.111 ns, 223.52 mW, drop 0.69% VDD and 0.60% VSS; coverage 99.1% and 98.6%, mutants 27/30 and 19/20; levels on the partition's PASS)
   * - ``channel_release_3``
     - ``cda_channel``
     - e48f4d4 (release 1.4 build)
     - as ``channel_signoff_14``
     - as ``channel_signoff_14``
     - 0
     - PASS with ``--release``: 31 checks (record 20/20)
   * - ``g125_channel_release_3``
     - ``cda_channel`` (grade)
     - e48f4d4 (release 1.4 build)
     - as ``g125_channel_signoff_5``
     - as ``g125_channel_signoff_5``
     - 0
     - PASS with ``--release``: 31 checks (record 20/20)
   * - ``channel_signoff_15_pre``
     - ``cda_channel``
     - 87b477b RTL with the flow of 20eaae4, main's working build
     - +1.41 / +0.16
     - 8 tracks, no edge short
     - 0
     - FAIL on record alone (excepted endpoints 9,962 against the recorded 9,952), 30 checks pass; a first look at the new layout, without ``--record``
   * - ``channel_signoff_15``
     - ``cda_channel``
     - bbcf024 (release 1.5)
     - +1.41 / +0.16
     - 8 tracks, no edge short
     - 0
     - PASS: 30 checks, whole run of the release build with ``--record`` (setup +1.277 ns, hold +0.138 ns, 35.64 mW, drop 0.069% VDD and 0.045% VSS; coverage 99.2% and 98.9%, mutants 28/30 and 17/20)
   * - ``eco_signoff_5``
     - ``cda_top_eco``
     - bbcf024 (release 1.5)
     - as ``eco_signoff_1``
     - incremental
     - 0
     - PASS: 32 checks, whole run with ``--record`` (setup +0.479 ns, hold +0.108 ns, power 203.20 mW, drop 0.64% VDD and 0.53% VSS; coverage 99.1% and 98.6%, mutants 27/30 and 19/20)
   * - ``top_signoff_15``
     - ``cda_top``
     - bbcf024 (release 1.5)
     - +0.50 / +0.32
     - 2,204 tracks, no edge short
     - 0
     - PASS: 31 checks, whole run of the 1.0 top with ``--record`` (setup +0.479 ns, hold +0.108 ns, power 203.20 mW; mutants 27/30 and 19/20)
   * - ``g125_channel_signoff_6``
     - ``cda_channel`` (grade)
     - bbcf024 (release 1.5)
     - +0.76 / +0.16
     - 7 tracks, no edge short
     - 0
     - PASS: 30 checks, whole run of ``make signoff-g125`` on a clean checkout with ``--record`` (setup +0.759 ns, hold +0.139 ns, 38.83 mW, drop 0.095% VDD and 0.042% VSS; coverage 99.2% and 98.9%, mutants 28/30 and 17/20)
   * - ``g125_top_signoff_6``
     - ``cda_top`` (grade)
     - bbcf024 (release 1.5)
     - +0.45 / +0.33
     - none left
     - 0
     - SIGNOFF OPEN on parasitics alone (``tool:``), 30 checks pass (setup +0.446 ns, hold +0.111 ns, 223.53 mW, drop 0.69% VDD and 0.60% VSS; coverage 99.1% and 98.6%, mutants 27/30 and 19/20; levels on the partition's PASS)
   * - ``channel_signoff_16``
     - ``cda_channel``
     - e3910c7 (release 1.6)
     - +1.47 / +0.16
     - 2 tracks, no edge short
     - 0
     - PASS: 30 checks, whole run of the release build with ``--record`` (setup +1.438 ns, hold +0.141 ns, 35.56 mW, drop 0.090% VDD and 0.039% VSS; coverage 99.2% and 98.9%, mutants 28/30 and 17/20, the partition bench as an extra bench)
   * - ``g125_channel_signoff_7``
     - ``cda_channel`` (grade)
     - e3910c7 (release 1.6)
     - +0.73 / +0.15
     - 5 tracks, no edge short
     - 0
     - PASS: 30 checks, whole run of ``make signoff-g125`` on a clean checkout with ``--record`` (setup +0.719 ns, hold +0.130 ns, 38.61 mW, drop 0.084% VDD and 0.052% VSS; coverage 99.2% and 98.9%, mutants 28/30 and 17/20)
   * - ``channel_release_4``
     - ``cda_channel``
     - e3910c7 (release 1.6 build)
     - as ``channel_signoff_16``
     - as ``channel_signoff_16``
     - 0
     - PASS with ``--release``: 31 checks (record 20/20)
   * - ``eco_signoff_6``
     - ``cda_top_eco``
     - e3910c7 (release 1.6)
     - as ``eco_signoff_1``
     - incremental
     - 0
     - PASS: 32 checks, whole run with ``--record`` (setup +0.323 ns, hold +0.108 ns, power 203.20 mW, drop 0.64% VDD and 0.53% VSS; coverage 99.1% and 98.6%, mutants 27/30 and 19/20)
   * - ``top_signoff_16``
     - ``cda_top``
     - e3910c7 (release 1.6)
     - +0.50 / +0.32
     - 2,204 tracks, no edge short
     - 0
     - PASS: 31 checks, whole run of the 1.0 top with ``--record`` (setup +0.324 ns, hold +0.108 ns, power 203.20 mW; mutants 27/30 and 19/20)
   * - ``g125_channel_release_4``
     - ``cda_channel`` (grade)
     - e3910c7 (release 1.6 build)
     - as ``g125_channel_signoff_7``
     - as ``g125_channel_signoff_7``
     - 0
     - PASS with ``--release``: 31 checks (record 20/20)
   * - ``g125_top_signoff_7``
     - ``cda_top`` (grade)
     - e3910c7 (release 1.6)
     - +0.45 / +0.33
     - none left
     - 0
     - SIGNOFF OPEN on parasitics alone (``tool:``), 30 checks pass (setup +0.389 ns, hold +0.111 ns, 223.53 mW, drop 0.69% VDD and 0.60% VSS; coverage 99.1% and 98.6%, mutants 27/30 and 19/20; levels on the partition's PASS)

Function runs
-------------

Runs of the sign-off checks that read the testbench alone (``signoff run
CONFIG --only lock,design,bench,coverage,mutants`` and ``--only
lock,design,gatesim``, each with its own ``--out``), for a change of the
bench that leaves the RTL and layouts as they were. The layouts were built
again from the same commit on fresh clones and their final DEFs equal the
release's.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Commit
     - Result
   * - ``fn_channel_1``
     - ``cda_channel``
     - 0984967
     - bench, coverage, mutants and gatesim PASS: 10 runs and ``skip_flag``, 99.2% and 98.9%, 28/30 and 17/20, bench on both netlists
   * - ``fn_eco_1``
     - ``cda_top_eco``
     - 0984967
     - bench, coverage, mutants and gatesim PASS: 11 runs, 99.1% and 98.6%, 27/30 and 19/20, bench on both netlists
   * - ``fn_top_1``
     - ``cda_top``
     - 0984967
     - bench, coverage, mutants and gatesim PASS: 10 runs, 99.1% and 98.6%, 27/30 and 19/20, bench on both netlists
   * - ``fn_g125_channel_1``
     - ``cda_channel_g125``
     - 0984967
     - bench, coverage, mutants and gatesim PASS at 8.000 ns: 99.2% and 98.9%, 28/30 and 17/20
   * - ``fn_g125_top_1``
     - ``cda_top_g125``
     - 0984967
     - bench, coverage, mutants and gatesim PASS at 8.000 ns: 11 runs, 99.1% and 98.6%, 27/30 and 19/20

Records: ``cda_channel_placement.rst``, ``trial_synthesis.rst``,
``placement_16taps.rst``, ``first_full_pass.rst``, ``flat_timing.rst``,
``gatesim.rst``, ``layout_checks.rst``, ``power_idle.rst``, ``coverage.rst``,
``partition_grid.rst``, ``root_clock_gates.rst``, ``closure_margin.rst``,
``release_1_0.rst``, ``own_checks_eco.rst``, ``handoff_sdc.rst``,
``stamp_eco_bench.rst``, ``parked_top_order.rst``, ``release_1_1.rst``,
``g125_closure.rst``, ``release_1_2.rst``, ``bench_1_3.rst``,
``release_1_3.rst``, ``release_1_4.rst``, ``release_1_5.rst``,
``release_1_6.rst``, ``secondary_words.rst``.
