Gate-level simulation: scan shift, reset from X and memory BIST
================================================================

Three checks run the simulator on the netlists of both levels, with the kit's
functional cell and SRAM models and without delays, in four states. The
harnesses are ``tests/gatesim/channel_tb.sv`` and ``tests/gatesim/top_tb.sv``.
At the top, the netlist of ``cda_top`` is read together with that of
``cda_channel``, so the four partitions run as the routed partition will. Each
check is a make target that fails on a fault, on a crash or time-out, and on a
log without its ``GATESIM PASS`` line. The netlists default to the final ones
(``build/<level>/6_final.v``). Until those exist we run on the placed netlists,
which carry the same scan.

Checks
------

Scan shift
~~~~~~~~~~

``test_mode`` and ``scan_en`` are held high and every chain is shifted at
25 MHz, with ``clk`` and ``reg_clk`` both carrying the shift clock. No reset is
applied, so every flop starts unknown. Each ``scan_in`` gets its own
pseudo-random stream as long as the longest chain plus 64 bits. The length of
chain k is the shortest delay at which ``scan_out[k]`` repeats ``scan_in[k]``
over at least the last 64 bits, and it must equal the length that scan
stitching wrote into ``build/<level>/scan_chains.txt``:

* ``cda_channel``: chain k as listed.
* ``cda_top``, chains 0 to 7: four times chain k of the partition plus the
  top's own chain k. The lockup latch after each partition opens while ``clk``
  is low and adds no shift cycle.
* ``cda_top``, chain 8: the ``reg_clk`` flops as listed.

When a chain fails, the harness also reports any other ``scan_in`` that its
``scan_out`` repeats, which shows two chains that cross over.

Reset from X
~~~~~~~~~~~~

Nothing is initialized, flops and SRAM words included. The resets are
asserted at time zero and each is released after its minimum length from the
interface specification (section Clocks and resets): ``rst_n`` after 8 ``clk``
cycles, ``reg_rst_n`` after 4 ``reg_clk`` cycles and ``trst_n`` after 2 ``tck``
cycles. Clocks run at 115 MHz, 25 MHz and 20 MHz, ``test_mode`` and
``scan_en`` are low, and samples with random values and a random valid arrive
in every cycle (at the channel once ``rst_n`` is released). Every output port
is then sampled on each falling edge of ``clk`` and must hold no X or Z bit.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs checked
     - Traffic after reset
   * - ``cda_channel``
     - all 13 output ports: ``ep_out``, ``cfg_ack``, ``cfg_rdata``,
       ``ch_parked``, ``dmp_valid``, ``dmp_last``, ``dmp_data``, ``ph_out``,
       ``ph_out_valid``, ``ch_irq``, ``mbist_done``, ``mbist_fail``,
       ``scan_out``
     - 2,000 cycles parked, then 2,000 cycles with ``ch_en`` high. The channel
       must be parked after the first part and running after the second.
   * - ``cda_top``
     - all six output ports: ``reg_ack``, ``reg_rdata``, ``dump_ready``,
       ``irq``, ``tdo``, ``scan_out``
     - 3,000 idle cycles, then a read of ``ID`` on the register port and a
       32-bit shift of IDCODE through the TAP

No data bus of the channel is excluded, since none of them showed an unknown
bit. A host read of code or waveform memory would return unknown words before
they are written, and the check makes no such read.

Memory BIST
~~~~~~~~~~~

The harness follows the sequence of the interface specification (section Test
access and memory BIST) on the top with its four partitions:

#. All three resets, as above.
#. IDCODE is shifted out straight after ``trst_n`` and again after loading the
   ``IDCODE`` instruction. Both must read ``0x1CDA_0001``, and every Capture-IR
   must load ``0001``.
#. ``CH_ENABLE`` is written 0 on the register port and ``CH_PARKED`` is read
   until it gives ``0xF``, since the test must run with every channel parked.
#. ``MBIST_STATUS`` must read 0.
#. A 1 is shifted into ``MBIST_CTRL``.
#. ``MBIST_STATUS`` is read every 20 idle ``tck`` cycles until all five done
   bits are set, at most 400 times.
#. Every done bit must be set and every fail bit clear, and done must not come
   sooner than the 15,371 ``clk`` cycles of the channel engines.

This tests all 14 SRAMs, both ports of each two-port SRAM, through their BIST
ports.

Results on the placed netlists
------------------------------

``make gatesim`` with ``GATESIM_CHANNEL_NETLIST=build/cda_channel/3_3_place.v``
and ``GATESIM_TOP_NETLIST=build/cda_top/3_3_place.v``, at commit ``0a40f14`` of
the checks, with 4 threads. Run times are wall-clock and include compiling the
netlists.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time (s)
   * - ``gatesim-scan-cda_channel``
     - pass: chains 0 to 6 have 624 flops and chain 7 has 625, as listed
     - 0.5
   * - ``gatesim-scan-cda_top``
     - pass: chains 0 to 7 have 2,837 to 2,842 flops and chain 8 has 126, as
       listed
     - 1.9
   * - ``gatesim-reset-cda_channel``
     - pass: no output unknown in 4,000 cycles
     - 0.4
   * - ``gatesim-reset-cda_top``
     - **fail**: ``scan_out`` bits 2, 4 and 7 unknown in every cycle
     - 0.8
   * - ``gatesim-mbist``
     - pass: IDCODE ``0x1cda0001``, done ``0x1f``, fail ``0x00`` after 135.0 us
     - 3.6

The scan shift of the top reads::

    chain  found  expected  unknown before the pattern
        0   2837      2837     2834  ok
        3   2838      2838     2835  ok
        7   2842      2842     2839  ok
        8    126       126      123  ok

The three known bits before the pattern are the zeros shifted in while the
shift clock started, so every flop did start unknown.

The routed channel netlist that the flow wrote while these checks were set up
(with its clock tree, filler, decap and antenna cells, and spare flops outside
the chains) also passed the channel's scan and reset checks and, beside the
placed top, the top's scan and BIST checks. That netlist came from flow scripts
that were not yet committed, so it stands here only as a sign that the clock
tree does not disturb the zero-delay shift.

Top reset miss
~~~~~~~~~~~~~~

.. code-block:: text

   reset: scan_out unknown in 3349 cycles, first at 165.2 ns, bits 2,4,7
   6 output ports sampled in 3349 clk cycles after the resets, 1 of them ever unknown
   GATESIM FAIL cda_top reset (1 errors)

With ``scan_en`` low, ``scan_out[k]`` shows the last flop of chain k. Stitching
at the top ended chains 2, 4 and 7 on data registers that have no reset and
are loaded only by a host access or a record: ``u_reg_port.cross_rdata[22]``,
``u_regs.cfg_rdata_q[92]`` and ``u_collector.data_q[244]`` in the latest
placement (an earlier placement ended chains 2 and 4 on two other bits of the
same registers). Their reset pins are tied high, so these ports stay unknown
from reset until the first access, while every other output is known. The
channel's chains happen to end on flops with a reset.

The fix belongs to scan stitching: the tail of each chain should be a flop
whose reset pin is driven by a reset, in the same way that a chain must not
end on a synchronizer's first stage. Giving the three registers a reset in the
RTL would also serve, but the next placement can pick other tails. Until then
``gatesim-reset-cda_top`` fails and stays listed as a miss.

The simulator warns that each lockup latch at the top has the same name as
its output net, since scan stitching names both after the partition and chain.
The runs are not affected, but a stricter reader of the netlist may refuse it,
and stitching should give the net a name of its own.

Bad inputs
----------

``make gatesim-bad`` builds a corrupted copy of each input under
``build/gatesim/bad/`` and passes only if the check fails on it with the
expected message. The netlists are corrupted by ``scripts/gatesim_corrupt.py``
and the SRAM model by ``scripts/gatesim_stuck_sram.py``, and none of the copies
is committed.

.. list-table::
   :header-rows: 1

   * - Target
     - Corruption
     - Check output
     - Time (s)
   * - ``gatesim-bad-scan-cda_channel``
     - scan inputs of flop 300 of chain 2 and flop 400 of chain 5 swapped
     - ``chain 2 does not pass the pattern``, the same for chain 5, and
       ``scan_out[5] repeats scan_in[2] after 524 cycles``
     - 0.5
   * - ``gatesim-bad-scan-cda_top``
     - scan inputs of flops 50 and 150 of the top's part of chain 3 swapped,
       which closes 100 flops into a loop
     - ``chain 3 has 2738 flops, the chain lists give 2838``
     - 2.4
   * - ``gatesim-bad-reset-cda_channel``
     - reset pin of ``u_park.state[0]`` tied high
     - ``ch_parked unknown in 1999 cycles`` from the rise of ``ch_en``, and
       the channel does not start
     - 1.0
   * - ``gatesim-bad-reset-cda_top``
     - reset pin of ``u_store.complete[0]`` tied high
     - ``dump_ready unknown in 3349 cycles``
     - 0.9
   * - ``gatesim-bad-mbist``
     - in the two-port SRAM model, bit 5 of word 90 reads as 1 in the Q
       waveform SRAM of channel 2 alone
     - ``fail 0x08`` (channel 2), with done ``0x1f``
     - 4.4

All five failed as they must. The stuck bit is planted in the instance whose
path holds ``u_chan2`` and ``u_sram_q``, and the target also requires the log
to show it planted in exactly one SRAM.

Not covered
-----------

* No delays: neither SDF nor the cells' specify blocks are used, so hold on
  shift paths, the lockup latches' timing and the BIST at 115 MHz rest on
  static timing, not on these runs.
* Scan capture is not simulated, and no pattern set or fault coverage is
  measured. The check proves only that every chain shifts with its listed
  length.
* The reset check starts from all X once. It asserts the three resets
  together, not each alone, and applies no reset in mid-traffic.
* The BIST bad case plants one stuck bit, seen by reads on both ports of one
  SRAM. Other faults that March C- finds (coupling, address decoder) are not
  planted, and the kit's functional models ignore the SRAMs' delay pins.
* The runs above are on the placed netlists.

Final netlists
--------------

Scan stitching now ends every chain on a flop whose reset is driven, and the
top's reset check passes. On the routed netlists of commit ebc23ce (partition
layout of f447279) all five checks pass and every bad input is rejected
(``make gatesim gatesim-bad``).
