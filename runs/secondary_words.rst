Secondary code across code memory words
=======================================

A one-line fault of the code generator passed every run of the testbench:
``if (sec_word_step)`` inverted at line 305 of
``rtl/channel/cda_code_gen.sv``. Under it the address of the next secondary
word and its fetch flag update in every cycle except at a secondary word
step, so the generator reads code memory in nearly every cycle and the word
that it takes at a step is whichever word it read last. Both are visible at
the top's pins, and the bench saw neither:

* The 100-chip secondary codes of ``pilot_data`` and ``workload`` ran about
  ten code epochs, so they never left the first of their code memory words.
  No run reached a secondary word step (every 32 epochs) or the wrap after
  ``SEC_LEN`` (interface specification, section "Code NCO and generator").
* No run timed a host access to code memory while a channel with ``sec_en``
  was generating. ``collisions`` writes and reads code memory while channel 2
  runs, but without a secondary code. The specification gives the host a
  free SRAM cycle in at least every 16 (section "Host access and the
  engine").

The RTL is unchanged. The bench gained a section, below, in an existing run,
so the bench still has ten runs.

The check
---------

The new section of ``pilot_data`` (``secondary_words`` in
``tb/cda_tb.sv``) starts after the pilot and data cases from a new
``power_up``. Channel 0 is a pilot with the loops closed, 5 kHz of Doppler,
a 64-chip memory code in words 0 and 1 and a 100-chip secondary code in words
508 to 511, the last word holding chips 96 to 99. The secondary chips are
drawn until every two words differ within their first four chips, which the
bench asserts, so a wrong word shows within four epochs of a step. The
channel dumps at every code epoch (719 cycles at 8.695 ns).

* Each of the 105 records is compared with the model, and each is checked to
  hold one code period of samples, so record k covers epoch k - 1 and
  secondary chip (k - 1) mod 100. The bench counts the compared records by
  that epoch and asserts 4 on each side of epochs 32, 64 and 96 and of the
  wrap at 100, so a shorter run cannot pass. The prompt phase must also move
  less than an eighth of a turn from one record to the next.
* Before the start, the six code words are read and written back unchanged
  three times with the channel parked, each access timed at the port in
  ``clk`` cycles from the request to the acknowledge. While the channel runs,
  one such access goes out every 800 to 1,400 cycles, alternating read and
  write, with at least one in every secondary word and one after the wrap
  (asserted). Each must be acknowledged within the fastest parked time plus
  16 cycles for the generator plus two ``reg_clk`` periods, because the
  request crosses a synchronizer and the port sees ``reg_ack`` only at
  ``reg_clk`` edges (57 cycles at 8.695 ns, 61 at 8.000 ns). An access with no
  acknowledge 2,000 cycles after it was asked for ends the run, since the
  crossing then stays taken.

The record reader reads five words of each record for this case (header,
prompt, dump number and sample count, engine word), since the eight of
``read_core`` did not keep up with a dump every 719 cycles.

Results
-------

Bench builds as the sign-off command makes them (Verilator), ``pilot_data``
alone, the fault applied to a copy of the RTL outside the repository:

.. list-table::
   :header-rows: 1

   * - Design
     - Clock
     - Result
   * - with the fault, bench of 4ef8bb6
     - 8.695 ns
     - pass
   * - with the fault, bench of 0984967
     - 8.695 ns
     - fail: ``secondary words: running: the read of code memory word 0 of
       channel 0 had no acknowledge 2000 clk cycles after it was asked for,
       expected one within 57 clk cycles of its request at the port``
   * - with the fault, bench of 0984967
     - 8.000 ns
     - fail: the same line, within 61 clk cycles
   * - with the fault, the section without its accesses and cut to 98 epochs
       (a copy outside the repository)
     - 8.695 ns and 8.000 ns
     - fail: ``model: 2 words differ in channel 0 dump 33`` (66 records
       differ at 8.695 ns; from dump 35 at 8.000 ns), ``prompt phase moved
       0.478 turn`` at dump 33, and the record counts around epochs 96 and
       100
   * - the design, bench of 0984967
     - 8.695 ns and 8.000 ns, ``reg_clk`` phases 0, 3.1 and 17.3 ns
     - pass; accesses took at most 35 to 39 cycles while running against
       31 to 36 parked

Under Verilator the run stops at its first error, so on the fault the access
check ends it before the record checks. The copy without the accesses shows
that the record checks fail on the fault on their own.

``pilot_data`` takes 0.72 ms of simulated time more (about 83,000 cycles)
and about 1.2 s more of wall time. The ten runs together took 43 s in the
sign-off command's bench check on 4ef8bb6, measured while layouts ran, which
is over the 40 s that the command asks for.

Sign-off checks at 0984967
--------------------------

The RTL, constraints and layout scripts are those of release 1.6, so the
layouts were built again from fresh clones of 0984967 (``make
signoff-layouts``, and ``make g125-layouts g125-views-built`` for the
grade). Their final DEFs equal release 1.6's (sha256 ``64313bab...`` for the
partition, ``b432065e...`` and ``c5838ab4...`` for the 1.0 and ECO tops,
``f41c3c79...`` and ``1464a544...`` for the grade), and the hand-off views
built from them equal those in ``views/`` and ``views/g125``. On these the
sign-off command ran the checks that read the testbench, in every
configuration: ``--only lock,design,bench,coverage,mutants`` (what CI runs)
and ``--only lock,design,gatesim``, each with its own ``--out``. No other
check was run again. Each run ends SIGNOFF PARTIAL, since the rest is not
run. From the logs::

    cda_channel
      PASS  bench        13 of 13 items passed, 2419 s
      PASS  coverage     3 of 3 items passed, 2420 s
      PASS  mutants      2 of 2 items passed, 3733 s
      PASS  gatesim      20 of 20 items passed, 2157 s
    cda_top_eco
      PASS  bench        16 of 16 items passed, 4060 s
      PASS  coverage     3 of 3 items passed, 4064 s
      PASS  mutants      2 of 2 items passed, 5093 s
      PASS  gatesim      22 of 22 items passed, 3040 s
    cda_top
      PASS  bench        15 of 15 items passed, 2386 s
      PASS  coverage     3 of 3 items passed, 2390 s
      PASS  mutants      2 of 2 items passed, 3450 s
      PASS  gatesim      20 of 20 items passed, 1878 s
    cda_channel_g125
      PASS  coverage     3 of 3 items passed, 4092 s
      PASS  bench        13 of 13 items passed, 4096 s
      PASS  mutants      2 of 2 items passed, 5453 s
      PASS  gatesim      20 of 20 items passed, 3381 s
    cda_top_g125
      PASS  coverage     3 of 3 items passed, 2749 s
      PASS  bench        16 of 16 items passed, 4090 s
      PASS  mutants      2 of 2 items passed, 5488 s
      PASS  gatesim      22 of 22 items passed, 3375 s

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Bench on netlists
     - Coverage (lines, branches)
     - Mutants (all, control)
     - Release 1.6
   * - ``cda_channel`` (8.695 ns)
     - pass, 10 runs
     - pass
     - 99.2%, 98.9%
     - 28/30, 17/20
     - the same
   * - ``cda_top_eco`` (8.695 ns)
     - pass, 11 runs
     - pass
     - 99.1%, 98.6%
     - 27/30, 19/20
     - the same
   * - ``cda_top`` (8.695 ns)
     - pass, 10 runs
     - pass
     - 99.1%, 98.6%
     - 27/30, 19/20
     - the same
   * - ``cda_channel_g125`` (8.000 ns)
     - pass, 10 runs
     - pass
     - 99.2%, 98.9%
     - 28/30, 17/20
     - the same
   * - ``cda_top_g125`` (8.000 ns)
     - pass, 11 runs
     - pass
     - 99.1%, 98.6%
     - 27/30, 19/20
     - the same

The partition's survivors are the five that release 1.6 lists (9, 19, 92,
99 and 109) and the 1.0 top's the four of its run, in the same places at
both grades. The ECO top's are the 1.0 top's in the patched copy. The
partition's runs also ran its own bench (``skip_flag``) in coverage and
mutants, as at release 1.6. The sign-off command noted that the runs took
46 to 61 s together (against 43 s for the bench of 4ef8bb6 on the same
machine), with up to five runs and a CI run sharing the machine.

What this does not check
------------------------

* The specification does not say what happens when ``SEC_BASE + (n >> 5)``
  passes word 511. The model wraps to word 0, and the case stays inside the
  memory.
* The bound on the access time is derived from the parked times and the
  specification's 16 cycles. The specification states no access time at the
  port (the host must not rely on one).
* Only one secondary code length of more than 32 chips (100) and one
  ``SEC_BASE`` are run, on channel 0, with a memory code as primary.
