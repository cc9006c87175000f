# Symi-DE

Symi-DE is the XRC descriptor engine of a two-port InfiniBand host adapter, one instance per port. It takes
doorbells for up to 512 send queues on a 64-bit stream, prefetches their 64-byte descriptors over a 256-bit
DMA read port, binds each descriptor to the cached transport context of its destination, and sends it to the
transport engine in order per destination at one descriptor every two core cycles. The block is one flat
ASAP7 level, `symi_de`, with 13 SRAM macros. Revision A is to close at 870 MHz, and revision B is to reach
900 MHz by ECO rounds on revision A's routed database.

![Placement of run place-1](doc/place.png)

Placement of run `place-1` (`NUM_QUEUES` 384, 411 x 103 um core): context data memories at the west end,
descriptor banks along the north edge, pending banks along the south edge, send-queue state memories at the
east end.

Status: trial netlist, placed but not yet near timing closure. The block is not signed off, and the RTL is
not frozen. The front-end units meet 1,000 ps after synthesis (92ba630). The context cache, pending table
and dispatcher still hold the longest paths, and the context cache does not yet behave the same in Yosys
as in Verilator, which keeps mutants out of CI.

## Targets

Slack figures are at the slow corner before the clock tree. Figures that involve the macros rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained rate, all queues (cycles per descriptor) | at most 2.0 | 2.0 | 92ba630, bench `test=workload` | met |
| Sustained rate, one queue (cycles per descriptor) | at most 2.0 | 2.0 | 92ba630, bench `test=one_queue` | met |
| Doorbell to first beat (core cycles) | at most 10 | 9 | 92ba630, bench `test=latency` | met |
| Placed setup slack at 1,149 ps | at least 0 | -743 ps | a6e5c6f, run `place-3` | open |
| Placed timing within 5% of 1,111 ps (freeze gate) | WNS at least about -55 ps | -781 ps | a6e5c6f, run `place-3` | open |
| Cells as placed | about 50,000 | 118,040 (`NUM_QUEUES` 384) | a6e5c6f, run `place-3` | open |
| Starting utilization | 52% | 52.0% | a6e5c6f, run `place-3` | met |
| SLVT share | at most 32% | 0% | a6e5c6f, run `place-3` | met |
| Hold, IR drop, DRC, LVS, clock skew | specification's limits | not run | | open |

The runs are recorded in `runs/`. What is still open stands in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design and bench, the flow through placement, early sign-off on the placed database, and the floorplan and scan check |
| `make synth`, `make floorplan`, `make scan`, `make place` | Flow stages, each saving its database under `build/flow/` and rerun only when the content of its inputs changes |
| `make check-floorplan` | Holds the placed design and the flow settings to the floorplan and scan targets |
| `make model` | Runs the two Murphi protocol models (outside CI, installs Debian's `rumur` if missing) |
| `make picture` | Rebuilds `doc/place.png` from the placement picture (ImageMagick) |
| `signoff run signoff/symi_de.toml` | The project's sign-off, all checks |

Set `THREADS` (default 6) to pin the thread count of the OpenROAD stages, since results repeat exactly only
at a fixed count.

Tools needed: Yosys with read_slang, OpenROAD, Verilator, Python 3, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS is signed off.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Interface specification: ports, packet and descriptor formats, ordering, reset, rate and latency |
| `doc/plan.rst` | Implementation plan: units, memories, clocks, budgets, floorplan |
| `doc/models.rst` | Protocol models of the context cache and pending table |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/integration.rst` | Integration notes |
