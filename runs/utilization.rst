Slice utilization and the channels between slices
=================================================

The specification gives the slice utilization as 53% and the channels between
slices as at most 12 um. ``scripts/check_utilization.py`` measures both on the
final databases: the utilization on the slice's, the channels on the top's.

Utilization is standard-cell area plus macro area over the core area, which is
how the specification page defines it (Floorplan, Slice). Cells are the
netlist's standard cells, ties and the flow's buffers included. Taps, fill and
decap are left out, because the outline is sized before any of them exist. The
flow's area report and the sign-off placement check count taps as well, so the
report gives that figure too, and the density of the cells in the core outside
the macros.

The requirement writes "at most" for the SLVT share and the channels and a
plain figure for the utilization, so we judge 53% as a target with a
tolerance, not as a ceiling. The outline is sized once, at the floorplan, from
the synthesized netlist at exactly 53%, and the top's rows then fix it. Timing
repair, the clock tree and hold buffers add cells into that fixed core. We
accept 5 points either side. Five points of the core are about a quarter of
the synthesized cell area, and growth beyond that means that the outline has to
be sized again from a repaired netlist.

We ran it on the routed slice that ``make signoff-slice`` had just built from
e36ca76, and on the placed top of run top-place-4, since the top has no final
database yet::

    make check-utilization UTILIZATION_TOP=build/flow/herse_top/results/asap7/herse_top/base/3_place.odb
    utilization: PASS slice 55.9% (target 53% +- 5), channels at most 11.988 um (limit 12 um)

      core 14730.3 um2, standard cells 3322.2 um2, macros 4915.7 um2, taps 56.5 um2, fill and decap 5673.2 um2
      utilization, cells and macros over the core: 55.9% (target 53% +- 5)
      the same with taps, as the flow and the sign-off placement check count it: 56.3%
      cells over the core outside the macros: 33.8% (34.4% with taps)

.. list-table::
   :header-rows: 1

   * - slice database
     - cells and macros over the core
     - with taps
   * - first routed layout (0fe95db)
     - 56.4%
     - 56.8%
   * - placed, e36ca76
     - 54.1%
     - 54.5%
   * - routed, e36ca76
     - 55.9%
     - 56.3%

The figures with taps equal those of the two sign-off runs (56.8% and 56.3%),
and 56.4% is the flow's stage report for the first layout, so the counts agree.

All six channels of that placed top are 11.988 um, in both rows. The slice rows
stand 5.424 um from the west edge, 5.376 um from the east edge and 5.4 um from
the north and south edges, and the spine between them is 100.44 um tall. These
are reported only, since the limit is on the channels between slices.

The top was then placed again from 8ca5340, with the 124.2 um spine and the
147.258 um wide slice view of e36ca76. On that database four of the six
channels are 6 nm over the limit::

    make check-utilization UTILIZATION_TOP=build/checks/snapshot/top2/3_place.odb
    utilization: FAIL herse_top: channel u_slice[4] to u_slice[5] 12.006 um over 12 um; ...

        channel u_slice[4] to u_slice[5]: 12.006 um
        channel u_slice[5] to u_slice[6]: 11.958 um
        channel u_slice[6] to u_slice[7]: 12.006 um

The macro script asks for 11.988 um channels, and the positions show that
``place_macro`` put each slice on the nearest multiple of 0.048 um. With the
older slice width the pitch of a column (158.544 um) was such a multiple, so
the slices stayed where they were asked to be. The new pitch (159.246 um) is
not, so columns 1 and 3 moved 18 nm and 6 nm east and column 2 moved 12 nm
west. A column pitch rounded down to the grid in the top's macro script
(159.216 um, channels of 11.958 um) would keep every channel under the limit.
We keep the limit exact, because the specification writes it as a ceiling.

With the default paths the check fails today on the top's missing final
database::

    utilization: FAIL herse_top: no database build/flow/herse_top/results/asap7/herse_top/base/6_final.odb

To see the channel limit fail, we moved ``u_slice[1]`` 3 um east in a copy of
the placed top (``build/checks/utilization_bad/3_place_moved.odb``)::

    make check-utilization LEVEL=herse_top UTILIZATION_TOP=build/checks/utilization_bad/3_place_moved.odb
    utilization: FAIL herse_top: channel u_slice[0] to u_slice[1] 14.988 um over 12 um

and with a tolerance of 2 points the routed slice fails::

    scripts/check_utilization.py --slice build/flow/herse_slice/results/asap7/herse_slice/base/6_final.odb --tolerance 2
    utilization: FAIL herse_slice utilization 55.9% outside 53% +- 2

Not checked: the top's final database, and whether the grid fix holds on the
next placement. The check also fails when the top does
not hold eight slices, when one is unplaced or when two overlap, but none of
these was tried.

Routed top
----------

On the routed top of top-route-2::

    utilization: PASS slice 56.0% (target 53% +- 5), channels at most 11.958 um (limit 12 um)
