Slice clock tree within its share
=================================

The slice's own tree missed its share on slice-signoff-3: our clock-tree
script read 219.4 to 291.8 ps at SS (skew 72.4 ps against 40) and 50.8 ps of
skew at FF. A walk of that routed tree found why. The free registers hung
below three stacked delay buffers and a further single-load buffer, which the
tree builder had added to match the gated branches on average, and the
branches below the gates were balanced by level count only. The registers of
the BIST gate spread over 47 ps and the free registers over 42 ps, because
some of their branches ran 50 um to the west.

The fix is ``flow/herse_slice/clock_balance.tcl``, sourced by ``cts_post.tcl``
before the timing repair. It takes out every buffer whose only load is another
tree cell, and the root buffer of each gated branch (the gate becomes ICGx5
and drives the branch itself). Then it pads the tree from the top down with
BUFx2 cells of about 20 ps at SS. A cell whose whole subtree ends more than a
pad earlier than the latest sink gets pads ahead of its clock input, and each
depth is padded until nothing is left before the next depth is read.

Trials at the clock-tree stage
------------------------------

On a copy of the placed slice, timed on placement estimates at SS and FF.

.. list-table::
   :header-rows: 1

   * - trial
     - flops at SS (ps)
     - skew SS / FF (ps)
     - setup after repair
   * - stock builder (as slice-route-3)
     - 281.2 to 354.8
     - 73.6 / 50.6
     - +0.5 ps
   * - ``-balance_levels``, or ``-delay_buffer_derate 0``
     - same tree
     - 73.6 / 50.6
     -
   * - ``-no_insertion_delay``
     - 233.5 to 432.2
     - 198.7 / 137.5
     -
   * - series buffers out, pads (bal1)
     - 315.6 to 338.9
     - 23.2 / 25.9
     - -5.7 ps
   * - also the gated branches' root buffers (bal2, committed)
     - 313.6 to 334.9
     - 21.3 / 22.3
     - -5.4 ps

``-balance_levels`` is obsolete in this OpenROAD (CTS-0132). The setup miss of
the balanced trials is the clock-gating check of the BIST gate, whose enable
comes from ``rst_n``: the input budget counts from the mean register arrival,
which rose by about 12 ps, while the gate's clock pin stayed where its deep
branch puts it. The post-route repair closed it.

The gates do not sit at one depth. Their clock pins lie 83.3 to 197.2 ps from
the pin at SS, because a gate sits as early as the branch below it is deep,
and the BIST gate, with 544 registers below it, is the deepest. Moving the
shallower gates up to its depth would put their enables, which come from
registers, 40 ps tighter.

Routed slices
-------------

slice-route-4 is ``make views-slice`` at 8 threads from 3113c1c. Its
post-route stage found setup +2.2 ps and hold +3.6 ps on its own extraction and
repaired nothing, and slice-signoff-4 passed with hold at +3.6 ps at FF.
Because a slice reads a few ps worse in the engine's flat timing than alone,
the post-route stage now mends hold below 8 ps (f45d5d5): slice-route-5 added
7 hold buffers, routed 272 nets again with no violation left, and
slice-signoff-5 passed.

.. code-block:: text

    SIGNOFF PASS herse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock_tree: PASS herse_slice func SS PASS: insertion 233.2 to 270.1 ps (limit 290), mean 255.8 ps,
      skew 36.9 ps (limit 40), 2996 pins; herse_slice func FF PASS: insertion 138.3 to 161.6 ps
      (limit 290), mean 149.1 ps, skew 23.3 ps (limit 40), 2996 pins

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-3
     - slice-signoff-4
     - slice-signoff-5
   * - flops at SS (clock-tree script)
     - 219.4 to 291.8 ps
     - 232.9 to 270.1 ps
     - 233.2 to 270.1 ps
   * - skew SS / FF
     - 72.4 / 50.8 ps
     - 37.3 / 24.0 ps
     - 36.9 / 23.3 ps
   * - setup at SS
     - +5.0 ps
     - +3.2 ps
     - +2.1 ps
   * - hold (worst corner)
     - +9.3 ps (FF)
     - +3.6 ps (FF)
     - +9.2 ps (SS), +9.4 ps at FF
   * - power, virus run
     - 29.6 mW
     - 29.655 mW
     - 29.673 mW
   * - wire
     - 
     - 133,330 um
     - 133,520 um

The mean arrival of the slice's flops stayed at 255.8 ps at SS, so the top's
tree of top-route-11 still lands the slices where it did. With slice-route-5
in place of slice-route-3, ``make check-clock-tree`` on top-route-11 passes
both levels: through the hierarchy 497.1 to 584.5 ps at SS (skew 87.3 ps)
and 336.9 to 416.9 ps at FF (skew 80.0 ps). That pair was not signed off
together, since top-route-11 carries the slice-route-3 layout in its GDS.

The routed skew at SS (36.9 ps) is 15 ps over the placement estimate, and it
leaves 3.1 ps of the 40 ps share. The common balance that the top now uses
(``flow/common/clock_balance.tcl``, with both corners and pads behind early
sinks) is meant to replace this slice copy when the slice's tree is built
again.

The interface moved with the tree, and a top built for slice-route-3 does not
meet it. ``make check-flat-timing`` on top-route-11 with slice-route-5
(flat-timing-16-mix) reads -69.5 ps of setup at SS from
``u_state_access/st_req_wdata[16]`` into ``u_slice[7]/st_req_wdata_q[16]``.
The slice's view now takes that input up to 76.6 ps after the clock edge at
the pin at SS, where the old tree's later capture took it up to 141.7 ps
after, so the top's long write-data wires to the far slices must close 65 ps
more. The top is built
again from the new views for that reason (top-route-12). Hold reads +0.8 ps
into a slice and -2.5 ps at the top at FF in the same run.

The slice's figures in ``runs/signoff.csv`` come from a second full run on
slice-route-5 with ``--record`` at four threads (slice-signoff-5r), which
passed the same 28 checks and wrote its 16 figures.
