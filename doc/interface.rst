Code-domain analyzer: interface
===============================

This note specifies what is seen at the ports and registers of ``cda_top`` and
of its channel partition ``cda_channel``, and the arithmetic that the reference
model reproduces bit for bit. Widths are in bits, addresses are word addresses
and every register is 32 bits wide unless a width is given. Signed values are
two's complement. ``>>>`` is an arithmetic right shift and ``wrapN(x)`` keeps
the low N bits of ``x``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
   * - ``clk``
     - 115 MHz (8.695 ns)
     - front end, channels, dump store, analysis, clock-side register logic,
       memory BIST engines
   * - ``reg_clk``
     - any frequency up to 25 MHz, asynchronous to ``clk``
     - register port, its decoder and its own status
   * - ``tck``
     - any frequency up to 20 MHz, asynchronous to both
     - TAP and its data registers

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock. In ``test_mode`` the synchronizers are bypassed
and the raw reset drives the registers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - every ``clk`` register: front end, broadcast, channels (through their
       own synchronizers), dump store control, analysis, clock side of the
       register crossing, BIST engines. The ``reg_clk`` side and the TAP keep
       running.
     - 8 ``clk`` cycles and 3 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - the ``reg_clk`` side of the register port. Channels keep tracking,
       because their enables and configuration are held in ``clk``.
     - 4 ``reg_clk`` cycles
   * - ``trst_n``
     - the TAP (state Test-Logic-Reset, instruction IDCODE) and its data
       registers. A running memory BIST is not stopped.
     - 2 ``tck`` cycles (the TAP has no synchronizer on ``trst_n``, which
       acts asynchronously on both edges and needs no clock)

The minimum lengths cover the release synchronizer (2 cycles), the channel's
second synchronizer behind the top's (2 more ``clk`` cycles), the ``reg_clk``
side's synchronizer on ``rst_n`` (so that side always sees the reset before
the clock side leaves it) and the clearing of a register crossing that was in
flight, whose other side sees the reset only through its own synchronizer.

While the ``clk`` logic is in reset, a register access to a ``clk`` resource
is refused by the ``reg_clk`` side: ``reg_ack`` rises as for any access,
``reg_rdata`` is ``0xDEAD_0000``, a write has no effect and ``PORT_STATUS.refused``
is set. The ``reg_clk`` side sees ``rst_n`` through a two-flop synchronizer,
so refusals begin up to 3 ``reg_clk`` cycles after ``rst_n`` falls and end up
to 3 cycles after it is released. An access in the first cycle after the
release may therefore be refused or served. An access that was in flight when
``rst_n`` fell completes the same way, whether or not the clock side had
already executed it. A write among them may have reached an SRAM word, while
the ``clk`` registers are reset in any case. After ``rst_n`` is released, the
clock side first waits for the crossing request to be low, so a request that
was pending across the reset is never executed twice.

While ``reg_rst_n`` is low the port ignores ``reg_req`` and holds ``reg_ack``
low. An access presented in the first ``reg_clk`` cycle after ``reg_rst_n``
rises is taken once the release synchronizer has passed and the clock side's
acknowledge has been seen low (at most 4 cycles), and is served without error.
An access cut by ``reg_rst_n`` is not acknowledged. If the clock side had
already taken it, it completes there once and its acknowledge is dropped, so
it is never executed twice.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - main clock, its reset (active low)
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - a sample is on ``smp_i``/``smp_q`` in this cycle
   * - ``smp_i``, ``smp_q``
     - in
     - 12
     - ``clk``
     - signed baseband sample
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1
     -
     - register port clock, its reset (active low)
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - request, write (1) or read (0)
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``dump_ready``
     - out
     - 1
     - ``clk``
     - a dump bank is complete and not yet released
   * - ``irq``
     - out
     - 1
     - ``clk``
     - ``IRQ_STATUS & IRQ_MASK`` is not zero
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - changes on the falling edge of ``tck``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - scan test mode (reset bypass, clock gates open), shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - ``clk`` (0 to 7), ``reg_clk`` (8)
     - scan chains (``scan_out`` is tied low in the RTL and driven by the
       stitched chains in the layout)

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

The port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it
sees ``reg_ack`` high. ``reg_rdata`` is valid in every cycle in which
``reg_ack`` is high. The host then lowers ``reg_req``, and the port lowers
``reg_ack`` in the next cycle or later. A new request may be raised once
``reg_ack`` has been seen low. One access is outstanding at a time.

Addresses ``0x0000`` to ``0x000F`` are served on ``reg_clk`` (``ID``,
``PORT_STATUS``, ``SCRATCH``, the others read as 0) and are never refused.
For them ``reg_ack`` rises at the second ``reg_clk`` edge after the edge that
first samples ``reg_req`` high. Every other access crosses to ``clk`` in one
four-phase request and acknowledge through two-flop synchronizers, with
address and data held stable by the ``reg_clk`` side and copied once by the
clock side when it takes the request. A channel access then takes the
configuration bus, so its time depends on the channel (a code or waveform
memory access waits for a free SRAM cycle). The host must not rely on any
access time. For a write, ``reg_rdata`` is 0.

Register map
~~~~~~~~~~~~

Unlisted addresses read as 0 and ignore writes. RO is read-only, W1C clears the
bits written with 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Clock
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - ``reg_clk``
     - RO
     - ``0xCDA0_0000 | NUM_TAPS``
   * - ``0x0001``
     - ``PORT_STATUS``
     - ``reg_clk``
     - [0] W1C, [1] RO
     - [0] ``refused``: an access was refused while ``clk`` logic was in
       reset. [1] ``clk_in_reset``: the synchronized ``rst_n`` state
   * - ``0x0002``
     - ``SCRATCH``
     - ``reg_clk``
     - RW
     - free for the host
   * - ``0x0010``
     - ``CH_ENABLE``
     - ``clk``
     - RW
     - [3:0] enable of channels 0 to 3, applied at once
   * - ``0x0011``
     - ``CH_PARKED``
     - ``clk``
     - RO
     - [3:0] ``ch_parked`` of channels 0 to 3
   * - ``0x0012``
     - ``CH_START_AT``
     - ``clk``
     - RW
     - cycle count at which ``CH_ENABLE_NEXT`` is copied to ``CH_ENABLE``
   * - ``0x0013``
     - ``CH_ENABLE_NEXT``
     - ``clk``
     - RW
     - [3:0] enables for a timed start, [31] ``armed`` (set by the host,
       cleared when the copy is made)
   * - ``0x0014``
     - ``CYCLE``
     - ``clk``
     - RO
     - free-running 32-bit cycle count. With ``rst_n`` first high at the
       ``clk`` edge k, ``CYCLE`` is n after edge k + 1 + n
   * - ``0x0015``
     - ``PILOT_SEL``
     - ``clk``
     - RW
     - 3 bits a channel at [3c+2:3c] for channel c: [2] the channel is a data
       channel of a pilot, [1:0] the pilot's channel index
   * - ``0x0016``
     - ``FE_CTRL``
     - ``clk``
     - RW
     - [0] ``dc_en``, [7:4] ``dc_shift``, [15:8] ``gain``, [19:16] ``shift``,
       reset value ``0x0006_1080`` (``dc_en`` 0, ``dc_shift`` 8, ``gain`` 16,
       ``shift`` 6, a gain of 1/4)
   * - ``0x0017``
     - ``STORE_STATUS``
     - ``clk``
     - [1:0] W1C
     - [0] bank 0 complete, [1] bank 1 complete (writing 1 releases the
       bank), [2] bank that takes the next record, [6:4] records already
       in it, [31:16] records dropped since reset (saturating)
   * - ``0x0018``
     - ``IRQ_STATUS``
     - ``clk``
     - W1C
     - [0] a bank became complete, [1] a record was dropped, [5:2] ``ch_irq``
       of channels 0 to 3 (sticky)
   * - ``0x0019``
     - ``IRQ_MASK``
     - ``clk``
     - RW
     - mask for ``IRQ_STATUS``, reset 0
   * - ``0x1000 + 0x1000*c + a``
     - channel c
     - ``clk``
     -
     - configuration bus address ``a`` (0 to ``0xFFF``) of channel c (0 to 3)
   * - ``0x8000 + 0x400*b + 2*w + h``
     - dump store
     - ``clk``
     - RO
     - bank b, word w (0 to 511), half h (0: bits 31:0, 1: bits 63:32)

Writing 1 to the complete bit of a bank that is not complete has no effect.
A W1C bit of ``IRQ_STATUS`` whose event comes in the cycle of the clearing
write stays set, and bits [5:2] are set again in every cycle in which the
channel's ``ch_irq`` is still high. ``CYCLE``, ``CH_PARKED`` and
``STORE_STATUS`` are read in the cycle in which the clock side takes the
access.

Front end
---------

A sample is taken when ``smp_valid`` is high. Per rail, with ``x`` the 12-bit
input:

* DC removal, when ``dc_en`` is 1: ``y = wrap13(x - d)`` as a signed 13-bit
  value, then ``d = wrap13(acc >>> dc_shift)`` from ``acc`` before this
  sample's update, then ``acc = acc + y`` (28-bit signed ``acc``, wrapping,
  ``acc`` and ``d`` reset 0). Each sample is so corrected by the estimate of
  the sample before, which keeps the shifter out of the accumulator's loop.
  With ``dc_en`` 0, ``y = x`` and ``acc`` and ``d`` hold.
* Gain: ``p = y * gain`` (``gain`` unsigned, 21-bit product). With
  ``shift`` ``s`` > 0, ``r = (p + (1 << (s-1))) >>> s``, else ``r = p``.
  The sum is formed in 22 bits, so the rounding never wraps.
* Saturation of ``r`` to ``[-512, 511]`` gives the 10-bit broadcast sample.

The accumulators only change on a valid sample. A sample at the top's sample
port in cycle ``t`` is on every partition's ``bc_*`` pins in cycle ``t + 7``
and reaches every channel's code generator, after the channel's own pin
register, in cycle ``t + 8`` (``FE_LATENCY = 8``), with its ``bc_valid``.
The ``FE_CTRL`` fields are meant to be static while samples arrive. A change
applies to the samples that reach the affected stage after the write.

The broadcast pipeline's clock is gated while every ``ch_parked`` is high (as
the top's pin registers hold it) and every ``CH_ENABLE`` bit is 0. The front
end keeps running, and the ``bc_*`` pins hold their last values, which no
parked channel uses. A set ``CH_ENABLE`` bit opens the gate in the next cycle,
well before the first sample that a starting channel uses.

The dump collector, the analysis unit and the pilot phase route have a gate of
their own. It closes only while the broadcast gate is closed, those units have
no work and memory BIST is not running, and it opens in the cycle after a
``CH_ENABLE`` bit is set or a stored slot waits for analysis. What the host
sees does not change:

* A register read or write while the gate is closed completes with the same
  data and ``reg_ack`` timing. ``IRQ_STATUS``, ``IRQ_MASK``, ``STORE_STATUS``,
  ``dump_ready``, ``irq`` and the ``ch_irq`` inputs stay on the ungated clock,
  so a release, a clearing write or a mask write takes effect as the register
  table gives it.
* The first record after a direct or timed enable is collected and stamped as
  before, because the gate is open from the cycle after ``CH_ENABLE`` is set,
  long before the channel's first ``ep_in``.
* A record waiting in a partition or in the collector when the last channel
  parks is collected, stored and analysed, and its bank completes with
  ``dump_ready`` and ``IRQ_STATUS`` bit 0 as usual, before the gate closes.
* Memory BIST through the TAP while every channel is parked runs and reports in
  ``MBIST_STATUS`` as before.

Channel enable and timed start
------------------------------

``CH_ENABLE`` drives ``ch_en`` of each channel through registers. With a timed
start, the host writes ``CH_START_AT`` and then ``CH_ENABLE_NEXT`` with
``armed`` set. In the cycle T in which ``CYCLE`` equals ``CH_START_AT`` the
enables are copied. A channel whose ``ch_en`` rises is unparked, and its code
generator starts at ``CODE_START`` with the first valid sample that was at the
sample port in cycle ``T + START_LATENCY`` or later, ``START_LATENCY = 4``.
The samples before it are not used. A channel whose ``ch_en`` falls parks, and
it uses no sample that was at the sample port in cycle ``T + START_LATENCY``
or later. Unless a record is being sent when it parks, it uses every valid
sample up to cycle ``T + 3``, so each of them is correlated, can mark a dump
and is binned into the waveform memories. A write to ``CH_ENABLE`` starts or
parks a channel in the same way, from the cycle in which the crossing delivers
the write, which the host cannot predict.

``CH_ENABLE`` holds the copied value from cycle ``T + 1`` and drives each
partition's ``ch_en`` pin through one register at the pins, so ``ch_en``
changes at the pin in cycle ``T + 2``. The sample of port cycle ``T + 4`` is
on the ``bc_*`` pins in cycle ``T + 11``. A host write to ``CH_ENABLE`` taken
in the copy cycle ``T`` is lost, because the copy wins. A write to
``CH_ENABLE_NEXT`` taken in cycle ``T`` is applied after the copy, which uses
the old value.

At the partition, a rise of ``ch_en`` in pin cycle x starts the channel in
cycle x + 5. ``ch_parked`` falls at the pin in that cycle, and the first valid
sample on the ``bc_*`` pins in cycle x + 9 or later is the generator's first.
A strobe at the pin from cycle x + 5 on is a dump. One that comes before the
first sample opens the integration at that sample, and a second one there
closes an integration of 0 samples. A ``ch_en`` pulse that falls again before
cycle x + 4 starts nothing.

When ``ch_en`` falls, the channel parks. It stops taking samples, lets the
samples already taken run through the alignment delay, the correlators and
the waveform accumulator, closes its gates and raises ``ch_parked``. A parked channel keeps its
configuration registers, code and waveform memories and memory BIST working.
Its correlator sums and partial integration are lost, and an engine run that
has not finished is abandoned. A park drops the integrator and rate updates
still due, so ``CARR_INT`` and ``CODE_INT`` may then come from different runs.

With ``ch_en`` falling at the pin in cycle x, the cycles at the partition pins
are these:

* A record is being sent if ``dmp_valid`` is high at the pins in cycle x + 2.
* The channel takes no sample that is on the ``bc_*`` pins in cycle s or
  later. Without a record being sent, s is x + 9. With one, s is the cycle in
  which its ``dmp_last`` is on the pin, or x + 9 if that is later. A record
  that has not started is never waited for.
* A strobe at the pin in cycle s + 5 or later meets no sample taken and is no
  dump: it makes no record and no lost dump, and ``DUMP_COUNT`` does not count
  it.
* ``ch_parked`` rises in cycle s + 11, or 16 cycles after the last binned
  sample was on the ``bc_*`` pins if that is later, which is at most s + 15.
  Without a record it rises in cycle x + 20 to x + 24. A host access to the
  waveform memory in that time can delay it.

The time of ``dmp_last`` depends on the collector, so the last sample used by
a channel that parks during a record cannot be predicted. Waveform bins and
records can therefore be compared with the reference model only after a park
that finds no record being sent, for example half way between two dumps.

A dump marked by one of the last samples taken makes its record as usual. A
record that had not started stays in the streamer, which runs on the ungated
clock together with the ``dmp_ready``, ``dmp_valid``, ``dmp_last`` and
``dmp_data`` pin registers. It is sent when the collector grants it, also while
the channel is parked, because the collector keeps the channel's request across
the park. ``ep_out`` and ``ph_out_valid`` are low while the channel is parked,
except that a phase word due in the cycle in which ``ch_parked`` rises is still
sent. A rise of ``ch_en`` during parking takes effect when parking ends.
``ch_parked`` is then high for 4 cycles, and the channel starts as from a rise
of ``ch_en`` at the pin in the cycle before the first of them.

Partition ports
---------------

Every pin is on the south edge, registered on both sides of the boundary and
timed on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and the reset from the top's synchronizer, released again
       through the channel's own
   * - ``bc_valid``, ``bc_i``, ``bc_q``
     - in
     - 1, 10, 10
     - broadcast sample
   * - ``ep_out``
     - out
     - 1
     - dump strobe of this channel's own code generator
   * - ``ep_in``
     - in
     - 1
     - dump strobe returned by the top
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - configuration bus request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - configuration bus acknowledge and read data
   * - ``ch_en``
     - in
     - 1
     - channel enable
   * - ``ch_parked``
     - out
     - 1
     - the channel is parked (registered)
   * - ``dmp_ready``
     - in
     - 1
     - grant of the dump stream
   * - ``dmp_valid``, ``dmp_last``, ``dmp_data``
     - out
     - 1, 1, 64
     - dump stream
   * - ``ph_in``, ``ph_in_valid``
     - in
     - 32, 1
     - pilot phase word from the top
   * - ``ph_out``, ``ph_out_valid``
     - out
     - 32, 1
     - this channel's phase word
   * - ``ch_irq``
     - out
     - 1
     - ``CH_STATUS & CH_IRQ_MASK`` is not zero
   * - ``mbist_start``
     - in
     - 1
     - level, a rising edge starts the memory BIST
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - BIST finished, a memory failed
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, ``scan_out`` tied low in the RTL

Configuration bus
~~~~~~~~~~~~~~~~~

The top raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable and holds them until it sees ``cfg_ack``, which the channel raises for
exactly one cycle with ``cfg_rdata`` valid. The top lowers ``cfg_req`` in the
cycle after it sees ``cfg_ack`` and keeps it low for at least two cycles,
so the channel, which sees the request two register stages late, never takes
one access twice. The channel serves a request whether it is parked or not.
While the channel's own reset is active it ignores ``cfg_req``, and a held
request is served after the reset ends.

For a register, ``cfg_ack`` is high at the partition pins 3 cycles after
``cfg_req`` rises there. A code or waveform memory access is acknowledged once
the memory has served it. The channel takes one access for each rise of the
request, and after taking one it ignores ``cfg_req`` until it has seen it low.
``cfg_rdata`` is 0 for a write and for an unlisted address.

Dump stream
~~~~~~~~~~~

``dmp_ready`` is a grant. A channel with a record waits for ``dmp_ready`` high,
then sends every word of the record on consecutive cycles with ``dmp_valid``
high and ``dmp_last`` on the last one. It then waits for ``dmp_ready`` to be low
before it may send another record. The collector grants one channel at a time,
in channel order from the channel after the last one served, holds
``dmp_ready`` high until it has received ``dmp_last`` and then lowers it. A
channel answers a grant in the same way whether it is parked or not, so a
record may start or end while ``ch_parked`` is high.

Dump strobe and pilot phase routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel c the top returns on ``ep_in`` either its own ``ep_out`` or,
when ``PILOT_SEL`` names c a data channel of pilot p and ``ch_parked`` of p is
low, the ``ep_out`` of p. Both routes take exactly ``EP_ROUTE = 3`` cycles:
``ep_in`` of c is high in cycle ``t + 3`` when the selected ``ep_out`` is high in
cycle ``t``. The pilot phase words take the same route and latency: ``ph_in`` of
a data channel is the ``ph_out`` of its pilot, three cycles later. A pilot
channel's ``ph_in_valid`` is always low.

The choice is made in cycle ``t + 1`` with ``PILOT_SEL`` as it is then and
``ch_parked`` of p as the top's pin register holds it (the pin's value in
cycle ``t``). A data channel whose pilot is parked gets its own strobe, and
its ``ph_in`` still follows the pilot's ``ph_out``, which a parked channel
marks valid only in the cycle in which its ``ch_parked`` rises. A channel that
names itself as its pilot gets its own strobe and its own phase word.

Channel
-------

A channel correlates the broadcast samples against its own code, at one sample
a cycle, with ``NUM_TAPS + 1`` correlators. ``NUM_TAPS`` is 16, and ``ID``
reports it.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Addresses are on the configuration bus. Registers marked *at dump* are copied
into the working state at the channel's next dump, so the host can change
them while the channel runs. The other registers are written only while the
channel is parked. Bits that a register does not hold read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x000``
     - ``CTRL``
     - RW
     - [0] ``mem_code`` (0 Gold, 1 memory), [1] ``wave_en``, [2] ``loop_en``,
       [3] ``data`` (0 pilot, 1 QPSK data), [4] ``sec_en``,
       [``8 + NUM_TAPS/8 - 1``:8] ``bank_en``, bit k for side-tap bank k
       ([9:8] at 16 taps, at dump)
   * - ``0x001``
     - ``CODE_LEN``
     - RW
     - [13:0] primary code length in chips, minus 1
   * - ``0x002``
     - ``SEC_LEN``
     - RW
     - [9:0] secondary code length in chips, minus 1
   * - ``0x003``
     - ``SEC_BASE``
     - RW
     - [8:0] code memory word of the secondary code's chip 0
   * - ``0x004``
     - ``INT_CHIPS``
     - RW
     - [13:0] chips in one integration, minus 1
   * - ``0x005``
     - ``CODE_START``
     - RW
     - [13:0] chip, at most ``CODE_LEN``, [16:14] eighth of a chip at which the
       generator starts
   * - ``0x006``
     - ``G1_TAPS``
     - RW
     - [9:0] feedback taps of the first Gold register
   * - ``0x007``
     - ``G2_TAPS``
     - RW
     - [9:0] the same for the second
   * - ``0x008``
     - ``G1_INIT``
     - RW
     - [9:0] state of the first register at chip 0
   * - ``0x009``
     - ``G2_INIT``
     - RW
     - [9:0] the same for the second
   * - ``0x00A``
     - ``CODE_RATE``
     - RW
     - unsigned code NCO step per sample, in 2^-32 of an eighth chip
       (at dump)
   * - ``0x00B``
     - ``CARR_RATE``
     - RW
     - signed carrier NCO step per sample, in 2^-32 turn (at dump)
   * - ``0x00C``
     - ``LOOP_SHIFT``
     - RW
     - [4:0] ``carr_kp``, [12:8] ``carr_ki``, [20:16] ``code_kp``,
       [28:24] ``code_ki`` (right shifts, see the engine)
   * - ``0x00D``
     - ``AVG_SHIFT``
     - RW
     - [2:0] averaging shift ``k`` of the fourth-power estimate
   * - ``0x00E``
     - ``PILOT_OFFSET``
     - RW
     - [15:0] data-to-pilot carrier offset in 2^-16 turn
   * - ``0x00F``
     - ``CH_STATUS``
     - W1C
     - sticky, set by each event: [0] pilot word missed (each data run that
       gets no pilot word), [1] integration over 262,143 samples, [2] record
       lost, [3] skipped waveform sample, [4] engine overrun
   * - ``0x010``
     - ``CH_IRQ_MASK``
     - RW
     - mask for ``CH_STATUS``
   * - ``0x011``
     - ``DUMP_COUNT``
     - RO
     - dumps since the channel was last enabled
   * - ``0x012``
     - ``CARR_INT``
     - RO
     - carrier loop integrator
   * - ``0x013``
     - ``CODE_INT``
     - RO
     - code loop integrator
   * - ``0x200`` to ``0x3FF``
     - code memory
     - RW
     - word w of the 512x32 code SRAM, whose bit b holds chip 32w+b
   * - ``0x400`` to ``0x4FF``
     - waveform I
     - RW
     - bin b of the I waveform SRAM
   * - ``0x500`` to ``0x5FF``
     - waveform Q
     - RW
     - bin b of the Q waveform SRAM

Reset values are 0, except ``CODE_LEN`` 1022, ``INT_CHIPS`` 16383,
``G1_TAPS`` ``0x204`` (stages 3 and 10), ``G2_TAPS`` ``0x3A6``
(stages 2, 3, 6, 8, 9 and 10), ``G1_INIT`` and ``G2_INIT`` ``0x3FF`` and
``CTRL`` with every ``bank_en`` bit set (``0x300`` at 16 taps).

Code NCO and generator
~~~~~~~~~~~~~~~~~~~~~~

The generator runs on every valid broadcast sample of an unparked channel.
With ``phase`` the 32-bit code NCO (0 at start), each valid sample first
uses the current code state and then does ``{carry, phase} = phase + rate``.
A carry is a tick: an eighth of a chip. The state is the chip index ``c``
(0 to ``CODE_LEN``) and the eighth ``e`` (0 to 7), which start at
``CODE_START``. A tick advances ``e``, and on ``e`` wrapping from 7 to 0 it
advances ``c``. Past ``CODE_LEN`` it wraps to 0, which is a code epoch.

Primary chip ``p(c)``: for a memory code, bit ``c & 31`` of code memory word
``c >> 5``. For a Gold code, two 10-bit registers ``g1``, ``g2`` take
``G1_INIT`` and ``G2_INIT`` at start and at every code epoch. Chip ``c`` is
``g1[9] ^ g2[9]`` and each register steps as ``g = {g[8:0], ^(g & TAPS)}`` to
the next chip. The registers are not stepped ahead to the start chip, because
that does not fit between start and the first sample. With a start chip other
than 0, the first code period therefore begins with the chip of the initial
states, and the code is the regular one from the first epoch on.

Secondary chip ``s``: with ``sec_en``, bit ``n & 31`` of word
``SEC_BASE + (n >> 5)``, where ``n`` is the secondary index (0 at start,
advanced at each code epoch, wrapping after ``SEC_LEN``). Without ``sec_en``,
``s = 0``. The code value is ``p(c) ^ s``, where 0 stands for +1 and 1 for -1.

The delay line has ``NUM_TAPS + 1`` cells. On each tick the value at the current
state enters cell 0 and every cell moves one on. Cell ``j`` is the replica
``(NUM_TAPS/2 - j)/8`` chip early, so cell 0 is the earliest tap, cell
``NUM_TAPS/2`` is prompt and the last cell is the latest tap. Each cell also
keeps the eighth of the state it was taken from. Cells start at value 0 and eighth 0.

Within a sample, the correlators and the waveform accumulator use the cells
as they are before the sample's own tick. The NCO then steps and, on a carry,
the value of the current state enters cell 0 and the state advances.

Dump marker: an integration chip counter ``n`` is 0 at start and at every code
epoch, and counts chips modulo ``INT_CHIPS + 1``. The value entering cell 0 is
marked when the state's eighth is 0 and ``n`` is 0. The mark moves down the
line with it, and the valid sample at which the marked value reaches the
prompt cell is the first sample of a new integration. The generator raises ``ep_out`` for that sample.
Dumps therefore fall on every code epoch and every ``INT_CHIPS + 1`` chips
within a code period, and the secondary code steps only at code epochs.

Alignment: the carrier mixer, correlators and waveform accumulator run on the
samples and cell values delayed by a fixed number of cycles that equals the
route of ``ep_out`` to ``ep_in`` (the output register in the channel,
``EP_ROUTE`` in the top, the input register in the channel). A dump happens in
the cycle in which the registered ``ep_in`` is high, and the sample entering the
carrier mixer in that cycle is the first of the new integration. The dump
travels with that sample to the correlators. A channel therefore dumps on its
own mark, and a data channel on its pilot's mark, at the same sample, whatever
the gaps in ``bc_valid``.

Carrier NCO and mixer
~~~~~~~~~~~~~~~~~~~~~

The carrier NCO ``theta`` (32 bits, 0 at start) gives each valid sample the
phase ``theta`` and then steps ``theta = theta + carr_rate``. With
``k = theta[31:24]``, ``C = COS[k]``, ``S = SIN[k]`` where
``COS[k] = floor(127*cos(2*pi*k/256) + 0.5)`` and
``SIN[k] = floor(127*sin(2*pi*k/256) + 0.5)``, the mixer computes

* ``mi = sat10((i*C + q*S + 64) >>> 7)``
* ``mq = sat10((q*C - i*S + 64) >>> 7)``

where ``sat10`` saturates to ``[-512, 511]``.

Correlators
~~~~~~~~~~~

For each valid sample, correlator ``j`` adds ``+mi`` and ``+mq`` into its 28-bit
I and Q sums when cell ``j`` holds 0, and ``-mi``, ``-mq`` when it holds 1. At a
dump, every sum moves to its shadow register and restarts with the dump
sample's own term. At a dump whose record is lost (see Records) the sums
restart but the shadows keep the sums of the record that is still to be sent.
The side taps are banks of eight, bank 0 the eight nearest to prompt (four
each side), bank 1 the next eight, and so on outwards. A bank's enable takes
effect at a dump, and a bank that is off for an integration reports 0. The
prompt correlator has no enable.

Records
~~~~~~~

After each dump the channel sends a record of ``NUM_TAPS + 5`` words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0 to ``NUM_TAPS``
     - I sum of correlator j, sign-extended
     - Q sum of correlator j, sign-extended
   * - ``NUM_TAPS + 1``
     - dump number (1 for the first record after start)
     - valid samples in the integration (saturates at 2^32 - 1)
   * - ``NUM_TAPS + 2``
     - carrier NCO ``theta`` at the dump sample
     - code NCO ``phase`` (before its step) at the sample of this channel's
       last mark
   * - ``NUM_TAPS + 3``
     - carrier rate taken at this dump
     - code rate taken at this channel's last mark
   * - ``NUM_TAPS + 4``
     - [63:48] flags, [47:32] carrier error ``ec``
     - [31:16] code error ``ed``, [15:0] phase estimate ``r``

The dump that opens the first integration after start has no record, does
not run the engine and is not counted. Every later dump closes an integration
and counts, so dump k after that first one carries dump number k.

The last mark in words ``NUM_TAPS + 2`` and ``NUM_TAPS + 3`` is the latest mark
set by the step of a sample before the dump sample. The dump sample's own step
does not count, and for a data channel the dump sample is the one of its
pilot's mark. Before the first mark after start the phase is 0 and the rate
``CODE_RATE``.

Flags: [48] pilot word missed, [49] integration over 262,143 samples, [50] data
channel (``CTRL.data``), [51] engine overrun, [52] at least one waveform sample
skipped in the integration. Flags 49, 50 and 52 describe the record's own
integration. The engine values ``ec``, ``ed`` and ``r`` and flags 48 and 51 are
those of the previous dump's engine run (0 in the first record).

If a dump comes while the previous record is still waiting or being sent, the
new record is lost. At the partition pins the record of a dump is lost when
``ep_in`` is high three or more cycles before the previous record's
``dmp_last``, which covers a record that has not started. For a lost dump the
sums restart as usual, the shadows hold, the engine does not run (no phase
word is sent), ``CH_STATUS`` bit 2 is set and the dump number still counts.

Phase word
~~~~~~~~~~

After each dump the engine sends ``ph_out = {dump number[15:0],
phi[15:0]}`` with ``ph_out_valid`` high for one cycle, where ``phi`` is the
carrier phase at the dump: ``theta[31:16]`` latched at the dump plus the
prompt's phase from the CORDIC (for a pilot), or plus ``r`` (for a data
channel).

Discriminator engine
~~~~~~~~~~~~~~~~~~~~

The engine starts at each dump with that dump's prompt ``P``, early ``E``
(cell ``NUM_TAPS/2 - 4``) and late ``L`` (cell ``NUM_TAPS/2 + 4``) sums.

CORDIC (shared definition with the analysis unit): vectoring of a 28-bit
``(x, y)``, extended to 32 bits. If ``x < 0``: ``x = -x``, ``y = -y``,
``z = 0x8000``, else ``z = 0``. Then for ``i`` = 0 to 15: if ``y >= 0``,
``(x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])``, else
``(x - (y >>> i), y + (x >>> i), z - A[i])``, all 32-bit and ``z`` in 16
bits, with ``A[i] = floor(atan(2^-i) / (2*pi) * 65536 + 0.5)``. The magnitude
is ``x`` (with the CORDIC gain, about 1.6468) and the phase ``z`` in 2^-16 turn.

Steps, all integer:

1. ``(mP, zP)`` = CORDIC(P), ``mE`` = CORDIC(E) magnitude and ``mL`` =
   CORDIC(L) magnitude.
2. Code error ``ed = ((mE - mL) << 15) / (mE + mL)`` as a signed 16-bit
   quotient truncated toward zero and saturated to 32,767 (0 when ``mE + mL``
   is 0).
3. Pilot: ``ec = zP`` as signed 16 bits, ``r = zP``.
4. Data: ``w = wrap16(zP << 2)``, then ``sc = sc - (sc >>> k) + COS[w[15:8]]``
   and ``ss = ss - (ss >>> k) + SIN[w[15:8]]`` (20-bit signed, reset at start),
   then ``(_, z4)`` = CORDIC(sc, ss) and ``est = z4 >>> 2`` (signed 16 bits).
   The engine then takes the first pilot word of its window (see below). The
   word's dump number is not compared, because a data channel started after its
   pilot counts its dumps from its own start. With the word's phase ``pp``, it
   picks ``m`` (0 to 3) that makes ``|wrap16(th + est + m*0x4000 - pp - PILOT_OFFSET)|``
   least (the lowest ``m`` on a tie), where ``th`` is ``theta[31:16]`` at the
   dump, and sets ``r = wrap16(est + m*0x4000)``. With no word, ``m = 0`` and the
   pilot-missed flag is set. ``ec = r``.
5. With ``loop_en``: ``carr_int = carr_int + ((ec <<< 16) >>> carr_ki)``,
   ``code_int = code_int + ((ed <<< 16) >>> code_ki)`` (32-bit, wrapping), and
   the rates for the integration after the next dump are
   ``carr_rate = CARR_RATE + carr_int + ((ec <<< 16) >>> carr_kp)`` and
   ``code_rate = CODE_RATE + code_int + ((ed <<< 16) >>> code_kp)``.
   A positive ``ed`` means the signal leads the prompt, so the code NCO speeds up.
   Without ``loop_en`` the integrators hold and the rates are the registers.

Rates computed from dump n are used from dump n+1 on. The carrier NCO takes the
new rate at the dump. The dump sample is mixed with ``theta`` as it is, and its
own step already uses the new rate. The code NCO takes it at this channel's
next mark: the step that sets the mark is the last with the old rate. The
integrators restart at 0 when the channel is enabled. Until the first engine
run after that, the rates are the registers. After a run they keep that run's
values until the next run, with or without ``loop_en``.

With ``loop_en`` a pilot run takes 84 cycles and sends its phase word 20
cycles after it starts. A data run takes 92 cycles when its pilot word has
come, and at most 270 when it waits for it. Without ``loop_en`` every run is 6
cycles shorter. A pilot run whose early or late magnitude is 0 (always with
side-tap bank 0 off) skips the division and is 16 cycles shorter. A data run
keeps its length, since its division ends while it waits for its average and
pilot word. The window opens in
the cycle after the run's own dump and lasts 256 cycles. The first word with
``ph_in_valid`` high in it is used, and a word in the start cycle itself is
not.

If a dump comes while the engine is still running, the run is abandoned and
the engine starts again on the new dump, because the shadows already hold the
new sums. A run that is already updating the integrators and rates finishes
first, which takes at most 7 cycles, and the new run follows it. In both cases
the record of the new dump carries the overrun flag, and its engine values are
those held at the dump, which come from an earlier run.

The exact timing is as follows. The engine's dump cycle ``S`` is 5 cycles after
the cycle in which the carrier NCO takes its rate at the same dump, and a run of
length ``L`` (above) is busy in cycles ``S + 1`` to ``S + L``. A data run that
gets no pilot word ends in cycle ``S + 267`` (``S + 261`` without ``loop_en``).
The run commits in cycle ``C``, which is ``S + L - 6`` with ``loop_en`` and its
last cycle ``S + L`` without. In the cycles after ``C`` it only updates the
integrators and rates. At the pins, ``ph_out`` carries a pilot run's word in
cycle ``S + 21`` and a data run's in cycle ``C``. A new dump in engine cycle
``T`` is handled as shown below, and every dump of the second and third rows
sets ``CH_STATUS`` bit 4 and flag 51 of its record.

.. list-table::
   :header-rows: 1

   * - Dump cycle ``T``
     - Run before it
     - New run starts as if dumped in
   * - after ``S + L``
     - finished
     - ``T``
   * - ``S + 1`` to ``C - 1``
     - abandoned, nothing of it is kept (engine values, average, integrators, rates)
     - ``T``
   * - ``C`` to ``S + L``
     - finishes
     - ``S + L``

A run that starts late still opens its pilot word window in the cycle after
its own dump ``T``, so without a word it ends in ``T + 267`` (``T + 261``
without ``loop_en``).

The engine values of a run (``ec``, ``ed``, ``r`` and the pilot-missed flag) change
at the end of cycle ``C``, so a record whose dump cycle is ``C`` carries the
values from before and one in ``C + 1`` or later those of this run. With
``loop_en``, ``CARR_INT`` changes from cycle ``C + 2``, ``CODE_INT`` from ``C + 3``,
the carrier rate from ``C + 5`` (``C + 7`` for the first run after start) and the
code rate from ``C + 7``. Without ``loop_en`` both rates change from ``C + 1``.
The carrier NCO takes the rate that holds in the cycle of its dump, ``T - 5``. The
code NCO takes the rate that holds in the cycle in which the generator sets the
mark, which is 5 cycles before the carrier NCO takes the same sample. A rate
from dump n therefore reaches the carrier at dump n+1 only when that dump comes
at least 88 cycles after dump n with a pilot run, and later otherwise.

Waveform accumulator
~~~~~~~~~~~~~~~~~~~~

With ``wave_en``, each valid sample is binned by the prompt's position in its
chip. With ``e`` the eighth of the state held in the prompt cell and
``f = phase[31:27]`` the top five bits of the code NCO before the sample's
step, the sub-chip phase is ``u = {e, f}`` (8 bits) and the bin is
``b = wrap8(u + 128)``. If ``u < 128`` the boundary is the start of the prompt's
chip, else the start of the next chip. The sample is binned only if the code
changes at that boundary, and is then added, negated when the chip after the
boundary holds 1, as ``mi`` into I bin ``b`` and ``mq`` into Q bin ``b`` (32-bit,
wrapping). The chips before and after the prompt's own are cells
``NUM_TAPS/2 + 8`` and ``NUM_TAPS/2 - 8``.

Each update reads the bin on port B of the two-port SRAM and writes it on port
A. A sample that reaches the accumulator in cycle ``t`` is written at the end
of cycle ``t + 4``, within the limit of 6 cycles. An update of a bin that one
of the three updates before it is still writing takes the forwarded sum and
does not read the SRAM, so neither port ever reads and writes one address in
one cycle.

A host access to the waveform memory takes the place of one sample in this
pipeline, so it uses one cycle of both ports. The sample of that cycle is not
binned, and ``CH_STATUS`` bit 3 is set. The access is ordered among the
samples: a host read returns the bin with every earlier sample added, a host
write replaces that value, and every later sample is added to the written
value. The host path runs on the SRAM clock and serves a parked channel in the
same way. During memory BIST an access is still acknowledged, but a read
returns undefined data and a write is lost.

Host access and the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~

A host write to ``CODE_RATE`` or ``CARR_RATE`` in the middle of an integration
is taken by the engine run of the next dump, and the NCOs use it from the dump
after that. With ``loop_en`` the engine adds its integrators to the new value.
A write less than 300 cycles after a dump may instead be taken by that dump's
run, so the host should avoid that time. A host read of ``CARR_INT`` or
``CODE_INT`` in the cycle of an engine update returns the value before or after
it, in either order.

A host write to code memory and the generator's read of the same word: the
generator has priority, so the host access waits for a cycle that the generator
does not use (at least one in every 16 cycles). A word written in cycle ``t``
is used by generator reads from cycle ``t + 1``. The generator reads a word
ahead, so a write to the word in use or the next one takes effect at a time
the host cannot predict, so code memory should be written with the channel
parked.

Dump collector and store
------------------------

The collector writes each record into a slot of 64 words of the bank being
filled, so a 512-word bank holds 8 records. Slot layout:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - [57:56] channel, [39:32] ``NUM_TAPS``, [31:0] ``CYCLE`` at the
       channel's ``ep_in``
   * - 1 to ``NUM_TAPS + 5``
     - the channel's record
   * - ``NUM_TAPS + 6``
     - [55:0] code power ``PI*PI + PQ*PQ`` of the prompt sums (unsigned)
   * - ``NUM_TAPS + 7``
     - [63:32] prompt magnitude (CORDIC), [31:0] largest magnitude over all
       correlators
   * - ``NUM_TAPS + 8``
     - [39:32] index of the largest (lowest index on a tie), [31:0]
       distortion ``D``, the sum of ``m(prompt - k) - m(prompt + k)`` for
       k = 1 to ``NUM_TAPS/2`` (32-bit wrapping)

Magnitudes are the CORDIC's ``x`` and are compared as unsigned numbers. Bits
not named in the table are 0, and words past ``NUM_TAPS + 8`` in a slot are
not written.

Stamp. The header's stamp is ``CYCLE`` in the latest cycle t in which the
channel's ``ep_in`` pin was high and its ``ch_parked`` pin was low in cycle
t - 1, up to the cycle in which the record's first word is on its
``dmp_valid`` pin. This is the condition that raises the channel's request
(see Grants below), so the stamp and the request always follow the same
strobes. The outcomes where a strobe and a park meet are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Stamp of the record
   * - A parked data channel's record waits for its grant while its running
       pilot dumps once, or twice
     - the data channel's own dump that made the record. The pilot's strobes
       reach the parked channel's ``ep_in`` but raise no request and load no
       stamp.
   * - A data channel parks while its pilot runs, and a pilot strobe reaches
       it after its last sample but before ``ch_parked`` rises (7 to 11
       cycles, from s + 5 on)
     - that strobe requests and stamps, although the channel took no sample
       for it and makes no record. A record still waiting goes out with the
       cycle of that strobe, and otherwise the grant is withdrawn. A
       channel's own strobes end at s + 4, so an own strobe always requests
       and stamps.
   * - A data channel unparks (``ch_parked`` low at the pin in cycle t - 1)
       in the cycle t of its pilot's ``ep_in``
     - the strobe requests and stamps. It is the channel's first dump after
       the start and makes no record. Without a waiting record the grant is
       withdrawn and the first record carries the stamp of its own dump. A
       record that waited across the park and the start goes out with the
       cycle of this strobe.
   * - An unparked channel dumps a second time before its waiting record is
       granted
     - the second dump. Its record is lost (see the record format), the
       request stays single, and the waiting record goes out with the cycle
       of the lost dump, one integration after the sums it holds.

A record waits for its grant a few hundred cycles at most, so a second strobe
can reach a channel with a waiting record only with integrations that short
(13 chips at 10.23 Mcps, for example). At the 1 ms integrations of normal
tracking none of these cases occurs. Where they do, the stamp names the latest
requesting strobe, which in the last three cases is not the dump that made
the record.

Release 1.0 loaded the stamp on every ``ep_in`` of the channel, parked or not.
Its only difference at the ports is in the first case, where the record of a
parked data channel carries the cycle of the pilot's latest dump before the
grant. The other cases have the same outcome in both releases.

Grants. The collector grants a channel only when that channel has had an
``ep_in`` while unparked since its previous grant, since only a dump makes a
record. In cycle terms, ``ep_in`` high at the partition pin in cycle t raises
the channel's request when ``ch_parked`` was low at the pin in cycle t - 1. The
grant clears the request, unless such an ``ep_in`` is at the pin in the cycle
before ``dmp_ready`` rises there. A park does not clear it. A record that is
waiting when its channel parks is therefore granted in its turn, also while the
channel stays parked, and a request of a parked channel that has no record
costs one withdrawn grant. The first dump after a channel starts has no record,
so a grant that sees no ``dmp_valid`` at the top's pin register within 48
cycles is withdrawn (``dmp_ready`` falls), and a record whose first word
arrives within 8 cycles after that is still taken. A withdrawn grant counts as
serving that channel for the channel order. A channel must therefore put the
first word of a record on its ``dmp_valid`` pin within 40 cycles of the later
of its ``ep_in`` and the rise of ``dmp_ready`` at its pins, and within 4 cycles
of a cycle in which ``dmp_ready`` was high there.

Banks. Records take the slots in order, bank 0 slots 0 to 7, then bank 1, then
bank 0 again. The slot is chosen when the record's first word arrives and the
analysis reads the record back after its header is written. A bank is complete
when the analysis results of its eighth slot are written. Its complete bit
and ``IRQ_STATUS`` bit 0 are then set, and ``dump_ready`` rises in the next
cycle. A record that would
start a bank is stored only if that bank is not complete and its analysis has
finished, else it is dropped and counted, and ``IRQ_STATUS`` bit 1 is set. The
next record then tries the same bank again, so after a release filling
resumes at slot 0 of the released bank. Four records arriving together are
collected in channel order, starting after the last channel served, without
loss.

Analysis. The analysis unit takes one slot at a time in the order written,
with one CORDIC run per correlator and a 28-cycle shift-and-add squarer for
the code power. A record takes 22 cycles per correlator and 33 more, which is
407 cycles at 16 taps. Four records arriving together are collected and
analysed about 1,700 cycles after their common ``ep_in``, and up to 56 cycles
later if a withdrawn grant was running, far below the 115,000 cycles between
dumps.

A host read of the bank being filled returns the word as it is when the read is
served, which may be before or after the collector writes it. On each
bank the collector's writes come first, then host reads, then the analysis,
so a host read waits at most for the rest of a record.

While the memory BIST runs (``bist_active``), no functional access reaches
either bank. Records collected then are not stored although their slots are
counted, host reads wait for the end of the test, and the contents of both
banks are undefined afterwards. Run the test with every channel parked.

Test access and memory BIST
---------------------------

The TAP has a 4-bit instruction register: ``IDCODE`` (``0x1``, the reset
instruction, 32-bit ``0x1CDA_0001``), ``MBIST_CTRL`` (``0x8``, one bit: a 1
updated into it starts every BIST engine), ``MBIST_STATUS`` (``0x9``,
10 bits: [4:0] done and [9:5] fail of the top engine and channels 0 to 3) and
``BYPASS`` (``0xF`` and every other code). The start bit crosses into ``clk``
through a synchronizer and drives ``mbist_start``, and the status crosses
back through synchronizers. Each engine runs a March C- test over every word
and every port of its SRAMs through their BIST ports, at the ``clk`` rate, and
holds the memory enables low in the cycle before and after it changes
``BIST_EN``.

Capture-IR loads ``0001``, and ``tdo`` is driven low outside Shift-IR and
Shift-DR. Capture-DR of ``MBIST_CTRL`` loads the start bit into the register
and clears it, and Update-DR then sets it to the shifted value at the rising
edge of ``tck`` that leaves Update-DR, so every scan of a 1 makes a new rising
edge. Test-Logic-Reset clears the bit, which does not stop a running test. A
``trst_n`` that clears it before the ``clk`` synchronizer has taken it cancels
the start. From the second rising edge of ``clk`` after that ``tck`` edge on,
``trst_n`` no longer stops the test. The engines start on a rising edge of the
synchronized bit. The synchronizer and the pin registers on its way reset to
1, so a bit left at 1 across ``rst_n`` does not start the test again. Each
engine takes a start edge alone, so one that is done runs the test again and
one that is still running ignores the edge.

An engine tests its SRAM ports one after another, port A before port B of a
two-port SRAM. Each port gets March C- with solid backgrounds, 10 operations a
word. ``bist_active`` rises first, ``BIST_EN`` 2 cycles later, and the first
access follows 3 cycles after that. After the last access the engine waits for
the last compare, lowers ``BIST_EN`` and, 3 cycles later, lowers
``bist_active`` and raises ``done``. The owners of the functional ports hold
their memory enables low while ``bist_active`` is high. ``fail`` is set before
``done``, and both hold until the next start. A test leaves every word of the
SRAMs it tested at 0, so code memory must be loaded again after it.

.. list-table::
   :header-rows: 1

   * - Engine
     - Ports, in test order
     - Cycles from the start edge to ``done``
   * - channel
     - code SRAM, I waveform A and B, Q waveform A and B
     - 15,371 (134 us)
   * - top
     - dump SRAM 0, dump SRAM 1
     - 10,251 (89 us)
