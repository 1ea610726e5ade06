Top, fourth pass: clock skew by flavour after routing
=====================================================

This pass keeps the tree and the routes of top-route-3 and rebuilds the
post-route stage. The stage now tunes the clock skew on the extracted wires by
cell flavour. Its second path, which adds slew and hold cells and routes the
touched nets again, ran in the stage twice and stopped both times in the
detailed router, so the recorded run (top-route-4) changes flavours only. The
global and detailed routes came out equal to those of top-route-3, for the
reason given below.

What the routed clock nets of top-route-3 are made of
-----------------------------------------------------

We read the wire shapes of every clock net in the final database of
top-route-3. Of 43,934 um of clock wire, 13,840 um run on M2, 10,498 on M3,
10,340 on M4, 6,760 on M5, 2,458 on M6 and 38 on M7. The leaf of 16 flops that
spans 52 x 5 um extracted at 5.7 kohm in 92 segments. The tree had been built
on a single estimate for every clock wire (30 ohm/um), which matches neither
the long nets on M4 and above nor the leaves near the sinks.

To see how well the tree builder's own estimate predicts the routed clock, we
timed the tree of top-route-3 at SS on placement parasitics with three wire
estimates, and with ``estimate_parasitics -global_routing`` on its global-route
database, against signoff's
arrivals at the 9,504 registers of ``clk_core`` (routed mean 560.5 ps, 694
more than 45.45 ps from it):

.. list-table::
   :header-rows: 1

   * - estimate
     - routed minus estimate, mean (ps)
     - standard deviation (ps)
     - registers over 45.45 ps on the estimate
   * - placement, 19 ohm/um (M5)
     - -26.9
     - 20.3
     - 49
   * - placement, 30 ohm/um (the tree's)
     - -66.1
     - 15.2
     - 8
   * - placement, 46 ohm/um (a routed leaf)
     - -115.7
     - 15.3
     - 498
   * - global route
     - -78.1
     - 6.3
     - 1,203

No single wire estimate on placement follows the routed tree register by
register. The estimate after global routing does, to 6.3 ps, and it shows the
spread that the tree builder's estimate hid. The late groups are the same in
every view: the ``row`` registers of the activation broadcast (642 ps routed)
and the feature decoder's queue (604 ps), while the mover's table bases (537
ps) are early.

Clock layers of the global route
--------------------------------

The route stage of the flow does not source the platform's fastroute.tcl, so
we first set the clock nets to M5 to M7 in a hook ahead of global routing. That
global route overflowed the central channel on M6 (75 edges after 30 extra
passes) and stopped. With M4 to M7 it passed, and its database was the same, byte
for byte, as that of top-route-3: the floorplan had already written M4 to M7
into the database through fastroute.tcl. The detailed route was therefore the
same too (1,433,363 um, 0 violations). The hook stays, so that the range is
stated where the router reads it.

The post-route stage
--------------------

``flow/herse_top/route_eco.tcl`` runs these steps on the extracted routed top.
The steps marked (cells) run only with ``ECO_NEW_CELLS=1``:

- Cloned clock gates get flat names. The tree builder names a clone after the
  original's full path, and the SPEF reader then dropped the clone's nets and
  pins, which had hidden the 585 ps slew on a clone's test enable from this
  stage.
- Leaf clock buffers whose registers are early move one flavour slower (SLVT to
  LVT to RVT), and the non-SLVT clock cells ahead of late registers move to
  SLVT. Only masters change, so every step is timed on the extracted wires.
- Failing setup paths move to SLVT. Without added cells a swap must leave 15
  ps of hold on the pin.
- (cells) ``repair_design`` runs with the case on ``test_mode`` lifted, and
  ``repair_timing -hold`` with the HB delay cells and 10 ps of margin.
- (cells) Pure delay buffers that serve only late registers come out, where
  none of their registers would become early.
- (cells) New cells are legalized with the others locked, the touched nets and
  the nets of resized cells lose their wires, the global and detailed routers
  run again, and the rerouted top is extracted a second time.
- A last round of clock flavour tuning, hold swaps to slower flavours on data
  cells with 60 ps of setup slack, and setup swaps to SLVT closes the stage.

Two ideas were tried on a copy of the top-route-3 database and dropped. Moving
cells of more than 35 ps on failing paths up one drive strength made setup
worse (-86.5 ps against -54.2 ps after the flavour swaps), because most of
those stages are slow from their wires and the larger inputs load the stage
before. Slower flavours on the data cells of hold paths did not move the worst
hold miss, a scan input behind a single HB cell, so hold needs added cells.

The OpenROAD of this machine has two traps here. Removing a buffer leaves its
pins in the extracted networks, and the next timing query stops on an
assertion in the timer's edge table, so the removal is the last step before
rerouting. And the timer's paths are freed by any cell swap, so each swap step
reads its paths in full first.

The path with added cells
-------------------------

On a copy of the top-route-3 database (flow timing at SS with the extracted
wires) the path with added cells gave these figures ahead of rerouting:

.. code-block:: text

    route_eco routed: setup -207.3 ps, hold -99.9 ps, 229 slew misses, registers 545.9 to 715.5 ps around 601.5, 956 over 45.5 ps
    clock round 1: 24 cells swapped, registers 556.6 to 711.4 ps around 601.2, 373 over 45.5 ps
    setup -54.1 ps after 976 cells to SLVT
    repair_design: 58 buffers in 94 nets; repair_timing -hold: 682 HB cells (RSZ-0064 at -14.9 ps)
    6 delay buffers removed ahead of late registers; 1,387 nets to route again

In the stage of ``make views-top`` the detailed route of those 1,387 nets ran
its first two passes over the whole top (3,637 and then 1,136 violations, 25
minutes on 13 threads) and stopped at the start of the third on a pin without
access point (DRT-1231, ``u_tile_fetch/u_mover/g_table[17].count[7]$_DFF_P_/D``).
The stage destroyed that net's wires and routed again, and the second attempt
stopped at the same point on another flop's D pin. The global route that the
stage runs ahead of the detailed route plans every net again while the
untouched nets keep their wires, which may be the cause. We stopped the stage
and recorded the run without added cells.

A later trial on a copy put ``global_route -start_incremental`` ahead of the
edits and ``-end_incremental`` in place of the full global route. The
resizer's repairs ran under it, but the buffer removal stopped on GRT-0703 (no
routed segment at a pin), so the trial left the removal out. Its first
detailed pass then ended with 10,172 violations, against 3,637 after the full
global route, and the trial was stopped there (6 threads, 37 minutes), before
the pass at which DRT-1231 had come. So the incremental global route does not
make the detailed route cheaper here, and whether it avoids DRT-1231 is not
known.

The recorded run (top-route-4)
------------------------------

``make views-top`` from 31055b7 (``ECO_NEW_CELLS=0``) on the routes of
top-route-3:

.. code-block:: text

    [INFO FLW-0951] route_eco routed: setup -207.3 ps, hold -99.9 ps, 229 slew and 0 capacitance misses, registers 545.9 to 715.5 ps around 601.5, 956 over 45.5 ps
    [INFO FLW-0958] route_eco: clock round 1, 24 cells swapped, registers 556.6 to 711.4 ps around 601.2, 373 over 45.5 ps
    [INFO FLW-0955] route_eco: setup -54.1 ps, 9 cells to SLVT
    [INFO FLW-0959] route_eco: hold -96.0 ps, 320 cells one flavour slower
    [INFO FLW-0951] route_eco final: setup -54.2 ps, hold -96.0 ps, 223 slew and 0 capacitance misses, registers 556.6 to 711.4 ps around 601.2, 373 over 45.5 ps
    [INFO FLW-0961] views: slow clock insertion min 168.5 mean 523.6 max 683.6 ps over 10951 pins

Signoff of the top (top-signoff-3)
----------------------------------

A whole ``signoff run --record`` on top-route-4 (``-j 11``, 49 minutes, most
of it the DRC deck and the RTL comparison).

.. code-block:: text

    SIGNOFF OPEN herse_top (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-2 (top-route-3)
     - top-signoff-3 (top-route-4)
   * - setup at SS
     - -52.0 ps
     - -54.2 ps (73 endpoints)
   * - hold at SS / FF
     - -48.8 / -99.9 ps (471 endpoints at FF)
     - -39.0 / -96.0 ps (350 endpoints at FF)
   * - port registers over 45.45 ps from the mean, SS / TT / FF
     - 694 / 296 / 287, worst 108.7 ps
     - 288 / 287 / 287, worst 105.3 ps
   * - port registers over in bist at SS
     - 0
     - 1 of 650, by 0.02 ps
   * - clock pins over 60 ps at TT
     - 61, worst 209.2 ps
     - 61, worst 209.2 ps
   * - pins over the 320 ps slew limit at SS
     - 218
     - 218
   * - RTL comparison
     - 879 registers, 197 slice inputs
     - 879 registers, 197 slice inputs
   * - power at TT, IR
     - 279.7 mW, 1.60%
     - 279.6 mW, 1.60%

Every other check passes as before, among them gatesim, coverage (97.7% of
lines, 96.2% of branches), mutants with the seven listed survivors, DRC on 448
of 2,240 windows and LVS.

Our own scripts on the same database: scan shift, four-state, SLVT share (top
17.2%, engine 19.3%), utilization and flat IR (1.69% VDD, 1.84% VSS) pass.
Clock tree fails (500.4 to 692.4 ps at SS through the hierarchy, 192.0 ps of
skew) and flat timing fails with a new worst point: setup -71.7 ps into a slice
from the loader's fill registers, whose leaf buffers the tuning slowed
(`flat_timing.rst`_).

What did not run or stays unchecked: the path with added cells has no routed
result, so its hold and slew figures exist only on the flow's timing of an
unrouted copy. The clock tuning did not check paths into the slices.

.. _flat_timing.rst: flat_timing.rst
