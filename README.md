# Symi-DE

Symi-DE is the XRC descriptor engine of a two-port InfiniBand host adapter, one instance per port. It takes
doorbells for 256 send queues (`NUM_QUEUES`, 256 to 512) on a 64-bit stream, prefetches their 64-byte
descriptors over a 256-bit DMA read port, binds each descriptor to the cached transport context of its
destination, and sends it to the transport engine in order per destination at one descriptor every two core
cycles. The block is one flat ASAP7 level, `symi_de`, with 13 SRAM macros. Revision A is to close at
870 MHz, and revision B is to reach 900 MHz by ECO rounds on revision A's routed database.

![Placement of run place-6](doc/place.png)

Placement of run `place-6` (`NUM_QUEUES` 256, 374 x 95 um core): context data memories at the west end,
descriptor banks along the north edge, pending banks along the south edge, send-queue state memories at the
east end.

Status: trial netlist, placed but not yet at the freeze gate. The block is not signed off, and the RTL is
not frozen. The bench passes every run, with coverage and mutants in CI. The flow has every stage through
GDS and views as a script, and has been run through global routing on older RTL. No full sign-off run has
been made yet. Commit 12478aa takes the dispatcher's pick out of the worst placed path and has not been
placed.

## Targets

Slack figures are at the slow corner before the clock tree unless the row says otherwise. Figures that
involve the macros rest on their typical-only views and are estimates.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained rate, all queues (cycles per descriptor) | at most 2.0 | 2.0 at an exact 100-cycle DMA round trip | 835ff3a, bench `test=workload` | met |
| Sustained rate, one queue (cycles per descriptor) | at most 2.0 | 2.0 | 835ff3a, bench `test=one_queue` | met |
| Sustained rate with 8 held descriptors | at most 2.0 | 2.0 | 835ff3a, bench `test=held_rate` | met |
| Doorbell to first beat (core cycles) | at most 10 | 9 | 835ff3a, bench `test=latency` | met |
| Line and branch coverage | at least 90% each | 100%, 99.0% | 835ff3a, `signoff --only coverage` | met |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 835ff3a, `signoff --only mutants` | met |
| Placed setup slack at 1,149 ps | at least 0 | -82.4 ps | 835ff3a, run `place-6` | open |
| Placed timing within 5% of 1,111 ps (freeze gate) | WNS at least about -55 ps | -120.4 ps (TNS -18.6 ns) | 835ff3a, run `place-6` | open |
| Cells as placed | about 50,000, at most 100,000 | 94,684 (`NUM_QUEUES` 256) | 835ff3a, run `place-6` | under the ceiling, far above the plan |
| Starting utilization | 52% | 52.0% | a18bc93, run `ci-1` | met |
| SLVT share | at most 32%, aim 28% | 0% | 835ff3a, run `place-6` | met |
| Port registers from the mean clock arrival | within 45 ps | 38.4 ps slow, 27.4 ps fast | RTL of f3410a4, run `flow-1` | met on old RTL |
| Scan shift through every chain | 16 chains | 16 of 16, 30,386 flops | RTL of f3410a4, run `flow-1` | met on old RTL |
| Control outputs known after reset (four-state) | all | 8 of 8 | a24c591, `make check-reset-x` | met |
| Hold, IR drop, DRC, LVS, routed timing | specification's limits | not run | | open |

The runs are recorded in `runs/`. What is still open stands in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants beside the flow through scan stitching (without the timing-driven placement passes), early sign-off and the floorplan and scan check on the stitched database, and the starting-utilization and four-state reset checks with their bad inputs |
| `make synth`, `floorplan`, `scan`, `global_place`, `stitch`, `place`, `clock_tree`, `cts`, `global_route`, `route`, `final`, `gds`, `views` | Flow stages, each saving its database under `build/flow/` and rerun only when the content of its inputs changes |
| `make signoff` | The whole flow to GDS and views, then `signoff run signoff/symi_de.toml` and the project's own checks. It takes hours and runs outside CI |
| `make checks`, `make check-cases` | The project's own checks (SLVT share, starting utilization, skew and insertion delay, scan flush, four-state reset), and the bad inputs that each must refuse |
| `make check-floorplan` | Holds the placed design and the flow settings to the floorplan and scan targets |
| `make model` | Runs the two Murphi protocol models (outside CI, installs Debian's `rumur` if missing) |
| `make picture` | Rebuilds `doc/place.png` from the placement picture (ImageMagick) |
| `signoff run signoff/symi_de.toml` | The project's sign-off, all checks |

Set `THREADS` (default 6) to pin the thread count of the OpenROAD stages, since results repeat exactly only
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
| `doc/integration.rst` | Integration notes |
