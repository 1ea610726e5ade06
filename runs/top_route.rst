Top: first clock tree and global route
======================================

This is the first top to get a clock tree. It was synthesized from the RTL of
499c47b (43,422 cells), placed with the floorplan of 8c14186 (spine 124.2 um,
channels 11.958 um) at a density of 0.35, and its stage constraints were
written again from the SDC of 98f5f42 with ``flow/common/sdc_refresh.tcl``
before the tree (`top_blanket_hold.rst`). The stages from the tree on ran the
flow's commands by hand, not through ``make``, so their stamps were not
written.

Clock tree
----------

The stock tree put the slices and 140 clock gates on one macro tree and
delayed the register tree to match. The top's registers arrived at 360 to
813 ps and the slice pins at 399 to 458 ps, which with the slice's own 220 to
292 ps is far over the 600 ps cap. Three changes followed, each tried on a copy
of the placed database with the tree alone:

.. list-table::
   :header-rows: 1

   * - tree
     - top registers (ps)
     - slice pins (ps)
   * - stock, BUFx4 to BUFx12 LVT
     - 360 to 813
     - 399 to 458
   * - slices left off the tree
     - 457 to 633
     - 
   * - slices off, SLVT BUFx12f and BUFx16f
     - 457 to 576
     - 
   * - slice branch every 55 um
     - 457 to 576
     - 365 to 377
   * - slice branch every 110 um and a delay chain at the port
     - 513 to 633
     - 292 to 304

The slices now hang on a branch of their own (``flow/herse_top/cts_post.tcl``):
from the clock port down the central channel to a hub at the spine centre, and
along the spine to one tap per column between its two slice pins. Taps that are
early get delay buffers until they match the farthest, and five buffers at the
port delay the rest of the tree so that the slices' flops, 274 ps behind their
pins, sit level with the top's registers::

    [INFO FLW-0972] cts_post: registers' mean arrival 571.9 ps, slices' 297.0 ps against 297.9 ps, 5 buffers ahead of the tree and 0 ahead of the slice branch

These are placement estimates. Through the hierarchy the flops range from
about 513 to 633 ps, so the estimate misses the 600 ps cap by about 33 ps and
the 100 ps skew by about 20 ps. The plan's trunk on M6 and M7 and a tree that
balances the clock gates are still to come.

Repair after the tree inserted 6,450 hold buffers, most of them on shift paths
between gated and free branches. After it the report gives::

    cells 56402 (flops 9666, scan 9660, clock gates 150, buffers 16231)
    flavours LVT 18838, RVT 27753, SLVT 9811 (17.4%)
    corner slow: setup WNS -326.4 ps, TNS -49349.9 ps, hold WNS -4.1 ps
    corner fast: setup WNS 72.8 ps, TNS 0.0 ps, hold WNS -88.1 ps

The worst setup paths end at clock-gate enables in the NoC bridge and the state
access (-326 to -156 ps), whose gates sit early in the tree while their enables
come from late registers, and at the write data of the activation SRAMs
(-149 ps), which one register drives across the spine.

Global route
------------

Setup repair after global routing worked through 1,000 of 1,699 endpoints in
15 minutes without moving the worst slack, so the top skips it
(``SKIP_INCREMENTAL_REPAIR``). The route itself has no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2410838        622237           25.81%             0 /  0 /  0
    M4             2318972        541734           23.36%             0 /  0 /  0
    M6             1606674        380931           23.71%             0 /  0 /  0
    Total         13319757       2177065           16.34%             0 /  0 /  0

Detailed route
--------------

Detailed routing took 76 minutes on 8 threads and converged::

    [INFO DRT-0199]   Number of violations = 18215.
    [INFO DRT-0199]   Number of violations = 2066.
    [INFO DRT-0199]   Number of violations = 1220.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1247450 um.
    Total number of vias = 599034.

The post-route stage extracted the routed top with the cut resistances and
found::

    [INFO FLW-0951] route_eco: routed slack setup -289.3 ps, hold -57.0 ps, 373 slew and 0 capacitance misses
    [INFO RSZ-0038] Inserted 51 buffers in 65 nets.
    [INFO RSZ-0032] Inserted 1641 hold buffers.
    [INFO FLW-0955] route_eco: setup -255.0 ps, 661 cells to SLVT

SLVT swaps do not move the worst setup paths, which end at clock-gate enables
and owe their miss to the tree.

The first attempt of the stage stopped in its detailed route with DRT-1231, a
pin without access point (``u_result_stream/m_axis_hid_tdata[126]`` SE) on a
net that the repair had not touched. The stage now captures the router's
messages, removes that net's wires and runs the detailed route again on the
guides it has. On a second attempt the same error came back at the same pin;
the retry then removed the net's wires and routed the block again, which took
two passes of about 25 minutes each on 6 threads::

    [INFO FLW-0953] route_eco: 3378 nets to route again
    [WARNING FLW-0956] route_eco: no access point on u_result_stream/m_axis_hid_tdata[126]$_DFF_P_/SE, net net26272 routed again
    [INFO DRT-0199]   Number of violations = 6934.
    [INFO DRT-0199]   Number of violations = 2840.
    [ERROR DRT-1231] Pin u_noc_bridge/u_rd_data_fifo/g_entry\[1\].entry\[13\]$_DFF_P_/SE does not have access point

In its third pass the router stopped again on the scan-enable pin of another
flop that no repair had touched, and the stage began a third attempt from the
start. The run was stopped there, since the top was being placed again from
new RTL (`top_rtl_timing.rst`). Both failing pins are scan-enable pins of flops
beside cells that the repair had placed, on nets whose wires were kept. With
1,700 new cells the router works over the whole top, so that stage now repairs
slew and hold on global-route parasitics ahead of detailed routing
(``flow/herse_top/grt_post.tcl``).

Two faults of the flow showed in the extracted top. The ``test_mode`` net had
no buffer at all: it is held by case analysis in every mode, and
``repair_design`` leaves a constant net alone, so its 163 clock-gate and
reset-bypass pins hung on the port with 12.8 ns of slew. The placement stage
now lifts the case for one repair of that net, which put 29 buffers on it in
the next run. A clock gate that the placement repair had cloned kept its
original's hierarchical name behind a prefix, and the SPEF writer left the
slashes in it unescaped, so the later sessions found no parasitics for it
(``STA-1650``). The top now runs without gate cloning.

Not done in this run: the post-route repair did not finish, so this top has no
final database, GDS, views or ``signoff run``, and the own scripts did not run
on it.
