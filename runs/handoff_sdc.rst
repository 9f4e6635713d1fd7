Hand-off constraints as plain SDC
=================================

Until now each constraint view in ``views/`` and ``build/handoff/<level>/sdc/``
was a copy of ``sdc/<level>.sdc`` with ``set ::env(SIGNOFF_MODE)`` added in its
second line. It held Tcl control flow and variables, read an environment
variable and sourced the sign-off command's helper from its installed path, so
a timer outside this machine could not read it. Each view is now what the timer
made of the project's constraints on the final layout, and a new check reads
it back as an integrator would. All runs below are on the release build of
commit cbdd17e (``channel_signoff_9`` and ``top_signoff_11``), with no layout
rebuilt.

What changed
------------

* ``flow/handoff_sdc.tcl`` reads the final database and the flow's extraction
  scaled to the slow and the fast corner, reads ``sdc/<level>.sdc`` with the
  mode set and writes the result with ``write_sdc``. The file holds only SDC
  commands, and every port delay names a reference register pin. Its first
  line names what wrote it, as before.
* The session uses the flow's extraction rather than sign-off's, so the view
  is the same before and after a sign-off run and the ``[[rebuilt]]`` entries
  of both configurations stay valid. Two rebuilds gave the same bytes.
* The ``*_resolved.sdc`` files are gone, since the views now are what they
  held. The timing reports in ``timing/`` read the project's constraints with
  the mode set, as sign-off does, and are unchanged apart from their
  ``constraints`` line. ``make handoff`` now writes 106 files.
* ``HANDOFF_FROM_<level>`` (default ``build/<level>``) names the layout that
  the hand-off is built from, and ``SIGNOFF_RUN_<level>`` and
  ``SIGNOFF_REPORT_<level>`` the sign-off run of it. For release 1.1 the top
  would take ``HANDOFF_FROM_cda_top=build/cda_top_eco`` and
  ``SIGNOFF_RUN_cda_top=build/signoff/cda_top_eco``.
* ``make handoff-sdc-check`` and ``make handoff-sdc-check-bad`` are new.
* The sign-off excerpts name their log by its place in the build folder
  (``build/signoff_logs/<level>.log``, or ``<level>_release.log`` for a release
  run), and ``make signoff-excerpts-release`` makes the release excerpts.
  The two committed release excerpts named a log outside the project. We
  copied those logs to ``build/signoff_logs/`` and made the excerpts again
  with ``EXCERPT_COMMIT=cbdd17e``. Only their second line changed, and
  ``make signoff-excerpts`` gave the three other excerpts byte for byte.

The partition's and the top's timing views were already written one corner a
session (``CORNER=slow``, ``typ`` and ``fast`` in separate rules for each
level), so that part of the flow was left as it was.

Reference register at both corners
----------------------------------

The helper picks the register whose clock arrival is nearest the mean of its
clock's registers, at every corner loaded, and sign-off's own session loads
one corner. The first version of the script loaded only the slow corner. The
partition's pin then was
``u_core.g_bank[0].u_bank.g_corr[6].u_corr.sum_q[27]$_DFF_PP0_/CLK``, and at
the fast corner the worst setup (the output ``cfg_rdata[9]``) came out
14.9 ps below sign-off, whose fast session had chosen another register. With
both corners loaded the helper took
``u_core.u_align.valid_pipe[3]$_DFF_PP0_/CLK``, near the mean at each.

With both corners loaded the writer also names the slow library on every
``set_driving_cell``, which a session at the fast corner rejects
(``library 'sg13g2_stdcell_slow_1p08V_125C' not found``). The script removes
that option.

.. list-table:: Worst setup of the partition at the fast corner, ``func`` and ``mbist`` (ns)
   :header-rows: 1

   * - Constraints
     - Read back
     - Sign-off
     - Difference
   * - written at the slow corner alone
     - 3.230232
     - 3.245083
     - -14.9 ps
   * - written with the slow and fast corners
     - 3.243792
     - 3.245083
     - -1.3 ps

The removed ``*_resolved.sdc`` files, whose pins were chosen before the
parasitics were read, gave -1.4 ps here. That result depended on which pin
happened to be chosen, and it is not a reason to keep them.

Read-back
---------

Each session is a fresh timer with the kit's Liberty at the corner, the
partition's hand-off timing view for the top, the hand-off netlist, the
hand-off parasitics (sign-off's own extraction of this layout) and one plain
SDC file. Any message while the SDC is read stops the session. The worst
setup and hold are compared with ``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns`` in sign-off's ``report.json``. Sign-off's
setup figure is the least of its setup, recovery and output setup items, as
``report_worst_slack -max`` is. The read-back runs on the same timer as
sign-off. The router's own timer missed in four cases, for the reasons given
in the tools notes, section Constraint read-back.

.. list-table:: ``make handoff-sdc-check`` (slack in ns, difference in ps)
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Sign-off setup
     - Read-back setup
     - Sign-off hold
     - Read-back hold
     - Difference
   * - ``cda_channel``
     - func
     - slow
     - 1.300275
     - 1.300275
     - 0.432906
     - 0.432906
     - 0.0 / 0.0
   * - ``cda_channel``
     - func
     - fast
     - 3.245083
     - 3.243792
     - 0.146969
     - 0.146969
     - -1.3 / 0.0
   * - ``cda_channel``
     - shift
     - slow
     - 1.345973
     - 1.345973
     - 0.432903
     - 0.432903
     - 0.0 / 0.0
   * - ``cda_channel``
     - shift
     - fast
     - 3.129220
     - 3.129220
     - 0.146961
     - 0.146961
     - 0.0 / 0.0
   * - ``cda_channel``
     - mbist
     - slow
     - 1.300275
     - 1.300275
     - 0.432906
     - 0.432906
     - 0.0 / 0.0
   * - ``cda_channel``
     - mbist
     - fast
     - 3.245083
     - 3.243792
     - 0.146969
     - 0.146969
     - -1.3 / 0.0
   * - ``cda_top``
     - func
     - slow
     - 0.464301
     - 0.464301
     - 0.322479
     - 0.322479
     - 0.0 / 0.0
   * - ``cda_top``
     - func
     - fast
     - 2.661738
     - 2.661738
     - 0.108139
     - 0.108139
     - 0.0 / 0.0
   * - ``cda_top``
     - shift
     - slow
     - 3.129426
     - 3.129426
     - 0.322479
     - 0.322479
     - 0.0 / 0.0
   * - ``cda_top``
     - shift
     - fast
     - 6.446168
     - 6.446168
     - 0.108139
     - 0.108139
     - 0.0 / 0.0
   * - ``cda_top``
     - mbist
     - slow
     - 0.464301
     - 0.464301
     - 0.322479
     - 0.322479
     - 0.0 / 0.0
   * - ``cda_top``
     - mbist
     - fast
     - 2.661738
     - 2.661738
     - 0.108139
     - 0.108139
     - 0.0 / 0.0

The summary ends with ``SDC READ-BACK PASS: 12 of 12 cases within 5 ps``.
The twelve sessions took 87 seconds.

``make handoff-sdc-check-bad`` feeds two damaged files. The partition's
``func`` constraints with the ``clk`` period raised from 8.695 to 9.695 ns
must fail the comparison, and the top's ``shift`` constraints with one more
line, an input delay on a port that does not exist, must stop the session::

   FAIL  cda_channel  func   slow_1p08V_125C        1.300275   2.300275  +1000.0       0.432906   0.432906     +0.0
   FAIL  cda_top      shift  fast_1p32V_m40C : no read-back figures, see build/handoff_sdc_check_bad/cda_top_shift_fast_1p32V_m40C.log
   SDC READ-BACK FAIL: 2 of 2 cases beyond 5 ps or not checked

The log of the second case holds ``Warning 366: unmatched.sdc line 471, port
'smp_ready' not found.`` The target passed. With the top's report set to a
run that does not exist (``build/signoff/cda_top_eco/report.json``), the
check failed its six top cases with ``no figures in ...``.

Finding in the top's constraints
--------------------------------

In ``shift`` the path from ``rst_n`` to ``u_chan0/rst_n`` to
``u_chan3/rst_n`` matches both ``set_max_delay 8.695 -from rst_n`` and the
half-period bound ``set_max_delay 4.3475 -to u_chan*/rst_n``. Sign-off's timer
gives the ``-from`` exception precedence, so it times these paths against
8.695 ns less the partition view's setup arc (4.508 ns of slack at slow), and
the half-period bound that the comment in ``sdc/cda_top.sdc`` intends is not
what it checks on them. Against 4.3475 ns without the arc the slack is
1.690 ns, so the path meets both readings. We left the constraints as they
are, since they belong to the released design.

Not checked
-----------

* No sign-off run was made here. The ``[[rebuilt]]`` entries were checked only
  by comparing each committed view with the built one (all 14 equal).
* The typical corner is not read back. Sign-off's figures there were not
  compared.
* Release 1.1's top (``build/cda_top_eco``) does not exist yet, so the
  variables for it were tried only with a missing report, which failed as it
  should.
* Timers other than sign-off's and the router's were not tried on the views.
