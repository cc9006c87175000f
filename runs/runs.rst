Symi-DE runs
============

One row for each run that reached a stage. Slack is at the slow corner (SS, 5% OCV, 30 ps setup
uncertainty) with ideal clocks before the clock tree. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - ``clk`` period
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - ``synth-1``
     - before the first RTL commit, ``NUM_QUEUES`` 384
     - synthesis
     - 1,149 ps
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 19,750
     - 99,232
   * - ``place-1``
     - as ``synth-1``
     - detailed placement
     - 1,149 ps
     - -2,433 (-1,417 between registers)
     - -27,669,296
     - not timed
     - not routed
     - not routed
     - 20,464
     - 116,671
   * - ``synth-2``
     - as ``synth-1``, ``NUM_QUEUES`` 256
     - synthesis
     - 1,149 ps
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 16,800
     - 88,065
   * - ``place-2``
     - between c2fe822 and a6e5c6f, ``NUM_QUEUES`` 384
     - detailed placement
     - 1,149 ps
     - -696
     - -543,519
     - not timed
     - not routed
     - not routed
     - 20,472
     - 115,658
   * - ``place-3``
     - a6e5c6f, ``NUM_QUEUES`` 384, in a CI run
     - detailed placement
     - 1,149 ps
     - -743
     - -1,095,205
     - not timed
     - not routed
     - not routed
     - 20,710
     - 118,040
   * - ``synth-3``
     - f3410a4, ``NUM_QUEUES`` 384
     - synthesis
     - 1,149 ps
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 20,500
     - 105,967
   * - ``synth-4``
     - 021c48d, ``NUM_QUEUES`` 256, fetch indices in the second state memory
     - synthesis
     - 1,149 ps
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 16,567
     - 86,242
   * - ``place-4``
     - between 8c0dd24 and 021c48d, ``NUM_QUEUES`` 256
     - detailed placement
     - 1,149 ps
     - -2,818
     - not recorded
     - not timed
     - not routed
     - not routed
     - not recorded
     - 93,791
   * - ``place-5``
     - between 8c0dd24 and 835ff3a (context cache before the one-cycle fill mark), ``NUM_QUEUES`` 256
     - detailed placement
     - 1,149 ps (1,111 ps)
     - -65.7 (-103.7)
     - -8,547 (-38,607)
     - -14.5 (fast, ideal clocks)
     - not routed
     - not routed
     - 17,610
     - 102,916
   * - ``flow-1``
     - RTL of f3410a4 with the flow of 3e792ab, ``NUM_QUEUES`` 384
     - global route
     - 1,149 ps (1,111 ps)
     - -175.2 (-213.2)
     - -419,304 (-692,530)
     - -123.6 (slow), -104.1 (fast)
     - not recorded
     - not routed
     - 22,437
     - 122,814
   * - ``ci-1``
     - a18bc93, flow without the timing-driven passes
     - scan stitching after global placement
     - 1,149 ps
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - 86,229 placed
   * - ``place-6``
     - 835ff3a with the flow of a18bc93, ``NUM_QUEUES`` 256
     - detailed placement
     - 1,149 ps (1,111 ps)
     - -82.4 (-120.4)
     - -7,536 (-18,573)
     - -14.4 (fast, ideal clocks)
     - not routed
     - not routed
     - 15,517
     - 94,684
   * - ``flow-2``
     - 12478aa with the flow of this run's commit, ``NUM_QUEUES`` 256
     - detailed routing, stopped unconverged in its third pass
     - 1,149 ps (1,111 ps)
     - -21.2 (-59.2)
     - -51 (-826)
     - -13.7 (slow), -28.9 (fast)
     - none
     - not routed
     - 16,942
     - 101,158
   * - ``place-7``
     - 12478aa with ``listed`` registered, ``alloc_ready`` from a precomputed vector and the valid count split
     - detailed placement
     - 1,149 ps (1,111 ps)
     - -66.6 (-104.6)
     - -3,005 (-10,721)
     - -13.9 (fast, ideal clocks)
     - not routed
     - not routed
     - 16,126
     - 99,802
   * - ``place-8``
     - as ``place-7`` without the precomputed vector
     - detailed placement
     - 1,149 ps (1,111 ps)
     - -54.1 (-92.1)
     - -675 (-3,307)
     - -14.2 (fast, ideal clocks)
     - not routed
     - not routed
     - 15,532
     - 95,933
   * - ``place-9``
     - 09fec73
     - detailed placement
     - 1,149 ps (1,111 ps)
     - 11.3 (-26.7)
     - 0 (-669)
     - -14.5 (fast, ideal clocks)
     - not routed
     - not routed
     - 15,685
     - 94,950
   * - ``flow-3``
     - 09fec73 with the flow of 41f63b9
     - detailed routing with two passes, final, GDS, views and a full sign-off run
     - 1,149 ps (1,111 ps)
     - 60.4 (22.4) after repair; -220.7 (-258.7) routed and extracted
     - 0 (0) after repair; -71,745 (-130,892) routed
     - 9.5 (slow), 3.2 (fast) after repair; -61.6 (slow), -87.8 (fast) routed
     - none
     - 34,170 routing violations, 2,438 DRC markers, 874 shorts
     - 17,115
     - 103,983
   * - ``flow-4``
     - frozen netlist (09fec73, registers kept, 094c451) with the flow of 2bc5891, macro grid aside
     - global route and its repair
     - 1,149 ps (1,111 ps)
     - 31.5 (-6.5) after the tree; -23.8 on global-route wires after their repair
     - 0 (-16) after the tree
     - 13.2 (slow), 2.5 (fast) after the tree; 14.0, 5.5 after the repair on global-route wires
     - none
     - not routed
     - 16,713 after the tree
     - 102,176
   * - ``stitch-1``
     - as ``flow-4``, chains that keep each clock gate's flops together
     - repair after the tree, from flow-4's global placement
     - 1,149 ps (1,111 ps)
     - 39.7 (1.7) after the tree
     - 0
     - 15.3 (slow), 2.5 (fast)
     - not routed
     - not routed
     - 16,665
     - 101,121
   * - ``clock-1``
     - as ``flow-4``, tree stage only, seven settings
     - clock tree, on flow-4's placement
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - fullest 20 x 10 um bin 93% (flow-4's settings), 76% (gated trees spread)
     -
   * - ``wires-1``
     - flow-4's database after the tree
     - global route, measurement only
     - 1,149 ps
     - 31.5 on the estimate, -71.6 on global-route wires; -67.1 on the estimate with the chosen models
     -
     - 13.4, -4.7 (estimate); -28.0, -24.0 (global route)
     - none
     - not routed
     -
     -
   * - ``flow-5``
     - frozen netlist with the flow of 69b31fd
     - detailed routing; the ECO stage's rerouting stopped on DRT-1231, and the build was lost with its machine
     - 1,149 ps (1,111 ps)
     - -10.9 (-48.9) after the tree; 41.3 (3.3) on global-route wires after their repair; -79.8 routed and extracted
     - -26.5 after the tree; 0 (0) after the repair on global-route wires
     - 15.8, 3.1 after the tree; 13.5, -0.4 after the repair on global-route wires; -1.1, -13.7 routed
     - none
     - 64,623 router markers after pass 0, 0 after pass 21
     - 16,735 after the repair on global-route wires
     - 101,762
   * - ``ir-1``
     - flow-6's placement, grid analysis only
     - placement
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``flow-6``
     - frozen netlist with the flow of f016b00
     - detailed routing running at the stop
     - 1,149 ps (1,111 ps)
     - 34.8 (-3.2) after the tree and its repair; 46.6 (13.8) on global-route wires after their repair
     - 0 (-3.2) after the tree; 0 (0) after the repair on global-route wires
     - 11.1, 1.3 after the tree; 17.0, 6.0 after the repair on global-route wires
     - none
     - 66,815 router markers after pass 0, 2 after pass 15, still routing at the stop
     - 16,860 after the repair on global-route wires
     - 103,650
   * - ``trunk-1``
     - frozen netlist, flow-6's placement, tree stage only, trunk against d0241d5's tree
     - clock tree
     - 1,149 ps
     - -97.1 after the tree, before repair (d0241d5's tree: -108.2)
     - -29,379 (-32,471)
     - -63.8, -46.7 (-86.2, -55.5)
     - not routed
     - not routed
     -
     -
   * - ``flow-7``
     - frozen netlist with the flow of fa4d87d; final stage, GDS and views by the flow of 3d3b8fa with the
       ECO repair left out; full sign-off by the configuration of 3d3b8fa
     - sign-off (SIGNOFF FAIL: 19 passed; slack, clocks, electrical open; five stale pending rows)
     - 1,149 ps (1,111 ps)
     - 55.1 (22.2) on global-route wires after their repair; -41.9 (-79.9) routed and extracted
     - -217.1 (-3,248.0) routed and extracted
     - 6.8, -14.0 routed and extracted (sign-off: -0.04 TT, -14.0 FF)
     - none
     - 0 router markers after pass 21 (65,401 after pass 0); sign-off routing, drc, lvs pass
     - 16,560 (sign-off)
     - 103,145
   * - ``clock-2``
     - frozen netlist, flow-7's tree and placed databases, tree stage only (a level of side buffers), and
       scratch sessions on flow-7's routed wires
     - clock tree, judged on global-route wires
     - 1,149 ps
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     -
     -
   * - ``eco-1``
     - flow-7's routed database through the ECO stage, final stage, GDS and views of e6d6494; full sign-off by
       the configuration of e6d6494 with the pending rows of 1105db3
     - sign-off (SIGNOFF OPEN: 24 passed; slack, clocks, electrical open)
     - 1,149 ps (1,111 ps)
     - +11.5 on the ECO's estimates; -24.5 (-62.5) routed and extracted
     - -29.3 (-2,216.9) routed and extracted
     - +0.08 (sign-off); 17.2, 0.1 in the final stage
     - none
     - 0 router markers after the ECO's pass 11; sign-off routing, drc, lvs pass
     - 16,578 (sign-off)
     - 103,314
   * - ``eco-2``
     - flow-7's routed database through the ECO stage of 05dad83 (clock leaves sized, margins 40 and 12 ps),
       final stage, GDS and views
     - final stage; sign-off of slack, clocks and electrical alone
     - 1,149 ps (1,111 ps)
     - +40.4 on the ECO's estimates; -36.9 (-74.9) in the final stage
     - -97.8 (-1,802.2) in the final stage
     - -36.2, -60.9 in the final stage
     - none
     - 0 router markers after the ECO's pass 16
     -
     - 104,494
   * - ``eco-3``
     - flow-7's routed database through the ECO stage of b74ca59 (eco-2 and slow-net sizing)
     - ECO repair; stopped in its second routing session
     - 1,149 ps
     - +40.4 on the ECO's estimates
     - not timed
     - not timed
     - none
     - not routed
     -
     -
   * - ``round-1``
     - revision B's round 1 (flow of 1640424) on flow-7's final database with the ECO left out, as a trial
     - round 1 repaired and its routing begun; stopped for lack of memory in its third routing session
     - 1,111 ps
     - +2.7 on the round's estimates (-79.9 at its start)
     - 0 on the round's estimates
     - 17.1, 6.0 on the round's estimates
     - none
     - 18,087 router markers after pass 0 of the third session, stopped
     -
     - 102,918 (165 added)
   * - ``eco-4``
     - flow-7's routed database through the ECO stage of 576fa4c (slow-net drivers to BUFx24, margins 40 and
       12 ps), then the vt_swap draft and final stage of ca845ef; not signed off
     - final stage
     - 1,149 ps (1,111 ps)
     - +40.4 on the ECO's estimates; -25.1 routed, +21.2 (-16.8) after the twins
     - 0 (-277.2)
     - 18.5, -0.5 in the final stage
     - none
     - 0 router markers after the ECO's pass 13 (second session)
     -
     - 104,489
   * - ``vt-swap-1``
     - the vt_swap stage's drafts by hand on eco-1's final database, at 1,149 and 1,111 ps; nothing routed or
       signed off
     - stage trials
     - 1,149 ps and 1,111 ps
     - -24.5 to +10.3 (75 twins); at 1,111 ps -62.5 to -17.4 (933 twins)
     - 0; -91.7 at 1,111 ps
     - 17.2, 0.1 (unchanged)
     - none
     - eco-1's wires
     -
     - 103,314
   * - ``vt-swap-2``
     - revision A's final database: eco-1's ECO database through the vt_swap, final, GDS and views stages of
       6f538d4; full sign-off by the configuration of 6f538d4
     - sign-off (24 passed; slack passes with its pending row still listed; clocks, electrical open)
     - 1,149 ps (1,111 ps)
     - +10.254 (sign-off); -27.7 at 1,111 ps in the final stage
     - 0 (-800.4)
     - +0.08 (sign-off); 17.2, 0.1 in the final stage
     - none
     - 0 router markers (eco-1's wires); sign-off routing, drc, lvs pass
     - 16,578 (sign-off)
     - 103,314
   * - ``rev-b-1``
     - revision B's round 1 (SLVT twins at 1,111 ps) on ``vt-swap-2``'s final database, then final, GDS and
       views at 1,111 ps, flow of 6f538d4
     - sign-off by ``symi_de_900.toml`` (SIGNOFF FAIL: slack, clocks, electrical, power, ir)
     - 1,111 ps
     - -17.4 in the final stage (-27.7 at its start)
     - -91.9
     - 17.2, 0.1 in the final stage
     - none
     - 0 router markers (revision A's wires; nothing routed)
     -
     - 103,314 (392 touched, 0 added)
   * - ``flow-7`` repeated
     - the frozen netlist through the flow of 5776f3c (stages up to global routing equal to fa4d87d's) at
       eight threads, from a clean build folder
     - global route
     - 1,149 ps (1,111 ps)
     - +55.1 (+22.2), as flow-7
     - 0 (0)
     - 14.5, 3.6
     - none
     - not routed
     - 16,673.6
     - 103,145
   * - ``flow-8``
     - flow-7 repeated's placed database through the tree stage of e498067 (gated trees' first nets halved)
       and its cts and global-route stages at seven threads, detailed routing at fourteen
     - detailed routing
     - 1,149 ps (1,111 ps)
     - +57.4 (+22.3) after global route's repair
     - 0 (0)
     - 14.1, 4.6
     - none
     - 0 router markers after 41 passes
     - 16,786.1
     - 103,591
   * - ``eco-5``
     - flow-8's routed database (rebuilt from 843f49b) through the ECO stage of 5776f3c at eleven threads;
       its detailed routing was stopped once the next attempt (bc2af44) had been tried
     - ECO repair (routing stopped)
     - 1,149 ps
     - -16.8 routed and extracted before the repair; +13.4 on the repair's estimates
     - not recorded
     - -20.4, -20.0 routed before the repair; 282 hold cells added
     - none
     - 86 slew misses on four nets before the repair, 84 on estimates after it
     - not recorded
     - 283 added to the routed database (1 for slew, 282 hold)
   * - ``eco-6``
     - flow-8's routed database through the ECO stage of bc2af44 (broadcast nets split) at eleven threads;
       its routing was stopped in its first pass for eco-7
     - ECO repair (routing stopped)
     - 1,149 ps
     - -16.8 routed before the repair; +13.4 on the repair's estimates
     - not recorded
     - 282 hold cells added
     - none
     - 0 slew misses on estimates after the split
     - not recorded
     - 301 added
   * - ``eco-7``
     - flow-8's routed database through the ECO stage of 880b55f (broadcast nets and slow clock leaves
       split, merged parasitics) at fourteen threads, then the vt_swap stage of 880b55f, which stopped
     - ECO routed; vt_swap stopped on DPL-0033
     - 1,149 ps
     - -153.6 routed and extracted after the ECO; +10.7 after vt_swap's twins on the same wires
     - -14,278.4 routed after the ECO
     - -121.5, -122.0 routed after the ECO (behind the clock-leaf twins)
     - none
     - 0 router markers after 22 passes (third session); 17 pins over the Liberty slew limit, 10 clock
       pins over 60 ps at TT
     - not recorded
     - 320 added by the ECO (103,519 in the vt_swap stage's count)
   * - ``eco-8``
     - flow-8's routed database through the ECO stage of 5c8c033 (broadcast nets split, merged parasitics)
       and its vt_swap stage at fourteen threads; the final stage was stopped
     - vt_swap
     - 1,149 ps
     - -325.9 routed and extracted after the ECO; -151.3 after vt_swap's 150 twins (two nets of four
       times their wire)
     - -35,022.3 after the ECO; -7,979.4 after vt_swap
     - 12.8, 4.1
     - none
     - 0 router markers after 14 passes (third session); 11 pins over the Liberty slew limit, 10 clock
       pins over 60 ps at TT
     - not recorded
     - 301 added by the ECO (103,500 in the vt_swap stage's count)
   * - ``detour-1``
     - eco-8's ECO database through the detour stage of 832784e (8 nets routed again alone) and the
       vt_swap, final, GDS and views stages of abe955f at fourteen and eleven threads
     - sign-off
     - 1,149 ps
     - +0.1 routed after the detour (-28.9 with the port budgets' reference read on the routed wires);
       +13.5 after vt_swap's 201 twins (final stage); -24.5 at 1,111 ps (95 endpoints, 469 instances on
       their paths)
     - 0.0 after vt_swap; -895.5 at 1,111 ps
     - 12.8, 4.1
     - none
     - 0 router markers after 8 passes (fourth session); 0 pins over the Liberty slew limit, 9 clock pins
       over 60 ps at TT (the vt_swap stage's counts)
     - not recorded
     - 103,500 in the vt_swap stage's count (103,892 in the final stage's, taps and fill not counted)
   * - ``flow-9``
     - 16df3a3 (reads not yet issued stopped at a disable or a set-context-base packet), through the flow
       of fa30826 (gated-tree leaves grouped by location within 25 um) at eight threads to global route,
       then routing, ECO, detour and vt_swap at fourteen and final, GDS and views at eleven (flow of
       e92be05)
     - sign-off
     - 1,149 ps (1,111 ps)
     - +60.5 (+22.5) after global route's repair; -33.4 routed before the ECO; +11.7 (-26.3 on 40
       endpoints) in the final stage and sign-off
     - 0.0 (-371.6)
     - 7.9, 3.4 (sign-off)
     - none
     - 0 router markers after 28 passes, and after the third session of the ECO's and the detour's
       routing; 19 pins over the Liberty slew limit at SS
     - 17,137.2 (sign-off)
     - 107,081 (final stage, taps and fill not counted)
   * - ``rev-b-3``
     - flow-9's final database through round 1 of ``eco/`` (412 SLVT twins, nothing added or routed) and
       the final, GDS and views stages at 1,111 ps
     - sign-off
     - 1,111 ps
     - +10.2
     - 0.0
     - 7.9, 3.4 (sign-off)
     - none
     - 0 router markers (flow-9's); the same 19 pins over the Liberty slew limit
     - 17,137.2 (sign-off)
     - 107,081

Records: ``place-1.rst``, ``place-2.rst``, ``place-5.rst``, ``place-6.rst``, ``flow-1.rst``, ``flow-2.rst``,
``place-7.rst`` (for ``place-7`` and ``place-8``), ``place-9.rst``, ``flow-3.rst``, ``flow-4.rst``, ``stitch-1.rst``,
``clock-1.rst``, ``wires-1.rst``, ``flow-5.rst``, ``ir-1.rst``, ``flow-6.rst``, ``trunk-1.rst``, ``flow-7.rst`` (with ``eco-1`` to ``eco-4``), ``clock-2.rst``, ``round-1.rst``, ``vt-swap-1.rst``, ``vt-swap-2.rst``, ``rev-b-1.rst``, ``flow-8.rst`` (with flow-7 repeated), ``eco-5.rst``, ``eco-7.rst`` (with ``eco-6``), ``eco-8.rst``, ``detour-1.rst``, ``rev-b-2.rst``, ``flow-9.rst``, ``rev-b-3.rst``. ``signoff.csv`` holds the figures of the
sign-off runs on ``flow-9`` and ``rev-b-3``, written by ``signoff run --record``. Run ``place-3`` was the flow of
``.ci/run`` on a clean clone of 091984d (RTL of a6e5c6f). Its ten worst ``clk`` paths again end on
``ctx_req_addr`` (-743 to -591 ps). The flow took 85 minutes, and the early sign-off on its placed database
passed.

Run ``place-4`` placed an intermediate context cache in which an operator-precedence fault made the
way-release wake-up a chain of 128 gates, which set its worst path. The fault was corrected before
835ff3a and the run decided nothing else.

Run ``ci-1`` was ``.ci/run`` on a clean clone of a18bc93's flow and CI scripts with the RTL of a24c591,
with an empty ``HOME``. Global placement without the timing-driven passes took 153 s at three threads in
an earlier trial, against 2,984 s with them at six. The whole CI run took 15.5 minutes and passed its 8
steps, with the early sign-off, the floorplan check and its bad input on the stitched database.

The same CI on a clean clone of eb058b8, at its default thread counts and with an empty ``HOME``, passed
all 8 steps in 13.5 minutes: the flow through scan stitching in 620 s and the function checks (bench,
coverage, mutants) beside it in 806 s.
