Top, fourteenth pass: early port registers and long input nets in the mend
==========================================================================

top-route-14 keeps every stage of top-route-13 up to its post-route stage
and runs the mend stage again, with two edits in its first round and
rounds of slew repair on extracted wires after it
(``flow/herse_top/mend_edits.tcl``). They answer the three misses of
top-signoff-13 and one weakness that a probe found behind them. Every run
below is ``make views-top`` at 8 threads, which reran only the mend, the
final stage and the views, since the digests of every earlier stage were
unchanged. top-mend-14a and top-mend-14b were steps on the way, and
top-route-14 is the database that top-signoff-14 judges.

The misses
----------

top-signoff-13 failed on three items (``runs/top_route13.rst``):

- port skew of ``clk_core`` at SS: 3 registers 51.0 ps before the mean of
  the port registers, against a window of 45.45 ps (5% of 909 ps);
- port skew of ``clk_noc`` at SS: 6 registers 62.82 ps before the mean,
  against 62.5 ps (5% of 1,250 ps);
- slew at SS: 329.2 ps, against the library's 320 ps, on the enable of
  ``clone_1_u_state_access_g_slice_3_u_command_gate_u_icg``.

A probe on top-route-13's final database and SPEF, with the slow corner
alone loaded, read the clock arrival of every register and the slew at
every input on nets of more than 30 um half-perimeter
(``/var/cache/herse/exp/s18``, not committed). It showed:

- The three ``clk_core`` registers (``u_state_access/st_req_wdata[0]``,
  ``[10]`` and ``[62]``) are the only loads of ``clk_eco_leaf_27``, a leaf
  that the post-route stage gave to a far register group. Without the
  derates they lie 52.3 ps before the mean of 9,482 registers.
- The NoC bridge's registers on the four leaves
  ``clkbuf_2_[0-3]__f_clk_noc_regs``, which the tree builder hangs next to
  the NoC clock's root, and on four clock gates of the write-response
  queue, lie 59 to 66 ps before the mean of ``clk_noc``'s 1,435 registers.
  The balance of the clock-tree stage treats ``clk_core`` only.
- The cloned gate sits 230 um from the ``INVx6`` that drives its enable,
  on a net of 51.5 fF of wire.
- 107 slice input pins read over 320 ps at SS, up to 1.72 ns on
  ``u_slice[4]/scan_in[1]`` (602 um of half-perimeter), and 29 of them on
  ``wfill_addr``. The slice's Liberty view gives its pins no transition
  limit, so neither the flow's repairs nor sign-off's electrical check
  held these nets to one. The slice was timed with a ``BUFx2_ASAP7_75t_R``
  driving each input.

The edits
---------

Both come in the mend's first round, ahead of its hold buffers, so that
the hold repair reads the new clock arrivals and repeaters.

- Early leaves: each leaf (clock buffer or clock gate) with a port register
  more than the window less 10 ps before the mean at SS or FF gets one
  buffer in front of its clock input. The buffer is the first of
  ``BUFx2`` SLVT, LVT, RVT, ``BUFx3`` and ``BUFx4`` RVT that brings every
  register of the leaf within the window less 10 ps at both corners and
  keeps 20 ps of setup on the paths they launch. The choice counts cell
  delay and pin loads only, since new nets have no parasitics until the
  next extraction.
- Long input nets: in this session the design gets the library's limit
  (``set_max_transition 320`` on the design, so that slice pins carry it
  too), and the resizer repairs, one net at a time, each net of more than
  50 um half-perimeter that has an input over the limit less the margin.
  The session sets the flow's dont-use list first: without it, a probe
  found the resizer taking HB delay cells as repeaters.

The limit on the design is written into ``5_route.sdc`` and from there into
the final SDC, so the final report holds slice pins to 320 ps as well.
Sign-off reads the level's own constraints, which have no such limit.

top-mend-14a: margin 10%, no length limit
-----------------------------------------

From the mend's log::

    [INFO FLW-0987] mend_edits: clk_mend_1 (BUFx2_ASAP7_75t_R) in front of clk_eco_leaf_27, 3 registers +23.2 ps (SS) and +9.2 ps (FF) later, need 16.8/-4.1 ps, launch setup 157.6 ps
    [INFO FLW-0987] mend_edits: clk_mend_2 (BUFx2_ASAP7_75t_SL) in front of clkbuf_2_1__f_clk_noc_regs, 16 registers +17.5 ps (SS) and +8.7 ps (FF) later, need 12.5/-14.2 ps, launch setup 385.7 ps
    [INFO FLW-0989] mend_edits: 111 nets repaired for slew, 182 cells added or resized
    [INFO FLW-0978] route_mend: 0 hold buffers
    [INFO FLW-0974] route_mend: 191 added cells placed again, wires of 116 nets taken off

Nine leaves got a buffer (one of ``clk_core``, four leaves and four gates
of ``clk_noc``). The detailed route of the touched nets began its first
pass with 3,323 violations and ended with 0 in its fifth. The final report
read +12.4 ps of setup and 5 slew misses against the final SDC's limit:

.. code-block:: text

    wire39872/A                           320.00  370.50  -50.50 (VIOLATED)
    u_slice[1]/act_data[13]               320.00  359.45  -39.45 (VIOLATED)
    u_slice[5]/act_data[13]               320.00  344.50  -24.50 (VIOLATED)
    wire39873/Y                           320.00  338.63  -18.63 (VIOLATED)
    u_slice[7]/wfill_addr[2]              320.00  334.88  -14.88 (VIOLATED)

The worst is a repeater that the resizer put on a net of 249 um
half-perimeter: the resizer sizes its repeaters on its own wire model, and
the routed wires came out slower. The probe on this final database found
the early registers inside their windows: the ``clk_core`` worst at -34.8
ps from the mean and ``clk_noc``'s at -49.4 ps, without derates.

top-mend-14b: margin 20%, a repeater every 100 um
-------------------------------------------------

With 20% of margin and a repeater at least every 100 um, the first round
repaired 227 nets with 460 new or resized cells, and the detailed route
began its first pass with 6,505 violations and ended with 0. The final
report read +9.2 ps of setup and again 5 slew misses, now all at inputs of
the resizer's own repeaters:

.. code-block:: text

    wire39898/A                           320.00  383.16  -63.16 (VIOLATED)
    wire39907/A                           320.00  341.19  -21.19 (VIOLATED)
    u_act_broadcast/g_column[0].u_column/wire39820/A  320.00  325.97   -5.97 (VIOLATED)
    wire39896/A                           320.00  324.25   -4.25 (VIOLATED)
    wire40112/A                           320.00  322.36   -2.36 (VIOLATED)

The worst, ``wire39898``, is fed by a ``BUFx2_ASAP7_75t_L`` that drives
two branches of about 80 and 100 um (32.6 fF of wire). A margin on the
resizer's own estimate does not close the gap to the routed wires, so the
mend now measures: after its routes it extracts the database, repairs
every net of more than 20 um with an input over 304 ps (5% under the
limit) on those parasitics, and routes those nets again, for up to two
rounds.

top-route-14: slew rounds on extracted wires
--------------------------------------------

``make views-top`` at 8 threads from fd0e7df. The first round is the same
as top-mend-14b's (the same 6,505 violations at its first pass, 0 at the
end). From the mend's log::

    [INFO FLW-0989] mend_edits: 227 nets repaired for slew, 460 cells added or resized
    [INFO FLW-0978] route_mend: 1 hold buffers
    [INFO FLW-0990] route_mend: slew round 1, 4 nets with an input over 304.0 ps on 5_5_mend_slew_1.spef, setup 9.2 ps, hold 6.5 ps
    [INFO FLW-0989] mend_edits: 4 nets repaired for slew, 5 cells added or resized
    [INFO FLW-0990] route_mend: slew round 2, 0 nets with an input over 304.0 ps on 5_5_mend_slew_2.spef, setup 9.2 ps, hold 6.5 ps

The mend took 65.4 min (31.3 min without the slew rounds): each detailed
route, however few its nets, reads every routing window, about 13 min a
pass here. The final report read +10.7 ps of setup, no setup, hold or
slew violation against the final SDC's 320 ps limit on the design, and the
views sessions read the top's own tree (without the slices' insides) at
105.7 to 572.8 ps at SS, 83.1 to 438.8 ps at TT and 71.4 to 371.8 ps at FF
over its 10,929 clock pins.

Sign-off
--------

top-signoff-14 is the whole ``signoff run`` of top-route-14 at ``-j 10``
with ``--record``, our own scripts beside it at two threads, from the
files of fd0e7df: SIGNOFF FAIL, 27 passed, failed on ``clocks`` and
``electrical`` only, and only because their three pending rows now had
nothing to hold::

    fail pending/port_skew/*/SS/clk_noc: nothing fails under the pending row herse_top:clocks:port_skew/*/SS/clk_noc: remove the row
    fail pending/port_skew/*/SS/clk_core: nothing fails under the pending row herse_top:clocks:port_skew/*/SS/clk_core: remove the row
    fail pending/slew/*/SS: nothing fails under the pending row herse_top:electrical:slew/*/SS: remove the row
    PASS  rtl          7 of 7 items passed, 1990 s
    SIGNOFF FAIL herse_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: top-signoff-13 and top-signoff-14
   :header-rows: 1

   * - item
     - top-signoff-13
     - top-signoff-14
   * - port skew, ``clk_core`` at SS (limit 45.45 ps)
     - 51.0 ps, 3 of 9,463 over
     - 33.2 ps, none over (``u_tile_fetch/u_loader/wfill_shift[9]``)
   * - port skew, ``clk_noc`` at SS (limit 62.5 ps)
     - 62.82 ps, 6 of 1,399 over
     - 47.4 ps, none over
   * - worst slew at SS (limit 320 ps)
     - 329.2 ps, 1 pin over
     - 299.9 ps at ``input271/A``, none over
   * - setup at SS, TT, FF (ps)
     - +11.6, +144.8, +220.7
     - +10.7, +143.9, +220.3
   * - hold at SS, TT, FF (ps)
     - +31.9, +19.8, +6.2
     - +28.1, +17.4, +6.5
   * - static IR at the workload's power, VDD / VSS
     - 1.61% / not read here
     - 1.61% / 1.17%
   * - power at TT on the workload window
     - 279.4 mW
     - 279.5 mW
   * - DRC markers judged, wire length
     - 0, 1,393,926 um
     - 0, 1,395,016 um
   * - RTL comparison
     - PASS, 1,916 s
     - PASS, 1,990 s

The three rows came out of ``signoff/pending``, and top-signoff-14b is the
whole run again on the same files without them, at ``-j 12`` with nothing
beside it::

    PASS  clocks       24 of 24 items passed, 1614 s
    PASS  electrical   19 of 19 items passed, 561 s
    PASS  rtl          7 of 7 items passed, 1632 s
            note: nothing fails under the pending row herse_top:rtl in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PASS herse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It compared the figures with the ``runs/signoff.csv`` that top-signoff-14
wrote, and took 40.4 min. The RTL comparison's ``tool:`` row stays,
unused, because top-signoff-13r showed that a loaded run can go on to the
second read and fail.

Own scripts on top-route-14
---------------------------

With slice-route-5, the pair built together:

- ``make check-clock-tree`` (check-clock-tree-18), now at TT too: PASS at
  both levels. Through the hierarchy 512.0 to 581.7 ps and 69.7 ps of skew
  at SS (was 493.6 to 581.8 ps and 88.2 ps), 392.0 to 444.2 ps and 52.2 ps
  at TT, 320.5 to 375.3 ps and 54.9 ps at FF. The early leaves that the
  mend delayed were the earliest port registers, so the spread narrowed by
  18.5 ps at SS. The slice pins stay at 278.7 to 292.1 ps at SS, 12.1 ps
  over the top's 280 ps share, and the top's own registers spread over 69.6
  ps, over its 40 ps share.
- ``make check-flat-timing`` (flat-timing-18): FAIL, setup -27.1 ps at SS
  in func and bist into ``u_slice[7]/st_req_wdata_q[15]`` (was -58.9 ps).
  The repair gave that route a sixth repeater (``wire39917``), and the
  slice's ``HB4xp67`` behind the pin now takes 179.6 ps instead of 292.5
  ps, but the route from the state access is still long and weak. Hold
  passes at FF: +5.6 ps in func, +5.0 ps in bist, +10.4 ps in shift.
- ``make check-bist-gate`` (bist-gate-3): PASS, 5 runs, 36 SRAMs.
- ``make check-scan-shift``: PASS, 17 top chains of 1,433 to 2,088 flops.
- ``make check-flat-ir`` (flat-ir-18) with top-signoff-14's power table:
  PASS, 1.01% VDD and 0.93% VSS, as flat-ir-17.
- ``make check-vt-share``: PASS, top 16.4% (10,627 of 64,958), engine
  19.1%. ``make check-utilization``: PASS, slice 55.9%, channels 11.958 um.
  ``make check-four-state``: PASS.

Clean rebuild
-------------

clean-1 ran in a fresh worktree of 6131ed8 with an empty build folder:
``make signoff-slice`` at 6 threads (45.7 min), ``make place-top`` at 6
(20.5 min) and ``make route-top`` at 8, which was stopped once its detailed
route had ended, to leave the machine to top-signoff-14. The slice came
out in SIGNOFF PASS (28 passed; ``lock`` is not applicable where the
worktree stands, since the lock's folder is not found from there) with
each of its 101 figures equal to slice-signoff-5's but the RTL
simulation's run time and the power figures, which agree to seven digits.
The top's placement, clock-tree stage and global route gave the same
reports as top-route-13's, and its detailed route the same violations
pass by pass and the same 1,394,023 um and 736,320 vias. The flow is
repeatable at these thread counts up to there. The post-route stage, the
mend and the sign-off runs of a clean build were not run.
