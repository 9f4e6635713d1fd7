Function checks on RTL: testbench and mutants
=============================================

``signoff run signoff/cda_top.toml --only lock,design,bench,mutants`` on the RTL
at ``NUM_TAPS`` 16, the command that CI runs. The testbench has ten runs and
compares every record, waveform bin and phase word it reads with the reference
model.

Failures found and fixed
------------------------

The first complete runs failed in ``collisions`` and ``park``:

* A sample left in the alignment delay when a channel parked reached the mixer
  in the start cycle of the next enable, so the carrier NCO started one step
  ahead and the sample could be binned. Start now drops it.
* The NCOs took their rate in the start cycle, one cycle before the engine's
  rate outputs fell back to the registers, so a restarted channel with its
  loops closed began on the previous run's loop rates.
* A parking channel stopped binning 17 samples before the last sample that the
  specification gives it, at a point that also depended on the drain. The
  sample intake now closes at the same distance from the fall of ``ch_en`` as
  the start opens it, and the rule is in the interface specification.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Result
   * - workload (prints ``FIGURE dump_interval_cycles 115000``)
     - 4.2
     - pass
   * - idle
     - 0.3
     - pass
   * - resets
     - 0.7
     - pass
   * - regs
     - 1.6
     - pass
   * - collisions
     - 2.7
     - pass
   * - integration
     - 2.2
     - pass
   * - pilot_data
     - 1.5
     - pass
   * - park
     - 5.4
     - pass
   * - mbist
     - 0.6
     - pass
   * - parked_top (added later, below)
     - 1.5
     - pass

Mutants: 26 of 30 drawn over all modules and 15 of 20 in control logic were
caught at the first run (bars 26 and 14). New checks then answered seven of the
nine survivors:

* ``resets``: ``irq`` falls as ``rst_n`` is asserted, and IDCODE is selected
  after five TMS ones from BYPASS and from MBIST_STATUS.
* ``integration``: the pilot runs a memory code with its secondary code, so the
  secondary word fetched after a start goes through the record comparison.
* ``regs``: channels 0 and 1, restarted as data channels behind a running
  pilot, bring back no missed-pilot flag from before the park.
* ``pilot_data``: three bursts of 9-chip integrations on channel 1 with the
  loops closed, dumps every 83, 85 and 87 cycles against an 84-cycle engine run,
  records, overrun flags and ``CH_STATUS`` bit 4 against the model, which now
  models overrun from the rule in the interface specification.

The last run caught 29 of 30 and 19 of 20. Each new check was also seen to fail
on its mutant applied by hand to a copy of the RTL.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``cda_broadcast.sv:65``, ``bc_q[9]`` forced high while ``bc_valid`` is
       loaded low
     - Every channel uses ``bc_q`` only with its valid bit, so the difference
       stays on the partition's input pins. This is reasoning, not a proof.
   * - ``cda_divider.sv:60``, the set-up arm never taken
     - ``step`` wraps to 0 at the end of every division, and a new division
       starts only after an unfinished one has ended. This is reasoning; the
       tool's proof timed out.

Not checked: the model's 5-cycle offset between the code generator and the
mixer for code-rate changes (6 also passes every run), and overrun of a data
channel's engine, which the model covers only in part.

Cases for a clock gate on the top's idle units
----------------------------------------------

A clock gate is planned for the dump collector, the analysis unit, the pilot
phase route and the register block's status logic, closed while every
channel is parked and no channel is enabled. What the host sees must not
change, so we added cases that look, through the ports alone, at the moments
where such a gate could show. They pass on the present RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - What is checked
   * - parked_top (new, 1.5 s)
     - Four channels dump together and park 20 cycles after the dump of their
       second record, so three records still wait when the last park takes
       effect. All eight records of bank 0 are stored in channel order,
       stamped, analysed and equal to the model, the bank completes about
       1,600 cycles after the park, and ``dump_ready``, ``irq`` and
       ``IRQ_STATUS`` follow.
   * - parked_top
     - Channel 0 runs 300 cycles and parks without a record. The accesses
       right after the read that first sees every channel parked clear
       ``IRQ_STATUS`` bit 0 (``irq`` falls), write and read ``FE_CTRL``, and
       read ``CYCLE`` and ``STORE_STATUS``.
   * - parked_top
     - 4,000 cycles later, with nothing running: ``FE_CTRL``, ``PILOT_SEL``,
       ``CH_START_AT``, ``IRQ_MASK``, ``CYCLE`` advancing by the cycles
       passed, a channel register, a code memory word, both waveform memories,
       dump store words against the records read before, the bank release
       through ``STORE_STATUS`` (``dump_ready`` falls) and ``IRQ_STATUS``.
   * - parked_top
     - All four park by a direct ``CH_ENABLE`` write just after the dump that
       opens their first integration, during the first of four withdrawn
       grants, and stay parked for 30,000 cycles with nothing stored. Then
       channel 0 and channel 1, a data channel whose pilot (channel 2) stays
       parked, are enabled by a direct write with the samples held across
       it. Their first two records are dumps 1 and 2, equal to the model,
       in channel order from slot 0 of bank 1, which shows that the withdrawn
       grants ran to their end. After another 30,000 idle cycles channel 3
       starts by a timed start, and its first records are checked the same way.
   * - mbist (extended, 1.2 s)
     - Channel 0 tracks and dumps, every channel parks and the store is
       drained, then BIST runs from the TAP (every engine done, no fail, the
       channel engines' 15,371 cycles), ``STORE_STATUS`` is unchanged, and
       channel 0 tracks again with records from dump 1 equal to the model.

The model now also reports the dumps of each channel's current run, the
opening dump included, which the bench uses to check that a park lands a set
number of cycles after a dump.

Each new case was run on a scratch copy of the RTL with a gate fault, and
none of these copies was kept. The bench stops at the first failed check.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failed check
   * - collector, analysis and phase route clocked by a gate whose enable is
       the broadcast gate's alone (closes too early)
     - parked_top
     - ``last park: bank 0 completes with every channel parked``: got
       ``0x40``, expected ``0x5``
   * - a collector request cleared when the last channel parks
     - parked_top
     - the same check: got ``0x50``
   * - collector gated on its own work, with the strobe term one cycle late
       (opens too late)
     - parked_top
     - the same check: got ``0x0``
   * - ``IRQ_STATUS`` clocked by a gate that opens for events and running
       channels only
     - parked_top
     - ``first access: IRQ_STATUS bit 0 cleared by the first write after the
       park``: got ``0x1``, expected ``0x0``
   * - the top's BIST engine behind the early gate
     - mbist
     - ``finding 3: every engine reports done``: got ``0x1e``, the BIST from
       reset that comes before the new case

With the new cases the function checks read 99.1% of lines, 98.6% of
branches, 29 of 30 mutants and 19 of 20 in control logic, with the two
survivors listed above. All ten runs take 27.7 s of simulation together.

Not checked: the first-record cases alone on a faulty copy, since every
fault that breaks them stops the run earlier at the waiting-records check,
and the BIST case after the park alone, for the same reason. Scan shift
through gated flops and a reset with the gate closed are left to the
gate-level checks.

Work gate cases, second set
---------------------------

We added port-level cases for findings W-2 and W-3 of the design review and a
case for a host read against the analysis unit's result writes, and we ran
scratch faults that show the first-record and BIST-after-park cases failing on
their own. The runs are still the ten above. The new gate cases come at the
end of ``parked_top``, after the others, so that the earlier cases keep their
timing.

.. list-table::
   :header-rows: 1

   * - Run
     - What is checked
   * - parked_top
     - Data channel 1, whose pilot is parked, has flagged its missed pilot
       word. Its ``CH_IRQ_MASK`` bit 0 is set while channel 3 runs for 300
       cycles, so ``IRQ_STATUS`` bit 3 is pending when channel 3 parks last.
       2,000 cycles later ``CH_IRQ_MASK`` masks it off, and ``IRQ_MASK`` is
       written 0x37, 0x3F, 0x37 and 0x3F over the pending bit.
   * - parked_top
     - With every channel still parked, ``IRQ_STATUS`` bit 3 is cleared, a
       ``CH_IRQ_MASK`` write sets it and ``irq`` again, a clear of
       ``IRQ_STATUS`` alone leaves it set, and ``CH_STATUS`` then
       ``IRQ_STATUS`` clear it.
   * - collisions (at the end)
     - Channel 0 dumps every 341 chips for 72 records. For record n the host
       reads the record's bank back to back, one read every 50.5 cycles, from
       150 + n to 1,400 cycles after the dump, so the reads take 72 different
       offsets against the slot's result writes. Header, dump number and code
       power of each slot are then read and compared with the model.

For each mask and clear write the bench requires ``irq`` to change exactly
once, at a ``clk`` cycle between the start of the write and its end, and to
hold for 200 cycles. ``irq`` is the registered AND of ``IRQ_STATUS`` and
``IRQ_MASK``, so it follows the register within the handshake.

Result on the present RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cda_top.toml --only design,bench``: 14 of 15 bench items
pass, ``parked_top`` and ``mbist`` among them, and ``collisions`` fails at the
new case, on the 33rd record::

    result write: code power of channel 0 dump 33 (bank 0 slot 2, stamp 362625)
    is 0x0, model 0x47a2575cd, host reads from 182 cycles after its dump

The squarer clears its sum in every cycle outside the squaring state, the
first write cycle included. When a host read of the same bank takes that
cycle, the arbiter refuses the analysis, and the retried write stores 0. The
case stays in as the failing case for the fix. On a scratch copy whose squarer
holds its sum in the write state, all 72 records pass, and ``collisions`` then
takes 10.3 s instead of 2.7 s.

Failing demonstrations
~~~~~~~~~~~~~~~~~~~~~~

Each fault was made in a scratch copy of the RTL, outside the repository.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failed check
   * - work gate without the ``run`` term
     - all ten
     - none in nine runs. In ``regs`` the RTL assertion ``a_work_route``
       stops the run first, on a phase word sent while the gate is closed.
   * - gate stuck closed, except for BIST, after its first closed spell of
       25,000 cycles
     - parked_top
     - ``bench: fewer than 2 records of channels 0011 within 16000 cycles``,
       the direct enable after the long spell
   * - the same from the second such spell
     - parked_top
     - ``bench: fewer than 2 records of channels 1000 within 16000 cycles``,
       the timed start of channel 3
   * - work gate without the ``bist_active`` term
     - mbist
     - none
   * - the store's slot pointers cleared while BIST runs
     - mbist
     - ``mbist after park: STORE_STATUS as before the test``: got ``0x0``,
       expected ``0x20``
   * - ``ch_irq`` pin registers on the work clock
     - parked_top
     - ``channel irq: IRQ_STATUS bit 3 cleared after CH_IRQ_MASK masked it``:
       ``irq`` changed 0 times during the write
   * - ``IRQ_MASK`` bits [5:2] seen by ``irq`` through a copy on the work clock
     - parked_top
     - ``mask while parked: IRQ_MASK bit 3 cleared``: ``irq`` changed 0 times
       during the write

With the stuck-gate faults the RTL assertion ``a_work_collector`` fired
first, so the four work gate assertions were removed from those two copies.

Without ``run`` the gate still opens in time for every record, because the
``ep_in`` pin registers are on the ungated strobe route and open the gate
through the collector's busy term. Only a phase word sent while the gate is
closed is lost, and we did not run ``regs`` on that copy without the
assertions, so whether a bench check there sees it is open. Without
``bist_active`` nothing changes at the ports, because no unit behind the gate
takes part in memory BIST. The
store, the BIST engines and their pin registers are all ungated. The
after-park BIST case therefore answers only faults in ungated logic, such as
the slot pointer fault above.

Not checked
~~~~~~~~~~~

* A collector write in the analysis unit's first result write cycle, since
  one channel alone never gives one.
* Why ``first records: channel 0 before channel 1, since channel 3 was served
  last by the withdrawn grants`` failed on the present RTL when the IRQ_MASK
  case ran 2,000 cycles after ``bank_at_last_park``. We moved the new cases to
  the end of the run. The cause was found later (``runs/parked_top_order.rst``):
  at that timing channel 0's short run made an opening dump whose withdrawn
  grant served channel 0 last, and the check's expected order was wrong. The
  corrected check and a case with channel 0 served last are in the patched
  bench of release 1.1 (``eco/4_bench_order.patch``).
* Mutants and coverage with the new cases. ``--only bench,mutants,coverage``
  stops both at the failing ``collisions`` run (``with no mutant on, run
  test=collisions of cda_tb does not pass``), so the figures earlier in this
  record are still those of the bench before this set.
