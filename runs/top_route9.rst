Top, ninth pass: the late port registers fed earlier in the mend stage
======================================================================

This pass keeps top-route-8 up to the post-route stage and runs the mend
stage again with a new first step (``flow/herse_top/port_skew.tcl``). The
recorded run is top-route-9: ``make views-top`` from the files of this
commit at 12 threads. Every stage before the mend was up to date and kept
top-route-8's results; the mend stage took 26.1 minutes and the final stage
9.9 minutes.

Why four registers stayed outside the window
---------------------------------------------

top-signoff-9 left four port registers more than 45.45 ps after the mean
clock arrival of the port registers: ``command_addr[0]`` to ``[3]`` of slice 3
in the state access (+52.1 to +61.5 ps at SS, +58.1 to +67.2 ps at FF). A
probe on top-route-8's final database (its ``6_final.spef`` at slow and
fast) traced their clock path:

- The slice's command clock gate and the branch's first buffer stand at
  x = 483 um. The four registers stand west of it, at x = 384 to 468 um.
- Their branch first runs about 100 um east (37 ps of wire at SS) to two
  buffers at x = 582 um, ``clk_split_42`` and
  ``clkbuf_1_0_0_u_state_access/g_slice[3].command_clk``, and then back west
  through ``clk_split_38`` (x = 522 um) to their leaves.
- Wire dominates that detour, so it costs nearly as much at FF as at SS,
  which is why FF was the worst corner.

The setup of ``command_addr[2]`` had 28.9 ps at SS, through an HB4 delay cell
(149 ps at SS) that an earlier hold repair had put in front of its D input.
Its hold there read +71.5 ps at FF, so the cell was no longer needed.

The port-skew step of the mend stage
------------------------------------

``port_skew.tcl`` runs in the mend stage on the post-route stage's last
extraction, before any wire changes. It:

- finds the registers later than the window (45.45 ps from the mean of all
  register clock pins of ``clk_core`` outside the slices, at SS and at FF,
  without the flow's derates);
- tries, on each such register's branch, feeding a buffer from a net up to
  three buffer stages higher, where the new wire is no longer than the wire
  it replaces; the new wire's delay is the replaced wire's delay scaled by
  length;
- keeps the candidates that bring every register under the fed buffer
  within the window less 8 ps at SS and FF, and takes the one that covers
  the most late registers with the fewest stages bypassed;
- before the edit, settles the setup at the moved registers' inputs (a delay
  cell that drives only the pin comes out where hold allows, or else the data
  cells of the pin's worst path move to SLVT where the design's worst hold
  does not get worse) and the hold of the paths that the moved registers
  launch (their endpoints get delay cells for the estimated shift, through the
  mend's own hold-buffer procedure with per-pin targets).

From the stage's log (``build/flow/herse_top/route_mend.log``):

.. code-block:: text

    [INFO FLW-0980] port_skew: 9482 registers, mean 571.7 ps (SS) and 376.3 ps (FF), 4 later than 45.5 ps from it
    [INFO FLW-0982] port_skew: clk_split_38 fed from clknet_0_u_state_access\/g_slice\[3\].command_clk
      (driven by clkbuf_0_u_state_access\/g_slice\[3\].command_clk), 2 stages bypassed, 4 clock pins about
      79.2 ps (SS) and 60.4 ps (FF) earlier, 4 late registers covered
    [INFO FLW-0983] port_skew: delay cell hold40557 in front of u_state_access/g_slice[3].command_addr[2]$_DFF_P_/D
      comes out, setup about 76.2 ps, hold about 76.0 ps
    [INFO FLW-0983] port_skew: 8 data cells to SLVT for setup at 1 pins, worst hold -4.3 ps (-4.3 before)
    [INFO FLW-0977] route_mend: HB2xp67_ASAP7_75t_R in front of u_state_access/lane_rsp_data[11]$_DFF_P_/SI,
      hold 68.4 ps (target 65.4), setup 628.8 ps
    [INFO FLW-0978] route_mend: 5 hold buffers
    [INFO FLW-0974] route_mend: 17 added cells placed again, wires of 45 nets taken off
    [INFO FLW-0973] route_mend: round 1, 0 violations on 0 nets

The pin under the floor was ``command_addr[3]``'s D input (85.7 ps of setup
before the edit). Three scan inputs launched by the moved registers got HB2
cells (``lane_rsp_data[11]``, ``slice_bist_pass[30]`` and
``status_discard_id[13]``, 37.1 to 49.5 ps of hold before). The two other hold
buffers are those of top-route-8's mend. The router went 155, 4, 1 and 0
violations in four passes.

The final stage's report (``6_finish.rpt``) reads a worst setup slack of
+1.63 ps.

A probe on top-route-9's final database (``6_final.spef`` at slow and fast,
the same measure as the step's) read the four registers at -16.8 to -26.2 ps
from the mean at SS and -3.5 to +5.4 ps at FF, against the step's estimate
of about -18 to -27 and -2 to +7 ps, and no register of the 9,482 outside
45.45 ps. The D inputs of the four read 64.7 to 150.2 ps of setup at SS, the
three scan inputs 14.1 to 18.6 ps of hold at FF, and the design's worst
setup and hold were +1.63 and +4.99 ps, as before the step.

.. image:: top_route9.png

The picture shows the final top without fill, tap and decap cells, coloured by
unit (``scripts/layout_png.py``, which now leaves those cells out).

Signoff of the top (top-signoff-10)
-----------------------------------

A whole ``signoff run --record`` on top-route-9 (``-j 8``, 86 minutes), with
the pending row of the clocks check taken out. Nothing else ran on the machine
until the RTL comparison had gone to its second read (38 minutes in); our own
scripts ran after that, one at a time, at two threads.

.. code-block:: text

    SIGNOFF OPEN herse_top (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults,
    record

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-9 (top-route-8)
     - top-signoff-10 (top-route-9)
   * - setup at SS
     - +1.6 ps
     - +1.6 ps
   * - hold at SS / TT / FF
     - +7.9 / +10.1 / +5.0 ps
     - +7.9 / +10.1 / +5.0 ps
   * - port registers over 45.45 ps from the mean, SS / TT / FF
     - 5 / 4 / 4, worst 67.2 ps (FF)
     - 0 / 0 / 0; worst 45.40 ps (SS), 43.47 ps (TT), 45.05 ps (FF)
   * - pins over the 320 ps slew limit; clock pins over 60 ps
     - none; none
     - none; none
   * - router violations; DRC on the deck's 448 windows; LVS
     - 0; 0; pass
     - 0; 0; pass
   * - power at TT, IR VDD
     - 279.8 mW, 1.60%
     - 279.8 mW, 1.60%
   * - wire
     - 1,428,361 um
     - 1,428,249 um

The port-skew window holds with little margin. The worst register at SS is
``u_noc_bridge/u_wr_req_fifo/g_entry[0].entry[129]``, early (it was the fifth
register over the window in top-signoff-9, by less than 0.01 ps), and at TT
and FF ``u_state_access/b_word[121]``, late. The step that moved the four
command registers earlier also moved the mean of the 9,463 port registers at
SS from 559.52 to 559.47 ps, which is what brought the NoC register inside.

The RTL comparison failed as in the five whole runs before, with the same 38
registers and 192 slice inputs. Its first read's folder was written at
03:46:50, that read's ABC run at 03:55:23 (8.5 minutes later; 42 s in the run
alone of top-route-6), and the second, register-merging read's folder at
04:24:18. While the first read was being compared, the only busy process of
the check was the ``signoff`` command itself, at one full core and 6.9 GB.
The lower thread count (8 where earlier runs had 11 or 12) did not change the
outcome; the row stays marked ``tool:``.

Own scripts on top-route-9
--------------------------

Two threads each, one at a time (``make check-*``):

.. code-block:: text

    scan_shift_sim: PASS herse_top 17 chains of 2088/.../2078/1433 flops, 34831 of 34853 flops on chains, 2344 shift cycles
    vt_share: PASS herse_slice 19.9% (5215 of 26162), herse_top 16.2% (10826 of 66742), engine 19.0% (limit 25%)
    utilization: PASS slice 56.0% (target 53% +- 5), channels at most 11.958 um (limit 12 um)
    clock_tree: FAIL ... herse_top func SS FAIL: 1996 clock pins over 600 ps, latest 626.5 ps; skew 105.5 ps over 100 ps
      (52 pins outside the best window), insertion 521.0 to 626.5 ps; herse_top func FF FAIL: skew 112.3 ps over 100 ps
    flat_timing: FAIL func slow: setup -9.7 ps; func fast: hold -9.9 ps; bist slow: setup -9.7 ps; bist fast: hold -10.4 ps
    flat_ir: PASS VDD 2.05%, VSS 1.64% at 1.25 times virus power (limit 3%)

Through the hierarchy the latest clock pin at SS fell from 645.8 to 626.5 ps
and the skew from 124.7 to 105.5 ps (134.4 to 112.3 ps at FF), since the four
command registers were the latest pins. The slice's own figures are
unchanged (skew 72.4 ps at SS against its 40 ps share).

Flat timing reads the same setup miss as on top-route-8: -9.7 ps at SS from
the tile loader's ``wfill_shift[15]`` into ``u_slice[3]/wfill_shift_q[15]``,
which signoff times through the slice's Liberty view at +26.9 ps. Its hold
misses at FF lie on the feature stream's input ports (``s_axis_feat_tdata``),
as before. Both stand in the pending row of flat timing.
