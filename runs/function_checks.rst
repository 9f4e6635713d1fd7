Function checks on RTL: testbench and mutants
=============================================

``signoff run signoff/cda_top.toml --only lock,design,bench,mutants`` on the RTL
at ``NUM_TAPS`` 16, the command that CI runs. The testbench has nine runs and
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
