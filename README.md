# Symi-DE

Symi-DE is the XRC descriptor engine of a two-port InfiniBand host adapter, one instance per port. It takes
doorbells for 256 send queues (`NUM_QUEUES`, 256 to 512) on a 64-bit stream, prefetches their 64-byte
descriptors over a 256-bit DMA read port, binds each descriptor to the cached transport context of its
destination, and sends it to the transport engine in order per destination at one descriptor every two core
cycles. The block is one flat ASAP7 level, `symi_de`, with 13 SRAM macros. Revision A is to close at
870 MHz, and revision B is to reach 900 MHz by ECO rounds on revision A's routed database.

![Routed block of revision A, run flow-9](doc/layout.png)

Routed block of revision A (run `flow-9`): context data memories at the west end, descriptor banks along the
north edge, pending banks along the south edge, send-queue state memories at the east end. `doc/place.png`
is the same run's placement.

## Status

The flow builds the RTL of 16df3a3 (90,601 cells synthesized). At a disable or a set-context-base packet it
drops every read that the DMA read port has not presented, rewinds the fetch index to the first descriptor
not read, and takes a write-queue packet outside the specification's 16-cycle window. The bench's twelve
runs pass, and the stop cases of the interface specification (sections Release and hold, Queue packets and
Changing the context base) are nine bench runs of their own.

Revision A is run `flow-9` (`runs/flow-9.rst`), the RTL of 16df3a3 through the flow to its final database at
1,149 ps. Its sign-off reads SIGNOFF OPEN: 27 checks pass, and electrical is open on the one listed item.
Setup is +11.7 ps, hold +7.9 ps at SS and +3.4 ps at FF, and clock-pin slew at TT is 34.8 ps.

Revision B is run `rev-b-3` (`runs/rev-b-3.rst`). Round 1 of `eco/` swaps 412 cells to their SLVT twins on
revision A's routed wires and adds nothing, which takes 1,111 ps from -26.3 to +10.2 ps. Its sign-off reads
SIGNOFF OPEN: 28 checks pass, among them frozen (ports, logic, clock tree, pins, pin order and outline
unchanged), and electrical is open on the same slew item, since revision B keeps revision A's wires.

Neither revision is signed off. Two items keep both from sign-off, and each stands with its figure in
`signoff/pending`:

| Item | Figure on `flow-9` | Cause |
|---|---|---|
| Slew (sign-off electrical) | 19 pins over 0.32 ns at SS, worst 0.4905 ns | eight send-queue clock-gate SE pins at the far end of one scan-enable group of the ECO stage's split, which cut loads along x only (36 x 31 um), and eleven loads of two command-path buffers that were never split |
| Port registers from the mean clock arrival (`make checks`) | -48.4 ps at SS on 28 of 1,496, against the implementation plan's 45 ps | the register trees below two taps still lead the mean flop on the routed wires |

The ECO stage now acts on both causes on the routed database. It splits every net with a load over 280 ps
on the routed wires into groups of at most 25 um (width plus height) and 32 loads, and it pads each register
tree whose earliest flop leads the mean by more than 35 ps. Whether that clears both items is not yet
measured: run `eco-9`, the ECO stage and the stages after it on `flow-9`'s routed database, has not reached
the final stage, so every figure here is still that of `flow-9` and `rev-b-3` (flow at e92be05).

The planned size is about 95,000 placed cells at 256 queues, with a ceiling of 190,000. The first estimate
of 50,000 left out the send-queue table's per-queue indices and flags, the context cache's reference counts
and sequence numbers, and the pending table's per-destination lists, which take most of the cells (the
implementation plan's section Size).

## Targets

Slack figures are at the slow corner. Figures that involve the macros rest on their typical-only views and
are estimates. Revision A is run `flow-9` and revision B is run `rev-b-3`. Sign-off ran on both with the
configuration of e92be05. The project's own checks (`make checks`) ran on revision A's final database;
on revision B only the ECO count ran.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained rate, all queues (cycles per descriptor) | at most 2.0 | 2.0 at an exact 100-cycle DMA round trip | e92be05, sign-off function checks (`test=workload`) | met |
| Sustained rate, one queue and with 8 held descriptors | at most 2.0 | 2.0, 2.0 | e5603aa, own bench runs `one_queue` and `held_rate` | met |
| Doorbell to first beat (core cycles) | at most 10 | 9 | e92be05, sign-off function checks (`test=latency`) | met |
| Line and branch coverage | at least 90% each | 100% lines, 99.2% branches with the stop runs (99.8%, 98.9% by the twelve runs alone) | e92be05, sign-off of `flow-9` | met |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the one left holds a descriptor bank's read enable high, which only adds unused reads) | e92be05, sign-off of `flow-9` | met |
| Stop runs (`stop_` runs of the extra bench) | every run passes at 256 and 512 queues, at 1.149 and 1.111 ns | all nine pass (`make bench-512`, and the sign-off's coverage and mutants runs); a write-queue packet is taken from 6 cycles after the disable (`stop_window`) | 5813a06, `make bench-512` | met |
| Bench on the synthesized and routed netlists | every run passes | 24 of 24 on each revision (sign-off gatesim) | e92be05, sign-off of `flow-9` and `rev-b-3` | met |
| Netlist against the RTL and the synthesized netlist | pass | rtl 7 of 7 (74 of 21,686 register next states rest on 64 random runs of 20,000 cycles, as sign-off notes), equiv 6 of 6, on both revisions; revision B's frozen check 6 of 6 | e92be05, sign-off of `flow-9` and `rev-b-3` | met |
| Placed timing within 5% of 1,111 ps (freeze gate) | WNS at least about -55 ps | -65.8 ps at 1,149 ps, -103.8 ps at 1,111 ps (TNS not kept) on the mended RTL; -26.7 ps on the first freeze's netlist (run `place-9`) | fa30826, run `flow-9` | missed |
| Setup on global-route wires | about 40 ps of margin | +60.5 ps at 1,149 ps, +22.5 ps at 1,111 ps | fa30826, run `flow-9` | met |
| Setup and hold, routed and extracted, both modes | at least 0 | revision A: +11.7 ps at 1,149 ps (`cmd_valid_reg` to `release_index[14]`), hold +7.9 ps SS, +3.4 ps FF; revision B: +10.2 ps at 1,111 ps, hold the same | e92be05, sign-off of `flow-9` and `rev-b-3` | met |
| Global routing overflow | none | none (M2 55.1%) | fa30826, run `flow-9` | met |
| Detailed routing, DRC, LVS | clean; no error class beyond a stock block's | sign-off routing, drc and lvs pass on both revisions (metal traced to the cells' pins, no device deck); the routing stage at zero markers after 28 passes (4,765 s at 14 threads) | e92be05, sign-off of `flow-9` and `rev-b-3` | met |
| Static IR drop per rail | at most 3% | revision A 1.86% (13.0 mV on VDD), revision B 1.90% (13.3 mV) | e92be05, sign-off of `flow-9` and `rev-b-3` | met |
| Power on the workload run (estimate) | reported | revision A 102.3 mW, revision B 104.8 mW, with the specification's macro figures | e92be05, sign-off of `flow-9` and `rev-b-3` | measured |
| Clock-pin slew at the typical corner | at most 60 ps | 34.8 ps (`u_sq_table.g_queue[114].producer_q[7]_reg/CLK`), func and shift | e92be05, sign-off of `flow-9` and `rev-b-3` | met |
| Port registers from the mean clock arrival (sign-off) | 57.45 ps at 1,149 ps, 55.55 ps at 1,111 ps | 45.7 ps at SS (`u_pending.count[590]_reg`) | e92be05, sign-off of `flow-9` and `rev-b-3` | met |
| Port registers from the mean clock arrival (own check, the implementation plan's margin) | within 45 ps at every corner | -48.4 ps at SS on 28 of 1,496 port registers (`dma_req_addr[44]_reg`), -30.5 ps at FF | e92be05, `make checks` on `flow-9` | missed |
| Flop insertion delay | about 300 ps (the plan's trunk) | 442.7 to 665.0 ps at SS (mean 535.2), 278.7 to 436.3 ps at FF (mean 335.4) | e92be05, `make checks` on `flow-9` | missed |
| Slew, capacitance and fanout (electrical) | within the Liberty limits at every corner | capacitance passes; slew over 0.32 ns on 19 pins at SS (worst 0.4905 ns, `u_sq_table.g_queue[211].u_index_gate.u_cell/SE`), 12 at TT, 11 at FF, on both revisions | e92be05, sign-off of `flow-9` and `rev-b-3` | missed |
| Cells as placed | about 95,000, at most 190,000 | 107,081 in the final database (taps and fill not counted); sign-off size passes | e92be05, sign-off of `flow-9` | met |
| Starting utilization | 52% | 52.4% | e92be05, `make checks` on `flow-9` | met |
| SLVT share | at most 32%, aim 28% | revision A 3.2%, revision B 3.6% | e92be05, `make checks` on `flow-9`; `make eco-count` on `rev-b-3` | met |
| Revision B's changes against revision A | at most 5% touched, 1% added | 412 touched (0.38%), 0 added | 18fce4a, `make eco-count` on `rev-b-3` | met |
| Each revision B round equal to the netlist | pass | round 1: equiv 6 of 6, rtl 7 of 7 | e30c278, `make eco-equiv` on `rev-b-3` | met |
| Scan shift through every chain | 16 chains | 16 of 16 on the routed netlist, 21,603 flops | e92be05, `make checks` on `flow-9` | met |
| Control outputs known after reset (four-state) | all | 8 of 8 | e92be05, `make checks` on `flow-9` | met |
| Structure, crossings, constraints, exceptions, power grid, macros, placement | pass | pass on both revisions | e92be05, sign-off of `flow-9` and `rev-b-3` | met |

The runs are recorded in `runs/`. What is still open stands in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants beside the flow through scan stitching (without the timing-driven placement passes), early sign-off and the floorplan and scan check on the stitched database, the starting-utilization and four-state reset checks with their bad inputs, and the stop runs at 512 queues |
| `make synth`, `floorplan`, `scan`, `global_place`, `stitch`, `place`, `clock_tree`, `cts`, `global_route`, `route`, `eco`, `detour`, `vt_swap`, `final`, `gds`, `views` | Flow stages, each saving its database under `build/flow/` and rerun only when the content of its inputs changes. `eco` is the repair on the routed wires, with the touched nets routed again; `detour` routes again, alone, the nets whose extracted capacitance the ECO's routing more than doubled (by over 3 fF); `vt_swap` swaps SLVT twins, which keep every wire, on the extracted routed wires of the ECO's database and routes nothing (`VT_SWAP_MARGIN`, default 10 ps). `SETUP_REPAIR=0`, `HOLD_REPAIR=0`, `GR_REPAIR=0` and `ECO_REPAIR=0` leave repairs out and `ROUTE_ITERATIONS=N` caps detailed routing, for trials. `flow/unused/leaf_split.tcl`, the clock-leaf twins that the tree stage's leaf groups have made unneeded, is outside the build and runs in the ECO stage at 880b55f (run `eco-7`) |
| `make signoff` | The whole flow to GDS and views, then `signoff run signoff/symi_de.toml`, the project's own checks and revision B (`make signoff900`). It takes hours and runs outside CI |
| `make eco-rounds`, `eco-equiv`, `eco-count`, `flow900`, `signoff900` | Revision B in `build/flow900`: each `eco/round_N.tcl` applied to a copy of the previous round's database, starting from revision A's `build/flow/final.odb` (`REV_A_DB`), each round's database proved equal to the synthesized netlist and the RTL (sign-off equiv and rtl alone), the count of touched and added cells against revision A, final, GDS and views at 1,111 ps, and `signoff run signoff/symi_de_900.toml`. `eco/unused/round_2.tcl`, a sizing round that revision B no longer needs, runs as round 2 at c5713ec |
| `make critical-paths` | The worst setup path of each pair of units at 1,149 and 1,111 ps on the routed wires (`BUILD_DIR=build/flow900` for revision B), for the critical-path note |
| `make check-eco-count-cases` | Requires the ECO count to pass revision A's database against itself and to refuse five bad copies of it |
| `make checks`, `make check-cases` | The project's own checks (SLVT share, starting utilization, skew and insertion delay, scan flush, four-state reset), and the bad inputs that each must refuse |
| `make check-floorplan` | Holds the placed design and the flow settings to the floorplan and scan targets |
| `make model` | Runs the two Murphi protocol models (outside CI, installs Debian's `rumur` if missing) |
| `make picture`, `make picture-routed` | Rebuild `doc/place.png` from the placement picture and `doc/layout.png` from the routed one (ImageMagick) |
| `make check-bench-cases` | Builds the bench on each bad RTL copy in `tests/cases/bench` and requires its run to fail with the expected message (about 12 minutes, outside CI) |
| `make bench-512` | Builds the bench on a copy of the RTL in `build/bench512` whose `NUM_QUEUES` is 512, and runs every `stop_` run of the sign-off's extra bench at 1.149 and 1.111 ns (about 2 minutes) |
| `signoff run signoff/symi_de.toml` | The project's sign-off, all checks |

Set `THREADS` (default 8) to pin the thread count of the OpenROAD stages, since results repeat exactly only
at a fixed count.

Tools needed: Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, GNU make,
ImageMagick, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the installed
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Interface specification: ports, packet and descriptor formats, ordering, reset, rate and latency |
| `doc/plan.rst` | Implementation plan: units, memories, clocks, budgets, floorplan |
| `doc/models.rst` | Protocol models of the context cache and pending table |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/integration.rst` | Integration notes: outline, supply pins, views of both revisions, clocks, port budgets, reset order |
| `doc/critical_paths.rst` | The worst paths by group at both periods, what limits them, and what a faster grade would need |
