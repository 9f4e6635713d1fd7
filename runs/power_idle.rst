Idle power against full load
============================

The specification limits standard-cell power with every channel parked, and
samples still arriving, to 15% of the cell power at full load. We measure both
on the layout netlists of the top and the partition together, at the typical
corner (1.2 V, 25 C) with the clocks at their signed-off periods (``clk``
8.695 ns, ``reg_clk`` 40 ns, ``tck`` 50 ns).

Method
------

A harness (``tests/power/cda_power_tb.sv``) instantiates the top netlist, which
instantiates the partition netlist four times, and drives it with the
testbench's packages. It sets up the front end and all four channels as the
workload run does and then holds one of two states:

* Full load: every channel enabled and tracking a 10.23 Mcps component with
  waveform accumulation and both loops on, a sample every cycle.
* Idle: the same configuration with every channel parked, a sample every
  cycle.

The harness reads back ``CH_ENABLE`` and ``CH_PARKED`` before and in the middle
of the window and fails if the state is not the one asked for. The simulator
writes the activity of the window from 30 us to 50 us as SAIF. The harness
itself writes no file.

``scripts/power_idle.tcl`` then reads each level in OpenROAD with its DEF and
its parasitics (the routed SPEF, or the placement estimate), annotates it from
the SAIF and reports power:

* The partition is read once and annotated in turn from the scopes of
  ``u_chan0`` to ``u_chan3``, so each instance counts with its own activity.
* The top is read with the partition as a black box (its abstract and typical
  timing view), and the figures of the four instances are added.
* Cell power is the design total less the SRAM macros and the partition
  instances. The SRAMs are reported apart and are not part of the ratio.

The check fails when the ratio is over 15%, when a file is missing, when a
SAIF does not cover the 20 us window, when an annotation reaches fewer than 98%
of a level's pins, when a SPEF entry names no net or pin of the netlist, or
when a cell figure is not above zero.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout (top and partition pins)
     - Full load, cells
     - Idle, cells
     - Idle / full
     - SRAMs at full load
   * - Placed, estimated wires (70,630 and 112,112)
     - 80.19 mW
     - 14.02 mW
     - 17.48% (fails)
     - 15.80 mW
   * - Final, routed SPEF (78,216 and 121,353)
     - 153.35 mW
     - 22.64 mW
     - 14.76% (passes)
     - 15.80 mW
   * - The same, window 60 us to 80 us
     - 154.73 mW
     - 22.63 mW
     - 14.62% (passes)
     - 19.02 mW
   * - Final, later partition layout (78,216 and 121,667)
     - 152.38 mW
     - 22.10 mW
     - 14.51% (passes)
     - 15.80 mW

From ``make power-idle POWER_STAGE=3_3_place``, ``make power-idle`` and ``make
power-idle POWER_WINDOW_FROM_NS=60000``. The pin counts tell the layouts apart,
since the flow was rerun while we measured. The last lines of the run on the
latest layout::

    full load  cells  152.375 mW  SRAM  15.802 mW
    idle       cells   22.104 mW  SRAM   0.003 mW
    idle/full  14.51% of cell power, limit 15%
    POWER PASS

The final layouts meet the limit by 0.24 to 0.49 points, and two windows on
one layout differ by 0.14 points. That is too little margin to hold through
the next layout changes.

Where idle power goes
---------------------

A parked partition takes 0.70 mW (0.57 mW in the later layout) because its
tracker gates are closed, so the idle figure is almost all the top's
(19.83 mW of 22.64 mW). The top's units run on
the ungated clock whether or not any channel tracks:

.. list-table::
   :header-rows: 1

   * - Top unit
     - Idle, final layout
   * - ``u_regs``
     - 2.50 mW
   * - ``u_collector``
     - 2.31 mW
   * - ``u_analysis``
     - 2.10 mW
   * - ``u_phase_route``
     - 1.99 mW
   * - ``u_front_end``
     - 1.74 mW
   * - ``u_store``
     - 0.98 mW
   * - ``u_reg_port``
     - 0.58 mW
   * - clock tree, pin registers and other cells
     - 7.42 mW

The sequential cells alone take 12.6 mW, which is the clock pins of about
2,900 top flops at 115 MHz, and the top's clock tree takes 6.5 mW. Only the
broadcast pipeline and part of the dump store are gated today. The collector,
the analysis unit and the pilot phase route have nothing to do while every
channel is parked, and gating them would take about 6 mW and some of their tree
off the idle figure, which brings the ratio to about 11%. That is a design
change and is not made here.

The placed layout fails because it has no clock tree and its wires are
estimated. At full load a routed partition's cells take twice the placed
estimate (32.9 mW against 16.4 mW). The cells outside its units, which hold the
clock tree and the hold and repair buffers, go from 4.0 mW to 13.0 mW, and
``u_core`` from 9.8 mW to 17.6 mW with its routed wires. The top's idle figure
grows less, from 13.4 mW to 19.8 mW.

What is estimated
-----------------

* Typical corner only, for cells and SRAMs. The SRAM figures rest on the kit's
  typical SRAM timing and power views and are estimates.
* Channels 1 and 2 track Gold codes instead of the workload's memory codes,
  because loading 640 code words through the register port would take about
  250 us of simulation. No secondary codes are used for the same reason. The
  code SRAM reads one word every 32 chips, so the difference in cells is a few
  dozen flops.
* A dump comes every 1 ms, so no dump, discriminator run, record transfer or
  analysis falls in a 20 us window. These add about 2% of the cycles at full
  load and nothing at idle, so leaving them out raises the ratio slightly.
* The test access clock runs in both windows, and the TAP stays in its reset
  state. This adds the same 0.07 mW to both figures.
* Registers and SRAM words start at 0 in the simulation. The waveform bins,
  which no reset clears, therefore add from zero, as after the testbench
  clears them.
* The net from a clock port to the first cell behind it is driven by no cell,
  so OpenSTA counts no switching power on it. In the final layouts that is the
  short wire to each root buffer.
* On an earlier final layout the top's SPEF gave five lockup latches and their
  nets the same names (``lockup_u_chan3_3`` to ``lockup_u_chan3_7``), and
  OpenSTA dropped 762 of its entries with warning STA-1652. The check now fails
  on any such entry. The layout in the table has none.

Bad inputs
----------

``make power-idle-bad`` passes only if all of these fail:

* The full-load activity given as idle must fail on a ratio of exactly 100%.
  It did (``POWER FAIL  idle power is 100.00% of full load``).
* Activity read at a partition scope that does not exist (``u_chan4``) must
  fail on its count. It did (``annotates 0.0% of the pins``). The same run
  shows why the count is checked: the power figure printed for ``u_chan4`` was
  the previous scope's, left over from the earlier read.
* A copy of the partition's SPEF whose first name is changed must fail on the
  entries that use it. It did (``11 SPEF entries name nothing in the
  netlist``).

Not checked
-----------

The slow and fast corners, a window that holds a dump, and the ratio on a
layout whose partition and top come from different flow runs. The inputs are
copied at the start of each run to keep a flow running at the same time from
changing them midway, but a copy taken between the two levels' builds would
still pair them. IR drop at the measured power is the sign-off command's.

Final layouts
-------------

On the routed layouts of commit ebc23ce (with routed SPEF) the check gives
152.68 mW of cell power at full load and 22.59 mW idle, 14.79% (``make
power-idle``), and its three failing cases are rejected (``make
power-idle-bad``). The top's own cells take 20.2 mW of the idle figure.

On the layouts of commit e6b8467 (the top with its supply bridges and 304
spare groups) the check gives 152.19 mW at full load and 22.10 mW idle,
14.52%, and the failing cases are rejected again. The top's own cells take
19.7 mW of the idle figure.

On the layouts of commit a530af5 the check again gives 14.52% (the same full
load and idle figures to 0.1 mW), and the failing cases are rejected.

With the work gate and the partition's root gates
-------------------------------------------------

The record above showed the top's collector, analysis unit and pilot phase
route clocked while every channel was parked. They now run behind the top's
work gate (``doc/plan.rst``, clocking), and the partition's clock gates stand
beside its clock pin (``runs/root_clock_gates.rst``). On the routed layouts of
commit 3671673 (``make power-idle`` and ``make power-idle-slow``, the same
activity read at the slow corner's Liberty):

.. list-table::
   :header-rows: 1

   * - Corner
     - Full load, cells
     - Idle, cells
     - Idle / full
     - Parked partition
     - Top's own cells, idle
   * - typical (1.2 V, 25 C), the limit's corner
     - 157.56 mW
     - 13.14 mW
     - 8.34% (passes)
     - 0.507 mW
     - 11.11 mW
   * - slow (1.08 V, 125 C)
     - 127.65 mW
     - 10.57 mW
     - 8.28%
     - 0.403 mW
     - 8.96 mW

The ratio fell from 14.52% to 8.34%, below the review's estimate of 9.6 to
10.3%, because the partition's root gates also took 0.08 mW off each parked
channel. Leakage is highest at the slow corner, but the cells' dynamic power
falls with the lower supply more than leakage rises, so the ratio is nearly the
same there. The failing cases of ``make power-idle-bad`` were rejected on these
layouts. The top's idle figure is now mostly its clock trunk, the front end,
the register block and the store's ungated logic.
