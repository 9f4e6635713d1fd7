First records after the withdrawn grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check ``first records: channel 0 before channel 1, since channel 3 was
served last by the withdrawn grants`` failed in ``parked_top`` when the
IRQ_MASK case ran 2,000 cycles after ``bank_at_last_park``. The collector is
not at fault. It kept the grant rule of the interface specification (section
"Dump collector and store", paragraph "Grants", and section "Dump stream"),
and the check expected the wrong order for that timing.

Reproduction
^^^^^^^^^^^^

On a copy of the bench outside the repository we put the IRQ_MASK case back
after ``bank_at_last_park``: a wait of 2,000 cycles, then ``IRQ_MASK`` written
0x2, 0x3, 0x2 and 0x3 over the pending ``IRQ_STATUS`` bit 0. The timed start
of ``grants_at_last_park`` then lands at cycle 34,173, as when the check first
failed. ``signoff run signoff/cda_top.toml --only design,bench`` with
``parked_top`` as the only run fails at the same line::

    first records: channel 0 before channel 1, since channel 3 was served last
    by the withdrawn grants: got 0x8, expected 0xa

Channel 1's first record took slot 0 of bank 1 (position 8) and channel 0's
took slot 1. The design check also fails on that copy, because its probes
reach inside the design.

A plain wait that puts the same timed start at 34,173, placed either before
``grants_at_last_park`` or right after ``bank_at_last_park``, passes. The start
cycle itself is therefore not the cause.

What the collector did
^^^^^^^^^^^^^^^^^^^^^^

A probe printed the top's nets every ``clk`` cycle (``CYCLE`` value, after the
edge). ``parked`` is the ``ch_parked`` pin register, ``st`` the grant state (0
idle, 1 grant, 2 late, 3 receive, 4 header), and ``served`` the channel that
the next round starts after. The lines come from the corrected bench at the
same timing, whose stimulus matches the failing run's up to the first records.
The failing run's own event listing has the same cycles::

    25631 ep_out=0001 ep_in=0000 parked=1110 pend=0000 served=3 st=0 rdy=0000
    25634 ep_out=0000 ep_in=0001 parked=1110 pend=0000 served=3 st=0 rdy=0000
    25636 ep_out=0000 ep_in=0000 parked=1110 pend=0000 served=3 st=1 rdy=0001
    25685 ep_out=0000 ep_in=0000 parked=1110 pend=0000 served=3 st=2 rdy=0000
    25692 ep_out=0000 ep_in=0000 parked=1110 pend=0000 served=0 st=0 rdy=0000
    ...
    34203 ep_out=0000 ep_in=0000 parked=0000 pend=1111 served=0 st=0 rdy=0000
    34204 ep_out=0000 ep_in=0000 parked=0000 pend=1101 served=0 st=1 rdy=0010
    34252 ep_out=0000 ep_in=0000 parked=1111 pend=1101 served=0 st=2 rdy=0010
    34261 ep_out=0000 ep_in=0000 parked=1111 pend=1001 served=1 st=1 rdy=0100
    34318 ep_out=0000 ep_in=0000 parked=1111 pend=0001 served=2 st=1 rdy=1000
    34375 ep_out=0000 ep_in=0000 parked=1111 pend=0000 served=3 st=1 rdy=0001
    34431 ep_out=0000 ep_in=0000 parked=1111 pend=0000 served=0 st=0 rdy=0000

The grants of the failing run were these:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Requests
     - Grants in order
     - Served last after
   * - 25,636 to 25,692
     - channel 0, its opening dump in ``first_access_after_park``
     - 0 (withdrawn)
     - 0
   * - 34,204 to 34,431
     - four opening dumps in ``grants_at_last_park``
     - 1, 2, 3, 0 (all withdrawn)
     - 0
   * - 65,573 to 65,686
     - opening dumps of channels 0 and 1 after the direct enable
     - 1, 0 (both withdrawn)
     - 0
   * - 69,406 to 69,463
     - dump 1 of channels 0 and 1 (``ep_in`` at 69,404)
     - 1, then 0 (records)
     - 0

Each round starts at the channel after the one served last, and each
withdrawn grant counts as serving its channel, as the rule says.

Cause
^^^^^

``first_access_after_park`` runs channel 0 for 300 cycles from the code
phase of its tracked signal, which ``timed_enables`` rounds to an eighth of a
chip. The case was meant to make no record, and it makes none. With the
IRQ_MASK case in front, channel 0 starts at cycle 25,605 on eighth 0 of a
chip. The generator marks a dump when a value with eighth 0 enters the delay
line while the integration chip counter is 0 (interface specification,
section "Code NCO and generator", paragraph "Dump marker"), and the counter
is 0 at start. Channel 0 therefore dumped at once, with ``ep_out`` at 25,631
and ``ep_in`` at 25,634, and the model counted the dump too. The dump opens
the first integration and has no record, so its grant was withdrawn and left
channel 0 as the channel served last.

The four withdrawn grants that follow all request together and run from the
channel after the last one served, so they end on the same channel they
started after. The same holds for the first records, whose order is set by the
two opening grants of channels 0 and 1 just before them:

.. list-table::
   :header-rows: 1

   * - Served last before the four withdrawn grants
     - Withdrawn grants
     - Opening grants of 0 and 1
     - First records
   * - 1, 2 or 3 (3 in the present order)
     - from that channel on, ending on it
     - 0, then 1
     - channel 0, then 1
   * - 0 (start at 34,173)
     - 1, 2, 3, 0
     - 1, then 0
     - channel 1, then 0

The check assumed the first row. In the present order channel 0 starts at
22,485, with the plain waits at 25,598, and with the timed start at 34,187 at
25,619. None of these is on eighth 0, so none dumps. About one start cycle in
eight does, because a chip lasts 11.24 cycles.

Change
^^^^^^

The bench change is the patch ``eco/4_bench_order.patch``. It applies to the
bench of release 1.0 and touches only the ``parked_top`` tasks:

* The bench keeps the channel served last, as the rule gives it. The eight
  records of ``bank_at_last_park`` leave channel 3 (slot 7). A dump that the
  model reports in channel 0's short run adds a withdrawn grant of channel 0.
  Each group of requests raised together is then served in channel order from
  the channel after that one.
* The order check takes both channels from that order and names them, and
  the slot check tests the first of them. In the present order the check reads
  ``first records: channel 0 before channel 1, since the opening grants served
  channel 1 last``.
* ``grants_at_last_park`` takes its idle length as an argument. Its store
  check compares ``STORE_STATUS`` with the reader's next bank and slot, which
  is 0x4 in the first pass, as before.
* A new case at the end of the run, ``channel 0 served last``, starts channel
  0 alone for 300 cycles on chip 0, eighth 0, and checks that the model saw
  its opening dump. It then repeats the four withdrawn grants with 3,000 idle
  cycles, and the direct enable of channels 0 and 1. Channel 1's first record
  must come first.

Cycle 34,173 and the present 31,059 cannot both occur in one run, so the new
case makes the failing condition on purpose instead of by timing. The
existing cases keep their cycles (timed start 31,059, direct enable before
62,423). ``parked_top`` takes 1.31 s instead of 1.14 s in the simulator (one
run of each, built alike).

Runs
^^^^

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - How run
     - Result
   * - present bench, start moved to 34,173 by the IRQ_MASK case
     - ``signoff run --only design,bench``, ``parked_top`` alone
     - bench FAIL at ``first records: channel 0 before channel 1, since
       channel 3 was served last by the withdrawn grants: got 0x8, expected
       0xa``
   * - corrected bench, the same 34,173 timing
     - the same
     - bench PASS (244 checks, 0 failures). The order check read ``channel 1
       before channel 0, since the opening grants served channel 0 last``.
   * - corrected bench, present order
     - ``signoff run --only design,bench``, ``parked_top`` alone
     - bench PASS (229 checks, 0 failures), and design 14 of 14 in a second
       run on the same copy
   * - corrected bench, with the collector's stamp patch of release 1.1
     - simulator
     - PASS
   * - present bench, collector whose withdrawn grant does not update the
       channel served last
     - simulator
     - PASS, so the present case cannot see this fault
   * - corrected bench, the same faulty collector
     - simulator
     - FAIL at the new case: ``first records: channel 1 before channel 0,
       since the opening grants served channel 0 last: got 0x1, expected
       0x3``

The waveform of the failing timing (FST, top nets, collector and strobe route)
and the probe's cycle listings are kept in the build folder, not in the
repository.

Not checked
^^^^^^^^^^^

* The other nine runs, mutants and coverage with the corrected bench. Only
  ``parked_top`` was run.
* The corrected bench together with the stamp bench patch, which is not
  written yet. Both patches change only their own tasks.
* A dump of channel 0's short run that meets its park. The model counts the
  dump, so the bench expects a withdrawn grant, but the rule gives none when
  ``ch_parked`` rises at the pin before the strobe. Only a start about 27
  chips before the end of the code period could do this, and no present
  timing does.
