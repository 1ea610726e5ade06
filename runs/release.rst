Clean run and release runs
==========================

clean-2: make signoff
---------------------

clean-1 had built the slice through its sign-off and the top through its
detailed route in a fresh worktree with an empty build folder, from 6131ed8.
The worktree was moved to 6537667, whose flow files for those stages are the
same, and ``make signoff NUM_CORES=8`` ran there to its end, alone on the
machine apart from the probes of ``runs/slice_pins.rst`` and the slice build
of ``s19-slice-hold`` at 4 threads. It took 235.6 minutes::

    SIGNOFF PASS herse_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN herse_top (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: FAIL func slow: setup -27.1 ps; bist slow: setup -27.1 ps
    signoff: failed: check-flat-timing

The stages up to the top's detailed route were up to date by their stamps.
The rest ran again:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - slice sign-off
     - 4.6
   * - top post-route stage
     - 62.2
   * - top mend
     - 61.9
   * - top final, views
     - 7.6, 2.2
   * - top sign-off
     - 59.4, with release-top-1 beside it
   * - own scripts
     - 37.5

The mend delayed the same leaves and repaired the same nets as in top-route-14
(227 nets, then 4 nets and 5 cells). The top's ``6_final.def``, ``6_final.v``,
``6_final.sdc`` and the three Liberty views are byte for byte equal to
top-route-14's, and its SPEF differs only in the date line. The slice's final
netlist equals slice-route-5's. The top's sign-off ``record`` check passed
with all 32 figures equal to those recorded from top-signoff-14.

Note that a level that ends in SIGNOFF OPEN exits with 0, so ``make signoff``
named only the flat timing script among its failures. The top is not signed
off by this run.

The own scripts, on the clean build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan
     - PASS, 43 slice and 72 top items
   * - scan shift
     - PASS, slice 2 chains of 1,496 flops, top 17 chains, 34,831 of 34,853 flops on chains
   * - four-state after reset
     - PASS at both levels
   * - SLVT share
     - PASS, slice 20.0%, top 16.4%, engine 19.1%
   * - utilization
     - PASS, slice 55.9%, channels 11.958 um
   * - clock tree
     - PASS, through the hierarchy 512.0 to 581.7 ps and 69.7 ps of skew at SS
   * - flat timing
     - FAIL, setup -27.1 ps at SS in func and bist; hold +5.6 ps (func), +5.0 ps (bist), +10.4 ps (shift) at FF
   * - flat IR
     - PASS, 1.01% VDD, 0.93% VSS at 1.25 times virus power
   * - BIST on the final netlists
     - PASS, 5 runs, 36 SRAMs

Release runs
------------

``signoff run --release`` on the databases of clean-2, from the same worktree
at 6537667:

- release-slice-1 (``-j 4``, beside the top's post-route stage): SIGNOFF PASS,
  29 checks, the lock compared. Every figure equals clean-2's.
- release-top-1 (``-j 6``, beside clean-2's top sign-off at 8 threads):
  SIGNOFF FAIL, 29 checks pass and ``rtl`` fails. The check spent 35 minutes in
  its first read, went on to its second, register-merging read, and failed its
  random item on 27 outputs in cycle 0::

      FAIL  rtl          6 of 7 items passed, 2918 s
              fail random: 27 differences from the RTL in 64 random runs of 20000 cycles: m_axi_araddr[0] in cycle 0, ...

  A release run does not accept the ``tool:`` row that stands for this in
  ``signoff/pending``.
- release-top-2 (``-j 12``, alone, 40.0 minutes): SIGNOFF PASS, 30 checks.
  The RTL comparison proved with its first read::

      PASS  rtl          7 of 7 items passed, 1748 s
      SIGNOFF PASS herse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Setup +10.7 ps at SS, hold +6.5 ps at FF, 279.5 mW, and the ``record``
  check found all 32 figures equal to those recorded.
