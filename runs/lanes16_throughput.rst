Throughput at 16 lanes
======================

The block is built with ``LANES = 8``. Sixteen lanes stay a legal value, and at 16 the goal is at most 529,531 cycles
for every full-batch timestep (Herse-LSTM specification, Sizes and margins and Throughput). Until now the 16-lane
figure came from the bench's ``FIGURE timestep_cycles_at_16_lanes``, which is the measured 8-lane timestep times 8/16
and not a measurement. In lanes16-workload-1 we built the top bench against a copy of the RTL of e092e37 with
``LANES = 16`` and ran the workload on it, beside the same run at 8 lanes as delivered.

``make bench-top-lanes16`` copies ``rtl/`` into ``build/lanes16/``, sets the lane count in the copy's package, writes
copies of the top's design description and signoff configuration that name the copied files, and runs the bench
through ``signoff``. Nothing else differs from ``make bench-top``. Both runs used two threads::

    signoff run signoff/herse_top.toml --only lock,design,bench -j 2 --out build/signoff/lanes8-workload-1
    make bench-top-lanes16 NUM_CORES=2 LANES16_OUT=build/signoff/lanes16-workload-1

What the bench measures
-----------------------

``FIGURE timestep_cycles`` is the number of core cycles from the first status packet that announces a batch of 32 to
the next status packet. In both runs the first timestep already holds all 32 streams, so the figure is timestep 0, and
it includes that timestep's start. The workload contains exactly this one full-batch interval, because it ends once
the checkpoints of timestep 0 are written, 6,194 cycles (8 lanes) and 6,427 cycles (16 lanes) after the second status
packet. The bench takes the lane count (``FIGURE lanes``) from the measured figure, not from the package, and
``timestep_cycles_at_16_lanes`` is the figure times lanes over 16. At 8 lanes it is therefore a scaled figure, and at
16 lanes it equals the measurement.

To see timestep 1, which also runs all 32 streams, we rebuilt the bench from signoff's ``build.log.cmd`` of each run
with a copy of the bench that waits for a third status packet before it ends, and with its watchdog raised to three
full-batch limits. A small probe bound into ``herse_pass_sequencer`` printed the cycle of the first and the last pass
word of each timestep and every cycle without a word inside a timestep. The copy, the probe and their commands stay in
the build folder. Timestep 2 runs the 16 even streams only, so it is not a full-batch timestep.

Results
-------

The 8-lane run repeats the README's figure exactly. At 16 lanes the bench fails its own check on timestep 0, while the
other five runs pass::

    lanes8-workload-1, run.test=workload.log
    NOTE 1119979 ps (core cycle 1231): status: timestep 0, batch 32, free 0, discard 1 (32), ...
    NOTE 959834098 ps (core cycle 1055922): status: timestep 1, batch 32, free 0, discard 0 (32), ...
    FIGURE timestep_cycles 1054691
    FIGURE lanes 8
    FIGURE timestep_cycles_at_16_lanes 527345
    BENCH PASS

    lanes16-workload-1, run.test=workload.log
    NOTE 1119979 ps (core cycle 1231): status: timestep 0, batch 32, free 0, discard 1 (32), ...
    NOTE 483263578 ps (core cycle 531642): status: timestep 1, batch 32, free 0, discard 0 (32), ...
    BENCH ERROR 489105721 ps (core cycle 538069): a full-batch timestep took 530411 cycles, more than 1% over 524288 at 16 lanes
    FIGURE timestep_cycles 530411
    FIGURE lanes 16
    FIGURE timestep_cycles_at_16_lanes 530411
    BENCH FAIL (1 errors)

    FAIL  bench        9 of 10 items passed, 109 s

The extended copies give the third status packet at core cycle 2,109,680 (8 lanes) and 1,061,120 (16 lanes). Their
status packets and figures for timestep 0 are the same as in the signoff runs, and the 32 results of timestep 1 match
the model at both lane counts.

.. list-table:: Full-batch timesteps of the workload against the goal
   :header-rows: 1

   * - figure
     - 8 lanes
     - 16 lanes
   * - goal, at most
     - 1,059,062
     - 529,531
   * - timestep 0, status to status (bench figure)
     - 1,054,691
     - 530,411 (880 over)
   * - timestep 1, status to status (extended copy)
     - 1,053,758
     - 529,478 (53 inside)
   * - pass words in each timestep
     - 1,048,576
     - 524,288
   * - cycles without a word inside a timestep
     - 0
     - 0
   * - status packet to first pass word, timestep 0
     - 938
     - 938
   * - status packet to first pass word, timestep 1
     - 5
     - 5
   * - last pass word to next status packet
     - 5,178
     - 5,186
   * - boundary, last pass word to first pass word of the next timestep
     - 5,183 (budget 10,486)
     - 5,191 (budget 5,243)
   * - ``timestep_cycles_at_16_lanes``
     - 527,345 (scaled)
     - 530,411 (measured)

The passes themselves run without a single lost cycle at either lane count, so every cycle over 64 x 32 passes lies at
the ends of the timestep. The boundary is 5,191 cycles at 16 lanes and fits its budget by 52 cycles. Timestep 0 is
longer than timestep 1 by 933 cycles because its unit 0 waits for its tiles. At 16 lanes the probe saw the checkpoint
condition clear at the status packet (cycle 1,231) and the eight unit-0 tiles loaded only at cycle 2,168. In timestep
1 those tiles were already loaded at the status packet, and the first word follows the status packet after 5 cycles. At 16 lanes the
first full-batch timestep therefore misses the goal by 880 cycles, and the second meets it by 53. At 8 lanes both meet
it, by 4,371 and 5,304 cycles.

Not checked
-----------

- Timestep 1 and the boundary come from a changed copy of the bench and a probe that reaches into the design, so they
  are measurements only and no part of the project's bench.
- One seed (``+verilator+seed+1``) and one draw of memory latencies. Later timesteps at full batch were not run,
  because the workload sends a third frame to the even streams only.
- The boundary is taken at the pass sequencer's words. It does not separate the gate unit's work on the last pass
  from the refill and the result packets.
- The bench's limit check fails a timestep of exactly 529,531 cycles (1,059,062 at 8 lanes), which the specification
  allows. No figure here lies on the bound.
- Because the workload run failed at 16 lanes, signoff recorded no ``bench_timestep_cycles`` for it and took
  ``bench_cycles`` (541,315) from the ``traffic`` run.
- The ``lock`` check was not applicable in this build folder (``there is no ../shared/lock``). Gate-level runs,
  coverage, mutants and any synthesis or timing of a 16-lane slice were not run.
- Wall times were taken on a shared machine. The two signoff runs took 113 s and 110 s, of which the workload alone
  took 42.2 s at 8 lanes and 25.8 s at 16. The extended copies took 84.9 s and 43.1 s to run, after 47 s and 57 s
  of build.
