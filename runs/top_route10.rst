Top, tenth and eleventh passes: clock buffers out after routing
===============================================================

These passes keep top-route-9 up to the post-route stage and run the mend
stage again with a second new step (``flow/herse_top/clock_trim.tcl``), which
takes twelve clock buffers out of the routed tree. top-route-10 ran it with a
setup floor of 3 ps for the SLVT swaps and top-route-11, the database of
record, with 10 ps (flow of 44d46cd). Both are ``make views-top`` at 12
threads; every stage before the mend was up to date. In top-route-11 the
mend stage took 28.9 minutes and the final stage 11.9 minutes.

Where the insertion and skew came from
--------------------------------------

On top-route-9 our clock-tree script read 521.0 to 626.5 ps through the
hierarchy at SS (skew 105.5 ps) and 338.2 to 450.4 ps at FF (skew 112.3 ps).
A probe walked the tree from the port on the final database at each corner:

- The top's register tree starts with three stacked delay buffers beside the
  port (``clkbuf_tree_delay_0`` to ``_2``, about 16 ps each at SS), and its
  branches carry chains of up to eleven more (``delaybuf_*``) that balance the
  top's registers against the slices' branch.
- The slice pins hang off a trunk with pads per pair: six on slices 1 and 5,
  five on 2 and 6, one on 0 and 4, none on 3 and 7. The pins spread over
  15.1 ps at SS and 17.9 ps at FF.
- The latest registers at SS were the top's own (626.5 ps), and at FF a
  tail of the top's registers (up to 450.4 ps) set the span against the
  earliest slice registers (338.2 ps).

The top's registers alone spread over 91.9 ps at SS, and the slice's own
registers over 72.4 ps, so a uniform shift cannot bring both corners under
100 ps: the top has to come earlier against the slices, by more at FF than
at SS, and its late tail has to come in.

Choosing the buffers
--------------------

``scripts/clock_trim_plan.py`` reads a dump of the tree and of the paths
under 60 ps of setup and 40 ps of hold (``scripts/clock_trim_dump.tcl``, one
session a corner) and the slice's own arrivals from the clock-tree check.
It moves every sink under a removed buffer earlier by that buffer's delay,
counts the span through the hierarchy, the port window, and the setup and
hold of the listed paths, and adds buffers greedily from a seed (one root
delay buffer and one pad or tap per slice pair). ``make clock-trim-plan
TRIM_WORK_HOME=...`` on a copy of top-route-9's final database printed:

.. code-block:: text

    chosen: clk_balance_185 clkbuf_slices_pad_clkbuf_slices_tap_257_2 clkbuf_slices_pad_clkbuf_slices_tap_416_2
      clkbuf_slices_pad_clkbuf_slices_tap_416_3 clkbuf_slices_pad_clkbuf_slices_tap_98_0 clkbuf_slices_tap_576
      clkbuf_tree_delay_0 clkbuf_tree_delay_1 delaybuf_47_clk_core delaybuf_66_clk_core delaybuf_88_clk_core
      u_state_access/u_wdata_gate/delaybuf_57_clk_core
    figures: slow: 496.9 to 584.2 ps, skew 87.3 ps, window -41.0/+38.8 ps; fast: 327.2 to 417.3 ps, skew
      90.1 ps, window -29.9/+38.8 ps; setup: worst -11.2 ps, 8 endpoints under the floor; hold: worst -5.7 ps,
      17 endpoints under the floor; hold_ss: worst 7.9 ps, 0 endpoints under the floor

An earlier version of the script, which read signoff's extraction instead of
the flow's, chose four of the branch buffers elsewhere. Its list ran for 15
minutes in the mend stage and was stopped, so that the list in ``route.mk``
is the one that the committed script prints.

The clock-trim step of the mend stage
-------------------------------------

``clock_trim.tcl`` runs after the port-skew step, on the post-route stage's
last extraction. It sets each listed buffer's delay to zero at both corners
(``sta::set_assigned_delay``), moves the data cells of the worst path into
every setup endpoint under the floor to SLVT in up to four rounds, and lets
the mend's hold-buffer procedure read the same timing. Only then does it
take the buffers out: each buffer's loads go to its input net, and the nets
lose their wires for the router.

+----------------------+-----------------------------+-----------------------------+
|                      | top-route-10 (floor 3 ps)   | top-route-11 (floor 10 ps)  |
+======================+=============================+=============================+
| setup read at zero   | -10.2 ps                    | -10.2 ps                    |
| delay                |                             |                             |
+----------------------+-----------------------------+-----------------------------+
| cells to SLVT        | 43 (setup +3.2 ps)          | 120 (setup +9.2 ps)         |
+----------------------+-----------------------------+-----------------------------+
| hold buffers         | 8 (3 for the port-skew      | 8                           |
|                      | step)                       |                             |
+----------------------+-----------------------------+-----------------------------+
| router passes        | 166, 4, 1, 0                | 166, 4, 1, 0                |
+----------------------+-----------------------------+-----------------------------+
| final report, setup  | -1.77 ps                    | +3.21 ps                    |
+----------------------+-----------------------------+-----------------------------+

The zero-delay reading is optimistic where the driver above takes on long
wires. The tap of slices 3 and 7 (``clkbuf_slices_tap_576``) came out only
13 ps earlier at SS instead of 21, because ``clkbuf_slices_spine_east_3`` now
drives both pin buffers' wires and their input slew grew (the pin buffer of
slice 7 went from 29.7 to 37.0 ps). The path from ``u_slice[7]/st_rsp_data[40]``
to ``u_state_access/lane_rsp_data[40]`` then missed setup by 1.77 ps in the
final report and in a partial signoff run (``--only clocks,slack`` on
top-route-10, every other one of the 72 timing items passing). top-route-11
raises the floor to 10 ps.

Clock tree through the hierarchy
--------------------------------

``make check-clock-tree LEVEL=herse_top`` on top-route-11, with the slice's
own arrivals from the routed slice::

    clock_tree: PASS herse_top func SS PASS: insertion 497.1 to 590.8 ps (limit 600), mean 544.6 ps, skew 93.7 ps
    (limit 100), 33454 pins; herse_top func FF PASS: insertion 327.0 to 416.9 ps (limit 600), mean 366.3 ps, skew
    89.9 ps (limit 100), 33454 pins

top-route-10 read the same figures, since the two passes differ only in data
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-9
     - top-route-11
   * - insertion through the hierarchy at SS
     - 521.0 to 626.5 ps (1,996 pins over 600 ps)
     - 497.1 to 590.8 ps
   * - skew through the hierarchy, SS / FF
     - 105.5 / 112.3 ps
     - 93.7 / 89.9 ps
   * - the top's own registers at SS
     - 534.6 to 626.5 ps
     - 500.7 to 584.5 ps
   * - slice clock pins at SS / FF
     - 301.7 to 316.8 / 210.4 to 228.3 ps
     - 279.3 to 299.1 / 199.2 to 220.6 ps
   * - the slice's own skew, SS / FF
     - 72.4 / 50.8 ps
     - unchanged

The slice's own share (40 ps of skew, 290 ps of insertion) is still missed,
so the whole check still fails at the slice. Its tree is part of the routed
slice and was not touched.

.. image:: top_route11.png

The picture shows top-route-11's final top without fill, tap and decap cells,
coloured by unit (``scripts/layout_png.py``).

Signoff of the top (top-signoff-11)
-----------------------------------

A whole ``signoff run --record`` on top-route-11 (``-j 12``, 59 minutes),
with our own scripts running beside it at two threads. A partial run on
top-route-10 (``--only clocks,slack``) had failed only on the path above.

.. code-block:: text

    SIGNOFF OPEN herse_top (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults,
    record

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-10 (top-route-9)
     - top-signoff-11 (top-route-11)
   * - setup at SS
     - +1.6 ps
     - +3.2 ps (``u_slice[7]/st_rsp_data[22]`` to ``lane_rsp_data[22]``)
   * - hold at SS / TT / FF
     - +7.9 / +10.1 / +5.0 ps
     - +7.9 / +10.1 / +5.0 ps
   * - port registers over 45.45 ps from the mean, SS / TT / FF
     - 0 / 0 / 0; worst 45.40 / 43.47 / 45.05 ps
     - 0 / 0 / 0; worst 41.63 / 35.44 / 36.90 ps
   * - slew; clock-pin slew
     - met; met
     - met; met (worst clock pin 33.0 ps at TT)
   * - router violations; DRC on the deck's 448 windows; LVS
     - 0; 0; pass
     - 0; 0; pass
   * - power at TT, IR VDD
     - 279.8 mW, 1.60%
     - 279.6 mW, 1.61%
   * - wire; placed cells
     - 1,428,249 um; 66,742
     - 1,428,229 um; 66,733

The RTL comparison failed as in every whole run since top-signoff-5 (38
registers, 192 slice inputs) and stays in its ``tool:`` row.

Our own scripts on top-route-11
-------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - check-clock-tree
     - fails at the slice's own share only (72.4 ps of skew at SS against 40 ps); the top passes through the
       hierarchy, as above
   * - check-flat-timing
     - fails on hold at FF on input ports (-4.5 ps in func, -1.1 ps in shift), setup passes (+4.5 ps), see
       ``flat_timing.rst``
   * - check-scan-shift
     - passes, 17 chains at the top and 2 in the slice
   * - check-vt-share
     - passes, top 16.4% (10,935 of 66,733 cells), engine 19.1%
   * - check-utilization
     - passes, slice 56.0%, channels 11.958 um
   * - check-flat-ir
     - passes, 2.05% VDD and 1.64% VSS at 1.25 times virus power

Not checked
-----------

The zero-delay reading has no check of its own beyond the final timing: the
stage does not compare its estimate with the extraction that follows. The
slice's tree was not touched, so its own skew is as before.
