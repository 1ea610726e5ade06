Herse-LSTM specification
========================

Herse-LSTM runs one 512-unit LSTM layer for up to 32 independent utterance streams, in ASAP7 at 1.1 GHz. It is one
of four engines in the transcription ASIC of a call-center inference card. Weights and activations are INT8 and the
cell state is 16 bits. Every stream in the batch steps through the same timestep, so each weight tile we fetch from
card memory serves up to 32 streams before it is replaced.

The block has two levels. Eight copies of the hardened slice ``herse_slice`` each own 64 hidden units, and they sit in
two rows of four on either side of a spine that holds the scheduler top ``herse_top``. The top fetches weight tiles
over a 256-bit AXI4 master, keeps each stream's input and previous hidden vector, and broadcasts one activation word a
cycle to all slices. Everything visible at the ports (packets, memory layout, arithmetic, reset rules) is specified in
Herse-LSTM interface, and the inside of the units in Herse-LSTM microarchitecture.

Operation
---------

A weight tile holds one hidden unit's four gate rows (i, f, g, o) over 1,024 columns, the 512 inputs followed by the
512 previous hidden values. It fills the 256 rows of a 256x128 SRAM, four columns of all four gates to a row.

A timestep runs unit-major. For each of its 64 units a slice takes one pass over the unit's tile for each stream in
the batch. With 8 MAC lanes (four gates by two columns) a pass takes one 16-bit activation word (two INT8 columns of
one stream) each cycle and one weight row every second cycle, so it takes 512 cycles. All eight slices work on the same
unit index and the same stream in the same cycle, because they share the broadcast word. At the end of a pass the
accumulators move to a holding register, and the gate unit has the next 512 cycles to requantize, apply the
nonlinearities and update the stream's cell and hidden state, which takes it 59 to 72 cycles. Meanwhile the tile fetch
engine loads the next unit's tiles into the idle one of the two ping-pong weight buffers.

Between timesteps the top copies the new hidden vectors from the slices into its activation SRAMs, sends them on the
result stream, admits and retires streams, and starts the next timestep with the active streams whose frames have
arrived. Streams that are checkpointed spill their state to card memory while they run, and a parked stream can later
resume in any free slot.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - top
     - stream table
     - 32 slots, looked up by stream identifier
   * - top
     - batch former
     - admission, retirement, the ordered list of active slots, spill and fill requests
   * - top
     - tile fetch engine
     - the AXI4 master for tile, bias and fill reads and spill writes, and the crossing FIFOs
   * - top
     - activation broadcast
     - four 256x256 SRAMs, refill, pass sequencer, broadcast and column registers
   * - top
     - configuration decoder
     - splits configuration, BIST and frame packets from the feature stream
   * - top
     - BIST controller
     - March test of the four activation SRAMs, starts the slices and collects their results
   * - slice
     - slice control
     - pass commands, ping-pong select, state addressing
   * - slice
     - MAC array
     - 8 lanes with operand, product and 32-bit accumulator registers, holding register
   * - slice
     - gate unit
     - reduction, requantization, sigmoid and tanh, cell update
   * - slice
     - state port
     - shares the single-port cell- and hidden-state SRAMs between the gate unit, spill, fill and hidden readout
   * - slice
     - BIST controller
     - March test of the slice's four SRAMs

The estimates are 24,000 cells per slice and 16,000 in the top (208,000 in all), with 36 SRAMs. The top may land
nearer 25,000 cells once port registers, crossing FIFOs and hold buffers are in, and the spine has room for that.

Sizes and margins
-----------------

``LANES`` is 8. The customer's specification estimates 24,000 cells a slice and accepts 8 to 24 lanes, and we take the
lane count that lands nearest the estimate. At the first synthesis the slice came to 32,928 cells with 16 lanes and
23,536 with 8 (run record Slice: first synthesis and lane count). Throughput scales with the lane count, and so does the
goal. 16 stays a legal value of the parameter, and the figures for it are given in parentheses below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - pass
     - 512 cycles (256)
     - 1,024 columns, two a cycle
   * - full-batch timestep
     - 1,048,576 cycles (524,288), 953 us
     - 64 units x 32 streams x 512 cycles, plus the boundary
   * - throughput goal
     - 1,059,062 cycles a timestep (529,531)
     - 1% over the full-batch timestep (the customer's 524,288 cycles at 16 lanes, in proportion)
   * - boundary budget
     - 10,486 cycles (5,243)
     - that 1%
   * - tile bandwidth at full batch
     - 2.2 GB/s (4.4)
     - eight 4 KB tiles every 32 x 512 = 16,384 cycles
   * - AXI4 read bandwidth
     - 25.6 GB/s
     - 32 bytes at 800 MHz
   * - fill bus
     - 17.6 GB/s
     - one 128-bit word a core cycle, shared by the eight slices
   * - fill time ``T`` of one unit
     - about 2,100 cycles
     - 8 x 256 rows and 8 bias words on the fill bus, plus the first read latency
   * - timestep of ``N`` streams
     - ``64 x max(512 N, T)`` cycles (``64 x max(256 N, T)``)
     - a unit starts when all eight tiles are loaded

At full batch the tiles need about 9% of the AXI4 read bandwidth, and a unit's tiles arrive long before the unit
starts. The fill bus, not the AXI4 port, sets the fill time. Eight tiles are 1,032 beats on the NoC, about 1,420 core
cycles, against 2,056 words on the fill bus.

Small batches wait for tiles. For one stream, and for any batch of up to four, a timestep takes about
64 x 2,100 = 134,400 cycles instead of 64 x 512 N. From five streams on the MAC array is the limit again
(64 x 2,560 = 163,840 cycles for five). With 16 lanes the turn came at nine streams.

The boundary budget must hold everything between the last pass of one timestep and the first pass of the next. It
covers the gate unit's last pass, the 2,048 hidden-row reads from the slices into the activation SRAMs over one
refill lane of state requests, the 32 result packets of 33 beats, which ride on those reads, and the status packet.
The workload run measures it at 6,163 cycles of the 10,486 budget at full batch, on the RTL of 499c47b. Most of it is
the refill, which reads the rows one request at a time.

The boundary, refill included, does not depend on the lane count, so at 8 lanes its share of a timestep is half of
what it was at 16 (about 0.6% against 1.2%). The measured figure is the workload run's ``FIGURE timestep_cycles``.

The next unit-0 tiles are loaded during unit 63, because buffer 0 is released after unit 62. The new timestep
therefore adds no fill time.

A lane adds 512 products (256 at 16 lanes) of at most 2^14 in magnitude, so its sum of products fits in 25 bits (24 at
16 lanes), and all 1,024 products of one gate together in 26. The 32-bit accumulator therefore never wraps on products.
Only a bias close to the ends of the 32-bit range can wrap it, and the interface defines that sum as wrapping.

The fakeram Liberty gives 218 ps from clock to read data, in one typical table. With the 10% derate on the fakeram
views that is 240 ps, which leaves 909 - 27 - 240 = 642 ps for the wire and the setup of the capturing register. An
SRAM output therefore goes straight into a register, with no logic in between. This figure rests on the abstract SRAM
model and is an estimate.

The accumulate loop closes in one cycle, as the customer's specification (Known risks) requires:
``acc <= (first ? bias_or_zero : acc) + product``, a 32-bit add with an operand select.

Floorplan
---------

Slice
^^^^^

.. list-table:: Slice SRAMs (sizes from the kit's LEF)
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - count
     - area (um2)
   * - weight buffers
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,809
   * - cell state
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1
     - 1,404
   * - hidden state
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 702
   * - total
     -
     -
     - 4
     - 4,916

The customer's specification sets slice utilization (cells and macros over core) at 53%. The 24,000 estimated cells
come to about 3,000 um2 after repair (0.125 um2 a cell on average). With the SRAMs that is about 7,900 um2, so the
core needs (4,916 + 3,000) / 0.53 = 14,940 um2. We take 146 x 103 um (15,038 um2, 52.6% at the estimate). The flow
recomputes the width from the synthesized area at 53% and keeps the core height at 101.52 um, because two slices and
the spine must fit the top's height. Built at 8 lanes, the slice's core came to 144.2 x 101.5 um (die 146.3 x
103.7 um), the planned size, where 16 lanes had needed 164.3 um of width.

The SRAM pins are on one vertical edge in M4, so the macros stay in R0 or MY. The two weight buffers stand 84 um tall
with their pins facing each other across the MAC array, and the array sits next to the port edge where the activation
words arrive. The cell- and hidden-state SRAMs face the gate unit. The macros block M1 to M4 only, and slice signals
cross them on M5 and M6.

All slice ports are on the south edge, from local x = 40 um to the east end. The first 40 um stay free of pins, and
the clock pin sits at the middle of the pin range. The 355 pins (371 at 16 lanes, whose activation word is 16 bits
wider) sit at a pitch of 0.288 um, which is about one M5 track in six.

Top
^^^

The top is 635.8 x 342.36 um, close to 2:1. The flow derives the outline from the slice's size. Each row holds four
slices with channels of just under 12 um (4 x 147.258 + 3 x 11.988 = 625.0 um), the spine between the rows is 124.2 um
tall (2 x 103.68 + 124.2 = 331.56 um), and a 5.4 um edge goes all round. The plan's spine of 100 um left the
east-west buses too few tracks beside the activation SRAMs, which block M1 to M4 over 84 um of its height. The first
global route overflowed there, and the taller spine gives the band beside each SRAM 40 um instead of 16. The northern row is placed R0 and the southern
row MX, which keeps x. Both rows therefore face the spine and have their pin-free end to the west. A column is one slice
of each row, numbered 0 to 3 from west to east.

::

      west                             clk_core                             east
      +-------------+   +-------------+   |   +-------------+   +-------------+
      | slice  R0   |   | slice  R0   |   |   | slice  R0   |   | slice  R0   |
      |     ======= |   |     ======= |   |   |     ======= |   |     ======= |
      +-------------+   +-------------+       +-------------+   +-------------+
  AXI4 [A0]  column 0   [A1]  column 1  broadcast [A2] column 2  [A3] column 3 streams
      +-------------+   +-------------+       +-------------+   +-------------+
      |     ======= |   |     ======= |       |     ======= |   |     ======= |
      | slice  MX   |   | slice  MX   |       | slice  MX   |   | slice  MX   |
      +-------------+   +-------------+       +-------------+   +-------------+

``=======`` marks a slice's pin range, and ``[Ak]`` is the activation SRAM of column k. Each 33.25 x 84 um SRAM stands
in the spine in front of the pin-free ends of its column's two slices and holds the entries of slots 8k to 8k + 7. It
is placed MY, so its pins face east toward the column registers. The rest of the spine in front of the slice pins
carries the column registers, the port registers of the slices' buses, the buses themselves and the clock taps. The
broadcast register and pass sequencer sit at the spine centre.

The AXI4 master, the NoC clock domain and the tile fetch engine hold the west end of the spine. The configuration
decoder and both streams hold the east end. The top's ports lie on the spine's 124 um of the east and west edges,
because the slice rows reach to within 6 um of the die edge. That puts the 666 AXI4 pins, ``clk_noc``, ``rst_noc_n``
and the NoC scan pair on the west edge (one signal every 0.18 um, on M4 and M6), and the 390 stream pins, ``rst_core_n``,
``scan_en``, ``test_mode`` and the 16 core scan pairs on the east edge. ``clk_core`` enters at the middle of the north
edge (x = 317.9 um), in the central channel.

The activation word leaves the broadcast register and reaches the MAC operand registers of all slices in four cycles,
the same in each, as the customer's specification (Known risks) requires.

.. list-table:: Broadcast stages
   :header-rows: 1

   * - cycle
     - register
     - where
   * - 0
     - broadcast register
     - spine centre
   * - 1
     - column register
     - spine, one for each column of two slices
   * - 2
     - input register
     - slice, at its port edge
   * - 3
     - lane fan-out register
     - slice, at the MAC array
   * - 4
     - MAC operand register
     - slice

One more register stage ahead of cycle 0 gathers the current stream's word from its column's SRAM, since the SRAMs are
spread over the four columns. Each column registers its address and enables next to its SRAM, so a read reaches the SRAM
one cycle after it is issued. That cycle lies ahead of the broadcast register as well, outside the fixed four cycles.
One write-data register serves all four SRAMs, with the BIST pattern mux ahead of it. The track count along the spine and the global-route overflow are checked at the first
top placement.

Clocking
--------

``clk_core`` runs at 1.1 GHz (909 ps) and ``clk_noc`` at 800 MHz (1,250 ps). The two are asynchronous.

``clk_core`` enters at the north edge and runs down the central channel to the spine centre. From there a balanced
trunk on M6 and M7 feeds four column taps. Each tap sits across the spine from the clock pins of its column's two
slices and also serves the top registers near it. The customer's specification caps insertion delay at 600 ps from the
block's clock port to every flop and SRAM clock pin, through the hierarchy, with skew within 100 ps. The trunk to the
farthest slice pin is about 450 um, and a slice spans about 180 um from its clock pin, so we share the budgets like
this.

.. list-table:: Clock budgets
   :header-rows: 1

   * - item
     - top
     - slice
     - reserve
     - total
   * - insertion delay (ps)
     - 280
     - 290
     - 30
     - 600
   * - skew (ps)
     - 40
     - 40
     - 20 (variation)
     - 100

The top's own registers and SRAMs are balanced to the latency measured on the routed slice, not to its budget.
Both levels balance their trees after the tree builder in the same way. Buffers whose only load is another tree cell
close by, and the root buffer below each clock gate, are taken out, so that every branch starts as early as the
builder made it. Then the tree is padded from the port down: a tree cell whose whole subtree ends earlier than the
latest sink by at least one pad gets pads ahead of its clock input, and sinks of one net that are still early get a
chain of pads of their own. The slice does this at SS (``flow/herse_slice/clock_balance.tcl``). The top does it at SS
and FF at once and counts each slice clock pin as late as the slice's latest register behind it, 270 ps at SS and
161 ps at FF on the routed slice (``flow/common/clock_balance.tcl``). Before that, the top's flow moves each leaf
buffer to the centre of its registers, builds the slice branch (a trunk down the central channel, the spine, a tap per
column and a buffer beside each slice pin), and gives the register tree a buffer of its own beside the port. No step
names an instance, so a rebuilt tree runs unchanged. After routing, the post-route stage reads the extracted arrivals
at SS and FF and takes out single-load buffers above late branches or puts a delay buffer ahead of early leaves and
gates, where no near-critical setup or hold path loses slack (``flow/herse_top/clock_eco.py``). Registers more than
30 um from their leaf buffer get a leaf buffer of their own. The routes of the changed clock nets keep no non-default
rule: the tree's double spacing is taken off every clock net before the post-route stage routes, since the router
applied it to the vias that the first route had dropped on clock pins beside the supply rails and could not clear
them. Registers that are still later than the port window after that stage get an earlier feed of their branch in the
mend stage: its first buffer moves to a net up to three stages higher on the same branch, where the new wire is no
longer than the one it replaces, with setup and the hold of the paths they launch settled before the edit
(``flow/herse_top/port_skew.tcl``). The mend stage can also take listed buffers out of the routed tree
(``flow/herse_top/clock_trim.tcl``, proposed by ``make clock-trim-plan``). top-route-11 took twelve out that way;
the list is now empty, since the tree is balanced before routing.
``clk_noc`` serves only the west end of the spine.

The port budgets are the integrator's timing contract. Sign-off sets each port's delays against the register nearest
the mean clock arrival of the top's own registers, since it times the slices as blocks. Our flat timing script takes
every register of the engine into that mean, and the slices' 24,000 registers arrive earlier than the top's 9,500, so
at FF its reference lay 11 ps earlier on top-route-11 and about 28 ps on top-route-5b. The budgets must hold against
both references, so after routing every path from an input port keeps 30 ps more hold than the other paths
(``TOP_ECO_PORT_HOLD_EXTRA_PS``). The delay cells for it sit in front of the register or slice input that ends the
path, where they cost no other path setup.

Clock gates (``herse_clock_gate``) sit on each SRAM clock, the weight buffers' bias registers, the holding register,
the gate unit and the BIST logic in the slice. The reset is ORed into every enable that gates flops, so gated flops see
the reset, and the BIST select into the BIST gate. An SRAM's gate opens on the macro's chip enable behind the BIST
multiplexer, so BIST reaches every SRAM and a weight buffer's gate opens for fill writes as well as reads.
Synthesis maps every gate to the weakest ICG. Before the clock tree is built the flow swaps them for LVT cells,
``ICGx5`` on SRAM clocks and ``ICGx2`` everywhere else, because an ``ICGx1`` drove an SRAM clock pin with 392 ps of
slew at SS. The top also
gates its wide data registers (crossing-FIFO entries, the state mover's slot table and beat buffers, the refill's
queues, stream identifiers and state request registers) instead of giving every bit an enable multiplexer. These hold
data only and need no reset term. ``test_mode`` forces all gates open. Herse-LSTM microarchitecture lists the slice's
gates.

The clock domains meet only in the crossing FIFOs of ``herse_noc_bridge``, and in the level signals of its reset
handshake. The FIFO pointers cross in Gray code through ``herse_sync2``, and the path into the first synchronizer flop
is held under one ``clk_core`` period with a maximum delay, so that the Gray code keeps its one-bit steps at the far
side. The AXI4 master lies wholly in the NoC domain.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - use
   * - ``func``
     - ``clk_core`` 909 ps, ``clk_noc`` 1,250 ps
     - normal operation with ``test_mode`` low, and the BIST select in the SRAM wrappers left free so that its paths
       are timed
   * - ``shift``
     - both clocks at 100 MHz
     - scan shift and capture with ``test_mode`` high, and ``scan_en`` timed as an input of the shift clock
   * - ``bist``
     - as ``func``
     - memory BIST at speed with ``test_mode`` low, and the wrapper select held by case analysis

Test
----

Scan is full. Each chain keeps to one clock domain and holds fewer than 2,500 flops, which shifts in 25 us at 100 MHz.
A slice has two chains. The top joins the 16 slice chains into its 16 core-domain chains and shares its core flops out
among them in equal parts, so each top chain holds one slice chain and a sixteenth of the top's core flops. The
NoC domain has chain 16 of its own, which gives 17 scan ports. That chain holds every flop on ``clk_noc``: the AXI4
master's request registers (address, length and write data), the read-data FIFO, whose four 258-bit entries are the
read port registers, the NoC halves of the other FIFOs with their pointers and synchronizers, and the handshake. The scan
shift simulation counts it on each netlist. It held 2,477 flops on the placed top before the read-data FIFO went from
eight entries to four, close to the 2,500 limit, and fewer since. Chain 16 is clocked by ``clk_noc`` in every mode, and its
two ports are on the west edge next to the NoC domain. The ports of the 16 core chains stay on the east edge.

``scan_en`` and ``test_mode`` are buffered only, never registered, because a scan flop on them would load chain data
into them during shift. ``scan_en`` is held low in functional operation and changes only between shift and capture, at
the 100 MHz shift clock. The top's ``func`` constraints therefore give its paths 11 core periods (one shift period), and
``shift`` times it as an input with the 450 ps budget. At the top it reaches about 9,700 SE pins across the die, which no at-speed budget serves.
Inside a slice it is also timed at speed. Scan data moves only in ``shift``, so in ``func`` only hold is checked on the
scan ports. The reset synchronizers are bypassed in test mode, since no ASAP7 scan flop has an asynchronous
reset.

A BIST controller in the top and one in each slice run March C- on all 36 SRAMs. BIST is started by a packet on the
feature stream and accepted only when the engine is idle (see Herse-LSTM interface, Configuration and BIST). It reports
one pass bit per SRAM. The customer's specification requires it to pass in simulation on the final netlist for every
SRAM. The SRAM wrappers hold the BIST multiplexer, whose select changes only while chip enable is low.

Resets
------

Each reset port, ``rst_core_n`` and ``rst_noc_n``, has a synchronizer (``herse_reset_sync``) that asserts at once and
releases on its own clock. The logic takes the synchronized reset synchronously, and each handshake output at a port
is gated by a synchronized reset, so no port takes a transfer from the first moment of reset. The stream handshakes
(``s_axis_feat_tready`` and ``m_axis_hid_tvalid``) sit at the east end, far from the bridge, so they have a second
core reset synchronizer of their own there. Both clocks must run during reset, because
the synchronous reset and the handshakes below need clock edges. The top registers the core reset once before it
spreads, so the top's units leave reset one cycle after the bridge releases it. Each slice's ``rst_n`` comes from a
reset synchronizer of its own in the top, which ``rst_core_n`` or the top's reset asserts at once, so a slice is in
reset from power-up and never runs a cycle on random state. The synchronizer releases on the core clock two cycles
after the top's units, and the slice's reset is held for at least the eight cycles that a slice needs.

A reset of either domain clears both sides of all crossing FIFOs through a request and acknowledge handshake, and
neither side leaves reset before the other has acknowledged. A cleared pointer on one side can otherwise change two
Gray bits at once under the other side's synchronizer, or be compared with the other side's stale pointer. Because of
the handshake the order of the two resets is free. Either can be asserted or released in any cycle relative to the
other, and the handshake orders the release.

A core reset alone must not break the AXI4 protocol on the NoC, which has not been reset. The NoC side therefore
drains before it acknowledges. It takes no new request, holds each presented one until its handshake, takes all
outstanding responses, and only then clears its FIFO side. Writes are single beats whose AW and W are presented
together, so no write is ever left half presented. ``s_axis_feat_tready`` stays low until that is done and the slices
have left reset. After a NoC reset alone the core side keeps its streams and reissues each transfer that had no
response, by the rules in Herse-LSTM interface (Resets).

The interface requires each reset to be held for 32 cycles of ``clk_noc`` (40 ns, 44 cycles of ``clk_core``). That
length covers what a reset must clear while it is asserted, with margin.

.. list-table:: What the minimum reset length covers
   :header-rows: 1

   * - item
     - length
   * - release through the two synchronizer flops
     - 2 cycles of the reset's own clock
   * - core reset through the top's register and the two flops of the slice's reset synchronizer in the top, then
       held in the slice
     - 3 + 8 cycles of ``clk_core`` (10 ns)
   * - one round of the crossing FIFO reset handshake without traffic, request and acknowledge each through two flops
     - 11 to 12 cycles of ``clk_noc``, about 14 at worst
   * - drain of the NoC side after a core reset alone
     - not covered, because it depends on the NoC

The drain can outlast any fixed length, so the acknowledge waits for it instead, and the core domain stays in reset and
``tready`` low after the release until it is done. In simulation with a slave that was ready 70% of the time the drain
took 213 cycles of ``clk_noc``, and 992 at 15%. The bench tests each reset at exactly 32 cycles of ``clk_noc``, alone
and together, from a random state and at every phase of a word crossing.

Power grid and IR
-----------------

VDD and VSS bumps alternate on a 50 um checkerboard over the whole block. A bump sits wherever (25 + 50i, 25 + 50j) um
falls inside the 635.8 x 342.36 um outline, VDD where i + j is even, which gives 13 x 7 = 91 sites, 46 VDD and 45 VSS.
Each rail has one bump per 5,000 um2, and its nearest neighbour on the same rail is 71 um away. We model a bump as
source points on its net's M9 straps within a 20 um square landing pad.

M8 and M9 carry power only and form a dense mesh of wide straps with both nets under each pad. The top connects M8 to
the slices' M7 pins and runs M7 straps in the spine and the channels. Inside a slice the grid is M1 and M2 rails, M5
and M6 straps, and M7 straps that are the slice's power pins. The straps are denser over the MAC array and at the SRAM
supply pins, and the bus tracks on M5 and M6 are planned around them.

The customer's specification allows 3% static drop per rail at 1.25 times power-virus power. Drop scales with
current, so that is 2.4% at the power that is measured.

.. list-table:: IR budget at measured power (TT, 0.7 V)
   :header-rows: 1

   * - level
     - share
     - mV
   * - slice, from its M7 pins
     - 0.5%
     - 3.5
   * - top, from the bumps to the slice pins and top cells
     - 1.9%
     - 13.3
   * - total (3% at 1.25 times)
     - 2.4%
     - 16.8

A hot spot is a place where the flat drop at 1.25 times virus power passes 80% of the 3% limit (2.4%), or where one
level's own drop passes 80% of its share (0.5% in the slice, 1.9% at the top, both at 1.25 times). We keep the last
20% back because the static analysis does not see everything. The SRAMs have only a typical model, the top's cells
draw the power of the workload rather than of a virus run of their own, and the slice's virus run covers 16,724
cycles. A hot spot is cleared at its cause (straps or vias at an SRAM's supply pins, the strap pitch over the MAC
array, or a clock buffer or dense cluster moved out), and the change is judged by its before-and-after drop and by
the M5 to M7 tracks that it takes from the buses at the slice's port edge and in the spine. ``make check-flat-ir``
lists the hot spots of each rail, or the highest places where there is none.

We estimate virus power at about 1.7 W/mm2, which is 340 mW over the block and 425 mW at 1.25 times. The SRAMs alone
take 125.6 mW with an access every cycle (3.5 mW per 256x128, 2.2 mW per 256x64 and 6.0 mW per 256x256). A static IR
run of the top mesh with slice current maps is made before the slice's M7 pins are fixed. The bump map is fixed, so
if that estimate stays over budget, power has to come down. ``signoff`` adds the specified SRAM power to the fakeram
Liberty's clock-pin power, so its figure is conservative. Our flat analysis uses the specified figures alone and
checks the sum of both levels at 1.25 times. These power figures are estimates until the workload activity is
measured.

Throughput
----------

The customer's specification sets 524,288 cycles for a full-batch timestep at 16 lanes and lets throughput scale with
the lane count. With the 1% for the boundary, a full-batch timestep must take at most 1,059,062 cycles at 8 lanes
(529,531 at 16). The bench's workload run measures it as the cycles between two status packets with 32 streams, random
weights and checkpointing on, and prints ``FIGURE timestep_cycles`` and ``FIGURE lanes``.

The delivered 8-lane build meets the goal with 1,054,691 cycles. A build with ``LANES = 16`` misses it: its first
full-batch timestep takes 530,411 cycles, 880 over, because unit 0 waits 937 cycles for its first tiles, and the
second takes 529,478 (lanes16-workload-1 in the run table, on the RTL of e092e37). The bench's ``FIGURE
timestep_cycles_at_16_lanes`` is the measured figure times the lane count over 16, so at 8 lanes it is a scaled
figure, not a measurement at 16 lanes.

RTL freeze and outlines
-----------------------

The RTL of both levels is frozen as last changed in commit ca736e0. From the freeze on, a change to ``rtl/`` names in
its commit the reason that calls for it: a report of a run, a finding of Herse-LSTM design review, or a failing test.
The slice's RTL is unchanged since the freeze. The top's RTL changed in commit 19d5d4d for five faults at its ports,
each shown by a bench run that fails on the RTL before it (``runs/top_rtl_faults.rst``).

The freeze rests on these results, each with its run in the run table:

- The slice went through its whole ``signoff run`` from its routed GDS and ended in SIGNOFF PASS (slice-signoff-3).
- The top went through its whole ``signoff run`` from its routed GDS (top-signoff-10). It ends in SIGNOFF OPEN, not
  PASS: the one item that fails, the RTL comparison, stands in the pending list. It passes when run alone, so its row
  is marked as a fault of the tool, and it calls for no RTL change.
- Line and branch coverage is at least 90% at both levels: 98.7% and 97.9% at the slice, 97.7% and 96.2% at the top.
- The project's own scripts run in ``make signoff``. The clock-tree and flat-timing scripts still fail: on the trees'
  insertion and skew, on one setup path into a slice, and on hold at input ports, where the flat script counts the
  port budgets from a mean clock arrival that takes in the slices' registers. None of these is a matter of the RTL.
  Since then, on top-route-11, the clock-tree script fails only at the slice's own skew share and the flat script
  only on hold at input ports, and top-signoff-11 ends as top-signoff-10 did.

The outlines are frozen with the RTL:

- Slice: 147.258 x 103.68 um die, 56.0% utilization routed (cells and macros over the core), against 53% with
  5 points of tolerance (slice-signoff-3, check-utilization).
- Top: 635.8 x 342.36 um die, with 11.958 um channels between slices (top-route-9, check-utilization).

Where this specification refines the plan
-----------------------------------------

The plan (Herse-LSTM architecture) was reviewed and fixed before this page was written. Working cases through it again
showed six faults, and the specification changes it in these places. Herse-LSTM interface and Herse-LSTM
microarchitecture carry the exact rules.

1. The gate unit reads and writes the cell-state row of a pass on every pass, as one indivisible read-modify-write at
   the state port, instead of reading a row once and writing it back after eight passes. A fill of a resumed stream
   into the same row between that read and that write would otherwise be lost when the held row was written back.

2. The checkpoint area is chosen per stream, as the area that does not hold the stream's latest complete checkpoint,
   instead of by timestep parity. Its completion word is cleared, and the clear acknowledged, before any state row is
   written. With parity, a stream that sits out one timestep writes over its latest checkpoint, and a reset in mid-spill
   leaves the old completion word over half-new rows, which looks valid.

3. The boundary also fills the hidden half of each joining slot's activation entry, from the slices' hidden-state
   SRAMs for a resumed stream and with zeros for a new one. The plan refilled only slots that had run, so a resumed
   stream started with the hidden vector of the slot's previous stream.

4. A frame is accepted only into an input buffer that holds no unused frame. Otherwise a stream that sends two frames
   ahead of the timestep that takes the first would lose that first frame.

5. On a core reset alone the NoC side keeps each asserted VALID and its payload until the handshake, and completes
   each write that it has presented, not only those whose address was accepted. The AXI4 protocol forbids withdrawing
   a VALID or changing a waiting beat. Every write is a single beat whose AW and W are presented together, so no beat
   is left unpresented and the strobes are always all ones. A completion word that was already presented is safe to
   send, because it is issued only after all state rows have their responses.

6. BIST and a configuration change discard the loaded tiles. An idle engine still holds the tiles it prefetched for
   unit 0, and BIST overwrites them with test patterns, while a new ``weight_base`` makes them stale. Either way the
   next timestep would use them while they are still marked loaded.

Herse-LSTM design review lists these six cases with the plan review's findings and the runs that cover them.
