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
