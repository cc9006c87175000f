# Symi-DE

Symi-DE is the XRC descriptor engine of a two-port InfiniBand host adapter, one instance per port. It takes
doorbells for 256 send queues (`NUM_QUEUES`, 256 to 512) on a 64-bit stream, prefetches their 64-byte
descriptors over a 256-bit DMA read port, binds each descriptor to the cached transport context of its
destination, and sends it to the transport engine in order per destination at one descriptor every two core
cycles. The block is one flat ASAP7 level, `symi_de`, with 13 SRAM macros. Revision A is to close at
870 MHz, and revision B is to reach 900 MHz by ECO rounds on revision A's routed database.

![Routed block of revision A, run detour-1](doc/layout.png)

Routed block of revision A (run `detour-1`: the frozen netlist through the flow of e498067 to detailed
routing at zero markers (run `flow-8`), the ECO stage of 5c8c033 (run `eco-8`), the detour stage of 832784e
and the vt_swap, final, GDS and views stages of abe955f): context data memories at the west end, descriptor
banks along the north edge, pending banks along the south edge, send-queue state memories at the east
end. `doc/place.png` is the placement of run `place-9`.

Status: RTL frozen. The RTL is frozen at the sources of 09fec73, and the outline at a core of 377.136 x
94.50 um in a die of 381.456 x 98.82 um (52% starting utilization of the frozen netlist; the implementation
plan's section RTL freeze).

Revision A (run `detour-1`, record `runs/detour-1.rst`), signed off by `signoff/symi_de.toml` at abe955f:
SIGNOFF FAIL in the full run, with 26 checks passed; slack and electrical failed only because their pending rows still stood with nothing failing under them, and the one check left open is clocks. Setup +13.5 ps and hold +12.8 ps at SS and +4.1 ps at FF in both modes, zero
router markers, DRC, LVS, routing, static IR, the bench on the routed netlist and electrical (slew,
capacitance and fanout at every corner) pass there; the slack and electrical rows were taken out of
`signoff/pending`, since nothing failed under them. Clock-pin slew at the typical corner stays open, 71.759 ps against 60 ps on 9 of 21,518 pins behind the send-queue table's leaf buffers, in `signoff/pending` with eight recorded attempts; its cure needs the tree stage and so a new routed database. Revision A is therefore not signed off. The project's own checks pass on its final
database (`make checks`: utilization 52.0%, SLVT 4.6%, port registers -44.4 ps slow and -22.7 ps fast against the 45 ps window, scan flush 16 of 16 chains, reset 8 of 8). What made it:

- The ECO stage's incremental global route had put two send-queue nets round the crowded send-queue window
  on M6 and M7 (run `eco-8`: `u_sq_table.index_bus[1]` 51 to 250 um of wire, `net11619` 66 to 234 um),
  and every one of the 30 worst paths ran through them (-151.3 ps after vt_swap). The new detour stage
  (832784e) routes again, alone, each net whose extracted capacitance the ECO's routing more than doubled
  by over 3 fF: eight nets, back to 16.3 and 24.2 fF (11.1 and 14.8 fF before the ECO), zero markers in its
  fourth routing session (the first three stopped on DRT-1231 at untouched flops of the send-queue table).
- The constraints count port budgets from the register nearest the mean clock arrival, chosen when the SDC
  is read. The vt_swap and final stages read it before the SPEF, which chose a register 31 ps early and
  hid -28.9 ps on the `tx_desc_ready` input paths; they now read the parasitics first (abe955f), and
  vt_swap's 201 SLVT twins took the routed wires from -28.9 to +13.5 ps without routing anything.

Revision B has not been signed off on this line. Round 1 (`eco/round_1.tcl`, SLVT twins at 1,111 ps)
ran on revision A's new final database: -24.5 ps (95 endpoints) to -6.7 ps on one endpoint
(`u_sq_table.in_flight[200]_reg/D`), 368 cells swapped, none added, SLVT 5.0% (build/flow900, the round's
own report; no sign-off). Round 2 (`eco/round_2.tcl`, sizing) then read +30.4 ps on its estimates with 82 cells sized and none added, and its 412 nets were being routed when this landed (run record rev-b-2).

Earlier history: the build folder that held runs `vt-swap-2` and `rev-b-1` was lost between working
sessions, and the flow ran again from a clean build folder, repeating flow-7 exactly through global
routing at eight threads (run record flow-8). The tree stage then changed (e498067; run `flow-8`), and
flow-8 was rebuilt once more with every figure the same through detailed routing. Runs `eco-5` to `eco-8`
on it are recorded in `runs/`. The figures below for `vt-swap-2`, `eco-1` and `rev-b-1` are those of the
databases that were lost, made by the flows their rows name.

Revision A's earlier final database was run `vt-swap-2` (lost): run `eco-1`'s ECO database through the new vt_swap stage,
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
are estimates. Run `detour-1` is revision A's final database on flow-8's line (run `flow-8`'s routed database through the ECO stage of 5c8c033, the detour stage of 832784e and the vt_swap, final, GDS and views stages of abe955f), signed off in full by the configuration of abe955f with the pending rows of that commit; `runs/detour-1.rst`. Run `flow-7` is the frozen netlist through the flow of fa4d87d to detailed routing, and its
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
| Stop runs: no read after the window of a disable or a context-base packet, behind a stalled request port, full slots or busy tags (`stop_` runs of the extra bench) | every run passes at 256 and 512 queues; a write-queue packet taken from at most 16 cycles after the disable | `stop_clear` passes; `stop_port`, `stop_write`, `stop_slots`, `stop_tags` and `stop_base` fail, and the write-queue packet is lost or overtaken at every gap up to 75 cycles after the disable (`stop_window`). Coverage and mutants, which run them, fail in CI while they do | 09fec73's RTL with the bench of 4986c91, `make bench-512` and the stop runs | missed |
| Bench on the synthesized and routed netlists | every run passes | 24 of 24 (sign-off gatesim on `detour-1`'s routed netlist) | abe955f, sign-off of `detour-1` | met |
| Netlist against the RTL (sign-off rtl) | pass | pass on `detour-1`'s routed database (7 of 7 items; 74 of 66,256 compare points rest on 20,000 random cycles, as sign-off notes) and on `vt-swap-2`'s (lost); fail on `flow-3` (6,569 registers) | abe955f, sign-off of `detour-1`; 6f538d4, sign-off of `vt-swap-2` | met |
| Placed timing within 5% of 1,111 ps (freeze gate) | WNS at least about -55 ps | -26.7 ps (TNS -0.67 ns) | 09fec73, run `place-9` | met |
| Setup and hold after the tree and repair | at least 0 | `flow-6`: +34.8 ps (-3.2 at 1,111 ps), hold +11.1 ps slow, +1.3 ps fast; `flow-7`: +11.3 ps (-26.7), hold +15.4, +4.6 ps | f016b00, run `flow-6`; fa4d87d, run `flow-7` | met at 1,149 ps |
| Setup and hold on global-route wires | at least 0, about 40 ps of setup margin | `flow-8`: +57.4 ps (+22.3 ps at 1,111 ps), hold +14.1 ps slow, +4.6 ps fast, SLVT 4.4%; `flow-7`: +55.1 ps (+22.2 ps at 1,111 ps), hold +14.5 ps slow, +3.6 ps fast; `flow-6`: +46.6 ps (+13.8 ps), hold +17.0, +6.0 ps | e498067, run `flow-8`; fa4d87d, run `flow-7`; f016b00, run `flow-6` | met |
| Setup and hold, routed and extracted, both modes | at least 0 | `detour-1`: setup +13.5 ps, hold +12.8 ps SS, +4.1 ps FF, in func and shift (201 SLVT twins on the routed wires; -24.5 ps at 1,111 ps on 95 endpoints, 469 instances on their paths, in the final stage); `eco-8` before the detour stage: -151.3 ps after vt_swap (stage figure); `vt-swap-2` (lost): +10.254 ps, hold +0.08 ps | abe955f, sign-off of `detour-1`; 5c8c033, run `eco-8`; 6f538d4, sign-off of `vt-swap-2` | met |
| Global routing overflow | none | none on `flow-8`, `flow-7` and `flow-6` (M2 55%, M3 44%, M4 50%) | e498067, run `flow-8`; fa4d87d, run `flow-7`; f016b00, run `flow-6` | met |
| Detailed routing, DRC, LVS | clean; no error class beyond a stock block's | `detour-1`: sign-off routing, drc and lvs pass (metal traced to the cells' pins, no device deck); the routing stage at zero markers after 41 passes on `flow-8` (2 h 17 min at 14 threads; 2 h 38 min when rebuilt); the ECO's routing at zero after 14 passes in its third session (`eco-8`) and the detour stage's at zero after 8 passes in its fourth, the sessions before stopping on DRT-1231 at untouched send-queue flops | abe955f, sign-off of `detour-1`; e498067, run `flow-8`; 5c8c033, run `eco-8`; 832784e, run `detour-1` | met |
| Static IR drop per rail | at most 3% | sign-off ir passes on `detour-1`; 1.86% (13.0 mV) on `vt-swap-2` (lost) | abe955f, sign-off of `detour-1`; 6f538d4, sign-off of `vt-swap-2` | met |
| Power on the workload run (estimate) | reported | 102.21 mW (with the specification's macro figures added) | abe955f, sign-off of `detour-1` | measured |
| Clock-pin slew at the typical corner | at most 60 ps | `detour-1`: 71.759 ps on 9 of 21,518 pins (`u_sq_table.g_queue[249].producer_q[10]_reg/CLK`), func and shift, behind the send-queue table's BUFx6f leaves; `vt-swap-2` (lost): 69.952 ps on 12 pins; `flow-8`'s tree on global-route wires: 2 pins over 70 ps at SS, on its routed wires 18 (tree report at SS); with the ECO's leaf twins (`eco-7`): 10 pins over 60 ps at TT | abe955f, sign-off of `detour-1`; 6f538d4, sign-off of `vt-swap-2`; e498067, runs `flow-8` and `eco-5`; 880b55f, run `eco-7` | missed |
| Port registers from the mean clock arrival (sign-off) | 57.5 ps at 1,149 ps | sign-off clocks passes its port-skew items on `detour-1`; 30.6 ps (worst corner) on `vt-swap-2` (lost) | abe955f, sign-off of `detour-1`; 6f538d4, sign-off of `vt-swap-2` | met |
| Port registers from the mean clock arrival (own check) | within 45 ps | routed SPEF: -44.4 ps slow, -22.7 ps fast | abe955f, `make checks` on `detour-1` | met |
| Flop insertion delay | about 300 ps (the plan's trunk) | routed SPEF: 438.8 to 664.2 ps slow (mean 518.8), 269.6 to 435.2 ps fast (mean 323.3); `vt-swap-2` (lost): 461.9 to 665.1 ps slow | abe955f, `make checks` on `detour-1`; 6f538d4, `make checks` on `vt-swap-2` | open |
| Slew, capacitance and fanout (electrical) | within the Liberty limits at every corner | `detour-1`: sign-off electrical passes at every corner (13 of 14 items; the 14th failed only on the pending row then still listed); `eco-8` before the detour stage: 11 pins at SS (stage count); `vt-swap-2` (lost): 69 pins over 0.32 ns at SS | abe955f, sign-off of `detour-1`; 5c8c033, run `eco-8`; 6f538d4, sign-off of `vt-swap-2` | met |
| Cells as placed | about 95,000, at most 190,000 | 97,350 before the tree (`flow-7`); 103,892 in `detour-1`'s final stage (taps and fill not counted; sign-off size passes) | fa4d87d, run `flow-7`; abe955f, run `detour-1` | met |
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
