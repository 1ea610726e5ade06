The mended top laid out in the build (clean-8)
==============================================

clean-8 is the sixth rebuild of the top for the RTL of e14b8e8, and the
first to run the top past its detailed route. It ran the files of da1b958
(flow unchanged since 424ae7f) on a new machine of 15 cores whose build
folder started empty. Every stage below is the flow's own, started by
``make``; no stage was run by hand.

Slice
-----

``make views-slice NUM_CORES=14`` took 35 minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan, global placement, detailed placement
     - 1.4, 1.3, 2.3, 2.0
   * - gates and report of the placement
     - 1.3
   * - clock tree, its report
     - 2.3, 0.3
   * - global route
     - 2.0
   * - detailed route
     - 10.3
   * - post-route stage
     - 8.0
   * - final stage, views (slow, fast, typical)
     - 2.5, 0.5, 0.4, 0.5

``make signoff-slice NUM_CORES=3``, beside the top's floorplan and
placement, took about 16 minutes and ended in SIGNOFF PASS, with every
recorded figure equal to slice-signoff-5 and clean-4 to clean-7::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=23851 ... wire_length_um=1.3352e+05 power_mw=29.673 period_ns=0.909 setup_slack_ns=0.002077 hold_slack_ns=0.009177 timed_endpoints=25669 ...
    SIGNOFF PASS herse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top up to the detailed route
----------------------------

``make synth-top NUM_CORES=1`` ran beside the slice's clock tree (1.6
minutes, 47,343 cells), then ``make views-top NUM_CORES=12``:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - floorplan and its SDC
     - 2.4, 0.3
     -
   * - placement with the fence
     - 15.2
     -
   * - placement gate, report
     - 4.7, 0.4
     - GATE PASS, 68,446 instances; 52,519 cells, setup +7.0 ps at SS, hold
       +33.0 ps at SS and -11.0 ps at FF, as clean-5 and clean-7
   * - clock tree, its report
     - 16.5, 0.6
     - 214 series buffers removed, 394 balance pads, 453 hold buffers;
       63,924 cells, setup +11.9 ps at SS, hold -3.2 ps at SS and -29.5 ps
       at FF before the global route's repair, as clean-7
   * - global route and its repairs
     - 31.8
     - 1,576,020 um; after the stage's hold repair (443 endpoints, then 1)
       setup -13.24 ps and hold +20.01 ps, as clean-7 and fence-e2
   * - detailed route
     - 62.9
     - no violation after 7 passes (20,057, then 1,043 after the third
       pass, 32, 5, 5 and 0), 1,445,507 um, the same counts and length as
       fence-e2

``make check-floorplan`` on the placed top passed 72 of 72 items (and the
slice 43 of 43), with 10,896 of 10,896 scan flops on 17 chains.

Post-route stage and mend
-------------------------

The post-route stage (``flow/herse_top/route_eco.tcl``) took 59.0 minutes.
On the routed and extracted top it read setup -35.3 ps, hold -12.9 ps and
33 slew misses, with the port registers of ``clk_core`` at 505.5 to
594.4 ps around 547.1 ps and 3 outside the 45.5 ps window. Its clock round
swapped 15 cells and brought every register inside the window; flavour
and size changes, 38 clock edits for far register groups and 287 hold
buffers followed, each with a detailed route that ended with no
violation. It ended at setup -0.7 ps and hold +3.7 ps, with no slew or
capacitance miss and no register outside the window at SS or FF.

The mend (``flow/herse_top/route_mend.tcl``, two rounds) read the same
-0.7 ps and +3.7 ps on the stage's extraction, repaired 599 nets for
slew (1,157 cells added or resized) and placed its 1,166 new cells again.
Its first round's detailed route ended with no violation after 8 passes
(13,720 violations after the first). Two slew rounds on the extracted
wires followed: the first found 2 nets with an input over 304 ps and
mended them (3 cells), whose route ended clean after 2 passes (109, then 0
violations); the second found none. The stage took 75.2 minutes and left
1,456,004 um of wire with no violation.

Both slew rounds printed hold -7.4 ps and setup +0.8 ps for the mend's own
session. A fresh OpenROAD session on the first round's database and
extraction (``5_5_mend_slew_1``, the route stage's ``5_route.sdc``, both
corners) read the worst hold of ``clk_core`` as +4.99 ps at FF, at
``u_result_stream/skid_valid`` (SI), and of ``clk_noc`` as +9.69 ps; it
found no path at -7.4 ps. Which path the mend's session read is not known.

Final stage and views
---------------------

The final stage took 10.7 minutes, the three views 1.1, 0.9 and 1.0. The
flow's final report (``6_finish.rpt``) reads:

- setup: worst slack +0.82 ps, no violation;
- hold: one violation, -0.01 ps, at ``u_result_stream/skid_valid`` (SI,
  shift path from the scan chain, 8 ps of hold uncertainty);
- slew: one violation, ``u_slice[3]/act_data[6]`` at 322.59 ps against
  the 320 ps that the final SDC carries.

Sign-off runs and own scripts
-----------------------------

Each ran on clean-8's final databases, in the build:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make check-four-state``
     - PASS: slice 19 signals, top 361 signals, 0 unknown after reset
   * - ``make check-scan-shift``
     - PASS: slice 2 chains of 1,496 flops; top 17 chains of 1,433 to
       2,088 flops, 34,832 of 34,854 flops on chains
   * - ``make check-vt-share``
     - PASS: slice 20.0%, top 16.6% (10,961 of 66,025), engine 19.2%
   * - ``make check-utilization``
     - PASS: slice 55.9%, channels at most 11.958 um
   * - ``make check-bist-gate``
     - PASS: 5 runs, 36 SRAMs
   * - ``make check-clock-tree``
     - PASS: through the hierarchy 496.8 to 565.8 ps and 69.0 ps of skew
       at SS, 389.0 to 448.6 ps and 59.6 ps at TT, 318.7 to 391.8 ps and
       73.1 ps at FF; slice pins at 280.2 to 293.5 ps at SS (share 280 ps)
   * - ``make check-flat-timing``, func at SS
     - PASS: setup +1.3 ps, hold +11.1 ps
   * - ``make check-flat-timing``, func at FF
     - FAIL: hold -2.0 ps at ``slice_loaded[5]`` (D), out of
       ``u_slice[5]``; setup +231.8 ps
   * - ``make check-flat-timing``, shift at SS
     - PASS: setup +568.2 ps, hold +32.1 ps
   * - ``make check-flat-timing``, shift at FF
     - FAIL: hold -2.0 ps, as func at FF
   * - ``make check-flat-timing``, bist at SS and FF
     - not finished when the round ended
   * - ``make check-flat-ir``
     - not run: the round ended first
   * - ``make signoff-top NUM_CORES=12``
     - not ended when the round ended, 42 minutes after its start. Passed
       by then: lock, size, placement, structure, equiv, design, crossings,
       grid, bench (16 of 16), electrical (19 of 19), parasitics, slack (72
       of 72), corners, coverage, LVS, exceptions, clocks, constrained,
       sdc, macros and power. Still running: DRC, routing, the gate-level
       bench on the final netlist, mutants and the RTL comparison

Worst slack in the sign-off run's timing reports (``timing/MODE/CORNER``),
in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, TT, FF
     - hold SS, TT, FF
   * - func, bist
     - +0.8, +182.7, +228.8
     - +25.9, +19.1, +5.0
   * - shift
     - +68.0, +276.5, +391.5
     - +25.9, +19.1, +5.0

The flat hold miss lies on a path out of a slice, which the top's
sign-off times through the slice's Liberty view and reads with 7 ps more
slack. Its mend is a hold buffer ahead of ``slice_loaded[5]`` by the
post-route ECO, then a route, final stage and sign-off run, about an hour
and a half on this machine; it was not started.

The picture ``top_route19.png`` shows the final top (``scripts/layout_png.py
--scale 2`` on ``6_final.odb``), cells coloured by unit, without fill, tap
and decap cells.
