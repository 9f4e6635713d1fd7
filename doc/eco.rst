Release 1.1 ECO of the top
==========================

Release 1.1 changes one rule of the dump collector: a channel's header stamp
loads ``CYCLE`` only on a strobe that raises the channel's request, that is
``ep_in`` high while ``ch_parked`` was low at the pin the cycle before
(interface text, "Dump collector and store", stamp rule). The taped-out top is
changed as a metal-only functional ECO with its spare groups. The release 1.0
RTL, scripts and databases stay as they are, and make still rebuilds them; the
RTL and test changes are patches in ``eco/`` that make applies to a copy
(``make eco-src``).

The change
----------

The collector's ``stamp[c]`` registers are scan flops behind a mux. Each bit
reads the enable in both polarities (``a22oi`` of ``cycle``, enable,
``stamp`` and the inverted enable, then an inverter; bit 64 has an
``o21ai``/``nand2`` form). The enable is the top's ``ep_in`` pin register,
buffered by the placer into a tree that also feeds the partition's ``ep_in``
pin, the ``busy`` term of the work gate, the ``pending`` logic and a scan
input. The gate therefore cannot go at the tree's root.

The ECO script (``flow/eco_stamp.tcl``) walks each channel's tree from the pin
register and cuts every input pin that serves only that channel's stamp
registers: the roots of subtrees that hold only stamp logic, and mux pins on
nets that are shared with other loads. Each cut pin keeps its polarity.

The ``parked`` pin registers reset to 1 on flops that only reset to 0, so
they hold the complement and their outputs carry ``!parked``. The script
reads that from the register's name and cell. A NAND2 of ``ep_in`` and
``!parked`` gives the inverted enable, and a NOR2 of ``!ep_in`` and
``parked`` the true one; the script takes whichever net of the ``parked``
register's own tree lies nearer the spare group, and an inverter for the
other polarity.

.. list-table::
   :header-rows: 1

   * - Channel
     - Cut pins
     - Gate
   * - 0
     - 4 subtree roots and 13 mux pins on the shared chain to the partition
       pin, all of true polarity
     - NAND2 of ``ep_in`` and the register's ``!parked``, then two inverters
       for two true nets; the mux pins join those nets or the gated subtree
       roots' nets, at most 8 loads a net
   * - 1
     - 1 subtree root
     - NAND2 of ``ep_in`` and ``!parked``, then an inverter
   * - 2
     - 1 subtree root and 1 mux pin, both inverted
     - NOR2 of the inverted ``ep_in`` and a true ``parked`` net that passes
       40 um from the group, then an inverter
   * - 3
     - 1 subtree root
     - NAND2 of ``ep_in`` and ``!parked``, then an inverter

For each channel the script takes the untouched spare group nearest the
centre of the cut pins, the ungated ``ep_in`` net and the net of the
``parked`` register's own tree nearest that group, and checks that no net
drives more than the library's 8 loads. The run's report lists the cut pins,
the spares and their distances (``build/cda_top_eco/reports/eco_stamp.rpt``).

No cell is added, moved, resized or removed. The spares' ties are cut and
their inputs and outputs joined to the nets above. ``busy`` still counts every
``ep_in``, as the patched RTL does.

Routing and fill
----------------

The ECO reads the released final DEF. The nets whose pins change lose their
wires and are routed again after an incremental global route. Metal fill on
the routing layers is removed within 2 um of their new guides before detailed
routing, and the same boxes are filled again by the final stage's rules.

The router also moves released wires of other nets to make way, and snaps
some that lie between tracks. The second step (``scripts/def_keep_wires.py``
and ``flow/eco_check.tcl``) gives every other net its released wires back and
checks the routing. Where that leaves a violation, the nets of that violation
keep their new wires, and the check runs again, up to five rounds.

The number of nets rerouted follows from this:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - new nets (the gated enables of both polarities and a second copy on
       channel 0)
     - 9
   * - nets that the cut pins leave or join (the shared chain and subtree
       roots of channel 0, one net each on channels 1 to 3)
     - 10
   * - ``ep_in`` and ``parked`` nets that gain the new gates' inputs, where
       not already counted
     - 4
   * - the four groups' tie nets
     - 8
   * - released nets that had to move to make room, from the check's rounds
     - 27
   * - total in a net-by-net comparison of the released and the ECO's DEF
     - 58

The fifth row is a result of the route, which repeats exactly at four
threads. Sign-off's ``nets_rerouted`` counts 59 on the same two layouts, one
more than the comparison of their DEFs finds (every other section of the two
DEFs is equal); we could not trace the difference. The ECO configuration
bounds the figure at 59, so a route that moves more nets fails.

Timing and scan
---------------

The new paths run from the ``ep_in`` and ``parked`` pin registers through the
spares into the existing enable trees. The worst is the ``parked[2]`` path to
``stamp[66]`` at +0.41 ns of setup at the slow corner in the flow's
extraction. The sign-off figures are in ``runs/release_1_1.rst``. Sign-off times every mode at both corners on the
ECO layout.

No flop is added or rewired, so the scan chains and their order are those of
release 1.0. In shift mode the stamp registers take their scan input. In
capture the enable now also depends on ``parked[c]``, itself a scanned
register.

Equivalence and function
------------------------

Sign-off's equivalence check compares the ECO netlist with the patched RTL
synthesized afresh (``make eco-synth``), and its bench runs the patched
bench and model against the patched RTL, with the ``stamp`` run that fails on
release 1.0 (``runs/stamp_eco_bench.rst``).
