Flat static IR at 1.25 times virus power
========================================

The specification allows 3% static drop per rail at 1.25 times virus power,
over the whole engine. ``signoff`` judges each level alone (the slice from its
own M7 pins, the top with the slices as blocks), and the locked limits share
the drop as 0.5% in the slice and 1.9% at the top at measured power. ``make
check-flat-ir`` runs ``scripts/flat_ir.py``, which adds the two levels' drops
through the hierarchy with OpenROAD's ``analyze_power_grid`` and writes a map
of each rail.

Method
------

We add the levels instead of building one flat grid. The top's database holds
each slice as its abstract, and the solver joins all pin shapes of a macro at
one node, which would short a slice's fourteen M7 straps of a rail together
and carry top current through the slice. A truly flat grid would need a merged
database of the top and eight copies of the slice's cells and grid, built by a
script of our own. Static drop is linear in the current, so the drops add, and
the script solves each level once for each rail:

1. The slice alone, fed at its M7 pins as at its own sign-off, with every
   instance at 1.25 times its power in the slice's virus run and each SRAM at
   1.25 times its specified power. This gives each cell's own drop and the
   current through each of the slice's 490 M6 to M7 vias of the rail.
2. The top, with each slice copy's M7 straps turned into plain wires of the top
   (their pin connection cut, so they are not shorted) and a current sink at
   each of the copy's 490 vias drawing that via's current. The top's cells are
   at 1.25 times the top's estimate, its SRAMs at 1.25 times 6.0 mW, and the
   bumps alternate VDD and VSS on the 50 um checkerboard, VDD first at
   (25, 25) um, each feeding its net's M9 straps within a 20 um pad.
3. A slice cell's flat drop is its own drop plus the top's worst drop at the
   four vias of its copy nearest to it. Flat, a node sees a weighted mean of its
   copy's pin drops, dominated by the nearest vias. On the data below the worst
   of four and the nearest alone differ by 0.15 mV (VDD) and 0.03 mV (VSS) at
   the worst slice node.

The sheet and cut resistances are those that ``signoff``'s ir check applies on
ASAP7 (M8 and M9 at 0.401 ohm per square), so the figures compare with the
levels' own. Given the virus run's own powers (each SRAM at its Liberty power
plus the specified figure, 29.6 mW in all), the slice's session gives 2.13 mV
on VDD and 2.24 mV on VSS, the figures of the slice's third sign-off run.
The script fails if a power table names an instance that the database lacks or
leaves a cell without power, if the solver reports an open shape, if the
slice's vias do not carry its power within 1%, or if the top's solution does
not draw the engine's power within 1%.

Power
-----

The slice's power is that of the virus run in its third sign-off run, which
passed (``build/signoff/route.slice/power/instances.tsv``, taken on the build
tree's ``6_final.odb``). Its 29.6 mW count each SRAM at its Liberty power plus
the specified figure. The flat analysis takes the specified figures
alone. The top has no workload power yet, so its cells are estimated on the
placed top as in the S10 estimate: a toggle rate of 0.5, placement parasitics
and ideal clocks before the tree.

.. list-table:: Virus power (TT, 0.7 V, 1.1 GHz)
   :header-rows: 1

   * - part
     - power (mW)
     - basis
   * - slice cells
     - 10.55
     - virus run of the slice's third sign-off run
   * - slice SRAMs
     - 12.70
     - specified: three 256x128 at 3.5, one 256x64 at 2.2
   * - one slice
     - 23.25
     -
   * - top cells
     - 69.51
     - estimate on the top placed from 8ca5340 (635.8 x 342.4 um)
   * - top SRAMs
     - 24.00
     - specified: four 256x256 at 6.0
   * - engine
     - 279.5
     - analysed at 1.25 times: 349.4

Result
------

On the slice's defaults and a copy of the placed top
(``build/checks/snap``), the run took under five minutes and passed::

    make check-flat-ir FLAT_IR_TOP_ODB=build/checks/snap/top_3_place.odb

    VSS slice alone: worst own drop 2.80 mV (0.400%) at (89.8, 2.7) hold3418, 490 pin vias carry 29.06 mW
    VSS u_slice[2]: pins 0.01 to 3.64 mV, worst flat 6.30 mV (0.901%) at (413.3, 236.0) FILLER_5_1635
    VSS top cells: worst 10.00 mV (1.429%) at (538.3, 181.4) u_feat_decoder/g_queue[0].u_entry_gate/u_icg
    flat_ir: PASS VDD 1.30%, VSS 1.43% at 1.25 times virus power (limit 3%)

.. list-table:: Static drop at 1.25 times virus power (0.7 V)
   :header-rows: 1

   * - where
     - VDD
     - VSS
     - share at 1.25 times
   * - slice alone, worst cell
     - 2.66 mV (0.380%)
     - 2.80 mV (0.400%)
     - 0.625%
   * - top at the slices' pin vias
     - 0.00 to 3.31 mV (0.47%)
     - 0.00 to 3.81 mV (0.54%)
     -
   * - worst slice cell, flat
     - 5.64 mV (0.806%), ``u_slice[6]``
     - 6.30 mV (0.901%), ``u_slice[2]``
     -
   * - worst top cell
     - 9.08 mV (1.297%)
     - 10.00 mV (1.429%)
     - 2.375%
   * - worst node, flat
     - 1.30%
     - 1.43%
     - 3%

The worst node of each rail is a top clock gate, and so are the hot spots, the
groups of nodes within 90% of the worst drop:

.. list-table:: Hot spots
   :header-rows: 1

   * - rail
     - drop
     - place (um)
     - cells
   * - VDD
     - 1.297%
     - 84.7, 166.7
     - clock gates of the NoC bridge's read-data FIFO entries
   * - VDD
     - 1.241%
     - 537.3, 180.7
     - clock gate of the feature decoder's first queue entry
   * - VDD
     - 1.182%
     - 122.7, 166.0
     - spare clock gate of the NoC bridge
   * - VSS
     - 1.429%
     - 537.3, 180.7
     - clock gate of the feature decoder's first queue entry
   * - VSS
     - 1.366%
     - 122.0, 165.3
     - spare clock gate of the NoC bridge, tile fetch logic
   * - VSS
     - 1.350%
     - 480.7, 191.3
     - activation write gate

Before the tree a gated clock's whole switching power sits in its clock gate,
which at a toggle rate of 0.5 makes each of these gates draw 0.06 to 0.09 mW
from one point of its rail. Once the tree is built that power spreads over the
buffers of each gated branch, so these hot spots are estimates of the placed
top and are not expected to stay where they are. Inside the slices the worst
nodes sit at the clock tree's buffers and at hold buffers near the slice's
port edge.

The maps (``VDD.png``, ``VSS.png``, 954 x 514 px, 89 kB each, 1.5 pixels per um)
colour each pixel by its worst node, from 0 (dark blue) through green at 60%
of the limit to red at 3%, and magenta over it. The strip below the map is the
scale, with a tick every 0.5%. SRAMs take the colour of their supply node,
gaps of a pixel or two take their neighbours' worst, and grey marks areas with
no supply node. ``VDD_map.csv`` and ``VSS_map.csv`` hold the pixels with a node
or a macro, and ``summary.csv`` the worst node of each rail, slice copy and hot
spot.

Failures on bad inputs
----------------------

The same run with a lowered limit failed on both rails::

    make check-flat-ir ... FLAT_IR_ARGS="--limit 1.0"
    flat_ir: FAIL VDD 1.30%, VSS 1.43% at 1.25 times virus power, over 1% on VDD and VSS

With the power table of the slice's second sign-off run (e36ca76, in a clean
clone) against the slice that was routed again after it, the slice's first
session stopped::

    flat_ir: FAIL slice VDD: 247 instances of the power table are not in the database

and the default target, which reads the top's ``6_final.odb``, fails at once::

    flat_ir: FAIL missing /var/cache/herse/build/flow/herse_top/results/asap7/herse_top/base/6_final.odb

Not checked
-----------

The top is placed only: no clock tree, no routing, no fill or decap, and its
cells' power is an estimate, so its figures here are estimates and the hot
spots above are not yet the engine's. The solver sees
each SRAM as one supply node, so drop inside a macro is not modelled. The
redistribution of a slice's current between its vias when its pins sit at
different voltages is left out. It moves current toward the better-fed vias,
which lowers the largest pin drops, so leaving it out should err on the safe
side, but that was not measured. Once the top is routed, the run needs its
``6_final.odb`` and, when ``signoff`` has measured it, the top's own power
table (``FLAT_IR_TOP_POWER``).

Routed top
----------

On the routed top of top-route-2 with the slice's measured power and the top's
estimated power, ``make check-flat-ir`` passes::

    flat_ir: PASS VDD 1.73%, VSS 1.84% at 1.25 times virus power (limit 3%)

The top's own power from ``signoff`` was not used, since its power run had not
finished.

Measured power at both levels
-----------------------------

The top's cells now draw the power that the top's own sign-off computes from
the workload on the routed top (``FLAT_IR_TOP_POWER``, by default the table of
``make signoff-top``), and the slice its virus run. flat-ir-16 ran on
top-route-11 with the table of top-signoff-11 and on slice-route-5 with the
virus run of slice-signoff-5, from 1f23b62::

    make check-flat-ir FLAT_IR=build/checks/flat_ir_s16 FLAT_IR_TOP_POWER=build/signoff/top11/power/instances.tsv
    flat_ir: top virus power 41.76 mW: cells 17.76 mW (table .../top11/power/instances.tsv), 4 SRAMs 24.00 mW as specified
    flat_ir: VDD top cells: worst 9.90 mV (1.415%) at (324.5, 170.4) clkbuf_regs_0_clk_core
    flat_ir: VDD: no hot spot, nothing over 2.40%
    flat_ir: VSS top cells: worst 7.53 mV (1.075%) at (324.5, 150.7) clkbuf_leaf_22_clk_core
    flat_ir: VSS: no hot spot, nothing over 2.40%
    flat_ir: PASS VDD 1.41%, VSS 1.08% at 1.25 times virus power (limit 3%)

.. list-table:: Static drop at 1.25 times virus power, flat-ir-16
   :header-rows: 1

   * - where
     - VDD
     - VSS
     - hot-spot line
   * - slice alone, worst cell
     - 2.84 mV (0.406%)
     - 2.94 mV (0.420%)
     - 0.5%
   * - worst slice cell, flat
     - 5.63 mV (0.805%), ``u_slice[5]``
     - 5.87 mV (0.839%), ``u_slice[3]``
     - 2.4%
   * - worst top cell
     - 9.90 mV (1.415%)
     - 7.53 mV (1.075%)
     - 1.9% (top), 2.4% (flat)

The top's cells draw 17.76 mW here against 69.51 mW in the toggle-rate
estimate, so the flat drop fell from 2.05% to 1.41% on VDD. By the
definition of the specification (Power grid and IR) the maps show no hot spot:
every level stays under 80% of its share and the sum under 80% of the limit.
The highest places are the top's clock root at the spine centre, where the
register tree's root buffers and its first leaves stand within a few um of
each other (324, 150 to 193 um), and the slices' south edges, where the
slice's clock leaves sit farthest from its M7 pins. The root cluster belongs to
the tree of top-route-11, which the balanced tree of the next top run
replaces, so its drop must be read again on that run. No strap or via was
changed, so the M5 to M7 track use over the slice port edge and the spine is
that of top-route-11.

This pair of databases was not signed off together: top-route-11 carries the
layout of slice-route-3 in its GDS, and its grid and slice pins are the ones
both slices share. The SRAMs are at the specified power, and their model is
typical only, so the SRAM figures are estimates.

Top-route-13
------------

flat-ir-17 is ``make check-flat-ir NUM_CORES=2`` on top-route-13 and
slice-route-5, which are built together, with the power table of
top-signoff-13 (its first whole run) and slice-signoff-5's virus run, from
16cb336's files::

    flat_ir: top virus power 41.34 mW: cells 17.34 mW (table .../route.top/power/instances.tsv), 4 SRAMs 24.00 mW as specified
    flat_ir: VDD top cells: worst 7.09 mV (1.013%) at (324.5, 160.7) clkbuf_leaf_173_clk_core_regs
    flat_ir: VSS top cells: worst 6.50 mV (0.928%) at (324.5, 211.1) clkbuf_4_7__f_clk_core_regs
    flat_ir: PASS VDD 1.01%, VSS 0.93% at 1.25 times virus power (limit 3%)

.. list-table:: Static drop at 1.25 times virus power, flat-ir-16 and flat-ir-17
   :header-rows: 1

   * - where
     - VDD, flat-ir-16
     - VDD, flat-ir-17
     - VSS, flat-ir-16
     - VSS, flat-ir-17
   * - slice alone, worst cell
     - 0.406%
     - 0.406%
     - 0.420%
     - 0.420%
   * - worst slice cell, flat
     - 0.805%
     - 0.803% (``u_slice[5]``)
     - 0.839%
     - 0.850% (``u_slice[1]``)
   * - worst top cell
     - 1.415%
     - 1.013%
     - 1.075%
     - 0.928%

The register tree's root cluster of top-route-11 (1.415%) is gone: the
balanced tree spreads its first levels, and the worst top cells are now
leaf buffers near the spine centre. No place comes near the hot-spot line
of the specification (80% of a level's share, 2.4% flat). The grid is the
one of top-route-11, so the track use over the slice port edge and the spine
is unchanged.

Top-route-14
------------

flat-ir-18 is ``make check-flat-ir NUM_CORES=2`` on top-route-14 and
slice-route-5 with the power table of top-signoff-14 and slice-signoff-5's
virus run, from fd0e7df's files. The mend's 9 clock buffers and its 465
new or resized cells of the slew repair add 0.02 mW to the top's cells::

    flat_ir: top virus power 41.36 mW: cells 17.36 mW (table .../route.top/power/instances.tsv), 4 SRAMs 24.00 mW as specified
    flat_ir: engine virus power 227.6 mW, analysed at 1.25 times: 284.5 mW
    flat_ir: VDD top cells: worst 7.10 mV (1.014%) at (324.5, 160.7) clkbuf_leaf_173_clk_core_regs
    flat_ir: VSS top cells: worst 6.50 mV (0.928%) at (324.5, 211.1) clkbuf_4_7__f_clk_core_regs
    flat_ir: PASS VDD 1.01%, VSS 0.93% at 1.25 times virus power (limit 3%)

Every figure of the flat-ir-17 table stands within 0.001 points, and no
place comes near the hot-spot line.

The maps are ``flat_ir_vdd.png`` and ``flat_ir_vss.png`` in this folder, from
flat-ir-18 at 1.5 pixels per um, coloured from 0 to 3%, with the slices
outlined.

.. image:: flat_ir_vdd.png

.. image:: flat_ir_vss.png
