Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each looking for one kind of fault and showing each
with a failing case. A second reading of the plan added cases R2-1 to R2-6.
The top's work clock gate, added after the RTL freeze for idle power, was
reviewed from the requirements, the plan and the change alone, which gave
W-1 to W-4. A-1 is a fault found by reading the RTL at that change, and C-1
to C-5 are the layout changes made for margin after the first sign-off. The stamp
rule of release 1.1 and its metal-only ECO were reviewed from the
requirements, the plan, the interface text and the planned patch and ECO
alone, before the ECO was written, which gave E-1 to E-5. The 125 MHz grade
of release 1.2 was reviewed from the requirements, the plan with the grade's
section, its constraints and the release 1.1 layouts timed at 8.000 ns,
before the grade's first layout, which gave G-1 to G-6. For release 1.3 the
testbench was revised to hold at any clock period, and a reviewer who had the
interface specification and the 1.1 and revised benches, but no RTL or model,
looked for weakened checks, which gave B13-1 to B13-5. For release 1.4 a
reviewer who had no part in the partition's repair worked cases through the
changed RTL at the partition's pins, with the interface specification, which
gave P14-1 to P14-3. The
table keeps each finding, the fix and the test or run that covers it. Runs are
the testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Dumps on a fixed cycle grid straddle symbol and secondary-code changes:
       a 10.23 Mcps QPSK channel with 5 kHz Doppler drifts 43.5 chips/s against
       a 115,000-cycle grid and a dump holds half of two symbols.
     - high
     - Dumps fall on the prompt code epoch (and on programmed chip counts within
       the period). A data channel dumps on its pilot's strobe. Records carry
       dump number and cycle stamp.
     - ``integration``: Doppler with data changing at code epochs; every record
       matches the model's sums.
   * - 2
     - Quarter-turn resolution compared a residual phase with the pilot phase,
       so a data loop locked 90 degrees off stays off.
     - high
     - Both channels latch their NCO phase on the same dump sample; the phase
       word carries the full carrier phase; resolution uses own NCO phase plus
       estimate against the pilot's phase plus a programmed offset.
     - ``pilot_data``: data NCO started 90, 180 and 270 degrees off.
   * - 3
     - A parked channel had no clock for its SRAMs, BIST engine, enable
       register or streamer: code loads were lost, BIST never finished, a park
       during a record hung the collector.
     - high
     - These parts stay on the ungated branch behind their own gates; BIST opens
       every gate on the way to an SRAM; parking waits for a started record's
       ``dmp_last``.
     - ``regs`` (code load and waveform read while parked), ``park``, ``mbist``
   * - 4
     - A fourth power of the raw prompt needs 112-bit words and weights dumps by
       amplitude to the fourth.
     - medium
     - CORDIC phase, unit vector at four times the phase, averaged, a quarter of
       the angle.
     - ``pilot_data``: dumps of unequal amplitude, engine estimate against the
       model.
   * - 5
     - 24 taps at 1/8 chip spanned -1.5 to +1.375 chips.
     - medium
     - Prompt plus ``NUM_TAPS`` side taps, half each side.
     - ``workload``: all ``NUM_TAPS + 1`` correlators (17 at 16 taps) against the model.
   * - 6
     - No secondary code, so a pilot's prompt flips at primary code wraps.
     - high
     - Secondary code of up to 1,024 chips in the code SRAM, stepped at code
       epochs, XORed ahead of the delay line.
     - ``integration``: 20-chip secondary code. ``pilot_data``: 100-chip
       secondary code, and one in four code memory words run past each word
       step and the wrap, every record against the model.
   * - 7
     - A channel started mid-run, or a tap bank enabled mid-dump, broke the
       dump schedule.
     - medium
     - A channel starts at its next mark; a bank enable takes effect at a dump;
       a data channel matches pilot words by strobe.
     - ``park``: enable, park and bank change in mid-integration.
   * - 8
     - The partition outline could not stay at 52%.
     - high
     - ``NUM_TAPS`` set to 16 from the trial synthesis, and the outline
       (1,159.7 x 1,504.4 um) sized from its netlist.
     - ``regs``: ``ID`` and the record length give the chosen ``NUM_TAPS``.
       The outline itself is checked by the floorplan check script on the
       placed partition.
   * - 9
     - The SRAM hold budget used the zero-slew table entry and left out the fast
       corner.
     - medium
     - 1.1 ns (1.2 ns on two-port data and masks) at slow and 0.45 ns at fast;
       unused masks and read-only write inputs tied; about 1,000 delay cells.
     - ``regs`` writes and reads every word of one code SRAM and both
       waveform SRAMs at the ``clk`` rate. Hold at slow and fast is checked by
       sign-off on the routed partition (not run yet).
   * - R2-1
     - A data channel started five dumps after its pilot rejected every pilot
       word, because dump numbers were compared.
     - high
     - The pilot word that arrives after the channel's own dump is used; dump
       numbers are carried for the record only.
     - ``pilot_data``: data channel enabled five dumps after its pilot.
   * - R2-2
     - Dumps only at code epochs made 1 ms integration impossible for a
       4,092-chip code at 1.023 Mcps.
     - high
     - Dumps at every ``INT_CHIPS + 1`` chips within a code period and at every
       epoch; the secondary code steps only at epochs.
     - ``integration``: 4,092-chip memory code with 1,023-chip integrations.
   * - R2-3
     - Parking a pilot stopped every dump of its data channel.
     - high
     - The top returns a data channel's own strobe while its pilot is parked;
       parking never waits for a record that has not started.
     - ``pilot_data``: pilot parked while its data channel runs.
   * - R2-4
     - The broadcast clock stopped while channels were still accumulating, so a
       frozen sample entered the bins many times.
     - high
     - ``ch_parked`` output; the broadcast pipeline is gated only when every
       channel is parked.
     - ``park``: all channels parked while accumulating, bins against the model.
   * - R2-5
     - Waveform updates frozen by parking overwrote bins that the host had
       cleared.
     - medium
     - Parking stops binning and drains the pending writes before the gates
       close.
     - ``park``: bins cleared while parked stay cleared after the next enable.
   * - R2-6
     - A gap in the samples during the strobe's lead made the dump early.
     - medium
     - The lead is replaced by an alignment delay equal to the strobe's route, so
       the dump sample is exact whatever the gaps.
     - ``integration``: gaps in ``smp_valid`` around dumps.
   * - L-1
     - A channel restarted after a park mixed a sample left in its alignment
       delay in the start cycle, so its carrier phase started one step ahead.
       Found by the testbench.
     - medium
     - Start clears the mixer's pipeline and holds the carrier NCO at 0, and the
       waveform feed drops the start cycle's sample.
     - ``park`` and ``collisions``: records after a restart against the model.
   * - L-2
     - With the loops closed, a restarted channel's first integration ran on the
       previous run's loop rates, because the NCOs took their rate in the start
       cycle before the engine's rate outputs fell back to the registers. Found
       by the testbench.
     - medium
     - The engine gives the register rates in the start cycle itself.
     - ``collisions``: a restart with the loops closed against the model.
   * - L-3
     - A parking channel stopped binning 17 samples before the sample its timed
       park names, at a point that also depended on the drain. Found by the
       testbench.
     - medium
     - The sample intake closes at the same distance from the fall of ``ch_en``
       as the start opens it, and the rule is in the interface specification.
     - ``park``: all 256 bins after a park between dumps; a park one sample off
       fails.
   * - L-4
     - A record waiting when its channel parked while the collector served other
       channels was never stored, and went out after the next enable with the new
       run's stamp. Found by reading the collector.
     - high
     - A park no longer clears the channel's grant request, so the waiting
       record is granted in turn while the channel stays parked.
     - ``park``: channel 3 parked 20 cycles after a common dump; its record is
       read while it is parked and after the restart no stale record appears.
   * - W-1
     - The work clock stopped one edge after the eighth slot's results were
       written, so a collector ``dump_ready`` never rose and a registered slot
       strobe was seen twice.
     - high
     - The gate stays open for two edges after the last busy cycle, the store's
       slot and completion strobes are decoded from state, and ``dump_ready``
       comes from the store's complete bits.
     - ``parked_top``: four channels park 20 cycles after a common dump with
       three records waiting, and bank 0 completes about 1,600 cycles after
       the last park with ``dump_ready``, ``irq`` and ``IRQ_STATUS``.
       Assertions ``a_work_stored`` and ``a_work_analysis``.
   * - W-2
     - A release or ``IRQ_STATUS`` clear written with the gate closed left
       ``dump_ready`` and ``irq`` high, and an ``IRQ_MASK`` write never raised
       ``irq``.
     - high
     - ``IRQ_STATUS``, ``IRQ_MASK``, ``STORE_STATUS``, the ``dump_ready`` and
       ``irq`` registers and all that feeds them stay on the ungated clock. The
       plan lists the gated flops.
     - ``parked_top``: ``IRQ_MASK`` masks, unmasks and masks again a pending
       ``IRQ_STATUS`` bit 3 with every channel parked, and ``irq`` changes
       once within each write. The first ``IRQ_STATUS`` clear after a park and
       a bank release 4,000 cycles into a parked spell lower ``irq`` and
       ``dump_ready``. Assertion ``a_work_stored``.
   * - W-3
     - With ``ch_irq`` pin registers on the work clock, ``IRQ_STATUS`` bits
       [5:2] stayed set after ``CH_STATUS`` was cleared, or were never set by a
       ``CH_IRQ_MASK`` write, while every channel was parked.
     - high
     - The four ``ch_irq`` pin registers stay on the ungated clock.
     - ``parked_top``: a missed-pilot interrupt of data channel 1 is pending
       when the last channel parks. With every channel parked it is masked
       and cleared, a ``CH_IRQ_MASK`` write sets ``IRQ_STATUS`` bit 3 and
       ``irq`` again, and ``CH_STATUS`` then ``IRQ_STATUS`` clear both. No
       assertion, since the registers are not gated.
   * - W-4
     - Memory BIST from the TAP with every channel parked never reported the
       partitions' results, because their start and status registers were on
       the work clock.
     - medium
     - The ``mbist_start``, ``mbist_done`` and ``mbist_fail`` registers stay on
       the ungated clock, and the top's ``bist_active`` holds the gate open.
     - ``mbist``: BIST with every channel parked from reset, ``MBIST_STATUS``
       bits [4:1], and again after channel 0 has tracked and parked, with
       ``STORE_STATUS`` unchanged and tracking from dump 1 afterwards.
   * - A-1
     - A host read of the dump store in the cycle in which the analysis unit
       first asked to write a slot's code power made the arbiter refuse that
       write, and the squarer's sum was cleared in that cycle, so the retried
       write stored 0 (channel 0, dump 33). Found by reading the RTL after
       the work gate's change, not by the review.
     - medium
     - The squarer keeps its sum through the result writes.
     - ``collisions``: the host reads each of 72 records' bank back to back
       from 150 + n to 1,400 cycles after its dump, and every code power word
       is compared with the model.
   * - C-1
     - The partition grid had Metal5 straps over the SRAMs only. Straps over
       the logic stopped the grid builder (PDN-0179): Metal5 runs parallel to
       the rails, and a strap over a rail of its own net left that rail with
       no via stack.
     - medium
     - Straps of 1.2 um every 52.92 um for each net, midway between two rails
       and joined to TopMetal1; the rails keep their stacks to TopMetal1.
     - ``runs/partition_grid.rst``; ``channel_signoff_8`` (grid, ir, drc,
       lvs).
   * - C-2
     - The partition's channel, bank, engine and waveform gates stood 640 to
       1,380 um from the clock pin, so each gated tree began deep in the core;
       with only those gates pinned, the trunk to the ungated gates grew and a
       parked channel took 24% more power.
     - medium
     - Every clock gate on ``clk`` and the gates behind the channel gate are
       fixed beside the clock pin before the tree is built; the layout check
       bounds their distance and arrival.
     - ``make check-layout-cda_channel`` (root-gates) and its failing case in
       ``make check-layout-bad``; ``runs/root_clock_gates.rst``.
   * - C-3
     - Flat hold from ``smp_i`` to the front end's port registers was
       +0.000 ns at the fast corner, because flat timing counts the inputs from
       the mean clock of every register, 0.19 ns ahead of the top's own.
     - medium
     - The top's hold repair pads the sample inputs for 0.25 ns more.
     - ``make flat-timing``: +0.25 ns on those paths
       (``runs/flat_timing.rst``).
   * - C-4
     - The partition's flow extracted the cuts at the platform's 2 ohms where
       sign-off reads the kit's 20.
     - low
     - Its routed repair and final extraction take the technology LEF's
       values.
     - ``channel_signoff_8`` slack against the flow's final report.
   * - C-5
     - With the work gate, the placer put the analysis unit in the strip
       above the dump SRAMs, and global routing overflowed (1,805 nets across
       1,734 tracks); timing repair also removed the ``rst_n`` port buffer.
     - high
     - An exclusive region east of the SRAMs for the analysis unit, a further
       detailed routing call while violations remain, and the signal ports'
       own nets kept as the port buffers left them.
     - ``top_signoff_9`` (routing, electrical ``port_buffers``, clocks);
       ``runs/closure_margin.rst``.
   * - E-1
     - An unparked channel with 13-chip integrations dumps at cycles 1000
       and 1146 before its grant. The record of 1000 goes out stamped 1146,
       the dump whose own record was lost.
     - medium
     - No fix in release 1.1. The collector would need a flag per channel
       that mirrors the channel's record rule, a register that a metal-only
       ECO cannot add. The interface text gives this outcome, and that such
       cases need dumps closer together than a record's wait for its grant.
     - ``stamp``: the pilot's own record, whose second dump comes before its
       grant (``runs/stamp_eco_bench.rst``).
   * - E-2
     - A parking data channel with a waiting record gets its pilot's strobe
       after its last sample and before ``ch_parked`` rises (s + 5 to the
       rise). The strobe requests and stamps without a record, so the waiting
       record takes its cycle. The first text promised the own dump and
       listed an own-strobe case that cannot occur.
     - low
     - No RTL fix, for the reason of E-1. The interface table now gives this
       case and its outcome instead of the impossible one.
     - ``stamp``: ``ch_parked`` rising in the cycle of the pilot's strobe
       (the strobe stamps) and one cycle before it (it does not).
   * - E-3
     - A data channel parks and restarts while its record waits. The opening
       dump after the start overwrites the stamp, and the grant is not
       withdrawn.
     - low
     - No RTL fix, for the reason of E-1. The interface table gives the
       outcome.
     - Interface text, stamp table; not run as a bench case.
   * - E-4
     - Each stamp bit reads the enable in both polarities, but the planned
       ECO cut one node per channel, which would leave one polarity ungated
       (a parked strobe would then load 0, or ``cycle | stamp`` on channel
       2).
     - high
     - The ECO script walks each channel's enable tree from the ``ep_in``
       pin register and cuts every pin that serves only that channel's
       stamps, both polarities and the mux pins on shared nets (17 pins on
       channel 0), and logs them. Sign-off's equivalence check compares the
       ECO netlist with the patched RTL synthesized afresh.
     - ``cda_top_eco`` whole run: equiv; ``doc/eco.rst``.
   * - E-5
     - The new arc from ``parked[c]`` to the stamp registers had no hold
       figure, and rerouting the changed nets whole changes paths that the
       plan did not time (the partition's ``ep_in`` pins, the work gate's
       enable, the scan path).
     - low
     - Sign-off times every mode at both corners on the ECO layout, and the
       ECO's report gives setup and hold of the new paths. Nets other than
       the changed ones keep their released wires unless the router had to
       move them to make room.
     - ``cda_top_eco`` whole run: slack in every mode; ``doc/eco.rst``.
   * - G-1
     - The grade never shows a dump at 1 ms. The bench counts 115,000 cycles,
       which is 0.920 ms at 8.000 ns, and the limits' goal holds the figure at
       exactly 115,000. A 1 ms dump at 125 MHz is 125,000 cycles.
     - medium
     - None in the design, which counts in cycles: the host programs the
       integration in chips and the code NCO for its sample rate (plan,
       "125 MHz grade"). The testbench and the goal are the specification's
       and stay as released, so the 1 ms integration at 125 MHz is not shown
       by a run in release 1.2. In release 1.3 the bench programs the NCOs
       for the run's sample rate and the grade's goal is 125,000 cycles.
     - Release 1.2: not run (``workload`` at ``+period_ns=8.0`` gave
       115,000). Release 1.3: ``workload`` at ``+period_ns=8.0`` gives
       125,000 (``runs/bench_1_3.rst``).
   * - G-2
     - The top's root clock gates are held to the partition's insertion
       limits, but the tree builder clocks a shallow gated branch late to
       balance it against the top's registers at about 2.9 ns: 1.35 ns at the
       work gate and 1.67 ns at the broadcast gate in the first build.
     - medium
     - Clock buffers right behind each root gate (two behind the work gate,
       five behind the broadcast gate, two behind the partition's waveform
       input gate), so that the delay stops with the gate and the gate is
       clocked near the root: 0.90 and 0.95 ns at the top, 0.69 ns in the
       partition.
     - ``make g125-signoff-own``: layout check, root gates of both levels,
       and the top's failing case.
   * - G-3
     - The top counted each partition at 45 mW, 1.25 times its power at
       115 MHz. At 125 MHz that is about 49 mW.
     - low
     - The top's configuration counts the partition at 1.25 times the
       grade partition's own sign-off power.
     - ``cda_top_g125`` whole run: ir.
   * - G-4
     - The SRAM read budget took 0.2 ns for the capture flop's setup. The
       scan flop needs 0.32 to 0.34 ns, so 0.33 ns, not 0.5 ns, remain for
       wire and skew.
     - low
     - Plan corrected. Every SRAM read path is timed by sign-off in every
       mode.
     - ``cda_channel_g125`` and ``cda_top_g125`` whole runs: slack.
   * - G-5
     - In shift mode the bound from the ``rst_n`` port outranks the
       partitions' half of the reset's bound, so the top could take 6.45 ns
       to a partition's ``rst_n`` pin.
     - low
     - The grade's top constraints bound ``rst_n`` from the port to the
       partitions' pins at 4.00 ns as well.
     - ``cda_top_g125`` whole run: slack in shift, path delay group.
   * - G-6
     - The clock-slew check fails only over 1.0 ns, while the kit limits the
       SRAMs' clock and input pins to 0.595 ns at slow.
     - low
     - None in the own check: sign-off's electrical check holds every pin to
       its Liberty limit, the SRAM pins included, and the own check measures
       the requirement's clock-path limit.
     - ``cda_*_g125`` whole runs: electrical. ``check-clock-slew-*``.
   * - B13-1
     - The revised ``collisions`` run let the store drop records where release
       1.1 required none: the scoreboard allowed missing records of channels
       0 to 2, and "no record dropped with four together" and "result write:
       no record dropped" compared the drop counter with totals taken from
       the design's own stored records and counter. The drops came from the
       revision's placed integrator reads, made while the reader was still
       paused.
     - high
     - The three 1.1 checks are restored as they were (every record reaches
       the store, the counter is 0 with four together and at the result
       write). The reader now stops only around each placed read, and two
       checks are added: no record dropped while the reader paused, and the
       bank rule, from the cycles of the host's releases, needs no drop.
     - ``collisions`` at 8.000, 8.695, 7.99 and 8.30 ns with six start
       phases (``runs/bench_1_3.rst``).
   * - B13-2
     - "A CARR_INT read is in flight at the port in the cycle of an engine
       update" shows only that the update fell within the 40 to 50 cycles of
       the request at the port, not that the clock side served the read in
       the update's cycle.
     - low
     - None in the bench. The clock side takes the access in one cycle of
       that span, which the port does not show, and the specification says
       that the host must not rely on access time. The read's value is still
       checked against the values that the model held in the span. Listed as
       a weakness.
     - ``collisions``: reached for both registers in every run.
   * - B13-3
     - The second engine-overrun trial of ``pilot_data`` asked for dumps
       84.8 cycles apart where release 1.1 had 84.836, which made "at least
       2 flagged" easier to meet.
     - low
     - The trial asks for 84.836 cycles again, given as a length in cycles.
     - ``pilot_data``: 3 of 16 records flag an overrun at every period.
   * - B13-4
     - Some wait limits grew by up to 0.6% at 115 MHz, and the workload's
       shrank from 300,000 to 299,000 cycles.
     - low
     - None needed. They limit how long the bench waits, now as times, and
       no run comes near them.
     - Every run at both periods.
   * - B13-5
     - The revision had no record of its changes, reasons and check counts.
     - low
     - ``runs/bench_1_3.rst``.
     - Not a run.
   * - P14-1
     - Memory BIST on a parked channel finished the engine run that the park
       had abandoned: a data channel without pilot words parked before its
       run's commit, its CH_STATUS cleared while parked, read 0x1 with
       ``ch_irq`` high after a BIST start, and with ``loop_en`` ``CARR_INT``
       and ``CODE_INT`` changed while parked. BIST opens the channel clock,
       and the engine's gate let the frozen run go on.
     - medium
     - The engine's clock gate also needs ``ch_run``, except in the start
       cycle, so a parked channel's engine stays frozen until the next start
       clears it (commit 7d409c1).
     - ``mbist`` or ``park``, see ``runs/release_1_4.rst``.
   * - P14-2
     - A host access to the waveform memory that displaces one of the last
       two binned samples of an integration sets flag 52 in the next record,
       not in the record of that integration: ``wave_skip`` reaches the
       record's copy two cycles after the record takes it.
     - low
     - The record takes the skips of the last two samples before its dump,
       one of them a cycle after its other fields, and the next
       integration's flag starts two cycles after the dump (87b477b, release
       1.5). A record taken one cycle after the previous dump leaves out the
       skip of the sample before that dump, which release 1.5 still took into
       a one-sample integration's record (dd994fa, release 1.6).
     - ``collisions``: reads of a waveform bin that holds only the last three
       samples before each dump, whose value shows which sample each read
       displaced; fails on release 1.4 (``runs/release_1_5.rst``). The
       partition bench's ``skip_flag``: one-sample integrations after the
       opening dump and after a lost dump; fails on release 1.5
       (``runs/release_1_6.rst``).
   * - P14-3
     - The repair came without a testbench check or a model change, and the
       ten runs passed on the released RTL and on the repaired one alike.
     - medium
     - Four checks that fail on the released RTL (``park``, ``pilot_data``,
       ``regs``) and the reference model brought into line with the
       specification, each written from the specification and not from the
       repaired RTL.
     - ``park``, ``pilot_data``, ``regs`` at 8.695 and 8.000 ns.
