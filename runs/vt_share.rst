SLVT share of the slice, the top and the engine
===============================================

The specification allows SLVT on at most 25% of the cells and leaves LVT free.
``scripts/check_vt_share.py`` counts the instances of each level by the Vt
flavour in the name of their master (``_SL``, ``_L`` or ``_R`` after
``_ASAP7_75t``), on the final database or netlist. A cell is a standard cell of
the netlist, so tie cells and every buffer that the flow put in count. Taps,
fill and decap are left out. They carry no logic and only fill the rows, and
the routed slice has 39,727 of them (6,625 SLVT), which would dilute the share
with cells that no path uses. Macros, and the slices in the top, are not cells
of their level. The engine share counts the top's cells once and the slice's
eight times, one for each instance that the top holds. A master of no known
flavour fails the check.

We ran it on the routed slice that ``make signoff-slice`` had just built from
e36ca76 (26,122 cells), and on the placed top of run top-place-4, since the
top has no final database yet::

    make check-vt-share VT_SHARE_TOP=build/flow/herse_top/results/asap7/herse_top/base/3_place.odb
    vt_share: PASS herse_slice 20.0% (5215 of 26122), herse_top 17.3% (11052 of 64007), engine 19.3% (limit 25%)

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - SLVT
     - LVT
     - RVT
   * - herse_slice, first routed layout (0fe95db)
     - 26,723
     - 5,475 (20.5%)
     - 7,761 (29.0%)
     - 13,487 (50.5%)
   * - herse_slice, routed from e36ca76
     - 26,122
     - 5,215 (20.0%)
     - 7,317 (28.0%)
     - 13,590 (52.0%)
   * - herse_top, placed (top-place-4)
     - 64,007
     - 11,052 (17.3%)
     - 23,212 (36.3%)
     - 29,743 (46.5%)
   * - engine (top and eight slices)
     - 272,983
     - 52,772 (19.3%)
     - 81,748 (29.9%)
     - 138,463 (50.7%)
   * - herse_top, placed again from 8ca5340
     - 48,091
     - 7,537 (15.7%)
     - 18,792 (39.1%)
     - 21,762 (45.3%)
   * - engine with that top
     - 257,067
     - 49,257 (19.2%)
     - 77,328 (30.1%)
     - 130,482 (50.8%)

The first routed layout gives the same 20.5% as the flow's stage report.
Counting the final netlist instead of the database gives the same figures,
since ``6_final.v`` holds no taps or fill.

With the default paths the check fails today, because the top's final database
does not exist::

    vt_share: FAIL herse_top: no file build/flow/herse_top/results/asap7/herse_top/base/6_final.odb

To see it fail on a count, we renamed 2,000 RVT cells to their SLVT twins in a
copy of the routed slice's netlist (``build/checks/vt_share_bad/6_final_slvt.v``)::

    make check-vt-share LEVEL=herse_slice VT_SHARE_SLICE=build/checks/vt_share_bad/6_final_slvt.v
    vt_share: FAIL herse_slice SLVT 28.0% over 25% (7475 of 26723)

Not checked: the top's final netlist, since the top is not routed. Its clock
tree and hold repair will add cells, mostly buffers, so the placed figure is
only a guide. The flavours of taps, fill and decap are listed in the report but
not judged.

Routed top
----------

On the routed top of top-route-2::

    vt_share: PASS herse_slice 19.9% (5215 of 26162), herse_top 15.3% (10116 of 66166), engine 18.8% (limit 25%)
