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

Not done
--------

The detailed route started at 12 threads and had ended its first pass with
19,497 violations (top-route-1: 18,215) when this record was written; it is
stopped with the session and runs again from the global-route database. The
post-route stage, mend, final stage, views, the top's sign-off run and the
own scripts on the new top have not run.
