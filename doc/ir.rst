Herse-LSTM IR hand-off
======================

This page gives the static IR drop of the whole engine, the top with its eight slices read flat, at 1.25 times
power-virus power, per rail, as the project's own script ``make check-flat-ir`` computes it on the final layouts
(``scripts/flat_ir.py``). Herse-LSTM specification (Power grid and IR) sets the limit of 3% per rail from the bumps,
the shares of each level and what counts as a hot spot: a place within a level whose drop exceeds 80% of that level's
share (0.5% in the slice and 1.9% at the top, both at 1.25 times), or a flat drop over 80% of the limit (2.4%). The drop in the package and in the chip's supply comes on top.

Figures of record
-----------------

.. list-table:: Static drop at 1.25 times virus power, flat-ir-18 on top-route-14 and slice-route-5 (fd0e7df)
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
     - 5.62 mV (0.803%), ``u_slice[5]``
     - 5.95 mV (0.850%), ``u_slice[1]``
     - 2.4%
   * - worst top cell, flat
     - 7.10 mV (1.014%), a clock leaf at the spine centre
     - 6.50 mV (0.928%), a clock buffer at the spine centre
     - 1.9% (the top's own drop), 2.4% (flat)
   * - the engine (limit 3%)
     - 1.01%
     - 0.93%
     -

The engine draws 227.6 mW of virus power on this basis, analysed at 1.25 times (284.5 mW): each slice 23.28 mW
(10.58 mW of cells, 12.70 mW of SRAMs) and the top 41.36 mW (17.36 mW of cells, 24.00 mW of SRAMs). No place reaches
a hot-spot line, so the maps show no hot spot.

Power basis
-----------

.. list-table::
   :header-rows: 1

   * - part
     - power used
     - basis
   * - slice cells
     - the slice's virus run in its own sign-off (``signoff``'s power table of the routed slice, at TT, 0.7 V)
     - measured on the routed slice, from a simulated virus workload
   * - top cells
     - the top's power table from its own sign-off run: the workload window on the routed top at TT, taken as the
       top's virus power
     - measured on the routed top, from the workload's simulated activity; the top has no virus workload of its own
   * - slice SRAMs (4 each)
     - 3.5 mW for each of the three 256x128 and 2.2 mW for the 256x64, as the specification gives them (12.70 mW a
       slice)
     - specified; the fakeram model is typical only, so these are estimates
   * - top SRAMs (4)
     - 6.0 mW each
     - specified; an estimate for the same reason

The solver sees each SRAM as one supply node, so drop inside a macro is not modelled.

Maps
----

Each pixel takes the worst node under it, from 0 (dark blue) through green at 60% of the limit to red at 3%, and
magenta over it; the strip below each map is the scale, with a tick every 0.5%. Slices are outlined. Both maps are
from flat-ir-18, at 1.5 pixels per um.

.. image:: ../runs/flat_ir_vdd.png

.. image:: ../runs/flat_ir_vss.png

Hot spots cleared
-----------------

Every hot spot that a map of this project showed, with its cause and the change that cleared it. Each figure names
its run, and the run table in ``runs/README.rst`` names its commit.

.. list-table::
   :header-rows: 1

   * - where
     - cause
     - change
     - drop before
     - drop after
   * - top clock gates of the NoC bridge's read-data queue (84.7, 166.7 um) and of the feature decoder's first queue
       entry (537.3, 180.7 um)
     - on the placed top before the tree, each gated clock's whole switching power sat in its clock gate, at a toggle
       rate of 0.5
     - the clock tree spreads that power over the buffers of each gated branch; no grid change
     - 1.30% VDD and 1.43% VSS flat, on the placed top with estimated power (the first flat run, ``runs/flat_ir.rst``)
     - no hot spot on the routed top: 1.73% and 1.84% with estimated power (top-route-2)
   * - the top's register-tree root at the spine centre (324.5, 150 to 193 um)
     - the root buffers and the first leaves of top-route-11's tree stood within a few um of each other
     - the balanced tree of top-route-13 spreads its first levels (clock-tree stage, no grid change)
     - 1.415% VDD, 1.075% VSS (flat-ir-16, top-route-11)
     - 1.013% VDD, 0.928% VSS (flat-ir-17, top-route-13)

None of these reached the hot-spot line on the routed layouts, and no strap or via was changed for them. The power
grids of both levels (``flow/herse_slice/pdn.tcl``, ``flow/herse_top/pdn.tcl``) last changed in 557e182, before
the first routed layout of either level, so the M5 to M7 track use over the slice port edge and the spine is the
same on every routed run, and every closure run of record follows the grid's last change.
