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

Next step
---------

Both fixes need the slice routed and signed off again and the top rebuilt on its
new views, so neither was made on the clean run of this session:

- keep the slice's hold cells behind its input buffers, by holding the nets
  from the input ports to those buffers out of the hold repair, so that the
  first cell on each input is a buffer whose delay barely moves with the edge;
- give the top's constraints a margin on every path captured in a slice for the
  derates that the view leaves out, for example as extra setup and hold
  uncertainty on the slices' ``clk_core`` pins, sized from this report once the
  first fix is in.

The probe sessions (views without derates, views at 150 ps) were run by hand in
a scratch folder and are not part of the flow.
