Herse-LSTM verification
=======================

The top-level bench drives ``herse_top`` through its ports only, serves its AXI4 master from a memory model, and compares every result packet and every parked or checkpointed state with the reference model. The slice has a short bench of its own. This page fixes the test data that the bench and the model share, and lists the runs.

Test data
---------

Both the bench and the model compute the card memory and the frames from one hash, so no weight image is stored. ``mix(x)`` is the 32-bit finalizer of MurmurHash3::

    x ^= x >> 16;  x *= 0x85EBCA6B;  x ^= x >> 13;  x *= 0xC2B2AE35;  x ^= x >> 16

with every product taken modulo 2^32.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``weight_base``
     - ``0x01_0000_0000``
   * - ``bias_base``
     - ``0x02_0000_0000``
   * - ``state_base`` of stream ``id``
     - ``0x03_0000_0000 + id * 4096``
   * - ``frame_wait``
     - 1024, unless a run sets another value
   * - weight byte at address ``A``
     - byte ``A mod 4`` of ``mix(((A - weight_base) >> 2) XOR 0x57E1)``
   * - ``bias_g`` of entry ``e = u * 8 + s``
     - ``(mix(0xB1A50000 + 4 e + g) mod 2^17) - 2^16``
   * - ``s_g`` of entry ``e``
     - ``3 + (mix(0x54170000 + 4 e + g) mod 4)``
   * - input ``x[n]`` of frame ``f`` (from 0) of stream ``id``
     - low byte of ``mix(0x0F0F0000 + id * 4096 + f * 512 + n)``, as INT8

Bias entry bytes 20 to 31 are zero. Memory that the engine has not written and that lies outside the weight and bias tables reads as zero.

Frame ``f`` counts a stream's frames from its first, and a resumed stream goes on at the frame whose index is the count in the completion word it was filled from. Note that the input hash repeats after eight frames: frame ``f + 8`` of stream ``id`` is frame ``f`` of stream ``id + 1``. This is only a property of the test data, but a check that confuses those two frames cannot see its mistake.

The model writes the expected results of each run to ``tests/cases/`` as ``$readmemh`` files, and ``make vectors`` rebuilds them.

Top-level bench
---------------

The bench ``herse_top_tb`` drives the feature stream and takes the result stream on ``clk_core`` at the period
given by ``+period_ns``, and serves the memory master from ``herse_axi_mem`` on ``clk_noc`` at 1.25 ns. Every input
is driven from a clocked process with nonblocking assignments. Resets are asserted and released between clock edges,
so the bench can place them at any phase. Each run is chosen with ``+test=NAME``, ends with ``BENCH PASS`` or
``BENCH FAIL``, and stops itself at a watchdog limit.

Every result packet is compared with ``expected_h.hex`` by stream and frame. Its slot, ``eou`` and timestep number
are checked, and so is the ascending slot order within a timestep. Each status packet must announce the next
timestep, match the number of result packets of the last one, and carry each flag exactly when the bench caused its
event since the previous status (within 200 cycles of either packet, where both answers are accepted). Whenever the
engine validates a completion word, the area is compared at once with ``expected_c.hex`` and ``expected_h.hex`` for
its count and checked against the area rule of the interface. At the end of a run every valid area in card memory is
checked again, so a torn checkpoint that looks valid fails.

The memory model computes weights and biases from the test data, keeps written beats in a sparse store and honours
the strobes. Its read and write latency, the readiness of each channel and the gaps between beats are set by the run,
and it can hold the reads, the writes to one address range or the write responses, and answer chosen reads and
writes, or every read of a completion word in a range, with SLVERR. It fails the run on any of these:

- a handshake output of the master high while ``rst_noc_n`` is low;
- a valid withdrawn or its payload changed before the handshake;
- a burst that is not INCR of 32-byte beats, is unaligned or crosses 4 KB;
- a ``wlast`` that does not fall on the last beat of its burst, or data waiting 256 cycles with no address presented;
- a read or write response with no request open;
- partial strobes, or empty strobes outside a core reset;
- a state beat written before the clear of its completion word was acknowledged, or a valid completion word written
  while a state beat of its area is unacknowledged;
- a fill read of a stream's state while a write to it is outstanding or presented;
- a fill read of a state base from the header of a parked stream's final result packet until its park spill's
  completion word is answered (or a write to the base gets an error response).

The engine's own readies may rise in the first cycle after either reset, and the bench offers the configuration
packet on the feature stream throughout each core reset, so an access in the first cycle after each reset is
always made. A core reset lets the NoC side finish the requests that it presents but take no new one, so the bench
also fails a read or write address that is first presented more than four ``clk_noc`` cycles after ``rst_core_n``
falls and before ``s_axis_feat_tready`` is next high. The reset reaches the master within three of those cycles.

Runs
----

Card memory answers within 4 to 12 NoC cycles unless a run says otherwise. The cycle counts are ``clk_core`` cycles
of the whole run, measured at 8 lanes, and the seconds are the run times that ``signoff run`` reported with three
runs in parallel.

The bench never reads ``LANES``. Every wait allows the slower legal count (a pass of 512 cycles at 8 lanes), with a
unit never shorter than the 4,096 cycles that we allow for its eight tiles over the fill bus, and 12.5% on top. The
``workload`` run takes the lane count from what it measures: 16 when a full-batch timestep is under 786,432 cycles
(1.5 times 524,288), else 8. It fails when the timestep is more than 1% over 8,388,608 cycles divided by that lane
count. It also prints ``FIGURE timestep_cycles_at_16_lanes``, the measured timestep scaled to 16 lanes.

The cycle counts and times in the table are those of the bench check in top-mutants-2, on the RTL as frozen in
ca736e0 with the bench of 05e098e, while other jobs kept the machine at a load of about 11.

.. list-table:: Top-level runs
   :header-rows: 1
   :widths: 14 58 10 8 10

   * - run
     - what it does and covers
     - cycles
     - s
     - review
   * - ``workload``
     - 32 checkpointed streams, their next two frames queued behind, and a 33rd first frame that must be discarded.
       The second frame of every odd stream ends its utterance (so it has no third), and it arrives while the
       timestep of the first still runs. Prints ``FIGURE timestep_cycles`` between the first status packet that
       announces 32 slots and the next, the lane count that it implies, and ``power_from_ns`` and ``power_to_ns``
       around the 16,384 cycles with the most spill writes, which must also hold tile reads. Every result and all 32
       checkpoint areas are checked. The checkpoints of the measured timestep must end within one such window after
       its first result packet, so that the window can hold the whole trailing spill. They end 11,297 cycles after
       it, printed as ``FIGURE trailing_spill_cycles``.
     - 1,062,116
     - 38.2
     - S1, S3, S12
   * - ``traffic``
     - Ten streams over four timesteps. Two early frames of one stream wait ahead of another's. Two park spills are
       held across the boundary at which their streams retire, and a new stream arriving meanwhile must pass over
       both retiring slots. A late frame that ends its stream's utterance sits out a timestep with its state
       untouched, held up behind a resume that waits for its stream's old slot, and must still run. That stream
       resumes into another stream's old slot with its own state, and a new stream takes a just-retired slot. NoC
       resets hit the held spill at its clear, in its state beats and at its completion word, and the fill of a
       resumed stream. Framing errors (unknown type, missing and early ``tlast``), a spill write error, a resume of
       that stream (discarded), a fill of an invalid area and a fill read error are each reported.
     - 636,259
     - 28.0
     - S1, S3, S4, S6
   * - ``reset_core``
     - 24 core resets at minimum length, each placed after a chosen read address handshake or after R beat 1, 2, 3,
       5, 8, 31, 64, 65, 100, 126 to 131 or 200 of the timestep's reads, with the phase swept over 5 ns. The first
       comes while a read address is held and two more reads wait behind it. Then 12 resets of both domains
       together at random points, with skews of up to 3 ns on assertion and 4 ns on release.
       Then a core reset while a spill write has its address held, its data held and its response held, and one
       while the address of a state beat is held with the next beat waiting behind it, which must not be presented
       once the held one has gone. A new stream in slot 0 and a resumed, checkpointed stream in slot 1 then run a
       full timestep, and both end their utterances. With write responses of 150 to 250 NoC cycles, the
       checkpointed stream resumes at once into slot 0 from the checkpoint that slot 1 is still writing. Its fill
       must wait for that spill, and its next timestep is checked.
     - 342,131
     - 10.1
     - S5, S6, S7, S8
   * - ``reset_noc``
     - A checkpointed timestep against card memory with 20 to 300 NoC cycles of read latency and gaps on every
       channel, with the result stream stalled 40% of the time. About 45 NoC resets at minimum length land after a
       chosen handshake on each of the five channels, with the phase swept over 5 ns. The run fails if a channel was
       never hit.
     - 190,640
     - 6.1
     - S2, S6, S7, S8
   * - ``bist``
     - BIST at rest with all 36 pass bits, then seven BIST runs with a planted fault and the result stream stalled
       half the time (see `SRAM faults`_). Then a configuration and a BIST start refused while busy, a tile read
       error, the idle engine (no status, no reads), and a configuration and BIST after the prefetch of the next
       unit 0. The result stream stops with the last two beats of the result packet still in the engine until
       twice the length of a BIST has passed, and the BIST result must follow them. The next timestep must fetch
       unit 0 of every slice again and compute right.
     - 377,535
     - 17.6
     - none
   * - ``queue``
     - Stream 14, checkpointed in slot 14, over three timesteps. The completion word of its first checkpoint is held
       on the write channel from the second timestep until the third has started, so the second checkpoint waits
       behind the first and the third behind the second, and each must carry its own count. Slots 0 to 13 go
       first to resumes whose completion words read with an error, reported as slot errors. Stream 44 resumes from
       the state base of 14 meanwhile, and its fill must not read while the checkpoint is held. The run ends once
       the third checkpoint has started with its clear.
     - 286,485
     - 11.3
     - S6

The six runs come to 2.90 million cycles and 111 s. Most of that is fixed: the ``workload`` timestep, and the
timesteps of one to six streams in the other runs, each at least 64 units of about 2,100 cycles of tile loading
whatever the lane count. The ``bist`` and ``reset_core`` runs grew for the fault, resume, stopped result stream and
held write cases above, and the ``queue`` run needs two whole timesteps of one stream before its third starts. We
found no cycles to remove from the other runs without losing a case that they alone cover. At 8 lanes the RTL
simulates at about 49,000 ``clk_core`` cycles a second in Verilator on one thread on an idle machine (the
``workload`` run alone took 21.7 s) and at about 30,000 with four runs in parallel.

SRAM faults
^^^^^^^^^^^

Our macro models can plant one fault, set from variables in the bench package: a stuck cell, or a coupling in which
a victim cell copies every write that changes an aggressor cell in the same bit. The models whose instance path holds
a given text take the fault, and the bench checks their number. A March test on good memories cannot tell whether
its engine compares, runs each element in the right direction or writes both backgrounds, so each level runs BIST
with these faults, and exactly the pass bits of the faulty SRAMs must drop.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - what a wrong engine misses
   * - cell stuck at 0, and at 1
     - an engine that writes one background only misses one of the two
   * - aggressor row 100, victim row 102 (both edges)
     - an engine that runs every element downwards
   * - aggressor row 0, victim row 255, falling edge only, and rising edge only
     - an engine that does not compare the last read of the final element

The slice bench puts each fault into each of its four SRAMs in turn. The top puts a stuck cell into one activation
SRAM and a coupling into one cell-state SRAM, each alone, and then each fault into all 36 SRAMs at once, so that
every BIST engine of every slice meets every fault.

Slice bench
-----------

``herse_slice_tb`` drives one slice as the top does: a tile is written only into a released buffer, a unit starts
only when its buffer is flagged loaded, and at most four state requests are outstanding. Slice 0 holds global units 0
to 63, so every c and h that the slice writes can be read back and compared with the model vectors.

.. list-table:: Slice runs
   :header-rows: 1
   :widths: 14 76 10

   * - run
     - what it does and covers
     - cycles
   * - ``passes``
     - Two timesteps of 64 units. Fresh passes of two slots, then a pass carrying c from the slice's own state, a pass
       with c written through the state port, and a fresh pass over a slot holding junk. State reads and writes of
       other slots run alongside the passes.
     - 165,160
   * - ``state_bist``
     - Reads right behind writes with four outstanding, ``cfg_clear``, BIST with its four pass bits, 20 BIST runs
       with a planted fault (five faults in each SRAM), a reset in the middle of passes and state traffic, and
       passes after it checked against the model. Then six passes from the model vectors whose sum
       ``f * c + i * g + 2048`` lies within 12 of a multiple of 4096, so that a product a few units off changes
       ``c'``.
     - 65,844
   * - ``virus``
     - 32 units of one pass each with random weights, biases, shifts and activations, the idle buffer refilled during
       every pass and state requests on every free cycle. It prints ``power_from_ns`` and ``power_to_ns`` for the
       power of the slice.
     - 16,727

The slice bench drives noise on the pass command (``act_unit``, ``act_slot``, ``act_unit_last``, ``act_fresh``) in
every cycle without ``act_first``, and on every data input without its valid. Through each reset every input carries
noise, with ``cfg_clear`` and ``cfg_bist_start`` held high, and the inputs fall idle one cycle before release. From
the third reset edge no output may be active, and ``cfg_bist_done`` must never rise without a BIST start. Waits in the
slice bench are set from ``PASS_CYCLES``, which the slice bench takes from ``herse_pkg`` since its ports are sized by
it. The three slice runs take under a second together, and their cycle counts are those of slice-mutants-1.

Coverage and mutants
--------------------

``signoff run --only lock,design,bench,coverage,mutants`` with the default mutant seed gives these figures on the
RTL with 8 lanes, as frozen in ca736e0. The slice's come from slice-mutants-1 (bench of 3007d45, two threads) and
the top's from top-mutants-2 (bench of 05e098e, three threads). Coverage counts each module once over all its instances. At the
top the mutant check took 1,672 s and coverage 179 s.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants (all)
     - mutants (control)
   * - ``herse_slice``
     - 98.7% (458 of 464)
     - 98.0% (239 of 244)
     - 29 of 30
     - 19 of 20
   * - ``herse_top``
     - 97.8% (1,961 of 2,006)
     - 96.5% (866 of 897)
     - 29 of 30
     - 20 of 20

These survivors remain. The mutant numbers are those of the draw, which moves when the RTL is edited.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - level
     - mutant
     - why it survives
   * - slice
     - clock gate test pin inverted on a weight-buffer SRAM clock (10)
     - The gate then stays open, so the macro sees clock edges with its chip enable low. A macro ignores such an
       edge, so nothing changes at a port or in the SRAM contents, only the clock power. We know of no functional
       test that can see it. A scan shift simulation, with ``test_mode`` high, would show it, since the gate then closes.
   * - slice
     - ``state == DRAIN`` stuck at 0 in the BIST select of weight buffer 1 (94)
     - The select falls one cycle early, after the last read of the test. Only a functional access to that SRAM in
       the drain cycle would pass, and the top never makes one, because BIST is accepted only when idle and the
       feature stream is held while it runs. The slice pages give no outcome for such an access, so no test checks
       it.
   * - top
     - address bit 4 inverted on the functional path of one hidden-state SRAM (30)
     - Every functional access moves to the same other row, so reads still return what was written. BIST takes its
       own path, and the contents after BIST are undefined, so no port can show the permutation.

The survivors of the earlier draws (slice-signoff-3 at the slice, top-signoff-11 at the top) each have a test now.
We made each mutation by hand in a copy of the RTL outside the repository, ran the named run on that copy and on
the RTL, and kept the test once it failed on the copy and passed on the RTL. The draws of slice-mutants-1 and
top-mutants-2 then caught each one with the same run.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - mutant
     - hand-made copy
     - run
     - outcome on the copy (every run passes on the RTL)
   * - slice: ``partial_low[1]`` inverted in the gate unit's two-step multiply (17)
     - ``partial_low ^ 23'd2`` in the sum that forms ``product``
     - ``state_bist``
     - ``c`` of units 51, 48 and 17 differs from the model in the passes at a rounding step. A term two units off
       changes ``c'`` only when the sum lies that close to a step, which no pass that the bench checked before did.
   * - top: ``look_hit`` stuck at 0 in the fill state of the state mover (91)
     - the look ends at ``look_count == 31`` whether or not the slot under the scan is a hit
     - ``queue``
     - ``fill read of 030000e000 while a spill write to it is presented``, and status 2 reports a fill error that the
       bench did not cause. The fill of stream 44 no longer waits for the held checkpoint of stream 14, which has
       the same state base.
   * - top: ``job_start[14]`` inverted for ``queued_next`` (7)
     - for slot 14 only, ``queued_next`` is cleared whenever ``job_start`` is low and set only with ``job_start``,
       ``walk_hit`` and ``queued`` together
     - ``queue``
     - ``stream 14 wrote count 3 to area 1``. The third checkpoint is lost, so the second is written with the count
       of the third.
   * - top: owner check ``!sa_owner_fill && sa_slice == reader_slice`` stuck at 0 in ``reader_ok`` (94)
     - the reader issues only when port B has no request outstanding
     - ``workload``
     - The checkpoints of the measured timestep end 23,951 cycles after its first result packet, over the 16,384 of
       a power window (11,297 on the RTL). Data and order stay right, because the reader then waits for each
       answer before its next request. Only its rate falls, which the power virus needs at full speed.
   * - top: ``ts_start && ts_batch[q]`` inverted for ``ran_eou`` of slot 29 (103)
     - for slot 29 only, ``ran_eou`` follows ``frame_eou`` in every cycle but the ``ts_start`` of its batch
     - ``workload``
     - ``result of stream 29 frame 0 has eou 1``, and the next status has a batch of 31. The second frame of stream
       29 ends its utterance and arrives while its first still runs.
   * - top: the value after ``if (result_ready)`` stuck at 0 in the top BIST result (16)
     - ``result_valid`` cleared in every cycle of ``REPORT``
     - ``bist``
     - ``timed out waiting for BIST result 9``. The result is dropped when the result stream cannot take it at once,
       and the engine stays busy.
   * - top: ``run`` stuck at 1 where the AXI4 master takes write requests (24)
     - ``wr_req_pop`` without ``run``
     - ``reset_core``
     - ``write to 0300018100 presented after a core reset, before the feature stream opened``. The master takes
       the state beat that waited in the crossing FIFO behind the held one.

Two of the new checks have no survivor behind them, so we made a copy for each as well. With ``rd_req_pop`` taken
without ``run`` in the AXI4 master, ``reset_core`` fails on ``read of 0100001000 presented after a core reset``.
With the state mover holding back the clear of the third checkpoint of slot 14, ``queue`` fails on ``the
checkpoint of the third timestep of stream 14 did not start after the second ended``.

Top lines that no run reaches are listed by ``signoff`` in ``coverage/uncovered.txt``. Among them, the idle status
packet after a refused configuration or BIST start (batch former) is reachable: a parked stream retires with its
spill held, and a configuration arrives. The interface page gives that packet's timestep number and batch field, but
the bench does not run the case yet. The ``test_mode`` arms of the reset synchronizers need scan mode, and
the ``default`` arms of the state machines need state codes that no input leads to.

Gate-level runs
---------------

``signoff`` (gatesim) runs the top bench on the synthesized and the final netlist from three random starts and from
all ones. On the routed top of top-route-2 every run on the final netlist stopped at the first clock edge, in an
assertion of the slice's ``herse_mac_array``, because a slice's ``rst_n`` came from a plain flop of the top that let
the slice run one cycle on random state. Each slice now has a reset synchronizer of its own, which ``rst_core_n``
asserts at once. On top-route-3, top-route-4, top-route-5 and top-route-6 all ten gate-level runs pass from every start (top-signoff-2, top-signoff-3, top-signoff-4, top-signoff-6).

Timing exceptions within one clock
----------------------------------

``signoff`` proves the exceptions between the two asynchronous clocks and asks for our own proof or assertion of
the ones that can cover paths within one clock.

The hold exception at the synchronizers' first stages names the launching clock and, for each clock, the first
stages of the other domain (11 clocked by ``clk_core``, 10 by ``clk_noc``), so a synchronizer's clear from its own
domain keeps its hold check. A session on the placed top of top-route-1 with the functional SDC found no timed hold
path from the other clock into any of the 21 first stages and one from its own clock into each, so this exception
covers no path within one clock. The hold exception on the crossing FIFOs' storage names the reading clock in the
same way, so the storage's paths within its write clock (the end of the NoC scan chain at ``scan_out[16]``) keep
their hold check.

The ``scan_en`` multicycle of 11 setup and 10 hold cycles in ``func`` can also cover paths within one clock. It gives
the paths from ``scan_en`` 11 core periods (9,999 ps) after a rising edge, with the 450 ps input delay at the port,
and checks their hold at that same edge. ``shift`` times the same paths against one 10 ns period. Both hold only
while ``scan_en`` keeps to this rule:

- while ``test_mode`` is low, ``scan_en`` stays low,
- every change of ``scan_en`` comes after a rising edge of the shift clock, no earlier than the clock reaches the
  port registers and at most 450 ps after that, and the next rising edge of either clock comes at least 11 core
  periods after that edge.

Our simulations have no clock delay, so there the rule reads: every change leads the next rising edge of
``clk_core`` and of ``clk_noc`` by at least 9,549 ps (11 times 909 ps less the 450 ps input delay) and never falls in
the instant of a rising edge. A tester meets it most simply by stopping both clocks for a cycle around each change,
as our scan shift bench does. A change at the falling edge of a running 100 MHz clock leads the next rising edge by
only 5 ns and breaks it. Two assertions check the rule.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bench
     - assertion
   * - ``herse_top_tb``
     - ``scan_en`` and ``test_mode`` are signals of the bench tied low, checked on every change and at every rising
       edge of ``clk_core``. A run that drives either one fails. In RTL ``scan_en`` reaches no flop, so nothing else
       in the bench would notice it.
   * - scan shift simulation
     - The bench that ``scripts/scan_shift_sim.py`` writes fails on any change of ``scan_en`` that leads a rising edge
       of any clock by less than 9,549 ps or falls in the instant of one. It enters shift with both clocks skipping
       two rising edges and ``scan_en`` and ``test_mode`` changing between them, which gives a lead of at least
       14,900 ps at any clock phase. ``--scan-en-delay PS`` changes ``scan_en`` instead PS after a rising edge of
       ``clk_core`` with the clocks running, which passes up to 451 ps with the clocks in phase.

Each assertion was run on a bad input and as committed. The scan shift runs used the routed top of top-route-2
with the routed slice, and the ``herse_top_tb`` runs were on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - run
     - result
     - message
   * - scan shift of the top, ``--scan-en-delay 5000`` (a change at the falling edge)
     - fail
     - ``scan_en changed 5000 ps before the rising edge of clk_core at 495000 ps, under 9549 ps``
   * - scan shift of the top, clocks stopped for the change
     - pass
     - 17 chains shifted, 2,342 cycles
   * - the same with ``--clock-phase clk_noc=3000``
     - pass
     - 17 chains shifted, 2,342 cycles
   * - scan shift of the slice, clocks stopped for the change
     - pass
     - 2 chains shifted, 1,752 cycles
   * - ``herse_top_tb`` ``reset_noc`` with ``scan_en`` raised for one cycle
     - fail
     - ``scan_en 1 and test_mode 0 in a functional run``, at core cycle 1,001
   * - ``herse_top_tb`` as committed, all five runs
     - pass
     - ``BENCH PASS``

The assertions leave some of the ground unproved:

- that the tester keeps to the rule, which is the integrator's part (Herse-LSTM integration, Scan and modes),
- the change of ``scan_en`` into and out of capture, because no bench runs a capture cycle,
- that the change comes after the clock has reached the port registers, as the hold check at the launch edge
  assumes, which a simulation without clock delay cannot see,
- that the routed paths meet the 11 periods, which is the timing check of ``signoff``.
