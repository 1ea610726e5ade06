Four-state reset simulation
===========================

``make check-four-state`` starts both levels with every register unknown, holds
the resets for their minimum length, releases them, and then runs 1,200 core
cycles with idle inputs. Every control signal must be 0 or 1 at every rising
edge of its clock after its own reset has been released. The run was made on the
RTL at a1f2c26, and both levels pass.

How it is built
---------------

Icarus 13 reads most of the RTL but stops on ``herse_act_broadcast.sv``, where
``$past`` is used in the condition of an assertion block. We therefore elaborate
each level with ``read_slang --ignore-assertions`` and simulate the plain Verilog
that Yosys writes. Two passes keep that netlist at least as pessimistic as the
silicon. ``pmuxtree`` turns case trees into chains of ``?:``, because Yosys would
otherwise write them as ``casez`` functions that take the default branch on an
unknown select. ``memory_map`` turns register arrays into flops, so that an
unknown write enable spoils the entry instead of being skipped. The script
fails if the RTL holds an ``initial`` block or the netlist an initial value.

The clock gate and the asynchronous-reset flop come from ``tb/models/kit_cells.sv``.
The macros are the bench's own models from ``tb/models``, less the fault hooks of
the BIST runs, which Icarus cannot parse. Before it uses a model, the script
checks that its array and read data have no initial value and that it writes
plainly. Each run then confirms at 1 ps that every macro starts the way the run
asks for. The slices are simulated from their RTL inside the top, so the flags
they return to the spine are judged there as well.

Resets are driven from unknown to low at time zero, so the synchronizer flops see
an edge. ``rst_core_n`` and ``rst_noc_n`` are held for 32 ``clk_noc`` cycles (40
ns), the minimum in Herse-LSTM interface, Resets. The slice's ``rst_n`` is held
for 8 core cycles, the minimum in Herse-LSTM microarchitecture, Slice ports. At
the top, we release the two resets together and also 40 ns apart in either order.
Every release lies at least 400 ps from a rising edge of either clock. Each case
runs once with the macros cleared at time zero (a contrast run, not the silicon)
and once with them unknown, as they are before any write.

The idle inputs are ``tvalid``, ``rvalid``, ``bvalid`` and the slice's valid and
pulse inputs low, and ``m_axis_hid_tready``, ``m_axi_arready``, ``awready`` and
``wready`` high. ``scan_en``, ``test_mode`` and ``scan_in`` are low. Every payload
input (``tdata``, ``tlast``, ``rdata``, ``rresp``, ``rlast``, ``bresp`` and the slice's
``act_``, ``wfill_`` and ``st_req_`` fields) is unknown, since the interface lets a
partner drive anything while its valid is low.

What is judged
--------------

.. list-table::
   :header-rows: 1

   * - group
     - signals
     - why they are control
   * - top ports, ``clk_core``
     - ``s_axis_feat_tready``, ``m_axis_hid_tvalid``, ``m_axis_hid_tlast``, ``scan_out``
     - stream handshakes and packet end. ``scan_out`` is specified low in functional RTL
   * - top ports, ``clk_noc``
     - ``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_wlast``, ``m_axi_bready``
     - AXI4 handshakes and burst end
   * - slice ports
     - ``cfg_loaded``, ``cfg_unit_done``, ``cfg_bist_done``, ``cfg_bist_pass``, ``st_rsp_valid``, ``scan_out``
     - flags and pulses that the top reads every cycle, BIST results (0 until done), the state response valid
   * - slice inputs at the top
     - ``rst_n``, ``act_valid``, ``wfill_valid``, ``cfg_clear``, ``cfg_bist_start``, ``st_req_valid`` of each slice
     - what the slice-level run assumes to be idle
   * - clock gates
     - ``ENA | SE`` of every ``ICGx1_ASAP7_75t_R`` at the rising edge of its own clock
     - an unknown enable gives an unknown clock to the flops behind it
   * - SRAM pins
     - ``ce_in`` of every macro
     - an unknown chip enable may write a row

Payloads may be unknown while their qualifier is low and must be known while it is
high. They are the top's ``m_axis_hid_tdata``, the AXI4 address, length, size,
burst, data and strobe fields, the slice's ``st_rsp_data``, every field of the
slice's inputs, and each macro's ``we_in`` and ``addr_in`` (qualified by ``ce_in``).
We judge ``tlast`` and ``wlast`` strictly, although AXI reads them only with their
valid.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - judged signals
     - payloads
     - runs
     - cycles after release
     - unknown after reset
     - time
   * - ``herse_slice``
     - 19 (6 ports, 9 clock gates, 4 macros)
     - 9
     - 2
     - 1,200
     - none
     - 1 s
   * - ``herse_top``
     - 360 (10 ports, 40 slice outputs, 48 slice inputs, 226 clock gates, 36 macros)
     - 219
     - 6
     - 1,200
     - none
     - 95 s (57 s of it the Icarus compile)

Nothing was found. Every judged signal is known within the first five core
edges of reset and stays known. For example, ``s_axis_feat_tready`` and
``m_axis_hid_tvalid`` are known at the first core edge (0.455 ns), because the
east-end synchronizer asserts with the pin, and every AXI4 handshake output is
known at the first NoC edge (0.625 ns). ``m_axis_hid_tlast`` follows at 3.182 ns,
and the slices' flags, the clock gate enables and the chip enables by 4.091 ns.
While their valids are low, ``m_axi_araddr``, ``m_axi_arlen``, ``m_axi_awaddr``,
``m_axi_wdata`` and the slice's ``st_rsp_data`` are unknown after reset, which the
interface allows. No qualifier rose after reset, so the payload rule was not
exercised by idle inputs.

A broken copy
-------------

We copied ``herse_slice_ctrl.sv`` into the build folder with the reset term
removed from the ``cfg_loaded`` flops (``if (cfg_clear || bist_start)``) and
passed it by argument::

    python3 scripts/four_state_reset.py --replace build/checks/four_state/broken/herse_slice_ctrl.sv \
      --out build/checks/four_state/broken/run

Both levels failed with exit code 1::

    UNKNOWN cfg_loaded (port, tile flags, combined by the top every cycle) in 2 of 2 runs, first at 7.727 ns (reset, zero memories) = xx
    UNKNOWN u_slice[0].cfg_loaded (slice output, tile flags, combined by the top every cycle) in 6 of 6 runs, first at 40.451 ns (together, zero memories) = xx
    ...
    four_state_reset: FAIL herse_slice 19 signals, 2 runs of 1200 cycles, 1 unknown after reset, 1 s; herse_top 360 signals, 6 runs of 1200 cycles, 8 unknown after reset, 93 s

.. list-table::
   :header-rows: 1

   * - input
     - ``herse_slice``
     - ``herse_top``
   * - RTL at a1f2c26
     - PASS, 0 unknown
     - PASS, 0 unknown
   * - ``cfg_loaded`` without reset
     - FAIL, ``cfg_loaded``
     - FAIL, ``cfg_loaded`` of all eight slices

Note that no port of the top went unknown in that run. The spine takes the flags
into its own registers, and with idle inputs no unit starts, so nothing reaches
a port. Only the slice outputs that are judged inside the top caught it there.
A missing tool or RTL file, a replacement that matches no RTL file, or a run that
ends without its summary also fails the check.

What was not checked
--------------------

- Only idle inputs were applied in the functional mode (``test_mode`` and ``scan_en``
  low). Traffic, a reset in mid-traffic, the shift and BIST modes, and random start
  states are left to the testbenches and the sign-off gate-level runs.
- The assertions were left out of the netlist, so they were not evaluated here.
- The synthesized and final netlists were not simulated. This run uses the RTL as
  Yosys elaborates it.
- The netlist is pessimistic where word-level operators are used (an adder with one
  unknown bit gives an unknown sum), so a clean result here is not weakened by it.
  The simulator is optimistic in two places. A gated clock that goes from 0 to
  unknown counts as a rising edge, and the macro model skips an access whose chip
  enable is unknown. Both are covered because the gate enables and the chip enables
  are judged.
- Outputs during reset were recorded but not judged. The interface rule that no
  handshake output is high from the first cycle of reset is the testbench's.

Top after bd8842f
-----------------

The RTL of a1ee89e used the mover's ``count_known`` ahead of its declaration,
which the flow's synthesis reads with a compatibility switch and this script's
Yosys run does not, so the top did not elaborate::

    four_state_reset: FAIL herse_slice 19 signals, 2 runs of 1200 cycles, 0 unknown after reset, 1 s; herse_top cannot run (yosys exited with 1, ...)

With the declaration moved (bd8842f) both levels pass::

    four_state_reset: PASS herse_slice 19 signals, 2 runs of 1200 cycles, 0 unknown after reset, 1 s; herse_top 361 signals, 6 runs of 1200 cycles, 0 unknown after reset, 90 s
