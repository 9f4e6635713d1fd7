Coverage and mutant survivors of the testbench
==============================================

We measured how much of the RTL the nine testbench runs reach, added checks
for the reachable lines and branches that no run took, and looked again at the
two mutants that the last runs left alive. Every run still compares what it
reads with the reference model or with a rule of the interface specification.
Commands, all at ``NUM_TAPS`` 16 and with four threads:

* ``signoff run signoff/cda_top.toml --only coverage`` on 70c66e3 (before)
  and on 821d445 (after)
* ``signoff run signoff/cda_top.toml --only lock,design,bench,mutants`` on
  70c66e3
* ``signoff run signoff/cda_top.toml --only lock,design,bench,mutants,coverage``
  on 821d445 (after), which passed every one of the five checks

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (70c66e3)
     - After
     - Bar
   * - Lines
     - 98.40 % (2,271 of 2,308)
     - 99.09 % (2,287 of 2,308)
     - 90 %
   * - Branches
     - 96.26 % (1,183 of 1,229)
     - 98.62 % (1,212 of 1,229)
     - 90 %
   * - Mutants over all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - Mutants in control logic
     - 19 of 20
     - 19 of 20
     - 14
   * - Bench time, nine runs
     - 23.1 s
     - 26.5 s
     - 40 s

The bench times are the sign-off's ``rtl_simulation_s`` figure from the
bench step of each run, on a machine that other jobs also use, which moves them by a few
seconds. The nine runs built the same way and run one after another on a
quieter machine took 19.9 s after the changes.

Checks added
------------

We put the faults in the last column by hand into copies of the RTL, at most
four to a copy and each on a path that only its own check reaches, and saw
the check fail on each. The paused IR scan, the update straight after a
capture and the plain start and park by a ``CH_ENABLE`` write were not run
against a fault.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Reaches
     - Fault that made it fail
   * - ``mbist``
     - IR and DR scans that stop in Pause-IR and Pause-DR and go back to
       Shift, and Update straight after Capture, give IDCODE, BYPASS and
       the captured 0001 as when unbroken
     - Pause and Exit2 states, Capture to Exit1 of the TAP
     - Pause-DR left after one cycle
   * - ``resets``
     - With ``test_mode`` high, ``CYCLE`` is exactly 2 ahead of the same
       read without it, the reads placed 100 ``reg_clk`` periods apart so
       that they fall at the same distance from the release of ``rst_n``
     - the reset bypass of the synchronizers
     - bypass removed
   * - ``regs``
     - A host write of ``CH_ENABLE`` starts and parks a channel. A write
       taken in the copy cycle is lost. A write one to five cycles after
       the copy gives ``ch_en`` a pulse of that length, which must leave
       ``DUMP_COUNT`` as it was below 4 cycles and clear it from 4 on
     - host writes of ``CH_ENABLE``, the fall of ``ch_en`` while starting
     - host write given priority over the copy, and the start no longer
       cancelled by the fall
   * - ``regs``
     - Sixteen starts four chips before a code epoch, the first
       integration one sample longer each time, so that the first record
       meets the end of the withdrawn opening grant. All 16 records are
       stored, none dropped, each equal to the model
     - a first word in the 8 cycles after a withdrawn grant
     - first word ignored in that window
   * - ``pilot_data``
     - Engine overrun sweep without ``loop_en`` (dumps every 77 or 78
       cycles against runs of 78), 16 records against the model
     - a dump in the commit cycle of a run without the loops
     - that dump dropped
   * - ``pilot_data``
     - A constant full-scale input on an 8-chip memory code with 2-chip
       integrations and 16 samples an eighth, so the early and late taps
       cancel exactly in some integrations. The code error must be
       -32,768, 0 (zero divisor), 32,767 and 0 in turn, the cancelling taps
       exactly 0, and every record equal to the model. A second channel
       mixes the same input with a carrier turning once in 1,024 samples
     - both saturation arms of the divider, its zero divisor, mixer
       saturation on both rails
     - positive saturation of the quotient removed, and the mixer's I
       rail wrapping above 511 instead of saturating

Lines and branches left
-----------------------

The 21 lines and 17 branches still not reached are listed below. All but one
cannot be reached from the pins, and we propose a coverage exclusion for each
of those. The configuration is not changed by this work.

.. list-table::
   :header-rows: 1

   * - Module
     - Text in the uncovered list
     - Why no input reaches it
   * - ``cda_chan_park``
     - ``default: begin``
     - two of the eight state codes are unused and no transition leads to them
   * - ``cda_chan_regs``
     - ``default: begin``
     - one of the four bus state codes is unused
   * - ``cda_code_gen``
     - ``default:              ;``
     - the only kind left is the first primary fetch, which is made in the
       start cycle, and the case is in the branch that start skips
   * - ``cda_dump_streamer``
     - ``(select <= IW'(LAST))``
     - the word index stops at the last word of a record
   * - ``cda_engine``
     - ``default: begin``
     - two of the 32 state codes are unused
   * - ``cda_mbist``
     - ``if (start_rise) begin``
     - the sequencer's clock gate is open in IDLE only with a start edge,
       and ``scan_en`` is held low in functional simulation
   * - ``cda_mbist``
     - ``default: begin``
     - one of the eight state codes is unused
   * - ``cda_mbist``
     - ``if (int'(port_pipe[READ_LATENCY]) < NUM_PORTS) begin``
     - the port index never passes the last port
   * - ``cda_mbist``
     - ``read_word != {DATA_WIDTH{read_expect}}``
     - a fail needs a defective SRAM word, which the RTL models never have
   * - ``cda_analysis``
     - ``default: begin``
     - one of the eight state codes is unused
   * - ``cda_dump_collector``
     - ``state <= last_in ? HEADER : RECEIVE;``
     - a record's first word is never its last, because every record has
       ``NUM_TAPS + 5`` words (both lines with this text)
   * - ``cda_dump_collector``
     - ``default: begin``
     - three of the eight state codes are unused
   * - ``cda_reg_port``
     - ``default: begin``
     - three unused port state codes, and all four clock-side codes are used
   * - ``cda_top_regs``
     - ``if (!host_req) begin``
     - the register port lowers ``host_req`` at the edge at which the state
       leaves ACK, and both reset with ``rst_n``, so it is always low in
       WAIT_LOW
   * - ``cda_top_regs``
     - ``default: begin``
     - three of the eight state codes are unused
   * - ``cda_tap``
     - ``default:          state_next = TEST_LOGIC_RESET;``
     - all 16 state codes are used
   * - ``cda_atan_rom``, ``cda_sincos_rom``
     - ``default:``
     - every index value is listed

One branch is reachable but stays uncovered. ``cda_reg_port.sv`` line 137
(``end else if (!cross_ack_seen) begin``, else arm) is taken only by a host
that lowers ``reg_req`` for a single cycle after ``reg_ack`` and raises it
again before it has seen ``reg_ack`` low. The specification forbids that,
and gives no outcome to check, so no run does it.

Mutant survivors
----------------

The mutant draw did not change, and the same two mutants survived:

.. code-block:: text

   survivor 24 (all): rtl/top/cda_broadcast.sv:65: u_broadcast.bc_q[9] stuck at 1 in 'if (mid_valid) begin'
   survivor 105 (control): rtl/channel/cda_divider.sv:60: the arm 'SETUP: begin' is never taken,
     in the logic of u_chan3.u_engine.u_divider.step

We found no test that can catch either, because neither changes an output.

* Mutant 24, ``cda_broadcast.sv`` line 65: ``bc_q[9]`` loads 1 instead of
  holding when ``mid_valid`` is low. The pin registers take ``bc_valid`` from
  the same ``mid_valid`` in the same edge, so the wrong bit is on the partition
  pins only in cycles in which ``bc_valid`` is low there, and the next valid
  sample overwrites it. Inside the channel every consumer of the sample is
  qualified by the registered valid: the generator's ``sample_used``, the
  alignment delay's valid pipe, the mixer's valid pipe, and the correlators
  and waveform feed, which add a term only when it is valid. The bit never
  reaches a register that matters or a top port, so the mutant is equivalent.
  The tool's proof does not finish on the whole design.
* Mutant 105, ``cda_divider.sv`` line 60: ``step`` is not cleared in SETUP.
  ``step`` is 0 after reset and after every complete division, because it
  wraps from 15 to 0 in the last DIVIDE cycle, and the saturated and
  zero-divisor paths leave it at 0. It could be nonzero in SETUP only if
  ``go`` came during DIVIDE. ``go`` is the engine's SUM state, which a run
  reaches only after three CORDIC runs, far more than the 17 cycles a
  division takes, and a division cut by an abandoned run or a park finishes
  in the first cycles of the next run, because the divider shares the
  engine's clock gate. The mutant is equivalent. The tool's proof timed out.

Open points
-----------

* The record reader's ``stop`` does not stop its polling loop under the
  simulator: its ``running`` flag reads 0 right after the loop starts, so
  ``stop`` returns at once and a later ``start_reader`` adds a second loop.
  Two loops took the same slot twice when ``integration`` restarted the
  reader, which is why the late-record sweep reads the store directly in
  ``regs``, where no loop was started. The runs that restart the reader
  (``collisions``, ``park``) pass, but they may poll with two loops.
* The exclusions above are proposals. Until they are in the sign-off
  configuration, the figures above count these lines as uncovered.

Partition bench from random starts, record reader and partition mutants
-----------------------------------------------------------------------

The partition's sign-off runs the same nine runs with ``u_chan0`` as the
synthesized and the final netlist, each from three random starts and from all
ones. Its earlier run failed ``mbist`` (status 0x21 before the first start,
and IDCODE not selected after ``trst_n`` on two seeds) and ``resets``
(Capture-IR of the TAP reading 0). Its own draw of 30 mutants caught 25.

Resets from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench held ``rst_n`` low from time zero and left ``trst_n`` and
``reg_rst_n`` without a starting value. A two-state simulator that fills the
registers with random values then sees no falling edge, so a flop with an
asynchronous reset keeps its random value unless its clock ticks during the
reset. The top's BIST engine sits behind a clock gate that stays closed, and
the bench stops ``tck`` while ``trst_n`` is low, so both kept random state.
Silicon clears on the level, so the bench was at fault.

* ``power_up`` drives all three resets high for 200 ns and then asserts them.
  200 ns is 5 ``reg_clk`` periods, enough for the synchronizers to shift in
  ones, and 23 ``clk`` periods to within 15 ps, so every run keeps the clock
  phases at the release on which its checks were placed. A first try with
  160 ns moved them, and the waveform-read interrupt check in ``resets`` then
  failed because its read no longer met a binned sample.
* ``trst_n`` and ``reg_rst_n`` start high in their interfaces, and the
  register port's protocol checks start at the first reset.

Every existing check is kept. Results of
``signoff run signoff/cda_channel.toml --only gatesim,mutants`` on 3ae80b8:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Starts
     - Runs passed
   * - ``1_synth.v``
     - seeds 1 to 3, all ones
     - 36 of 36
   * - ``6_final.v``
     - seeds 1 to 3, all ones
     - 36 of 36

The check still reports ``FAIL  gatesim 18 of 19 items passed``, and the
failing item is the pending row for ``cda_channel:gatesim``, which must now be
removed. The nine runs also pass on RTL with the new bench.

Record reader
~~~~~~~~~~~~~

The open point above is closed. The simulator dropped the ``running = 1``
at the start of the polling loop, because the same task clears the flag
later, so ``stop`` saw 0 and returned at once. The loops are now counted up
and down, a new loop takes over from a running one after its current poll,
and ``stop`` waits until no loop is left. The reader fails when a second loop
polls, and when it reads a slot twice before its bank is released.

We planted the fault in a copy of the bench (``stop`` returning at once and
``run`` not taking over), and ``park`` failed with
``record reader: 2 polling loops`` and
``store: slot 4 of bank 0 read twice before the bank was released``.

Partition mutants
~~~~~~~~~~~~~~~~~

.. code-block:: text

   survivor 9 (all): rtl/channel/cda_chan_regs.sv:222: u_regs.cfg_rdata[12] stuck at 1 in 'if (take) begin'
     (Yosys's $mux, pin A, bit 12 of 32)
   survivor 19 (all): rtl/common/cda_sram_1p_512x32.sv:18: u_core.u_mem.u_gate.gated_clk inverted at pin
     A_BIST_CLK of u_core.u_mem.u_sram.u_macro
   survivor 25 (all): rtl/channel/cda_engine.sv:370: bit 7 of a constant inverted in
     'end else if (dump_pulse) begin', in the logic of u_engine.window
   survivor 28 (all): rtl/channel/cda_engine.sv:370: u_core.rec_theta[19] stuck at 1 in
     'end else if (dump_pulse) begin', in the logic of u_engine.theta_hold
   survivor 30 (all): rtl/channel/cda_code_gen.sv:226: 'mark_age < 3'(MARK_LAG)' stuck at 0,
     in the logic of u_core.u_gen.mark_rate

* Mutant 25 opens the pilot window at 128, so a data run with no pilot word
  ends 128 cycles early. ``pilot_data`` now also runs channel 1 as a data
  channel with no pilot named and dumps every 200 cycles. Every run waits
  for the whole window (267 cycles), so each later dump abandons it, and the
  records, the overrun flags (15 of 16) and ``CH_STATUS`` bit 4 are compared
  with the model. With the mutant put into a copy of the RTL by hand, 0 of 16
  records were flagged and records 2 to 16 differed from the model.
* Mutant 9 is equivalent at the top's ports. It changes pin A of the hold
  arm, so bit 12 of ``cfg_rdata`` goes to 1 in the cycles after an access
  when the bus is idle. Every load that raises ``cfg_ack`` also loads
  ``cfg_rdata`` on the same edge, so the word is right whenever ``cfg_ack`` is
  high. The specification defines ``cfg_rdata`` only with ``cfg_ack``, and the
  top's pin register takes it only then. Reading registers back with bit 12
  set and clear cannot show the mutant, and the bench can see only the top.
* Mutant 19 clocks the code SRAM's BIST port on the falling edge. Every BIST
  access then happens half a cycle early with the same inputs. Writes land
  in the same words. A read's data reaches the read register one access
  early only when the next access is also a read, and March C- with solid
  backgrounds has consecutive reads only in its last element, where every
  word reads 0. At the fall of ``BIST_EN`` the inverted clock gives the macro
  an extra rising edge, but the functional enables are low while
  ``bist_active`` is high, so nothing is accessed. The pass and fail result,
  the contents left behind and every functional access are the same, so no
  test at the pins can catch it. Only a reset in the middle of a test would
  show it, and its outcome is not specified.
* Mutants 28 and 30 are still open. No test was written for them in this
  round.

``signoff run signoff/cda_channel.toml --only bench,mutants`` on e56d2a5:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (3ae80b8)
     - After (e56d2a5)
     - Bar
   * - Mutants over all modules
     - 25 of 30
     - 26 of 30 (86.7 %)
     - 85 %
   * - Mutants in control logic
     - 17 of 20
     - 17 of 20 (85 %)
     - 70 %
   * - Bench, nine runs together
     -
     - 29.2 s, 12 of 12 items
     - 40 s

Mutant 25 is now caught in ``pilot_data``. The check still fails on its
pending row for ``cda_channel:mutants``, which must now be removed. The three
control survivors (92, 99, 109) were not looked at. The top's sign-off was
not rerun with the new bench.

Partition survivors 28, 30, 92, 99 and 109
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We wrote checks for the five survivors that the partition's draw left after
e56d2a5, or looked for the reason that none can see them. Each check was first
seen to fail on the mutant, put by hand into a copy of the RTL outside the
repository, and to pass on the real RTL. The mutant check puts a partition
mutant into the module, so all four channels carry it. Our copies for 30 and
109 changed channel 0 alone, and the mutant check's runs failed with the same
messages.

* Mutant 30 stops the generator from hiding a mark set after the dump sample
  from the record's code rate. Such a mark only comes in a data channel whose
  own marks fall a few samples after its pilot's. ``pilot_data`` now runs
  channel 0 as the data channel of channel 1 on a constant input, with a
  64-chip memory code at four samples an eighth and channel 0 started
  9 eighths behind, so that its own mark falls three samples after every dump
  sample. A ``CODE_RATE`` write between dumps then has to show in the record
  two dumps later, not one. On the mutant::

    MISMATCH channel 0 dump 5 (bank 1 slot 1, stamp 171613) word 20: store 0x0000000040000001, model 0x0000000040000000

* Mutant 28 sets bit 3 of the engine's held carrier phase at every dump. It
  moves the pilot's phase word and the data channel's own phase by 8 of
  65,536, so it only shows where the quarter choice lies within 8 of an
  eighth of a turn. With the same error in both channels the two cancel, and
  the first case (whose quarter check caught a copy with the mutant in
  channel 0 alone) let the mutant check's version pass. A second case gives
  only the pilot a carrier phase with bit 19 clear at the dump: the data
  channel's carrier turns once in each 8,192-sample integration (a code of
  1,024 chips at one eighth a sample) and its first dump comes 11 samples
  after its start, so its phase at every dump is 11 times 2^19. The bench
  reads the estimate and the pilot's phase word from the records, sets
  ``PILOT_OFFSET`` so that the distance is ``0xE004``, and checks that the
  estimate keeps its quarter. On the mutant::

    MISMATCH channel 0 dump 5 (bank 0 slot 7, stamp 225909) word 21: store 0x00043fd9ffa03fd9, model 0x0004ffd9ffa0ffd9

* Mutant 109 leaves the engine's dump pulse out of the reset. A ``rst_n``
  that falls while the pulse is high then stops the channel clock with the
  pulse still set, and the next clock the channel gets is memory BIST, which
  runs the channel clock while the channel is parked. The engine then runs on
  the cleared shadows. ``mbist`` now places ``rst_n`` 17 cycles after the port
  cycle of one of channel 0's dump samples, which is its engine's dump cycle,
  makes channel 0 a data channel with its loops closed, runs BIST and checks
  ``CH_STATUS``, ``CARR_INT``, ``CODE_INT`` and ``irq``. On the mutant::

    reset in a dump: CH_STATUS of channel 0 after BIST, with no dump since rst_n: got 0x1, expected 0x0

  The 17 cycles were measured once by looking at the pulse in a copy of the
  bench. If the latency changes, the case still passes but no longer cuts a
  dump, so it must be measured again.

Two survivors stay. Both arguments below are reasoning, not proofs, because
the tool's proofs do not finish on the partition. We counted in a copy of the
bench how often the ten runs reach each mutated condition in channel 0 (none
reach either), and ran a case made for each in a copy of the bench on the
real and the mutated RTL.

* Mutant 92 keeps a take that was left in bank 1's copy register when the
  channel clock stopped, so correlator 0 of that bank loads its shadow in the
  start cycle. A take is only left there when a data channel gets its pilot's
  dump in the last cycles before its park stops the clock. No record is
  waiting then, because a take is made only when no record is waiting or
  being sent, and the record of the cut take is dropped at start for every
  correlator. The first dump after start makes no take, and the take of the
  second loads every shadow in the same edge as the record toggle, before
  the streamer or the engine reads one. Memory BIST in between runs the
  channel clock and finishes the take on all correlators together, so the
  start never sees it. We parked channel 0, the data channel of channel 1,
  at 240 successive cycles against the pilot's 20-chip dumps. One park left
  the take at start, and the 193 records of channel 0 (correlator 0 and the
  dump number) were the same with and without the mutant.
* Mutant 99 lets port B read a bin that the update one ahead of it still
  holds in the fetch stage. That slot takes its base from the forwarded sum
  in any case. Port A writes in the same cycle only an address other than the
  slot's, since a match on the write stage still stops the read. The data
  reaches the read register when that slot is in the add stage, where it is
  not used, and every slot that does use the register made its own read. The
  register also drives the BIST port, which the macro serves from its own
  pins while BIST is enabled. Back-to-back hits on one bin need a chip rate
  below 0.45 Mcps or a host access to the bin of the sample just ahead of it.
  Channel 0 with waveform binning
  at 0.2 Mcps for 30,000 samples made 4,736 such reads, none on the written
  bin, and all 256 bins equalled the model with and without the mutant. We
  did not add either case to the bench, because neither can fail.

``signoff run signoff/cda_channel.toml --only bench,mutants`` before (593ea01)
and after (50e0001), and the top's draw after:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
     - Bar
   * - Partition mutants over all modules
     - 26 of 30 (86.7 %)
     - 28 of 30 (93.3 %), 28 and 30 caught in ``pilot_data``
     - 85 %
   * - Partition mutants in control logic
     - 17 of 20 (85 %)
     - 18 of 20 (90 %), 109 caught in ``mbist``
     - 70 %
   * - Bench, ten runs together
     - 24.0 s
     - 26.5 s (``pilot_data`` 2.6 to 3.6 s, ``mbist`` 0.8 to 1.0 s)
     - 40 s
   * - Top mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (survivors 2, 13, 25 and 105)
     -
   * - Top coverage, lines and branches
     - 99.1 %, 98.6 %
     - 99.09 %, 98.62 %
     - 90 %

The top's figures come from ``signoff run signoff/cda_top.toml --only
bench,mutants,coverage`` on 50e0001, whose bench took 25.4 s. The bench times
are the sign-off's ``rtl_simulation_s``. The machine was shared during every
run, so they can move by a few seconds. The first
``quarter_edge_and_late_mark`` check was committed before we found that the
mutant check's version of mutant 28 passed it (26 to 27 of 30 on ea0050e), so
its commit message claims more than it caught.
