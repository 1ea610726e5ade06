Top clock tree balanced at the clock-tree stage
===============================================

Up to top-route-11 the top's tree reached the specification's figures through
the hierarchy only after the mend stage took twelve named buffers out of the
routed tree (``runs/top_route10.rst``). The top's own registers spread over
91.9 ps at SS on top-route-9, because the branch balance of the old flow aimed
every group at the median within a tolerance, and a chain of delay buffers at
the port then moved the whole register tree against the slice branch.

The top's ``cts_post.tcl`` now builds the slice branch as before (trunk, hub,
spine, a tap per column and a buffer beside each slice pin) and then calls
``balance_clock_tree`` from ``flow/common/clock_balance.tcl``:

1. Buffers whose only load is another tree cell within 20 um go, and so does
   a buffer that is the only load of a clock gate, whose gate becomes ICGx5.
   The 20 um keeps the repeaters of the long branches.
2. The target is the latest sink at SS and at FF. A slice pin counts as late
   as the slice's latest register behind it, 270 ps at SS and 161 ps at FF
   from our clock-tree script on the routed slice of 3113c1c.
3. From the port down, each tree cell whose whole subtree can take a pad at
   both corners gets as many BUFx4 pads ahead of it as both corners allow
   (27 ps at SS, 17 ps at FF, the medians of the pads in trial b).
4. Sinks of one net that are still early by whole pads move behind a chain
   of pads of their own.

No instance is named in the flow, and the trim list of the mend stage is empty.

Trials
------

Each trial is the clock-tree stage on a copy of the placed top of top-route-5
(the placement of top-route-11), without the timing repair, at six threads.
Arrivals are placement estimates with the top's clock wire model, so they
read later than routed ones (the slice pins came out at 305 to 320 ps routed
on top-route-9 against about 345 to 362 ps here).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - sinks at SS (ps)
     - skew SS / FF (ps)
     - pads
   * - a
     - pads of 20 ps from the top down, SS only
     - 587.2 to 680.4
     - 93.2 / not read
     - 231
   * - b
     - pads of 27 ps, early sinks padded behind their net
     - 609.4 to 654.1
     - 44.7 / 65.6 (registers alone)
     - 431
   * - c
     - both corners at once, slice offsets of the new slice
     - 603.9 to 648.8
     - 45.0 / 53.8
     - 363

In trial a the pads were 25 to 29 ps each against the 20 ps the plan counted
on, so the latest register went past the target by 41 ps. Trial b fixed the
count and added the sink-level pads, which took out the spread inside long
leaf nets (a gate of the state-access unit fed 16 registers over 90 ps). Its
registers spread over 65.6 ps at FF, because BUFx4 pads in LVT speed up less
from SS to FF than the SLVT tree buffers. Trial c takes every decision at both
corners. What is left at FF are registers that are early at FF but not at SS,
which no pad can move without passing the SS target.

First run on the new synthesis (top-route-12)
---------------------------------------------

top-route-12 is ``make views-top`` at 10 threads from the synthesis of 83d9505
(the RTL's register names kept) and slice-route-5's views. Its first
clock-tree stage put the slice pins at 378 to 395 ps on the estimate, 33 ps
later than in the trials. The slice branch's first buffer saw the clock
53.2 ps after the port instead of 25.6 ps: on this placement the port net ran
70 um to the register tree's first cell, and the port's driving cell is a
BUFx2. The register tree now hangs on a buffer of its own beside the port
(963f82f), and the stage was run again:

.. code-block:: text

    [INFO FLW-0991] clock balance: 220 series buffers removed
    [INFO FLW-0990] clock balance after removal, late: 9494 sinks 355.0 ps (...) to 628.2 ps (u_slice\[7\]/clk_core), skew 273.2 ps
    [INFO FLW-0993] clock balance: 306 pads of BUFx4_ASAP7_75t_L
    [INFO FLW-0990] clock balance after padding, late: 9494 sinks 598.7 ps (...) to 647.8 ps (...), skew 49.2 ps
    [INFO FLW-0990] clock balance after padding, early: 9494 sinks 341.3 ps (...) to 384.2 ps (...), skew 42.9 ps
    [INFO FLW-0971] cts_post: u_slice[0]/clk_core arrival 359.6 ps
    [INFO FLW-0971] cts_post: u_slice[1]/clk_core arrival 335.3 ps

The timing repair after the tree found 229 setup and 11,229 hold endpoints
and inserted 1,496 hold buffers, and the stage ended at -0.06 ps of setup and
-24.2 ps of hold on its own estimate. Hold is repaired again after global
routing.

Our clock-tree script on that stage's database, on placement estimates
(``CLOCK_TREE_TOP_SPEF=placement``) and with the SDC's 5% derates, read:

.. code-block:: text

    herse_top func SS FAIL: 30614 clock pins over 600 ps, latest 678.3 ps; skew 101.0 ps over 100 ps
      (1 pins outside the best window), insertion 577.3 to 678.3 ps
    herse_top func FF FAIL: skew 108.2 ps over 100 ps (1 pins outside the best window), insertion 382.3 to 490.5 ps
    top share: slice pins at 344.0 to 383.1 ps (budget 280), spread 39.1 ps (budget 40)

The same script on top-route-9's final database, once on placement estimates
and once on its extraction, gives the scale of the estimate: the slice pins
read 362.7 to 390.5 ps against 301.7 to 316.8 ps extracted, the latest
register 730.8 against 626.5 ps, and the skew at SS 139.0 against 105.5 ps.
Scaled alike, top-route-12's tree would land near 581 ps and 77 ps at SS and
94 ps at FF once routed. That is an estimate; only the extraction of the routed
top counts.

Two variants were tried on a copy of the same placement, without the timing
repair:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - registers SS / FF (ps)
     - through the hierarchy SS / FF (ps)
   * - top-route-12
     - as committed
     - 66.7 / 76.6
     - 101.0 / 108.2
   * - d
     - a detailed placement before each reading of the tree
     - 61.2 / 68.5
     - 94.3 / 98.6
   * - e
     - as d, with RVT pads (BUFx4_ASAP7_75t_R)
     - balance's own reading 60.4 / 58.8
     - not read

The pads overlap on their cell's site until legalized, so the balance read
49.2 ps at SS where the legalized tree held more. Trial d reads the tree after
a detailed placement in each round. It is not in the flow yet, because the
change would send top-route-12 back to the clock-tree stage while its global
route runs. RVT pads were tried because the slices' own trees, in LVT, speed
up more from SS to FF than the top's SLVT buffers, so the slices' flops come
early at FF. Their larger step at SS left more skew, and they were dropped.

Global route of top-route-12
----------------------------

The global-route stage took 45.8 minutes at 10 threads. Its repair found 773
slew misses and 1,097 hold endpoints (1,109 hold buffers, then 10 more), and
it ended with hold at +20.0 ps and setup at -325.3 ps (TNS -81,746 ps) on the
global-route estimate. A placement-estimate reading of its database puts the
worst setup paths on clock gates and on the state-access unit's command
registers of slices 7 and 3:

.. code-block:: text

    u_state_access/g_slice[7].u_command_gate/u_icg/ENA (ICGx5_ASAP7_75t_L)  1304.31 1513.53 -209.22 (VIOLATED)
    u_tile_fetch/u_mover/u_pick_gate/u_icg/ENA (ICGx5_ASAP7_75t_L)          1311.17 1459.59 -148.42 (VIOLATED)
    u_state_access/g_slice[7].command_unit[2]$_SDFF_PP0_/D                  1401.53 1549.37 -147.84 (VIOLATED)

The worst one launches from a register at 618.5 ps and reaches the gate of
slice 7's command registers, whose clock pin sits at 457.0 ps: with every
register padded up to the slices' latency, a gate stays as early as the branch
below it is deep, here 160 ps ahead of the registers. The data path adds an
HB4 hold cell of 112.6 ps and three long wires of 85 to 128 ps towards the
far east slice. The flows before this one missed such gates by up to 300 ps at
the global route too and met setup after the post-route stage, whose clock
edits delay early gates, but the balanced tree leaves those edits less room.
Gates that sit late need shallower branches below them, for example a gate
of its own for each leaf of a gated branch.

Detailed route and the first extraction
---------------------------------------

Detailed route: 0 violations after 6 passes (21,443 after the first),
1,448,843 um of wire, 60.3 minutes at 10 threads. ``runs/top_route12.png``
shows the routed top before the post-route stage, drawn as the README's
picture is.

The post-route stage's first extraction (the flow's own, at SS, without
derates) shows that the balance did not survive routing:

.. code-block:: text

    [INFO FLW-0951] route_eco routed: setup -314.7 ps, hold -5.8 ps, 9 slew and 0 capacitance misses,
      registers 550.9 to 675.6 ps around 582.3, 100 over 45.5 ps
    [INFO FLW-0958] route_eco: clock round 0, 43 cells swapped, 0 early leaves kept for setup,
      registers 517.8 to 625.7 ps around 558.6, 26 over 45.5 ps
    [INFO FLW-0951] route_eco sized: setup -180.3 ps, hold -14.8 ps, 6 slew and 0 capacitance misses,
      registers 517.8 to 625.7 ps around 557.5, 26 over 45.5 ps

The top's registers spread over 124.7 ps on the extraction, where the
balance had read 49.2 ps on placement estimates, and they came out later, not
earlier, than the estimate, unlike top-route-9's tree. The pads and the leaf
pads behind early sinks were placed and judged on the placement estimate; what
routing did to them was not traced pad by pad. The stage was still running at
the stop, so its end, the mend stage, the final stage and the sign-off of this
top were not reached. The next step is to judge the balance on the global
route's parasitics (after ``grt_post.tcl``) and correct it there before the
detailed route, as the trials could not show.

What is open
------------

The estimate puts the latest sink through the hierarchy at 648.8 ps at SS.
Scaled as the slice pins were on top-route-9, that is about 575 ps routed,
against the 600 ps limit. The slice pins sit 345 to 362 ps from the port here,
over the top's 280 ps share, and the slice branch sets the latency of the
whole tree. Only a routed top gives the figures of record. Hold repair after
the tree was not run in these trials.
