Herse-LSTM integration notes
============================

Herse-LSTM is delivered as one hard block, ``herse_top``, about 632 x 316 um, that contains eight placed copies of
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
     - north, at x = 316 um
     - insertion delay inside the block at most 600 ps to every flop and SRAM clock pin, skew within 100 ps
   * - ``clk_noc``
     - 800 MHz (1,250 ps)
     - west
     - asynchronous to ``clk_core``, serves only the AXI4 master and the NoC side of the crossing FIFOs

The 600 ps cap is what the chip balances the engines and the NoC agents against, so the chip tree should reach the
``clk_core`` port of all four engines with equal latency. In scan shift both clocks are driven at 100 MHz.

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

``s_axis_feat_tready`` is held low while a frame has to wait for its slot's input buffer, while BIST runs, and after a
core reset until the engine is ready. The result stream's 33-beat packets and the status packet all leave at each
boundary before the next timestep starts, so a sink that holds ``m_axis_hid_tready`` low delays the engine. The
throughput goal leaves room for a short stall only (see Herse-LSTM specification, Sizes and margins). The result sink
must not wait for the feature stream to move, because a held frame waits for the boundary, and the boundary waits for
the result packets.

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
fault planted in one SRAM drops exactly its own bit (bist-gate-1, ``make check-bist-gate``). The test takes 10,269
core cycles. The bit order is given with that run's record in the project's run table.

A BIST start that arrives while the engine is busy is refused, and no BIST result packet follows. The refusal is
flagged in the next status packet, which comes only once a stream is admitted again. BIST leaves the SRAM contents
undefined and discards the loaded weight tiles, so the next stream starts from fetched tiles and a zero state as
usual.

Power
-----

VDD and VSS bumps alternate on a 50 um checkerboard over the whole block, the first at (25, 25) um from the lower left
corner, 78 sites in all. M8 and M9 inside the block carry power only. The static IR limit of 3% per rail at 1.25 times
power-virus power is counted from the bumps, so the drop in the package and the chip's supply comes on top of it. Our
estimate of virus power is about 340 mW (1.7 W/mm2), of which the SRAMs take 125.6 mW. With the slice's measured virus
power and the top's power from the workload on its routed layout, the engine draws 228 mW with the SRAMs at their
specified power, and the flat static drop at 1.25 times that is 1.41% on VDD and 1.08% on VSS (flat-ir-16). Per-rail
maps of that run come with the hand-off. The SRAM figures rest on their typical-only model and are estimates.

Hand-off views
--------------

The Makefile builds these from a clean checkout for both ``herse_slice`` and ``herse_top``.

.. list-table::
   :header-rows: 1

   * - view
     - for each level
   * - GDS
     - one file
   * - LEF
     - one file
   * - Liberty timing model
     - SS (0.63 V, 100 C) for setup and hold and FF for hold, each written in its own session
   * - gate-level netlist (Verilog)
     - one file
   * - SPEF
     - each corner
   * - SDC
     - ``func``, ``shift`` and ``bist``

The hand-off also holds the per-rail IR maps at 1.25 times virus power and the BIST simulation result on the final
netlist. The SRAM models in the kit are abstract and have one typical timing table, so all timing figures through an
SRAM are estimates.

State of sign-off
-----------------

See the README for what is signed off, which views are built today and which targets are still open. Until it
reports a pass at both levels, the figures on this page are targets, not results.
