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

Checks added
------------

The five runs first printed or skipped some of their outcomes. At 6b9581e
they assert them, from the rules of Herse-LSTM interface given in the table.
The RTL is that of 19d5d4d, unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - rule
   * - ``next_utterance``
     - both frames of each new utterance, and the first frame of stream 44 (46
       after the core reset) behind them, give the model's results; 44 and 46
       run in slot 1; status packet 1 reports 31 free slots
     - Streams and slots; Timesteps
   * - ``held_framing``
     - the good frame gives the model's result for frame 1; the short frames
       now carry the data of frame 2, so a short frame that was written would
       change it
     - Feature stream
   * - ``refusal_behind_frame``
     - the configuration and the BIST start are each taken in the cycle after
       the frame's last beat
     - Streams and slots; Configuration and BIST
   * - ``park_resume``
     - stream 17 now parks as well, into area 1, and its completion word must
       hold a count of 3 (2 filled, 1 run), with the area equal to the model
       after frame 2 of stream 16
     - Card memory layout (Stream state); Spill and fill
   * - ``failed_resume``
     - status packet 0 reports 31 free slots
     - Streams and slots; Spill and fill

The gap check rests on the cases in which the interface holds the feature
stream: a frame of a stream that already holds a slot, a running BIST and a
reset. A first frame with a free slot and a refused packet are none of these.
A later packet would also let the reservation reach the idle decision first,
so the run would no longer meet the fault it was written for.

The interface does not say when a status packet takes its free-slot count. The
bench therefore asks for the exact count only when the packet comes more than
200 cycles after the run's last slot change (the guard it already uses for the
flags), and otherwise for a count between the values before and after the
change. In ``failed_resume`` the second fill's read data waits behind tile data
until the gather ends, so with the default ``frame_wait`` the fill ended 13
cycles before status packet 0, and the RTL reported 30 free slots, which the
rule allows. We lengthened the run's gather to 3,072 cycles. The fill then ends
1,450 cycles before the packet, and the RTL reports 31. With the longer gather
the run still meets fault 3: the bench of 6b9581e on the RTL of e092e37
(bench-checks-3) fails ``failed_resume`` with the same timeout as bench27-2,
and the other four new runs fail as well. In ``next_utterance``
status packet 1 comes 1,056 cycles after the new first frame of stream 40 and
reports 31.

Each new check was seen to fail once, on a temporary change to the bench's
expectation alone, built outside signoff from its ``build.log.cmd`` and run
with the same seed. The changes were then taken out again.

.. list-table::
   :header-rows: 1

   * - run
     - expectation changed to
     - failure
   * - ``refusal_behind_frame``
     - a gap of 2 cycles
     - ``the configuration was taken 1 cycles after the last beat of stream 8``
       (and the same for the BIST start)
   * - ``next_utterance``
     - 30 free slots; slot 2 for stream 44; frame 2 for the second frame of
       45; the vectors of stream 47 for 46
     - ``status packet 1 reports 31 free slots 1056 cycles after the last slot
       change``, ``result of stream 44 frame 0 in slot 1, expected slot 2``,
       ``h of stream 45 frame 2 differs from the model from unit 0`` and the
       same for 46
   * - ``failed_resume``
     - 30 free slots
     - ``status packet 0 reports 31 free slots 1450 cycles after the last slot
       change, expected 30``
   * - ``park_resume``
     - a count of 4
     - ``the park spill of stream 17 carries count 3``
   * - ``held_framing``
     - frame 2 for the good frame
     - ``h of stream 16 frame 2 differs from the model from unit 0``

In bench-checks-1 (``signoff run --only lock,design,bench -j 3`` at 6b9581e)
all 15 items pass, beside a layout run::

    PASS  bench        15 of 15 items passed, 141 s
            note: the runs took 217 s in all; over 40 s makes gatesim and mutants slow

The same command at 55d5197, before the change (bench-checks-0), gave 134 s
and 206 s. Two runs grew by the timestep that the new results need:

.. list-table::
   :header-rows: 1

   * - run
     - core cycles, bench-checks-0
     - core cycles, bench-checks-1
   * - refusal_behind_frame
     - 268,266
     - 268,266
   * - next_utterance
     - 534,424
     - 801,949
   * - failed_resume
     - 136,375
     - 136,375
   * - park_resume
     - 404,062
     - 405,676
   * - held_framing
     - 134,454
     - 267,542

The workload timestep is still 1,054,691 cycles. On the 16-lane copy
(bench-checks-2, ``make bench-top-lanes16 NUM_CORES=3`` at 6b9581e) the five
runs and the other five pass, and the workload fails on its throughput check
alone (530,411 cycles), as before.

Not checked
-----------

- The free-slot count of a status packet that comes within 200 cycles of a
  slot change is held only to a range, since the interface does not say when
  the count is taken. ``traffic`` (status packet 1) and ``queue`` (status
  packets 0 to 2) still skip the field.
- ``next_utterance`` does not check that streams 44 and 46 join the timestep
  right after the one that takes the new utterance's first frame (the batch of
  status packet 2). They do join on this RTL, but whether their last beat
  comes before step 3 of that boundary depends on the engine's own timing.
- The gap check follows from the list of cases in which the interface holds
  the feature stream. The interface does not say in so many words that the
  stream is never held otherwise.
- The bench's framing rule asks for a report only from errors taken more than
  200 cycles before a status packet.
- The bench takes 217 s of run time inside signoff (bench-checks-1), over the
  40 s that keeps gate-level and mutant runs short.

Fill ahead of a park spill
--------------------------

A host sees a parked stream's final result packet in step 1 of the boundary, and
the park spill is outstanding from the start of that step (Herse-LSTM
interface, Spill and fill). A resume from the same state base that the host
sends after the packet must therefore fill only after the spill's last write
response. On the batch former of e5939a0 the fill could read the area while the
park spill had not started or was still writing. The fill's look counts the
parks of a boundary through ``park_due``, which was ``park_todo`` alone. In the
cycle in which ``park_valid`` presents a park, its bit has already left
``park_todo`` and the state mover takes the job only at the next edge. A look
that passes the parked slot in exactly that cycle, one pass after it last saw
the park, finds no spill and starts the fill. The mend of e14b8e8 also counts
the slot that ``park_valid`` presents.

The window is one cycle of the look's 32, and every boundary follows a
timestep of at least 64 tile loads (about 134,000 cycles), so a run that meets
the fault by chance is long and unreliable. The run ``park_fill_sweep`` places
the boundary instead. In round k (0 to 31), stream k parks into area 0 of its
own base beside a plain stream 64 + k. As soon as the result packet of stream
k has been taken, stream 128 + k resumes from that area with checkpoints on,
and the first frames of the next round follow. The bench lowers ``tready`` at
the end of the boundary's second to last result packet. It takes the last
packet's header on the first cycle, at least 128 cycles after the resume's
frame was taken, whose number modulo 32 equals k plus the parked stream's slot.
By then the resume is waiting for its fill. The parks are requested after the
last result packet has left, so over the 32 rounds the request falls in every
phase of the look. The memory answers reads in 2 to 4 NoC cycles and writes
in 1 to 4, and ``frame_wait`` is 300.

.. list-table::
   :header-rows: 1

   * - check
     - where
   * - no read of a state base from the header of a parked stream's final
       result packet until the response to its park spill's completion word
       (or an error response on a write to the base)
     - memory model, in every run
   * - the resumed stream gives the model's result for frame 1 of stream k,
       and no status packet reports a slot error
     - result and status checks
   * - the park spill writes count 1 to area 0, and the resumed stream's
       checkpoint writes count 2 to area 1, both equal to the model
     - completion word and area checks
   * - the watch is set when the parked stream's result has been taken, a
       packet is held in every round, and the held packet is taken exactly in
       its release cycle
     - the run

bench33-2 to bench33-4 ran ``park_fill_sweep`` alone, built with the bench
check's command line (``build.log.cmd`` of bench33-0) on a copy of the RTL in
the build folder. For the old RTL the copy took the batch former of e5939a0,
the only file that differs. For 16 lanes the package was edited as ``make
bench-top-lanes16`` does.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - lanes
     - result
   * - bench33-0
     - e14b8e8, bench without the new run
     - 8
     - bench 15 of 15 items in 85 s, 131 s of run time
   * - bench33-1
     - e14b8e8
     - 8
     - bench 16 of 16 items in 178 s, 217 s of run time, ``park_fill_sweep``
       4,551,848 cycles in 106 s
   * - bench33-2
     - batch former of e5939a0
     - 8
     - BENCH FAIL in round 13, the other 31 rounds clean
   * - bench33-3
     - batch former of e5939a0
     - 16
     - BENCH FAIL in round 13, the other 31 rounds clean
   * - bench33-4
     - e14b8e8
     - 16
     - BENCH PASS, 4,550,951 cycles in 100 s

In bench33-2 the resume read area 0 of stream 13 after two writes of the park
spill had been answered and before the next was issued::

    NOTE 1704866860 ps (core cycle 1875540): round 13: stream 13 in slot 4, last result packet of the boundary released at cycle 1875697
    BENCH ERROR 1705241333 ps axi memory: fill read of 030000d000 before the park spill of its state base ended (2 of its writes answered)
    BENCH ERROR 1827176446 ps (core cycle 2010094): status packet 15 reports an error of slot 0 with no cause
    BENCH ERROR 4755195433 ps (core cycle 5231237): no result for stream 141 frame 1

No write was outstanding at that read, so the older check of the memory model
(a fill read while a write to the base is outstanding) stayed silent. The fill
found no valid completion word, and the status packet and the missing result
show it as well. In bench33-3 the read came while the first state beat was
outstanding, and both memory checks fired::

    BENCH ERROR 1704300083 ps axi memory: fill read of 030000d000 while a spill to the same stream state is outstanding
    BENCH ERROR 1704300083 ps axi memory: fill read of 030000d000 before the park spill of its state base ended (1 of its writes answered)

The new checks of the run were seen to fail once each in bench33-5, on e14b8e8
at 8 lanes, with a temporary change to the bench's expectation alone. The
changes were then taken out again.

.. list-table::
   :header-rows: 1

   * - check
     - expectation changed to
     - failure
   * - watch set
     - the base of stream k + 1
     - ``round 0: the park spill of stream 0 had ended when its result packet
       was taken``
   * - packet held
     - hold behind the third to last packet
     - ``round 0: the result of stream 0 was the last of its boundary, so
       nothing was held``
   * - held packet taken
     - release 5,000 cycles later
     - ``round 0: the held result packet was not taken after its release``
   * - release cycle
     - one cycle later
     - ``round 0: the held result packet was taken at cycle 134144, not at
       134145``
   * - counts
     - count 3 for both completion words
     - ``stream 0 never completed its checkpoint with count 3`` and ``timed
       out waiting for the checkpoint of stream 0 with count 3``
   * - resumed result
     - the model vectors of stream k + 1
     - ``h of stream 128 frame 1 differs from the model from unit 0 (got -7,
       expected -9)``, and the area with count 2 differs in beat 0

The run costs 4.55 million cycles and doubles the wall time of the bench check
(85 s in bench33-0, 178 s in bench33-1).
In bench33-6 (``signoff run --only lock,design,bench,coverage,mutants -j 3`` at
53e821f, beside another long job) coverage stayed at 97.6% of lines and 96.6%
of branches and mutants at 29 of 30 and 20 of 20, with survivor 30 as before.
The bench check took 365 s, coverage 411 s and mutants 2,184 s, against 190 s,
212 s and 1,403 s in ci-rehearsal-8 under another load. Two mutants (21 and
30) ran ``park_fill_sweep`` to its end, at 177 s and 190 s. A sweep of all 32
phases needs 32 boundaries, and we found no boundary shorter than a timestep
of tile loads. Half the rounds would halve the time and leave half the phases
out. Round 13 would still run, but that is a property of this RTL's timing,
not of the run.

Not checked:

- The sweep places the end of the held packet, not the park request itself.
  It reaches every phase only while the delay from that packet to the request
  is the same in every round. The old RTL failed in exactly one round at each
  lane count, which fits a fixed delay.
- Each boundary parks one stream and has one fill waiting. Two parks in one
  boundary, and resumes behind checkpoints, are not swept.
- The watch starts at the header of the final result packet, since the bench
  cannot see a boundary begin. A read of the base earlier in the boundary is
  not caught by this check.
- Only the memory timing above and seed 1 were run. No gate-level run was
  made.

lanes16-bench-4 (``make bench-top-lanes16 NUM_CORES=3`` at b94f863, RTL of
e14b8e8) then ran the whole bench at 16 lanes. 15 of 16 items pass,
``park_fill_sweep`` among them, and the workload fails only its throughput
check (530,411 cycles), as in bench-checks-2.
