Slice inputs: Liberty view against flat timing
==============================================

Flat timing of top-route-14 with slice-route-5 misses setup by 27.1 ps into
``u_slice[7]/st_req_wdata_q[15]`` (flat-timing-18), while the top's own timing,
which sees the slice through its Liberty view, reads +29.7 ps at the pin. We
wanted to know whether this is one bad route or a general gap between the view
and the netlist, so ``make report-slice-pins`` now times every slice input of
the routed top twice at SS in func: once with the slice as its view
(``herse_slice_slow.lib``) and once flat, with both netlists and both SPEFs as
flat timing reads them. Flat, a slice pin is hierarchical, so it takes the worst
slack of the cell inputs on its net inside the slice. The report lists the
difference by the slew at the pin. It is a measurement with no verdict, and it
stops with an error on a missing file or an unparsed line (seen once with a
missing top SPEF, exit 2).

slice-pins-1
------------

``make report-slice-pins`` on the build of top-route-14 and slice-route-5, from
the files of this commit, two sta sessions at two threads side by side::

    pins timed in both sessions: 2192
    flat minus view slack: least -8.1 ps, median -36.0 ps, most -85.1 ps
    by the slew at the pin (view session):
        0 to  50 ps:  181 pins, median  -20.6 ps, most  -27.7 ps
       50 to 100 ps:  849 pins, median  -30.1 ps, most  -40.2 ps
      100 to 150 ps:  676 pins, median  -39.5 ps, most  -56.9 ps
      150 to 200 ps:  352 pins, median  -49.1 ps, most  -74.8 ps
      200 to 250 ps:  129 pins, median  -56.0 ps, most  -85.1 ps
      250 to 300 ps:    5 pins, median  -59.3 ps, most  -61.1 ps
    worst 20 by flat slack (flat, view, slew at the pin, pin):
        -27.1    29.7  148.4  u_slice[7]/st_req_wdata[15]
         18.4    50.7   81.4  u_slice[3]/wfill_data[51]
         21.6    58.6   95.4  u_slice[3]/wfill_data[47]
         23.8    78.2  131.4  u_slice[3]/st_req_wdata[21]

The view is optimistic on every pin, by 8 to 85 ps. Only one pin goes negative
flat, because the top keeps most slice inputs well inside the period, but the
top's sign-off cannot see any of this.

Causes
------

The gap has two parts.

About 20 ps comes with even a sharp edge. ``write_timing_model`` leaves the
derates out of the arcs: a probe wrote the slow view again from ``views.sdc``
without its ``set_timing_derate`` lines, and the setup and hold values of
``st_req_wdata[15]`` came out identical (-78.26 and -54.37 ps for setup, 111.71
and 94.54 ps for hold). Flat, the slice's clock path (about 235 ps) is derated
early by 5% and its input path late by 5%, which is about 19 ps on setup. The
same share makes the view's hold arcs optimistic by about as much. Flat hold into
the slices passes with +10.6 ps at FF in func and bist (flat-timing-18), so the
margin there is thin.

The rest grows with the slew at the pin. In the slice's final netlist, 272 of
its 280 inputs feed a hold cell first (``hold*``, ahead of the input buffer that
``buffer_ports`` placed), 128 of them on ``wfill_data`` and 64 on
``st_req_wdata``. A hold cell is slow and slew-sensitive. At SS, ``HB4xp67``
falls in 98 ps with a 10 ps edge and 151 ps with a 160 ps edge into 0.72 fF. The
view is written with a ``BUFx2`` at each input, so it carries the sharp-edge
delay, while the top delivers 80 to 250 ps edges on long routes. On the failing
pin the hold cell and its wire took 179.6 ps flat.

A second probe wrote the view with ``set_input_transition 0.150`` on the data
inputs in place of the driving cell. The setup values moved by the driving
cell's own delay only (-85.93 and -60.14 ps), so the model does not follow the
input slew either, and a slower characterisation edge is no fix.

slice-pins-2: hold cells behind the input buffers
-------------------------------------------------

On branch ``s19-slice-hold`` the slice's repair after the clock tree first marks
the nets from its input ports dont-touch, so that no later hold repair (after
the clock tree, after global route, or in the post-route stage) can put a cell
between a port and its input buffer::

    # Hold cells go behind the input buffers. A hold cell is slow to follow a slow
    # edge, and the slice's view gives its input arcs at a sharp one.
    set block [ord::get_db_block]
    foreach port [all_inputs -no_clocks] {
      [[$block findBTerm [get_name $port]] getNet] setDoNotTouch 1
    }

``make signoff-slice NUM_CORES=4`` built the slice again from an empty build
folder with this change (s19-slice). Its ``signoff run`` passes every check but
``record``, which fails only because the figures moved from those recorded in
``runs/signoff.csv``: setup +29.5 ps (was +2.1 ps), hold +7.4 ps (was +9.2 ps).

``make report-slice-pins`` and ``make check-flat-timing`` then read that slice
with the unchanged top of top-route-14:

.. list-table::
   :header-rows: 1

   * - figure at SS, func
     - slice-route-5
     - s19-slice
   * - flat minus view, median
     - -36.0 ps
     - -28.2 ps
   * - flat minus view, worst
     - -85.1 ps
     - -52.0 ps
   * - flat minus view, slew 0 to 50 ps
     - -20.6 ps
     - -20.2 ps
   * - flat minus view, slew 200 to 250 ps
     - -56.0 ps
     - -38.2 ps
   * - flat setup into a slice
     - -27.1 ps
     - -25.6 ps (TNS -92.6 ps)
   * - flat hold into a slice at FF
     - +10.6 ps
     - +2.7 ps

The slew-dependent part shrank by about a third and the derate part stayed, as
expected. Flat timing is no better yet, because the top was built against the
old views: the new slice's inputs pass through a buffer before their hold cells,
so six ``st_req_wdata`` and ``wfill_data`` pins of slices 3 and 7 now miss, and
the hold margin into the slices at FF fell to +2.7 ps once the slow edges no
longer slowed the hold cells. The top's flow has to run on the new views, with
the margin below, before the change can show its worth.

Next step
---------

Both fixes need the slice routed and signed off again and the top rebuilt on its
new views, so neither is on main, whose flow the release was built with:

- keep the slice's hold cells behind its input buffers, by holding the nets
  from the input ports to those buffers out of the hold repair, so that the
  first cell on each input is a buffer whose delay barely moves with the edge;
- give the top's constraints a margin on every path captured in a slice for the
  derates that the view leaves out, for example as extra setup and hold
  uncertainty on the slices' ``clk_core`` pins. With the first fix in, about
  20 ps covers the derates and up to 32 ps more the slew at the pins, or less
  with a tighter transition limit on them.

The probe sessions (views without derates, views at 150 ps) were run by hand in
a scratch folder and are not part of the flow.
