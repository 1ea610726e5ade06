Herse-LSTM interface
====================

This page specifies everything that can be seen at the ports of ``herse_top``: the signals, the packets on both streams, the layout of weights, biases and stream state in card memory, the arithmetic, and the order of events wherever two requests can meet on one slot, buffer or address. The test bench is written from this page and the reference model (``model/herse_model.py``), and the two must agree with it bit for bit.

Ports
-----

All ports are active high unless the name ends in ``_n``. Every output leaves a register, and every input lands in a register, except ``scan_en`` and ``test_mode``, which are only buffered.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``clk_core``
     - 1
     - in
     - core clock, 1.1 GHz (909 ps)
   * - ``clk_noc``
     - 1
     - in
     - NoC clock, 800 MHz (1250 ps), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - core reset, asynchronous assertion, released on ``clk_core``
   * - ``rst_noc_n``
     - 1
     - in
     - NoC reset and ARESETn of the AXI4 master, released on ``clk_noc``
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - high in ``shift`` and low in ``func`` and ``bist``, opens every clock gate and bypasses the reset synchronizers when high
   * - ``scan_in``
     - 17
     - in
     - scan chain inputs, chains 0 to 15 in ``clk_core``, chain 16 in ``clk_noc``
   * - ``scan_out``
     - 17
     - out
     - scan chain outputs, driven low in functional RTL and stitched after placement

.. list-table:: Feature and configuration stream (AXI4-Stream slave, ``clk_core``)
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``s_axis_feat_tdata``
     - 256
     - in
     - beat data
   * - ``s_axis_feat_tvalid``
     - 1
     - in
     - beat valid
   * - ``s_axis_feat_tlast``
     - 1
     - in
     - last beat of a packet
   * - ``s_axis_feat_tready``
     - 1
     - out
     - beat accepted when high together with ``tvalid``

.. list-table:: Result stream (AXI4-Stream master, ``clk_core``)
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``m_axis_hid_tdata``
     - 128
     - out
     - beat data
   * - ``m_axis_hid_tvalid``
     - 1
     - out
     - beat valid
   * - ``m_axis_hid_tlast``
     - 1
     - out
     - last beat of a packet
   * - ``m_axis_hid_tready``
     - 1
     - in
     - beat accepted when high together with ``tvalid``

The memory master is an AXI4 master on ``clk_noc`` with 40-bit addresses and 256-bit data. It uses one transaction ID, so the ID signals are left out, and responses return in order on each channel. Every burst is INCR (``m_axi_arburst`` and ``m_axi_awburst`` are ``2'b01``) of 32-byte beats (``*size`` is ``3'd5``), and no burst crosses a 4 KB boundary. Every write is a single beat (``m_axi_awlen`` is 0), whose AW and W are raised in the same cycle and each held until its own handshake, and its strobes are all ones. Up to 16 read bursts and 16 write bursts can be outstanding.

.. list-table:: Memory master (AXI4, ``clk_noc``)
   :header-rows: 1

   * - port
     - width
     - dir
   * - ``m_axi_araddr``, ``m_axi_awaddr``
     - 40
     - out
   * - ``m_axi_arlen``, ``m_axi_awlen``
     - 8
     - out
   * - ``m_axi_arsize``, ``m_axi_awsize``
     - 3
     - out
   * - ``m_axi_arburst``, ``m_axi_awburst``
     - 2
     - out
   * - ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_wlast``
     - 1
     - out
   * - ``m_axi_arready``, ``m_axi_awready``, ``m_axi_wready``
     - 1
     - in
   * - ``m_axi_wdata``
     - 256
     - out
   * - ``m_axi_wstrb``
     - 32
     - out
   * - ``m_axi_rdata``
     - 256
     - in
   * - ``m_axi_rresp``, ``m_axi_bresp``
     - 2
     - in
   * - ``m_axi_rlast``, ``m_axi_rvalid``, ``m_axi_bvalid``
     - 1
     - in
   * - ``m_axi_rready``, ``m_axi_bready``
     - 1
     - out

Arithmetic
----------

Weights, inputs and hidden values are signed INT8. A hidden value ``h`` stands for ``h/128``. The cell state ``c`` is signed 16-bit with 12 fractional bits (Q3.12), so it covers -8 to just under 8.

For hidden unit ``j`` and a stream with input ``x`` (512 values) and previous hidden vector ``h`` (512 values), the activation vector is ``a = x`` followed by ``h``, 1,024 values. For each gate ``g`` in order i, f, g, o the engine computes

``z_g = bias_g + sum over n of W_g[n] * a[n]``

in 32-bit two's complement, wrapping on overflow. The engine forms the sum in partial sums, one per lane of the gate (two at 8 lanes, for even and odd ``n``), with the bias in the first. Because every sum wraps, the grouping does not change the result.

Each gate has its own shift ``s_g`` from 0 to 31. Requantization gives

``q_g = sat16((z_g + r) >> s_g)``, where ``r = 2^(s_g - 1)`` for ``s_g > 0`` and 0 otherwise,

with the addition in 33 bits, an arithmetic right shift, and saturation to -32768 to 32767. ``q_g`` is Q3.12.

The sigmoid is the piecewise-linear function below, applied to ``m = min(|q|, 32767)`` in Q3.12 and giving a Q3.12 result from 0 to 4096. Divisions by powers of two are right shifts that drop the remainder.

.. list-table:: Sigmoid segments (``m`` in Q3.12, 4096 = 1.0)
   :header-rows: 1

   * - range of ``m``
     - ``p(m)``
   * - ``m >= 20480`` (5.0)
     - 4096
   * - ``9728 <= m < 20480`` (2.375 to 5.0)
     - ``m/32 + 3456``
   * - ``4096 <= m < 9728`` (1.0 to 2.375)
     - ``m/8 + 2560``
   * - ``m < 4096``
     - ``m/4 + 2048``

``sigma(q) = p(m)`` for ``q >= 0`` and ``4096 - p(m)`` for ``q < 0``.

Note that the segments do not meet at ``m = 9728``: ``p(9727) = 3775`` and ``p(9728) = 3760``, a small step down. The other two joins are continuous. The engine and the model follow the segments exactly, step included.

The hyperbolic tangent uses the same segments: ``tanh(q) = 2 * sigma2(q) - 4096``, where ``sigma2`` is ``sigma`` evaluated with ``m = min(2|q|, 65535)``. It lies between -4096 and 4096.

The gates are ``i = sigma(q_i)``, ``f = sigma(q_f)``, ``g = tanh(q_g)`` and ``o = sigma(q_o)``. With the previous cell state ``c``,

``c' = sat16((f * c + i * g + 2048) >> 12)``

``h' = sat8((o * tanh(c') + 65536) >> 17)``

where ``sat8`` saturates to -128 to 127 and every product and sum is exact (at least 40 bits) before the shift. A stream's first timestep after admission uses ``c = 0`` and ``h = 0``.

Card memory layout
------------------

Addresses are byte addresses. All structures below are little-endian: byte 0 of a 32-byte beat is ``rdata[7:0]``.

Weight tiles
^^^^^^^^^^^^

Hidden unit ``j`` is owned by slice ``j / 64`` as its local unit ``u = j mod 64``. The tile of local unit ``u`` in slice ``s`` is 4,096 bytes at ``weight_base + (u * 8 + s) * 4096``, so a unit's eight tiles are contiguous. Tile row ``r`` (0 to 255) is the 16 bytes at offset ``16 r``, and its byte ``4 g + k`` is ``W_g[4 r + k]`` for gate ``g`` (0 = i, 1 = f, 2 = g, 3 = o) and column phase ``k``. Columns 0 to 511 multiply the input and 512 to 1023 the previous hidden vector.

Biases
^^^^^^

The bias entry of local unit ``u`` in slice ``s`` is the 32-byte beat at ``bias_base + (u * 8 + s) * 32``. Bytes ``4g`` to ``4g+3`` hold ``bias_g`` as a signed 32-bit value, and byte ``16 + g`` holds ``s_g`` in its five low bits. Bytes 20 to 31 are not read.

Stream state
^^^^^^^^^^^^

Each stream has a state base address ``state_base``, 4 KB aligned, given in its frame header. It holds two checkpoint areas, area 0 at ``state_base`` and area 1 at ``state_base + 2048``. An area holds:

.. list-table::
   :header-rows: 1

   * - offset
     - bytes
     - contents
   * - 0
     - 1024
     - ``c`` of hidden unit ``j`` at offset ``2 j``, 16-bit little-endian
   * - 1024
     - 512
     - ``h`` of hidden unit ``j`` at offset ``1024 + j``
   * - 1536
     - 32
     - completion word

The completion word is valid when byte 8 is ``0xA5``. Bytes 0 and 1 then hold the stream's timestep count as a 16-bit value (it wraps after 65,535), and bytes 2 to 7 and 9 to 31 are zero. The count is the number of timesteps that the stream has run, including the one whose state the area holds, and it goes on from the filled count after a resume. For example, a stream whose first timestep wrote the area has a count of 1. An area whose completion word is not valid holds no usable state. A fill judges the word on byte 8 alone and takes bytes 0 and 1 as the count. The engine writes the area in this order: the completion word is cleared to all zeros and its write response awaited, the 48 state beats are written and every response awaited, and then the completion word is written. A reset at any point therefore leaves an area whose completion word is either cleared or describes exactly the state beats it holds.

Feature stream
--------------

Every packet starts with a header beat, whose bits ``[3:0]`` give its type. Unused header bits are ignored.

.. list-table:: Packet types on ``s_axis_feat``
   :header-rows: 1

   * - type
     - name
     - beats
   * - 1
     - frame
     - header and 16 data beats
   * - 2
     - configuration
     - header only
   * - 3
     - BIST start
     - header only

.. list-table:: Frame header
   :header-rows: 1

   * - bits
     - field
     - use
   * - ``[23:8]``
     - ``stream_id``
     - identifies the stream
   * - ``[24]``
     - ``eou``
     - last frame of the utterance
   * - ``[25]``
     - ``park``
     - spill the final state when the stream retires
   * - ``[26]``
     - ``checkpoint``
     - spill the state every timestep
   * - ``[27]``
     - ``resume``
     - the stream continues from a checkpoint area
   * - ``[28]``
     - ``resume_area``
     - the area to restore from
   * - ``[103:64]``
     - ``state_base``
     - state base address, bits ``[11:0]`` ignored

The flags ``park``, ``checkpoint``, ``resume``, ``resume_area`` and ``state_base`` are taken from a stream's first frame only. A resumed stream's next frame is the frame whose index is the count in its completion word, counting a stream's frames from 0. ``eou`` is taken from every frame. Data beat ``b`` (1 to 16) carries input values ``x[32(b-1)]`` to ``x[32(b-1)+31]``, one byte each, lowest index in the lowest byte.

.. list-table:: Configuration header
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - ``[103:64]``
     - ``weight_base``, bits ``[11:0]`` ignored
     - 0
   * - ``[167:128]``
     - ``bias_base``, bits ``[7:0]`` ignored
     - 0
   * - ``[223:192]``
     - ``frame_wait``, cycles of ``clk_core``
     - 1024

A packet whose ``tlast`` does not fall on its last beat, or whose type is unknown, is a framing error. Beats up to and including the next ``tlast`` are dropped, and the error is reported in the next status packet. A frame dropped this way is not written.

Streams and slots
-----------------

The engine has 32 slots. A slot is free, reserved, active or retiring.

A frame whose ``stream_id`` is not held by any slot is a first frame. Its data is stored into the lowest free slot as it arrives, and that slot becomes reserved only when the last data beat arrives with ``tlast``. A malformed first frame therefore reserves nothing. With no free slot the whole frame is discarded, and the next status packet reports the discard, but only for a well-formed frame (a malformed one is reported as a framing error alone). A reserved slot of a resumed stream first fills the stream's state from ``resume_area`` (see `Spill and fill`_).

A frame whose ``stream_id`` belongs to a retiring slot, or to a slot whose stream's ``eou`` frame is stored or has run, is held (``tready`` low) until the slot is free, and is then a first frame.

Any other frame for a stream that holds an active or reserved slot is written into the slot's input buffer only when the buffer holds no unused frame and no pass of the running timestep still has to read it. Otherwise the feature stream is held until both are true. A frame is unused from its last data beat until the start of the timestep that takes it, and the running timestep is done with the buffer once the slot's pass of unit 63 has read the last input row. A second frame of a stream therefore waits until a timestep has taken the first and that slot's last pass has read it.

Note that the header and the first two data beats of a held frame, whether it waits for the input buffer or for its slot to be free, are taken before ``tready`` falls.

Timesteps
^^^^^^^^^

A timestep runs every slot in its batch through all 512 hidden units. Between timesteps lies a boundary, in this order:

1. Hidden vectors of every slot that ran are copied from the slices into the slot's hidden buffer, and each such slot sends one result packet.
2. Slots whose stream ran its ``eou`` frame become retiring. A retiring slot with ``park`` set spills its final state, and is free when its last spill response has arrived. The park spills are requested one a cycle in ascending slot order. Without ``park`` a slot is free once nothing is outstanding on it.
3. Reserved slots whose frame is stored, and whose fill (if any) has finished, become active. Their hidden buffers are set to zeros for a new stream, or from the filled state for a resumed one. No result packet is sent for them.
4. The engine waits until every active slot has an unused frame, or until ``frame_wait`` cycles have passed since the boundary began. The wait starts over after ``frame_wait`` if no active slot has a frame.
5. The status packet is sent, and the next timestep starts with every active slot that has an unused frame, in ascending slot order. An active slot without a frame sits out with its state untouched.

Right after a timestep, step 3 takes every reserved slot that is ready (its frame stored and its fill, if any, finished), even when every slot of that timestep retires at step 2. Step 3 waits for a gather only when the engine waits at the boundary with no slot active and no timestep just ended, so that streams which arrive together start as one batch. The first reserved slot that becomes ready starts the gather. The engine fetches the first tiles as soon as any slot is reserved. All reserved slots that are ready at the end of the gather join together, as one batch. The gather ends ``frame_wait`` cycles after it started, or as soon as all 32 slots are ready. A reserved slot that is not ready by then becomes active at a later boundary. For example, 32 first frames sent back to back (544 beats) to an idle engine arrive well within the default ``frame_wait`` of 1,024 cycles and form one batch of 32, and a single new stream sent to an idle engine starts about ``frame_wait`` cycles after its first frame. A stream that becomes ready while the only other stream runs its last timestep joins at that timestep's boundary, right after the other stream's result packet.

With no active slot and no reserved slot the engine idles at the boundary and fetches no tiles. It then sends a status packet only after a configuration or BIST packet is refused while it idles, so that the host sees the refusal. That packet carries the number of the next timestep and a batch field of 0. A refusal that arrives while a slot is active or reserved is reported in the status packet of the next timestep.

Timesteps are numbered from 0 after reset, and only timesteps that run are counted. A status packet precedes every timestep, timestep 0 included, and carries the number of the timestep about to start. A timestep at full batch takes about ``64 x 32 x 512 = 1,048,576`` cycles at 8 lanes, plus the boundary (524,288 at 16 lanes). With ``N`` slots in the batch it takes ``64 * max(512 N, T)`` cycles, where ``T`` is the time to load eight tiles over the fill bus, about 2,100 cycles with a fast memory. The bench reports ``FIGURE timestep_cycles`` as the cycles from one status packet's last beat to the next for a batch of 32.

Results
^^^^^^^

.. list-table:: Packet types on ``m_axis_hid``
   :header-rows: 1

   * - type
     - name
     - beats
   * - 1
     - result
     - header and 32 data beats
   * - 2
     - status
     - header only
   * - 3
     - BIST result
     - header only

.. list-table:: Result header
   :header-rows: 1

   * - bits
     - field
   * - ``[23:8]``
     - ``stream_id``
   * - ``[28:24]``
     - slot
   * - ``[29]``
     - ``eou`` of the frame that produced it
   * - ``[63:32]``
     - number of the timestep that produced it

Data beat ``b`` (1 to 32) carries ``h[16(b-1)]`` to ``h[16(b-1)+15]``, lowest index in the lowest byte. Result packets of one timestep leave in ascending slot order, and all of them leave before that boundary's status packet.

.. list-table:: Status header
   :header-rows: 1

   * - bits
     - field
   * - ``[63:32]``
     - number of the timestep about to start
   * - ``[69:64]``
     - free slots
   * - ``[70]``
     - a first frame was discarded since the last status
   * - ``[86:71]``
     - ``stream_id`` of the last discarded first frame since reset (0 before any), kept when bit 70 is 0
   * - ``[87]``
     - framing error since the last status
   * - ``[88]``
     - a configuration packet was refused since the last status
   * - ``[89]``
     - a BIST start was refused since the last status
   * - ``[90]``
     - a tile or bias read had an error response since the last status
   * - ``[95:91]``
     - batch size of the timestep about to start, minus one
   * - ``[127:96]``
     - slots with a spill or fill error response since the last status

.. list-table:: BIST result header
   :header-rows: 1

   * - bits
     - field
   * - ``[99:64]``
     - pass bit of each SRAM
   * - ``[100]``
     - all SRAMs passed

Pass bits 0 to 3 are the activation SRAMs of columns 0 to 3. Bits ``4 + 4s`` to ``7 + 4s`` belong to slice ``s``: weight buffer 0, weight buffer 1, cell state and hidden state.

Every header bit of a packet on ``m_axis_hid`` that the tables above do not name is driven zero, and bits ``[3:0]`` carry the type.

Configuration and BIST
^^^^^^^^^^^^^^^^^^^^^^

The engine is idle when no slot is reserved, active or retiring, and no tile, spill or fill is outstanding. A configuration packet is applied only when the engine is idle, and otherwise refused. Applying it discards every loaded tile, so the next timestep fetches its tiles again from unit 0. A BIST start is likewise accepted only when idle. BIST runs a March C- test on all 36 SRAMs, holds ``tready`` low while it runs, discards every loaded tile, and ends with a BIST result packet. Up to two beats behind a BIST start can be taken before ``tready`` falls. They are decoded after the BIST result packet has been issued, so any packet they cause follows it. The contents of every SRAM are undefined afterwards, which no stream sees, because no slot holds state at that time.

Spill and fill
--------------

A checkpointed stream writes its state every timestep it runs, to the area that does not hold its latest complete checkpoint. A new stream therefore writes area 0 until it has a complete checkpoint, and a resumed stream starts with the area other than ``resume_area``. The state beats of a unit are written after the unit is final, so spill runs during the timestep. A new checkpoint queues behind the slot's previous one, and starts with its clear only once the previous one has finished. A parked stream that is not checkpointed writes its final state once when it retires, by the same rule. A checkpointed stream that parks needs no further write, since its last checkpoint is its final state.

A spill that gets an error response on its clear or a state beat writes no completion word. A spill whose clear gets an error response ends there and writes no state beat either, because the area may still hold an older valid completion word, which new rows under it would make look valid. After an error response on any write of a spill, its completion word included, the area does not become the stream's latest, so the next spill writes the same area again.

A write channel that is held stalls the engine. The spill writes back up, the checkpoint reads stop, and the next timestep waits at unit 0 or unit 32 (see Herse-LSTM microarchitecture, Checkpoint reads across a boundary). Tile reads soon stop as well, because no weight buffer is released.

A fill reads the 48 state beats and the completion word of ``resume_area``, and the stream's timestep count continues from the completion word. A fill whose completion word is not valid counts as a fill with an error. A fill starts only when no spill to the same ``state_base`` is outstanding. A spill is outstanding from the start of the boundary that requests it (step 1) until its last write response. A host sees a stream's final result packet in step 1, so a fill from the same ``state_base`` that it requests after that packet waits for the stream's park spill.

A read or write with an error response is reported in the next status packet against its slot, or as a tile error. A tile or bias beat with an error response is still loaded and used. Every stream in a timestep that uses it may then carry wrong results, and wrong state into its later timesteps. A fill with an error discards the stream and sends its slot to retiring, from where it is freed like any other. It is reported by the slot's bit in ``[127:96]`` alone, not as a discarded first frame.

Every spill write with an error response (a clear, a state beat or a completion word) records its stream's ``stream_id`` in a list of the last four such errors, so one stream can hold more than one entry. A later resume of a stream in the list is discarded and reported as a discarded first frame.

Resets
------

Both clocks must run while either reset is asserted. The partners on both streams must be reset with ``rst_core_n``, because a core reset ends a packet in the middle on both streams. Each reset must be held low for at least 32 cycles of ``clk_noc`` (40 ns). From the first cycle of reset no handshake output of the affected domain is high: ``s_axis_feat_tready`` and ``m_axis_hid_tvalid`` for the core reset, and ``m_axi_*valid`` and ``m_axi_*ready`` for the NoC reset, except as below.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - The stream table, every slot, the slices and all core-side state are cleared. The NoC side takes no new request, keeps every asserted AXI valid and its payload until its handshake (a presented write completes with its data and full strobes), takes every outstanding response, and then clears the crossing FIFOs. ``s_axis_feat_tready`` stays low until that is done and the slices have left reset.
   * - ``rst_noc_n`` alone
     - The AXI4 master and both sides of every crossing FIFO are cleared, and the NoC agent is taken to be reset with it. The core side keeps its streams and, after the reset ends, issues again what had no response: the tile loader restarts at the tile of the slice that it was receiving, a fill restarts from its first burst, and a spill restarts from its clear. A checkpoint whose slot already runs in a newer timestep is dropped instead, because its rows have been overwritten, and the next checkpoint of the slot replaces it.
   * - both
     - Everything is cleared.

An access in the first cycle after a reset ends is legal: ``tready`` and ``tvalid`` simply stay low until the engine is ready.
