Run place-2: placement after the scan enable bound and the first front-end pipelining
=====================================================================================

The flow of ``place-1`` was run again on the RTL of that time, with the flow SDC bounding ``scan_en`` and
``test_mode`` by one shift period and the send-queue table, prefetcher and descriptor buffer partly
pipelined. The outline came out at 414.72 x 103.68 um.

.. code-block:: text

   cells          115658 (taps not counted)
   cell area      20471.5 um2 (taps counted)
   utilization    56.1%
   clk 1149 ps    WNS   -696.2 ps  TNS  -543519.0 ps
   clk 1111 ps    WNS   -734.2 ps  TNS  -741971.6 ps

The scan enable no longer limits any path. TNS fell from -27.7 ms to -0.54 ms. The worst paths now end in
the context cache (the context request address and reference counts) and the front-end paths that the
later commit 92ba630 removed, which after synthesis have at least 207 ps of slack at 1,149 ps. Placement
with timing-driven repair takes about 55 minutes of the flow's 65.

The cell count barely moved, so ``NUM_QUEUES`` stays at 384 until a placement at 256 queues is measured.
Synthesis at 256 queues gave 88,065 cells (run ``synth-2``), against 99,232 at 384.

Not run: clock tree, routing, hold and the fast corner.
