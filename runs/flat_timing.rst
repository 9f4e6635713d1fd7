Flat timing across the partition boundary
==========================================

Sign-off times the top with each ``cda_channel`` copy as its Liberty view, so
it sees neither the paths inside a partition nor the real clock arrival at the
partition's registers. The flat run closes that gap. It links ``cda_top`` with
the four copies ``u_chan0`` to ``u_chan3`` from the channel's own routed
netlist, reads the top's parasitics and the channel's parasitics once for each
copy (``read_spef -path``), reads the top's SDC in the mode under test and
propagates every clock. Each mode and corner gets a session of its own, as in
sign-off. The slow corner is meant to take maximum RC and the fast corner
minimum RC.

How it runs
-----------

.. code-block:: sh

   make flat-timing        # six sessions, summary in build/flat_timing/summary.txt
   make flat-timing-bad    # four broken inputs, each must fail

One session by hand, from the checkout's root:

.. code-block:: sh

   CORNER=slow SIGNOFF_MODE=func REPORT=build/flat_timing/func_slow.rpt \
   TOP_NETLIST=build/cda_top/6_final.v CHANNEL_NETLIST=build/cda_channel/6_final.v \
   TOP_SPEF=build/cda_top/6_final.spef CHANNEL_SPEF=build/cda_channel/6_final.spef \
   openroad -no_splash -threads 4 -exit scripts/flat_timing.tcl

The make include runs the sessions with ``FLAT_STA``, which is the router's
timer by default (``tools/`` names it). ``openroad`` and ``sta`` run the same
script unchanged. For each level, the make include takes sign-off's extraction
for the corner (``build/signoff/<level>/parasitics/<corner>.spef``) when it is
no older than the level's ``6_final.v``, and otherwise the flow's own
``6_final.spef``.

Each report (``build/flat_timing/<mode>_<corner>.rpt``) names its input files
with their times and holds:

* the annotation count
* worst setup and hold slack for each path group, total negative slack and
  the count of failing endpoints
* the ten worst setup and ten worst hold paths, with the worst of each in full
* every path through a partition pin (the worst one to each endpoint), sorted
  as top to partition, partition to top, partition to partition and partition
  to itself, with the worst slack of each kind
* the earliest, latest and mean arrival of ``clk`` at the registers and SRAMs
  of the top and of each copy, with the 5% derates

A session fails on negative setup or hold slack, on a netlist or parasitics
file that cannot be read, on a report line that the script cannot parse, and
on incomplete annotation. The allowance for annotation is zero drivers with
loads. Drivers with no load are left out, since they have no wire to extract,
and these are only the spare groups' outputs (6,671 here). The make target
fails when any of the six reports is missing or does not pass.

Results
-------

We ran ``make flat-timing`` at commit b9d4a5e on the routed netlists that the
flow had last written. These were the top's ``6_final.v`` of 03:16:10 UTC and
the channel's of 03:13:52 UTC (both levels were being rebuilt during the run).
Sign-off's channel extraction was older than that netlist and the top had
none, so both levels were read with the flow's single extraction at both
corners. The slow and fast figures below therefore rest on nominal wires, not
on the maximum and minimum RC that sign-off uses.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing setup endpoints
     - Hold WNS (ns)
     - Boundary setup (ns)
     - Boundary hold (ns)
     - Result
   * - func
     - slow
     - -1.889
     - -54.2
     - 52
     - 0.250
     - -0.785
     - 0.885
     - FAIL
   * - func
     - fast
     - 1.855
     - 0
     - 0
     - 0.094
     - 1.975
     - 0.340
     - pass
   * - shift
     - slow
     - -2.269
     - -3,506.2
     - 6,210
     - 0.250
     - -2.269
     - 0.885
     - FAIL
   * - shift
     - fast
     - 4.142
     - 0
     - 0
     - 0.094
     - 4.142
     - 0.340
     - pass
   * - mbist
     - slow
     - -1.889
     - -54.2
     - 52
     - 0.250
     - -0.785
     - 0.885
     - FAIL
   * - mbist
     - fast
     - 1.855
     - 0
     - 0
     - 0.094
     - 1.975
     - 0.340
     - pass

No hold path fails, and every loaded driver is annotated in all six sessions.
No path runs straight from one partition to another. The scan chains pass
through a lockup latch at the top and every other link through a top register,
so the partition to partition and partition to itself rows are empty.

To tell which misses only the flat run finds, we timed the top alone with the
channel's Liberty views of 02:57 UTC, as sign-off does, in the same modes at
the slow corner. That check is not part of the make target.

Reset recovery in scan shift (flat only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift``, ``test_mode`` bypasses the reset synchronizers, so ``rst_n``
reaches every register's ``RESET_B`` directly. Both SDCs bound ``rst_n`` by
8.695 ns, and each level uses most of that bound alone. The path reaches the
output of ``u_chan0``'s input buffer on ``rst_n`` at 6.2 ns, and the channel
then takes 4.5 ns to its furthest register::

     1    0.003    0.033    0.004    0.004 ^ rst_n (in)
     3    0.033    0.122    0.275    6.181 ^ u_chan0/input5415/X (sg13g2_buf_2)
                                    10.660   data arrival time
                            8.695    8.695   max_delay
                           -0.304    8.391   library recovery time
                                    -2.269   slack (VIOLATED)

With the views, the top meets the same bound at the pin with 3.9 ns to spare,
so only the flat run shows this miss. The two levels' reset budgets must add up
to the bound, or the bound in ``shift`` must be derived from the 40 ns shift
clock. That is the owners' choice, and until then ``shift`` fails at the slow
corner.

Functional and BIST modes
~~~~~~~~~~~~~~~~~~~~~~~~~

The 52 failing endpoints in ``func`` and ``mbist`` at the slow corner fall in
three groups:

* All 25 ``smp_*`` inputs, by up to 1.889 ns. Each pin reaches its port
  register in ``u_front_end`` through a chain of ``sg13g2_dlygate4sd3_1``
  cells, 5.9 ns in all, on top of the 3.9 ns input delay.
* 24 ``SCD`` pins, the first register of chains 0 to 7 in ``u_chan1`` to
  ``u_chan3``, by up to 0.785 ns (the "top to partition" row).
* Three bits of ``u_store.cmd_wdata`` from ``u_collector.state``, by up to
  0.404 ns.

The top timed with the views misses on the same sample registers (-1.96 ns),
the same scan inputs (-0.78 ns at ``u_chan2/scan_in[0]``) and the same three
store bits (-0.404 ns), so the top's sign-off will report all three groups as
well.

The scan inputs miss because the lockup latch after the previous partition
opens on the falling edge of ``clk``, and the channel pads each ``scan_in``
pin for hold with four delay cells (3.4 ns). The timer checks ``SCD`` in every
mode, although ``scan_en`` is 0 in both of these.

Clock arrival
~~~~~~~~~~~~~

The channel's registers see ``clk`` slightly earlier than the top's own, by
48 to 111 ps at slow and 32 to 53 ps at fast (``func``):

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow, earliest to latest (ns)
     - Slow, mean (ns)
     - Fast, mean (ns)
   * - ``cda_top`` (2,762)
     - 2.360 to 2.796
     - 2.553
     - 1.138
   * - ``u_chan0`` (4,993)
     - 2.298 to 2.650
     - 2.478
     - 1.106
   * - ``u_chan1`` (4,993)
     - 2.263 to 2.612
     - 2.442
     - 1.085
   * - ``u_chan2`` (4,993)
     - 2.314 to 2.667
     - 2.495
     - 1.100
   * - ``u_chan3`` (4,993)
     - 2.323 to 2.678
     - 2.505
     - 1.106

The least boundary hold slack is 0.340 ns at fast, from
``u_chan2/u_mbist.mbist_fail`` to the top's ``mbist_fail_q[2]``. The worst hold
path overall is 0.094 ns at fast, into the top's dump SRAM ``A_DIN[13]``.

Timers compared
---------------

We ran the ``func`` session at the fast corner on the same inputs with all
three timers:

.. list-table::
   :header-rows: 1

   * - Timer
     - Wall time
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Partly annotated drivers
   * - router's timer
     - 8 s
     - 1.855
     - 0.094
     - 0
   * - ``openroad`` (``link_design -hier``)
     - 1 min 49 s
     - 1.855
     - 0.094
     - 5
   * - ``sta``
     - 1 min 40 s
     - 1.855
     - 0.094
     - 5

Slack agrees to the picosecond. ``openroad`` and ``sta`` read five nets of the
top's parasitics only in part (``lockup_u_chan3_3/Q`` to ``lockup_u_chan3_7/Q``),
because each of these nets bears the name of the lockup latch that drives it,
so a node such as ``lockup_u_chan3_5:4`` is taken for a pin of the latch
(``Warning 1652: ... pin lockup_u_chan3_5:4 not found``). Under those two
timers the session therefore fails on annotation. The router also warns that
32 nets bear the name of a cell. Renaming the lockup latches' output nets
would clear it. ``sta`` has no path group on a path end, so its reports group
by the capturing clock.

Broken inputs
-------------

``make flat-timing-bad`` spoils one input of the ``func`` session at the fast
corner, which passes as it is, and requires the session to fail for the named
reason. The first three cases are made by ``tests/cases/flat_timing_bad.tcl``,
which wraps ``read_spef`` or ``create_clock`` and then runs the script
unchanged. All four failed as required:

.. list-table::
   :header-rows: 1

   * - Case
     - Required reason
     - Report
   * - partition parasitics read without ``-path``
     - annotation
     - 132,928 unannotated and 15,808 partly annotated drivers
   * - top parasitics withheld
     - annotation
     - 21,267 unannotated and 261 partly annotated drivers
   * - ``clk`` period halved
     - setup
     - worst setup slack -2.492 ns
   * - partition parasitics file missing
     - run
     - could not read ``build/flat_timing/bad/absent.spef``

Not run
-------

* Sign-off's per-corner extraction was not used, because the channel's was
  older than its netlist and the top had none. The make include takes those
  files as soon as sign-off writes them.
* The comparison with the Liberty views was a manual check with views older
  than the netlists. The make targets do not run it.
* Typical corner, since sign-off judges slow and fast only.

Final layouts
-------------

On the routed layouts of commit ebc23ce, with the flow's own extraction at
both corners, all six sessions pass and every loaded net is annotated
(``make flat-timing``; ``runs/signoff/own_checks.txt``). The closest path is
setup in func and mbist at the slow corner, +0.006 ns; hold is +0.105 ns at
the fast corner. The shift-mode reset path, which failed by 2.27 ns above, now
has +2.0 ns after its bound was split at the partition pin. The failing cases
of ``make flat-timing-bad`` were rejected on these layouts too.

On the layouts of commit e6b8467, with sign-off's extraction of both levels
(``channel_signoff_7`` and ``top_signoff_6``), all six sessions pass: setup
+0.026 ns in func and mbist at the slow corner, on the path from
``u_regs.cfg_ack_q[3]`` to ``u_regs.host_rdata[7]`` (the top's own, which
sign-off reads at +0.028 ns), and hold +0.045 ns at the fast corner. The
failing cases were rejected again.

On the layouts of commit a530af5 (the top's repair extracting with the kit's
cut resistance), with sign-off's extraction of both levels
(``channel_signoff_7`` and ``top_signoff_8``), all six sessions pass: setup
+0.594 ns in func and mbist at the slow corner, and hold +0.000 ns (met by
under 1 ps) at the fast corner from ``smp_i[1]`` to
``u_front_end.port_x[0][1]``. That input's budget counts from the mean clock
arrival of all registers here, partitions included (1.091 ns), where the
top's own registers' mean is 1.283 ns; the top's sign-off reads hold +0.109
ns at worst. The failing cases were rejected again.

On the layouts of commit 3671673, with sign-off's extraction of both levels
(``channel_signoff_8`` and ``top_signoff_9``), all six sessions pass: setup
+0.480 ns in func and mbist at the slow corner, and hold +0.108 ns at the fast
corner, on the TAP's status synchronizer (``tck``). The worst ``clk`` hold is
+0.124 ns, and the sample inputs now have +0.25 ns (``smp_q[1]`` to
``u_front_end.port_x[1][1]``, through the port buffer, which repair has made a
``sg13g2_dlygate4sd3_1``, and one more delay cell). The failing cases of
``make flat-timing-bad`` were rejected again.

The input references differ by 0.19 ns for this reason. Both runs count a port
budget from the mean clock arrival at the registers, but sign-off at the top
sees only the top's 2,764 registers (mean 1.206 ns at the fast corner in the
flat run's clock table), while flat timing sees every register, and 19,972 of
the 22,736 are the partitions'. Their clock arrives 0.10 to 0.19 ns ahead of
the top's (mean 1.01 to 1.10 ns by partition). The top's tree balances the
partitions' clock pins against the latency that their timing views give, and
at the fast corner that leaves their registers ahead; we did not trace it
further. The flat reference is therefore 1.01 ns. The
top's hold repair now pads the sample inputs as if their data came 0.25 ns
early (``input_hold_extra``), which covers that difference with 0.06 ns to
spare, and sign-off's own reading of these paths rises by the same amount.
