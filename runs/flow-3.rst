Run flow-3: 09fec73 through routing, and the first full sign-off run
=====================================================================

The RTL of 09fec73 was taken through the flow of this commit at eight threads, with global routing keeping
back half of M2 and 30% of M3. Synthesis gave 87,744 cells, and placement reproduced ``place-9`` exactly at
eight threads (94,950 cells, WNS -26.7 ps at 1,111 ps and +11.3 ps at 1,149 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS at 1,149 ps (ps)
     - WNS at 1,111 ps (ps)
     - Hold, slow and fast (ps)
     - Cells
     - SLVT share
   * - global placement, timing-driven
     - 2,769
     -
     -
     -
     -
     -
   * - stitch, repair and legalization
     - 301
     - 11.3
     - -26.7
     - 15.1, -14.5
     - 94,950
     - 0%
   * - clock tree
     - 88
     - -54.9
     - -92.9
     - -81.8, -63.6
     - 97,642
     - 0%
   * - repair after the tree
     - 1,123
     - 60.4
     - 22.4
     - 9.5, 3.2
     - 103,983
     - 2.5%

Global routing took 8 minutes 10 seconds of router time, with nine extra passes, and ended with no overflow
(M2 55%, M3 45%, M4 50%, M6 37% used). Its timing report on the routed wires was cut off by the end of a
session, so there is no global-route timing figure for this run.

The SLVT swap took 2,628 cells in two rounds, and hold repair added 6,341 buffers, which puts the block
3,983 cells over the ceiling of 100,000.

.. code-block:: text

   cts: swap round 1, 2288 cells to SLVT in all, WNS 7.6 ps
   cts: swap round 2, 2628 cells to SLVT in all, WNS 64.3 ps
   [INFO RSZ-0032] Inserted 6341 hold buffers.

The structure and crossings checks pass on its stitched database with the entries of
``signoff/symi_de.toml``.

Detailed routing, first attempt
-------------------------------

Detailed routing ran at ten threads with no cap on its passes. Pin access took 13 minutes. The router's
markers after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Markers
     - 77,017
     - 35,385
     - 35,280
     - 15,184
     - 11,687
     - 10,406
     - 9,587
     - 9,058
     - 8,461
   * - Minutes
     - 35
     - 33
     - 24
     - 20
     - 11
     - 9
     - 8
     - 9
     - about 10

It was stopped in its ninth pass, since each pass removed only about 6% of what was left. The report
written after pass 5 puts 9,917 of its 10,406 markers in one window, x 280 to 340 um and y 10 to 40 um,
over the send-queue table's per-queue clock gates. Counted on the repaired database, that window holds
6,081 cells that take 85% of its 1,800 um2 (the block as a whole: 59%), with 20.5 pins per um2 against
17.5 over the core. Among them are 633 BUFx24 clock buffers and 244 clock gates. The tree builder puts the
root buffer, BUFx24 in this flow, at the head of each gated net's own tree, and the block's trees hold
1,604 BUFx24 and 1,023 BUFx12. The next flow heads every tree with BUFx12.

Detailed routing, second attempt
--------------------------------

So that the first full sign-off run has a routed database, detailed routing was run again from the same
global routing with one pass (``ROUTE_ITERATIONS=1``). That database carries every marker of that pass, and
the timing repair on the routed wires was left out (``ECO_REPAIR=0``), since its routing pass would meet the
same markers. ``ROUTE_ITERATIONS=1`` ran passes 0 and 1, which gave the same 77,017 and 35,385 markers as the
first attempt at ten threads, in 55 minutes with pin access. The repair stage read the routed wires at
-220.7 ps of setup slack at 1,149 ps and -61.6 ps and -87.8 ps of hold, slow and fast, against -128.7 ps at
1,111 ps on the global-route wires. The stage's repair path itself (swaps, hold buffers, routing the
touched nets again) has not run yet.

The final stage took 573 s and the GDS 27 s (195 MB, the macros empty as the kit ships them). The views
stage wrote the abstract LEF, netlist, SPEF and SDC, and a Liberty view for each of the slow, typical and
fast corners, each in a session of its own from the functional SDC without its driving cells. Its first
attempt stopped after the slow corner's Liberty, since each corner's session ended with a ``return`` at the
top level (fixed in 41f63b9).

Sign-off
--------

``signoff run signoff/symi_de.toml --record -j 8`` on the final database, GDS and netlist of this run, with
the configuration of 41f63b9, took 57 minutes: SIGNOFF FAIL, 20 checks passed, 8 failed and 6 had nothing
to judge (frozen, antenna, rebuilt, levels, faults, record). ``runs/signoff.csv`` holds its 15 recorded
figures, written by ``--record``.

.. code-block:: text

   PASS  lock size placement structure design grid bench crossings coverage equiv parasitics corners
         power gatesim macros mutants exceptions constrained sdc goals
   FAIL  lvs          874 shorts
   FAIL  electrical   slew/func/SS: 479 pins over; worst _148906_/A 1.807 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.22065 ns, cmd_valid_reg/QN to release_index[0]_reg/D;
                      1272 of 44143 endpoints miss
                      hold/func/FF: -0.087835 ns, u_sq_table.g_queue[199].producer_q[8]_reg/QN to
                      u_sq_table.g_queue[156].producer_q[12]_reg/SI; 578 of 44126 endpoints miss
   FAIL  ir           drop/VDD: 4.5126 % (at most 3), 31.6 mV at u_pending.u_bank_1.u_macro
                      drop/VSS: 3.7229 % (at most 3), 26.1 mV at u_ctx_cache.u_tag_ram.u_macro
   FAIL  drc          2,438 markers in 15 rules that stock blocks keep (the deck ran on 76 of 380
                      windows); 64,566 more in rules that stock blocks break too
   FAIL  routing      34,170 violations (router_violations)
   FAIL  rtl          6569 of 21460 registers' next states differ from the RTL; 132 of 1084 macro
                      inputs; 42 RTL and 17 netlist registers have no partner
   FAIL  clocks       port_skew/func/SS/clk: 0.068817 ns (at most 0.05745) at
                      u_ctx_cache.g_sequence[45].number[22]_reg/CLK; slew/func/TT: 189.31 ps (at most 60),
                      405 of 21490 pins over

Causes, read from the reports:

- rtl: synthesis merged equal registers. A synthesis without FSM extraction failed the same way (6,571
  registers); one that marks every register keep after ``proc`` passed the check on its netlist after scan
  insertion (run beside this one on a scratch database), and is the frozen netlist's synthesis (094c451).
- routing, drc, lvs: the markers of the unfinished routing, most of them in the congested window above.
- slack: the routed wires are longer than the estimates that the repair after the tree used (global
  routing already read -128.7 ps at 1,111 ps), the detours of the unfinished routing add to them, and the
  repair on the routed wires was left out. The worst setup path runs from ``cmd_valid_reg`` through a
  BUFx2 into 27.8 fF and an AND4x1 into 22.1 fF (287 ps of slew). The worst hold paths are scan shift steps
  between registers behind different per-queue clock gates.
- electrical: synthesis makes a single tie cell of each kind, and the one that held the 26 constant outputs
  reached them along the north and west edges at 1.2 to 1.8 ns of slew; the test enable's branches to the
  clock gates reached 0.57 ns on the routed wires.
- ir: the drop is at the macros (31.6 mV at the four pending banks, 6 um tall, 25 mV at the tag memory,
  12 mV at the descriptor banks), and under 3.5 mV anywhere in the logic, so the few vias between the
  macros' M4 pins and the core's M6 carry each macro's whole current.
- clocks: the two port registers over the window are the first flops of scan chains 0 and 3, behind clock
  gates at the west end, which the scan inputs reach in the functional mode too. The slow clock pins are
  in the per-queue gated trees of the congested window.

The project's own checks on this run: scan flush 16 of 16 chains and 21,490 flops (``make
check-scan-flush`` on ``final.v``), SLVT share 2.5% (``make check-slvt`` on ``final.odb``), starting
utilization 52.0% and the four-state reset check 8 of 8 passed. The skew check on the repaired tree failed
at the slow corner: two port registers at +51.9 ps and +47.3 ps, the same first flops of scan chains 0 and
3, with 45 ps allowed; the fast corner passed at +22.1 ps.

.. code-block:: text

   clock_skew: FAIL +51.9 ps worst port register at the slow corner, 2 outside +-45 ps of the mean
   clk      flop   20941 pins  insertion   490.8 to   586.1 ps, mean   531.3, spread   95.3 ps
   clock_skew: PASS +22.1 ps worst port register at the fast corner, window +-45 ps

Each miss stands in ``signoff/pending``.
