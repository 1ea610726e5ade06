Top, sixth pass: leaf buffers at their registers and balanced branches
======================================================================

This pass builds the top again from the tree on, on the placement of
top-route-5 (top-place-7), with three changes to the tree stage
(``flow/herse_top/cts_post.tcl``, ``flow/herse_top/clock_balance.tcl``,
commit 5d45e97):

- Every buffer that drives registers moves to the centre of its registers.
  The tree builder had left the leaf buffers of a gated branch on the points
  of its H-tree: on top-route-5 one of them stood 50 um west and 30 um south
  of its nine registers, and their clock pins saw 199.6 ps of slew at TT.
- Each slice clock pin gets a buffer of its own beside it. From a shared tap
  in the spine, 64 um of wire to each of a column's two pins gave them 84 to
  88 ps of slew at SS on top-route-5.
- The branches are balanced after the tree. The tree builder had put the
  clock gates on one H-tree and the free registers on another, and the gates'
  clock inputs arrived between 452.8 and 628.6 ps at SS on the placement
  estimate. The new pass groups the registers behind each clock gate (and
  the free registers below each split buffer), pads the early groups with
  delay buffers ahead of their head pin, and moves the clock pin of a late
  gate to an earlier free clock net nearby. Then it pads the early leaves.

The recorded run is top-route-6: ``make cts-top route-top views-top``
(12 threads), every stage from the files of 5d45e97.

Tree
----

The balance on the placement estimate at SS, from the stage's log
(``TOP_CLOCK_BALANCE_WINDOW_PS`` is 45.45 ps, 5% of the period):

.. code-block:: text

    [INFO FLW-0983] cts_post: 873 leaf clock buffers moved to their registers
    [INFO FLW-0975] cts_post: 33 clock nets split with 66 buffers (load slew over 80 ps)
    [INFO FLW-0980] clock_balance before: 9482 registers 511.6 to 670.5 ps around 578.3, 2220 over 45.5 ps
    [INFO FLW-0980] clock_balance gate: 9482 registers 507.4 to 665.2 ps around 582.8, 245 over 45.5 ps
    [INFO FLW-0980] clock_balance gate: 9482 registers 477.2 to 665.2 ps around 581.0, 654 over 45.5 ps
    [INFO FLW-0980] clock_balance gate: 9482 registers 432.5 to 678.6 ps around 576.0, 778 over 45.5 ps
    [INFO FLW-0980] clock_balance leaf: 9482 registers 562.3 to 678.6 ps around 586.3, 44 over 45.5 ps
    [INFO FLW-0980] clock_balance leaf: 9482 registers 566.0 to 678.6 ps around 586.5, 44 over 45.5 ps
    [INFO FLW-0980] clock_balance leaf: 9482 registers 564.8 to 678.6 ps around 586.7, 44 over 45.5 ps
    [INFO FLW-0972] cts_post: registers' mean arrival 631.4 ps, slices' 361.0 ps against 357.4 ps, 3 buffers ahead of the tree and 0 ahead of the slice branch

The first round of gates takes the registers over the window from 2,220 to
245. The second and third rounds make it worse again (654, then 778): a gate
moved in one round loads its new net and delays the other branches below it,
and some padded groups overshoot. The leaf rounds pad the early leaves and end
at 44. Three earlier trials on copies of the placed top, without the tree's
hold repair, decided two settings:

- With leaves moved as well as padded, three leaf rounds took the count from
  183 to 1,152, so leaves are only padded (``TOP_CLOCK_BALANCE_LEAF_MOVES=0``).
- Without a limit on the loads of the new net, many gates moved onto the
  tree builder's delay chains, whose nets then drove up to 14 clock pins at
  over 60 ps of slew; the limit is 6 loads (``TOP_CLOCK_BALANCE_MAX_LOADS``).

The tree's hold repair (20 ps margin, placement parasitics) then inserted 555
cells and stopped with RSZ-0064 at -36.0 ps; on top-route-5 it had inserted
5,485. The stage took 10 minutes.

.. code-block:: text

    stage 4_cts.odb: cells 63700 (flops 10917, scan 10895, clock gates 156, buffers 10996), utilization 66.1%
    corner slow: setup WNS -22.0 ps, TNS -62.3 ps, hold WNS -13.4 ps
    corner fast: setup WNS 163.1 ps, TNS 0.0 ps, hold WNS -69.7 ps

Against top-cts-4: setup -22.0 against -10.5 ps, hold at FF -69.7 against
-129.9 ps.

Global route
------------

Global route: 0 overflow, 1,565,647 um. The hook after it
(``flow/herse_top/grt_post.tcl``, unchanged) repaired 922 slew and 2
capacitance misses with 1,247 buffers, then hold on 1,496 endpoints with
1,709 cells and on 10 more with 9, and ended at setup -148.0 ps and hold
+20.0 ps on the global-route estimate (top-route-5: -105.5 and +4.0 ps).
The stage took 54 minutes.

On that estimate the registers spread again: 573.4 to 771.8 ps around
632.0 ps at SS, 419 of 9,482 more than 45.45 ps from the mean (404 late, 256
of them in the tile mover), against 44 on the placement estimate. The worst
clock-gate input there sees 239.9 ps of slew. The balance reads the
placement estimate only; which of the gates it moved come out late here was
not traced gate by gate.

The worst setup path at the global route, -148.0 ps into
``u_tile_fetch/u_mover/walk_mask[0]``, is launched at 686.6 ps and captured
at 546.0 ps, the capture clock taken 5% early: of the 140.6 ps between the
two clock arrivals, about 60 ps is the 5% early and late derate on clock paths
that share little more than the root (24.5 ps of it comes back as
reconvergence credit), and the rest the spread of the branches.

Detailed route and post-route stage
-----------------------------------

Detailed route: 0 violations after 8 passes (21,645 after the first),
1,431,209 um, 68 minutes on 12 threads.

The post-route stage (``flow/herse_top/route_eco.tcl``, unchanged, flavours
only) on the flow's extraction at SS:

.. code-block:: text

    [INFO FLW-0951] route_eco routed: setup -139.2 ps, hold -1.0 ps, 4 slew and 0 capacitance misses, registers 519.8 to 712.8 ps around 593.9, 804 over 45.5 ps
    [INFO FLW-0958] route_eco: clock round 0, 91 cells swapped, 0 early leaves kept for setup, registers 524.8 to 703.5 ps around 593.2, 603 over 45.5 ps
    [INFO FLW-0958] route_eco: clock round 1, 49 cells swapped, 0 early leaves kept for setup, registers 533.1 to 703.5 ps around 593.5, 475 over 45.5 ps
    [INFO FLW-0955] route_eco: setup -139.8 ps, 733 cells to SLVT
    [INFO FLW-0955] route_eco: setup -51.5 ps, 255 cells to SLVT
    [INFO FLW-0955] route_eco: setup -38.6 ps, 17 cells to SLVT
    [INFO FLW-0955] route_eco: setup -31.5 ps, 6 cells to SLVT
    [INFO FLW-0959] route_eco: hold -1.0 ps, 61 cells one flavour slower
    [INFO FLW-0959] route_eco: hold 2.7 ps, 5 cells one flavour slower
    [INFO FLW-0963] route_eco: 4 slew drivers, 4 moved to SLVT, 1 slew misses left
    [INFO FLW-0951] route_eco final: setup -14.7 ps, hold 2.7 ps, 1 slew and 0 capacitance misses, registers 533.1 to 703.5 ps around 593.5, 474 over 45.5 ps

Against top-route-5 on the same extraction: the registers more than 45.5 ps
from the mean are 804 before the clock tuning (3,645 on top-route-5) and 474
after it (2,286); setup after the stage is -14.7 ps (-37.0 ps).

.. image:: top_route6.png

The picture shows the routed top before fill (``5_2_route.odb``), with the
top's cells coloured by unit (``scripts/layout_png.py``).

Signoff of the top (top-signoff-6)
----------------------------------

A whole ``signoff run --record`` on top-route-6 (``-j 11``, 48 minutes). Our
own scripts ran beside it, one at a time (one or two threads).

.. code-block:: text

    SIGNOFF FAIL herse_top (not signed off): 25 passed; failed: rtl; open: slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-5 (top-route-5b)
     - top-signoff-6 (top-route-6)
   * - setup at SS
     - -37.0 ps (3 endpoints)
     - -14.7 ps (4 endpoints, 38.9 ps in all)
   * - hold at SS / FF
     - met / -0.9 ps (2 input ports)
     - met (+17.7 ps) / met (+3.7 ps)
   * - pins over the 320 ps slew limit at SS
     - 1, 325.2 ps
     - 1, 330.6 ps
   * - port registers over 45.45 ps from the mean, SS / TT / FF
     - 2,163 / 1,524 / 1,403, worst 109.7 ps
     - 230 / 250 / 350, worst 103.1 ps
   * - port registers over in bist at SS
     - 111 of 650
     - none
   * - clock pins over 60 ps at TT
     - 81, worst 199.6 ps
     - 32, worst 189.8 ps
   * - mean clock arrival at the port registers, SS
     - 563.7 ps
     - 552.9 ps
   * - power at TT, IR VDD / VSS
     - 279.7 mW, 1.61% / 1.17%
     - 279.7 mW, 1.61% / 1.17%

The setup misses are the issue flag ``lane_issued[2]`` of the activation
refill into the enable of the state access's command clock gate for slice 3
(``u_state_access/g_slice[3].u_command_gate/u_icg/ENA``). The slew miss is the
input of buffer ``place22141`` on frame write data bit 144, whose driver the
post-route stage has already moved to SLVT. The clock pins over 60 ps lie on
a few leaves: the tile loader's
``wfill_data[2]`` (189.8 ps), ten registers of the first activation column
and of the top's BIST read data (163 to 169 ps), and the batch former's
status registers (about 130 ps).

The RTL comparison failed as in top-signoff-5: 38 of 10,992 registers and 192
of 3,324 slice inputs, after the check went on to its second,
register-merging read of the RTL. The folder of its first read was written at
13:20:57 and that of the second at 13:53:50, so the first read's comparison
ran 33 minutes in the whole run. Run alone on the same files after it
(``signoff run --only rtl``, nothing else on the machine), the check passes
all 7 items in 219 s with the first read. 58 of 37,056 compare points rest
on 20,000 random cycles rather than proof.

Signoff again with a longer time-out (top-signoff-7)
----------------------------------------------------

``patience`` in ``signoff/herse_top.toml`` multiplies every tool's time-out.
A second whole ``signoff run --record`` on the same files with ``patience = 8``
(it was 4), with nothing else on the machine, took 52 minutes and ended the
same:

.. code-block:: text

    SIGNOFF FAIL herse_top (not signed off): 25 passed; failed: rtl; open: slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

Every figure equals top-signoff-6's except the bench's run time (76.7 s
against 81.4 s). The RTL comparison failed on the same 38 registers and 192
slice inputs. In each of the three whole runs that failed it, the folder of
the check's second read was written 33 to 34 minutes after that of its first
read (top-signoff-5: 08:52:55 to 09:27:08; top-signoff-6: 13:20:57 to
13:53:50; top-signoff-7: 14:13:50 to 14:47:07), while alone the check ends on
its first read in 219 s. During top-signoff-7's first read, ABC was seen
running at a conflict limit of 100 and then on single points; the files of
the other runs keep only the last ABC call, so their earlier calls are not
known. The outcome does not follow the time-out, and it did not follow the
load either: top-signoff-5 shared the machine with 12 other threads,
top-signoff-6 with one or two, top-signoff-7 with none. The item stands in a
pending row marked ``tool:``; ``equiv`` (the final netlist against the
synthesized one) passes in every whole run, and the check itself passes
alone. Why the whole run goes on to the second read is not known here.

Every other check passes, among them gatesim, coverage (97.7% of lines, 96.2%
of branches), mutants with the seven listed survivors, DRC on 448 of 2,240
windows (0 violations), LVS and routing (0 router violations).

Our own scripts on the same database:

- scan shift: PASS, 17 chains, 34,831 of 34,853 flops on chains;
- SLVT share: PASS, top 16.2%, slice 19.9%, engine 19.0%;
- utilization: PASS, slice 56.0%, channels at most 11.958 um;
- flat IR: PASS, 2.04% VDD and 1.64% VSS at 1.25 times virus power;
- clock tree: FAIL, top through the hierarchy 514.1 to 684.5 ps at SS (1,447
  pins over 600 ps), skew 170.4 ps at SS and 162.1 ps at FF; the slice as
  before (72.4 ps of skew at SS against 40 ps);
- flat timing: FAIL, setup -14.7 ps at SS (the path that signoff reports);
  hold -4.7 ps (func) and -5.4 ps (bist) at FF, every miss on the feature
  stream's input ports into the decoder's queue, where signoff meets hold
  (`flat_timing.rst`_ traces the difference to the reference of the port
  budgets).

The four-state run was not repeated: the RTL has not changed since it last
passed (2610099).

.. _flat_timing.rst: flat_timing.rst

What this pass leaves open
--------------------------

- The balance reads the placement estimate. On the global-route estimate
  the registers over the window are 419 (404 late, 256 of them in the tile
  mover) against 44 on the placement estimate, and 230 at SS in signoff.
  Moves within a shorter reach, and a second balance on the global-route
  estimate ahead of the hold repair, are the next steps; neither is run yet.
- The clock-pin slew misses sit on a few leaves. The split of slow nets
  reads the same placement estimate; why the routed wires give these leaves
  high slew was not traced.
- The setup and slew misses need added or resized cells, which the
  flavour-only post-route stage does not make.
