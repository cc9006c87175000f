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

The repair after the tree ran without setup and hold repair in this pass, so its figures are the tree's
own. The project's checks on the tree's database gave port registers within 38.4 ps of the mean arrival
at the slow corner and 27.4 ps at the fast one (the plan's bound is 45 ps), flop insertion delays of 525 to
624 ps at the slow corner, and a scan flush through all 16 chains and 30,386 flops.

Global routing kept back 5% of each layer. At the platform's 25% the send-queue table's rows overflowed
M4 and M6.

Not run: detailed routing, fill, GDS, views and sign-off. These wait for the RTL that meets the freeze
gate.
