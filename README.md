# Symi-DE

Symi-DE is the XRC descriptor engine of a two-port InfiniBand host adapter, one instance per port. It takes
doorbells for 256 send queues (`NUM_QUEUES`, 256 to 512) on a 64-bit stream, prefetches their 64-byte
descriptors over a 256-bit DMA read port, binds each descriptor to the cached transport context of its
destination, and sends it to the transport engine in order per destination at one descriptor every two core
cycles. The block is one flat ASAP7 level, `symi_de`, with 13 SRAM macros. Revision A is to close at
870 MHz, and revision B is to reach 900 MHz by ECO rounds on revision A's routed database.

![Routed block of revision A, run detour-1](doc/layout.png)

Routed block of revision A as last signed off (run `detour-1`, the netlist of the first RTL freeze at
09fec73): context data memories at the west end, descriptor banks along the north edge, pending banks along
the south edge, send-queue state memories at the east end. `doc/place.png` is the placement of run
`flow-9` (the mended RTL).

## Status

RTL. The flow builds the RTL of 16df3a3. At a disable or a set-context-base packet it drops every read
that the DMA read port has not presented, rewinds the fetch index to the first descriptor not read, and
takes a write-queue packet outside the specification's 16-cycle window. This adds 1,324 cells to the netlist
of the first RTL freeze (09fec73), 90,614 synthesized. The bench's twelve runs pass, and the stop cases of the
interface specification (sections Release and hold, Queue packets and Changing the context base) are bench
runs of their own.

Revision A. The mended RTL is being laid out again through the whole flow (run `flow-9`, record
`runs/flow-9.rst`), with each gated-tree leaf cut into groups by location within 25 um, the tree-stage cure
that the clock-pin slew miss called for. On global-route wires at the slow corner no register clock pin
reads over 70 ps (worst 32.9 ps, against 73.3 ps on flow-8's tree), global routing has no overflow, and setup
reads +60.5 ps at 1,149 ps and +22.5 ps at 1,111 ps. Detailed routing ended at zero markers after 28 passes.
The ECO, detour, vt_swap and final stages and sign-off are still to come, so revision A is not signed off.
The last full sign-off, of run `detour-1` on the old netlist (`runs/detour-1.rst`), read SIGNOFF FAIL with
one check open: clock-pin slew of 71.759 ps against 60 ps at the typical corner on 9 of 21,518 pins.

Revision B. It is made by the ECO rounds of `eco/` on revision A's final database, so it waits for the new
one. Its last rounds ran on run `detour-1` (`runs/rev-b-2.rst`), and it has not been signed off.

Open items stand in `signoff/pending`, a row for each failing item with its figure. The keys name only the
failing items (for example `symi_de:clocks:slew/*/TT`). They have not yet been run against a database of
the mended RTL.

The planned size is about 95,000 placed cells at 256 queues, with a ceiling of 190,000. The first estimate
of 50,000 left out the send-queue table's per-queue indices and flags, the context cache's reference counts
and sequence numbers, and the pending table's per-destination lists, which with their logic take about
58,000 of the 89,290 cells of the first freeze's netlist (the implementation plan's section Size).

## Targets

Slack figures are at the slow corner. Figures that involve the macros rest on their typical-only views and
are estimates. The function figures are those of the mended RTL. Every layout figure comes from a run on
the netlist of the first RTL freeze (09fec73) and describes that netlist, until run `flow-9` of the mended
RTL replaces it. Run `detour-1` is revision A's final database on flow-8's line (run `flow-8`'s routed database through the ECO stage of 5c8c033, the detour stage of 832784e and the vt_swap, final, GDS and views stages of abe955f), signed off in full by the configuration of abe955f with the pending rows of that commit; `runs/detour-1.rst`. Run `flow-7` is the frozen netlist through the flow of fa4d87d to detailed routing, and its
final stage, GDS and views by the flow of 3d3b8fa with the ECO repair left out; it was signed off in full by
the configuration of 3d3b8fa (`runs/flow-7.rst`). Run `eco-1` is flow-7's routed database through the
ECO stage, final stage, GDS and views of e6d6494, signed off in full by the configuration of e6d6494 with
the pending rows of 1105db3. Run `flow-3` is the RTL of 09fec73 through the flow of
41f63b9, signed off by the configuration of 41f63b9; its detailed routing had two passes only. Run `flow-5`
is the frozen netlist through the flow of 69b31fd, with four sign-off checks on its routed database
(`runs/flow-5.rst`). Run `flow-6` is the flow of f016b00 up to global routing.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained rate, all queues (cycles per descriptor) | at most 2.0 | 2.0 at an exact 100-cycle DMA round trip | e5603aa (mended RTL), sign-off function checks (`test=workload`) | met |
| Sustained rate, one queue and with 8 held descriptors | at most 2.0 | 2.0, 2.0 | e5603aa, own bench runs `one_queue` and `held_rate` | met |
| Doorbell to first beat (core cycles) | at most 10 | 9 | e5603aa, sign-off function checks (`test=latency`) | met |
| Line and branch coverage | at least 90% each | 100%, 99.2% with the stop runs (99.8%, 98.9% by the twelve runs alone) | e5603aa, sign-off function checks, and in CI | met |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | e5603aa, sign-off function checks, and in CI | met |
| Stop runs: no read after the window of a disable or a context-base packet, behind a stalled request port, full slots or busy tags, or among busy queues (`stop_` runs of the extra bench) | every run passes at 256 and 512 queues; a write-queue packet taken from at most 16 cycles after the disable | all eight pass at 256 queues (sign-off coverage and mutants runs) and at 512 queues at 1.149 and 1.111 ns (`make bench-512`); write-queue taken from 6 cycles after the disable (`stop_window`), the last read of a disabled queue presented 4 to 7 cycles after the disable (`stop_clear`, `stop_busy`). On the RTL before the mend every run but `stop_window`'s sweep failed, and no gap up to 75 cycles was taken | 838f0fb, `make bench-512`; e5603aa, sign-off function checks | met |
| Bench on the synthesized and routed netlists | every run passes | 24 of 24 (sign-off gatesim on `detour-1`'s routed netlist) | abe955f, sign-off of `detour-1` | met |
| Netlist against the RTL (sign-off rtl) | pass | pass on `detour-1`'s routed database (7 of 7 items; 74 of 66,256 compare points rest on 20,000 random cycles, as sign-off notes) and on `vt-swap-2`'s (lost); fail on `flow-3` (6,569 registers) | abe955f, sign-off of `detour-1`; 6f538d4, sign-off of `vt-swap-2` | met |
| Placed timing within 5% of 1,111 ps (freeze gate) | WNS at least about -55 ps | -26.7 ps (TNS -0.67 ns) | 09fec73, run `place-9` | met |
| Setup and hold after the tree and repair | at least 0 | `flow-6`: +34.8 ps (-3.2 at 1,111 ps), hold +11.1 ps slow, +1.3 ps fast; `flow-7`: +11.3 ps (-26.7), hold +15.4, +4.6 ps | f016b00, run `flow-6`; fa4d87d, run `flow-7` | met at 1,149 ps |
| Setup and hold on global-route wires | at least 0, about 40 ps of setup margin | `flow-9`: +60.5 ps (+22.5 ps at 1,111 ps), hold +8.1 ps slow, -9.2 ps fast in the stage report (+6.0 ps in its repair's own read), SLVT 3.0%; `flow-8`: +57.4 ps (+22.3 ps at 1,111 ps), hold +14.1 ps slow, +4.6 ps fast, SLVT 4.4%; `flow-7`: +55.1 ps (+22.2 ps at 1,111 ps), hold +14.5 ps slow, +3.6 ps fast; `flow-6`: +46.6 ps (+13.8 ps), hold +17.0, +6.0 ps | fa30826, run `flow-9`; e498067, run `flow-8`; fa4d87d, run `flow-7`; f016b00, run `flow-6` | met |
| Setup and hold, routed and extracted, both modes | at least 0 | `detour-1`: setup +13.5 ps, hold +12.8 ps SS, +4.1 ps FF, in func and shift (201 SLVT twins on the routed wires; -24.5 ps at 1,111 ps on 95 endpoints, 469 instances on their paths, in the final stage); `eco-8` before the detour stage: -151.3 ps after vt_swap (stage figure); `vt-swap-2` (lost): +10.254 ps, hold +0.08 ps | abe955f, sign-off of `detour-1`; 5c8c033, run `eco-8`; 6f538d4, sign-off of `vt-swap-2` | met |
| Global routing overflow | none | none on `flow-9` (M2 55.1%), `flow-8`, `flow-7` and `flow-6` (M2 55%, M3 44%, M4 50%) | fa30826, run `flow-9`; e498067, run `flow-8`; fa4d87d, run `flow-7`; f016b00, run `flow-6` | met |
| Detailed routing, DRC, LVS | clean; no error class beyond a stock block's | `flow-9`: the routing stage at zero markers after 28 passes (4,765 s at 14 threads), not yet signed off; `detour-1`: sign-off routing, drc and lvs pass (metal traced to the cells' pins, no device deck); the routing stage at zero markers after 41 passes on `flow-8` (2 h 17 min at 14 threads; 2 h 38 min when rebuilt); the ECO's routing at zero after 14 passes in its third session (`eco-8`) and the detour stage's at zero after 8 passes in its fourth, the sessions before stopping on DRT-1231 at untouched send-queue flops | fa30826, run `flow-9`; abe955f, sign-off of `detour-1`; e498067, run `flow-8`; 5c8c033, run `eco-8`; 832784e, run `detour-1` | met |
| Static IR drop per rail | at most 3% | sign-off ir passes on `detour-1`; 1.86% (13.0 mV) on `vt-swap-2` (lost) | abe955f, sign-off of `detour-1`; 6f538d4, sign-off of `vt-swap-2` | met |
| Power on the workload run (estimate) | reported | 102.21 mW (with the specification's macro figures added) | abe955f, sign-off of `detour-1` | measured |
| Clock-pin slew at the typical corner | at most 60 ps | `flow-9`'s tree (leaves grouped within 25 um) on global-route wires: no register clock pin over 70 ps at SS, worst 32.9 ps, not yet routed; `detour-1`: 71.759 ps on 9 of 21,518 pins (`u_sq_table.g_queue[249].producer_q[10]_reg/CLK`), func and shift, behind the send-queue table's BUFx6f leaves; `vt-swap-2` (lost): 69.952 ps on 12 pins; `flow-8`'s tree on global-route wires: 2 pins over 70 ps at SS, on its routed wires 18 (tree report at SS); with the ECO's leaf twins (`eco-7`): 10 pins over 60 ps at TT | fa30826, run `flow-9`; abe955f, sign-off of `detour-1`; 6f538d4, sign-off of `vt-swap-2`; e498067, runs `flow-8` and `eco-5`; 880b55f, run `eco-7` | missed |
| Port registers from the mean clock arrival (sign-off) | 57.5 ps at 1,149 ps | sign-off clocks passes its port-skew items on `detour-1`; 30.6 ps (worst corner) on `vt-swap-2` (lost) | abe955f, sign-off of `detour-1`; 6f538d4, sign-off of `vt-swap-2` | met |
| Port registers from the mean clock arrival (own check) | within 45 ps | routed SPEF: -44.4 ps slow, -22.7 ps fast | abe955f, `make checks` on `detour-1` | met |
| Flop insertion delay | about 300 ps (the plan's trunk) | routed SPEF: 438.8 to 664.2 ps slow (mean 518.8), 269.6 to 435.2 ps fast (mean 323.3); `vt-swap-2` (lost): 461.9 to 665.1 ps slow | abe955f, `make checks` on `detour-1`; 6f538d4, `make checks` on `vt-swap-2` | open |
| Slew, capacitance and fanout (electrical) | within the Liberty limits at every corner | `detour-1`: sign-off electrical passes at every corner (13 of 14 items; the 14th failed only on the pending row then still listed); `eco-8` before the detour stage: 11 pins at SS (stage count); `vt-swap-2` (lost): 69 pins over 0.32 ns at SS | abe955f, sign-off of `detour-1`; 5c8c033, run `eco-8`; 6f538d4, sign-off of `vt-swap-2` | met |
| Cells as placed | about 95,000, at most 190,000 | 98,863 before the tree and 106,735 after global routing (`flow-9`); 97,350 before the tree (`flow-7`); 103,892 in `detour-1`'s final stage (taps and fill not counted; sign-off size passes) | fa30826, run `flow-9`; fa4d87d, run `flow-7`; abe955f, run `detour-1` | met |
| Starting utilization | 52% | 52.0% | abe955f, `make checks` on `detour-1` | met |
| SLVT share | at most 32%, aim 28% | 4.6% on revision A's final database (4,793 of 103,892 placed cells, `make check-slvt`); 5.0% after revision B's round 1 (stage count) | abe955f, `make checks` on `detour-1` | met |
| Scan shift through every chain | 16 chains | 16 of 16 on the routed netlist, 21,518 flops | abe955f, `make checks` on `detour-1` | met |
| Control outputs known after reset (four-state) | all | 8 of 8 | abe955f, `make checks` on `detour-1` | met |
| Structure, crossings, equivalence, constraints, exceptions, power grid, macros, placement | pass | pass | abe955f, sign-off of `detour-1` | met |

The runs are recorded in `runs/`. What is still open stands in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants beside the flow through scan stitching (without the timing-driven placement passes), early sign-off and the floorplan and scan check on the stitched database, the starting-utilization and four-state reset checks with their bad inputs, and the stop runs at 512 queues |
| `make synth`, `floorplan`, `scan`, `global_place`, `stitch`, `place`, `clock_tree`, `cts`, `global_route`, `route`, `eco`, `detour`, `vt_swap`, `final`, `gds`, `views` | Flow stages, each saving its database under `build/flow/` and rerun only when the content of its inputs changes. `eco` is the repair on the routed wires, with the touched nets routed again; `detour` routes again, alone, the nets whose extracted capacitance the ECO's routing more than doubled (by over 3 fF); `vt_swap` swaps SLVT twins, which keep every wire, on the extracted routed wires of the ECO's database and routes nothing (`VT_SWAP_MARGIN`, default 10 ps). `SETUP_REPAIR=0`, `HOLD_REPAIR=0`, `GR_REPAIR=0` and `ECO_REPAIR=0` leave repairs out and `ROUTE_ITERATIONS=N` caps detailed routing, for trials |
| `make signoff` | The whole flow to GDS and views, then `signoff run signoff/symi_de.toml`, the project's own checks and revision B (`make signoff900`). It takes hours and runs outside CI |
| `make eco-rounds`, `eco-count`, `flow900`, `signoff900` | Revision B in `build/flow900`: each `eco/round_N.tcl` applied to a copy of the previous round's database, starting from revision A's `build/flow/final.odb` (`REV_A_DB`), the count of touched and added cells against revision A, final, GDS and views at 1,111 ps, and `signoff run signoff/symi_de_900.toml` |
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
