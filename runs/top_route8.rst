Top, eighth pass: post-route edits routed clean, and a mend stage
==================================================================

This pass keeps the detailed route of top-route-6 and runs the post-route
stage (``flow/herse_top/route_eco.tcl``) with its sizes and clock edits on,
followed by the new mend stage (``flow/herse_top/route_mend.tcl``). The
recorded run is top-route-8: ``make route-top`` from the files of fff3fd8
(post-route stage, 93.0 minutes), then ``make route-top views-top`` from
the files of c94b1c2 (mend stage, 29.4 minutes, then the final stage and
the views), all at 12 threads. Everything before the post-route stage is
top-route-6's.

Why the earlier trials kept 1,077 router violations
---------------------------------------------------

The fourth trial of top-route-7's record (s12d) ended with 1,077 violations
that stayed from pass 2 to pass 64. Its report was read net by net:

- 1,034 of the 1,077 are metal spacing on M1 and M2, at the vias that the
  first route dropped on clock pins beside the supply rails. The two read
  to the shape each have a gap of 18 nm, which is the layer's spacing but
  half the double spacing of the tree's non-default rule (``CTS_NDR_*``)
  that the clock nets carry.
- 176 of the 402 nets named in the report have exactly the wires that
  top-route-6 gave them (same length and shape count in both databases).
  top-route-6's own detailed route ended with 0 violations on these wires.

So a detailed route started on the routed database applies the rule's
spacing to existing vias at the pins, which the first route had not done.
As a probe, the rule was taken off every net of s12d's routed database and
the router run once more (8 threads, ``-droute_end_iter 8``): its first pass
checked the whole die and found 0 violations. The rule is a routing
preference of the tree builder and not one of the design rules, so the
post-route stage now takes it off every net ahead of its route (FLW-0969,
330 nets).

The post-route stage (fff3fd8)
------------------------------

With the edits on, the stage chose the same edits as s12d: 15 cells sized up
for setup (-14.7 to -11.9 ps), 5 for slew, 17 clock edits (an estimated 159
of 576 registers outside the window at SS and FF) and 42 far-register leaves,
172 nets to route again. From its log (``build/flow/herse_top/route_eco.log``),
on the flow's extraction:

.. code-block:: text

    [INFO FLW-0969] route_eco: non-default rule taken off 330 nets ahead of the detailed route
    [ERROR DRT-1231] Pin u_tile_fetch/u_mover/g_word\[3\].word\[12\]$_DFF_P_/SE does not have access point
    [INFO FLW-0951] route_eco rerouted: setup -16.3 ps, hold -20.9 ps, 0 slew and 0 capacitance misses, registers 540.5 to 664.3 ps around 600.6, 20 over 45.5 ps
    [INFO FLW-0951] route_eco final: setup 0.3 ps, hold -20.9 ps, 0 slew and 0 capacitance misses, registers 554.1 to 664.3 ps around 600.3, 11 over 45.5 ps
    [INFO FLW-0972] route_eco: 30 hold buffers
    [INFO FLW-0951] route_eco hold buffers: setup 0.3 ps, hold -4.3 ps, 0 slew and 0 capacitance misses, registers 554.0 to 664.3 ps around 600.3, 10 over 45.5 ps
    [INFO FLW-0966] route_eco final: registers over 45.5 ps from the mean without derates, 4 at SS and 4 at FF

Violations after each pass of the first detailed route: 1,435 and 50; then
DRT-1231 in the third pass, on another register pin than in the trials. The
re-placement of that register was followed by a second route that went
19,792, 2,370, 1,279, 73, 54, 51, 51 and then 48 from pass 9 to pass 64.
The round of 30 hold buffers routed from 642 to 48 again. The 48 were:

- 8 shorts and 7 end-of-line rules on M2 and M3, 6 of the shorts at the
  pins of leaf buffers that the stage had added for far registers;
- 33 cut-spacing rules on V3 and V5 within clock nets that the second route
  had planned afresh.

The cause of DRT-1231 is still not known. The pin belongs to a register
that the stage neither moved nor changed, and each trial stopped on a
different such pin in the third pass. The re-placement that follows it
costs a near-complete detailed route (about 45 minutes here).

The hold round put an HB cell in front of 30 register inputs under 5 ps of
hold. It left -4.3 ps at ``u_feat_decoder/g_queue[1].entry_data[138]``,
whose neighbour on the same net, ``g_queue[0].entry_data[138]``, got one of
the cells: the shared net lost a load and became faster.

The mend stage (c94b1c2)
------------------------

The mend stage starts from the post-route stage's output (kept as
``5_4_eco_out.odb`` by a copy stage) and reads its last router report and its
last extraction. In its first round it:

- put 2 more hold buffers at register inputs under 5 ps of hold, among them
  the queue register above (the choice estimated +13.1 ps there);
- placed the 12 stage-added cells on the reported nets again, with two free
  sites on each side where the stage had used one;
- took the wires off the 28 reported nets and the moved cells' nets (39 in
  all), kept their guides, gave the moved cells' nets new guides through the
  incremental global router, and routed.

From ``build/flow/herse_top/route_mend.log``:

.. code-block:: text

    [INFO FLW-0973] route_mend: 5_4_eco_hold_drc.rpt, 48 violations on 28 nets
    [INFO FLW-0979] route_mend: on 5_4_eco_hold.spef, setup 0.3 ps, hold -4.3 ps
    [INFO FLW-0978] route_mend: 2 hold buffers
    [INFO FLW-0974] route_mend: 14 added cells placed again, wires of 39 nets taken off
    [INFO FLW-0973] route_mend: round 1, 0 violations on 0 nets

The router went 105, 1 and 0 violations in three passes. The mend stage
makes no extraction of its own, so the timing after it comes from the final
stage and from signoff.

The final stage's report (``6_finish.rpt``) reads a worst setup slack of
+1.62 ps.

Signoff of the top (top-signoff-8)
----------------------------------

A whole ``signoff run --record`` on top-route-8 (``-j 12``, 56 minutes). Our
own scripts ran beside it, one at a time, at two threads.

.. code-block:: text

    SIGNOFF FAIL herse_top (not signed off): 25 passed; failed: slack, electrical; open: rtl, clocks; not applicable:
    frozen, antenna, rebuilt, faults, record

Slack and electrical failed only on their pending rows, which no longer
matched anything (``nothing fails under the pending row herse_top:slack:
remove the row``); every other item of both checks passed. The rows are
taken out, and the run is repeated as top-signoff-9 below.

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-6 (top-route-6)
     - top-signoff-8 (top-route-8)
   * - setup at SS
     - -14.7 ps (4 endpoints)
     - +1.6 ps
   * - hold at SS / TT / FF
     - +17.7 / met / +3.7 ps
     - +7.9 / +10.1 / +5.0 ps
   * - pins over the 320 ps slew limit at SS
     - 1, 330.6 ps
     - none
   * - port registers over 45.45 ps from the mean, SS / TT / FF
     - 230 / 250 / 350, worst 103.1 ps
     - 5 / 4 / 4, worst 67.2 ps (FF)
   * - clock pins over 60 ps
     - 32, worst 189.8 ps
     - none (the run's clock_slew figure: 32.9 ps)
   * - mean clock arrival at the port registers, SS
     - 552.9 ps
     - 559.5 ps
   * - router violations; DRC on the deck's 448 windows
     - 0; 0
     - 0; 0
   * - power at TT, IR VDD
     - 279.7 mW, 1.61%
     - 279.8 mW, 1.60%
   * - wire
     - 1,431,209 um
     - 1,428,361 um

Signoff again without the two rows (top-signoff-9)
--------------------------------------------------

A second whole ``signoff run --record`` on the same files, with the rows for
slack and electrical taken out of ``signoff/pending`` (``-j 12``, 55
minutes, nothing else on the machine but a CI rehearsal at two cores for
its first minutes). Every figure that it records in ``runs/signoff.csv``
equals top-signoff-8's:

.. code-block:: text

    SIGNOFF OPEN herse_top (not signed off): 27 passed; open: rtl, clocks; not applicable: frozen, antenna, rebuilt,
    faults, record

The port registers still over the window are those of the state access's
command registers for slice 3 (``u_state_access/g_slice[3].command_addr[0]``
is the worst, +61.5 ps at SS). The RTL comparison failed as in the earlier
whole runs: its first read's folder was written at 00:23:00 and the second,
register-merging read's at 00:57:42 in top-signoff-8, and at 01:24:17 and
01:59:38 in top-signoff-9.

Own scripts on top-route-8 (two threads each, beside top-signoff-8):

.. code-block:: text

    scan_shift_sim: PASS herse_top 17 chains of 2088/.../2078/1433 flops, 34831 of 34853 flops on chains, 2344 shift cycles
    vt_share: PASS herse_slice 19.9% (5215 of 26162), herse_top 16.2% (10818 of 66740), engine 19.0% (limit 25%)
    utilization: PASS slice 56.0% (target 53% +- 5), channels at most 11.958 um (limit 12 um)
    clock_tree: FAIL ... herse_top func SS FAIL: 2000 clock pins over 600 ps, latest 645.8 ps; skew 124.7 ps over 100 ps
      (56 pins outside the best window), insertion 521.0 to 645.8 ps; herse_top func FF FAIL: skew 134.4 ps over 100 ps
    flat_timing: FAIL func slow: setup -9.7 ps; func fast: hold -9.7 ps; bist slow: setup -9.7 ps; bist fast: hold -10.5 ps
    flat_ir: PASS VDD 2.05%, VSS 1.64% at 1.25 times virus power (limit 3%)

The slice's own figures in the clock-tree script are unchanged (skew 72.4 ps
at SS against 40 ps). Through the hierarchy the spread at SS fell from 170.4
to 124.7 ps, but the mean arrival moved later, so 2,000 pins now lie over
600 ps (1,447 on top-route-6).

Flat timing found a setup miss that signoff does not see: -9.7 ps at SS from
the tile loader's ``wfill_shift[15]`` into ``u_slice[3]/wfill_shift_q[15]``
(and -4.2 ps on ``wfill_data[97]``). Signoff times that path through the
slice's Liberty view and meets it. Its hold miss at FF (-9.7 ps, 422.8 ps in
all) lies on the feature stream's input ports, where the script counts the
port budgets from a mean arrival that takes in the slices' registers; signoff
meets hold there. Both stand in the pending row of flat timing.
