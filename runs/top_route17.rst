Spine crossings at the third activation SRAM (clean-5)
======================================================

clean-5 is the third rebuild of the top for the RTL of e14b8e8, on a new
machine whose build folder started empty. Its aim was to find why the
detailed route of clean-4 stalled on M6 over the third activation SRAM
(``runs/top_route16.rst``) and to judge a fix at placement and global route
before the long stages.

Rebuild
-------

``make views-slice NUM_CORES=6`` took 57 minutes, ``make signoff-slice
NUM_CORES=3`` 14 minutes beside the top's first stages. The slice came out in
SIGNOFF PASS again, with all 18 recorded figures equal to slice-signoff-5's::

    SIGNOFF PASS herse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make synth-top NUM_CORES=3`` and ``make views-top NUM_CORES=12`` then
repeated clean-4 exactly up to the clock tree: 47,343 cells at synthesis,
538 balance pads, 2,724 hold buffers, setup -6.73 ps and hold -13.08 ps after
the stage. Floorplan, placement, gate and clock tree took 1.8, 12.7, 5.0 and
18.6 minutes.

Less M5 to M7 capacity
----------------------

The first idea was the derating of top-route-13, whose detailed route took
43 minutes: 0.15 on M5 to M7 and 0.10 on M4. In ``make views-top`` its global
route of the clock-tree database still had 273 overflowed edges after 25
extra passes, all of them over the third SRAM, on nets of the activation
columns, the state mover, the state-access unit and the clock. After 29
passes the router took the non-default rule off a gated clock of the slot
table (GRT-0273) and began 30 more passes, so the run was stopped and the
setting was not committed::

    comment: capacity:6 usage:7 overflow:1
    bbox = (344.2800, 162.4500) - (344.8500, 163.0200) on Layer -
    srcs: net:u_tile_fetch/u_mover/g_table\[14\].base_clk net:u_tile_fetch/u_mover/g_table\[15\].base_clk ...

Trial global routes of the placed database outside the build, without the
clock tree, gave the same picture. With 0.10 on M4 to M7 the route needed 13
extra passes, with 0.15 on M5 to M7 20, and with 0.15 on M4 to M7 it kept 7
overflowed edges after 30.

The cause
---------

The SRAM obstructs M1 to M4, so wires that pass it run on M6 over it or on
M2, M4 and M6 in the strips of about 20 um above and below it. A count of
the placed nets whose pins lie on both sides of the third SRAM (x = 327 to
360 um) gives 1,876, by the unit of the driver:

.. list-table::
   :header-rows: 1

   * - driver
     - nets across, clean-5 placement
     - nets across, fenced placement E2
   * - ``u_state_access``
     - 328
     - 321
   * - ``u_tile_fetch/u_mover``
     - 311
     - 47
   * - ``u_act_broadcast`` (outside the columns)
     - 267
     - 256
   * - ``u_act_broadcast/g_column[0]``
     - 264
     - 206
   * - ``u_act_broadcast/g_column[1]``
     - 190
     - 252
   * - all
     - 1,876
     - 1,836

The placer had split the state mover across the SRAM, with about 6,100 cells
between the second and third SRAM and 5,100 east of the third. The
activation columns 0 and 1 are placed east of the SRAM beside the broadcast
logic, since each takes about 620 nets in and drives about 480 out, so their
outputs cross it in any placement that keeps the broadcast logic east of it.

Fenced placement
----------------

Two placements were made outside the build with an inclusive region
between the second and third SRAM (x = 201.5 to 326.5 um, the whole spine
height) for global placement only. E1 fenced the state mover (13,161 cells,
2,011 um2), E2 the mover and the state-access unit (16,662 cells,
2,497 um2). Detailed placement failed with the region in place, on cells that
the timing repair had added inside it (DPL-0036), so the region was removed
before detailed placement. Trial global routes without the clock tree:

.. list-table::
   :header-rows: 1

   * - placement
     - extra passes
     - wire (um)
     - M6 use in x = 310 to 390, y = 145 to 190 um
     - full M6 gcells there
     - fullest 20 um window of M6
   * - clean-5
     - 13
     - 1,505,498
     - 68.3%
     - 280
     - 91.5% above the third SRAM
   * - E1
     - 14
     - 1,587,933
     - 69.6%
     - 229
     - 92.7% below the second SRAM
   * - E2
     - 11
     - 1,561,778
     - 67.2%
     - 88
     - 94.9% below the third SRAM

E1 moved the crowding to the second SRAM. E2 left the crossings nearly as
many but took most of the full gcells out of the box where clean-4's
detailed route stalled, so it was carried on.

E2 through the detailed route
-----------------------------

The clock tree, global route and detailed route of E2 ran with the flow's
own settings of e14b8e8 (``flow/herse_top/route.mk`` and ``grt_pre.tcl``,
0.10 on M4 to M7) in the experiment's folder at 14 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - clean-4
     - E2
   * - balance pads
     - 538
     - 394
   * - hold buffers of the clock-tree stage
     - 2,724
     - 453
   * - setup / hold after the clock tree (ps)
     - -6.7 / -13.1
     - +33.5 / -10.3
   * - global route, overflowed edges after 5, 10 and 15 passes
     - 310, 42, 2
     - 89, 2, none (ended after 12)
   * - global-route wire (um)
     - 1,539,235
     - 1,576,020
   * - setup / TNS / hold after the global-route hook (ps)
     - -12.8 / -180.0 / +20.0
     - -13.2 / -20.2 / +20.0
   * - global-route stage (min)
     - 37.6
     - 27.9
   * - detailed-route violations after passes 1 to 4
     - 20,619, 2,602, 1,496, 507
     - 20,057, 2,069, 1,043, 32
   * - detailed route
     - 178 violations after 19 passes, still running
     - none after 7 passes, 54.2 min at 14 threads

The detailed route of E2 ended clean, with 1,445,507 um of wire and 733,541
vias and no antenna violation::

    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1445507 um.
    Total number of vias = 733541.
    Elapsed time: 54:12.06[h:]min:sec. CPU time: user 33389.01 sys 1812.12 (1082%). Peak memory: 25655612KB.

clean-3, with the mover on one side, had routed clean after 7 passes in
133.5 minutes at 12 threads, beside other runs.

.. image:: top_route17.png

The picture shows E2 after the clock tree (``scripts/layout_png.py --scale
2``). The tile fetch, with the state mover (blue), now sits between the
second and third SRAM. The state-access unit is drawn grey among the other
cells, and the activation columns and broadcast logic (orange) stay east of
the third SRAM.

The fence in the flow
---------------------

The fence went into the flow as two placement hooks,
``flow/herse_top/place_fence.tcl`` ahead of the first global placement and
``place_unfence.tcl`` ahead of detailed placement, with the box in
``TOP_MOVER_FENCE`` (``flow/herse_top/place.mk``). The hook stops the flow if
the box leaves the gap between the SRAMs and the slice rows. Given a box
0.5 um too far west, it failed as it should::

    [ERROR FLW-0960] place_fence: box 201.0 109.5 326.5 232.5 is not inside the gap 201.244 109.08 327.24 233.28

``make place-top NUM_CORES=2`` at 77aa016 then placed the top in the build
folder in 16.0 minutes. Its ``3_place.odb`` holds the same 68,447 instances
as E2's, each at the same location with the same master, and no region. The
clock tree, global route and detailed route of E2 above are therefore those
of the flow's own placement. The placement gate passed, and the stage report
reads setup +7.0 ps at SS (clean-4 +4.2 ps) and hold -11.0 ps at FF before the
clock tree::

    cells 52519 (flops 10918, scan 10896, clock gates 155, buffers 9294), physical 15915
    corner slow: setup WNS 7.0 ps, TNS 0.0 ps, hold WNS 33.0 ps
    GATE PASS: 3_place.odb, 12 macros, 68446 instances

Not done
--------

E2's post-route stage, mend and later stages were not run, since they
would not end inside the session. The build's own clock tree and later
stages have not run with the fence, though its placement is E2's. The
post-route stage, the mend, the views, the top's sign-off run and the own
scripts have therefore not run on the mended top, and its timing after
extraction is not known.
