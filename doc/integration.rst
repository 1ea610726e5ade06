Herse-LSTM integration notes
============================

Herse-LSTM is delivered as one hard block, ``herse_top``, 635.8 x 342.36 um, that contains eight placed copies of
``herse_slice``. The chip places four of them. This page gives what the chip team needs to connect, clock, reset,
test and power the block. The ports, packets and memory layout are specified in Herse-LSTM interface, and the
floorplan and budgets in Herse-LSTM specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - edge
     - notes
   * - ``clk_core``
     - 1.1 GHz (909 ps)
     - north, at x = 317.9 um, half the width
     - insertion delay inside the block at most 600 ps to every flop and SRAM clock pin, skew within 100 ps
   * - ``clk_noc``
     - 800 MHz (1,250 ps)
     - west
     - asynchronous to ``clk_core``, serves only the AXI4 master and the NoC side of the crossing FIFOs

The 600 ps cap is what the chip balances the engines and the NoC agents against, so the chip tree should reach the
``clk_core`` port of all four engines with equal latency. In scan shift both clocks are driven at 100 MHz.

The latency to balance against, from the ``clk_core`` port to every flop and SRAM clock pin through the hierarchy,
as ``make check-clock-tree`` measured it on the layouts of record (check-clock-tree-18, ``runs/README.rst``). Insertion is the late arrival with the
5% derate, and skew is the spread of the late arrivals over the flops and SRAMs:

.. list-table:: ``clk_core`` latency from the port (ps), check-clock-tree-18 on top-route-14 and slice-route-5
   :header-rows: 1

   * - corner
     - every flop and SRAM, through the hierarchy
     - skew
     - the slices' clock pins
     - inside a slice, from its pin
   * - SS (0.63 V, 100 C)
     - 512.0 to 581.7, mean 543.7
     - 69.7
     - 278.7 to 292.1
     - 233.2 to 270.1 (skew 36.9)
   * - TT
     - 392.0 to 444.2, mean 416.0
     - 52.2
     - 217.9 to 231.3
     - 174.1 to 200.0 (skew 25.8)
   * - FF
     - 320.5 to 375.3, mean 345.5
     - 54.9
     - 182.2 to 199.6
     - 138.3 to 161.6 (skew 23.3)

The limits are 600 ps and 100 ps at every corner. The figures count from the ``clk_core`` pin driven by a
``BUFx2_ASAP7_75t_R``, as the constraints assume; a chip tree that drives the pin with a slower edge adds to them.
``clk_noc`` has no latency limit of its own: its tree reaches the NoC bridge's 1,435 registers, and only its port
registers' spread counts (below).

The port budgets below count from the mean arrival at the top's own port registers, not from the port: the top
keeps every port register within 5% of the period of that mean (45.45 ps for ``clk_core``, 62.5 ps for
``clk_noc``), and sign-off holds it there at SS, TT and FF (top-signoff-14: 33.2 ps for ``clk_core`` and 47.4 ps for ``clk_noc`` at
SS). Every input lands in a top register
and every output leaves one, except ``scan_en`` and ``test_mode`` (Herse-LSTM interface), so the chip times its
paths against those registers. The project's flat timing holds the same budgets against every register of the
engine as well (Herse-LSTM specification, Clocking).

Resets
------

``rst_core_n`` and ``rst_noc_n`` are active low and asynchronous. Both are synchronized inside the block, so they can
come from any source. The chip must follow three rules:

- both clocks run while either reset is asserted,
- each reset is held for the minimum length in Herse-LSTM interface (Resets), 32 cycles of ``clk_noc``,
- ``rst_noc_n`` is the ARESETn of the AXI4 master, so the NoC agent port it connects to is reset with it.

The two resets can be asserted and released in any order and in any cycle relative to each other. An access in the
first cycle after a reset ends is legal. ``s_axis_feat_tready`` and ``m_axis_hid_tvalid`` simply stay low until the
engine is ready, which after a core reset includes the drain of the AXI4 master described below.

A core reset drops ``m_axis_hid_tvalid`` at once, even in the middle of a packet. It also stops taking feature beats
in the middle of a packet. We expect the stream partners to be reset with ``rst_core_n``. A feature source that is not
reset with it must start again at a packet boundary, because the remainder of an interrupted packet would be read as
a new header.

Memory master
-------------

The AXI4 master on ``m_axi_`` runs on ``clk_noc`` with 40-bit addresses and 256-bit data.

.. list-table::
   :header-rows: 1

   * - property
     - value
   * - IDs
     - one transaction ID, so the ID signals are left out and responses return in order on each channel
   * - burst type
     - INCR only
   * - beat size
     - 32 bytes, full width
   * - 4 KB boundary
     - never crossed
   * - reads
     - tiles of 128 beats (4 KB, aligned), bias entries of one beat, state fills of 32 and 17 beats
   * - writes
     - one-beat bursts, AW and W presented in the same cycle, all strobes always set
   * - outstanding
     - up to 16 read and 16 write bursts in the master, and at most 4 read bursts from the engine's side

At full batch the engine reads about 2.2 GB/s of tiles, about 9% of the port's 25.6 GB/s, and takes read data into
the slices at up to 17.6 GB/s. A checkpointed stream writes 50 beats a timestep (a clear of the completion word, 48
state beats and the completion word), which is 1,600 writes a timestep at full batch. For batches of four streams or
fewer the timestep waits for tiles, so there the NoC's read latency matters. To keep the fill bus busy, about 17.6
bytes per nanosecond of latency must be in flight. The engine fetches one unit's tiles at a time and keeps at most two
tile bursts (8 KB, with their bias entries) in flight, so a read latency above about 460 ns lengthens the timestep of
a small batch.

On a core reset alone the master stays on the bus as a legal AXI4 master. It issues nothing new, an asserted valid keeps
its payload until its handshake (a presented write therefore completes and changes memory), and all outstanding
responses are taken. Only then are the crossing FIFOs cleared, and since the core has lost its streams, nothing is
issued again. The block's core side stays in reset until this drain is done, so its length depends on the slave (see
Herse-LSTM specification, Resets). A NoC reset alone drops all valid and ready outputs of the port at once. After it
ends the engine reissues what had no response, as Herse-LSTM interface (Resets) describes.

A write channel that the NoC holds stalls the engine after a short while, because the spill writes back up, the next
timestep waits for its checkpoint reads and the tile reads stop with it.

Streams
-------

``s_axis_feat_`` is a 256-bit AXI4-Stream slave for frames, configuration and BIST start, and ``m_axis_hid_`` a
128-bit AXI4-Stream master for results, status and the BIST result. Both are on ``clk_core`` and sit on the east edge.

``s_axis_feat_tready`` is held low while a frame has to wait for its slot (Herse-LSTM interface, Streams and slots),
while BIST runs, and after a core reset until the engine is ready. The result stream's 33-beat packets and the status
packet all leave at each boundary before the next timestep starts, so a sink that holds ``m_axis_hid_tready`` low
delays the engine. The throughput goal leaves room for a short stall only (see Herse-LSTM specification, Sizes and
margins). The result sink must not wait for the feature stream to move, because a held frame waits for the boundary,
and the boundary waits for the result packets.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_feat_*``
     - ``clk_core``
     - 400 ps
     - 360 ps (``tready``)
   * - ``m_axis_hid_*``
     - ``clk_core``
     - 400 ps (``tready``)
     - 360 ps
   * - ``m_axi_*``
     - ``clk_noc``
     - 550 ps
     - 550 ps

Budgets count from the mean clock arrival at the port registers. Each port has a register or a buffer next to it.
The block is timed with ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

Scan and modes
--------------

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - shift enable
   * - ``test_mode``
     - high in scan, opens all clock gates and bypasses the reset synchronizers
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - chains 0 to 15 on ``clk_core``, chain 16 on ``clk_noc``

Each chain stays in one clock domain and holds fewer than 2,500 flops, so a load takes 25 us at 100 MHz. Chain 16
is clocked by ``clk_noc`` in every mode, and its ``scan_in`` and ``scan_out`` pins are on the west edge with the
AXI4 port. The pins of chains 0 to 15 are on the east edge with ``scan_en`` and ``test_mode``. ``test_mode`` must be
held low in ``func`` and ``bist`` and high in ``shift``. ``scan_en`` must be held low whenever ``test_mode`` is low, and it may
change only between shift and capture. A change must come after a rising edge of the shift clock, within 450 ps of
that edge's arrival at the port registers, and the next rising edge of either clock must come at least 11 core periods
(10 ns) after that edge. Stopping both clocks around the change meets this at any clock phase. The block times it in
``shift`` with a 450 ps input budget, and in ``func`` gives its paths 11 core periods on that rule. Scan data moves only in ``shift``, so in ``func`` the block checks only hold on the scan
pins, and the chip need not time them at speed. In test mode
the reset ports reach the logic directly, so the pattern generator controls them. The block has three timing modes,
each with its own SDC: ``func``, ``shift`` (both clocks at 100 MHz) and ``bist`` (memory BIST at speed).

Memory BIST
-----------

BIST tests all 36 SRAMs with March C- at speed. To run it:

1. Let all streams retire and allow time for their park spills to finish. The engine sends no packet when it
   becomes idle, because it sends no status packets while no slot is active or reserved.
2. Send a BIST start packet on the feature stream. ``tready`` stays low while the test runs.
3. Read the BIST result packet on the result stream. It holds one pass bit for each SRAM and an all-passed bit.

On the final netlists of the top and its eight slices in one gate-level simulation, all 36 pass bits read 1, and a
fault planted in one SRAM drops exactly its own bit (bist-gate-3 on top-route-14 and slice-route-5, ``make check-bist-gate``). The test takes 10,269
core cycles (9.3 us at 1.1 GHz). The result header carries the pass bits in ``[99:64]`` and the all-passed bit in
``[100]``: pass bits 0 to 3 are the top's four activation columns, and bits 4 + 4s to 7 + 4s those of slice s
(weight buffer 0, weight buffer 1, cell state, hidden state), as Herse-LSTM interface (Results) gives them.

A BIST start that arrives while the engine is busy is refused, and no BIST result packet follows. The refusal is
flagged in a status packet, at once if no slot is active or reserved, and otherwise before the next timestep
(Herse-LSTM interface, Timesteps). BIST leaves the SRAM contents undefined and discards the loaded weight tiles, so the
next stream starts from fetched tiles and a zero state as usual.

Power
-----

VDD and VSS bumps alternate on a 50 um checkerboard over the whole block. A bump sits wherever (25 + 50i, 25 + 50j) um
from the lower left corner falls inside the outline, VDD where i + j is even, which gives 13 x 7 = 91 sites, 46 VDD
and 45 VSS. The sign-off and flat IR analyses assume all 91. M8 and M9 inside the block carry power only. The static
IR limit of 3% per rail at 1.25 times power-virus power is counted from the bumps, so the drop in the package and the
chip's supply comes on top of it. Our estimate of virus power is about 340 mW (1.7 W/mm2), of which the SRAMs take
125.6 mW. With the slice's measured virus power and the top's power from the workload on its routed layout, with the
SRAMs at their specified power, the flat static drop at 1.25 times that is 1.01% on VDD and 0.93% on VSS (flat-ir-18
on top-route-14 and slice-route-5). Per-rail maps of that run come with the hand-off (Herse-LSTM IR hand-off). The
SRAM figures rest on their typical-only model and are estimates.

Hand-off views
--------------

``make signoff`` builds these for ``herse_slice`` and ``herse_top`` from a clean checkout, in
``build/flow/LEVEL/views/``, from the level's final database (``6_final.odb``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``LEVEL.gds``
     - the flow's stream-out of the routed layout, merged with the cells' and SRAMs' GDS; the top's holds the
       slice's GDS under each ``u_slice`` instance
   * - LEF
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with its pins and power pins
   * - Liberty timing model
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
     - ``write_timing_model`` with the final SPEF and propagated clocks, one OpenROAD session a corner (SS 0.63 V
       100 C, FF, TT), from the functional SDC with the driving cell taken off the clock ports (``views.sdc``),
       since the model would count it into every arc
   * - gate-level netlist
     - ``LEVEL.v``
     - the final netlist, with fill and tap cells
   * - SPEF
     - ``LEVEL.spef``
     - OpenRCX on the final database with the platform's extraction rules and our via resistances. The platform
       has one set of extraction rules, so there is one extraction corner, and every timing corner reads it.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``; ``LEVEL.sdc``
     - the three modes' constraints as the level is signed off with them; ``LEVEL.sdc`` is the flow's final SDC,
       the functional mode with the flow's own additions (at the top, the 320 ps transition limit on the design
       that the mend stage sets)

The hand-off also holds the per-rail IR maps at 1.25 times virus power and the BIST simulation result on the final
netlist. The SRAM models in the kit are abstract and have one typical timing table, so all timing figures through an
SRAM are estimates.

The Liberty views are scalar models from ``write_timing_model``, and they are optimistic in two ways that the
integrator should know. The model leaves the SDC's derates out of its arcs: the slice's view came out identical with
and without its ``set_timing_derate`` lines (slice-pins-1, ``runs/slice_pins.rst``). The top's view is written by the
same command, so its setup and hold arcs lack the 5% on-chip variation on the top's own clock and data paths, which
at about 520 ps of insertion is of the order of 30 ps; this was not measured at the top. The model also takes each
input at one sharp edge. Inside the engine this matters for the slice, whose inputs feed hold cells first: measured
flat against its view, every slice input of the routed top is 8 to 85 ps worse (median 36 ps), and more so with a
slower edge. The top holds the nets into the slices to the library's 320 ps at SS in its mend stage, and flat timing
with both netlists is the check that sees the real paths (see the README's open items). At the chip, we recommend
timing the block's ports with the derate margin above added to the view's setup and hold values, or flat with the
delivered netlists and SPEF.

State of sign-off
-----------------

Release 1.0 was built by ``make signoff`` from an empty build folder at 6537667 (clean-2), and its top is byte for
byte the database of record, top-route-14. The slice ends its release run in SIGNOFF PASS. The top passes every
check but the RTL comparison, which has failed only in runs where a loaded machine sent it on to its second read,
and which passed on the same database in top-signoff-14b. The project's own scripts pass on the pair but flat timing, which misses
setup by 27.1 ps at SS into one slice input. Herse-LSTM release 1.0 gives each run and every item still open.
