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

The scan enable no longer limits any path. TNS fell from -27.7 ms to -0.54 ms. The report lists the ten
worst paths of each group, and those of ``clk`` all end on the upper bits of ``ctx_req_addr``, the 64-bit
sum of the context base and the context number in the context cache (-696 to -533 ps). Other endpoints
were not listed in this run. After this run, commit 92ba630 left every front-end path with at least
207 ps of slack at 1,149 ps after synthesis. Placement with timing-driven repair takes about 55 minutes
of the flow's 65.

The cell count barely moved, so ``NUM_QUEUES`` stays at 384 until a placement at 256 queues is measured.
Synthesis at 256 queues gave 88,065 cells (run ``synth-2``), against 99,232 at 384.

Not run: clock tree, routing, hold and the fast corner.
