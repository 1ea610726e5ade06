Top, seventh pass: sizes and clock edits after routing
======================================================

This pass keeps the detailed route of top-route-6 and redoes the post-route
stage (``flow/herse_top/route_eco.tcl``) with cells added and resized on the
extracted wires, then routes the changed nets again. The recorded run is
top-route-7: ``make route-top views-top`` (12 threads) from the files of
bc7f8c4. Everything before the post-route stage is top-route-6's.

What top-signoff-6 showed
-------------------------

The signoff reports of top-route-6 were read by clock branch (leaf buffer or
clock gate and the buffers above it) at SS, TT and FF.

- Most port registers outside the 45.45 ps window were whole branches just
  past its edge. One chain of five delay buffers (``delaybuf_45`` to
  ``delaybuf_49``) fed 454 registers that arrived between -5.5 and +48.6 ps
  of the mean at SS and between -1.5 and +54.2 ps at FF. They made 506 of
  the 830 misses counted over SS, TT and FF (80, 183 and 243). The early side was mostly the
  crossing FIFO's write entries (about -47 ps at SS).
- Every clock pin over 60 ps of slew at TT stood 45 to 120 um from its leaf
  buffer, beside a cluster of registers at the leaf: ``wfill_data[2]`` of
  the tile loader sat 100 um west of its leaf and its five other registers.
- The worst setup path had four weak stages into the clock gate's enable,
  the last an ``INVx2`` at 188 ps of output slew. Sizing that one inverter
  alone took the path from -14.7 to +4.6 ps, while sizing every cell of the
  failing paths at once took the worst slack to -43.2 ps.

What the stage does now
-----------------------

After the flavour swaps, on the first extraction:

- Setup: in each round, the cell with the slowest output edge (over 60 ps)
  on each path under +10 ps gets the next larger drive, and a round that
  lowers the worst slack is undone.
- Slew: the drivers of slew misses get the next larger drive, up to three
  rounds.
- Clock edits: the stage writes the tree, the registers' arrivals at SS and
  FF and the near-critical paths (setup under 40 ps, hold under 25 ps) to
  ``5_4_eco_clock_tree.tsv``. ``flow/herse_top/clock_eco.py`` then picks,
  one at a time, the edit that most reduces the registers outside a window
  5 ps narrower than the limit at the two corners: a single-load buffer
  removed, or a delay buffer put ahead of a leaf or clock gate. An edit may
  not take a listed path below 5 ps of slack, nor lower one that is already
  below it.
- Far registers: registers more than 30 um from their leaf get a
  ``BUFx6f`` leaf of their own on the leaf's input net.

The global router follows every change from ``global_route
-start_incremental`` on. New and resized cells are placed with a free site
on each side. Where the detailed route stops on a pin without access point
(DRT-1231), the pin's cell is placed again at least three sites from its
neighbours, its nets get new guides and routes, and the detailed route runs
again.

Trials on copies of top-route-6's database
------------------------------------------

Three trials ran the stage on copies before this pass, and each decided one
of the points above:

- The first sized every cell of the failing paths (setup to -43.2 ps) and
  scaled the arrivals it wrote for the edit choice by 1,000 by mistake; it
  was stopped before routing.
- The second used a plain ``global_route`` after the edits. It printed
  nothing and gave the changed nets no new guides, and the detailed route
  stopped on a moved clock load (DRT-0222).
- The third routed through the incremental global router. Its detailed route
  stopped about 35 minutes in, in its third pass, on the data pin of an
  untouched register near the new cells
  (``u_act_broadcast/g_column[0].u_column/write_register[169]``, DRT-1231).
  The retry of that time routed the same net again, which would have met
  the same stop, and the trial was ended.

The run, top-route-7
--------------------

From the stage's log (``build/flow/herse_top/route_eco.log``), on the flow's
extraction at SS:

.. code-block:: text

    [INFO FLW-0964] route_eco: setup -14.7 ps, 15 cells sized up, now -11.9 ps
    [INFO FLW-0964] route_eco: setup -11.9 ps, 5 cells sized up gave -18.5 ps and were put back
    [INFO FLW-0965] route_eco: 4 slew drivers, 4 sized up, 1 slew misses left
    [INFO FLW-0965] route_eco: 1 slew drivers, 1 sized up, 0 slew misses left
    [INFO FLW-0966] route_eco before: registers over 45.5 ps from the mean without derates, 263 at SS and 314 at FF
    # clock_eco: 18 edits, registers outside 45.45 ps at slow and fast 576 before, 24 estimated after
    [INFO FLW-0967] route_eco: 42 far register groups given a leaf of their own, 60 clock edits in all
    [INFO FLW-0953] route_eco: 695 nets to route again
    [WARNING FLW-0956] route_eco: no access point on u_act_broadcast/g_column[0].u_column/write_register[169]$_DFF_P_/D, ... placed again and its nets routed again
    [INFO FLW-0951] route_eco rerouted: setup -59.2 ps, hold -33.2 ps, 0 slew and 0 capacitance misses, registers 508.5 to 652.3 ps around 587.7, 17 over 45.5 ps
    [INFO FLW-0966] route_eco rerouted: registers over 45.5 ps from the mean without derates, 16 at SS and 4 at FF
    [INFO FLW-0951] route_eco final: setup 0.5 ps, hold -29.0 ps, 0 slew and 0 capacitance misses, registers 517.6 to 652.3 ps around 587.2, 11 over 45.5 ps
    [INFO FLW-0966] route_eco final: registers over 45.5 ps from the mean without derates, 11 at SS and 4 at FF

The first detailed route stopped in its third pass on the same register pin
as the third trial. The cell moved by 0.1 um, and the second detailed route
went from 23,004 violations after its first pass to 1,144 after its fifth,
and stayed at 1,144 through pass 64 (53.6 minutes). The stage took 95.5
minutes.

.. list-table:: Flow's extraction at SS (FF for hold)
   :header-rows: 1

   * - item
     - top-route-6
     - top-route-7
   * - setup
     - -14.7 ps
     - +0.5 ps
   * - hold
     - +2.7 ps
     - -29.0 ps (mostly scan inputs in the state access and the mover)
   * - slew misses
     - 1
     - 0
   * - registers over 45.45 ps from the mean, SS / FF (no derates)
     - 263 / 314 (before the edits)
     - 11 / 4
   * - detailed-route violations
     - 0
     - 1,144

The clock window and setup came out as the edits estimated, but top-route-7
is not a database to hand off, and no signoff run was made on it. The
stage's defaults in ``flow/route.mk`` are off again (``TOP_ECO_RESIZE=0``,
``TOP_ECO_CLOCK=0``), so ``make`` builds top-route-6's post-route database.
Two faults of the stage were found in its results:

- Every listed path had the same instance as launch and capture, since a
  path lists its pins from the endpoint back and the stage took the first
  one as the launch. No path limited any edit, and hold paths that the
  edits moved were not protected. The launch now comes from the last pin,
  and hold paths are listed up to 60 ps, since three removed buffers move
  a branch by 35 ps at FF.
- The incremental global router ran without the layer settings and
  capacity that the global-route stage sets (the platform's
  ``fastroute.tcl`` and ``grt_pre.tcl``). Of the 1,144 violations, 1,075
  lie on M1 and M2, and 652 of those are spacing to the supply rails (403
  of them on clock nets). The stage now sets both before the router
  starts. That this is the cause is not shown yet.

The spacing rule for neighbours (nets on cells within 2 um of a new cell
routed again) did not prevent the stop on the register pin and is taken out.

Fourth trial, with both faults mended
-------------------------------------

The stage of 5109548 ran once more on a copy of top-route-6's database, with
both edits switched on (12 threads, 93 minutes). The edit choice now met its
path limits: 17 edits, estimated to leave 159 of 576 registers outside the
window at SS and FF (24 without the limits). The detailed route stopped again
on the same register pin, and after the re-placement its second detailed
route went from 22,812 violations to 1,077 in four passes and stayed there
through pass 64 (49.9 minutes). On the flow's extraction at the end: setup
+1.4 ps, hold -19.7 ps at the worst corner (scan inputs in the tile mover and
the state access, and data inputs of the feature decoder's queue), no slew
miss, and 4 registers outside the window at SS and 4 at FF.

Of the 1,077 violations, 1,029 lie on M1 and M2 and 668 are spacing to the
supply rails (417 of them on clock nets). The router's layer settings were
therefore not their cause. Two things remain open for the next run:

- The re-placement after the stop has the global router plan its nets
  again with ``-start_incremental``, after which about 22,800 violations
  came out of the first pass in both runs, against 2,658 and 4,482 in the
  first attempts. The plateau was reached only after that, so a re-placement
  that keeps the guides (the cell moved 0.1 um) is the next step.
- Hold paths that the edits moved still miss by up to 19.7 ps, so the
  listed paths do not yet cover what the far registers' new leaves and the
  reroute change.
