Top layout of the mended RTL (clean-3)
======================================

clean-3 is the new layout of the top for the RTL of 19d5d4d. It started as
``make signoff NUM_CORES=12`` at 9dd32e9 in a fresh worktree whose build
folder was empty. The slice was built there first, from the same slice files
as slice-route-5, by ``make signoff-slice`` at six threads from e092e37 and
``make abstract-slice`` beside it.

Slice
-----

The slice came out as before. Its whole ``signoff run`` ended in SIGNOFF
PASS with 28 checks, and its ``record`` check found all 18 recorded figures
equal, so its netlist and views are those of slice-route-5::

    SIGNOFF PASS herse_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff_verdict: route.slice: SIGNOFF PASS

Top through the clock tree
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - cells
     - setup SS (ps)
     - hold SS / FF (ps)
   * - synthesis
     - 2.9
     - 47,306
     - 
     - 
   * - placement
     - 35.2
     - 52,547
     - -1.4
     - +17.7 / -7.3
   * - clock tree
     - 28.2
     - 64,063
     - +34.9
     - -3.3 / -38.3

The placement ran beside ci-rehearsal-8, which explains most of its time.
The floorplan check passed (43 slice and 72 top items) in the ``make
signoff`` run that followed the failure below.

Global route overflow
---------------------

The global route of the clock-tree database failed after 64.1 minutes, with
one M4 edge over capacity after its 30 extra passes::

    M4             2587002        819542           31.68%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.
    comment: capacity:14 usage:15 overflow:1
    bbox = (358.5300, 217.1700) - (359.1000, 217.7400)

The violations fell from 771 after five passes to 3 after thirty, all in the
spine between x = 330 and 360 um, just east of the clock port at
x = 317.9 um. Which cells crowd that spot was not looked at. M2 and M3 carry 0.6 and 0.5 of derating, which
moves long nets up, and M4 to M7 carried 0.15. M4 is at 32% in use overall,
so the spine's one hot edge is a local shortage of M4 tracks, not a full
layer. The derating of M4 to M7 is now 0.10, which adds about 6% of their
tracks, and the global route runs again from the same clock-tree database
(``make views-top NUM_CORES=12`` at 68b46a3).

The second global route (top-route-15 grt-b) ended with no overflow after 11
extra passes and 1,517,110 um of wire, and the stage took 44.7 minutes. Its
hook repaired slew and hold, and ended near top-route-13's stage::

    globalroute__timing__setup__ws -11.9416     (before the hook)
    globalroute__timing__hold__ws -11.3911
    worst slack max -11.94                      (after the hook)
    worst slack min 20.00
    tns max -52.51

.. list-table:: Global-route stage, after the hook
   :header-rows: 1

   * - run
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - wire (um)
   * - top-route-13 (RTL of ca736e0)
     - -17.0
     - -61.7
     - +11.5
     - 
   * - top-route-15 grt-b (RTL of 19d5d4d)
     - -11.9
     - -52.5
     - +20.0
     - 1,517,110

Detailed route
--------------

The detailed route ran twice from the same global-route database at 12
threads. The first run was stopped with the session in its second pass.
The second run (``make views-top NUM_CORES=12`` at 55d5197, which rebuilt
nothing before the detailed route) ended with the same 19,497 violations
after its first pass, and then with none after seven passes in 133.5
minutes. The top's bench and coverage runs used three other threads for
part of that time::

    [INFO DRT-0199]   Number of violations = 19497.
    [INFO DRT-0199]   Number of violations = 2039.
    [INFO DRT-0199]   Number of violations = 948.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1390505 um.
    Total number of vias = 737018.

top-route-13 routed 1,394,023 um with 736,320 vias in 43.2 minutes. The
passes here took three times as long, and that was not looked into.

Post-route stage
----------------

The first extraction read setup -11.0 ps and hold -11.7 ps, with 8 slew
misses. 32 cells moved to SLVT and 4 were sized up, for +12.0 ps, and 54
far register groups got a leaf of their own. The 157 nets that changed
were routed again with no violation after four passes::

    route_eco routed: setup -11.0 ps, hold -11.7 ps, 8 slew and 0 capacitance misses
    route_eco rerouted: setup 10.4 ps, hold -29.0 ps, 4 slew and 0 capacitance misses, registers 511.2 to 613.7 ps around 563.0, 18 over 45.5 ps
    route_eco final: setup 4.1 ps, hold -27.7 ps, 0 slew and 0 capacitance misses, registers 502.1 to 591.0 ps around 543.9, 1 over 45.5 ps
    route_eco: 217 hold buffers

Four clock rounds brought the registers over the port window from 18 to 1.
Then 217 hold buffers went in, 212 of them behind input ports, and the 324
nets they touched were routed again with no violation after four passes.
The stage ended at setup +3.2 ps and hold +5.3 ps on its own extraction,
with no slew or capacitance miss, after 119 minutes (top-route-14's took
44.1)::

    route_eco hold buffers: setup 3.2 ps, hold 5.3 ps, 0 slew and 0 capacitance misses, registers 502.3 to 590.6 ps around 544.9, 1 over 45.5 ps

Mend
----

The mend read setup +3.2 ps and hold +5.3 ps on the post-route extraction.
It buffered two early ``clk_core`` leaves (7 NoC-side registers 35.6 ps and
one tile-loader register 40.6 ps before the mean at SS) and eight early
``clk_noc`` leaves (the NoC bridge's registers, up to 79.2 ps before the
mean at SS against a window of 62.5 ps), and repaired slew
on 339 nets with 585 cells added or resized, then added 2 hold buffers. Two
activation-column registers stay late at FF, 48.8 and 52.7 ps after the
mean of 9,483 registers, and the mend found no bypass for them::

    port_skew: u_act_broadcast/g_column[1].u_column/write_register[19]$_DFF_P_/CLK at +43.5 ps (SS) and +52.7 ps (FF) from the mean
    port_skew: 9483 registers, mean 519.0 ps (SS) and 328.6 ps (FF), 2 later than 45.5 ps from it
    [WARNING FLW-0981] port_skew: no bypass brings the late registers inside the window

Whether these two registers count in the sign-off's port window is read
from the top's sign-off run, which has not run. The 597 cells were placed
again and 352 nets routed again. That detailed route went from 10,268
violations after its first pass to 213 and 83 after the next two, and was
in its fourth pass when this record was written.

Not done
--------

The mend's detailed route, its slew rounds, the final stage, the views, the
top's sign-off run and the own scripts on the new top had not ended when
this record was written. They stop with the session. The stages are stamped
by their inputs' content, so ``make views-top NUM_CORES=12`` in the same
build folder starts again at the mend.
