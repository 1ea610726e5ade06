Top: the cause of DRT-1231 in the post-route stage
==================================================

The post-route stage stopped in top-route-8 (and in top-route-7 and trials
s12a to s12d) in the router's third pass with::

    [ERROR DRT-1231] Pin u_tile_fetch/u_mover/g_word\[3\].word\[12\]$_DFF_P_/SE does not have access point

on a register that the stage had not touched, and the re-placement that the
stage then made cost a near-complete detailed route (45 of its 93 minutes).

Cause
-----

In a search-and-repair pass the detailed router finds a net's pins from the
ends of the net's existing wires inside the routing window, adds only the
pin's access points that lie inside the window, and stops with DRT-1231 when
none is left (``initNet_term_helper`` in OpenROAD's ``FlexDR_init.cpp``). A
window without a violation marker skips that step. The windows are 7 gcells
wide and start at offsets 0, -2 and -5 in the first three passes.

In top-route-6's routed database (``5_3_fillcell.odb``, the stage's input) the
scan-enable net ``net28702`` reaches the failing SE pin with an M2 segment that
starts at x = 57000 nm without extension. The pin's M2 strip runs from 55993
to 57011, and x = 57000 is gcell line 100, a window edge only at offset -5,
that is in the third pass. All 33 access points of the register's class lie at
x = 56997 or less, so the window that starts at 57000 takes the pin in from the
cut and finds none of its points. The register, its class and its points do
not differ from the other 2,708 registers of that class, and no cell near it
changed in the stage.

A scan of every signal wire of that database found 12 nets whose wire ends on
a gcell line inside a pin of their own, all on D, SI or SE strips of SDFH
registers and all on third-pass window edges. For 11 of them every access
point lies across the line. Both recorded stops are among those 11, out of
about 211,000 pins: the SE pin above (top-route-8) and
``u_act_broadcast/g_column[0].u_column/write_register[169]`` D (top-route-7).

Reproduction
------------

A cropped copy of 777 cells around the pin, with an M2 blockage that keeps a
violation marker in the same window and no edit of the stage in it, was
routed at 2 threads (2.0 GB, three passes).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - as cut from the database
     - DRT-1231 on the same SE pin in the third pass, after 250 s
   * - ``net28702``'s wire taken off, its guides kept
     - four passes, no stop, the markers still in the window
   * - the stop first, then the wire taken off in the same session
     - the second call routes without the stop

Fix
---

``flow/herse_top/pin_splits.tcl`` (``nets_split_on_pins``) finds every net
whose wire ends on a gcell line inside one of its own pins, in 4.5 s on the
whole top. The post-route stage (``place_and_guide`` in
``flow/herse_top/eco_route.tcl``) takes their wires off with the other
touched nets ahead of the incremental global route, keeping their guides, and
logs each as FLW-0995 and the count as FLW-0996. The mend stage adds them to
the nets it clears, since its input still holds 8 such cuts, 3 of them from
top-route-8's own route. The re-placement stays in the stage as a guard.

What was not run
----------------

Neither stage was run with the fix; the next top run (top-route-12) is the
test. The fix is confirmed if about a dozen FLW-0995 lines come ahead of the
first route, no FLW-0956 and no DRT-1231 appear, and the stage makes one
detailed route a round. That the marker in the failing window came from the
stage's rerouted nets nearby, and that the near-complete second route came
from state left by the aborted pass, are inferred and not checked. No public
issue describes this mechanism; OpenROAD issue 6344 shows a stop of the same
kind with a valid access point found, and issue 5867 states that an
incremental detailed route runs pin access again in full, so refreshing pin
access would not help. The slice's post-route stage has no such stop on
record and was not scanned.
