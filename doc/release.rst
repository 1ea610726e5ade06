Herse-LSTM release 1.0
======================

Release 1.0 is the hard block ``herse_top`` with its eight ``herse_slice`` copies, built by ``make signoff`` from
the files of commit 6537667 in one build folder that started empty (clean-2). The hand-off views of both levels are
in ``build/flow/LEVEL/views/`` after that command (Herse-LSTM integration notes, Hand-off views), together with the
IR maps (Herse-LSTM IR hand-off) and the BIST result on the final netlists.

Clean run
---------

The build folder was created empty in a fresh worktree of 6131ed8 (clean-1), which built the slice through its
sign-off and the top through its detailed route before it was stopped. Every flow file that those stages read is
the same in 6537667, and each stage's stamp holds a hash of its command and the content of its inputs, so
``make signoff NUM_CORES=8`` at 6537667 found them up to date. It ran the slice's sign-off again and built the rest
of the top: the post-route stage (62.2 minutes), the mend stage (61.9 minutes), the final stage and the views, the
top's sign-off, and then every own script. The top's final DEF, netlist and SDC, its three Liberty views, and its
SPEF apart from the date line came out byte for byte equal to those of top-route-14, and the slice's final netlist
equal to slice-route-5's. So every figure of top-route-14 and slice-route-5 in the README holds for the release.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict
     - notes
   * - clean-2, ``make signoff``
     - ``herse_slice``
     - SIGNOFF PASS, 28 checks
     - the lock is not applicable from the worktree's folder
   * - clean-2, ``make signoff``
     - ``herse_top``
     - SIGNOFF OPEN, 29 checks pass
     - only the RTL comparison fails, on its ``tool:`` row (below)
   * - release-slice-1, ``--release -j 4``
     - ``herse_slice``
     - SIGNOFF PASS, 29 checks
     - lock compared
   * - release-top-1, ``--release -j 6``
     - ``herse_top``
     - SIGNOFF FAIL, 29 checks pass
     - the RTL comparison fails as in clean-2; a release run does not accept the pending row
   * - release-top-2, ``--release -j 12``
     - ``herse_top``
     - SIGNOFF PASS, 30 checks
     - alone on the machine; the RTL comparison proved with its first read in 1,748 s

Both top runs of clean-2 and release-top-1 ran side by side, at 8 and 6 threads. The RTL comparison then spent
about 35 minutes in its first read of the design, which keeps register names, went on to its second read, which
merges registers, and failed its random item on 27 outputs (``m_axi_araddr`` and others) in cycle 0 only. This is
the behaviour that the ``tool:`` row in ``signoff/pending`` describes. The same files proved with the first read in
top-signoff-14 and top-signoff-14b, and alone in 213 s on top-route-13. release-top-2 ran with nothing beside it,
and the check proved with its first read, as in those runs.

Figures
-------

The figures of record are the README's targets table. Those that decide sign-off, from clean-2:

.. list-table::
   :header-rows: 1

   * - figure
     - ``herse_slice``
     - ``herse_top``
   * - setup slack at SS
     - +2.1 ps
     - +10.7 ps
   * - hold slack (worst corner)
     - +9.2 ps
     - +6.5 ps at FF
   * - power on the bench's window at TT
     - 29.7 mW
     - 279.5 mW
   * - wire length
     - 133,520 um
     - 1,395,016 um
   * - cells at synthesis
     - 23,851
     - 46,743

Own scripts in clean-2
----------------------

The project's own scripts judge what signoff leaves out. All of them ran on the clean build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan
     - PASS at both levels
   * - scan shift
     - PASS, 2 slice chains of 1,496 flops and 17 top chains, 34,831 of 34,853 flops on chains
   * - four-state outputs after reset
     - PASS at both levels
   * - SLVT share
     - PASS, engine 19.1% against 25%
   * - utilization and channels
     - PASS, slice 55.9%, channels 11.958 um
   * - clock tree through the hierarchy
     - PASS, 512.0 to 581.7 ps and 69.7 ps of skew at SS
   * - flat timing
     - FAIL, setup -27.1 ps at SS in func and bist; hold passes
   * - flat IR at 1.25 times virus power
     - PASS, 1.01% VDD and 0.93% VSS against 3%
   * - BIST on the final netlists
     - PASS, 36 of 36 SRAMs

What is signed off
------------------

Both levels are signed off by ``signoff run --release`` on the databases of clean-2: ``herse_slice`` in
release-slice-1 and ``herse_top`` in release-top-2, with every check of each passing and nothing taken from the
pending list. The figures above, the views and the IR maps are those of release 1.0.

The project's own flat timing script is not met, so the engine as a whole is not closed across the slice boundary
(first item below).

Open items
----------

These stay open in release 1.0, each with its figure and cause. The README's open items give the run of each.

- Flat timing misses setup by 27.1 ps at SS in func and bist, into ``u_slice[7]/st_req_wdata_q[15]``. The slice's
  Liberty view is optimistic at every slice input, by 8 to 85 ps (slice-pins-1), because ``write_timing_model``
  leaves the derates out of its arcs and because 272 of the slice's 280 inputs feed a hold cell first, which slows
  with the top's slow edges. The top's sign-off times the slices through that view and cannot see the miss. Keeping
  the slice's hold cells behind its input buffers removes about a third of the slew part; the top then has to be
  rebuilt on the new views with a margin for the derates (``runs/slice_pins.rst``).
- The top's Liberty view is written the same way, so its arcs lack the derates too (Herse-LSTM integration notes,
  Hand-off views).
- The slice pins' clock arrives at up to 292.1 ps at SS, over the top's 280 ps share, and the top's own registers
  spread over 69.6 ps, over its 40 ps share. The whole tree meets 600 ps and 100 ps at every corner.
- The RTL comparison of the top has passed in every run where the check ended its first read in time, and failed in
  every run where it went on to the second. Its ``tool:`` row stays in ``signoff/pending``.
- ``make signoff`` counts a level's SIGNOFF OPEN as passed, because signoff exits with 0 then.
- The top bench's runs take 57 s inside signoff (release-top-2), over the 40 s of its guidance.
- Three mutant survivors remain, each explained from the design in Herse-LSTM verification.
- The slice's setup margin is +2.1 ps and its skew 36.9 ps of its 40 ps share.
