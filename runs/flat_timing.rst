Flat timing across the hierarchy
================================

Sign-off times each level on its own, and the top only through the slice's
Liberty views, so no run sees a path from a top register into a slice register
with both clock trees and both levels' wires at once. ``make check-flat-timing``
does that in sta, one session for each mode and corner. It reads the corner's
Liberty (the platform's ``WC_NLDM_LIB_FILES`` for slow and ``BC_NLDM_LIB_FILES``
for fast, as the flow lists them, plus the three fakeram views, which are
typical only), the slice's ``6_final.v`` and the top's ``6_final.v``, links
``herse_top``, then reads the top's SPEF and the slice's SPEF once for each of
``u_slice[0]`` to ``u_slice[7]`` with ``read_spef -path``. The mode's top SDC
follows, with the clock tree taken as built and every clock propagated.

The top's SDC never reaches inside a slice. It names ports, top leaf pins and
two ``-hierarchical`` patterns (``*/meta*/D`` and
``u_noc_bridge/u_*_fifo/g_entry*.entry*/CLK``), and flat these still match
only top pins (21 and 1,428, none under ``u_slice``). Two things that the
slice's views carry must be added flat, and the script adds them: the doubled
derate of the slice's own SRAM views (0.90 and 1.10 on ``fakeram_256x128`` and
``fakeram_256x64``), and in ``bist`` the slice's own case analysis on its four
wrapper selects, held at 1 in every copy. The other way round, the top's case
analysis on ``test_mode`` now also holds inside the slices, whose own
functional constraints leave that port free.

A session fails on negative setup or hold slack at its corner, on a missing
file, on a script error, and on any loaded net without parasitics. The limit is
0 such nets. Drivers with no load carry no wire and are counted apart: each
slice copy has 240 (238 of the tree's ``clkload`` cells and two buffers whose
outputs nothing reads), and the placed top 57 such buffers. The report also
gives the worst path into and out of the slices for setup and hold, the
arrival of ``clk_core`` at every slice sink (flops and SRAM clock pins) and at
the top's own, and full paths in ``boundary_paths.txt`` and ``worst_paths.txt``.

Dry run on the placed top
-------------------------

The top is not routed, so the check was developed on the slice of its third
sign-off run (``6_final.v`` and ``6_final.spef`` of the build tree, copied to
``build/checks/snap``) and a netlist written from the top placed from 8ca5340
(``build/checks/flat_timing/herse_top_3_place.v``, rule in the fragment), with
the top's constraints as they stood after 952c87b::

    make -j2 check-flat-timing FLAT_TOP_V=build/checks/flat_timing/herse_top_3_place.v \
      FLAT_SLICE_V=build/checks/snap/slice_6_final.v FLAT_SLICE_SPEF=build/checks/snap/slice_6_final.spef

With no top SPEF every session must fail, and all six did, in 2.5 to 4 minutes
each (10 minutes for the six, two at a time)::

    annotation: 49992 unannotated and 2184 partially annotated drivers, counting stopped at 1000 with loads (limit 0)
    flat_timing: FAIL func slow: no top SPEF (dry run), at least 1000 loaded nets unannotated, setup -4334.1 ps, hold -3241.3 ps

.. list-table:: Dry run, placed top without SPEF
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - ``clk_core`` at slice sinks (ps)
   * - func, slow
     - -4,334.1
     - -3,241.3
     - 4,334.5 to 6,571.6
   * - func, fast
     - -1,199.2
     - -1,764.4
     - 2,078.4 to 2,928.1
   * - shift, slow
     - -798.1
     - -2,429.5
     -
   * - shift, fast
     - +40.8
     - -946.4
     -
   * - bist, slow
     - -4,334.1
     - -3,241.3
     -
   * - bist, fast
     - -1,116.9
     - -1,151.8
     -

None of these figures says anything about the design. The placed top has no
clock tree, so ``clk_core`` reaches its 8,301 own sinks and the eight slices'
clock pins through one unbuffered net, and the 3,000 sinks of every slice read
4.3 to 6.6 ns at SS. The run shows only that every step of the
session works in every mode and corner.

Stand-in top SPEF and a broken slice SPEF
-----------------------------------------

To exercise the annotation count before the top is extracted, the placed top's
placement estimate was written as a SPEF (``estimate_parasitics -placement
-spef_file``) and given as ``FLAT_TOP_SPEF``. With both levels read, every
loaded net was annotated, including the 2,184 that the dry run found partly
annotated, which cross a slice boundary and take their two halves from
different files::

    annotation: 1977 unannotated and 0 partially annotated drivers, 1977 of them floating, 0 with loads (limit 0)
    flat_timing: FAIL func slow: setup -21385.8 ps, hold -13453.0 ps

The same run with the slice SPEF cut after 19,999 of its 26,648 nets failed on
the count, as it must::

    annotation: 52360 unannotated and 2183 partially annotated drivers, counting stopped at 1000 with loads (limit 0)
    flat_timing: FAIL func slow: at least 1000 loaded nets unannotated, setup -21243.9 ps, hold -13610.9 ps

A missing file also ends a session with FAIL (seen when a session was started
without its Liberty list). The script is written to fail in the same way on a
slice instance linked to a Liberty view instead of the netlist and on a count
of slice instances other than eight, which were not tried.

Not run yet
-----------

No flat figure exists until the top is routed and extracted. The default
``make check-flat-timing`` reads ``6_final.v`` and ``6_final.spef`` of both
levels and will fail on the missing top files until then. The slice's hold
margin is the figure to watch: flat hold inside a block has read 4 to 6 ps
worse than the block alone on this kit, and the slice's third sign-off run
read 9.3 ps. The port budgets of the top's SDC count from the mean clock arrival, which sta
takes here over every register of the flat netlist, slices included, where the
top's own sign-off run sees only the top's registers.

Routed top
----------

On the routed top of top-route-2 (RTL of b33a772, constraints of 043d993) and the
routed slice, both netlists and SPEFs in one session a mode and corner::

    flat_timing: FAIL func slow: setup -57.9 ps, hold -70.8 ps; func fast: hold -90.8 ps; shift slow: setup -49.1 ps,
    hold -57.0 ps; shift fast: hold -81.4 ps; bist slow: setup -779.0 ps, hold -70.8 ps; bist fast: setup -581.4 ps,
    hold -90.8 ps

The func figures equal the top's own sign-off figures, so the slice's views do
not hide a miss at this level. The bist setup misses end at the slices' scan
inputs from the top's ``scan_in`` ports, which bist.sdc timed at speed although
``scan_en`` is held low there; bist.sdc now drops their setup as func.sdc does
(967e94d), and this check has not run again since.

On the routed top of top-route-3 (2c03e7b), with the current mode SDCs::

    flat_timing: FAIL func slow: setup -52.0 ps, hold -48.8 ps; func fast: hold -99.9 ps; shift fast: hold -46.2 ps;
    bist slow: setup -52.0 ps, hold -48.8 ps; bist fast: hold -99.9 ps
    flat_timing: PASS shift slow: setup 583.5 ps (TNS 0.0 ps), hold 7.9 ps, slice sinks 477.7 to 608.6 ps

The figures again equal the top's own sign-off figures. The bist setup misses of
top-route-2 are gone with bist.sdc's scan-port exception, and shift setup passes
with the bypassed reset ports bounded at half a shift period.

On the routed top of top-route-4 (31055b7)::

    flat_timing: FAIL func slow: setup -71.7 ps, hold -39.0 ps; func fast: hold -96.0 ps; shift fast: hold -46.2 ps;
    bist slow: setup -71.7 ps, hold -39.0 ps; bist fast: hold -96.0 ps
    setup into a slice: worst slack -71.7 ps at u_slice[3]/wfill_data_q[1]$_DFF_P_/D

Here flat timing is worse than sign-off (-54.2 ps). The worst path runs from the
loader's fill registers into a slice, and the post-route stage moved those
registers' leaf buffers to a slower flavour to pull them towards the mean
arrival. The tuning reads the top's registers only, and the slice's Liberty
view does not show the loss, so the tuning must be held to the flat paths into
the slices before it runs again.

On the routed top of top-route-5 (`top_route5.rst`)::

    flat_timing: FAIL func slow: setup -37.0 ps, hold -10.4 ps; func fast: hold -31.5 ps; shift fast: hold -2.2 ps;
    bist slow: setup -37.0 ps, hold -10.9 ps; bist fast: hold -31.3 ps
    flat_timing: PASS shift slow: setup 577.4 ps (TNS 0.0 ps), hold 32.7 ps, slice sinks 481.4 to 606.7 ps
    setup into a slice: worst slack 273.4 ps; hold into a slice: worst slack 5.0 ps (func, FF)

The loss into the slice of top-route-4 is gone: the clock tuning now keeps a
leaf whose registers' launched paths have less than 30 ps of setup, and every
path across the slice boundary passes. Setup equals sign-off's (-37.0 ps). The
worst hold, at FF, is on the feature stream's input ports into the decoder's
queue, where sign-off reads -4.7 ps on the same paths; the 26.8 ps between the
two is not traced yet.

On top-route-5b, after the post-route stage of 03d242a (`top_route5.rst`)::

    flat_timing: FAIL func slow: setup -37.0 ps; func fast: hold -27.8 ps; shift fast: hold -2.2 ps; bist slow:
    setup -37.0 ps; bist fast: hold -27.5 ps

Setup at SS now has no hold miss beside it. Sign-off reads -0.9 ps on the same
input-port paths that this check reads at -27.8 ps.

The difference is traced to the reference of the port budgets. The SDC sets
each port's delays against the register nearest the mean clock arrival
(``at_mean_arrival`` in sign-off's ``sdc.tcl``), and that mean is taken over
every register of the clock in the session. Sign-off times the top with the
slices as blocks, so its mean is that of the top's own registers. In this
check the slices are flat, and their 24,000 registers come into the mean. On
top-route-5b at FF the check's report gives the slices' registers a mean of
348.5 to 359.3 ps and the top's 9,490 a mean of 392.7 ps, so the mean over
all of them is 365.5 ps, 27.2 ps earlier than the top's. The input delays
then start 27.2 ps earlier, and the input-port hold reads that much worse:
-27.8 ps here against -0.9 ps in sign-off, a difference of 26.9 ps. The
paths themselves are the same. This is worked out from the report's figures;
the check has not been run with the top's reference.

On the routed top of top-route-6 (`top_route6.rst`)::

    flat_timing: FAIL func slow: setup -14.7 ps; func fast: hold -4.7 ps; bist slow: setup -14.7 ps; bist fast:
    hold -5.4 ps
    flat_timing: PASS shift slow: setup 576.8 ps (TNS 0.0 ps), hold 32.7 ps, slice sinks 482.3 to 612.7 ps
    flat_timing: PASS shift fast: setup 679.0 ps (TNS 0.0 ps), hold 3.7 ps, slice sinks 318.0 to 414.0 ps
    hold into a slice: worst slack 1.6 ps; hold out of a slice: worst slack 10.3 ps (func, FF)

Setup equals sign-off's. Every hold miss at FF listed in the report is on the
feature stream's input ports into the decoder's queue, where sign-off meets
hold (+3.7 ps): at FF the slices' registers have a mean arrival of 346.9 to
363.2 ps and the top's own 379.9 ps, so the flat mean again lies earlier than
the top's, as traced above.

On the routed top of top-route-11 (`top_route10.rst`), after the mend stage
took twelve clock buffers out::

    flat_timing: PASS func slow: setup 4.5 ps (TNS 0.0 ps), hold 7.9 ps, slice sinks 435.5 to 595.4 ps
    flat_timing: FAIL func fast: hold -4.5 ps
    flat_timing: PASS shift slow: setup 575.4 ps (TNS 0.0 ps), hold 28.9 ps, slice sinks 462.6 to 595.4 ps
    flat_timing: FAIL shift fast: hold -1.1 ps
    flat_timing: PASS bist slow: setup 4.5 ps (TNS 0.0 ps), hold 7.9 ps, slice sinks 435.6 to 595.4 ps
    flat_timing: PASS bist fast: setup 219.9 ps (TNS 0.0 ps), hold 5.0 ps, slice sinks 291.0 to 406.5 ps

Setup now passes: the top came about 33 ps earlier against 13 to 33 ps for
the slice pins, and the tile loader's path into ``u_slice[3]``, which read
-9.7 ps on top-route-9, has 309.0 ps at FF and is no longer the worst at SS.
The hold misses at FF are on input ports. The worst runs from ``scan_in[6]``
(``scan_in[7]`` in shift) into the scan input of
``u_slice[3]/u_ctrl/word_count[4]``, and the rest from the feature stream's
ports into the decoder's queue (-2.1 ps at worst). At FF the check reads the
top's own registers at a mean of 360.8 ps and the slices' at 336.4 to
356.1 ps, so the flat mean again lies earlier than the top's, as traced
above. Sign-off meets hold at FF (+5.0 ps, top-signoff-11).
