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
  first route dropped on clock pins beside the supply rails. Each gap is
  18 nm, which is the layer's spacing but half the double spacing of the
  tree's non-default rule (``CTS_NDR_*``) that the clock nets carry.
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
