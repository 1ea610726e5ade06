Runs
====

Every run that reached a stage or decided something, newest last. Timing is at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates (10% on the
SRAMs) and 27 ps setup uncertainty, from ``flow/common/report.tcl`` on the
stage's database. Overflow and DRC count wait for global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold slow / fast (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - slice-synth-16
     - herse_slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 32,928
     - 8,744
     - `slice_first_synthesis.rst`_
   * - slice-synth-8
     - herse_slice (LANES 8)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 23,536
     - 7,661
     - `slice_first_synthesis.rst`_
   * - slice-floorplan-1
     - herse_slice
     - power grid, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `slice_power_grid.rst`_
   * - slice-gp-1
     - herse_slice
     - global placement, gate failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `slice_flow_gate.rst`_
   * - slice-place-1
     - herse_slice
     - detailed placement
     - -36.7
     - -239.4
     - 31.3 / 11.4
     - 
     - 
     - 32,847
     - 9,073 (16,682 core)
     - `slice_placement.rst`_
   * - slice-place-2
     - herse_slice
     - detailed placement, SLVT 21.5%
     - -36.7
     - -238.7
     - 31.3 / 11.4
     - 
     - 
     - 32,847
     - 9,073 (16,682 core)
     - `slice_placement.rst`_
   * - check-broken
     - herse_slice
     - floorplan check on a broken copy
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `floorplan_check_broken_copy.rst`_
   * - slice-early-1
     - herse_slice
     - signoff early run, three modes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `slice_early_constraints.rst`_
   * - top-synth-1
     - herse_top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 71,362
     - 91,496 (slices as views)
     - `top_first_placement.rst`_
   * - top-place-1
     - herse_top
     - detailed placement, stock slice view
     - -2,633.8
     - -11,874,678
     - -1,944.1 / -2,039.1
     - 
     - 
     - 76,654
     - 159,692 (224,841 core)
     - `top_first_placement.rst`_
   * - slice-place-3
     - herse_slice (LANES 8)
     - detailed placement
     - -100.9
     - -2,621.9
     - 31.4 / -2.3
     - 
     - 
     - 23,437
     - 7,951 (14,637 core)
     - `slice_placement_lanes8.rst`_
   * - top-place-2
     - herse_top
     - detailed placement, eight-lane slice
     - -888.6
     - -5,267,440
     - 39.5 / -92.5
     - 
     - 
     - 60,755
     - 141,408 (199,346 core)
     - `top_placement.rst`_
   * - slice-place-4
     - herse_slice (LANES 8)
     - detailed placement, setup repair
     - -33.6
     - -97.2
     - 31.3 / -2.5
     - 
     - 
     - 23,733
     - 7,991 (14,659 core)
     - `slice_placement_repair.rst`_
   * - top-place-3
     - herse_top
     - detailed placement, column and FIFO stages
     - -371.6
     - -261,359
     - 0.5 / -80.2
     - 
     - 
     - 64,374
     - 142,127 (199,619 core)
     - `top_placement_closing.rst`_
   * - top-place-4
     - herse_top
     - detailed placement, reset register
     - -82.3
     - -392.2
     - -1.9 / -67.1
     - 
     - 
     - 64,007
     - 142,117 (199,619 core)
     - `top_placement_closing.rst`_
   * - top-place-4, SDC
     - herse_top
     - same database, scan port setup dropped
     - -42.9
     - -211.1
     - -1.9 / -67.1
     - 
     - 
     - 64,007
     - 142,117 (199,619 core)
     - `top_placement_closing.rst`_
   * - slice-cts-1
     - herse_slice (LANES 8)
     - clock tree, ICGx1 gates, built again
     - -42.1
     - 
     - 
     - 
     - 
     - 
     - 
     - `slice_route.rst`_
   * - slice-route-1
     - herse_slice (LANES 8)
     - routed and filled, extracted, propagated clock
     - -37.0
     - -174.9
     - 3.0 / 3.9
     - 0
     - 0
     - 26,723
     - 8,273 (14,659 core)
     - `slice_route.rst`_
   * - slice-signoff-1
     - herse_slice (LANES 8)
     - full sign-off run, SIGNOFF FAIL
     - -37.0
     - -174.9
     - 3.0 / 3.9
     - 0
     - 0
     - 26,723
     - 8,273 (14,659 core)
     - `slice_signoff.rst`_
   * - slice-power-1
     - herse_slice (LANES 8)
     - virus power estimate, 35.0 mW a slice
     - 
     - 
     - 
     - 
     - 
     - 23,733
     - 
     - `s10_ir_estimate.rst`_
   * - top-ir-1
     - herse_top
     - static IR estimate, 1.68% VDD, 1.67% VSS
     - 
     - 
     - 
     - 
     - 
     - 64,007
     - 
     - `s10_ir_estimate.rst`_
   * - top-grt-1
     - herse_top
     - global route of top-place-3
     - 
     - 
     - 
     - 56,335
     - 
     - 64,374
     - 
     - `s9_spine_route.rst`_
   * - slice-signoff-2
     - herse_slice (LANES 8)
     - full sign-off run after the two-step multiply, SIGNOFF FAIL on slew and a scan port buffer
     - +4.6
     - 0
     - 5.1 (worst corner)
     - 0
     - 0
     - 26,124
     - 8,238 (14,730 core)
     - `slice_signoff_2.rst`_
   * - four-state-1
     - herse_slice, herse_top
     - four-state reset simulation of the RTL in Icarus, pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `four_state_reset.rst`_
   * - top-grt-2
     - herse_top
     - global route of top-place-4, two congestion passes
     - 
     - 
     - 
     - 27,142
     - 
     - 
     - 
     - `top_spine_congestion.rst`_
   * - scan-shift-1
     - herse_slice routed, herse_top placed
     - scan shift simulation through every chain, pass (top final netlist pending)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `scan_shift_sim.rst`_
   * - check-vt-share
     - herse_slice, herse_top
     - SLVT 20.0% slice, 15.7% placed top, 19.2% engine, pass
     - 
     - 
     - 
     - 
     - 
     - 26,122
     - 
     - `vt_share.rst`_
   * - check-utilization
     - herse_slice, herse_top
     - slice 55.9% against 53% +- 5; top channels 12.006 um on the 8ca5340 placement, fail
     - 
     - 
     - 
     - 
     - 
     - 26,122
     - 8,238 (14,730 core)
     - `utilization.rst`_
   * - check-clock-tree
     - herse_slice, herse_top
     - slice insertion 220.4 to 291.9 ps, skew 71.5 ps at SS; top has no tree, fail
     - 
     - 
     - 
     - 
     - 
     - 26,122
     - 
     - `clock_tree.rst`_
   * - slice-signoff-3
     - herse_slice (LANES 8)
     - full sign-off run, SIGNOFF PASS
     - +5.0
     - 0
     - 9.3 (FF)
     - 0
     - 0
     - 26,122
     - 8,242 (14,730 core)
     - `slice_signoff_3.rst`_
   * - top-sdc-refresh
     - herse_top
     - stage constraints written again after the scan swap; blanket hold exception found and removed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_blanket_hold.rst`_
   * - flat-timing-1
     - herse_top with eight herse_slice
     - flat timing dry run on the placed top, no top SPEF, fail as required
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `flat_timing.rst`_
   * - flat-ir-1
     - engine
     - flat static IR at 1.25 times virus power, 1.30% VDD and 1.43% VSS on the placed top with estimated power
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `flat_ir.rst`_
   * - top-synth-2
     - herse_top
     - synthesis after the size work, size bar 48,000
     - 
     - 
     - 
     - 
     - 
     - 43,422
     - 
     - `top_size.rst`_
   * - top-cts-1
     - herse_top
     - clock tree with the slice branch, repair
     - -326.4
     - -49,350
     - -4.1 / -88.1
     - 
     - 
     - 56,402
     - 8,058 cells
     - `top_route.rst`_
   * - top-grt-4
     - herse_top
     - global route after the clock tree
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - `top_route.rst`_
   * - top-route-1
     - herse_top
     - detailed route after the clock tree, 0 violations; post-route repair stopped on DRT-1231
     - -289.3
     - 
     - -57.0
     - 0
     - 0
     - 
     - 
     - `top_route.rst`_
   * - top-synth-3
     - herse_top
     - synthesis of b33a772
     - 
     - 
     - 
     - 
     - 
     - 45,676
     - 
     - `top_rtl_timing.rst`_
   * - top-place-5
     - herse_top
     - placement, test_mode buffered
     - +16.2
     - 0
     - +17.3 / -11.0
     - 
     - 
     - 50,801
     - 7,549 cells
     - `top_rtl_timing.rst`_
   * - top-cts-2
     - herse_top
     - clock tree, 30 ps hold margin
     - -42.3
     - -915
     - -84.8 / -120.9
     - 
     - 
     - 65,756
     - 8,972 cells
     - `top_rtl_timing.rst`_
   * - top-grt-5
     - herse_top
     - global route, slew repair
     - -173.6 (global-route parasitics)
     - 
     - -107.4
     - 0
     - 
     - 
     - 
     - `top_rtl_timing.rst`_
   * - top-route-2
     - herse_top
     - detailed route, flavour swaps after routing
     - -57.9
     - -784
     - -70.8 / -90.8
     - 0
     - 0
     - 66,166
     - 9,063 cells
     - `top_route2.rst`_
   * - top-signoff-1
     - herse_top
     - signoff in parts on the routed top
     - -57.9
     - 
     - -70.8 / -90.8
     - 
     - 0 router markers
     - 
     - 
     - `top_route2.rst`_
   * - top-synth-4
     - herse_top
     - synthesis of 5b5964a, state encodings kept
     - 
     - 
     - 
     - 
     - 
     - 46,839
     - 
     - `top_route3.rst`_
   * - top-place-6
     - herse_top
     - placement
     - -0.1
     - -0.1
     - +17.4 / -11.1
     - 
     - 
     - 51,982
     - 7,683 cells
     - `top_route3.rst`_
   * - top-cts-3
     - herse_top
     - clock tree rebuilt, HB hold cells, 20 ps hold margin
     - -22.3
     - -80
     - -15.7 / -73.5
     - 
     - 
     - 63,125
     - 9,119 cells
     - `top_route3.rst`_
   * - top-route-3
     - herse_top
     - routed, extracted, after flavour swaps
     - -52.0
     - -1,675
     - -48.8 / -99.9
     - 0
     - 0
     - 
     - 9,204 cells
     - `top_route3.rst`_
   * - top-signoff-2
     - herse_top
     - whole signoff run, recorded: SIGNOFF OPEN
     - -52.0
     - -1,675
     - -48.8 / -99.9
     - 
     - 0 DRC on 448 windows
     - 42,684 (size check)
     - 
     - `top_route3.rst`_
   * - top-route-4
     - herse_top
     - routes of top-route-3, clock skew and setup by flavour after routing
     - -54.2
     - -1,842
     - -39.0 / -96.0
     - 0
     - 0
     - 63,485
     - 
     - `top_route4.rst`_
   * - top-signoff-3
     - herse_top
     - whole signoff run, recorded: SIGNOFF OPEN
     - -54.2
     - -1,842
     - -39.0 / -96.0
     - 
     - 0 DRC on 448 windows
     - 42,684 (size check)
     - 
     - `top_route4.rst`_
   * - top-synth-5
     - herse_top
     - synthesis of 25428a2, small register arrays as flip-flops
     - 
     - 
     - 
     - 
     - 
     - 47,011
     - 
     - `top_route5.rst`_
   * - top-place-7
     - herse_top
     - placement
     - +28.9
     - 0
     - +17.8 / -11.4
     - 
     - 
     - 52,156
     - 7,683 cells
     - `top_route5.rst`_
   * - top-cts-4
     - herse_top
     - clock tree, HB hold cells, 20 ps hold margin
     - -10.5
     - -28
     - -63.6 / -129.9
     - 
     - 
     - 63,153
     - 9,118 cells
     - `top_route5.rst`_
   * - top-route-5
     - herse_top
     - slew and hold repair after global route, routed, flavour-only post-route stage
     - -37.0
     - -67
     - met / -4.7
     - 0
     - 0
     - 65,976
     - 9,544 cells
     - `top_route5.rst`_
   * - top-signoff-4
     - herse_top
     - whole signoff run, recorded: SIGNOFF FAIL (rtl, on its stale pending row only)
     - -37.0
     - -67
     - met / -4.7
     - 
     - 0 DRC on 448 windows
     - 42,934 (size check)
     - 
     - `top_route5.rst`_
   * - top-route-5b
     - herse_top
     - routes of top-route-5, post-route stage of 03d242a (hold to 10 ps margin, slew drivers to SLVT)
     - -37.0
     - -67
     - met / -0.9
     - 0
     - 0
     - 65,976
     - 
     - `top_route5.rst`_
   * - top-signoff-5
     - herse_top
     - whole signoff run, recorded: SIGNOFF FAIL (rtl in the loaded run; passes alone)
     - -37.0
     - -67
     - met / -0.9
     - 
     - 0 DRC on 448 windows
     - 42,934 (size check)
     - 
     - `top_route5.rst`_
   * - top-cts-5
     - herse_top
     - clock tree with leaf buffers at their registers, slice pin buffers and branch balance (5d45e97)
     - -22.0
     - -62
     - -13.4 / -69.7
     - 
     - 
     - 63,700
     - 9,168 cells
     - `top_route6.rst`_
   * - top-route-6
     - herse_top
     - routes from top-cts-5, slew and hold repair after global route, flavour-only post-route stage
     - -14.7
     - -39
     - met / met
     - 0
     - 0
     - 66,665
     - 9,628 cells
     - `top_route6.rst`_
   * - top-signoff-6
     - herse_top
     - whole signoff run, recorded: SIGNOFF FAIL (rtl after 33 minutes on its first read; passes alone in 219 s)
     - -14.7
     - -39
     - met / met
     - 
     - 0 DRC on 448 windows
     - 42,934 (size check)
     - 
     - `top_route6.rst`_
   * - top-signoff-7
     - herse_top
     - whole signoff run at patience 8, recorded: SIGNOFF FAIL (rtl as in top-signoff-6; every figure the same)
     - -14.7
     - -39
     - met / met
     - 
     - 0 DRC on 448 windows
     - 42,934 (size check)
     - 
     - `top_route6.rst`_
   * - top-route-7
     - herse_top
     - post-route stage with sizes and clock edits on top-route-6's routing (flow's extraction; not handed off)
     - +0.5
     - 
     - -29.0 (worst corner)
     - 
     - 1,144 router violations
     - 
     - 
     - `top_route7.rst`_
   * - top-route-8
     - herse_top
     - post-route stage with sizes, clock edits, non-default rule off and a round of hold buffers (fff3fd8), then the mend stage (c94b1c2), on top-route-6's routing
     - +1.6 (final stage's report)
     - 0
     - +7.9 / +5.0 (top-signoff-8)
     - 
     - 0 router violations
     - 66,740
     - 9,635 cells
     - `top_route8.rst`_
   * - top-signoff-8
     - herse_top
     - whole signoff run, recorded: SIGNOFF FAIL (slack and electrical on pending rows that matched nothing; rtl and clocks open)
     - +1.6
     - 0
     - +7.9 / +5.0
     - 
     - 0 DRC on 448 windows
     - 42,934 (size check)
     - 
     - `top_route8.rst`_
   * - top-signoff-9
     - herse_top
     - whole signoff run on top-route-8 without the two stale rows, recorded: SIGNOFF OPEN (27 passed; rtl and clocks open)
     - +1.6
     - 0
     - +7.9 / +5.0
     - 
     - 0 DRC on 448 windows
     - 42,934 (size check)
     - 
     - `top_route8.rst`_
   * - top-route-9
     - herse_top
     - mend stage with the port-skew step (1c23794) on top-route-8's post-route stage
     - +1.6 (final stage's report)
     - 0
     - +7.9 / +5.0 (top-signoff-10)
     - 
     - 0 router violations
     - 66,742
     - 9,635 cells
     - `top_route9.rst`_
   * - top-signoff-10
     - herse_top
     - whole signoff run on top-route-9 without the clocks row, recorded: SIGNOFF OPEN (28 passed; rtl open)
     - +1.6
     - 0
     - +7.9 / +5.0
     - 
     - 0 DRC on 448 windows
     - 42,934 (size check)
     - 
     - `top_route9.rst`_
   * - top-route-10
     - herse_top
     - mend stage with the clock-trim step at a 3 ps setup floor (12 clock buffers out, 43 cells to SLVT) on top-route-9's post-route stage
     - -1.8 (final stage's report)
     - -1.8
     - 
     - 
     - 0 router violations
     - 
     - 
     - `top_route10.rst`_
   * - top-signoff-11pre
     - herse_top
     - signoff run --only clocks,slack on top-route-10: slack fails on one path from slice 7, clocks pass
     - -1.8
     - -1.8
     - 
     - 
     - 
     - 
     - 
     - `top_route10.rst`_
   * - top-route-11
     - herse_top
     - mend stage with the clock-trim step at a 10 ps setup floor (120 cells to SLVT), flow of 44d46cd
     - +3.2 (final stage's report)
     - 0
     - +7.9 / +5.0 (top-signoff-11)
     - 
     - 0 router violations
     - 66,733
     - 9,632 cells
     - `top_route10.rst`_
   * - top-signoff-11
     - herse_top
     - whole signoff run on top-route-11, recorded: SIGNOFF OPEN (28 passed; rtl open)
     - +3.2
     - 0
     - +7.9 / +5.0
     - 
     - 0 DRC on 448 windows
     - 42,934 (size check)
     - 
     - `top_route10.rst`_
   * - bist-gate-1
     - herse_top and 8 herse_slice, final netlists
     - memory BIST of all 36 SRAMs in one gate-level run on top-route-11 and slice-signoff-3, pass; planted faults drop exactly their own bits
     - 
     - 
     - 
     - 
     - 
     - 276,065 instances
     - 
     - `bist_gate.rst`_
   * - ci-rehearsal-2
     - both levels
     - ``make ci`` from a fresh clone at NUM_CORES=8, its parts side by side (eb662ef): 1,077 s, every check as before (1,849 s in sequence)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci_time.rst`_
   * - slice-cts-trials
     - herse_slice
     - clock-tree stage on the placed slice: stock builder skew 73.6 / 50.6 ps (SS / FF, estimate); series buffers and gate roots out, then pads: 21.3 / 22.3 ps
     - -5.4
     - 
     - 
     - 
     - 
     - 
     - 
     - `slice_clock_tree.rst`_
   * - slice-route-4
     - herse_slice (LANES 8)
     - ``make views-slice`` from 3113c1c, balanced tree; post-route stage repaired nothing
     - +2.2
     - 0
     - 3.6
     - 
     - 0
     - 
     - 
     - `slice_clock_tree.rst`_
   * - slice-signoff-4
     - herse_slice (LANES 8)
     - full sign-off run, SIGNOFF PASS (29 passed); clock-tree script passes (skew 37.3 / 24.0 ps)
     - +3.2
     - 0
     - 3.6 (FF)
     - 
     - 0
     - 
     - 
     - `slice_clock_tree.rst`_
   * - slice-route-5
     - herse_slice (LANES 8)
     - post-route stage again with hold mended below 8 ps (f45d5d5): 7 hold buffers, 272 nets routed again
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `slice_clock_tree.rst`_
   * - slice-signoff-5
     - herse_slice (LANES 8)
     - full sign-off run, SIGNOFF PASS (29 passed); clock-tree script passes (233.2 to 270.1 ps, skew 36.9 / 23.3 ps)
     - +2.1
     - 0
     - 9.2 (SS), 9.4 (FF)
     - 
     - 0
     - 23,851 (synthesis)
     - 3,321 cells (14,730 core)
     - `slice_clock_tree.rst`_
   * - check-clock-tree-16
     - herse_slice, herse_top
     - slice-route-5 with top-route-11: both levels pass, through the hierarchy 497.1 to 584.5 ps and skew 87.3 ps at SS, 80.0 ps at FF
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `slice_clock_tree.rst`_
   * - top-cts-trials
     - herse_top
     - clock-tree stage on the placed top with the common balance: 603.9 to 648.8 ps at SS (estimate, slices counted with their own tree), skew 45.0 / 53.8 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_clock_balance.rst`_
   * - flat-ir-16
     - herse_top with 8 herse_slice
     - flat IR at 1.25 times virus power with measured power at both levels (top-route-11 with top-signoff-11's table, slice-route-5 with slice-signoff-5's virus run): PASS, VDD 1.41%, VSS 1.08%, no hot spot
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `flat_ir.rst`_
   * - flat-timing-16-mix
     - herse_top with 8 herse_slice
     - flat timing of top-route-11 with slice-route-5, a pair not built together: setup -69.5 ps at SS from the state-access write data into slice 7, whose input setup arcs moved by up to 65 ps with the new tree; hold -2.5 ps at FF at the top, +0.8 ps into a slice
     - -69.5
     - 
     - -2.5 (FF)
     - 
     - 
     - 
     - 
     - `slice_clock_tree.rst`_
   * - drt1231-crop
     - herse_top, 777 cells cut from top-route-6
     - detailed route of the window of the DRT-1231 stop: stops as cut, routes clean with the cut net's wire taken off
     - 
     - 
     - 
     - 
     - 
     - 777
     - 
     - `drt1231.rst`_
   * - ci-rehearsal-3
     - both levels
     - ``make ci`` from a fresh clone of 1f23b62 with an empty HOME at NUM_CORES=8, with the survivor tests, the top's placement beside it: 958 s, every check as before
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci_time.rst`_
   * - top-route-12
     - herse_top
     - ``make views-top`` at 10 threads from 963f82f with slice-route-5's views: clock-tree stage with the balance, 306 pads, 1,496 hold buffers; our clock-tree script on its estimate 577.3 to 678.3 ps at SS, skew 101.0 / 108.2 ps (SS / FF); global route in 45.8 min, 1,119 hold buffers, setup -325.3 ps and hold +20.0 ps on its estimate; detailed route 0 violations in 60.3 min, 1,448,843 um; first extraction: setup -314.7 ps, hold -5.8 ps, the top's registers 550.9 to 675.6 ps at SS (124.7 ps apart); post-route stage stopped after its flavour swaps and sizes at setup -180.3 ps, one HB4 of the hold repair after global routing on 820 of the 1,464 setup misses
     - -0.06 (own estimate)
     - 
     - -24.2 (own estimate)
     - 
     - 
     - 63,240
     - 9,091 cells
     - `top_route12.rst`_
   * - ci-rehearsal-4
     - both levels
     - ``make ci`` from a fresh clone of e859743 with an empty HOME at NUM_CORES=8, beside the top's detailed route: 738 s, every check as before
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci_time.rst`_
   * - bench-time-0
     - herse_top
     - ``signoff run --only bench -j 2`` on 3d2c4d8: pass, the six runs 74.3 s against the 40 s of the bench guidance (workload 26.8 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_time.rst`_
   * - bench-time-trials
     - herse_top
     - our copies of signoff's bench build, workload alone on one thread, profiled with perf: 25.8 s as on 3d2c4d8, 21.0 s with SRAM read data at the falling edge, 19.0 s with a plain assignment at the rising edge, 15.7 s with our clock-gate model in place of signoff's (measurements only)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_time.rst`_
   * - bench-time-1
     - herse_top
     - ``signoff run --only bench -j 2`` with SRAM read data at the falling edge (4288570): pass, 56.0 s (workload 20.1 s), every cycle count and figure as in bench-time-0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_time.rst`_
   * - slice-bench-time-1
     - herse_slice
     - ``signoff run --only bench -j 2`` with the same models: pass, 6 of 6 items, 17 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_time.rst`_
   * - four-state-2
     - herse_slice, herse_top
     - four-state reset simulation with the new models, before the script knew their form: fails, ``no read data after a delay``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_time.rst`_
   * - four-state-3
     - herse_slice, herse_top
     - the same with the script's model check changed (40d4055): pass, 19 and 361 signals, 0 unknown after reset
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_time.rst`_
   * - top-mutants-3
     - herse_top
     - ``signoff run --only mutants -j 2`` on 40d4055: pass, 29 of 30 (all) and 20 of 20 (control), the same survivor (address bit 4 of one hidden-state SRAM), 1,368 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_time.rst`_
   * - bench-time-coverage
     - herse_top
     - ``signoff run --only coverage -j 2`` on 40d4055: pass, lines 1,961 of 2,006, branches 866 of 897, as in top-mutants-2, 72 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_time.rst`_

   * - top-cts-13
     - herse_top
     - ``make views-top`` at 12 threads from 3d2c4d8 (placement of top-route-12): clock-tree stage with 50 ps of setup margin and the legalized balance, 310 pads, 1,017 hold buffers; our clock-tree script on its estimate 577.3 to 671.4 ps at SS, skew 94.2 / 98.4 ps (SS / FF)
     - +34.7 (own estimate)
     - 
     - -24.2 (own estimate)
     - 
     - 
     - 63,280
     - 9,097
     - `top_route13.rst`_
   * - top-grt-13a
     - herse_top
     - global route of top-cts-13 with 0.25 on every layer: setup -351.1 ps and TNS -63,580 ps on its estimate after the hook (-123.1 ps on placement estimates); detailed route stopped after 25 min
     - -351.1
     - -63,580
     - +20.0
     - 0
     - 
     - 
     - 
     - `top_route13.rst`_
   * - top-grtx-13
     - herse_top
     - global route again on top-grt-13a's database, three variants: capacities 0.6 / 0.5 / 0.15 gave -187.8 ps, resistance-aware layers -76.6 ps, both with the worst tenth of nets first -75.0 ps (TNS -970 ps)
     - -75.0 (c)
     - -970 (c)
     - 
     - 0
     - 
     - 
     - 
     - `top_route13.rst`_
   * - top-cts-m100
     - herse_top
     - trial of the clock-tree and global-route stages with 100 ps of setup margin at the tree, old global route: 153 hold buffers at the tree, setup -246.0 ps after the hook
     - -246.0
     - -38,064
     - +15.6
     - 0
     - 
     - 
     - 
     - `top_route13.rst`_
   * - top-route-13
     - herse_top
     - ``make views-top`` at 12 threads from 927d332 on top-cts-13: global route with the new capacities and resistance-aware layers in 25.9 min, setup -17.0 ps and hold +11.5 ps on its estimate, 17 hold cells; detailed route 0 violations in 43.2 min, 1,394,023 um; post-route stage 44.1 min, first extraction setup -2.6 ps and hold -13.2 ps, 289 hold cells (284 inputs behind input ports), final report setup +11.6 ps, hold +6.9 ps, 1 slew miss
     - +11.6 (final stage's report)
     - 
     - +6.9 (final stage's report)
     - 0
     - 0
     - 
     - 
     - `top_route13.rst`_
   * - check-clock-tree-17
     - herse_slice, herse_top
     - top-route-13 with slice-route-5, built together: both levels pass, through the hierarchy 493.6 to 581.8 ps and skew 88.2 ps at SS, 319.1 to 375.5 ps and 56.4 ps at FF; slice pins 278.7 to 292.1 ps at SS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_route13.rst`_
   * - flat-timing-17
     - herse_top with 8 herse_slice
     - top-route-13 with slice-route-5: FAIL, setup -58.9 ps at SS in func and bist into u_slice[7]/st_req_wdata_q[15] (142.9 ps edge at the slice pin), hold met at FF (+6.2 ps func, +10.4 ps shift)
     - -58.9
     - -156.8
     - +6.2 (FF)
     - 
     - 
     - 
     - 
     - `top_route13.rst`_
   * - top-signoff-13
     - herse_top
     - whole signoff run on top-route-13 at -j 11 from 65b8901: SIGNOFF FAIL, 27 passed; the RTL comparison passes in the whole run (7 of 7, 1,916 s); fails: clocks (port skew 51.0 ps on 3 clk_core registers, 62.82 ps on 6 clk_noc registers), electrical (one slew of 329.2 ps), record (figures of top-route-11)
     - +11.6
     - 
     - +6.2
     - 
     - 0
     - 
     - 
     - `top_route13.rst`_
   * - bist-gate-2
     - herse_top with 8 herse_slice
     - memory BIST of all 36 SRAMs on the final netlists of top-route-13 and slice-route-5, with the falling-edge SRAM models: PASS, each planted fault drops exactly its own bit
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bist_gate.rst`_
   * - flat-ir-17
     - herse_top with 8 herse_slice
     - flat IR at 1.25 times virus power on top-route-13 and slice-route-5 with top-signoff-13's power table: PASS, VDD 1.01%, VSS 0.93%, no hot spot
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `flat_ir.rst`_
   * - slice-mutants-17
     - herse_slice
     - signoff run --only bench,mutants -j 3 from 4e7f0b0, with the falling-edge SRAM models: bench 6 of 6, mutants 2 of 2 items, the same two survivors (10 and 94)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_time.rst`_
   * - top-signoff-13r
     - herse_top
     - the whole run again with --record at -j 10 from 16cb336, a CI rehearsal at nice 19 and our own scripts beside it: SIGNOFF FAIL, 26 passed, clocks and electrical open as in top-signoff-13; the RTL comparison went on to its second read and failed its random item on 27 outputs in cycle 0; runs/signoff.csv renewed (30 figures)
     - +11.6
     - 
     - +6.2
     - 
     - 0
     - 
     - 
     - `top_route13.rst`_
   * - top-rtl-13
     - herse_top
     - signoff run --only rtl -j 2 on the same files: PASS, 7 of 7 in 213 s with the first read
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_route13.rst`_
   * - ci-rehearsal-5
     - both levels
     - ``.ci/run`` from a fresh clone of 16cb336 with an empty HOME at nice 19, beside top-signoff-13r: ``ci: make ci passed in 665 s``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci_time.rst`_
   * - clean-1
     - both levels
     - ``make signoff-slice`` at 6 threads in a fresh worktree of 6131ed8 with an empty build folder, then ``make place-top`` at 6 and ``make route-top`` at 8 threads, stopped after the top's detailed route: the slice's SIGNOFF PASS (28 passed; ``lock`` not applicable, since the worktree stands where the lock's folder is not found) with each of its 101 figures equal to slice-signoff-5's (133,520.418 um of wire, 251,038 vias) but the RTL simulation's run time and the power figures, which agree to seven digits; the top's placement, clock-tree and global-route reports and its detailed route (1,394,023 um, 736,320 vias, the same violations pass by pass) equal to top-route-13's
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `top_route14.rst`_
   * - top-mend-14a
     - herse_top
     - ``make views-top`` at 8 threads: the mend stage with its new edits at 10% margin and no length limit on top-route-13's post-route output: 9 early leaves buffered, 111 nets repaired (182 cells), detailed route 0 violations; final report setup +12.4 ps, 5 slew misses against the final SDC (worst 370.5 ps at a repeater's input)
     - +12.4 (final stage's report)
     - 
     - 
     - 
     - 0
     - 
     - 
     - `top_route14.rst`_
   * - top-mend-14b
     - herse_top
     - the same at 20% margin and a repeater every 100 um: 227 nets repaired (460 cells); final report setup +9.2 ps, 5 slew misses, all at the resizer's repeaters (worst 383.2 ps)
     - +9.2 (final stage's report)
     - 
     - 
     - 
     - 0
     - 
     - 
     - `top_route14.rst`_
   * - top-route-14
     - herse_top
     - ``make views-top`` at 8 threads from fd0e7df: the mend of top-mend-14b and two slew rounds on extracted wires (4 nets and 5 cells, then none over 304 ps), 65.4 min; final report setup +10.7 ps, no setup, hold or slew violation
     - +10.7 (final stage's report)
     - 0.0
     - 
     - 
     - 0
     - 
     - 
     - `top_route14.rst`_
   * - check-clock-tree-18
     - herse_slice, herse_top
     - top-route-14 with slice-route-5, now at SS, TT and FF: both levels pass; through the hierarchy 512.0 to 581.7 ps and 69.7 ps of skew at SS, 392.0 to 444.2 ps and 52.2 ps at TT, 320.5 to 375.3 ps and 54.9 ps at FF; slice pins 278.7 to 292.1 ps at SS; inside the slice 36.9, 25.8 and 23.3 ps of skew
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_route14.rst`_
   * - flat-timing-18
     - herse_top with 8 herse_slice
     - top-route-14 with slice-route-5: FAIL, setup -27.1 ps at SS in func and bist into u_slice[7]/st_req_wdata_q[15] (was -58.9 ps), hold met (+5.6 ps func and +5.0 ps bist at FF, +10.4 ps shift)
     - -27.1
     - 
     - +5.0 (FF, bist)
     - 
     - 
     - 
     - 
     - `top_route14.rst`_
   * - bist-gate-3
     - herse_top with 8 herse_slice
     - memory BIST of all 36 SRAMs on the final netlists of top-route-14 and slice-route-5: PASS, 5 runs, each planted fault drops exactly its own bit
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `bist_gate.rst`_
   * - scan-shift-18
     - herse_slice, herse_top
     - ``make check-scan-shift`` on slice-route-5 and top-route-14: PASS, slice 2 chains of 1,496 flops, top 17 chains of 1,433 to 2,088 flops, 34,831 of 34,853 flops on chains
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `scan_shift_sim.rst`_
   * - top-signoff-14
     - herse_top
     - whole ``signoff run`` of top-route-14 with --record at -j 10 from fd0e7df, our own scripts beside it: SIGNOFF FAIL, 27 passed, failed only on clocks and electrical, whose three pending rows no longer held anything (port skew 33.2 ps for clk_core, 47.4 ps for clk_noc, worst slew 299.9 ps); RTL comparison 7 of 7 in 1,990 s; runs/signoff.csv renewed (30 figures)
     - +10.7
     - 0.0
     - +6.5 (FF)
     - 
     - 0
     - 64,958
     - 
     - `top_route14.rst`_
   * - top-signoff-14b
     - herse_top
     - the whole run again at -j 12 alone, after the three rows came out of signoff/pending: SIGNOFF PASS, 30 passed; RTL comparison 7 of 7 in 1,632 s; 40.4 min
     - +10.7
     - 0.0
     - +6.5 (FF)
     - 
     - 0
     - 64,958
     - 
     - `top_route14.rst`_
   * - flat-ir-18
     - herse_top with 8 herse_slice
     - ``make check-flat-ir`` on top-route-14 and slice-route-5 with top-signoff-14's power table: PASS, VDD 1.01%, VSS 0.93%, no hot spot; maps renewed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `flat_ir.rst`_
   * - own-checks-18
     - both levels
     - ``make check-vt-share``, ``check-utilization``, ``check-four-state`` and ``check-floorplan`` on top-route-14 and slice-route-5 from fd0e7df: PASS (SLVT top 16.4%, engine 19.1%; slice 55.9%, channels 11.958 um)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_route14.rst`_
   * - ci-rehearsal-6
     - both levels
     - ``.ci/run`` from a fresh clone of c244858 with an empty HOME, nothing beside it: ``ci: make ci passed in 598 s``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci_time.rst`_
   * - slice-pins-1
     - herse_top with 8 herse_slice
     - ``make report-slice-pins`` on top-route-14 with slice-route-5, SS, func: the slice's Liberty view reads every slice input 8 to 85 ps (median 36.0 ps) more optimistic than flat timing, about 20 ps from derates that the view leaves out and the rest growing with the slew at the pin, since 272 of the slice's 280 inputs feed a hold cell first
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `slice_pins.rst`_
   * - clean-2
     - both levels
     - ``make signoff NUM_CORES=8`` at 6537667 in the build folder of clean-1 (empty at its start), in 235.6 min: slice SIGNOFF PASS (28 checks); top SIGNOFF OPEN, 29 checks pass and only ``rtl`` fails, on its ``tool:`` row; own scripts pass but flat timing (-27.1 ps); the top's final DEF, netlist, SDC and views equal top-route-14's byte for byte
     - +10.7
     - 
     - +6.5 (FF)
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - release-slice-1
     - herse_slice
     - ``signoff run --release -j 4`` on clean-2's slice: SIGNOFF PASS, 29 checks, lock compared
     - +2.1
     - 
     - +9.2
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - release-top-1
     - herse_top
     - ``signoff run --release -j 6`` on clean-2's top, beside clean-2's top sign-off: SIGNOFF FAIL, 29 checks pass, ``rtl`` fails in its second read on 27 outputs in cycle 0
     - +10.7
     - 
     - +6.5 (FF)
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - release-top-2
     - herse_top
     - ``signoff run --release -j 12`` on clean-2's top, alone, in 40.0 min: SIGNOFF PASS, 30 checks; ``rtl`` proved with its first read in 1,748 s
     - +10.7
     - 
     - +6.5 (FF)
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - s19-slice
     - herse_slice
     - ``make signoff-slice NUM_CORES=4`` from empty on branch ``s19-slice-hold`` (hold cells behind the input buffers): every check passes but ``record``, since setup moved to +29.5 ps and hold to +7.4 ps
     - +29.5
     - 
     - +7.4
     - 
     - 
     - 
     - 
     - `slice_pins.rst`_
   * - slice-pins-2
     - herse_top with 8 herse_slice
     - ``make report-slice-pins`` and ``make check-flat-timing`` with s19-slice and the top of top-route-14: view optimism median 28.2 ps, worst 52.0 ps (was 36.0 and 85.1); flat setup -25.6 ps (TNS -92.6 ps) on six pins, flat hold into the slices +2.7 ps at FF, since the top was built on the old views
     - -25.6
     - -92.6
     - +2.7 (FF)
     - 
     - 
     - 
     - 
     - `slice_pins.rst`_
   * - ci-rehearsal-7
     - both levels
     - ``.ci/run`` from a fresh clone of 4adb0e8 with an empty HOME, nothing beside it: ``ci: make ci passed in 582 s``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci_time.rst`_
   * - lanes16-workload-1
     - herse_top (LANES 16 copy)
     - bench workload on a 16-lane copy of the RTL of e092e37 (``make bench-top-lanes16``): BENCH FAIL, first full-batch timestep 530,411 cycles against 529,531, second 529,478 (extended copy); 1,054,691 and 1,053,758 at 8 lanes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `lanes16_throughput.rst`_
   * - bench27-2
     - herse_top
     - bench (``--only lock,design,bench``) with the five new runs on the RTL of e092e37: FAIL, 10 of 15 items, each new run on its own fault
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_rtl_faults.rst`_
   * - rtl27-bench1
     - herse_top
     - bench on the mended RTL before the new runs: 10 of 10 items pass, timestep 1,054,691 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_rtl_faults.rst`_
   * - rtl27-bench2
     - herse_top
     - bench at 9dd32e9 (mend of 19d5d4d and the five new runs): 15 of 15 items pass, 183 s of run time
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_rtl_faults.rst`_
   * - lanes16-workload-2
     - herse_top (LANES 16 copy)
     - ``make bench-top-lanes16`` on the mend before the new runs: workload 530,411 cycles, as in lanes16-workload-1
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `lanes16_throughput.rst`_
   * - lanes16-bench-3
     - herse_top (LANES 16 copy)
     - ``make bench-top-lanes16`` at 9dd32e9: 14 of 15 items pass, the workload fails its throughput check alone (530,411 cycles)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_rtl_faults.rst`_
   * - ci-rehearsal-8
     - both levels
     - ``.ci/run`` on a fresh clone of 9dd32e9 with an empty HOME, beside the top's placement at twelve threads: passed in 1,603 s; top coverage 97.6% of lines and 96.6% of branches, mutants 29 of 30 and 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci_time.rst`_
   * - clean-3 slice
     - herse_slice
     - ``make signoff-slice`` at 6 threads from e092e37 in a fresh worktree with an empty build folder, then its sign-off again inside ``make signoff`` at 9dd32e9: SIGNOFF PASS, 28 checks, ``record`` 18 of 18 equal to slice-signoff-5
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_route15.rst`_
   * - top-route-15 place
     - herse_top
     - synthesis and placement of the RTL of 19d5d4d in clean-3 (``make signoff NUM_CORES=12`` at 9dd32e9)
     - -1.4
     - -1.4
     - +17.7 / -7.3
     - 
     - 
     - 52,547
     - 
     - `top_route15.rst`_
   * - top-route-15 cts
     - herse_top
     - clock tree
     - +34.9
     - 0
     - -3.3 / -38.3
     - 
     - 
     - 64,063
     - 
     - `top_route15.rst`_
   * - top-route-15 grt-a
     - herse_top
     - global route with 0.15 on M4 to M7: GRT-0116 after 30 extra passes, 64.1 min
     - 
     - 
     - 
     - 1 (M4)
     - 
     - 
     - 
     - `top_route15.rst`_
   * - top-route-15 grt-b
     - herse_top
     - global route with 0.10 on M4 to M7 (68b46a3, ``make views-top NUM_CORES=12``): no overflow after 11 extra passes, 1,517,110 um; after the stage's slew and hold repair
     - -11.9
     - -52.5
     - +20.0 / 
     - 0
     - 
     - 
     - 
     - `top_route15.rst`_
   * - bench-checks-0
     - herse_top
     - bench (``--only lock,design,bench -j 3``) at 55d5197, before the new checks: 15 of 15 items pass, 206 s of run time
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_rtl_faults.rst`_
   * - bench-checks-1
     - herse_top
     - bench at 6b9581e, with the five fault runs asserting results, gap, count and free slots: 15 of 15 items pass, 217 s of run time
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_rtl_faults.rst`_
   * - bench-checks-2
     - herse_top (LANES 16 copy)
     - ``make bench-top-lanes16`` at 6b9581e: 14 of 15 items pass, the workload fails its throughput check alone (530,411 cycles)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_rtl_faults.rst`_
   * - bench-checks-3
     - herse_top (RTL of e092e37)
     - bench of 6b9581e on the RTL before the mend (``--only lock,design,bench -j 3``): 10 of 15 items pass, each of the five fault runs fails, ``failed_resume`` on the timeout for the second frame of stream 36
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_rtl_faults.rst`_
   * - top-route-15 route
     - herse_top
     - detailed route of grt-b at 12 threads (``make views-top NUM_CORES=12`` at 55d5197) in 133.5 min: 19,497 violations after the first pass, as in the stopped first run, none after seven; 1,390,505 um, 737,018 vias
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `top_route15.rst`_
   * - top-route-15 eco
     - herse_top
     - post-route stage: first extraction setup -11.0 ps and hold -11.7 ps; 32 cells to SLVT, 4 sized up, 54 far register leaves, 157 nets routed again; four clock rounds; 217 hold buffers (212 behind input ports) and 324 nets routed again, 0 violations
     - +3.2
     - 
     - +5.3 / 
     - 
     - 0
     - 
     - 
     - `top_route15.rst`_
   * - rtl-checks-1
     - herse_top
     - ``signoff run --only lock,design,bench,coverage,mutants -j 3`` at f067de2, beside the top's layout: SIGNOFF PARTIAL with 4 passed; bench 15 of 15, coverage 97.6% of lines and 96.6% of branches, mutants 29 of 30 and 20 of 20 (survivor 30 as before)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `top_rtl_faults.rst`_
   * - bench33-0
     - herse_top
     - bench (``--only lock,design,bench -j 3``) at e14b8e8, before the new run: 15 of 15 items pass, 131 s of run time
     -
     -
     -
     -
     -
     -
     -
     - `top_rtl_faults.rst`_
   * - bench33-1
     - herse_top
     - bench with ``park_fill_sweep`` on the RTL of e14b8e8: 16 of 16 items pass, 217 s of run time, of which the new run 106 s (4,551,848 cycles)
     -
     -
     -
     -
     -
     -
     -
     - `top_rtl_faults.rst`_
   * - bench33-2
     - herse_top (batch former of e5939a0)
     - ``park_fill_sweep`` alone: BENCH FAIL in round 13 of 32, the fill read area 0 of stream 13 during its park spill
     -
     -
     -
     -
     -
     -
     -
     - `top_rtl_faults.rst`_
   * - bench33-3
     - herse_top (LANES 16 copy, batch former of e5939a0)
     - ``park_fill_sweep`` alone: BENCH FAIL in round 13 of 32, as at 8 lanes
     -
     -
     -
     -
     -
     -
     -
     - `top_rtl_faults.rst`_
   * - bench33-4
     - herse_top (LANES 16 copy)
     - ``park_fill_sweep`` alone on the RTL of e14b8e8: BENCH PASS, 4,550,951 cycles
     -
     -
     -
     -
     -
     -
     -
     - `top_rtl_faults.rst`_
   * - bench33-5
     - herse_top
     - ``park_fill_sweep`` with six temporary changes of expectation on the RTL of e14b8e8: each new check fails once
     -
     -
     -
     -
     -
     -
     -
     - `top_rtl_faults.rst`_
   * - bench33-6
     - herse_top
     - ``signoff run --only lock,design,bench,coverage,mutants -j 3`` at 53e821f, beside another job: SIGNOFF PARTIAL with 4 passed; bench 16 of 16 in 365 s, coverage 97.6% of lines and 96.6% of branches in 411 s, mutants 29 of 30 and 20 of 20 (survivor 30 as before) in 2,184 s
     -
     -
     -
     -
     -
     -
     -
     - `top_rtl_faults.rst`_
   * - ci-rehearsal-9
     - both levels
     - ``.ci/run`` on a fresh clone of f27b5d2 with an empty HOME, at nice 19 beside the top's clock-tree and global-route stages at twelve threads: passed in 1,834 s; top bench 16 of 16 items, mutants 29 of 30 and 20 of 20 in 1,832 s
     -
     -
     -
     -
     -
     -
     -
     - `ci_time.rst`_
   * - lanes16-bench-4
     - herse_top (LANES 16 copy)
     - ``make bench-top-lanes16 NUM_CORES=3`` at b94f863 (RTL of e14b8e8): 15 of 16 items pass, ``park_fill_sweep`` among them; the workload fails its throughput check alone (530,411 cycles), as in bench-checks-2
     -
     -
     -
     -
     -
     -
     -
     - `top_rtl_faults.rst`_
   * - clean-4 slice
     - herse_slice
     - ``make views-slice NUM_CORES=6`` at e5939a0 in an empty build folder (53 min), then ``make signoff-slice NUM_CORES=3`` at e14b8e8: SIGNOFF PASS, 29 checks, ``record`` 18 of 18 equal to slice-signoff-5
     -
     -
     -
     -
     -
     -
     -
     - `top_route16.rst`_
   * - top-route-16 place
     - herse_top
     - synthesis (47,343 cells, ``make synth-top NUM_CORES=3``) and placement (14.3 min) of the RTL of e14b8e8, ``make views-top NUM_CORES=12``
     - +4.2
     - 0
     -
     -
     -
     -
     -
     - `top_route16.rst`_
   * - top-route-16 cts-a
     - herse_top
     - clock tree at e14b8e8: stopped after 9.7 min in the clock balance, which gave a sinkless tree cell a thousand pads a round
     -
     -
     -
     -
     -
     -
     -
     - `top_route16.rst`_
   * - top-route-16 cts
     - herse_top
     - clock tree at 797a698 (20.1 min): 538 balance pads, 2,724 hold buffers; after the stage's repair, hold the worst of both corners
     - -6.7
     -
     - -13.1
     -
     -
     - 64,471
     -
     - `top_route16.rst`_
   * - top-route-16 grt
     - herse_top
     - global route (37.6 min): no overflow after 15 extra passes, 1,539,235 um; after the stage's slew and hold repair
     - -12.8
     - -180.0
     - +20.0
     - 0
     -
     -
     -
     - `top_route16.rst`_
   * - top-route-16 route
     - herse_top
     - detailed route at twelve threads: 20,619 violations after the first pass, 507 after the fourth, about 490 for six passes, then 178 after the nineteenth, nearly all on M6 at x = 320 to 380 um, y = 160 to 180 um; still running at this record
     -
     -
     -
     -
     - 178
     -
     -
     - `top_route16.rst`_

The area column counts cells and SRAMs; the core area is in parentheses.

.. _top_rtl_faults.rst: top_rtl_faults.rst
.. _top_route15.rst: top_route15.rst
.. _top_route16.rst: top_route16.rst
.. _slice_placement_lanes8.rst: slice_placement_lanes8.rst
.. _slice_placement_repair.rst: slice_placement_repair.rst
.. _slice_first_synthesis.rst: slice_first_synthesis.rst
.. _slice_power_grid.rst: slice_power_grid.rst
.. _slice_flow_gate.rst: slice_flow_gate.rst
.. _slice_placement.rst: slice_placement.rst
.. _floorplan_check_broken_copy.rst: floorplan_check_broken_copy.rst
.. _slice_early_constraints.rst: slice_early_constraints.rst
.. _top_first_placement.rst: top_first_placement.rst
.. _top_placement.rst: top_placement.rst
.. _top_placement_closing.rst: top_placement_closing.rst
.. _s10_ir_estimate.rst: s10_ir_estimate.rst
.. _s9_spine_route.rst: s9_spine_route.rst
.. _slice_route.rst: slice_route.rst
.. _slice_signoff.rst: slice_signoff.rst
.. _slice_signoff_2.rst: slice_signoff_2.rst
.. _four_state_reset.rst: four_state_reset.rst
.. _top_spine_congestion.rst: top_spine_congestion.rst
.. _scan_shift_sim.rst: scan_shift_sim.rst
.. _vt_share.rst: vt_share.rst
.. _utilization.rst: utilization.rst
.. _clock_tree.rst: clock_tree.rst
.. _slice_signoff_3.rst: slice_signoff_3.rst
.. _top_blanket_hold.rst: top_blanket_hold.rst
.. _flat_timing.rst: flat_timing.rst
.. _flat_ir.rst: flat_ir.rst
.. _top_size.rst: top_size.rst
.. _top_route.rst: top_route.rst
.. _top_rtl_timing.rst: top_rtl_timing.rst
.. _top_route2.rst: top_route2.rst
.. _top_route3.rst: top_route3.rst
.. _top_route4.rst: top_route4.rst
.. _top_route5.rst: top_route5.rst
.. _top_route6.rst: top_route6.rst
.. _top_route7.rst: top_route7.rst
.. _top_route8.rst: top_route8.rst
.. _top_route9.rst: top_route9.rst
.. _top_route10.rst: top_route10.rst
.. _bist_gate.rst: bist_gate.rst
.. _ci_time.rst: ci_time.rst
.. _slice_clock_tree.rst: slice_clock_tree.rst
.. _top_clock_balance.rst: top_clock_balance.rst
.. _drt1231.rst: drt1231.rst
.. _top_route12.rst: top_route12.rst
.. _bench_time.rst: bench_time.rst
.. _top_route13.rst: top_route13.rst
.. _top_route14.rst: top_route14.rst
.. _slice_pins.rst: slice_pins.rst
.. _release.rst: release.rst
.. _lanes16_throughput.rst: lanes16_throughput.rst
