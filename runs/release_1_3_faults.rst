Release 1.3 faults, before and after the mends
==============================================

The bench run ``ordering`` (``make bench TEST=ordering``) builds one case for
each of the three faults that release 1.3 mends. It was run on the RTL of
commit ``d75b25e`` (release 1.2's RTL with its patches folded in, before the
mends) and on the mended RTL, which is the same at ``ef4c716`` and at the
release commit ``964579c``, in the project's own build. The run
takes 60,018 cycles, about 6 s. Every drained record is checked against the
model, and the bench decides every outcome from the ports alone. Both
whole sign-off runs of the release run ran it on the mended RTL in their
own simulator build, and it passed there too (``runs/signoff_all_6.rst``).

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of ``d75b25e``
     - Mended RTL
   * - BIST entry: End interval 13 to 19 cycles before the falling ``tck``
       edge in the Update-DR that loads WS_MBIST, after 60 new flows
     - Leads 13 to 15 drain after the clear, 17 to 19 in full; lead 16 fails
     - Leads 13 to 15 drain after the clear, 16 to 19 in full (60 records)
   * - Timer end, a status read and a packet paired in every cycle from 48
       before to 8 after the expiry (interval 451 with the read on
       ``desc0``, 572 with it on ``desc1``)
     - Both fail
     - Pass, the end falling right after the expiry's own cycle
   * - Timer end, an End on ``desc1`` beside a packet on ``desc0``, 1 before,
       at and 1 after the expiry of a 1,200-cycle interval
     - Fails at the expiry: drains of 4 and then 0 flow records
     - 4, 4, and 3 then 1 flow records
   * - Timer end behind waiting pairs: report output held from the interval
       write to 300 cycles past the expiry of a 1,700-cycle interval
     - Fails: the end after 15 of 32 accepted descriptors, 1,686 cycles
       before the expiry
     - Pass: all 32 in the ending interval
   * - The same with slice 3 in ``mbist`` through the expiry of a
       1,500-cycle interval
     - Fails: the end after 49 of 60, 1,452 cycles before the expiry
     - Pass: all 60 in the ending interval

The failure lines on the RTL of ``d75b25e``::

   BIST entry 16 cycles behind End interval: a drain is neither the slice's full drain nor that of a cleared slice; a slice finishes its drain before it hands its macros to the BIST
   no timer end between two cycles of the sequence gives the report (drains of 43 flow records); the end never falls between desc0 and desc1 of one cycle, nor behind an End, seed or interval write
   the report shows a timer end after cycle 52126 (-1686 from the expiry), 15 held descriptors before it; a descriptor accepted more than 64 cycles before the expiry belongs to the ending interval, one accepted after it to the next

In the first case slice 0's first flow record read fingerprint 0, packets
0, bytes 0 and rank 0: the drain read the macros while the March test held
them. The expected outcome follows when the ports accepted each descriptor,
with the rule's freedom for descriptors accepted in the 64 cycles up to the
expiry. The bench takes the expiry as L cycles after the interval write is
accepted; with the expiry moved one cycle earlier in a scratch build, four
of the cases fail on the mended RTL, so the check has no slack at the
expiry.

Formal runs
-----------

``make formal-mutants`` also runs the BIST hand-over of one slice (the
scheduler, test control and drain) in ``tests/formal/bist_entry.sby``:

.. list-table::
   :header-rows: 1

   * - Task
     - Design
     - Result
   * - ``without_drain_term`` (cover, 24 steps)
     - the scheduler with ``&& !drain_request`` taken out of ``core_idle``
     - reached: the drain reads the heap in ``mbist`` mode
   * - ``mended`` (``pdr``)
     - the RTL, each level of ``mbist_select`` held two cycles or more
     - proved: ``bist_mode`` and ``drain_busy`` are never high together

The first try of the proof, with only the drain term added, failed at step
17: a BIST run ends, its clear request goes out, and the mode register is
back a cycle later, so the ``core_idle`` of the run's last cycle hands the
macros over again while the clear starts. ``core_idle`` therefore also stays
low in the cycle of ``clear_request`` (review row F2). The WIR changes only at
an update, a whole scan apart on ``wrck``, so the case needs a level of
``mbist_select`` far shorter than the TAP can make.

The bench's monitors of the end rules (review row F6) were each seen to fail
once on a bad input in a scratch build: the ready limit set to 15 edges, the
drain hold window started 20 cycles early, the trailer limit set to 7,300
cycles, the model's register replies reversed, and reads given to the model
behind an end that the port had ahead of it.
