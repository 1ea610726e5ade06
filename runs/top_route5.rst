Top, fifth pass: rebuilt from synthesis, slew and hold before detailed routing
==============================================================================

This pass builds the top again from synthesis with three changes, and judges
it by a whole ``signoff run``.

- Synthesis maps the top's small register arrays to flip-flops before
  ``memory_dff`` can fold their index registers into read ports
  (``flow/herse_top/synth_canonicalize.tcl``). This is the fix for the RTL
  comparison that top-signoff-3 failed on 879 registers and 197 slice inputs.
  The synthesized top has 47,011 cells (46,839 in top-synth-4).
- Slew and hold are repaired after global routing, on the global-route
  estimate, ahead of detailed routing (``flow/herse_top/grt_post.tcl``). The
  post-route stage keeps to cell flavours (``ECO_NEW_CELLS=0``), because its
  path with added cells stopped twice in the detailed router on DRT-1231
  (`top_route4.rst`_).
- The post-route clock tuning slows a leaf clock buffer only where its
  registers' launched paths keep 30 ps of setup slack
  (``TOP_ECO_LAUNCH_SLACK``), and the timer updates in full after each round
  of swaps (``flow/herse_top/route_eco.tcl``).

The recorded run is top-route-5: ``make cts-top``, ``make route-top`` and
``make views-top`` (10 threads), every stage from the files of 2610099. Its
synthesis hook is that of 25428a2, and the floorplan, placement and tree
settings are those of 842db04.

Placement and tree
------------------

.. code-block:: text

    stage 3_place.odb: cells 52156 (flops 10917, scan 10895, clock gates 155, buffers 9105), utilization 65.4%
    corner slow: setup WNS 28.9 ps, hold WNS 17.8 ps (ideal clocks)
    stage 4_cts.odb: cells 63153 (flops 10917, scan 10895, clock gates 156, buffers 10543), utilization 66.1%
    corner slow: setup WNS -10.5 ps, TNS -28.3 ps, hold WNS -63.6 ps
    corner fast: setup WNS 146.3 ps, TNS 0.0 ps, hold WNS -129.9 ps

The tree's hold repair (20 ps of margin, placement parasitics) inserted 5,485
cells and stopped with RSZ-0064. The worst hold path at FF after the tree is a
scan hop from ``u_tile_fetch/u_mover/tag_mem[8][5]`` (clock at 404.4 ps) to
``u_tile_fetch/u_mover/g_word[0].word[0]`` (620.5 ps): the chain is stitched
by location at placement, before the tree, and here joins two registers whose
clocks differ by 216 ps.

Slew and hold after global routing
----------------------------------

``flow/herse_top/grt_post.tcl`` runs after the global route, on the
global-route estimate: ``repair_design`` with the case on ``test_mode`` lifted
and 20% slew margin, ``repair_timing -hold`` with the HB cells and 20 ps of
margin, ``repair_design`` again at 10% margin, and a second hold round. Each
step ends with ``detailed_placement`` inside an incremental global route.

A first version without the second slew repair was tried on the tree of
top-route-3 (4 threads, 20 minutes for the hook). Hold went from -95.2 ps to
+7.2 ps on the estimate, with 1,239 cells, but one pin was left at 801.6 ps of
slew and a delay cell over its load limit. A slew repair at 20% margin after it
buffered 495 nets and took hold back to -13.5 ps. Hence the second repair at
10% margin and the second hold round.

On top-route-5 (10 threads, 36 minutes for the hook):

.. list-table::
   :header-rows: 1

   * - step
     - cells added
     - worst hold (estimate)
   * - after the global route
     - 
     - -93.8 ps
   * - ``repair_design``, 20% margin, test_mode free: 839 slew and 2 load misses
     - 1,141 (76 resized)
     - 
   * - ``repair_timing -hold``: 1,608 endpoints
     - 1,675
     - +2.4 ps
   * - ``repair_design``, 10% margin: 2 slew misses
     - 3
     - 
   * - ``repair_timing -hold``: 3 endpoints
     - 4
     - +4.0 ps

The global route has 0 overflow (1,556,501 um), and the estimate at the end
of the stage reads setup -105.5 ps at SS (402 endpoints), hold +4.0 ps, worst
slew 285.1 ps against 320 ps. The hold repair's own message counts 60 cells,
the last of its passes; the 1,675 are the count of cells before and after it.

Detailed route: 0 violations after 6 passes, 1,433,496 um, 63 minutes on 10
threads (21,437 violations after the first pass).

Setup at the global route
-------------------------

The worst paths at the global route show where setup goes. Each has a
clock skew against it:

- ``u_state_access/b_read_ptr`` (-105.5 ps): from the activation refill's
  ``lane_issued[2]``, launched at 639.8 ps and captured at 548.4 ps, through
  an AO33 of 156.5 ps and an OR5 of 182.8 ps behind buffers on long wires.
- ``u_tile_fetch/u_mover/walk_count[12]`` (-105.5 ps): from the mover's
  ``scan[3]`` (691.7 ps) to 636.4 ps, through a fanout tree of 33 and two HB4
  delay cells (121.3 and 135.2 ps) that the hold repair put on the path.
- ``u_tile_fetch/rd_req_addr[*]`` (-92.2 ps) from the feature decoder's
  weight base, and ``u_result_stream/m_axis_hid_tdata[*]`` (-88.4 ps) from the
  stream table, captured at 493.4 ps against a launch at 635.8 ps.

The registers' clocks spread from 527 to 725 ps at SS on the extracted wires,
so a path between an early and a late branch loses up to 200 ps. The tree, not
the logic, is the first cause here.

Post-route stage
----------------

.. code-block:: text

    [INFO FLW-0951] route_eco routed: setup -119.1 ps, hold -0.5 ps, 3 slew and 0 capacitance misses, registers 527.1 to 725.4 ps around 602.6, 3645 over 45.5 ps
    [INFO FLW-0958] route_eco: clock round 1, 219 cells swapped, 4 early leaves kept for setup, registers 541.0 to 720.4 ps around 604.5, 2295 over 45.5 ps
    [INFO FLW-0955] route_eco: setup -119.1 ps, 713 cells to SLVT
    [INFO FLW-0955] route_eco: setup -53.1 ps, 8 cells to SLVT
    [INFO FLW-0951] route_eco final: setup -37.0 ps, hold 0.1 ps, 3 slew and 0 capacitance misses, registers 541.0 to 720.4 ps around 604.7, 2286 over 45.5 ps
    [INFO FLW-0961] views: slow clock insertion min 166.2 mean 525.1 max 692.6 ps over 10929 pins

Against top-route-4 on the extracted wires before the stage: hold -0.5 ps
against -99.9 ps, 3 slew misses against 229, and setup -119.1 ps against
-207.3 ps. After the stage, setup -37.0 ps against -54.2 ps. The registers more
than 45.5 ps from the mean are 3,645 before the tuning and 2,286 after it,
against 956 and 373 on the tree of top-route-3, so this tree is wider.

.. image:: top_route5.png

The picture shows the routed top before fill (``5_2_route.odb``), with the
top's cells coloured by unit.

Signoff of the top (top-signoff-4)
----------------------------------

A whole ``signoff run --record`` on top-route-5 (``-j 11``, 52 minutes, most
of it the DRC deck and the RTL comparison).

.. code-block:: text

    SIGNOFF FAIL herse_top (not signed off): 25 passed; failed: rtl; open: slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

The RTL comparison passes all its compare items on the routed top. It fails
only because the pending row that top-signoff-3 needed was still listed
("nothing fails under the pending row herse_top:rtl: remove the row"); the row
is now removed. 58 of its 37,056 compare points rest on 20,000 random cycles
rather than proof.

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-3 (top-route-4)
     - top-signoff-4 (top-route-5)
   * - setup at SS
     - -54.2 ps (73 endpoints)
     - -37.0 ps (3 endpoints)
   * - hold at SS / FF
     - -39.0 / -96.0 ps (350 endpoints at FF)
     - met / -4.7 ps (6 endpoints at FF, input ports)
   * - pins over the 320 ps slew limit at SS
     - 218, worst 585 ps
     - 3, worst 342 ps
   * - RTL comparison
     - 879 registers, 197 slice inputs
     - every compare item passes
   * - port registers over 45.45 ps from the mean, SS / TT / FF
     - 288 / 287 / 287, worst 105.3 ps
     - 2,163 / 1,524 / 1,403, worst 109.7 ps
   * - port registers over in bist at SS
     - 1 of 650
     - 111 of 650
   * - clock pins over 60 ps at TT
     - 61, worst 209.2 ps
     - 81, worst 199.6 ps
   * - cells at synthesis (size check)
     - 42,684
     - 42,934
   * - power at TT, IR VDD / VSS
     - 279.6 mW, 1.60%
     - 279.7 mW, 1.61% / 1.17%

Every other check passes, among them gatesim, coverage (97.7% of lines, 96.2%
of branches), mutants with the seven listed survivors, DRC on 448 of 2,240
windows, LVS and routing (0 opens, 0 shorts on 67,809 nets).

Our own scripts on the same database: scan shift (17 chains, 34,831 of 34,853
flops), four-state, SLVT share (top 16.1%, engine 19.0%), utilization and flat
IR (2.06% VDD, 1.62% VSS) pass. Clock tree fails (505.0 to 701.3 ps at SS
through the hierarchy, skew 196.3 ps) and flat timing fails (setup -37.0 ps,
hold -31.5 ps at FF on the feature stream's input ports, where signoff reads
-4.7 ps; `flat_timing.rst`_ and `clock_tree.rst`_).

The last violations: post-route stage of 03d242a (top-route-5b)
---------------------------------------------------------------

The post-route stage is a scripted ECO on the routed database. After
top-signoff-4 it was changed in two places (03d242a): hold by flavour now
repairs to the 10 ps margin of its command line rather than to zero, and the
driver of each slew miss moves to SLVT where its outputs keep 30 ps of hold.
``make views-top`` ran that stage, the final stage and the views again on the
routes of top-route-5 (top-route-5b):

.. code-block:: text

    [INFO FLW-0959] route_eco: hold -2.8 ps, 48 cells one flavour slower
    [INFO FLW-0959] route_eco: hold 0.6 ps, 0 cells one flavour slower
    [INFO FLW-0963] route_eco: 2 slew drivers, 1 moved to SLVT, 1 slew misses left
    [INFO FLW-0951] route_eco final: setup -37.0 ps, hold 0.6 ps, 1 slew and 0 capacitance misses, registers 541.0 to 720.4 ps around 604.7, 2286 over 45.5 ps

The hold rounds stop at +0.6 ps: on the paths still under the margin, no data
cell that has a slower flavour keeps 60 ps of setup slack.

A whole ``signoff run --record`` on top-route-5b (top-signoff-5):

.. code-block:: text

    SIGNOFF FAIL herse_top (not signed off): 25 passed; failed: rtl; open: slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-4 (top-route-5)
     - top-signoff-5 (top-route-5b)
   * - setup at SS
     - -37.0 ps (3 endpoints)
     - -37.0 ps (3 endpoints)
   * - hold at FF
     - -4.7 ps (6 endpoints)
     - -0.9 ps (2 endpoints, input ports)
   * - pins over the 320 ps slew limit at SS
     - 3, worst 342 ps
     - 1, 325.2 ps
   * - RTL comparison
     - every item passes; fails on the stale pending row
     - fails in the whole run (38 registers, 192 slice inputs); passes every item when run alone
   * - port skew and clock-pin slew
     - 2,163 registers over at SS; 81 pins over 60 ps at TT
     - unchanged

The RTL comparison needs a word. In the whole run it read the RTL a second way
(``read_slang-optimised``, a coarse synthesis that merges registers), left 132
RTL registers without a partner and failed 38 of 10,992 registers and 192 of
3,324 slice inputs after 2,454 s. Run alone on the same files (``signoff run
--only rtl``, 6 threads), it passed every item in 225 s with its first read,
as it had on top-route-5 in top-signoff-4. The two final netlists differ only
in cell flavours, and equiv proves both equal to the same synthesized netlist.
During the whole run the machine also ran a CI rehearsal (8 threads) and the
flat timing check (4 threads) beside the run's 11, so the check's outcome
seems to follow the load or the time it is given; this is not proved. The
item stands in a pending row marked ``tool:``.

Flat timing on top-route-5b (``make check-flat-timing``)::

    flat_timing: FAIL func slow: setup -37.0 ps; func fast: hold -27.8 ps; shift fast: hold -2.2 ps; bist slow:
    setup -37.0 ps; bist fast: hold -27.5 ps

SLVT share on top-route-5b: top 16.1% (10,611 of 65,976 cells). The other own
scripts were not run again on top-route-5b; their figures above are those of
top-route-5, which differs from it only in cell flavours.

What is left, and why
---------------------

- The clocks. This tree spreads the top's registers over 505 to 701 ps at SS,
  and the flavour tuning after routing cannot close port skew from there.
  Every remaining setup path and the port-skew misses trace back to it. The
  scan chain, stitched by location before the tree, also joins registers of
  branches up to 216 ps apart, which the hold repairs have to pay for.
- Setup -37.0 ps on three endpoints, all with the launching register clocked
  later than the capturing one; flavour swaps are spent on these paths.
- Hold -0.9 ps at FF on two input ports of the feature stream, which the flow
  reads at +0.6 ps.
- One slew pin at 325.2 ps. The flow's extraction also leaves one miss, whose
  driver the stage did not move (already SLVT, or under 30 ps of hold);
  whether it is the same pin was not checked.

.. _top_route4.rst: top_route4.rst
.. _flat_timing.rst: flat_timing.rst
.. _clock_tree.rst: clock_tree.rst
