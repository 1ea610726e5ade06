Scan shift simulation through every chain
=========================================

``scripts/scan_shift_sim.py`` checks the scan chains of a final netlist in two
steps. It first traces each chain from ``scan_in[i]`` through SI and QN, and
through buffers, inverters and lockup latches, to ``scan_out[i]``, which gives
the chain's length and inversion parity. At the top the slice netlist is
flattened under each ``u_slice`` instance, so a chain is traced straight through
the slices. The same pass counts every flop in the netlist against the flops on
chains, checks that each chained flop takes SE from ``scan_en`` and that every
clock gate takes its test enable from a test port, and notes a chain that
changes clock without a lockup latch or ends on a synchronizer's first stage.

The script then simulates the netlist in Verilator. The cell models are
generated from the kit's Liberty functions into the run folder, because the
platform's Verilog models are written for RVT only and drive their data
through UDPs and ``$setuphold`` delayed signals, which Verilator leaves
undriven. The SRAMs use ``tb/models``. The bench resets the block in
functional mode for 40 cycles, raises ``test_mode`` and ``scan_en`` and shifts
a random pattern into every chain at once for the longest chain's length plus
256 cycles. Each ``scan_out`` must repeat its pattern delayed by exactly the
traced length and with the traced parity. The script also searches for the
delay at which the output does match, so a failure says what the chain
really does. Both clocks toggle at 100 MHz in phase, as the shift constraints
define them (same period and waveform). No chain crosses a clock, so we also
ran the placed top once with ``clk_noc`` 2.5 ns late to show that chain 16
does not depend on that phase.

::

    make check-scan-shift LEVEL=herse_slice
    scan_shift_sim: PASS herse_slice 2 chains of 1496/1496 flops, 2992 of 2992 flops on chains, 1752 shift cycles

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - length (flops)
     - flops on chains
     - shift
     - time
   * - slice, routed (``6_final.v``)
     - 2
     - 1496 and 1496, both true
     - 2,992 of 2,992
     - PASS
     - 72 s, of which 68 s compile
   * - top, placed (``3_place.odb``), trace
     - 17
     - 2159 (2149 on chain 15) on ``clk_core``, 2477 on ``clk_noc``, all inverted
     - 37,011 of 37,017
     - not run
     - 11 s
   * - top, placed, full run
     - 17
     - as above
     - as above
     - PASS, in phase and with ``clk_noc`` 2.5 ns late
     - 7.5 min each, of which 7 min compile

Every chain is a plain run of ``SDFHx1`` and ``SDFHx2`` flops, which have only
QN, so each flop inverts. No inverter sits on the slice chains, and on every
chain the parity is the length modulo two. The links of the slice's chain 0
hold 1,116 buffers, 1,112 of them hold buffers, against 398 on chain 1. Each
top chain 0 to 15 runs from ``scan_in[i]`` through slice chain ``i mod 2`` of
``u_slice[i/2]`` and then through 663 top flops (653 on chain 15) to
``scan_out[i]``. No top flop sits ahead of the slice, because the stitch
starts the chain at the slice's ``scan_out`` pin. Chain 16 holds the 2,477 flops on ``clk_noc``, 23 under the
limit of 2,500. The six flops off the chains are the two stages of each reset
synchronizer (``DFFASRHQNx1``), which have no scan twin and are bypassed in test
mode. The script excuses them by instance name. Every clock gate (9 in the
slice, 233 in the top) takes its test enable from ``test_mode`` alone. No chain
holds a lockup latch or mixes clocks. The 27 synchronizer first stages sit inside
chains 1, 2 and 16, never at a chain's end. In the placed top ``scan_in[16]``
reaches its first SI with no buffer between. The top was placed before the
stitch was changed to start a chain behind the port buffer, and the slice
routed since then no longer shows it on ``scan_in[0]``.

Failing inputs
--------------

We broke three runs of the routed slice. In the first, the SI of
``g_buffer[0].u_buffer/bias[35]`` (position 700 of chain 0) was moved to the
net that feeds the SI of the flop before it, so that flop drops out of the
chain::

    chain 0: after g_buffer[0].u_buffer/bias[34]$_DFF_P_ the chain reaches 2 scan endpoints (g_buffer[0].u_buffer/bias[35]$_DFF_P_, u_mac_array/hold_acc[66]$_DFF_P_)
    797 scan flops are on no chain
    shift simulation not run, a chain does not reach its scan_out

In the second, the test enable of the MAC array's holding-register clock gate
was tied low. The chains trace as before, the clock-gate check flags the tie,
and the shift shows that the chains no longer repeat their patterns at any
delay::

    1 clock gates take their test enable from 1'b0, e.g. u_mac_array/u_hold_gate/u_icg
    chain 0: 143 of 256 bits differ from the pattern delayed by 1496; scan_out shows no delay
    chain 1: 131 of 256 bits differ from the pattern delayed by 1496; scan_out shows no delay

In the third, the real netlist was run with chain 1's length raised by one
(``--length-offset 1=1``)::

    chain 1: 128 of 256 bits differ from the pattern delayed by 1497; scan_out shows delay 1496

Each run ended with ``scan_shift_sim: FAIL`` and exit code 1. The two netlist
copies differ from the routed one in that single pin, and the runs were given
them with ``--netlist``.

Open
----

The top is not routed, so ``make check-scan-shift`` (both levels) fails on the
top with ``no final netlist .../herse_top/base/6_final.v``. The top's final run
is still to come, and the placed-top runs above only show that the hierarchy,
the slice instances (from the routed slice's netlist) and both clocks are
handled. The simulation has zero
delay and two states, so it checks the shift function and not its timing
(hold on the shift paths is for the timing run in ``shift`` mode). Capture
cycles and the response of the logic to scan data were not simulated.

Routed top
----------

On the routed top of top-route-2 and the routed slice::

    make check-scan-shift LEVEL=herse_top
    scan_shift_sim: PASS herse_top 17 chains of 2086/2086/2086/2086/2086/2086/2086/2086/2086/2086/2086/2086/2086/2086/2086/2078/1433 flops, 34801 of 34807 flops on chains, 2342 shift cycles

The six flops off the chains are the stages of the three reset synchronizers,
which have an asynchronous reset and no scan twin. Chains 0 to 15 each run
through one slice's chain of 1,496 flops and 582 to 590 of the top's flops.
