Top layout with the park mend (clean-4)
=======================================

clean-4 is the new layout of the top for the RTL of e14b8e8, which adds the
park mend of issue 33 to the five mends of 19d5d4d. The machine had been
replaced, so the build folder started empty and both levels were built
again. Nothing of clean-3 was left to resume from.

Slice
-----

``make views-slice NUM_CORES=6`` at e5939a0 (the slice's files are the same
on every later commit) took 53 minutes, 18.9 of them in detailed routing.
``make signoff-slice NUM_CORES=3`` at e14b8e8 then ended in SIGNOFF PASS with
29 checks, and its ``record`` check found all 18 recorded figures equal to
slice-signoff-5's::

    SIGNOFF PASS herse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff_verdict: route.slice: SIGNOFF PASS

Top through the global route
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - cells
     - setup (ps)
     - hold (ps)
   * - synthesis (``make synth-top NUM_CORES=3``)
     - 1.9
     - 47,343
     - 
     - 
   * - placement
     - 14.3
     - 
     - +4.2
     - 
   * - clock tree, after its hook
     - 20.1
     - 64,471
     - -6.7
     - -13.1
   * - global route, after its hook
     - 37.6
     - 
     - -12.8 (TNS -180.0)
     - +20.0

The top stages ran as ``make views-top NUM_CORES=12``, first at e14b8e8 and
then, after the failure below, at 797a698, which rebuilt nothing before the
clock tree.

Clock balance
-------------

The first clock-tree stage stopped after 9.7 minutes in the balance of
``flow/common/clock_balance.tcl``::

    [INFO FLW-0992] clock balance depth 11 round 0: 60 cells padded
    Total cells:                   55513
    ...
    Error: cts.tcl, 90 too many nested evaluations (infinite loop?)

Each round at depth 11 added about 1,000 cells. The balance pads a tree cell
by the room between the target and the latest sink below it, capped at 1,000
pads. One tree cell had no sink below it, so its latest arrival read as
-1e9 and it got the cap in each of the three rounds. The next walk of the
tree then nested 3,000 pads deep. The cell was ``clk_split_7``, a buffer of
the stage's own net split, whose half of the loads held only the tree
builder's dummy load ``clkload31`` (CKINVDCx8). 797a698 leaves such cells
unpadded and lists them::

    [INFO FLW-0998] clock balance: 1 tree cells without a sink below, left unpadded: clk_split_7

The second run padded with 538 buffers and left 57.0 ps of skew at SS and
58.6 ps at FF among the 9,495 sinks, as its own estimate reads them. Its
repair added 2,724 hold buffers and ended at setup -6.7 ps and hold
-13.1 ps, against +34.9 ps and -3.3 ps in clean-3 on the RTL before the park
mend. Setup is read at SS and hold at both corners.

Global route
------------

The global route needed 15 of its 30 extra passes. The violations fell from
310 after five passes to 42 after ten and 2 after fifteen, both of them
edges of 16 tracks over 15 in the spine at y = 217.2 um and x = 333 to
337 um, the spot where clean-3's first global route kept one edge::

    comment: capacity:15 usage:16 overflow:1
    bbox = (336.8700, 217.1700) - (337.4400, 217.7400) on Layer -

The route then ended without overflow::

    M4             2608733        785175           30.10%             0 /  0 /  0
    Total         12648926       2456079           19.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1539235 um

Setup after the hook, -12.8 ps with -180.0 ps of TNS, is near clean-3's
-11.9 ps, with more than three times its TNS (-52.5 ps).

Detailed route
--------------

The detailed route started at 19:24 at twelve threads. Its first passes
came down as in clean-3, but from the fourth pass on about 490 violations
stayed::

    pass        0       1      2     3     4     5     6     7     8     9    10
    violations  20,619  2,602  1,496 507   495   493   487   486   486   486   462
    minutes     23.7    32.7   15.1  10.8  6.2   5.6   5.4   5.2   7.5   10.5  13.9

clean-3 had 31 violations after its fourth pass and none after its seventh.
After the sixth pass all but 35 of the 493 violations lay in one box of the
spine centre, x = 320 to 380 um and y = 160 to 180 um, and 392 of them on M6
(191 shorts, 127 spacing, 63 end-of-line keep-out). Most name nets of the
state mover's slot table (``u_tile_fetch/u_mover/g_table[*]``), its gated
clocks among them, beside activation-column nets::

    Viol/Layer          M4     V4     M5     V5     M6     V6     M7
    Metal Spacing        9      0      9      0    127      0      1
    Short                9      0      3      0    191      0      0
    eolKeepOut           0      0      9      0     63      0      0

Later passes then came down slowly: 417, 384, 358, 266, 242, 211, 391 and
178 after passes 11 to 18. The route was still running when this record was
written, and it stops with the session.

The global route had put M6 in a box around that spot at 90% of its
capacity (3,354 of 6,405 gcells full), against 76% over the die, read from
the gcell grid of the global-route database by the same script. The box holds
the centre of the spine, where the slot table sits beside the clock hub.

.. image:: top_route16.png

The picture shows clean-4's top after the clock tree (``scripts/layout_png.py
--scale 2`` on its database), with the eight slices in two rows and the four
activation SRAMs in the spine. The violations lie over the third SRAM from
the west (x = 327 to 360 um) and just east of it, where the state mover's
logic sits on both sides of the SRAM. The SRAM takes the lower layers, so
the horizontal wires across it all run on M6.

A global route with less capacity in a box around the spot (0.35 more on M6
and 0.25 more on M4, x = 310 to 390 um and y = 145 to 190 um) was started
from the clock-tree database outside the build, to judge the fix at global
route. It had not removed its overflow after 30 extra passes, took the
non-default rule off a gated clock of the slot table (GRT-0273), and began
another 30 passes, which had not ended either when this record was written.
So derating that box this much is too much, and the change was not put into
the flow.
