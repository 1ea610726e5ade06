Top RTL faults at the feature stream, slot end and fill
=======================================================

Five faults of the top's RTL were found at the ports of ``herse_top`` against
Herse-LSTM interface, at 8 and at 16 lanes. All five sit in the top's own units
(feature decoder, stream table, batch former, state mover), so the slice is
untouched. Each got a run of the top bench, written from the interface and the
fault's input, which fails on the RTL of e092e37 and passes on the mend of
19d5d4d.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - bench run
   * - configuration or BIST start right behind a first frame's last beat is
       applied
     - the decoder decides on ``engine_idle``, which sees a reservation two
       cycles after ``reserve_valid``
     - the idle decision also takes out the reservation of this cycle and the
       last one
     - ``refusal_behind_frame``
   * - a frame sent after its stream's eou frame, before the slot is free, is
       lost and the next one holds the feature stream
     - the stream table answers a slot whose eou frame is stored or has run as
       a hit, so the frame is bound as a continuation and dropped at
       retirement; a frame waiting in DATA is never decided again
     - such a slot answers as retiring, so the frame waits until the slot is
       free and is a first frame; a frame waiting for its input half goes back
       to the lookup when its slot is retiring or free
     - ``next_utterance`` (both inputs, separated by a core reset)
   * - a frame queued behind a resumed stream's first frame is held for good
       when the fill fails
     - as above: the second frame waits on ``slot_writable`` of a slot that
       the failed fill has retired and freed
     - as above
     - ``failed_resume``
   * - a fill reads a parked stream's area before the park spill
     - the look sees spill jobs and queued checkpoints only, and a park
       becomes a job in step 2 of the boundary
     - the batch former loads the boundary's parks at the end of the timestep
       and hands them over as ``park_due``; the look also counts a checkpoint
       that the walk has still to queue, and starts again at the end of a
       timestep and at ``ts_start``
     - ``park_resume``
   * - a framing error in a held frame's second data beat is reported one
       status packet late
     - ``tlast`` is checked only on the beat at the head of the port queue
     - both queued beats are checked while a frame waits, in DATA and in the
       lookup loop, and the frame is dropped at once
     - ``held_framing``

Runs
----

On the RTL of e092e37 (bench27-2, ``signoff run --only lock,design,bench``),
bench failed with 10 of 15 items. Each new run failed for its own fault, the
same at 16 lanes::

    refusal_behind_frame: status packet 0 misses a refused configuration
    next_utterance: no timestep started for the next utterance of stream 40 after its old slot retired
    failed_resume: timed out waiting for the feature stream to take the second frame of stream 36 after its failed fill
    park_resume: stream 17 read the area of stream 16 2906 cycles before the park spill wrote its completion word
    held_framing: status packet 0 misses a framing error

On the mend (rtl27-bench2, 9dd32e9 with the RTL of 19d5d4d), all 15 items pass::

    PASS  bench        15 of 15 items passed, 98 s
            note: the runs took 183 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - run
     - core cycles on the mend
   * - refusal_behind_frame
     - 268,266
   * - next_utterance
     - 534,424
   * - failed_resume
     - 136,375
   * - park_resume
     - 404,062
   * - held_framing
     - 134,454

The workload timestep is unchanged at 1,054,691 cycles. On a 16-lane copy of
the mend (lanes16-bench-3, ``make bench-top-lanes16``) the five new runs and
the other nine pass, and the workload fails on its throughput check alone, as
it does on e092e37 (530,411 cycles, ``runs/lanes16_throughput.rst``).

Not checked
-----------

- ``next_utterance`` checks that the frames behind each new utterance are taken
  but not their results, and ``held_framing`` does not check the good frame's
  result.
- ``refusal_behind_frame`` prints the gap between the frame's last beat and the
  packet behind it (one cycle) but does not assert it.
- ``park_resume`` checks the read order and the resumed stream's data, not the
  count carried in the completion word.
- ``failed_resume`` and ``next_utterance`` skip the free-slot field of the
  status packet. In ``failed_resume`` the RTL of e092e37 reported 30 free
  slots about 1,000 cycles after the failed fill; the interface does not say
  when the count is taken, and this was not looked into.
- The bench's framing rule asks for a report only from errors taken more than
  200 cycles before a status packet.
- The bench now takes 183 s of run time inside signoff (119 s before), over
  the 40 s that keeps gate-level and mutant runs short.
