# Herse-LSTM

Herse-LSTM is a batched LSTM engine in ASAP7 at 1.1 GHz. It runs one 512-unit LSTM layer for up to 32 utterance streams in lockstep, with INT8 weights and activations and a 16-bit cell state. Eight copies of the hardened gate slice `herse_slice` (64 hidden units, 8 MAC lanes and four SRAMs each) sit in two rows around the scheduler top `herse_top`. The top fetches weight tiles over a 256-bit AXI4 master, keeps every stream's input and hidden vector in four 256x256 SRAMs, and broadcasts one activation word a cycle to all slices.

![top routed](runs/top_route3.png)

The picture shows the routed top before fill (run top-route-3 in `runs/README.rst`; top-route-4 kept its routes and changed cell flavours only). The eight slices appear as abstracts, with the spine and its four activation SRAMs between the rows, the NoC side at the west end and the stream ports at the east end.

**Status: not signed off.** The slice is routed to GDS and signed off: its full `signoff run` ends in SIGNOFF PASS with its figures recorded (slice-signoff-3). The top has been taken to GDS and hand-off views again (top-route-4, flow of 31055b7 on the tree and routes of top-route-3) and judged by a whole `signoff run` with its figures recorded in `runs/signoff.csv` (top-signoff-3). It ends in SIGNOFF OPEN: 25 checks pass, among them the gate-level runs, coverage (97.7% of lines, 96.2% of branches), mutants, DRC on the windows the deck drew, LVS, power (279.6 mW) and IR (1.60%), while setup misses by 54.2 ps, hold by 96.0 ps, 218 pins exceed the slew limit, the clock tree misses its slew and port-skew limits, and the RTL comparison still fails on 879 registers (its cause is found and fixed on a branch that has not been through layout yet). Every miss stands in `signoff/pending` with its figure, and the RTL is not frozen.

## Targets and results

Each figure comes from the run named in the last column. The run records are in `runs/`, and the commit is the one that made the figure.

| target | specification | result | run, commit |
|---|---|---|---|
| full-batch timestep | at most 529,531 cycles at 16 lanes, in proportion at 8 | 1,054,693 cycles at 8 lanes (limit 1,059,062), 527,346 at 16 lanes | bench test=workload in top-signoff-3, 31055b7 |
| lanes per slice | 8 to 24, the count nearest 24,000 cells | 8 lanes: 23,536 cells at synthesis (32,928 at 16) | slice-synth-8, c2d06bc |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice-signoff-3, e36ca76 RTL with the flow of 015d399; repeated in this pass |
| setup at SS, routed slice | 909 ps with 27 ps uncertainty and 5% OCV | +5.0 ps | slice-signoff-3 |
| hold at FF, routed slice | no negative slack | +9.3 ps | slice-signoff-3 |
| top cells at synthesis | at most 48,000 (1.5 times the planned 32,000) | 42,684 by the size check of `signoff`, which passes | top-signoff-3 on top-synth-4, 2c03e7b |
| setup at SS, top | 909 ps | -54.2 ps routed and extracted after flavour swaps (-207.3 ps before them; -22.3 ps after the tree); -71.7 ps flat into a slice | top-route-4, top-signoff-3, 31055b7; check-flat-timing |
| hold, top | no negative slack | -39.0 ps at SS, -96.0 ps at FF (350 endpoints), no cell added after routing | top-signoff-3 |
| insertion delay through the hierarchy | at most 600 ps | 500.4 to 692.4 ps at SS (2,057 pins over) | check-clock-tree on top-route-4 |
| skew | 100 ps in all, 40 ps inside the slice | 192.0 ps through the hierarchy at SS; 72.4 ps inside the slice | check-clock-tree on top-route-4 |
| SLVT share | at most 25% of cells | slice 19.9%, top 17.2%, engine 19.3% | check-vt-share on top-route-4 |
| slice utilization | 53% | 56.0% routed, judged within 5 points | check-utilization |
| channels between slices | at most 12 um | 11.958 um | check-utilization on top-route-4 |
| routing of the top | no overflow, no violations | global route 0 overflow; detailed route 0 violations, 1,433,363 um of wire; signoff routing and LVS pass | top-route-3 (routes kept in top-route-4), top-signoff-3 |
| static IR in the slice | 0.5% of its share | 0.304% VDD, 0.320% VSS | slice-signoff-3 |
| static IR at 1.25 times virus power | at most 3% per rail | 1.69% VDD, 1.84% VSS, flat across the levels, with the slice's measured power and the top's estimated power | check-flat-ir on top-route-4 |
| power and static IR of the top in signoff | IR within 5% at the workload's power | 279.6 mW on the workload window at TT, 1.60% VDD (11.2 mV) and 1.17% VSS from the bumps | top-signoff-3 |
| DRC and LVS | clean | slice: 0 markers, LVS passes; top: DRC passes on 448 of 2,240 windows drawn, LVS passes | slice-signoff-3, top-signoff-3 |
| bench | every run passes | 5 top runs and 3 slice runs pass, and every gate-level run of the top passes from four starts | top-signoff-3 |
| coverage | 90% of lines and branches | slice 98.7% and 97.9%; top 97.7% and 96.2% | bench upkeep runs, 3805290; top-signoff-3 |
| mutants | 26 of 30 and 14 of 20 | top passes with the seven listed survivors | top-signoff-3 |
| scan shift through every chain | every chain shifts | slice 2 chains of 1,496 flops; top 17 chains of 1,433 to 2,089 flops, 34,853 of 34,875 flops on chains (the rest in reset synchronizers) | check-scan-shift on top-route-4 |
| control outputs after reset | none unknown (four-state) | none unknown at either level | check-four-state on 31055b7 |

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
- Verilator 5, Python 3 with its standard library, and GNU make.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, the vector check, both benches with mutants (and coverage at the slice), the slice through placement with the flow gate, the floorplan check, and `signoff run --early` at both levels. It takes about 30 minutes on 8 cores. |
| `make place-slice`, `make place-top` | each level through detailed placement |
| `make signoff-slice`, `make signoff-top` | a level's clock tree, routing, post-route repair, GDS and hand-off views (`build/flow/LEVEL/views/`: GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, SDC), then its full `signoff run` |
| `make check-scan-shift`, `check-four-state`, `check-vt-share`, `check-utilization`, `check-clock-tree`, `check-flat-timing`, `check-flat-ir` | the project's own sign-off scripts, each with a record in `runs/` |
| `make signoff` | both levels to GDS with their full `signoff run`, then every own script; it fails at the end if any of them failed |
| `make vectors` | writes `tests/cases/` from the reference model |

Keep `build/` as a link to a folder outside the checkout.

## Open items

The figures of the top come from top-route-4 and top-signoff-3, built by `make views-top` from the flow of 31055b7 on the RTL and clock tree of 2c03e7b. The global route of that flow gives the database of top-route-3 byte for byte, so the routes are those of top-route-3. Later commits change comments, documents, run records and the pending list only.

- Setup misses by 54.2 ps at SS into the mover's look count and beat counters and the state access's read pointer (73 endpoints), after flavour swaps. Flat timing reads -71.7 ps into a slice from the loader's fill registers, whose clock the post-route flavour tuning made later, because the tuning does not look at paths into the slices.
- Hold misses by 39.0 ps at SS and 96.0 ps at FF (350 endpoints) on scan inputs between gated branches and the register tree. The post-route stage has a path that adds HB cells and routes the touched nets again, but its detailed route stopped twice on a pin without access point (DRT-1231), so it is switched off (`ECO_NEW_CELLS=0`). A trial with the incremental global route ended its first detailed pass with 10,172 violations, against 3,637, and was stopped before the pass that failed (`runs/top_route4.rst`).
- The clock tree misses its limits. Tuning cell flavours after routing cut the port registers more than 45 ps from the mean arrival from 694 to 288 at SS (worst 105.3 ps against 45.45 ps), but the clock-pin slew misses stay at 61 pins (209 ps at TT against 60), and our script reads 500.4 to 692.4 ps of insertion at SS through the hierarchy against 600 ps, with 192.0 ps of skew against 100 ps. About half of the routed clock wire runs on M2 and M3, and only the estimate after global routing follows the routed arrivals (6.3 ps standard deviation), so the next tree should be judged on it. The slice's own skew (72.4 ps) is over its 40 ps share.
- 218 pins exceed the 320 ps slew limit at SS, the worst on the test enable of a clock gate that the tree builder cloned. The post-route slew repair, with the case on test_mode lifted, runs only on the path with added cells.
- The RTL comparison of the top fails on 879 registers. The cause is found: synthesis turns small register arrays (the mover's phase, beats and tags, the stream table's states, the fetch engine's tag kinds) into memories, and memory_dff folds their index registers into read ports that the RTL does not have. Mapping the arrays to flip-flops before that (branch `synth-memory-map`) makes the check pass on the synthesized top, with 58 points settled by random runs rather than proof. It needs a rebuild of the top from synthesis before it can go on main.
- The scan enable's multicycle in func rests on the integration rule for its changes (Herse-LSTM integration, Scan and modes). The top bench asserts that it stays low in functional runs and the scan shift bench asserts the rule on every change, but no bench runs a capture cycle, and the tester's part is the integrator's.
- The RTL is not frozen, and no die outline is frozen. The top is 635.8 x 342.36 um and the slice 147.258 x 103.68 um (slice-signoff-3, 56.0% utilization routed).
- The full top bench takes about 75 s (top-signoff-3), over the 40 s that keeps gate-level and mutant runs short. The workload alone is one full-batch timestep of about 1.05 million cycles.
- Seven mutant survivors remain, and `doc/verification.rst` lists each one with the reason.
