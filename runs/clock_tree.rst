Core-clock insertion delay and skew
===================================

The specification caps the insertion delay of ``clk_core`` at 600 ps from the
block's clock port to every flop and SRAM clock pin, through the hierarchy,
with the skew within 100 ps. The plan shares that as 290 ps and 40 ps for the
slice, 280 ps and 40 ps for the top, and keeps 30 ps and 20 ps in reserve.
``scripts/check_clock_tree.tcl`` holds the slice to its own share and the top,
through the hierarchy, to the specification's figures. It runs one OpenROAD
session a corner (SS and FF, and TT since check-clock-tree-18 for the
integration notes) with the level's functional SDC and final SPEF.

In each session the script walks the clock network from the port through
buffers, inverters and clock gates, then reads the late and early arrival of
``clk_core`` at every flop, latch, SRAM and clock-gate clock pin. The SDC's
``BUFx2_ASAP7_75t_R`` on the clock port gives the pin its slew, and its own
delay (the earliest arrival on the port's net) is taken off, so the figures
count from the pin. Insertion is the late arrival with the SDC's 5% derate.
Skew is the spread of the late arrivals over the flops, latches and SRAMs, and
the report also gives the spread from the earliest early to the latest late
arrival. Clock gates are held to the insertion limit but not to the skew,
since they are not leaves of the tree. For each limit the report counts the
pins over it, and for the skew the pins that fall outside the best window of
its width.

For the top the script adds the slice's own arrivals, from the slice's session
at the same corner, to the top's arrival at each ``u_slice`` clock pin, and
takes the top's own registers and SRAMs with them. That sum holds only while
the top drives every slice pin no slower than the SDC's driving cell drove it in
the slice's session, so a slower slice pin fails the check and asks for flat
timing. If an SDC under ``flow/`` sets ``set_max_transition -clock_path``, the
check also reads the slew at every pin of the tree, in every mode whose SDC
sets it, at both corners. None does today, and each session says so::

    clock-path slew: no SDC under flow/ sets set_max_transition -clock_path, so there is no limit to hold the tree to

Slice
-----

On the routed slice that ``make signoff-slice`` had just built from e36ca76::

    make check-clock-tree LEVEL=herse_slice
    clock_tree: FAIL herse_slice func SS FAIL: 56 clock pins over 290 ps, latest 291.9 ps; skew 71.5 ps over 40 ps
    (798 pins outside the best window), insertion 220.4 to 291.9 ps; herse_slice func FF FAIL: skew 50.2 ps over
    40 ps (282 pins outside the best window), insertion 128.4 to 178.6 ps

    flops                    2992 pins  min  220.4  mean  256.0  max  291.9  skew  71.5 (101.5 early to late)
    SRAMs                       4 pins  min  229.6  mean  245.9  max  252.9  skew  23.3 ( 52.0 early to late)
    clock gates                 9 pins  min   90.5  mean  146.7  max  196.5  skew 105.9 (117.1 early to late)

.. list-table::
   :header-rows: 1

   * - slice layout
     - corner
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
     - over 290 ps
     - outside 40 ps
   * - first routed (0fe95db)
     - SS
     - 209.6
     - 242.3
     - 271.3
     - 61.7
     - 0
     - 275
   * - first routed (0fe95db)
     - FF
     - 124.2
     - 145.9
     - 171.9
     - 47.6
     - 0
     - 134
   * - routed from e36ca76
     - SS
     - 220.4
     - 255.9
     - 291.9
     - 71.5
     - 56
     - 798
   * - routed from e36ca76
     - FF
     - 128.4
     - 153.8
     - 178.6
     - 50.2
     - 0
     - 282

The skew misses the slice's 40 ps share at both corners, on both layouts, as
the route record had already found from the branches of the gated tree. The
insertion miss at SS is 1.9 ps on 56 pins, and it rests on the slew at the pin.
The driving cell gives the pin 93.5 ps at SS, and the views session, which
times the same layout from an ideal pin, reports 204.5 to 273.2 ps. A top tap
that drives the pin faster than the ``BUFx2`` would leave the insertion within
290 ps, but not the skew.

Top
---

The top is placed only (run top-place-4) and has no clock tree, so the check
fails on it. It also fails with the default paths, which name the final
database that does not exist yet::

    make check-clock-tree LEVEL=herse_top CLOCK_TREE_TOP_ODB=build/flow/herse_top/results/asap7/herse_top/base/3_place.odb
    clock_tree: FAIL herse_top func SS FAIL: no parasitics at 'build/flow/herse_top/results/asap7/herse_top/base/6_final.spef';
    no clock tree: clk_core reaches its 10763 clock pins with no buffer, so there is no insertion delay to measure; ...

To try the hierarchical sum before the top has a tree of its own, we built a
tree with the tool's stock options on a scratch copy of the placed top
(``build/checks/snapshot/top/4_cts_trial.odb``) and timed it with placement
parasitics (``CLOCK_TREE_TOP_SPEF=placement``). That tree has no trunk and is
not balanced to the slice, so its figures only show that the sum works. At SS
it puts the slice pins at 440 to 494 ps and the latest pin through the
hierarchy at 850 ps, and five slice pins see a slower slew than the 93.5 ps of
the slice's session, which the check reports as a failure of the sum. The
scratch tree is no part of the flow.

Failures on bad input
---------------------

A scratch copy of the slice's SDC folder with ``set_max_transition 60
-clock_path [get_clocks clk_core]`` added to ``func.sdc`` and ``shift.sdc``
(``build/checks/clock_tree_bad/flow``) makes the check measure the tree in both
modes at both corners::

    make check-clock-tree LEVEL=herse_slice CLOCK_TREE_SDC_ROOT=build/checks/clock_tree_bad/flow
    clock_tree: FAIL herse_slice func SS FAIL: 41 clock-tree pins of clk_core over the 60 ps slew limit, worst
    116.5 ps at clkbuf_leaf_9_u_bist/bist_clk/A; ...; herse_slice shift SS FAIL: 41 clock-tree pins ...;
    herse_slice func FF FAIL: 33 clock-tree pins ...; herse_slice shift FF FAIL: 33 clock-tree pins ...

A truncated copy of the slice database crashes OpenROAD, and the session then
has no verdict, which fails the check::

    clock_tree: FAIL herse_slice func slow FAIL: the session gave no verdict (see build/checks/clock_tree_bad/truncated/herse_slice_func_slow.log); ...

Not checked
-----------

The top's own tree, since it does not exist. Flat timing with both netlists and
both SPEFs, which the sum stands in for while the top drives the slice pins no
slower than the slice's session assumed. The arrivals in ``shift`` and
``bist``, which the limits do not cover. Only rising edges are read, because
no flop or latch in either level is clocked on the falling edge. Taking the
earliest arrival on the port's net as the driver's delay also takes off the
wire from the pin to its nearest load, which is 2.5 ps at SS on this layout
when it is timed from an ideal pin, so the insertion figures are low by about
that much.

Routed top
----------

On the routed top of top-route-2 (RTL of b33a772) and the routed slice::

    make check-clock-tree
    clock_tree: FAIL herse_slice func SS FAIL: 56 clock pins over 290 ps, latest 291.8 ps; skew 72.4 ps over 40 ps
    (813 pins outside the best window), insertion 219.4 to 291.8 ps; herse_slice func FF FAIL: skew 50.8 ps over
    40 ps (289 pins outside the best window), insertion 127.8 to 178.6 ps; herse_top func SS FAIL: 2 slice clock pins
    see a slower slew than the slice's session assumed (91.7 ps), so the sum is not safe: time it flat; 53 clock pins
    over 600 ps, latest 629.5 ps; skew 159.7 ps over 100 ps (1459 pins outside the best window), insertion 469.8 to
    629.5 ps; herse_top func FF FAIL: 8 slice clock pins see a slower slew than the slice's session assumed (41.4 ps),
    so the sum is not safe: time it flat; skew 158.2 ps over 100 ps (512 pins outside the best window), insertion
    308.1 to 466.2 ps

The top misses the cap by 29.5 ps and the skew by about 60 ps. The estimate after
the tree (513 to 633 ps) held for the cap; the skew grew with routing. Two slice
pins at SS and eight at FF see more slew than the slice's session assumed, so
for them the sum stands in only until flat timing, which ``make
check-flat-timing`` gives (`flat_timing.rst`).

On the routed top of top-route-3 (2c03e7b), with the rebuilt tree::

    clock_tree: FAIL herse_top func SS: 2064 clock pins over 600 ps, latest 696.5 ps; skew 196.1 ps over 100 ps
    (1774 pins outside the best window), insertion 500.4 to 696.5 ps

The top's flops sit at 526.9 to 696.5 ps (mean 582.5 ps) and the slice pins at
281.0 to 295.6 ps, so the slices' flops end inside the cap while the top's
gated branches run past it. The slice's own figures are unchanged. Why the
routed spread grew against the tree's estimate is in `top_route3.rst`.

On the routed top of top-route-4 (31055b7), after the post-route flavour tuning::

    clock_tree: FAIL herse_top func SS FAIL: 2057 clock pins over 600 ps, latest 692.4 ps; skew 192.0 ps over 100 ps
    (1768 pins outside the best window), insertion 500.4 to 692.4 ps; herse_top func FF FAIL: skew 185.9 ps over
    100 ps (883 pins outside the best window), insertion 327.2 to 513.1 ps

The tuning moved early leaves later and left the latest branch as it was, so the
span through the hierarchy barely changed. The slice's figures are unchanged.

On the routed top of top-route-5 (flow of 2610099, `top_route5.rst`), rebuilt
from synthesis with the arrays as flip-flops::

    clock_tree: FAIL herse_top func SS FAIL: 2571 clock pins over 600 ps, latest 701.3 ps; 27 clock gates over
    600 ps; skew 196.3 ps over 100 ps (2497 pins outside the best window), insertion 505.0 to 701.3 ps;
    herse_top func FF FAIL: skew 182.2 ps over 100 ps (2152 pins outside the best window), insertion 331.3 to
    513.4 ps

The tree of this netlist is wider than that of top-route-3: 3,645 registers
lay more than 45.5 ps from the mean on the extracted wires before the tuning,
against 956. The slice's figures are unchanged.

On the routed top of top-route-6 (flow of 5d45e97, `top_route6.rst`), with the
leaf buffers at their registers, a buffer beside each slice pin and the
branches balanced after the tree::

    clock_tree: FAIL herse_top func SS FAIL: 1447 clock pins over 600 ps, latest 684.5 ps; skew 170.4 ps over
    100 ps (273 pins outside the best window), insertion 514.1 to 684.5 ps; herse_top func FF FAIL: skew 162.1 ps
    over 100 ps (379 pins outside the best window), insertion 338.1 to 500.2 ps

The pins outside the best window fell from 2,497 to 273 at SS and from 2,152
to 379 at FF, and no clock gate is over 600 ps any more. The span is still
set by a few late branches, and the mean lies near 593 ps on the flow's
extraction, so the late half of the top's registers passes 600 ps. The
slice's figures are unchanged.

On the routed top of top-route-9 (flow of 1c23794), after the post-route
clock changes and the mend stage's port-skew step::

    clock_tree: FAIL herse_top func SS FAIL: 1996 clock pins over 600 ps, latest 626.5 ps; skew 105.5 ps over
    100 ps (52 pins outside the best window), insertion 521.0 to 626.5 ps; herse_top func FF FAIL: skew 112.3 ps
    over 100 ps (295 pins outside the best window), insertion 338.2 to 450.4 ps

On the routed top of top-route-11 (flow of 44d46cd, `top_route10.rst`), with
twelve clock buffers taken out by the mend stage::

    make check-clock-tree LEVEL=herse_top
    clock_tree: PASS herse_top func SS PASS: insertion 497.1 to 590.8 ps (limit 600), mean 544.6 ps, skew 93.7 ps
    (limit 100), 33454 pins; herse_top func FF PASS: insertion 327.0 to 416.9 ps (limit 600), mean 366.3 ps, skew
    89.9 ps (limit 100), 33454 pins

The top now meets the specification's figures through the hierarchy. The
slice's own figures are unchanged, so ``make check-clock-tree`` without a level
still fails at the slice's share.
