# Herse-LSTM

Herse-LSTM is a batched LSTM engine in ASAP7 at 1.1 GHz. It runs one 512-unit LSTM layer for up to 32 utterance streams in lockstep, with INT8 weights and activations and a 16-bit cell state. Eight copies of the hardened gate slice `herse_slice` (64 hidden units, 8 MAC lanes and four SRAMs each) sit in two rows around the scheduler top `herse_top`. The top fetches weight tiles over a 256-bit AXI4 master, keeps every stream's input and hidden vector in four 256x256 SRAMs, and broadcasts one activation word a cycle to all slices.

![top routed](runs/top_route11.png)

The picture shows the final top of the database of record, top-route-11 in `runs/README.rst`, with its cells coloured by unit and without fill, tap and decap cells. The eight slices appear as abstracts, with the spine and its four activation SRAMs between the rows, the NoC side at the west end and the stream ports at the east end.

**Status: not signed off. RTL frozen.** The slice is signed off: slice-route-5 (flow of f45d5d5) ends its full `signoff run` in SIGNOFF PASS with 29 checks (slice-signoff-5), and its own clock tree now meets the slice's share (233.2 to 270.1 ps and 36.9 ps of skew at SS, 23.3 ps at FF). The top's database of record is still top-route-11 (flow of 44d46cd), signed off with the earlier slice of slice-signoff-3: its whole `signoff run` (top-signoff-11, figures in `runs/signoff.csv`) ends in SIGNOFF OPEN, with 28 checks passing and the RTL comparison in a pending row marked `tool:`. That top reached the specification's clock figures only after its mend stage took twelve named buffers out of the routed tree. The flow at the head of main builds the top's tree balanced at the clock-tree stage instead, with no named instance and an empty trim list, and its synthesis keeps the RTL's register names for the RTL comparison. Its first run, top-route-12 on slice-route-5's views, was started in this pass and has not reached the end of the flow, so none of its figures are in the table. With slice-route-5 in place of the earlier slice, our clock-tree script passes both levels on top-route-11 (584.5 ps and 87.3 ps at SS, 80.0 ps at FF), but flat timing of that pair misses setup by 69.5 ps, because the new slice needs some of its inputs up to 65 ps earlier than the top of record was built for. The RTL is frozen as last changed in ca736e0, with the outlines below (Herse-LSTM specification, RTL freeze and outlines).

## Targets and results

Each figure comes from the run named in the last column. The run records are in `runs/`, and the commit is the one that made the figure.

| target | specification | result | run, commit |
|---|---|---|---|
| full-batch timestep | at most 529,531 cycles at 16 lanes, in proportion at 8 | 1,054,693 cycles at 8 lanes (limit 1,059,062), 527,346 at 16 lanes | bench test=workload in top-signoff-11 |
| lanes per slice | 8 to 24, the count nearest 24,000 cells | 8 lanes: 23,536 cells at synthesis (32,928 at 16) | slice-synth-8, c2d06bc |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice-signoff-5 on slice-route-5, flow of f45d5d5 |
| setup at SS, routed slice | 909 ps with 27 ps uncertainty and 5% OCV | +2.1 ps | slice-signoff-5 |
| hold, routed slice | no negative slack | +9.2 ps at SS, +9.4 ps at FF | slice-signoff-5 |
| top cells at synthesis | at most 48,000 (1.5 times the planned 32,000) | 42,934 by the size check of `signoff`, which passes (47,011 with buffers and ties) | top-signoff-6 on top-synth-5, 25428a2 |
| setup at SS, top | 909 ps | +3.2 ps at SS in func and bist (signoff); flat timing +4.5 ps | top-route-11, top-signoff-11, 44d46cd; check-flat-timing on top-route-11 |
| hold, top | no negative slack | met at every corner: +7.9, +10.1 and +5.0 ps at SS, TT and FF; flat timing reads -4.5 ps at FF on the scan and feature-stream input ports, against a mean clock arrival that takes in the slices' registers | top-signoff-11, check-flat-timing on top-route-11 |
| insertion delay through the hierarchy | at most 600 ps | 497.1 to 590.8 ps at SS with slice-route-3 (top-route-11, after the mend stage's trim); 497.1 to 584.5 ps with slice-route-5; inside the slice 233.2 to 270.1 ps against 290 ps | check-clock-tree on top-route-11 and slice-route-5 (check-clock-tree-16) |
| skew | 100 ps in all, 40 ps inside the slice | inside the slice 36.9 ps at SS and 23.3 ps at FF (72.4 and 50.8 ps before); through the hierarchy 87.3 ps at SS and 80.0 ps at FF with slice-route-5 (93.7 and 89.9 ps with slice-route-3); port registers: none of 9,463 over the 45.45 ps window in signoff (worst 41.6 ps at SS, 36.9 ps at FF) | check-clock-tree-16, top-signoff-11 |
| SLVT share | at most 25% of cells | slice 19.9%, top 16.4%, engine 19.1% | check-vt-share on top-route-11 |
| slice utilization | 53% | 56.0% routed, judged within 5 points | check-utilization |
| channels between slices | at most 12 um | 11.958 um | check-utilization on top-route-11 |
| routing of the top | no overflow, no violations | detailed route 0 violations after the mend stage, 1,428,229 um of wire; signoff routing and LVS pass | top-route-11, top-signoff-11 |
| static IR in the slice | 0.5% of its share | 0.406% VDD, 0.420% VSS at 1.25 times virus power from its M7 pins | flat-ir-16 (slice-signoff-5's virus power) |
| static IR at 1.25 times virus power | at most 3% per rail | 1.41% VDD, 1.08% VSS, flat across the levels, with measured power at both levels; no hot spot by the specification's line (maps `runs/flat_ir_vdd.png`, `runs/flat_ir_vss.png`) | flat-ir-16 on top-route-11 and slice-route-5, 1f23b62 |
| power and static IR of the top in signoff | IR within 5% at the workload's power | 279.6 mW on the workload window at TT, 1.61% VDD (11.2 mV) | top-signoff-11 |
| DRC and LVS | clean | slice: 0 markers, LVS passes; top: DRC passes on 448 of 2,240 windows drawn, LVS passes | slice-signoff-5, top-signoff-11 |
| bench | every run passes | 6 top runs and 3 slice runs pass; every gate-level run of the top passed from four starts with the 5 runs of that time | top-mutants-2, slice-signoff-5; top-signoff-11 |
| coverage | 90% of lines and branches | slice 98.7% and 98.0%; top 97.8% and 96.5% | slice-mutants-1, top-mutants-2 (`doc/verification.rst`) |
| mutants | 26 of 30 and 14 of 20 | slice 29 of 30 and 19 of 20; top 29 of 30 and 20 of 20, with three survivors in all, each explained from the design | slice-mutants-1, top-mutants-2 |
| scan shift through every chain | every chain shifts | slice 2 chains of 1,496 flops; top 17 chains of 1,433 to 2,088 flops, 34,831 of 34,853 flops on chains (the rest in reset synchronizers) | check-scan-shift on top-route-11 |
| BIST on the final netlists | every SRAM passes in simulation on the final netlist | 36 of 36 pass in one gate-level run of the top's and the eight slices' final netlists; a planted fault drops exactly its own pass bit | bist-gate-1 on the netlists of top-route-11 and slice-route-3 |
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
| `make ci` | the test command that `.ci/run` calls: model tests, the vector check, both benches with mutants (and coverage at the slice), the slice through placement with the flow gate, the floorplan check, and `signoff run --early` at both levels. Its parts run side by side, the top's signoff run on all but two of `NUM_CORES`. It took 738 s on 8 cores from a fresh clone with an empty HOME, with another run beside it (ci-rehearsal-4, `runs/ci_time.rst`). |
| `make place-slice`, `make place-top` | each level through detailed placement |
| `make signoff-slice`, `make signoff-top` | a level's clock tree, routing, post-route repair (at the top also its mend stage), GDS and hand-off views (`build/flow/LEVEL/views/`: GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, SDC), then its full `signoff run` |
| `make check-scan-shift`, `check-four-state`, `check-vt-share`, `check-utilization`, `check-clock-tree`, `check-flat-timing`, `check-flat-ir` | the project's own sign-off scripts, each with a record in `runs/` |
| `make check-bist-gate` | memory BIST of all 36 SRAMs through the top's ports, in one Verilator run of the top's and the eight slices' final netlists, clean and with faults planted in the SRAM models (`runs/bist_gate.rst`). `BIST_GATE_TOP` and `BIST_GATE_SLICE` name other netlists, and `make signoff` does not run it yet. |
| `make signoff` | both levels to GDS with their full `signoff run`, then every own script; it fails at the end if any of them failed |
| `make clock-trim-plan` | proposes the clock buffers that the top's mend stage takes out (`TOP_MEND_TRIM_CELLS`), from a routed top's final database and the slice's own clock arrivals |
| `make vectors` | writes `tests/cases/` from the reference model |

Keep `build/` as a link to a folder outside the checkout.

## Open items

The top's figures come from top-route-11 and top-signoff-11, built by `make views-top` at 12 threads from the files of 44d46cd (RTL as last changed in ca736e0, placement of top-route-5, post-route stage of fff3fd8). The slice's figures come from slice-route-5 and slice-signoff-5 (`make views-slice` and `make signoff-slice` at 6 to 8 threads, flow of f45d5d5). The head of main changes the top's synthesis, clock tree and mend stage, and its first top run (top-route-12) had not finished when this was written.

- The top has not been built and signed off with the slice of record. top-route-11 carries slice-route-3 in its GDS and was timed against that slice's views. The new slice tree moved its input setup arcs by up to 65 ps (`runs/slice_clock_tree.rst`), so the top's long write-data wires to the far slices must close that much more in top-route-12.
- The top's tree at the clock-tree stage of top-route-12 reads, with our clock-tree script on placement estimates, 577.3 to 678.3 ps through the hierarchy at SS with 101.0 ps of skew, and 108.2 ps of skew at FF (`runs/top_clock_balance.rst`). On top-route-9's final database the same script read its estimate 15 to 32% over its extraction, but top-route-12's first extraction came out later and wider than its estimate (next item), so that scale does not carry over. A balance that legalizes the pads between readings took the estimate to 94.3 and 98.6 ps in a trial, but it is not in the flow yet, since it would send top-route-12 back to the clock-tree stage. The slice pins sit 344 to 383 ps from the port on the estimate, over the top's 280 ps share, and the slice branch sets the latency of the whole tree. The trim step and `make clock-trim-plan` stay in the flow with an empty list until a routed top meets the figures without them.
- top-route-12 routed with 0 violations (1,448,843 um, `runs/top_route12.png`), but on the post-route stage's first extraction its registers spread over 124.7 ps at SS (550.9 to 675.6 ps without derates) and setup read -314.7 ps, so the balance at the clock-tree stage did not hold through routing; it has to be judged and corrected on the global route's parasitics. The post-route stage was running at the stop.
- top-route-12's global route ended at -325.3 ps of setup on its estimate, on clock-gate enables and on the state-access unit's command registers of the far slices: with every register padded up to the slices' latency, a gate sits as early as its branch is deep, 160 ps ahead of the registers for slice 7's command gate (`runs/top_clock_balance.rst`). The earlier flows missed such gates by up to 300 ps at the same point and met setup after the post-route stage; whether this one does is open.
- The slice's clock gates do not sit at one depth (83.3 to 197.2 ps at SS): a gate sits as early as its branch is deep, and moving the shallow gates down to the BIST gate's depth would put their enables 40 ps tighter. The slice keeps its own copy of the balance script until its tree is built again with `flow/common/clock_balance.tcl`, which the top uses.
- The RTL comparison failed in the whole runs top-signoff-5 to top-signoff-11 after 33 to 38 minutes on its first read. The top's synthesis now keeps the RTL's register names (`flow/herse_top/synth_canonicalize.tcl`): 10,824 flops carry their register's name where 10,303 did, and run alone on the synthesized netlist the check proves with its first read in 306 s (268 s on the old names). Whether the first read now ends in time in a whole run needs the next whole run; until then the row stays `tool:` with its evidence.
- Flat timing on top-route-11 read -4.5 ps of hold at FF from `scan_in[6]` into a scan input of `u_slice[3]` and -2.1 ps on the feature stream's inputs, where signoff meets hold. The script counts the port budgets from a mean arrival that takes in the slices' registers. The balanced tree puts the top's registers and the slices' flops on one window, which brings the two references together, but that is to be measured on top-route-12.
- The post-route stage's detailed route stopped on a pin without access point (DRT-1231) in top-route-7 and top-route-8. The cause is a wire that an older route left cut on a gcell line inside a pin of its own net, on the edge of a third-pass routing window (`runs/drt1231.rst`, reproduced on a cropped copy). The post-route and mend stages now route such nets again (`flow/herse_top/pin_splits.tcl`); the fix has not yet run in a whole stage.
- The top's post-route stage is now split by step (`route_eco.tcl` and six `eco_*.tcl` files) with one copy of the hold-buffer procedures, shared with the mend stage. The split was compared with the old script on stubbed OpenROAD commands only (330 runs, identical commands, messages and files); its first real run is top-route-12's post-route stage.
- The scan enable's multicycle in func rests on the integration rule for its changes (Herse-LSTM integration, Scan and modes). The top bench asserts that it stays low in functional runs and the scan shift bench asserts the rule on every change, but no bench runs a capture cycle, and the tester's part is the integrator's.
- The top bench's six runs take about 100 s inside signoff, over the 40 s that keeps gate-level and mutant runs short (`runs/ci_time.rst`). The workload alone is one full-batch timestep of about 1.05 million cycles, and no simulator option tried brought it down.
- Three mutant survivors remain (two at the slice, one at the top), and `doc/verification.rst` gives the reason from the design for each.
- BIST on the final netlists (bist-gate-1) ran on the netlists of top-route-11 and slice-route-3; it must run again on the top-route-12 pair.
- The flat IR of record (flat-ir-16) pairs top-route-11 with slice-route-5. Its highest drop sits on the clock root cluster of top-route-11's tree, which top-route-12 replaces, so the drop and the maps must be read again there. No grid change was made.
- The slice's routed skew at SS (36.9 ps) leaves 3.1 ps of its 40 ps share, and its setup margin is +2.1 ps.

## RTL freeze

The RTL of both levels is frozen as last changed in ca736e0. From here on, a change to `rtl/` names in its commit the reason that calls for it: a report of a run, a finding of the design review, or a failing test. The freeze rests on the slice's SIGNOFF PASS (slice-signoff-3, and slice-signoff-5 on its new tree), the top's SIGNOFF OPEN with only the `tool:` row of the RTL comparison (top-signoff-10, again in top-signoff-11), coverage over 90% at both levels, and the own scripts in `make signoff`; none of the open items above calls for an RTL change. The outlines are frozen with it: the slice die is 147.258 x 103.68 um at 56.0% utilization routed (slice-signoff-3, check-utilization), and the top die 635.8 x 342.36 um with 11.958 um channels (top-route-9, unchanged in top-route-11).
