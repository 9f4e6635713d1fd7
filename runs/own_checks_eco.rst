Own checks on the release 1.1 ECO layout
========================================

Release 1.1 is a metal-only ECO of the released top. Its stage reads the top's
final database and writes a level folder, ``build/cda_top_eco``, with the same
file names as any level (``6_final.odb``, ``.def``, ``.v``, ``.spef`` and
``.gds``). The cells and their places do not change. Four spare groups each
give an inverter and a NOR2, whose ties are cut and which are wired into the
collector's stamp enables. ``make signoff-own-eco`` runs every own check of
``make signoff-own`` (the list ``OWN_CHECKS_ECO``) with the top's files taken
from that folder and the partition as released. It writes its results under
``build/eco_checks``, so that the 1.0 results and their dates stay as they
are, and one log a check under ``build/signoff_logs/eco``. Any failing check
fails the target.

The ECO stage did not exist yet. We ran the target on a stand-in, which is the
1.0 layout: ``build/cda_top_eco`` held copies of the released top's
``6_final.*`` files, so the figures below are the 1.0 figures read through the
ECO's paths and not a result for release 1.1.

What each check reads
---------------------

.. list-table::
   :header-rows: 1

   * - Target
     - From the ECO level
     - As released
   * - ``check-layout-cda_top``
     - ``6_final.def``
     -
   * - ``check-layout-cda_channel``
     -
     - partition's final DEF and SPEF
   * - ``check-layout-bad``
     - ``6_final.def`` (spares in use)
     - top's placed DEF (utilization, channels, spares, decap, pins),
       partition's final DEF (root gates)
   * - ``gatesim``, ``gatesim-bad``
     - ``6_final.v`` (top scan, reset and BIST runs, top's failing cases)
     - partition's netlist, both levels' scan chain lists, SRAM models
   * - ``flat-timing``, ``flat-timing-bad``
     - ``6_final.v``, and the parasitics of the ECO configuration's sign-off
       run (``ECO_SIGNOFF``, default ``build/signoff/cda_top_eco``) where they
       are no older than that netlist, else ``6_final.spef``
     - partition's netlist and its sign-off parasitics
   * - ``power-idle``, ``power-idle-bad``
     - ``6_final.v``, ``.def`` and ``.spef``
     - partition's netlist, DEF, SPEF, abstract and typical timing view
   * - ``check-kit-offgrid``
     - ``6_final.gds``
     -
   * - ``check-kit-offgrid-bad``
     -
     - partition's GDS

A metal ECO has no placed stage and keeps the scan chains, so the five layout
cases still start from the top's placed DEF and the gate-level runs take the
chains from ``build/cda_top/scan_chains.txt``.

Spares in use
-------------

The layout check now counts a spare cell only while every input is on a net
that a tie cell of its own group drives. A spare that the ECO wires in drops
out, and a group left without a free flop or a free gate drops out of the
reach. It does not fail by itself, because only the reach matters once its
spares are used. A group built without a flop or a gate still fails. The limit
stays 100 um, and a group's centre is the middle of its tie cells and free
spares, which is the old centre while nothing is used.

.. list-table::
   :header-rows: 1

   * - Layout
     - Check at 680fc61
     - Check at aa23e9e
   * - partition, 1.0 final
     - pass, 76.6 um, 196 groups
     - pass, 76.6 um, 196 groups, 0 spares in use
   * - top, 1.0 final
     - pass, 82.7 um, 294 groups
     - pass, 82.7 um, 294 groups, 0 spares in use
   * - top, ``spare_g185_inv_0`` and ``spare_g185_nor2_0`` with input A on a
       logic net (scratch copy)
     - pass, 82.7 um
     - pass, 82.7 um, 2 spares in use, ``g185`` still complete
   * - top, all six gates of ``spare_g202`` wired in (the new failing case)
     - pass, 82.7 um
     - FAIL, 109.0 um, 7 cells beyond, 1 group used up

The failing case (``tests/cases/layout_bad_used_spares.tcl``, run as
``make check-layout-bad-used-spares`` at the end of ``check-layout-bad``)
starts from the top's final DEF. It finds the group whose loss leaves a logic
cell farthest from the next group and moves every input of that group's gates
to a logic net. It passes only if the base passes the spares item and the copy
fails that item alone, with cells beyond the limit and one group used up::

    spare_g202: 6 gates wired to net6195, so rebuffer6204 lies 109.0 um from the next group
    FAIL  spares: worst 109.0 um (rebuffer6204 at 2975.5 355.3, nearest g185), limit 100 um, 7 cells beyond,
          293 complete groups, 0 without a flop or a gate, 0 spare cells outside a group, 6 spares in use
          (spare_g202_inv_0, spare_g202_inv_1, spare_g202_nand2_0), 1 groups used up (g202)

The base of the other layout cases adds spare groups to the placed top. Those
groups had no nets, so the new rule found all 302 of them used up and the base
failed. The base now ties each group's inputs to its own tie cells, as the
flow does, and passes at 45.8 um.

Results on the stand-in
-----------------------

``make signoff-own-eco`` ran on the tree of commit 1ec22c8 with empty result
folders, one check at a time on four threads, in 9 minutes 6 seconds.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - ``check-layout-cda_channel``
     - pass, spares 76.6 um
     - 21
   * - ``check-layout-cda_top``
     - pass, spares 82.7 um, 0 spares in use
     - 6
   * - ``check-layout-bad``
     - pass, each of the seven cases failed as it must
     - 98
   * - ``gatesim``
     - pass, 9 top chains (2,837 to 2,842 flops, chain 8 126), reset from X,
       BIST done 0x1f fail 0x00
     - 7
   * - ``gatesim-bad``
     - pass, all five damaged inputs failed
     - 12
   * - ``flat-timing``
     - pass, setup +0.480 ns, hold +0.108 ns, boundary setup +0.599 ns
     - 38
   * - ``flat-timing-bad``
     - pass, all four broken inputs failed
     - 19
   * - ``power-idle``
     - pass, 8.34% (13.141 of 157.556 mW of cell power)
     - 216
   * - ``power-idle-bad``
     - pass, all three bad inputs failed
     - 111
   * - ``check-kit-offgrid``
     - pass, 2 cells off the grid, both the kit's
     - 10
   * - ``check-kit-offgrid-bad``
     - pass, the added box failed
     - 7

Flat timing read ``build/signoff/cda_top_eco/parasitics``, which for the
stand-in held the 1.0 top's sign-off extraction with its dates kept. Every
figure equals the release build's. We also saw the target fail. With
``ECO_LEVEL`` pointed at a copy whose DEF was the failing case's, it reported
``FAIL  check-layout-cda_top`` and exited 2, and with a folder that does not
exist it stopped at the missing DEF. On the 1.0 inputs ``check-layout-bad``,
``flat-timing`` and ``check-kit-offgrid`` still pass, and flat timing picks the
same parasitics as before.

To run it on the real ECO
-------------------------

Once the ECO stage has written ``build/cda_top_eco`` and the ECO
configuration's sign-off has run::

    make -n signoff-own-eco | grep -E 'flow/|synth|gds_merge'
    make signoff-own-eco

``ECO_SIGNOFF`` names another sign-off run folder. Without one that is no older
than the ECO netlist, flat timing takes the ECO level's own SPEF.

Not checked
-----------

* No real ECO layout was checked. The stand-in has no spare in use, so the
  gate-level runs, flat timing and idle power have not seen the new stamp
  enables.
* The stand-in's sign-off parasitics are the 1.0 run's, not an extraction of
  the ECO.
* The ECO level has no make rule of its own yet. The generic level rules match
  ``build/cda_top_eco`` and would merge a GDS without the SRAMs and partitions
  if its database became newer than its GDS. The ECO stage must bring its own
  rules for these files.
* The scan chain list is the 1.0 top's. It holds for the ECO only while the
  spare flops stay off the chains.
* ``make signoff`` does not run ``signoff-own-eco`` yet, since the ECO stage
  and its sign-off configuration are not in the repository.
* The hand-off spare report (``make handoff``) still counts every spare, used
  or not.

Since then
~~~~~~~~~~

The ECO stage came with its own rules for its files (``mk/eco.mk``), and
``make signoff`` runs ``signoff-own-eco`` after the ECO's whole sign-off run.
On the release 1.1 build all eleven checks passed on the real ECO layout, with
nine spares in use, the ECO's sign-off parasitics for flat timing and the
gate-level runs on the ECO netlist (``runs/release_1_1.rst``). The hand-off
spare report still counts every spare, used or not.
