# Herse-LSTM

Herse-LSTM is a batched LSTM engine in ASAP7 at 1.1 GHz. It runs one 512-unit LSTM layer for up to 32 utterance streams in lockstep, with INT8 weights and activations and a 16-bit cell state. Eight copies of the hardened gate slice `herse_slice` (64 hidden units, 8 MAC lanes and four SRAMs each) sit in two rows around the scheduler top `herse_top`. The top fetches weight tiles over a 256-bit AXI4 master, keeps every stream's input and hidden vector in four 256x256 SRAMs, and broadcasts one activation word a cycle to all slices.

![top routed](runs/top_route11.png)

The picture shows the final top of the database of record, top-route-11 in `runs/README.rst`, with its cells coloured by unit and without fill, tap and decap cells. The eight slices appear as abstracts, with the spine and its four activation SRAMs between the rows, the NoC side at the west end and the stream ports at the east end.

**Status: not signed off. RTL frozen.** The slice is routed to GDS and signed off: its full `signoff run` ends in SIGNOFF PASS with its figures recorded (slice-signoff-3). The top's database of record is top-route-11: the post-route stage of top-route-8, kept since, then the mend stage with its port-skew step and a new clock-trim step, which takes twelve clock buffers out of the routed tree (flow of 44d46cd). Its whole `signoff run` (top-signoff-11, figures in `runs/signoff.csv`) ends in SIGNOFF OPEN: 28 checks pass, and the one that fails, the RTL comparison, stands in a pending row marked `tool:`. It fails in every whole run after 33 to 38 minutes on its first read, while it passes alone in 219 s. Setup (+3.2 ps at SS) and hold (+5.0 ps at FF) are met at every corner in every mode, every port register lies within the 45.45 ps port-skew window (worst 41.6 ps at SS and 36.9 ps at FF), no pin exceeds the slew limit, no clock pin exceeds 60 ps of slew, and DRC on the windows the deck drew, LVS, IR (1.61%) and power (279.6 mW) pass. The clock tree now meets the specification through the hierarchy (497.1 to 590.8 ps of insertion, 93.7 ps of skew at SS and 89.9 ps at FF), but the slice's own tree still misses its 40 ps share of the skew, so our clock-tree script fails at the slice. Flat timing now meets setup and reads up to -4.5 ps of hold at FF on input ports, where signoff meets hold. The RTL is frozen as last changed in ca736e0, with the outlines below (Herse-LSTM specification, RTL freeze and outlines).

## Targets and results

Each figure comes from the run named in the last column. The run records are in `runs/`, and the commit is the one that made the figure.

| target | specification | result | run, commit |
|---|---|---|---|
| full-batch timestep | at most 529,531 cycles at 16 lanes, in proportion at 8 | 1,054,693 cycles at 8 lanes (limit 1,059,062), 527,346 at 16 lanes | bench test=workload in top-signoff-11 |
| lanes per slice | 8 to 24, the count nearest 24,000 cells | 8 lanes: 23,536 cells at synthesis (32,928 at 16) | slice-synth-8, c2d06bc |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice-signoff-3, e36ca76 RTL with the flow of 015d399; repeated in this pass |
| setup at SS, routed slice | 909 ps with 27 ps uncertainty and 5% OCV | +5.0 ps | slice-signoff-3 |
| hold at FF, routed slice | no negative slack | +9.3 ps | slice-signoff-3 |
| top cells at synthesis | at most 48,000 (1.5 times the planned 32,000) | 42,934 by the size check of `signoff`, which passes (47,011 with buffers and ties) | top-signoff-6 on top-synth-5, 25428a2 |
| setup at SS, top | 909 ps | +3.2 ps at SS in func and bist (signoff); flat timing +4.5 ps | top-route-11, top-signoff-11, 44d46cd; check-flat-timing on top-route-11 |
| hold, top | no negative slack | met at every corner: +7.9, +10.1 and +5.0 ps at SS, TT and FF; flat timing reads -4.5 ps at FF on the scan and feature-stream input ports, against a mean clock arrival that takes in the slices' registers | top-signoff-11, check-flat-timing on top-route-11 |
| insertion delay through the hierarchy | at most 600 ps | 497.1 to 590.8 ps at SS (521.0 to 626.5 ps on top-route-9) | check-clock-tree on top-route-11 |
| skew | 100 ps in all, 40 ps inside the slice | 93.7 ps through the hierarchy at SS (89.9 ps at FF); 72.4 ps inside the slice, over its share; port registers: none of 9,463 over the 45.45 ps window in signoff (worst 41.6 ps at SS, 36.9 ps at FF) | check-clock-tree on top-route-11, top-signoff-11 |
| SLVT share | at most 25% of cells | slice 19.9%, top 16.4%, engine 19.1% | check-vt-share on top-route-11 |
| slice utilization | 53% | 56.0% routed, judged within 5 points | check-utilization |
| channels between slices | at most 12 um | 11.958 um | check-utilization on top-route-11 |
| routing of the top | no overflow, no violations | detailed route 0 violations after the mend stage, 1,428,229 um of wire; signoff routing and LVS pass | top-route-11, top-signoff-11 |
| static IR in the slice | 0.5% of its share | 0.304% VDD, 0.320% VSS | slice-signoff-3 |
| static IR at 1.25 times virus power | at most 3% per rail | 2.05% VDD, 1.64% VSS, flat across the levels, with the slice's measured power and the top's estimated power | check-flat-ir on top-route-11 |
| power and static IR of the top in signoff | IR within 5% at the workload's power | 279.6 mW on the workload window at TT, 1.61% VDD (11.2 mV) | top-signoff-11 |
| DRC and LVS | clean | slice: 0 markers, LVS passes; top: DRC passes on 448 of 2,240 windows drawn, LVS passes | slice-signoff-3, top-signoff-11 |
| bench | every run passes | 5 top runs and 3 slice runs pass, and every gate-level run of the top passes from four starts | top-signoff-11 |
| coverage | 90% of lines and branches | slice 98.7% and 97.9%; top 97.7% and 96.2% | bench upkeep runs, 3805290; top-signoff-11 |
| mutants | 26 of 30 and 14 of 20 | top passes with the seven listed survivors | top-signoff-11 |
| scan shift through every chain | every chain shifts | slice 2 chains of 1,496 flops; top 17 chains of 1,433 to 2,088 flops, 34,831 of 34,853 flops on chains (the rest in reset synchronizers) | check-scan-shift on top-route-11 |
| BIST on the final netlists | every SRAM passes in simulation on the final netlist | 36 of 36 pass in one gate-level run of the top's and the eight slices' final netlists; a planted fault drops exactly its own pass bit | bist-gate-1 on top-route-11 and slice-signoff-3 netlists |
| control outputs after reset | none unknown (four-state) | none unknown at either level | check-four-state on 2610099 |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the top and slice benches, the AXI4 memory model and our own SRAM models |
| `model/` | the bit-exact reference model, its tests, and the generator of `tests/cases/` |
| `doc/` | specification, interface, microarchitecture, verification plan, review table and integration notes |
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
| `make ci` | the test command that `.ci/run` calls: model tests, the vector check, both benches with mutants (and coverage at the slice), the slice through placement with the flow gate, the floorplan check, and `signoff run --early` at both levels. Its parts run side by side, the top's signoff run on all but two of `NUM_CORES`. It took 1,077 s on 8 cores from a fresh clone (ci-rehearsal-2, `runs/ci_time.rst`). |
| `make place-slice`, `make place-top` | each level through detailed placement |
| `make signoff-slice`, `make signoff-top` | a level's clock tree, routing, post-route repair (at the top also its mend stage), GDS and hand-off views (`build/flow/LEVEL/views/`: GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, SDC), then its full `signoff run` |
| `make check-scan-shift`, `check-four-state`, `check-vt-share`, `check-utilization`, `check-clock-tree`, `check-flat-timing`, `check-flat-ir` | the project's own sign-off scripts, each with a record in `runs/` |
| `make check-bist-gate` | memory BIST of all 36 SRAMs through the top's ports, in one Verilator run of the top's and the eight slices' final netlists, clean and with faults planted in the SRAM models (`runs/bist_gate.rst`). `BIST_GATE_TOP` and `BIST_GATE_SLICE` name other netlists, and `make signoff` does not run it yet. |
| `make signoff` | both levels to GDS with their full `signoff run`, then every own script; it fails at the end if any of them failed |
| `make clock-trim-plan` | proposes the clock buffers that the top's mend stage takes out (`TOP_MEND_TRIM_CELLS`), from a routed top's final database and the slice's own clock arrivals |
| `make vectors` | writes `tests/cases/` from the reference model |

Keep `build/` as a link to a folder outside the checkout.

## Open items

The figures of the top come from top-route-11 and top-signoff-11, built by `make views-top` at 12 threads from the files of 44d46cd (RTL as last changed in ca736e0, synthesis hook of 25428a2, placement of top-route-5, flow of 5d45e97 up to the detailed route, post-route stage of fff3fd8; only the mend stage and what follows it ran again, the rest was up to date). Later commits change documents, run records and the pending list only. The own scripts ran on top-route-11 beside top-signoff-11, at two threads.

- The RTL comparison failed in the whole runs top-signoff-5 to top-signoff-11 (38 registers, 192 slice inputs): each time, after 33 to 38 minutes on its first read of the RTL, it went on to a second, register-merging read. Run alone on the same files it passes every item in 219 s with the first read. Neither the time-out factor `patience` (4, then 8), nor the load beside the run, nor the run's thread count (`-j` 11 or 12, 8 in top-signoff-10, 12 again in top-signoff-11, and `--only rtl -j 1` alone in 256 s) changed the outcome. In top-signoff-10 the first read's ABC run came 8.5 minutes after the read (42 s alone), while no process of the check ran beside the `signoff` command itself. The row is marked `tool:`; `equiv` passes in every whole run. 58 of 37,056 compare points rest on random runs rather than proof.
- The port-skew window holds every port register with 3.8 ps to spare at SS (41.6 ps, a NoC write-FIFO entry, early) and 8.5 ps at FF (36.9 ps, a state-access read word, late). The clock trim brought in the top's late branches, so the window margin grew from under 0.5 ps (`runs/top_route10.rst`).
- The slice's own clock skew (72.4 ps at SS, 50.8 ps at FF) is over its 40 ps share, and its latest pin at SS is 291.8 ps against 290 ps, so our clock-tree script fails at the slice. The top still meets the specification through the hierarchy, with 9.2 ps of insertion and 6.3 ps of skew to spare at SS, because the trim made room for the slice's excess. A slice tree that meets its share needs its clock-tree stage reworked and the slice and the top routed and signed off again.
- The clock trim in the mend stage names its twelve buffers in `flow/route.mk`, as `make clock-trim-plan` printed them on top-route-9. A rebuilt tree with other names stops the stage, and the list must then be made again. Its zero-delay reading was optimistic by up to 8 ps where a removed buffer's driver took on long wires, which the 10 ps setup floor covers.
- Flat timing meets setup (+4.5 ps) and reads -4.5 ps of hold at FF from `scan_in[6]` into a scan input of `u_slice[3]`, and -2.1 ps on the feature stream's input ports. On input ports the script counts the port budgets from a mean arrival that takes in the slices' registers, while signoff meets hold there (+5.0 ps).
- The post-route stage's detailed route stopped once more on a pin without access point (DRT-1231) in its third pass, on a register it had not touched, and the re-placement that follows costs a near-complete detailed route (45 minutes of its 93). The cause is not known. The mend stage then cleared the 48 violations that that route could not (`runs/top_route8.rst`).
- `flow/herse_top/route_eco.tcl` and `flow/herse_top/hold_buffers.tcl` hold the same hold-buffer procedures; the stage will source the file at its next change, which reruns it.
- The scan enable's multicycle in func rests on the integration rule for its changes (Herse-LSTM integration, Scan and modes). The top bench asserts that it stays low in functional runs and the scan shift bench asserts the rule on every change, but no bench runs a capture cycle, and the tester's part is the integrator's.
- The top bench runs take about 82 s in all (top-signoff-11), over the 40 s that keeps gate-level and mutant runs short. The workload alone is one full-batch timestep of about 1.05 million cycles.
- Seven mutant survivors remain, and `doc/verification.rst` lists each one with the reason.

## RTL freeze

The RTL of both levels is frozen as last changed in ca736e0. From here on, a change to `rtl/` names in its commit the reason that calls for it: a report of a run, a finding of the design review, or a failing test. The freeze rests on the slice's SIGNOFF PASS (slice-signoff-3), the top's SIGNOFF OPEN with only the `tool:` row of the RTL comparison (top-signoff-10, again in top-signoff-11), coverage over 90% at both levels, and the own scripts in `make signoff`; none of the open items above calls for an RTL change. The outlines are frozen with it: the slice die is 147.258 x 103.68 um at 56.0% utilization routed (slice-signoff-3, check-utilization), and the top die 635.8 x 342.36 um with 11.958 um channels (top-route-9, unchanged in top-route-11).
