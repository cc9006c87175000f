# Symi-DE

Symi-DE is the XRC descriptor engine of a two-port InfiniBand host adapter, one instance per port. It takes
doorbells for 256 send queues (`NUM_QUEUES`, 256 to 512) on a 64-bit stream, prefetches their 64-byte
descriptors over a 256-bit DMA read port, binds each descriptor to the cached transport context of its
destination, and sends it to the transport engine in order per destination at one descriptor every two core
cycles. The block is one flat ASAP7 level, `symi_de`, with 13 SRAM macros. Revision A is to close at
870 MHz, and revision B is to reach 900 MHz by ECO rounds on revision A's routed database.

![Routed block of revision A, run vt-swap-2](doc/layout.png)

Routed block of revision A (run `vt-swap-2`: the frozen netlist through the flow of fa4d87d to detailed
routing at zero markers, the ECO stage of e6d6494, and the vt_swap, final, GDS and views stages of
6f538d4): context data memories at the west end, descriptor banks along the north edge, pending banks
along the south edge, send-queue state memories at the east end. `doc/place.png` is the placement of run
`place-9`.

Status: RTL frozen, neither revision signed off. The RTL is frozen at the sources of 09fec73, and the outline
at a core of 377.136 x 94.50 um in a die of 381.456 x 98.82 um (52% starting utilization of the frozen
netlist; the implementation plan's section RTL freeze).

The build folder that held the databases of runs `vt-swap-2` and `rev-b-1` was lost between working
sessions, so the flow ran again from a clean build folder (run record flow-8). At eight threads it repeated
flow-7 exactly through global routing (every recorded figure the same). The tree stage then changed
(e498067): each gated tree's long first net is cut into two halves with a first buffer each, which at
global route lowered the latest leaf input slew from 250 to 135 ps and the clock pins over 70 ps at SS from
5 to 2, with setup +57.4 ps (+22.3 ps at 1,111 ps) against flow-7's +55.1 ps (+22.2 ps) and SLVT 4.4%
against 5.1%. Run `flow-8` is that tree through detailed routing, which ended at zero markers after 41 passes (2 h 17
min at fourteen threads). The build folder was lost
once more before the next working session, and the same commands rebuilt flow-8 with every figure the same
through detailed routing (zero markers after 41 passes again). The ECO stage of 5776f3c ran on it (run
`eco-5`): flow-8's routed wires read setup -16.8 ps and hold -20.4 ps before the repair (flow-7: -41.9 and
-14.0 ps), 86 slew misses, all on four broadcast nets of the context cache's sequence numbers, and 23
clock pins over 68 ps at SS, whose leaf wires are now the cause. The ECO stage now splits those broadcast
nets by location (bc2af44: 0 misses left on estimates; run `eco-6`, whose routing was stopped) and times
the nets that it makes on placement estimates merged into the routed SPEF, since `read_spef` alone left
them with no wire (880b55f). Run `eco-7` also split the slow clock leaves into twins in the ECO stage:
routed, the twins' nets took 2 to 4 times their estimated wire, hold read -122 ps and setup -153.6 ps
before the vt_swap stage, and 10 clock pins stayed over 60 ps at TT, so the stage leaves that split out
(5c8c033; run record eco-7). The vt_swap stage's delay cells for hold, which had never run, stopped on
their own lookup there and are fixed in 5c8c033. Run `eco-8` (the ECO stage of 5c8c033, routed to zero
markers, then the vt_swap stage) reads hold +12.8 ps SS and +4.1 ps FF and 11 pins over the Liberty slew
limit (86 before the ECO) on its routed wires, but setup -325.9 ps, and -151.3 ps after 150 SLVT twins:
two nets of the send-queue table, `u_sq_table.index_bus[1]` and `net11619`, came out of the ECO's routing
with four times their wire (as in eco-7), and every one of the 30 worst endpoints lies behind them (run
record eco-8). Its final stage was stopped, so eco-8 has no final database and no sign-off figure. Revision
A is not signed off, and revision B's rounds have not run on flow-8; `eco/round_2.tcl` has run once, in a
scratch trial on flow-8's routed database at 1,111 ps (setup -54.8 to +9.0 ps on the routed wires of the
cells it did not touch, 203 cells sized and 99 hold cells; run record rev-b-1, section Round 2 tried).
The figures below for `vt-swap-2`, `eco-1` and
`rev-b-1` are those of the databases that were lost, made by the flows their rows name.

Revision A's final database was run `vt-swap-2`: run `eco-1`'s ECO database through the new vt_swap stage,
which swaps SLVT twins on the extracted routed wires (they keep every wire, so nothing is routed again),
then the final stage, GDS and views (run record vt-swap-2). Its full sign-off (configuration and pending
rows of 6f538d4) left two checks open, each in `signoff/pending` with its cause and attempts:

- clocks: clock-pin slew 69.952 ps against 60 ps at the typical corner on 12 of 21,518 pins, behind five
  BUFx6f leaves of the send-queue table's gated trees; port skew passes.
- electrical: slew over 0.32 ns on 69 pins at SS (83 TT, 100 FF), worst 0.573 ns, behind two BUFx24
  load_slew buffers that the ECO's `repair_design` put on broadcast nets on placement estimates.

Setup and hold now pass in sign-off (the slack row was taken out of `signoff/pending`): the vt_swap stage
took setup from -24.5 ps on 2 endpoints to +10.3 ps with 88 twins, and hold stays at +0.1 ps at FF in the
final stage. Routing, DRC, LVS, the RTL comparison, static IR, the bench on the routed netlist and the rest
pass there. The full run read SIGNOFF FAIL only because the slack row was still listed with nothing failing
under it; with the row removed, `signoff run --only slack` passes (setup +10.254 ps, hold +0.08 ps). The
project's own checks pass on it (`make checks`: utilization 52.0%, SLVT 5.1%, port registers -34.0 and
-25.3 ps, scan flush 16 of 16 chains, reset 8 of 8).

What runs `eco-4`, `vt-swap-1` and `vt-swap-2` showed (their records in `runs/`):

- The ECO stage's repair judges the nets that it touches on placement estimates, and its routed setup came
  out 36 to 77 ps below them whatever its margin (eco-1 -24.5 ps, eco-2 -36.9 ps, eco-4 -25.1 ps). SLVT
  twins judged on the extracted routed wires do not have that error, and need no routing.
- Run `eco-4` (the ECO of 576fa4c: slow-net drivers sized up to BUFx24 in place, margins 40 and 12 ps)
  routed to zero markers, but read 348 pins over the Liberty slew limit against eco-1's 108, and -0.5 ps
  of hold at FF. The ECO stage went back to eco-1's margins without the sizing (6f538d4).
- SLVT twins of the leaf buffers behind the slow clock pins left 12 of 13 over 57 ps at TT: the slew comes
  from the long first net below each send-queue gate (run `clock-2`), and its cure belongs to the tree
  stage, which revision A has frozen with its database.
- Where hold is left under 0 ps, the vt_swap stage puts a delay cell in front of the endpoint and routes
  its nets in sessions of their own; on revision A's final database no endpoint needed one.

Revision B: round 1 (run `rev-b-1`, SLVT twins on revision A's routed wires at 1,111 ps, nothing routed;
392 cells touched, 0 added, SLVT 5.5%, `make eco-count` passes) reached -17.4 ps on 10 endpoints, all
`in_flight` registers of the send-queue table. Its full sign-off by `signoff/symi_de_900.toml` read SIGNOFF
FAIL: slack (setup -17.426 ps, hold +0.08 ps), clocks and electrical as revision A (the same wires), and
power and ir, since the workload bench runs `clk` at 1.149 ns where the configuration signs off 1.111 ns
(`power.workload` must pass the bench revision B's period; not yet changed). frozen, routing, DRC, LVS and
the RTL comparison pass. A round 2 that sizes 44 cells and adds 3 hold cells (+23.3 ps on estimates, 364
nets rerouted) was tried from an uncommitted script; its routing was killed for lack of memory beside the
sign-off runs, so it has no routed figure. `eco/round_2.tcl` (691941d) is that round written again from its
record, and has not run. Each configuration now passes the workload bench its own period (0f8058f), which
is what failed power and ir; not yet run. Revision B's open items stand in `signoff/pending` with rev-b-1's
figures.

The planned size is about 95,000 placed cells at 256 queues, with a ceiling of 190,000. The first estimate
of 50,000 left out the send-queue table's per-queue indices and flags, the context cache's reference counts
and sequence numbers, and the pending table's per-destination lists, which with their logic take about
58,000 of the frozen netlist's 89,290 cells (the implementation plan's section Size).

## Targets

Slack figures are at the slow corner. Figures that involve the macros rest on their typical-only views and
are estimates. Run `flow-7` is the frozen netlist through the flow of fa4d87d to detailed routing, and its
final stage, GDS and views by the flow of 3d3b8fa with the ECO repair left out; it was signed off in full by
the configuration of 3d3b8fa (`runs/flow-7.rst`). Run `eco-1` is flow-7's routed database through the
ECO stage, final stage, GDS and views of e6d6494, signed off in full by the configuration of e6d6494 with
the pending rows of 1105db3. Run `flow-3` is the RTL of 09fec73 through the flow of
41f63b9, signed off by the configuration of 41f63b9; its detailed routing had two passes only. Run `flow-5`
is the frozen netlist through the flow of 69b31fd, with four sign-off checks on its routed database
(`runs/flow-5.rst`). Run `flow-6` is the flow of f016b00 up to global routing.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained rate, all queues (cycles per descriptor) | at most 2.0 | 2.0 at an exact 100-cycle DMA round trip | 09fec73, sign-off of `flow-3` (`test=workload`) | met |
| Sustained rate, one queue and with 8 held descriptors | at most 2.0 | 2.0, 2.0 | 09fec73, sign-off of `flow-3` | met |
| Doorbell to first beat (core cycles) | at most 10 | 9 | 09fec73, sign-off of `flow-3` (`test=latency`) | met |
| Line and branch coverage | at least 90% each | 100%, 99.0% | 09fec73, sign-off of `flow-3`, and in CI | met |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 09fec73, sign-off of `flow-3`, and in CI | met |
| Bench on the synthesized and routed netlists | every run passes | 24 of 24 (sign-off gatesim on `vt-swap-2`'s routed netlist) | 6f538d4, sign-off of `vt-swap-2` | met |
| Netlist against the RTL (sign-off rtl) | pass | pass on `vt-swap-2`'s routed database (7 of 7 items) and on `eco-1`'s (21,525 of 21,599 registers' next states and every output proved, 64 random runs of 20,000 cycles, scan_en = 0); fail on `flow-3` (6,569 registers) | 6f538d4, sign-off of `vt-swap-2`; e6d6494, sign-off of `eco-1` | met |
| Placed timing within 5% of 1,111 ps (freeze gate) | WNS at least about -55 ps | -26.7 ps (TNS -0.67 ns) | 09fec73, run `place-9` | met |
| Setup and hold after the tree and repair | at least 0 | `flow-6`: +34.8 ps (-3.2 at 1,111 ps), hold +11.1 ps slow, +1.3 ps fast; `flow-7`: +11.3 ps (-26.7), hold +15.4, +4.6 ps | f016b00, run `flow-6`; fa4d87d, run `flow-7` | met at 1,149 ps |
| Setup and hold on global-route wires | at least 0, about 40 ps of setup margin | `flow-8`: +57.4 ps (+22.3 ps at 1,111 ps), hold +14.1 ps slow, +4.6 ps fast, SLVT 4.4%; `flow-7`: +55.1 ps (+22.2 ps at 1,111 ps), hold +14.5 ps slow, +3.6 ps fast; `flow-6`: +46.6 ps (+13.8 ps), hold +17.0, +6.0 ps | e498067, run `flow-8`; fa4d87d, run `flow-7`; f016b00, run `flow-6` | met |
| Setup and hold, routed and extracted, both modes | at least 0 | `vt-swap-2`: setup +10.254 ps, hold +0.08 ps (FF), with 88 SLVT twins on the routed wires; `eco-1`: setup -24.453 ps (2 endpoints), hold +0.08 ps; `flow-7` with the ECO left out: -41.937 ps (18 endpoints), hold -14.0 ps FF; `flow-8` routed, before the ECO: -16.8 ps, hold -20.4 ps; after the ECO of 5c8c033 and the vt_swap stage: -151.3 ps, hold +12.8 ps SS, +4.1 ps FF (stage figures, not sign-off's) | 6f538d4, sign-off of `vt-swap-2`; e6d6494, sign-off of `eco-1`; 3d3b8fa, sign-off of `flow-7`; 843f49b, run `eco-5`; 5c8c033, run `eco-8` | met on `vt-swap-2` (lost); missed on `eco-8` |
| Global routing overflow | none | none on `flow-8`, `flow-7` and `flow-6` (M2 55%, M3 44%, M4 50%) | e498067, run `flow-8`; fa4d87d, run `flow-7`; f016b00, run `flow-6` | met |
| Detailed routing, DRC, LVS | clean; no error class beyond a stock block's | routing stage at zero markers after 41 passes on `flow-8` (2 h 17 min at 14 threads; 2 h 38 min when rebuilt) and after 22 passes on `flow-7` (2 h 4 min at 12 threads); the ECO's routing at zero after 12 passes (59 min at 7 threads), and on `flow-8` after 22 (`eco-7`) and 14 (`eco-8`) passes in its third session at 14 threads, the first two stopping on DRT-1231 at the same three pins; sign-off routing, drc and lvs (metal traced to the cells' pins, no device deck) pass | e498067, run `flow-8`; fa4d87d, run `flow-7`; e6d6494, run `eco-1`; 880b55f and 5c8c033, runs `eco-7` and `eco-8`; 6f538d4, sign-off of `vt-swap-2` | met |
| Static IR drop per rail | at most 3% | 1.86% (13.0 mV) on `vt-swap-2`; VDD 1.86% at `u_pending.u_bank_1`, VSS 0.93% on `eco-1` (flow-5: 3.15% VDD) | fa4d87d's grid, sign-off of `vt-swap-2` and of `eco-1` | met |
| Power on the workload run (estimate) | reported | 102.0 mW (73.2 mW of it in the macros, with the specification's macro figures added) | 6f538d4, sign-off of `vt-swap-2` | measured |
| Clock-pin slew at the typical corner | at most 60 ps | 69.952 ps on 12 of 21,518 pins, behind five BUFx6f leaf buffers of the send-queue table, on `vt-swap-2` as on `eco-1` (`flow-7` with the ECO left out: 68.8 ps on 9 pins); `flow-8`'s tree on global-route wires: 2 pins over 70 ps at SS, worst 73.3 ps (flow-7's tree: 5, worst 83.4 ps), and on its routed wires 18, worst 91.8 ps (tree report at SS; not yet signed off); after the ECO, 10 pins over 60 ps at TT (the vt_swap stage's count) with the leaves as built (`eco-8`) and with the ECO's leaf twins (`eco-7`) | 6f538d4, sign-off of `vt-swap-2`; e498067, runs `flow-8` and `eco-5`; 880b55f and 5c8c033, runs `eco-7` and `eco-8` | missed |
| Port registers from the mean clock arrival (sign-off) | 57.5 ps at 1,149 ps | 30.6 ps (worst corner) on `vt-swap-2`; 30.6 ps SS, 25.9 ps TT, 23.0 ps FF on `eco-1` | 6f538d4, sign-off of `vt-swap-2` | met |
| Port registers from the mean clock arrival (own check) | within 45 ps | routed SPEF: -34.0 ps slow, -25.3 ps fast (`flow-5`'s routed wires: 46.5 ps slow, fail) | 6f538d4, `make checks` on `vt-swap-2` | met |
| Flop insertion delay | about 300 ps (the plan's trunk) | routed SPEF: 461.9 to 665.1 ps slow (mean 530.2), 286.5 to 453.0 ps fast (mean 335.9); global-route wires 466.9 to 635.3 ps slow (`scripts/tree_report.tcl` on flow-7's tree); `flow-8`'s tree on global-route wires 468.1 to 626.1 ps, mean 539.0 | 6f538d4, `make checks` on `vt-swap-2`; run `clock-2`; e498067, run `flow-8` | open |
| Slew, capacitance and fanout (electrical) | within the Liberty limits at every corner | `vt-swap-2`: 69 pins over 0.32 ns at SS (83 TT, 100 FF), worst 0.573 ns behind the ECO's BUFx24 load_slew buffers; `eco-1`: 74 pins; `flow-7` with the ECO left out: 33 pins, worst 0.336 ns; `flow-8` routed, before the ECO: 86 pins on four broadcast nets, worst 0.362 ns (the ECO stage's own count); after the ECO of 5c8c033 with the broadcast nets split: 11 pins at SS (the vt_swap stage's count) | 6f538d4, sign-off of `vt-swap-2`; e6d6494, sign-off of `eco-1`; 3d3b8fa, sign-off of `flow-7`; 843f49b, run `eco-5`; 5c8c033, run `eco-8` | missed |
| Cells as placed | about 95,000, at most 190,000 | 97,350 before the tree, 103,145 routed, 103,314 after the ECO (sign-off size check passes) | fa4d87d, run `flow-7`; e6d6494, run `eco-1` | met |
| Starting utilization | 52% | 52.0% | 6f538d4, `make checks` on `vt-swap-2` | met |
| SLVT share | at most 32%, aim 28% | 5.1% on revision A's final database (`make check-slvt`); 5,318 of the 102,922 cells of LEF class CORE in the vt_swap stage's count | 6f538d4, `make checks` on `vt-swap-2` | met |
| Scan shift through every chain | 16 chains | 16 of 16 on the routed netlist, 21,518 flops | 6f538d4, `make checks` on `vt-swap-2` | met |
| Control outputs known after reset (four-state) | all | 8 of 8 | 6f538d4, `make checks` on `vt-swap-2` | met |
| Structure, crossings, equivalence, constraints, exceptions, power grid, macros, placement | pass | pass | 6f538d4, sign-off of `vt-swap-2` | met |

The runs are recorded in `runs/`. What is still open stands in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants beside the flow through scan stitching (without the timing-driven placement passes), early sign-off and the floorplan and scan check on the stitched database, and the starting-utilization and four-state reset checks with their bad inputs |
| `make synth`, `floorplan`, `scan`, `global_place`, `stitch`, `place`, `clock_tree`, `cts`, `global_route`, `route`, `eco`, `detour`, `vt_swap`, `final`, `gds`, `views` | Flow stages, each saving its database under `build/flow/` and rerun only when the content of its inputs changes. `eco` is the repair on the routed wires, with the touched nets routed again; `detour` routes again, alone, the nets whose extracted capacitance the ECO's routing more than doubled (by over 3 fF); `vt_swap` swaps SLVT twins, which keep every wire, on the extracted routed wires of the ECO's database and routes nothing (`VT_SWAP_MARGIN`, default 10 ps). `SETUP_REPAIR=0`, `HOLD_REPAIR=0`, `GR_REPAIR=0` and `ECO_REPAIR=0` leave repairs out and `ROUTE_ITERATIONS=N` caps detailed routing, for trials |
| `make signoff` | The whole flow to GDS and views, then `signoff run signoff/symi_de.toml`, the project's own checks and revision B (`make signoff900`). It takes hours and runs outside CI |
| `make eco-rounds`, `eco-count`, `flow900`, `signoff900` | Revision B in `build/flow900`: each `eco/round_N.tcl` applied to a copy of the previous round's database, starting from revision A's `build/flow/final.odb` (`REV_A_DB`), the count of touched and added cells against revision A, final, GDS and views at 1,111 ps, and `signoff run signoff/symi_de_900.toml` |
| `make check-eco-count-cases` | Requires the ECO count to pass revision A's database against itself and to refuse five bad copies of it |
| `make checks`, `make check-cases` | The project's own checks (SLVT share, starting utilization, skew and insertion delay, scan flush, four-state reset), and the bad inputs that each must refuse |
| `make check-floorplan` | Holds the placed design and the flow settings to the floorplan and scan targets |
| `make model` | Runs the two Murphi protocol models (outside CI, installs Debian's `rumur` if missing) |
| `make picture`, `make picture-routed` | Rebuild `doc/place.png` from the placement picture and `doc/layout.png` from the routed one (ImageMagick) |
| `make check-bench-cases` | Builds the bench on each bad RTL copy in `tests/cases/bench` and requires its run to fail with the expected message (about 12 minutes, outside CI) |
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
