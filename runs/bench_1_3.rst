Testbench at any clock period (release 1.3)
===========================================

The release 1.1 bench was written for ``clk`` at 8.695 ns against a host on
``reg_clk`` (40 ns) and ``tck`` (50 ns). Release 1.2 ran it unchanged at
8.000 ns, where four runs failed for reasons of the bench's own timing. For
release 1.3 we revised the bench so that every relation between the clocks
comes from the periods that a run is given. The design and the model are
unchanged (``rtl/``, ``model/``, ``eco/1_collector_stamp.patch`` and
``eco/2_model_stamp.patch``), and ``eco/3_bench_stamp.patch`` and
``eco/4_bench_order.patch`` still apply to the revised ``tb/`` with line
offsets only.

Clocks and sample rate
----------------------

* The sample rate is one sample per ``clk`` cycle, 1/period rounded to
  100 kHz, since a run gives the period to the ps (115.0 MHz at 8.695 ns,
  125.0 MHz at 8.000 ns). Code and carrier NCO words, chip rates and every
  cycle count that stands for a time (``cycles_in``) follow from it. The
  workload's 10,230-chip integrations at 10.23 Mchip/s are therefore 1 ms at
  either grade, and the run prints ``FIGURE dump_interval_cycles`` 115,000 at
  8.695 ns and 125,000 at 8.000 ns.
* ``reg_clk`` and ``tck`` come from oscillators of their own, 500 ppm slow
  and 300 ppm fast (40.020 and 49.985 ns), so that their edges walk across
  ``clk``'s by 20 and 15 ps a cycle at any period. With 40 ns against
  8.000 ns they would otherwise stay locked in phase. ``+async_phase_ns``
  delays both at the start, and each run prints the periods and the phase
  that it used.
* The bench takes the ``clk`` cycles in which each request and acknowledge is
  first seen high at the port (``req_seen_at``, ``ack_seen_at``). An outcome
  that depends on the host's timing against ``clk`` is derived from these,
  or from ``CYCLE`` reads, by the interface specification's rules, and each
  such run asserts that it reached the case that it was written for.

Changes by run
--------------

Check counts are those that each run executes on the 1.1 RTL at 8.695 ns with
the default start phase, before (commit d4f351b) and after (commit 5ff9dd8).
Some runs count a check per record read, so their counts move a little with
the host's phase.

.. list-table::
   :header-rows: 1

   * - Run
     - What assumed the 115 MHz ratio or one host phase
     - Change
     - Checks before
     - Checks after
   * - ``regs``
     - The ``CH_ENABLE`` write trials took 60 ``reg_clk`` edges to be 276
       ``clk`` cycles. At 8.000 ns no trial was placed, and at 8.695 ns with
       the new oscillators two of seven went unplaced, which the old
       "5 of 7" bar let pass.
     - The trial spacing is found from the measured periods (the fewest
       ``reg_clk`` edges, at least 48, within 1/8 of a ``clk`` period of whole
       cycles). Two ``CYCLE`` reads exactly twice that apart confirm that the
       write between them was taken at the planned cycle. A missed trial is
       repeated half a ``clk`` period away in phase. Each offset (-1 to 5) is
       asserted placed, and the bar is now 7 of 7.
     - 993
     - 1,021
   * - ``resets``
     - The waveform read that must take the place of a binned sample was
       fired at whatever time ``reg_clk`` gave, on a Gold code that bins
       about half the samples. The reset-bypass trials took 100 ``reg_clk``
       periods to be a whole number of ``clk`` periods.
     - Channel 0 runs a memory code that changes at every chip, so that every
       valid sample is binned, and the bench asserts that every sample from
       32 cycles before the request to the acknowledge was binned. The bypass
       trials wait for a ``reg_clk`` edge whose phase puts the access in the
       same ``clk`` cycles as the first trial, and assert it.
     - 476
     - 485
   * - ``collisions``
     - A 0.1 ms integration of 1,023 chips was 11,500 cycles, so at
       8.000 ns with 115 MHz NCO words the integrations were 92 us and the
       reader's pause for 640 integrator reads spanned more of them: the
       store then dropped channel 1's dump 6, as it must when no bank is free
       (release 1.2). The ``next_middle`` placement drifted for the same
       reason.
     - Integration lengths and waits follow the sample rate, so the pause
       spans the same share of an integration at both grades. The bank rule
       is evaluated from the cycles of the host's releases and asserted to
       need no drop, and the 1.1 checks that no record is dropped stand as
       they were. Rate writes in mid-integration, integrator reads at an
       engine update (a read placed on the model's next update where the 640
       missed one, with the reader stopped only around it), waveform accesses
       inside an integration, reads of the bank being filled and four-channel
       dumps are asserted reached.
     - 1,478
     - 1,496
   * - ``integration``
     - The sample gaps lasted a fixed 50,000 cycles from a host read, about
       three gapped integrations at 115 MHz but only 2.8 at 125 MHz.
     - The gaps start half way through a pilot integration, taken from the
       model's dumps, and end a quarter of an integration after the third
       dump, so that two whole integrations lie inside them.
     - 237
     - 237
   * - ``pilot_data``
     - The NCO words were those of 115 MHz (release 1.2's 0.0319-turn miss).
       The data channels started 28,750, 34,500 and 40,250 cycles after the
       pilot, and the half-code dump interval was 5,750 cycles. The engine
       overrun trials gave chip rates for integrations of 83 to 200 cycles
       at 115 MHz.
     - Starts at 250, 300 and 350 us, asserted to be 5, 6 and 7 dumps after
       the pilot with the carrier a quarter, half and three quarters of a
       turn behind. The half-code interval comes from the code rate, and each
       data channel is asserted to check at least two records after the pilot
       parks. The overrun trials give their length in cycles and assert the
       measured dump spacing.
     - 865
     - 876
   * - ``park``
     - The bank writes were placed 5,750 cycles apart and took effect at
       ``at + 2875``. Channel 2's start landed in either half of channel 0's
       code period depending on how far the reader lagged.
     - The bank writes go half way between two model dumps of channel 0 and
       are asserted to fall between them. Channel 2 starts in the half of the
       code period where the specification puts shared dumps, within 1/16 of
       an eighth of channel 0's code phase, and its stamps are compared once
       channel 0's records are read. Channel 1 is asserted to park in
       mid-integration.
     - 928
     - 967
   * - ``workload``
     - 115,000 cycles between dumps
     - The expected interval is 1 ms at the run's sample rate.
     - 118
     - 118
   * - ``idle``, ``mbist``, ``parked_top``, ``stamp``
     - nothing found at 8.000, 8.695, 7.99 and 8.30 ns and six start phases
     - none
     - 85, 519, 229, 151
     - 85, 519, 229, 151

No check of the 1.1 bench was removed, narrowed or widened, and every
tolerance stands, ``pilot_data``'s 1/32 turn included. The only limits that
moved are wait limits of ``collisions``, ``pilot_data`` and ``workload``,
which now follow the integration length (at 115 MHz they are the old values,
up to 0.6% longer, or 0.3% shorter for the workload). At 8.000 ns ``mbist`` executes 484 checks and ``stamp`` 145, since
the TAP polls fewer times during the 15,371-cycle BIST and the reader takes
four slots instead of six.

Every added check was seen to fail once on a perturbed copy of the bench
(a start one cycle late, a write one edge late, a release list emptied, an
expected count one off and the like). The copies were built outside ``tb/``
and are not kept.

Release 1.2's failures
----------------------

.. list-table::
   :header-rows: 1

   * - Run at 8.000 ns
     - Failure in release 1.2
     - Now
   * - ``regs``
     - 0 of 7 trials placed to the cycle
     - 7 of 7 placed, each asserted
   * - ``resets``
     - the waveform read raised no skipped-sample interrupt
     - the read is asserted to meet binned samples, and the interrupt check
       passes
   * - ``collisions``
     - channel 1's dump 6 never reached the store
     - every record reaches the store, none is dropped while the reader
       pauses, with four together or at the result write, and the bank rule
       is asserted to need no drop (review row B13-1)
   * - ``pilot_data``
     - 0.0319 turn against the 1/32 turn of finding 2
     - passes with the same tolerance, now that the NCO words are those of
       125 MHz

``integration`` and ``park`` passed at 8.000 ns in release 1.2 only because
the host's phase against ``clk`` stayed fixed. With the walking oscillators
they failed first, as listed above.

Results
-------

Each table entry is all runs of the configuration at that period and start
phase, built from commit 5ff9dd8 by the simulator with the sign-off command's
options.

.. list-table::
   :header-rows: 1

   * - RTL and runs
     - Period
     - Phase 0
     - Phase 13.7 ns
     - Phase 29.3 ns
   * - 1.1, eleven runs
     - 8.000 ns
     - 11 pass
     - 11 pass
     - 11 pass
   * - 1.1, eleven runs
     - 8.695 ns
     - 11 pass
     - 11 pass
     - 11 pass
   * - 1.0 top, ten runs
     - 8.695 ns
     - 10 pass
     - 10 pass
     - not run
   * - 1.1, probe (not in CI)
     - 7.99 ns
     - 11 pass
     - 11 pass
     - not run
   * - 1.1, probe (not in CI)
     - 8.30 ns
     - 11 pass
     - 11 pass
     - not run

``collisions`` alone also passed at phases 5.3, 21.1 and 37.9 ns at the four
periods, and ``park`` at 3.1, 21.9, 37.3 and 45.0 ns at 8.000 and 8.695 ns
(before the final change to ``collisions``, which ``park`` does not call). The sign-off command's own
``bench``, ``coverage`` and ``mutants`` results are in
``runs/release_1_3.rst``.

Weaknesses
----------

* The bank-rule check of ``collisions`` accepts either outcome for a group of
  records when a release of the host reaches the port inside the group's
  arrival span (1,000 cycles, the bench's own figure), since the
  specification does not say which cycle of the crossing frees the bank. The
  1.1 checks that no record is dropped at all stand beside it.
* The integrator-read check of ``collisions`` shows that an engine update
  fell within the request's span at the port, not that the clock side served
  the read in the update's cycle (review B13-2).
* ``collisions`` still checks the skip flag of a record whose integration
  holds waveform accesses only as "at least one record flags", because which
  access took the place of a binned sample cannot be pinned from the port.
  Records with no access in their integration are now checked to flag none.
* ``park`` matches channel 2's stamps to channel 0's only while channel 0's
  loop keeps its code phase within about 1/16 of an eighth of the code that
  it follows; the bench asserts the start side of this only.
* The oscillator offsets are fixed. A run covers a sweep of phases, but a
  second oscillator offset was not tried.

Review
------

A fresh reviewer compared commit 9e528d2 with the 1.1 bench and found the
revised ``collisions`` run allowing dropped records where 1.1 required none,
with expected counts taken from the design's outputs (B13-1, high), and four
low findings (``doc/design_review.rst``, B13-1 to B13-5). Commit 5ff9dd8
restores the 1.1 checks, stops the reader only around each placed
integrator read, and asks for 1.1's 84.836-cycle overrun trial again. The
counts and results above are from 5ff9dd8.
