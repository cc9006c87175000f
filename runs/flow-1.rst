Run flow-1: first pass of the stages after placement
====================================================

The flow's new stages were brought up on the RTL of f3410a4 with ``NUM_QUEUES`` at 384, at six threads,
to learn their run times and first figures. It decided the stage split that CI now uses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS at 1,149 ps (ps)
     - WNS at 1,111 ps (ps)
     - Hold, slow and fast (ps)
     - Cells
   * - synthesis
     - 282
     -
     -
     -
     - 105,954
   * - global placement, timing-driven
     - 2,984
     -
     -
     -
     -
   * - stitch, repair and legalization
     - 473
     - -93.6
     - -131.6
     - 13.3, -14.1
     - 118,409
   * - clock tree
     - 119
     - -118.4
     - -156.4
     - -96.9, -83.5
     - 122,814
   * - global route
     - 2,115
     - -175.2
     - -213.2
     - -123.6, -104.1
     - 122,814

Two timing-driven passes of global placement each ran ``repair_design`` on about 107,000 nets, which took
most of its 50 minutes. CI therefore places without those passes (run ``ci-1``).

The repair after the tree ran without setup and hold repair in this pass (``SETUP_REPAIR=0 HOLD_REPAIR=0``),
so its figures are the tree's own. A bounded setup trial made 198 moves in 19 minutes and took WNS at
1,149 ps from -118 to -56 ps before it was stopped, since ``-max_iterations`` does not cap the run. Hold
repair found 15,803 failing endpoints at about 0.7 s each. Ordering each chain to start with its gated flops
cut them to 2,812 (worst -74 ps) in a trial, which the stitch stage does not yet do. The tree builder put the
972 clock gates on a tree of their own, so gated registers arrive up to about 137 ps after free ones.

The project's checks on the tree's database gave port registers within 38.4 ps of the mean arrival at the
slow corner and 27.4 ps at the fast one (the plan's bound is 45 ps), flop insertion delays of 525 to 624 ps
at the slow corner, and a scan flush through all 16 chains and 30,386 flops.

Global routing kept back 5% of each layer and ended with no overflow. At the platform's 25% it left 15,494
overflowed edges (M4 8,952, M6 3,787), mostly between x 240 and 320 um in the send-queue table. Pin access
takes about 20 of its 35 minutes.

A sign-off run on the globally routed database, with no GDS, passed lock, placement, size, design, grid,
macros and equiv. structure found 26 constant outputs (``ctx_req_addr[3:0]`` and the low ``dma_req_addr``
bits) and 56 unread ``tx_cpl_data`` bits, which need allow entries with their reasons. crossings found 9,372
crossings with no ``[[crossing]]`` entry. The checks that need routed wires or a GDS could not run, and the
bench failures there were those of this old RTL.

Not run: detailed routing (stopped in pin access), fill, GDS, views and a full sign-off. ``route.tcl``,
``final.tcl`` and ``views.tcl`` have not run end to end, and ``gds.tcl`` was tried only on a floorplan.
