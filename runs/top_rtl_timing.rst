Top: RTL changes for the worst paths after the clock tree
=========================================================

After its first clock tree the top missed setup at SS by 326 ps (top-cts-1).
The paths were read on that database with estimated parasitics and fell into
six groups:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - slice ``st_rsp_valid`` to the NoC bridge's head and spare clock-gate
       enables
     - -326
     - the slice's answer gave its credit back in the same cycle, so it decided
       ``sa_req_ready``, which ran through the state mover and the fetch
       engine into the bridge's read-data stage, about 700 ps of logic
   * - bridge ``head_valid`` to the same enables
     - -309
     - a valid-to-ready loop through the fetch engine, the mover and state
       access
   * - slice ``st_rsp_valid`` to the state write-data gate
     - -156
     - same cause as the first
   * - top BIST pattern to the activation SRAMs' data pins
     - -149
     - one 256-bit bus from one register and the BIST pattern logic drove all
       four SRAMs across the spine, 439 ps of slew at the pins
   * - slice answer to the mover's ``sa_count``
     - -138
     - same cause as the first
   * - reset register to the slices' ``rst_n``
     - -106
     - one flop drove all eight slices

The RTL of a1ee89e and b33a772 takes the credit back a cycle after the
answer, puts a two-word buffer between the state mover and state access so
that ``sa_req_ready`` is a register, holds each fill beat in the mover so that
``rd_data_ready`` is a choice of registers, gives every activation SRAM its own
write-data register (which also takes the BIST pattern a cycle early), and
gives each spine column and each slice its own reset flop. The top bench and
the slice bench pass, the mutants at the top leave the same seven survivors,
and the workload timestep is 1,054,693 cycles (limit 1,059,062 at 8 lanes).

The top was then synthesized, placed and given its clock tree by ``make
route-top`` (runs top-synth-3, top-place-5 and top-cts-2)::

    synthesis   45,676 cells by the size check of signoff (limit 48,000)
    placed      setup WNS +16.2 ps, TNS 0 (ideal clocks)
    clock tree  setup WNS -42.3 ps, TNS -915.3 ps, hold -84.8 ps slow, -120.9 ps fast

The tree was built twice. With the hold margin of 10 ps its repair added 6,178
hold buffers. Since top-route-1 had missed hold by 57 ps after routing, the
second build repairs with 30 ps of margin. It found 12,371 endpoints under the
margin and could not close them (``RSZ-0064``), and the session ended at -57.3 ps
of hold. Most of the endpoints are scan inputs between registers of a gated
branch and registers of the free tree. At the fast corner the launching
gated branch reaches a flop about 170 ps before the capturing register tree,
which no hold buffer on one path makes up. The report's hold figures above use
the platform's clock wire estimate, while the tree's own session estimates the
clock on M5, so they read worse than the session's.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells at synthesis
     - setup WNS after the tree (ps)
     - setup TNS (ps)
   * - top-cts-1
     - 499c47b
     - 43,410
     - -326.4
     - -49,349.9
   * - top-cts-2
     - b33a772
     - 45,676
     - -42.3
     - -915.3

The 70 endpoints that still fail after the tree start at the slices' late
answers into the refill lanes (``st_rsp_valid`` leaves the slice about 478 ps
after its clock pin and crosses about 250 um), at the bridge's ``noc_ready``
and ``head_valid`` into the mover's tag memory and phase registers, and at a
few clock-gate enables. They want the same kind of register at the refill's
input and on the mover's NoC side. Such a change is on branch
``rtl-timing-2`` (registered lane answers, a registered copy of ``noc_ready``
in the fetch engine, a two-word queue in front of the slices' port), where the
benches pass and the workload timestep stays at 1,054,693 cycles. It has not
been synthesized or placed, and it is not in this run.

Global route
------------

Global routing has no overflow (18.8% of the resources in use). A first try
also repaired hold on global-route parasitics after the route, with 25 ps of
margin. It found 10,591 endpoints and had placed 1,555 buffers after ten
minutes, about one endpoint a second, so it was stopped, and the stage now
repairs slew alone (410 buffers in 265 nets). On global-route parasitics the
top reads setup -173.6 ps and hold -107.4 ps, against -42.3 ps of setup on the
placement estimate after the tree.
