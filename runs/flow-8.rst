Run flow-8: the build folder rebuilt from make, and gated trees with halved first nets
======================================================================================

The build folder of earlier runs (revision A's final database of run ``vt-swap-2``, revision B's
``rev-b-1`` and every stage before them) was gone at the start of this run's working session, so the
flow ran again from a clean build folder. Two runs shared the stages up to placement:

- ``flow-7`` repeated: the frozen netlist through the flow of 5776f3c (whose stages up to global routing
  equal fa4d87d's) at eight threads (``make global_route THREADS=8``).
- ``flow-8``: the same placed database through the tree stage of e498067, which halves the long first
  nets of the gated trees (below), and its cts and global-route stages, at seven threads
  (``make global_route THREADS=7`` in a second work tree, with ``place.odb`` and the stamps copied
  from the first); then detailed routing at fourteen threads (``make route THREADS=14``).

Both ran side by side with nothing else on the machine, apart from the two tree reports below.

Placement repeats flow-7 exactly
--------------------------------

At eight threads every figure that flow-7 recorded came out the same: placement -67.5 ps at 1,149 ps
(-105.5 ps at 1,111 ps), hold +13.2 ps slow and -14.1 ps fast; after the tree's repair +11.3 ps (-26.7
ps), hold +15.4 and +4.6 ps, 102,677 cells; after global route's repair +55.1 ps (+22.2 ps), hold +14.5 and
+3.6 ps, 103,145 cells; and the same tree report (below). Stage times: synthesis 166 s, floorplan 138 s,
scan flops 135 s, global placement 3,736 s, stitch 10 s, placement 378 s, tree 258 s, repair after the
tree 1,084 s, global route with its repair 1,261 s.

Halved first nets
-----------------

Run ``clock-2`` found the clock-pin slew misses behind the first net below each gate of the send-queue
table: one first buffer drove the gate's leaf buffers across up to 100 um, and the far ones received the
clock with 150 to 300 ps of slew. A level of side buffers at the middle of each half had kept that net's
length and added a buffer's delay (clock-2). The tree stage of e498067 instead cuts each first net whose
leaf buffers lie more than 40 um from its buffer into two halves along the wider side, each half with a
first buffer of its own on the gate's output, placed halfway from the gate to the middle of its half, so
the depth stays the same. Those gates, which now drive two buffers apart, are sized from ICGx1 to ICGx3
(one site wider). 421 first nets were cut (421 buffers added), and the tap padding added 23 buffers
(flow-7: 19).

``scripts/tree_report.tcl`` on each tree stage database (``clock_tree.odb``), one thread each, at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-7 repeated
     - flow-8
   * - ``clk`` flop insertion, placement estimates (ps)
     - 460.8 to 566.3, mean 513.3
     - 459.2 to 569.1, mean 522.1
   * - ``clk`` flop insertion, global-route wires (ps)
     - 466.9 to 635.3, mean 522.6, 99th percentile 576.8
     - 468.1 to 626.1, mean 539.0, 99th percentile 592.5
   * - Latest leaf buffer: input slew, wire delay from the first buffer (ps)
     - 250.2, 83.2 (``g_queue[104]``)
     - 135.0, 43.8 (``g_queue[176]``)
   * - Leaf buffers 60 um or more from their first buffer
     - 276, wire delay worst 83.2 ps
     - 12, wire delay worst 43.8 ps
   * - Leaf buffer cell delay, mean (BUFx6f)
     - 34.9 ps
     - 30.0 ps
   * - Register clock pins over 70 ps at SS, global-route wires
     - 5, worst 83.4 ps (``g_queue[104].offset_q[3]``)
     - 2, worst 73.3 ps (``g_queue[249].producer_q[10]``)

The gated registers now receive the clock about 16 ps later on average, since the gate's own net is
longer, and the spread of insertion is 10 ps narrower at its late end.

The project's skew check on ``cts.odb`` (placement estimates, ``make check-skew SKEW_SPEF=``): ``clk``
flops 438.7 to 543.8 ps at the slow corner, mean 499.3 (flow-7: 440.1 to 542.4, mean 491.1); memories
507.7 to 530.6 ps (flow-7: 489.7 to 530.7); port registers at most 18.5 ps from the mean (flow-7: 20.8).

Timing after each stage
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - WNS at 1,149 ps (ps)
     - WNS at 1,111 ps (ps)
     - Hold, slow and fast (ps)
     - Cells
     - SLVT share
   * - tree
     - flow-7 repeated
     - -109.1
     - -147.1
     - -62.5, -48.7
     - 100,961
     - 0%
   * - tree
     - flow-8
     - -93.0
     - -131.0
     - -55.3, -44.6
     - 101,386
     - 0%
   * - repair after the tree
     - flow-7 repeated
     - 11.3
     - -26.7
     - 15.4, 4.6
     - 102,677
     - 5.1%
   * - repair after the tree
     - flow-8
     - 27.0
     - -11.0
     - 11.7, 0.9
     - 103,156
     - 4.4%
   * - global route, after its repair
     - flow-7 repeated
     - 55.1
     - 22.2
     - 14.5, 3.6
     - 103,145
     - 5.1%
   * - global route, after its repair
     - flow-8
     - 57.4
     - 22.3
     - 14.1, 4.6
     - 103,591
     - 4.4%

Before its repair, global route read -44.1 ps and hold -16.9 / -41.8 ps on flow-8 (flow-7: -47.4 ps,
-16.5 / -34.7 ps); the repair added 143 cells for slew and 292 hold cells (flow-7: 136 and 332). Global
routing had no overflow on either (flow-8: M2 54.7%, M3 43.5%, M4 50.3%, M5 22.3%, M6 38.4%, M7 8.2%;
1,361,912 um of wire against 1,348,874 um). Stage times on flow-8: tree 259 s, repair after the tree
1,179 s, global route 1,333 s.

Flow-8 was taken to detailed routing: its setup is as good as flow-7's at both periods with less SLVT,
and its clock-pin slew, judged on global-route wires, is lower.

Detailed routing
----------------

Started at 14:27 at fourteen threads with no cap on its passes. Markers at the end of each pass: 70,664,
25,395, 24,171, 4,272, 1,701, 823, 483, 342, 252, 160 (passes 0 to 9; flow-7: 65,401, 21,694, 21,346,
2,743, 853, 369, 152, 86, 42, 7), in about 1 h 28 min; then 82, 29, 12, 8, sixteen passes at 2 and
eight at 1, and the 41st pass ended at 0 markers (flow-7: 0 after 22 passes). The stage took 8,241 s
(2 h 17 min, ended 16:42), and wrote ``route.odb``. The ECO stage with the broadcast nets held
(5776f3c), the vt_swap and final stages, sign-off, and revision B's rounds have not run on it yet.

Rebuilt again
-------------

The build folder was gone again at the start of the next working session. The same commands ran on a
clean build folder of 843f49b, whose stages up to detailed routing equal e498067's: ``make place
THREADS=8``, ``make global_route THREADS=7`` and ``make route THREADS=14``, one after the other (a CI run
of ``.ci/run`` at four threads ran beside the tree repair and global route). Every figure came out the
same: placement -67.5 ps (-105.5 ps at 1,111 ps), hold +13.2 and -14.1 ps, 97,350 cells; tree -93.0 ps
(-131.0 ps), 101,386 cells; repair after the tree +27.0 ps (-11.0 ps), hold +11.7 and +0.9 ps, 103,156
cells, SLVT 4.4%; global route after its repair +57.4 ps (+22.3 ps), hold +14.1 and +4.6 ps, 103,591
cells, M2 54.71% with no overflow. Stage times: synthesis 136 s, floorplan 122 s, scan flops 113 s,
global placement 3,785 s, stitch 7 s, placement 349 s, tree 342 s, repair after the tree 1,335 s,
global route 1,552 s (the last two beside the CI run). Detailed routing at fourteen threads read,
after each pass, 70,664, 25,395, 24,171, 4,272, 1,701, 823, 483, 342, 252, 160, 82, 29, 12, three passes
at 8, sixteen at 2 and eight at 1, and ended at 0 after the 41st pass, in 9,481 s (ended 22:37). These
are the figures above, except that the list above has one pass at 8 and still counts 41 passes: it was
written from the first run's log, which is lost, so which of the two is short cannot be checked.
