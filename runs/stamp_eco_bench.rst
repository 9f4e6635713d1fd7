Bench run for the release 1.1 stamp rule
========================================

Release 1.1 changes one rule at the dump collector. A strobe loads a channel's
stamp only when it also raises the channel's request, that is when
``ch_parked`` was low at the pin in the cycle before (interface
specification, section "Dump collector and store"). The RTL change is
``eco/1_collector_stamp.patch``. We added the bench run ``stamp``
(``+test=stamp``) and a change to the reference model as two more patches,
``eco/2_model_stamp.patch`` and ``eco/3_bench_stamp.patch``. The 1.0 RTL,
bench and model are not edited.

The model
---------

The model gave each record the cycle of the channel's own dump plus the strobe
route. For a parked data channel this is already the 1.1 stamp, since a parked
channel makes no dump in the model. It knew nothing of the collector, however,
so it could not say which stamp a record gets when another strobe of the
channel raises a request before the record's first word. That happens when an
unparked channel dumps again before its grant, and when a pilot strobe reaches
a data channel that has stopped taking samples but whose ``ch_parked`` has not
yet risen.

The patch keeps, for every channel, the cycle of each strobe at its ``ep_in``
pin and the spans in which its ``ch_parked`` pin is low. ``ch_parked`` falls 3
cycles after the start cycle and rises 9 cycles after the end of the pilot
route that the model already kept. ``collector_stamp(ch, cycle)`` then gives
the stamp of a record whose first word arrives in that cycle, which is the
latest strobe up to it that raised a request. The record's own header is
unchanged. The bench takes its expected stamps from ``collector_stamp`` at a
cycle when every record of the case is in and no strobe can come first,
because the samples are held.

The model does not cover a rise of ``ch_en`` during parking (the 4-cycle
``ch_parked`` pulse) or a park during a record being sent, where ``ch_parked``
waits for ``dmp_last``. The run avoids both.

The run
-------

Channel 2 is a pilot and channel 3 its data channel, both on 2-chip
integrations. The pilot runs at 256 samples a chip up to its second record
dump (T below), and its code rate is then raised to 16 samples a chip, so its
next dumps follow at T + 32 and T + 64. Channels 0 and 1 start an eighth into
their first chip, so their opening dump comes INT_CHIPS + 1 chips after the
start. A copy of the model, run ahead of time, sets their INT_CHIPS so that
the opening falls on T or up to 15 cycles before it. The collector therefore
serves channel 0 and channel 1 first with grants that see no record and are
withdrawn (57 cycles each), then the pilot, then channel 3. The samples are
held after the last pilot dump that the case wants, until every record is in.

The pilot's own record is the one of dump T with the stamp of its latest dump,
so it was still waiting then, and channel 3's record is stored after it. This
shows at the ports that channel 3's record waited over those pilot dumps.

.. list-table::
   :header-rows: 1

   * - Case
     - Set-up
     - Expected stamp
     - 1.0
     - 1.1
   * - Parked data channel, pilot dumps once
     - ``ch_en`` of channel 3 falls at its pin in the cycle of its own dump
       T, ``ch_parked`` rises at T + 20, pilot dumps at T + 32
     - T (6107)
     - fail, 6139
     - pass
   * - Parked data channel, pilot dumps twice
     - as above, pilot dumps at T + 32 and T + 64
     - T (6111)
     - fail, 6175
     - pass
   * - ``ch_parked`` rises in cycle t - 1 of a pilot strobe
     - ``ch_en`` falls at T + 11, ``ch_parked`` rises at T + 31, pilot
       dumps at T + 32
     - T (6107)
     - fail, 6139
     - pass
   * - ``ch_parked`` rises in cycle t of a pilot strobe
     - ``ch_en`` falls at T + 12, ``ch_parked`` rises at T + 32, pilot
       dumps at T + 32
     - T + 32 (6135)
     - pass
     - pass
   * - Unpark in the cycle of a pilot dump
     - channel 1, a data channel of pilot 2, unparks with ``ch_parked``
       falling at its pin in cycle t - 1 of a pilot dump at t
     - first record is dump 1 with the stamp t + 512 of the next pilot dump
       (4527)
     - pass
     - pass
   * - Second dump before the grant
     - the pilot's record of T in each of the first four cases
     - its latest dump before the samples are held, dump number of T
     - pass
     - pass

Every case prints a ``CHECK`` line with the stored record and the expected
stamp, and a failed check adds the stamp read and the stamp expected.

We could not produce the park against the channel's own strobe at the
boundary of the table's second case. A channel's own strobe comes from a
sample it has taken, and reaches the collector at least 7 cycles before its
``ch_parked`` rises, so such a strobe always requests and stamps. The nearest
timing is the park in the cycle of the own dump in the first row. The boundary
itself is checked with the pilot's strobe at the parked data channel (rows
three and four).

Results
-------

The runs used ``signoff run signoff/cda_top.toml`` in copies of the worktree
whose ``rtl/``, ``tb/`` and ``model/`` had the patches applied and whose
``design.json`` had ``+test=stamp`` added to the bench runs:

* 1.0 RTL (patches 2 and 3 only): ``--only design,bench -j 1``
* 1.1 RTL (all three patches): ``--only design,bench,coverage,mutants -j 3``

The 1.0 run fails in ``stamp`` only, and every other run passes on the 1.0 RTL
with the changed model::

   FAIL  bench        15 of 16 items passed, 546 s
           fail run/test=stamp: %Error: cda_tb_pkg.sv:67: Assertion failed in cda_tb_pkg.fail: stamp: one pilot dump: channel 3's record parked at 6107: got 0x17fb, expected 0x17db

The sign-off stops a run at its first error. The same bench binary run again
with ``+verilator+error+limit+1000`` gives every case on the 1.0 RTL::

   CHECK stamp: one pilot dump: channel 3's record parked at 6107: channel 3 dump 2 (bank 0 slot 3, stamp 6139), expected stamp 6107
   CHECK stamp: two pilot dumps: channel 3's record parked at 6111: channel 3 dump 2 (bank 0 slot 3, stamp 6175), expected stamp 6111
   CHECK stamp: ch_parked one cycle before the pilot dump: channel 3's record parked at 6118: channel 3 dump 2 (bank 0 slot 3, stamp 6139), expected stamp 6107
   CHECK stamp: ch_parked in the cycle of the pilot dump: channel 3's record parked at 6115: channel 3 dump 2 (bank 0 slot 3, stamp 6135), expected stamp 6135
   CHECK stamp: unpark: channel 1's first record: channel 1 dump 1 (bank 0 slot 2, stamp 4527), expected stamp 4527
   CHECK summary of stamp: 151 checks, 558 register accesses (longest 12 reg_clk cycles), 6 slots read, 0 compared with the model, 3 failures
   BENCH FAIL

On the 1.1 RTL all eleven runs pass, ``stamp`` with these lines::

   CHECK stamp: one pilot dump: the pilot's waiting record carries its latest dump: channel 2 dump 2 (bank 0 slot 2, stamp 6139), expected stamp 6139
   CHECK stamp: one pilot dump: channel 3's record parked at 6107: channel 3 dump 2 (bank 0 slot 3, stamp 6107), expected stamp 6107
   CHECK stamp: two pilot dumps: the pilot's waiting record carries its latest dump: channel 2 dump 2 (bank 0 slot 2, stamp 6175), expected stamp 6175
   CHECK stamp: two pilot dumps: channel 3's record parked at 6111: channel 3 dump 2 (bank 0 slot 3, stamp 6111), expected stamp 6111
   CHECK stamp: ch_parked one cycle before the pilot dump: channel 3's record parked at 6118: channel 3 dump 2 (bank 0 slot 3, stamp 6107), expected stamp 6107
   CHECK stamp: ch_parked in the cycle of the pilot dump: channel 3's record parked at 6115: channel 3 dump 2 (bank 0 slot 3, stamp 6135), expected stamp 6135
   CHECK stamp: unpark: channel 1's first record: channel 1 dump 1 (bank 0 slot 2, stamp 4527), expected stamp 4527
   CHECK summary of stamp: 151 checks, 558 register accesses (longest 12 reg_clk cycles), 6 slots read, 0 compared with the model, 0 failures
   BENCH PASS

In the withdrawn-grant cases the pilot's first word reached the collector 120
cycles after T and channel 3's 147 cycles after T, so the second pilot dump at
T + 64 had 56 cycles of margin. The run simulates 316 us and took 0.3 to 0.7 s
of wall time.

Coverage and mutants on the 1.1 RTL with the eleven runs, against the top's
figures before the change:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - 1.1 with ``stamp``
     - Bar
   * - Lines
     - 99.09 %
     - 99.09 %
     - 90 %
   * - Branches
     - 98.62 %
     - 98.62 %
     - 90 %
   * - Mutants over all modules
     - 27 of 30
     - 27 of 30
     - 26
   * - Mutants in control logic
     - 19 of 20
     - 19 of 20
     - 14
   * - Bench time, all runs
     - 26.5 s (ten runs)
     - 26.9 s (eleven runs)
     - 40 s

No figure dropped. The survivors are 2, 13 and 25 over all modules (the
phase route's work-clock request stuck at 1, twice, and one bit of the
broadcast Q sample stuck at 1) and 106 in control logic (the divider's
``SETUP`` arm), none of them in the collector. The bench time is the
sign-off's ``rtl_simulation_s`` on a machine that another sign-off run was
also using.

What was not run
----------------

* The mutant draw on the 1.0 RTL with the new run, so we do not know whether
  ``stamp`` catches a mutant that the other runs leave.
* The gate-level runs and the ECO's own sign-off configuration, which are not
  part of this change.
