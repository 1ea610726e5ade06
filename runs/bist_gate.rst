Memory BIST on the final netlists
=================================

The specification asks that BIST pass in simulation on the final netlist for
every SRAM. ``make check-bist-gate`` does this in one simulation of the whole
engine: the top's final netlist with the slice's final netlist under each of
the eight ``u_slice`` instances, so every BIST engine, every SRAM wrapper and the
result path of all 36 SRAMs run as gates. The signoff gate-level runs of the top
bench keep the slices as RTL, which is why this check exists.

How it runs
-----------

``scripts/bist_gate.py`` reads both netlists, checks that the top holds eight
``herse_slice`` instances and four ``fakeram7_256x256``, and that the slice
holds three ``fakeram_256x128`` and one ``fakeram_256x64``. It writes zero-delay
models of the 213 kit cells in use from the Liberty functions (the generator of
``scripts/scan_shift_sim.py``), because the platform's Verilog models cover RVT
alone and drive their outputs through UDPs. The SRAMs are the project's models
in ``tb/models``. Verilator builds the bench ``tb/herse_bist_gate_tb.sv`` with
the netlists, and the verilation and the C++ build run one after the other at
two threads each.

The bench runs BIST as Herse-LSTM integration notes, Memory BIST, describe it.
It resets both domains, waits for ``s_axis_feat_tready``, sends one BIST start
header beat with random bits outside the type field, and reads the BIST result
packet (Herse-LSTM interface, Results). It prints the 36 pass bits and compares
each one. It also fails on a result header with bits set outside its fields, on
an all-passed bit that disagrees with the pass bits, on ``tready`` high during
the test or not falling within 8 cycles of the start, on any other packet, and on
any AXI4 request. The core clock runs at 909 ps and ``clk_noc`` at 1,250 ps.

A fault goes into the SRAM model alone, through the fault hook that the models
already carry for the RTL benches (Herse-LSTM verification, SRAM faults). It is
off unless a plusarg asks for it. The bench names the instance as the netlist
does (for example ``u_slice[5].u_state_port/u_cell_ram/u_ram``) and fails unless
exactly the intended number of models took the fault. No SRAM model was
changed for this check.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - start state
     - planted fault
     - pass bits that must drop
   * - ``clean``
     - random flops and SRAMs
     - none
     - none
   * - ``clean_ones``
     - all ones
     - none
     - none
   * - ``slice_fault``
     - random
     - slice 5 cell-state SRAM, row 41 bit 99 stuck at 1
     - 26
   * - ``top_fault``
     - random
     - top column 2, bit 200 of row 102 copies every change of row 100
     - 2
   * - ``every_fault``
     - random
     - all 36 SRAMs, row 41 bit 29 stuck at 0
     - all 36

The coupling in column 2 is found only by an ascending element, so that run
also shows the top engine's address order at gate level. The run with every
SRAM faulty shows that each of the 36 pass bits can fall through its own
slice's gates and the top's result path.

Result
------

Run on the final netlists copied from the build tree at 11:36 UTC: the top of
top-route-11 (``6_final.v`` written 08:49 UTC, sha256 ``cee1e974...``) and the
slice of slice-signoff-3 (written 2026-12-25 12:25 UTC, ``319cf777...``)::

    make check-bist-gate BIST_GATE_TOP=build/netlists/herse_top_6_final.v \
      BIST_GATE_SLICE=build/netlists/herse_slice_6_final.v
    bist_gate: PASS 5 runs, 36 SRAMs (build/checks/bist_gate/report.txt)

Every run took 10,269 core cycles from the accepted start beat to the result
packet (9.3 us at 1.1 GHz), because the top tests its four columns in turn while
the slices run theirs alongside. The pass bits as printed, bit 35 first::

    clean        111111111111111111111111111111111111 all 1
    clean_ones   111111111111111111111111111111111111 all 1
    slice_fault  111111111011111111111111111111111111 all 0
    top_fault    111111111111111111111111111111111011 all 0
    every_fault  000000000000000000000000000000000000 all 0

.. list-table:: Pass bits by unit, in pass-bit order (columns 0 to 3 at the top; weight buffer 0, weight buffer 1, cell state, hidden state in a slice)
   :header-rows: 1

   * - unit
     - bits
     - ``clean``, ``clean_ones``
     - ``slice_fault``
     - ``top_fault``
     - ``every_fault``
   * - top
     - 0 to 3
     - 1111
     - 1111
     - 1101 (column 2)
     - 0000
   * - slice 0 to 4
     - 4 to 23
     - 1111 each
     - 1111 each
     - 1111 each
     - 0000 each
   * - slice 5
     - 24 to 27
     - 1111
     - 1101 (cell state)
     - 1111
     - 0000
   * - slice 6 and 7
     - 28 to 35
     - 1111 each
     - 1111 each
     - 1111 each
     - 0000 each

Each fault dropped exactly its own pass bits, and the all-passed bit fell with
them. No run saw an AXI4 request or another packet, and in every run ``tready``
fell within 8 cycles of the start beat and stayed low until the result.

.. list-table:: Cost (two threads, while other place-and-route jobs ran on the machine)
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - netlist read and cell models
     - 4 s
     -
   * - verilation (41.5 MB of sources, 276,065 cell and SRAM instances)
     - 199 s
     - 2.65 GB
   * - C++ build, 117 files at ``-O1``
     - 238 s
     - 0.52 GB a compile job
   * - each BIST run, full March C- on all 36 SRAMs
     - 4 to 5 s
     - 13 MB allocated
   * - whole target
     - 7 min 44 s
     - 2.71 GB (GNU time, largest process)

A full March pass of all 36 SRAMs is cheap, so nothing was cut. The build is
the cost, and every run reuses it.

Failing input
-------------

The same build was run with the fault runs judged as clean ones
(``BIST_GATE_ARGS="--reuse --expect-clean"``, which gives the bench
``+expect_pass=fffffffff``). The two clean runs still passed, and the three
fault runs failed::

    run slice_fault: ... +fault_sram=26 +fault_row=41 +fault_bit=99 +fault_value=1 +expect_pass=fffffffff
      pass 26  slice 5 cell state           0  expected 1  MISMATCH
      BENCH ERROR at 9450964 ps: pass bits ffbffffff, expected fffffffff
    run top_fault: ...
      BENCH ERROR at 9450964 ps: pass bits ffffffffb, expected fffffffff
    run every_fault: ...
      BENCH ERROR at 9450964 ps: pass bits 000000000, expected fffffffff
    bist_gate: FAIL slice_fault: pass bits 111111111011111111111111111111111111, expected 111111111111111111111111111111111111 (and 5 more)

The target exited with an error. With its default paths in a tree that has no
routed top, the target failed at once with ``no final netlist
.../herse_top/base/6_final.v``.

The final netlists of top-route-13
-----------------------------------

bist-gate-2 is ``make check-bist-gate`` on the final netlists in the build
folder, top-route-13's and slice-route-5's, which are built together, with the
SRAM models of 4e7f0b0 that drive read data at the falling edge. It passed
every run, and each planted fault dropped exactly its own bit::

    instances: top 64497 besides its slices, slice 26086, 209 kit cells modelled from Liberty
    verilate: 128 s, peak 2622 MB
    run slice_fault: ... +fault_sram=26 +fault_row=41 +fault_bit=99 +fault_value=1
      pass bits 35..0 111111111011111111111111111111111111 all 0
      dropped: 26
    run top_fault: ... +fault_sram=2 +fault_row=100 +fault_victim=102 +fault_bit=200
      pass bits 35..0 111111111111111111111111111111111011 all 0
      dropped: 2
    time: read 3 s, verilate 128 s, compile 141 s, clean 3 s, clean_ones 3 s, slice_fault 3 s, top_fault 3 s, every_fault 3 s
    result: PASS

bist-gate-3 is ``make check-bist-gate`` on top-route-14's final netlist,
with its mend's clock buffers and repeaters, and slice-route-5's, from
fd0e7df's files. It passed every run with the same pass bits as
bist-gate-2::

    instances: top 64962 besides its slices, slice 26086, 209 kit cells modelled from Liberty
    verilate: 121 s, peak 2614 MB
    slice_fault: pass bits 35..0 111111111011111111111111111111111111 all 0, dropped: 26
    top_fault:   pass bits 35..0 111111111111111111111111111111111011 all 0, dropped: 2
    every_fault: pass bits 35..0 000000000000000000000000000000000000 all 0, dropped: 0 to 35
    time: read 3 s, verilate 121 s, compile 138 s, clean 3 s, clean_ones 3 s, slice_fault 3 s, top_fault 3 s, every_fault 3 s
    result: PASS

Not run
-------

- The simulation has zero delay and two states. It checks the function of the
  BIST logic in the netlists. Its timing at speed is for the ``bist`` mode of
  the timing sign-off, and no SDF-annotated or four-state run was made.
- The SRAMs are the project's behavioural models, which write plainly, not the
  kit's abstract views.
- Only the five runs above. The refused BIST start, BIST after a prefetch and
  the other faults of the verification plan run on RTL slices in the top bench
  and on the slice bench, not here.
- The netlists were copies. A later route of either level needs the check run
  again on its own final netlists.
