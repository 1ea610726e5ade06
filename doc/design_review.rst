Herse-LSTM design review
========================

Before any design work the plan (Herse-LSTM architecture) was reviewed against the customer's specification in three
passes by reviewers who had no part in writing it. One pass took ordinary operation, one the limits, errors and mode
changes, and one the budgets. They worked concrete cases by reading and arithmetic, with the kit's LEF and Liberty,
and ran no flow. The plan was then fixed. S1 to S12 below are the serious findings and M1 to M20 the minor ones.

A second review then worked cases through the fixed plan, again by reading only, and nothing was run. Its six cases
(R2-1 to R2-6) are fixed where Herse-LSTM specification refines the plan. Y1 is a fault of the synthesis front end that
the sign-off checks found later in the RTL. P1 to P4 are faults of the plan that the first implementation runs
showed. They change the floorplan, the clock structure and the scan constraints, and they have not had a review
pass of their own.

The bench runs are ``workload``, ``traffic``, ``reset_core``, ``reset_noc`` and ``bist`` at the top, and ``passes``,
``state_bist`` and ``virus`` on the slice. Herse-LSTM verification (Runs) says what each run does and maps the top
runs to the findings. All eight runs pass on the current RTL at 8 lanes, and the last column marks them as passing.
A check that has not run is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1 feature stream deadlock
     - All 32 slots run and the first frame of a 33rd stream arrives before their next frames. It cannot be stored,
       ``tready`` stays low, and no timestep can end to free a slot.
     - serious
     - A frame is stored whenever its slot's input buffer is free, a timestep never waits for the stream, a boundary
       waits at most ``frame_wait`` and a slot without a frame sits out. A first frame with no free slot is discarded
       and reported.
     - ``workload`` (33rd first frame), ``traffic`` (early frames, late frame), both passing
   * - S2 late tile not stalled
     - With one stream a unit takes 256 cycles at 16 lanes (512 at 8) but its eight tiles take about 2,100, so the
       next unit starts on a half-written buffer with a stale bias.
     - serious
     - Loaded and released flags for each buffer from each slice. A unit starts only when all eight tiles are loaded,
       and a buffer is written only after all eight slices have released it.
     - ``reset_noc`` (20 to 300 NoC cycles of read latency), passing, with the RTL assertion that no pass reads an
       unloaded buffer
   * - S3 shifts overwritten in use
     - The fill for unit u+2 rewrites the shifts beside a buffer while the gate unit still works on the last pass of
       unit u, so that stream is requantized with the next tile's shifts, depending on memory latency.
     - serious
     - The holding register takes unit, slot and shifts together with the accumulators.
     - ``workload``, ``traffic``, both passing, with their own shifts for each unit from the test data and a memory
       that answers within 4 to 12 NoC cycles
   * - S4 reused slot keeps old state
     - Stream Z is admitted to the slot that stream Y has just left and its first timestep uses Y's c and h. After
       reset, gate-level runs from random SRAM contents fail the same way.
     - serious
     - A fresh flag on the slot makes the gate unit and the refill use zeros in the stream's first timestep.
     - ``traffic`` (a new stream in a just-retired slot), passing, and the gate-level runs from random and all-ones
       starts (planned)
   * - S5 core reset abandons AXI4 bursts
     - A core reset after AW and the first W beat of a two-beat spill. The next spill's first beat completes the old
       burst at the old address. Old R beats of a tile read become the first rows of the reissued tile.
     - serious
     - The AXI4 master lies wholly in the NoC domain. On a core reset alone it completes all bursts, takes all
       responses and only then reports drained. ``rst_noc_n`` is the port's ARESETn.
     - ``reset_core``, passing, after chosen R beats of the tile reads and with a spill write held at each channel,
       against a memory model that counts W beats per AW and flags a response without a request
   * - S6 spills lost or mixed
     - A NoC reset drops the last rows of a park spill, which are never reissued. A write stall across a boundary lets
       a slot be freed and refilled before its spill is read, so another stream's state goes into the first one's area.
     - serious
     - A spill is pending on its slot until its last B, a slot is free only with nothing pending, a fill waits for the
       spills to its area, and each spill without a B is reissued after a NoC reset.
     - ``traffic`` (held park spills, NoC resets in a spill and a fill, resume), ``reset_noc``, both passing
   * - S7 one-sided reset corrupts a crossing FIFO
     - A core reset clears a write pointer from Gray 00101 to 00000, two bits change at once, and the NoC side can read
       00100 and send a word that was never written. Released in the wrong order, one side compares with the other's
       stale pointer and takes six old words.
     - serious
     - A reset of either domain clears both sides of all crossing FIFOs through a request and acknowledge handshake,
       and neither side leaves reset before the other acknowledges. The minimum reset length covers the round trip.
     - ``reset_core``, ``reset_noc``, both passing, each reset alone and both together, at minimum length, with the
       phase swept over 5 ns
   * - S8 ports handshake in reset
     - After ``rst_core_n`` falls, ``s_axis_feat_tready`` stays high for three or four cycles and a beat is taken in
       reset. A flop behind a closed clock gate keeps its power-up value and later writes a random cell-state row.
     - serious
     - Reset synchronizers assert at once and gate each port handshake output. Reset is ORed into all clock-gate
       enables, and both clocks run during reset.
     - ``reset_core``, ``reset_noc``, both passing, with the four-state Icarus run and the gate-level runs from all
       ones (planned)
   * - S9 central SRAMs block two columns
     - Four 33 x 84 um SRAMs in the middle of the spine leave 8 to 13 um in front of columns 2 and 3, which must carry
       about 370 port wires each, the column registers and the clock taps.
     - serious
     - One SRAM per column, in front of a 40 um pin-free end of each slice's port edge, with one gather stage ahead
       of the fixed four cycles.
     - floorplan check (planned), and the overflow and spine track count of the first top placement in runs/
       (planned)
   * - S10 IR split cannot be met
     - A 50 um checkerboard gives each rail one bump per 5,000 um2. At about 1.7 W/mm2 a mesh like the kit's drops
       about 3% in the top alone against its share of 1.6%, and the slice's 0.8% was four times the kit's measured
       block drop.
     - serious
     - The split is 0.5% slice and 1.9% top, the M8 and M9 mesh is dense and wide, and virus power and the top mesh's
       IR are estimated before the slice's M7 pins are fixed.
     - the early IR estimate in runs/, ``signoff`` ir at both levels and the flat IR analysis at 1.25 times on
       measured power (flat-ir-16)
   * - S11 clock latency split reversed
     - The trunk to the farthest slice pin is about 450 um (260 to 290 ps), while a slice of about 3,000 sinks with
       clock gates needs 260 to 300 ps, not 200. Balancing the top to 550 ps puts slice leaves at 610 to 650 ps.
     - serious
     - 280 ps top, 290 ps slice and 30 ps reserve, skew 40, 40 and 20 ps, the slice clock pin in the middle of its pin
       range, and the top balanced to the routed slice's measured latency.
     - the first slice clock-tree run in runs/ and the insertion and skew script on the final layout, which passes
       at both levels with slice-route-5 on top-route-11 (the slice within its 40 ps share since slice-route-4)
   * - S12 runs too long for the sign-off bench
     - A full-batch timestep is 524,288 cycles at 16 lanes (1,048,576 at 8), gate-level runs repeat each run eight
       times, and with the old state layout spill ran in only 12.5% of the timestep.
     - serious
     - Cell-state rows hold one unit of eight slots, so spill spreads over the timestep. The workload run is one
       full-batch timestep with a power window over fetch and spill, the other runs use one or two streams, and the
       slice has its own virus run.
     - ``workload``, ``virus``, both passing, with the simulation speed measured at the first integration (Herse-LSTM verification,
       Slice bench) and run times at each ``signoff`` run in runs/ (planned)
   * - M1 buffer gate closed for fills
     - A fill into a buffer whose clock gate opens only for reads is lost.
     - minor
     - The gate opens for fill writes too.
     - ``passes``, ``virus`` (the idle buffer refilled during every pass), ``workload``, all passing
   * - M2 tile burst crosses 4 KB
     - A tile read with its bias word is 129 beats and crosses a 4 KB boundary.
     - minor
     - Tiles are 4 KB aligned, and biases come from a separate table.
     - all top runs, whose memory model flags a 4 KB crossing, all passing
   * - M3 kit models OR a write
     - The kit's fakeram models OR a write into the old word, so writing 0 over 1 leaves 1.
     - minor
     - Our simulations use our own macro models with a plain write.
     - ``bist``, ``state_bist``, whose March C- writes 0 over 1, both passing
   * - M4 entry change splits a spill
     - A slot's checkpoint flag changed mid-timestep leaves part of the state spilled.
     - minor
     - Changes to a slot's entry take effect at a boundary, and a stream's flags come from its first frame only.
     - ``traffic``, which checks every checkpoint area, passing
   * - M5 resumed h sent again
     - A resumed stream's filled h would leave on the result stream as though it had run.
     - minor
     - Only slots that ran send a result packet.
     - ``traffic``, which fails on any result packet it does not expect, passing
   * - M6 BIST during traffic
     - BIST overwrites live state.
     - minor
     - BIST is accepted only when idle, and otherwise refused with a status.
     - ``bist`` (a BIST start refused while busy), passing
   * - M7 BIST on gated SRAM clocks
     - With a closed clock gate the SRAM misses the BIST accesses and a good SRAM fails.
     - minor
     - BIST reaches each SRAM's clock gate through the wrapper's chip enable, and the BIST select opens the BIST
       logic's own gate.
     - ``bist``, ``state_bist``, both passing
   * - M8 AXI4 errors ignored
     - An error response on a spill is dropped and the stream later resumes from bad state.
     - minor
     - Errors are recorded against the slot or tile, reported in the status packet, and block a resume.
     - ``traffic`` (spill write error, resume of that stream, fill read error), ``bist`` (tile read error), both
       passing
   * - M9 empty batch keeps fetching
     - With no stream the engine would go on fetching tiles.
     - minor
     - An empty batch idles at a boundary and fetches nothing.
     - ``bist`` (the idle engine sends no status and makes no reads), passing
   * - M10 scan controls registered
     - A scan flop on ``scan_en`` or ``test_mode`` at a slice input loads chain data into it during shift.
     - minor
     - Both are only buffered.
     - the scan shift simulation through every chain and the scan check in CI (planned)
   * - M11 reissued tile misplaced
     - A tile reissued after a reset would continue at the row where the lost one stopped.
     - minor
     - Each fill word carries its row address, and the tile loader restarts at the slice it was receiving.
     - ``reset_noc`` (NoC resets after R handshakes), passing
   * - M12 packet reaches a slice in reset
     - A configuration packet right after reset reaches a slice whose pipelined reset is still asserted.
     - minor
     - ``tready`` stays low until the slices have left reset.
     - ``reset_core``, passing, with an access in the first cycle after each reset
   * - M13 BIST select path untimed
     - With the select held by case analysis in all modes, its path to chip enable is not timed anywhere.
     - minor
     - ``func`` leaves the select free.
     - ``signoff`` timing in ``func`` (planned)
   * - M14 SRAM power counted twice
     - ``signoff`` adds the specified SRAM power to the fakeram Liberty's own clock-pin power.
     - minor
     - None needed, because the figure is conservative. The flat analysis uses the specified figures alone.
     - the flat IR analysis (planned)
   * - M15 broadcast depth unseen
     - The bench cannot see inside the design, so the four-cycle depth is not checked.
     - minor
     - Assertions in the top and slice RTL check it.
     - ``passes`` and all top runs, all passing
   * - M16 slice timing views
     - ``set_driving_cell`` on the clock adds about 25 ps to each arc, and several corners in one session give each
       view the slow clock-to-output.
     - minor
     - Views are written without it, one corner a session.
     - ``signoff`` levels at the top and the flat timing script (planned)
   * - M17 top scan ports
     - 16 core chains and the NoC chain need at least 17 scan ports.
     - minor
     - The top has 17.
     - the scan shift simulation and the scan check in CI (planned)
   * - M18 top cell count
     - Port registers, crossing FIFOs and hold buffers may bring the top nearer 25,000 cells than 16,000.
     - minor
     - None was planned, because the spine has room. The budget notes it.
     - the first top synthesis in runs/, which came to 71,362 cells, far over both figures, so this finding is open
   * - M19 multiplier area
     - A delay-oriented multiplier may push the slice above 53% in the first outline.
     - minor
     - The outline is recomputed from the first synthesis.
     - the first slice synthesis in runs/ (done, and it moved ``LANES`` to 8), and the floorplan check (planned)
   * - M20 coarse lane count
     - ``LANES`` can only be 8 or 16, so it gives one coarse step for sizing.
     - minor
     - None, because a weight buffer delivers 128 bits a cycle. The first synthesis gave 32,928 cells a slice at 16
       lanes and 23,536 at 8, so ``LANES`` is now 8.
     - the first slice synthesis in runs/
   * - R2-1 state fill overwritten by the held row
     - The gate unit reads a cell-state row at the first of eight passes and writes it back at the last. A resumed
       stream's fill writes its lane of that row in between and is lost with the write-back.
     - serious
     - Fixed by design. The gate unit reads and writes its lane on every pass, as one indivisible read-modify-write at
       the state port.
     - ``traffic`` (resumes filled while a timestep runs), ``passes`` (c written through the state port between
       passes), both passing
   * - R2-2 torn checkpoint with parity area
     - With the area chosen by timestep parity, a stream that sits out one timestep writes over its latest checkpoint.
       A reset in mid-spill leaves the old completion word over half-new rows, which looks valid.
     - serious
     - Fixed. The area is chosen per stream as the one not holding its latest complete checkpoint, and its completion
       word is cleared before any row is written. A clear that gets an error response ends the checkpoint with no
       rows written, because the area may still hold an older valid completion word.
     - ``traffic``, ``reset_noc``, ``reset_core``, all passing, with the memory model's check of the clear and the
       completion word. No bench run injects an error on a clear yet.
   * - R2-3 resumed stream starts with the previous hidden vector
     - The refill covers only slots that ran, so a resumed stream's first timestep reads the hidden half left by the
       slot's previous stream.
     - serious
     - Fixed. The boundary fills the hidden half of each joining slot, from the hidden-state SRAMs for a resumed stream
       and with zeros for a new one.
     - ``traffic`` (a resume into another stream's old slot), passing
   * - R2-4 second early frame overwrites an unused one
     - A stream that sat out sends frames t+1 and t+2 before any timestep takes t+1. Its input half is not being read,
       so t+2 is written over t+1.
     - serious
     - Fixed. A frame is accepted only into an input buffer with no unused frame, and otherwise waits with ``tready``
       low.
     - ``traffic`` (two early frames of one stream), passing
   * - R2-5 core reset withdraws an AXI4 VALID
     - On a core reset the plan completed only bursts whose address was accepted, with no strobes. An AWVALID not yet
       accepted is withdrawn, and a W beat waiting for WREADY has its strobes changed.
     - serious
     - Fixed. The NoC side keeps each asserted VALID and its payload until the handshake, and takes all responses
       before clearing its FIFOs. Writes are single beats with AW and W presented together, so no beat is left
       unpresented and the strobes are always all ones.
     - ``reset_core`` (a spill write held at its address and at its data), passing, against a memory model that
       checks VALID and payload stability
   * - R2-6 BIST destroys a tile still marked loaded
     - An idle engine holds unit 0's tiles prefetched before the batch emptied. BIST overwrites them with test
       patterns, the flags still say loaded, and the next timestep runs on the patterns. A configuration change leaves
       tiles of the old ``weight_base`` marked loaded in the same way.
     - serious
     - Fixed. BIST start and a configuration change discard the tiles and clear the loaded flags, so the next
       timestep fetches again from unit 0.
     - ``bist`` (configuration and BIST after the prefetch of unit 0), ``state_bist`` (``cfg_clear``), both passing
   * - Y1 lane merge read wrongly by Yosys
     - In an ``always_comb`` the state port gave the whole merged cell-state row a default and then wrote the new lane
       with an indexed part-select. The installed Yosys front end read that as zeros in every merged lane, so the
       netlist wrote zero c values while the RTL simulated correctly. The slice bench failed 40 checks of c and h on the
       netlist and none on the RTL.
     - serious
     - The RTL now merges with a select on each constant 16-bit slice, which both Yosys and the simulators read alike.
       The hidden-row merge is written the same way.
     - found by the unmutated runs of the slice's sign-off mutant check, which run the RTL as Yosys reads it, and
       covered by that check and the gate-level runs (planned)
   * - P1 spine too narrow at the activation SRAMs
     - Each 84 um SRAM in the 100 um spine blocks M1 to M4 and leaves the east-west buses M6 and a 16 um band of M2
       and M4. Global routing of the placed top overflowed by 27,142 after two passes, 16,174 of it beside the
       SRAMs of columns 2 and 3, where about 1,750 and 1,476 nets cross.
     - serious
     - The spine is 124.2 um, so the band is 40 um, and placement density is 0.35. Overflow after two passes fell to
       3,071.
     - top-grt-2 and top-grt-3 (`top_spine_congestion.rst`), and the routing of the top
   * - P2 clock gates on the macro tree
     - With the slices on the clock root, the tree builder put them and 140 clock gates on one macro tree and
       delayed the register tree to match: the top's registers arrived at 360 to 813 ps and the slice pins at 399 to
       458 ps, so the flops through the hierarchy reached 813 ps against 600 ps.
     - serious
     - The slices hang on a branch of their own (port, central channel, hub, one tap per column), built after the
       tree, and a delay chain at the port sets the slice flops level with the top's registers. The estimate after
       the tree is 513 to 633 ps at the top's registers and 292 to 304 ps at the slice pins. The 600 ps cap is still
       missed by about 33 ps and the spread is about 120 ps.
     - ``make check-clock-tree`` on the routed top
   * - P3 scan enable at speed
     - The func constraints timed ``scan_en`` against one core period. It reaches about 9,700 SE pins across the
       die, and the placed top's worst 9,700 paths missed by up to 324 ps.
     - serious
     - ``scan_en`` changes only between shift and capture, so func gives its paths 11 core periods (one shift
       period) and shift mode times it as an input of the shift clock.
     - the signoff run of the top (func and shift)
   * - P4 pin exceptions lost in the scan swap
     - The swap replaces each flop by a new instance, so the top's exceptions that name flop pins lost their pins
       and were written as a bare ``set_false_path -hold``, which covered every path of the flow from the
       floorplan on.
     - serious
     - The stage constraints are written again from the source SDC after the floorplan, and the script fails on any
       bare exception.
     - `top_blanket_hold.rst`
