# Herse-LSTM

Herse-LSTM is a batched LSTM engine in ASAP7 at 1.1 GHz. It runs one 512-unit LSTM layer for up to 32 utterance streams in lockstep, with INT8 weights and activations and a 16-bit cell state. Eight copies of the hardened gate slice `herse_slice` (64 hidden units, 8 MAC lanes and four SRAMs each) sit in two rows around the scheduler top `herse_top`. The top fetches weight tiles over a 256-bit AXI4 master, keeps every stream's input and hidden vector in four 256x256 SRAMs, and broadcasts one activation word a cycle to all slices.

![top routed](runs/top_route6.png)

The picture shows the routed top before fill (run top-route-6 in `runs/README.rst`). The eight slices appear as abstracts, with the spine and its four activation SRAMs between the rows, the NoC side at the west end and the stream ports at the east end.

**Status: not signed off.** The slice is routed to GDS and signed off: its full `signoff run` ends in SIGNOFF PASS with its figures recorded (slice-signoff-3). The top has been taken to GDS and hand-off views again from the clock tree on (top-route-6: placement of top-route-5, flow of 5d45e97), and judged by a whole `signoff run` with its figures recorded in `runs/signoff.csv` (top-signoff-6, then top-signoff-7 with the same figures). It ends in SIGNOFF FAIL with 25 checks passing, among them the gate-level runs, coverage (97.7% of lines, 96.2% of branches), mutants, DRC on the windows the deck drew, LVS, power (279.7 mW) and IR (1.61%). Hold is met at every corner. Setup misses by 14.7 ps on 4 endpoints, 1 pin exceeds the slew limit by 10.6 ps, and the clock tree misses its port-skew limit on 230 of 9,463 port registers at SS and its clock-slew limit on 32 pins. The RTL comparison failed in that whole run and again in a second one with twice the time-out (top-signoff-7), each time after 33 minutes on its first read, yet passes every item in 219 s when run alone on the same files; it stands in a pending row marked `tool:`. Every miss stands in `signoff/pending` with its figure, and the RTL is not frozen.

A post-route stage that adds and resizes cells was run once on top-route-6's routing (top-route-7, flow of bc7f8c4). On the flow's extraction it met setup (+0.5 ps), cleared the slew miss and took the registers outside the port-skew window from 263 and 314 to 11 and 4 at SS and FF, but its detailed route kept 1,144 violations and hold missed by 29.0 ps at FF. It is switched off (`TOP_ECO_RESIZE=0`, `TOP_ECO_CLOCK=0` in `flow/route.mk`), and top-route-6 stays the database of record. Two faults that its results showed are mended (5109548); a trial with them on a copy of the database met setup (+1.4 ps) and left 4 registers outside the window at each corner, but its detailed route again kept 1,077 violations, mostly spacing to the supply rails on M1 and M2, and hold missed by 19.7 ps (`runs/top_route7.rst`).

## Targets and results

Each figure comes from the run named in the last column. The run records are in `runs/`, and the commit is the one that made the figure.

| target | specification | result | run, commit |
|---|---|---|---|
| full-batch timestep | at most 529,531 cycles at 16 lanes, in proportion at 8 | 1,054,693 cycles at 8 lanes (limit 1,059,062), 527,346 at 16 lanes | bench test=workload in top-signoff-6 |
| lanes per slice | 8 to 24, the count nearest 24,000 cells | 8 lanes: 23,536 cells at synthesis (32,928 at 16) | slice-synth-8, c2d06bc |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice-signoff-3, e36ca76 RTL with the flow of 015d399; repeated in this pass |
| setup at SS, routed slice | 909 ps with 27 ps uncertainty and 5% OCV | +5.0 ps | slice-signoff-3 |
| hold at FF, routed slice | no negative slack | +9.3 ps | slice-signoff-3 |
| top cells at synthesis | at most 48,000 (1.5 times the planned 32,000) | 42,934 by the size check of `signoff`, which passes (47,011 with buffers and ties) | top-signoff-6 on top-synth-5, 25428a2 |
| setup at SS, top | 909 ps | -14.7 ps on 4 endpoints, routed and extracted after flavour swaps (-139.2 ps before them); flat timing the same, every path across the slice boundary met | top-route-6, top-signoff-6, 5d45e97; check-flat-timing |
| hold, top | no negative slack | met at every corner, +3.7 ps at FF; flat timing reads -4.7 ps at FF on input ports of the feature stream, against a mean clock arrival that takes in the slices' registers | top-signoff-6, check-flat-timing on top-route-6 |
| insertion delay through the hierarchy | at most 600 ps | 514.1 to 684.5 ps at SS (1,447 pins over) | check-clock-tree on top-route-6 |
| skew | 100 ps in all, 40 ps inside the slice | 170.4 ps through the hierarchy at SS; 72.4 ps inside the slice | check-clock-tree on top-route-6 |
| SLVT share | at most 25% of cells | slice 19.9%, top 16.2%, engine 19.0% | check-vt-share on top-route-6 |
| slice utilization | 53% | 56.0% routed, judged within 5 points | check-utilization |
| channels between slices | at most 12 um | 11.958 um | check-utilization on top-route-6 |
| routing of the top | no overflow, no violations | global route 0 overflow; detailed route 0 violations, 1,431,209 um of wire; signoff routing and LVS pass | top-route-6, top-signoff-6 |
| static IR in the slice | 0.5% of its share | 0.304% VDD, 0.320% VSS | slice-signoff-3 |
| static IR at 1.25 times virus power | at most 3% per rail | 2.04% VDD, 1.64% VSS, flat across the levels, with the slice's measured power and the top's estimated power | check-flat-ir on top-route-6 |
| power and static IR of the top in signoff | IR within 5% at the workload's power | 279.7 mW on the workload window at TT, 1.61% VDD (11.2 mV) and 1.17% VSS from the bumps | top-signoff-6 |
| DRC and LVS | clean | slice: 0 markers, LVS passes; top: DRC passes on 448 of 2,240 windows drawn, LVS passes | slice-signoff-3, top-signoff-6 |
| bench | every run passes | 5 top runs and 3 slice runs pass, and every gate-level run of the top passes from four starts | top-signoff-6 |
| coverage | 90% of lines and branches | slice 98.7% and 97.9%; top 97.7% and 96.2% | bench upkeep runs, 3805290; top-signoff-6 |
| mutants | 26 of 30 and 14 of 20 | top passes with the seven listed survivors | top-signoff-6 |
| scan shift through every chain | every chain shifts | slice 2 chains of 1,496 flops; top 17 chains of 1,433 to 2,088 flops, 34,831 of 34,853 flops on chains (the rest in reset synchronizers) | check-scan-shift on top-route-6 |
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

The figures of the top come from top-route-6 and top-signoff-6, built by `make cts-top`, `make route-top` and `make views-top` (RTL as last changed in ca736e0, synthesis hook of 25428a2, placement of top-route-5, flow of 5d45e97 from the clock tree on). The whole runs top-signoff-6 and top-signoff-7 judged the same files. Later commits change documents, run records, the pending list and the time-out factor of the top's `signoff` configuration, and add the post-route sizes and clock edits (bc7f8c4 and after), which are off by default, so that `make views-top` builds top-route-6's post-route database again.

- The clock tree still misses its limits, though by far less. The tree stage now puts each leaf buffer at its registers, gives each slice pin a buffer of its own, and balances the gated branches against the free registers (`flow/herse_top/clock_balance.tcl`). On the flow's extraction the registers more than 45.5 ps from the mean fell from 3,645 to 804 before the post-route tuning and from 2,286 to 474 after it. Signoff counts 230 of 9,463 port registers over 45.45 ps at SS (worst 103.1 ps; 2,163 on top-route-5b), and 32 clock pins over 60 ps of slew at TT (189.8 ps; 81 before). Our script reads 514.1 to 684.5 ps of insertion at SS through the hierarchy against 600 ps, and 170.4 ps of skew against 100 ps. The balance reads the placement estimate only, and the spread it reaches there (44 registers over the window) does not hold on the global-route estimate (419, 404 of them late) or on the routed wires (`runs/top_route6.rst`). Read by branch, most registers outside the window are whole branches just past its edge, such as 454 registers below one chain of five delay buffers, and every clock pin over 60 ps of slew stands 45 to 120 um from its leaf buffer. The post-route clock edits of top-route-7 aim at both (`runs/top_route7.rst`). The slice's own skew (72.4 ps) is over its 40 ps share.
- Setup misses by 14.7 ps at SS on 4 endpoints, from the activation refill's issue flag into the enable of a command clock gate in the state access. The flavour-only post-route stage took setup from -139.2 ps to -14.7 ps and has nothing left to swap on these paths. The worst path's last stage is an `INVx2` at 188 ps of output slew, and sizing it alone gives +4.6 ps; top-route-7 met setup on the flow's extraction with such sizes and its clock edits.
- One pin exceeds the 320 ps slew limit at SS (330.6 ps, on frame write data bit 144), whose driver is already SLVT. Like the setup misses, it needs cells added or resized after routing, which the post-route stage does only with `TOP_ECO_RESIZE=1` (top-route-7 cleared it).
- Hold is met at every corner in signoff (+3.7 ps at FF). Our flat timing reads -4.7 ps at FF on input ports of the feature stream: it counts the port budgets from a mean clock arrival that takes in the slices' registers, which lies earlier than the top's own (`runs/flat_timing.rst`).
- The RTL comparison failed in the whole runs top-signoff-5, top-signoff-6 and top-signoff-7 (38 registers, 192 slice inputs): each time, after 33 to 34 minutes on its first read of the RTL, it went on to a second, register-merging read. Run alone on the same files it passes every item in 219 s with the first read. The outcome did not change with the time-out factor `patience` (4, then 8) or with the load beside the run (12 threads, about 2, none), and `--only rtl -j 1` alone passed in 256 s, so the thread count is not the cause either. The row is marked `tool:`; `equiv` passes in every whole run. 58 of 37,056 compare points rest on random runs rather than proof.
- The scan enable's multicycle in func rests on the integration rule for its changes (Herse-LSTM integration, Scan and modes). The top bench asserts that it stays low in functional runs and the scan shift bench asserts the rule on every change, but no bench runs a capture cycle, and the tester's part is the integrator's.
- The RTL is not frozen, and no die outline is frozen. The top is 635.8 x 342.36 um and the slice 147.258 x 103.68 um (slice-signoff-3, 56.0% utilization routed).
- The top bench runs take about 81 s in all (top-signoff-6), over the 40 s that keeps gate-level and mutant runs short. The workload alone is one full-batch timestep of about 1.05 million cycles.
- Seven mutant survivors remain, and `doc/verification.rst` lists each one with the reason.
