# Herse-LSTM

Herse-LSTM is a batched LSTM engine in ASAP7 at 1.1 GHz. It runs one 512-unit LSTM layer for up to 32 utterance streams in lockstep, with INT8 weights and activations and a 16-bit cell state. Eight copies of the hardened gate slice `herse_slice` (64 hidden units, 8 MAC lanes and four SRAMs each) sit in two rows around the scheduler top `herse_top`. The top fetches weight tiles over a 256-bit AXI4 master, keeps every stream's input and hidden vector in four 256x256 SRAMs, and broadcasts one activation word a cycle to all slices.

![top routed](runs/top_route19.png)

The picture shows the final top of clean-8 (`runs/top_route19.rst`), with its cells coloured by unit and without fill, tap and decap cells. The eight slices appear as abstracts, with the spine and its four activation SRAMs between the rows, the NoC side at the west end and the stream ports at the east end.

**Status: not signed off. The mended top (RTL of e14b8e8) has a finished layout, clean-8, whose `signoff run` had passed its first 21 checks (among them slack 72 of 72, electrical, LVS, the RTL bench and coverage) and was still running DRC, routing, the gate-level bench, mutants and the RTL comparison when this round ended; its verdict is not known. Flat timing fails by 2.0 ps of hold at FF.**

The top's RTL changed in 19d5d4d and e14b8e8, which mend six faults at the feature stream, the end of a slot and the fill's look, four of them serious (frames lost, a fill that reads a parked stream's area before its park spill, an engine that stops). Each has a bench run that fails on the RTL before its mend and passes after it, at 8 and at 16 lanes (`runs/top_rtl_faults.rst`). clean-8 (`runs/top_route19.rst`) laid out that RTL with the flow of da1b958 from an empty build folder, every stage started by `make`: the slice again to SIGNOFF PASS with every recorded figure equal to slice-signoff-5, then the top with the placement fence of 77aa016 through its detailed route (no violation after 7 passes), the post-route stage, the mend, the final stage and the views. Earlier layouts of the top (top-route-14, release 1.0 at 6537667, RTL of ca736e0) carry the faults and are superseded by this one. The figures below for the top come from clean-8 where a row names it; the rows that name top-route-14 or release 1.0 (`runs/release.rst`) describe the RTL before 19d5d4d. `make signoff` passes a level only on SIGNOFF PASS.

## Targets and results

Each figure comes from the run named in the last column. The run records are in `runs/`, and the commit is the one that made the figure.

| target | specification | result | run, commit |
|---|---|---|---|
| full-batch timestep | at most 529,531 cycles at 16 lanes, in proportion at 8 | 1,054,691 cycles at 8 lanes (limit 1,059,062). A build with 16 lanes misses: 530,411 cycles in its first full-batch timestep, 880 over, and 529,478 in its second. The bench's `timestep_cycles_at_16_lanes` (527,345) is the 8-lane figure scaled, not a measurement | bench test=workload in top-signoff-14; lanes16-workload-1 (`runs/lanes16_throughput.rst`) |
| lanes per slice | 8 to 24, the count nearest 24,000 cells | 8 lanes: 23,536 cells at synthesis (32,928 at 16) | slice-synth-8, c2d06bc |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; rebuilt from empty in clean-4 to clean-8, SIGNOFF PASS again each time with every recorded figure equal | slice-signoff-5 on slice-route-5, flow of f45d5d5; clean-4 slice at e14b8e8, clean-5 at 754fd2b, clean-6 at f53286a, clean-7 at 424ae7f, clean-8 at da1b958 |
| top sign-off | SIGNOFF PASS | not known for the mended top: clean-8's run passed lock, size, placement, structure, equiv, design, crossings, grid, bench (16 of 16), electrical, parasitics, slack (72 of 72), corners, coverage, LVS, exceptions, clocks, constrained, sdc, macros and power, and had not ended. Before the mends: SIGNOFF PASS, 30 checks, on top-route-14 | clean-8 sign-off at da1b958; top-signoff-14b on top-route-14, fd0e7df |
| release 1.0 | `signoff run --release` at both levels, nothing open | slice SIGNOFF PASS, 29 checks; top SIGNOFF FAIL on the RTL comparison alone beside another run (release-top-1), SIGNOFF PASS with 30 checks alone (release-top-2) | release-slice-1, release-top-1, release-top-2 at 6537667 |
| clean rebuild | one `make signoff` from an empty build folder | ran to its end in 235.6 min: slice SIGNOFF PASS, top SIGNOFF OPEN on the RTL comparison's `tool:` row, flat timing FAIL; the top's final database equals top-route-14's byte for byte | clean-2 at 6537667 |
| setup at SS, routed slice | 909 ps with 27 ps uncertainty and 5% OCV | +2.1 ps | slice-signoff-5 |
| hold, routed slice | no negative slack | +9.2 ps at SS, +9.4 ps at FF | slice-signoff-5 |
| top cells at synthesis | at most 48,000 (1.5 times the planned 32,000) | 42,934 by the size check of `signoff`, which passes (47,011 with buffers and ties) | top-signoff-6 on top-synth-5, 25428a2 |
| setup at SS, top | 909 ps | +0.8 ps at SS in func and bist, +182.7 ps at TT, +228.8 ps at FF (sign-off's timing reports); flat timing +1.3 ps at SS in func | clean-8 sign-off and flat timing at da1b958 |
| hold, top | no negative slack | sign-off: +25.9, +19.1 and +5.0 ps at SS, TT and FF in every mode. Flat timing misses: -2.0 ps at FF in func at `slice_loaded[5]` (D), out of `u_slice[5]`; +11.1 ps at SS in func, +32.1 ps in shift at SS; shift at FF -2.0 ps as func; bist not finished | clean-8 sign-off and flat timing at da1b958 |
| insertion delay through the hierarchy | at most 600 ps | 496.8 to 565.8 ps at SS, 389.0 to 448.6 ps at TT and 318.7 to 391.8 ps at FF through the hierarchy; inside the slice 233.2 to 270.1 ps against 290 ps; slice pins at 280.2 to 293.5 ps at SS against the top's 280 ps share | check-clock-tree on clean-8 |
| skew | 100 ps in all, 40 ps inside the slice | through the hierarchy 69.0 ps at SS, 59.6 ps at TT and 73.1 ps at FF; inside the slice 36.9 ps at SS and 23.3 ps at FF; sign-off's clock checks pass (24 of 24) | check-clock-tree and sign-off on clean-8 |
| SLVT share | at most 25% of cells | slice 20.0%, top 16.6%, engine 19.2% | check-vt-share on clean-8 |
| slice utilization | 53% | 55.9% routed, judged within 5 points | check-utilization on slice-route-5 |
| channels between slices | at most 12 um | 11.958 um | check-utilization on clean-8 |
| routing of the top | no overflow, no violations | global route without overflow, detailed route (7 passes), post-route stage and every mend round 0 violations, 1,456,004 um of wire; LVS passes in sign-off, whose routing check had not ended | clean-8 |
| static IR in the slice | 0.5% of its share | 0.406% VDD, 0.420% VSS at 1.25 times virus power from its M7 pins | flat-ir-16 (slice-signoff-5's virus power) |
| static IR at 1.25 times virus power | at most 3% per rail | 1.01% VDD, 0.93% VSS, flat across the levels, with measured power at both levels; no hot spot by the specification's line (maps in `doc/ir.rst`) | flat-ir-18 on top-route-14 and slice-route-5, fd0e7df |
| power and static IR of the top in signoff | IR at most 1.9% per rail at the workload's power (the top's share of the IR budget) | 279.5 mW on the workload window at TT, 1.61% VDD (11.2 mV), 1.17% VSS | top-signoff-14 |
| DRC and LVS | clean | slice: 0 markers, LVS passes (clean-8 again); top: LVS passes, DRC had not ended | slice-signoff-5, clean-8 |
| bench | every run passes | the top's 12 runs pass on the RTL of e14b8e8 (16 of 16 items, again in clean-8's sign-off), and the slice's 3 runs; the top's gate-level runs on clean-8's final netlist had not ended | bench33-1, clean-8 sign-off, slice-signoff-5 |
| coverage | 90% of lines and branches | slice 98.7% and 98.0%; top 97.6% and 96.6% on the RTL of e14b8e8 with the six fault runs | slice-mutants-1; bench33-6 at 53e821f |
| mutants | 26 of 30 and 14 of 20 | slice 29 of 30 and 19 of 20; top 29 of 30 and 20 of 20, with three survivors in all, each explained from the design | slice-mutants-17; bench33-6 at 53e821f, ci-rehearsal-9 at f27b5d2 |
| scan shift through every chain | every chain shifts | slice 2 chains of 1,496 flops; top 17 chains of 1,433 to 2,088 flops, 34,832 of 34,854 flops on chains (the rest in reset synchronizers) | check-scan-shift on clean-8 |
| BIST on the final netlists | every SRAM passes in simulation on the final netlist | 36 of 36 pass in the gate-level runs of the top's and the eight slices' final netlists (5 runs, clean and with planted faults) | check-bist-gate on clean-8 |
| control outputs after reset | none unknown (four-state) | none unknown at either level (361 signals of the top, 19 of the slice) | check-four-state at da1b958 |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the top and slice benches, the AXI4 memory model and our own SRAM models |
| `model/` | the bit-exact reference model, its tests, and the generator of `tests/cases/` |
| `doc/` | specification, interface, microarchitecture, verification plan, review table, integration notes and IR hand-off |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by level and mode, and our own hooks |
| `scripts/` | the floorplan check, the own sign-off scripts, and the layout and congestion pictures |
| `signoff/`, `designs/` | sign-off configurations and design descriptions of both levels, and `signoff/pending` |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |

## Tools

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges both levels. Only SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD and Yosys (with `read_slang`) and the ASAP7 platform with its fakeram macros.
- Verilator 5, Python 3 with its standard library (and numpy for `scripts/clock_trim_plan.py`), and GNU make.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, the vector check, both benches with coverage and mutants, the slice through placement with the flow gate, the floorplan check, and `signoff run --early` at both levels. Its parts run side by side, the top's signoff run on all but two of `NUM_CORES`. It took 1,660 s on 8 cores from a fresh clone of f53286a with an empty HOME, at nice 19 beside the slice's layout stages at six threads (ci-rehearsal-10, `runs/ci_time.rst`), and 1,834 s at f27b5d2 beside a layout run at twelve threads (ci-rehearsal-9). |
| `make place-slice`, `make place-top` | each level through detailed placement |
| `make signoff-slice`, `make signoff-top` | a level's clock tree, routing, post-route repair (at the top also its mend stage), GDS and hand-off views (`build/flow/LEVEL/views/`: GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, the flow's final SDC and each mode's SDC; Herse-LSTM integration, Hand-off views), then its full `signoff run` |
| `make check-scan-shift`, `check-four-state`, `check-vt-share`, `check-utilization`, `check-clock-tree`, `check-flat-timing`, `check-flat-ir` | the project's own sign-off scripts, each with a record in `runs/` |
| `make check-bist-gate` | memory BIST of all 36 SRAMs through the top's ports, in one Verilator run of the top's and the eight slices' final netlists, clean and with faults planted in the SRAM models (`runs/bist_gate.rst`). `BIST_GATE_TOP` and `BIST_GATE_SLICE` name other netlists. |
| `make report-slice-pins` | the setup slack at every slice input of the routed top, as the slice's Liberty view gives it and flat with both netlists, by the slew at the pin (`runs/slice_pins.rst`); a report with no verdict |
| `make signoff` | both levels to GDS with their full `signoff run`, then every own script; it fails at the end if any of them failed or if a level's run did not end in SIGNOFF PASS (`scripts/signoff_verdict.py` reads its `report.json`). In clean-2 it took 235.6 min at 8 threads, resuming an empty-folder build after the top's detailed route (`runs/release.rst`) |
| `make bench-top-lanes16` | the top bench on a copy of the RTL with `LANES = 16` in `build/lanes16` (`runs/lanes16_throughput.rst`) |
| `make clock-trim-plan` | proposes the clock buffers that the top's mend stage takes out (`TOP_MEND_TRIM_CELLS`), from a routed top's final database and the slice's own clock arrivals |
| `make vectors` | writes `tests/cases/` from the reference model |

Keep `build/` as a link to a folder outside the checkout.

## Open items

The mended top's figures come from clean-8 (`runs/top_route19.rst`): `make views-slice NUM_CORES=14`, `make signoff-slice NUM_CORES=3`, `make synth-top NUM_CORES=1` and `make views-top NUM_CORES=12` from an empty build folder at da1b958, then `make signoff-top NUM_CORES=12` and the own scripts on its final databases. Rows that name top-route-14 come from top-route-13's mend, final and views stages run again at fd0e7df (RTL of ca736e0), and clean-2 rebuilt them at 6537667 (`runs/release.rst`).

- The mended top's sign-off is not known. clean-8's `signoff run` of the top had passed 21 checks and was still running DRC, routing, the gate-level bench on the final netlist, mutants and the RTL comparison when the round ended, over 42 minutes after its start at 12 threads beside the own scripts; its database goes with the machine. Flat IR did not run, nor did flat timing of bist at SS and FF.
- Flat timing of clean-8 misses hold by 2.0 ps at FF in func and shift at `slice_loaded[5]` (D), on the path out of `u_slice[5]`, where the top's sign-off, which times the slice through its Liberty view, reads +5.0 ps at its worst endpoint. Setup passes flat at SS (+1.3 ps), where top-route-14 missed by 27.1 ps. The mend is a hold buffer ahead of that register by the post-route ECO, with one more route, final and sign-off run.
- The flow's final report of clean-8 shows one slew violation, `u_slice[3]/act_data[6]` at 322.59 ps against the 320 ps that the final SDC carries, and a hold of -0.01 ps at `u_result_stream/skid_valid` (SI) with the flow's 8 ps of hold uncertainty; the top's sign-off passed its electrical (19 of 19) and slack (72 of 72) checks. The mend's session printed hold -7.4 ps for its slew rounds, which a fresh session on the same database and extraction did not find (+5.0 ps at its worst).
- From an empty build folder the chain takes most of a session. On clean-8's machine `make views-slice` took 35 minutes, the top reached its detailed route 1 hour 12 minutes after its floorplan started and its final views 4 hours 42 minutes after it (detailed route 62.9, post-route stage 59.0, mend 75.2 minutes), and the sign-off run had not ended 42 minutes later (`runs/top_route19.rst`). On clean-7's machine the same stages took about twice as long. The stages are stamped by their inputs' content, so a build folder that survives resumes at the first stage whose inputs changed.
- A build with 16 lanes misses the throughput goal in its first full-batch timestep: 530,411 cycles against 529,531, because unit 0 waits 937 cycles for its first tiles; the second takes 529,478 (lanes16-workload-1, and lanes16-bench-3 on the mend). The delivered 8-lane build meets it. `make synth-slice-lanes8` still edits `LANES = 16` to 8 in a package that already says 8, so it synthesizes the delivered lane count again. The bench's 1% check fails a timestep of exactly the limit (529,531 cycles at 16 lanes), a fraction of a cycle stricter than the goal, which no measured figure reaches.
- The new top runs leave some outcomes unchecked (`runs/top_rtl_faults.rst`, Not checked). The interface does not say when a status packet takes its free-slot count, so the bench holds a count within 200 cycles of a slot change only to a range, and four status packets of `traffic` and `queue` skip the field.
- The top's RTL comparison passes only when the check ends its first read in time. The check proved with its first read in top-signoff-13, -14 and -14b, and fails in its second, register-merging read, on 27 outputs in cycle 0 only, when a loaded machine slows the first read (top-signoff-13r, clean-2 and release-top-1, each with another sign-off run or a CI rehearsal beside it). Its `tool:` row stays in `signoff/pending`.
- The top's sign-off times the slices through their Liberty view, which slice-pins-1 found optimistic at every slice input by 8 to 85 ps (median 36 ps) on top-route-14: `write_timing_model` leaves the derates out of its arcs (about 20 ps), and 272 of the slice's 280 inputs feed a hold cell first, whose delay grows with the top's slow edges (`runs/slice_pins.rst`). With the change given in `runs/slice_pins.rst` (branch `s19-slice-hold`, not on main) the slice keeps its hold cells behind its input buffers, which needs the slice and the top rebuilt.
- The top's own Liberty view is written by the same command, so its arcs leave the derates out too, of the order of 30 ps at the top's insertion (not measured). Herse-LSTM integration notes (Hand-off views) tell the integrator to add that margin or to time the block flat.
- The slice's Liberty view gives its input pins no transition limit, so neither the flow's repairs before the mend nor sign-off's electrical check hold the nets into the slices to one. On top-route-13, 107 slice inputs read over 320 ps at SS, up to 1.72 ns on scan inputs. The mend stage now repairs them to the library's 320 ps (`flow/herse_top/mend_edits.tcl`), which the final SDC then carries; the cause-level fix is a transition limit in the slice's view or the top's constraints from the start of the flow, which means a full top rerun.
- The latest slice clock pin arrives at 293.5 ps at SS in clean-8, 13.5 ps over the top's 280 ps share, though the whole tree meets 600 ps and 100 ps through the hierarchy at every corner (check-clock-tree on clean-8).
- The mend delays early port-register leaves after routing (9 leaves on top-route-14, among them the NoC clock's four root leaves). The clock-tree stage's balance treats `clk_core` only, so the NoC clock's spread is left to the mend.
- The top's tree is balanced on placement estimates. On top-route-13 the estimate put the latest sink at 671.4 ps and the extraction at 581.8 ps, mostly because the slice branch came out 60 to 90 ps faster routed (`runs/top_route13.rst`).
- The slice's clock gates do not sit at one depth (83.3 to 197.2 ps at SS): moving the shallow gates down to the BIST gate's depth would put their enables 40 ps tighter. The slice keeps its own copy of the balance script until its tree is built again with `flow/common/clock_balance.tcl`, which the top uses.
- The scan enable's multicycle in func rests on the integration rule for its changes (Herse-LSTM integration, Scan and modes). The top bench asserts that it stays low in functional runs and the scan shift bench asserts the rule on every change, but no bench runs a capture cycle, and the tester's part is the integrator's.
- The top bench's runs take 259 s inside signoff with the six fault runs (ci-rehearsal-9; 217 s in bench-checks-1, 58 s in top-signoff-14), over the 40 s that keeps gate-level and mutant runs short (`runs/bench_time.rst`). `park_fill_sweep` alone takes about 106 s, since it needs 32 boundaries to place a park request in every cycle of the fill's look, and each boundary follows a timestep of tile loads.
- Three mutant survivors remain (two at the slice, one at the top), and `doc/verification.rst` gives the reason from the design for each.
- The slice's routed skew at SS (36.9 ps) leaves 3.1 ps of its 40 ps share, and its setup margin is +2.1 ps.
- Each detailed route of the mend reads every routing window, about 13 minutes a pass on the top however few nets it routes, so the mend took 65.4 minutes on top-route-14.

## RTL freeze

The RTL of both levels was frozen as last changed in ca736e0. From there on, a change to `rtl/` names in its commit the reason that calls for it: a report of a run, a finding of the design review, or a failing test. The slice's RTL is unchanged since. The top's RTL changed twice: in 19d5d4d for five faults at its ports, and in e14b8e8 for the fill's look in the cycle of a park request, each with a bench run that fails before the change (`runs/top_rtl_faults.rst`). The freeze rested on the slice's SIGNOFF PASS (slice-signoff-3, and slice-signoff-5 on its new tree), the top's SIGNOFF OPEN with only the `tool:` row of the RTL comparison (top-signoff-10, again in top-signoff-11), coverage over 90% at both levels, and the own scripts in `make signoff`; none of the open items above calls for another RTL change. The outlines are frozen with it: the slice die is 147.258 x 103.68 um at 56.0% utilization routed (slice-signoff-3, check-utilization), and the top die 635.8 x 342.36 um with 11.958 um channels (top-route-9, unchanged in top-route-11).
