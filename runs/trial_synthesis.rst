Trial synthesis and the NUM_TAPS decision
=========================================

The first complete channel RTL was synthesized at the slow corner at each of
the three accepted sizes, to choose ``NUM_TAPS`` as the size nearest the
planned 17,000 cells per partition. Counts include buffers and ties; scan flops
are swapped in later, so registers map to plain flops here.

.. list-table::
   :header-rows: 1

   * - ``NUM_TAPS``
     - correlators
     - cells
     - registers
     - area with SRAMs (um2)
     - estimate at 8.695 ns
   * - 16
     - 17
     - 26,702
     - 4,991
     - 722,017
     - met, 0.24 ns spare
   * - 24
     - 25
     - 31,511
     - 5,924
     - 806,551
     - met, 0.19 ns spare
   * - 32
     - 33
     - 36,314
     - 6,874
     - 892,534
     - met, 0.19 ns spare

Every size is well over the plan's figure, so we set ``NUM_TAPS`` to 16, the
nearest, and sized the outline from that netlist. The tap span is then one chip
either side of prompt at an eighth of a chip. The early and late taps of the
code discriminator (half a chip) and the chips either side of prompt that the
waveform accumulator reads (one chip) are still inside the line.

Where the cells go
------------------

A synthesis with the hierarchy kept, at 24 taps (32,156 cells), gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - cells
   * - 25 correlators (28-bit I and Q sums and shadows, sign select)
     - 13,880 (about 555 each)
   * - discriminator engine with its CORDIC and divider
     - 5,780
   * - code generator
     - 2,190
   * - carrier NCO and mixer
     - 2,110
   * - dump streamer
     - 1,880
   * - waveform accumulator
     - 1,460
   * - configuration registers
     - 1,320
   * - core glue, alignment delay, delay lines, banks
     - 1,840
   * - memory BIST engine
     - 625
   * - partition top, park control, reset synchronizer
     - 290

The plan's 17,000 assumed about 4,000 flops and 13,000 other cells. The
correlators alone hold 2,800 flops at 24 taps, and the registers of the engine,
streamer, generator and alignment delay bring the total to 5,900. The engine is
the largest unit after the correlators and is the first candidate for a
smaller design (a register file in place of its operand registers).

Outline
-------

At 16 taps the floorplan script sizes the partition at 52% utilization with
20% allowed for the tree, repair and hold padding: 1,159.7 x 1,508.2 um,
against the plan's first estimate of 1,160 x 1,250 um. The top comes to
4,763.5 x 1,784.2 um.
