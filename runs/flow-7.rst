Run flow-7: the clk trunk, BUFx6f split leaves and M7 at half the pitch, to global routing
==========================================================================================

The frozen netlist was taken through the flow of fa4d87d (the same flow files as 2bc6bda, where it ran) at
eight threads, beside flow-6's detailed routing. Against flow-6 it changes:

- the plan's ``clk`` trunk from the east edge with eight taps (run ``trunk-1``), the tree builder below the
  taps and the clock gates, and each tap's register tree padded to its gated registers
- BUFx6f for every buffer of a split gated leaf net
- M7 straps at 5.4 um instead of 10.8 um (run ``ir-1``)

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS at 1,149 ps (ps)
     - WNS at 1,111 ps (ps)
     - Hold, slow and fast (ps)
     - Cells
     - SLVT share
   * - synthesis, floorplan, scan flops
     - 231, 211, 164
     -
     -
     -
     -
     -
   * - global placement, timing-driven
     - 4,830
     -
     -
     -
     -
     -
   * - stitch, tie cells, repair and legalization
     - 10, 445
     - -67.5
     - -105.5
     - 13.2, -14.1
     - 97,350
     - 0%
   * - tree
     - 317
     - -109.1
     - -147.1
     - -62.5, -48.7
     - 100,961
     - 0%
   * - repair after the tree (two swaps, hold)
     - 1,416
     - 11.3
     - -26.7
     - 15.4, 4.6
     - 102,677
     - 5.1%
   * - global route, before its repair
     -
     - -47.4
     -
     - -16.5, -34.7
     -
     -
   * - global route, after its repair
     - 1,614
     - 55.1
     - 22.2
     - 14.5, 3.6
     - 103,145
     - 5.1%

The stage times are longer than flow-6's because the two runs shared the machine. Placement's TNS is
-18.7 ns against flow-6's -13.0 ns on the same netlist, since the denser M7 straps change the routability
estimate of global placement. The trunk's padding took three rounds to bring each tap's register tree
within 15 ps of its gated registers, and hold repair after the tree added 1,716 cells (flow-6: 2,019).

Global routing had no overflow (M2 54.6%, M3 43.3%, M4 50.2%, M5 21.8%, M6 38.2%, M7 7.5%). After its
repair flow-7 reads +55.1 ps at 1,149 ps and +22.2 ps at 1,111 ps, against flow-6's +46.6 ps and +13.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure, after the repair after the tree
     - flow-6
     - flow-7
   * - Flop insertion, slow corner (ps)
     - 494.2 to 605.8, mean 547.2
     - 440.1 to 542.4, mean 491.1
   * - Flop insertion, fast corner (ps)
     - 313.4 to 383.9, mean 343.7
     - 267.2 to 336.0, mean 304.2
   * - Port registers from the mean, slow and fast (ps)
     - +26.4, +22.3
     - -20.8, +13.9
   * - Fullest 20 x 10 um bin at global routing
     - 0.85 (41 gates, 122 clock buffers)
     - 0.82 (37 gates, 120 clock buffers)

Insertion and port registers come from the project's skew check on ``cts.odb`` (placement estimates). The
bins are cell area over bin area on ``global_route.odb``.

Detailed routing
----------------

Detailed routing was first started and stopped during its pin access, so as not to slow flow-6's. It ran
again from flow-7's ``global_route.odb`` in the next session, at twelve threads with no cap on its passes
(``make route THREADS=12``, main's flow at 9475311, whose routing inputs equal fa4d87d's). Pin access took
11 minutes, and the whole stage 7,463 s (2 hours 4 minutes; flow-5: 2 hours 37 minutes at eight threads).

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers at its end
     - Time (min)
   * - 0
     - 65,401
     - 27
   * - 1
     - 21,694
     - 25
   * - 2
     - 21,346
     - 22
   * - 3
     - 2,743
     - 13
   * - 4 to 7
     - 853, 369, 152, 86
     - 10
   * - 8 to 10 (guides tiles)
     - 42, 7, 7
     - 3
   * - 11 to 20
     - 1 each
     - 10
   * - 21 (stubborn tiles)
     - 0
     - 1

The markers that stood longest were M3 spacing and shorts between signal wires and the M3 landing pads
of the power vias from the M2 rails up to the M5 straps. ``route_drc.rpt-10.rpt`` lists seven, each
against a VDD or VSS pad: five in the send-queue table's flop rows (x 278 to 322 um) and two at x 148 and
159 um. ``route_drc.rpt-15.rpt`` holds the last one, on a gated leaf net of
``u_sq_table.g_queue[156].index_clk`` at (315.705, 23.743). flow-6's router was held for nine passes by two markers of the same kind (at x 278.0
and 288.7 um, VDD and VSS pads on M3 beside ``producer_q`` flops). The ECO stage now routes again the
signal nets that the routing stage's last marker report names.
