Run place-1: first placement of the full design
===============================================

The first full-size netlist (``NUM_QUEUES`` 384) was synthesized, floorplanned from its area at 52%
starting utilization, swapped to scan flops and placed with timing-driven global placement, electrical
repair and detailed placement. The whole flow took 61 minutes on 6 threads (synthesis 6.4, placement
54.6).

.. code-block:: text

   core           411.48 x 103.14 um
   cells          116671 (taps not counted)
   cell area      20464.3 um2 (taps counted)
   utilization    56.9%
   clk 1149 ps    WNS  -2433.0 ps  TNS -27669295.5 ps
   clk 1111 ps    WNS  -2471.0 ps  TNS -29007562.4 ps

Two causes were found in the worst paths.

The flow SDC bounded ``scan_en`` and ``test_mode`` by one core period. Their trees reach the SE pin of
every one of the 29,813 scan flops, and the electrical repair built them as chains of 60 buffers, so
every flop failed by about 2.4 ns through its SE pin. Both inputs change only while the clocks run at the
100 MHz shift rate, so the flow SDC now bounds them, and the resets through the test bypass, by one
shift period (10 ns).

Between registers, 10,307 endpoints failed, the worst by -1,417 ps. The deepest paths run from the slot
pick through the held-descriptor count (``held_count``, ``u_desc_buffer.held``), from the queue pick
through the release indices of the prefetcher (about -980 ps), and through the pending free list, the
dispatcher's stamp and the context cache's reference counts (-400 to -650 ps). These are RTL depth, not
placement, and the units are being pipelined. The cell count, 116,671 placed against a plan of about
50,000, comes mostly from 29,813 flops: the per-queue indices (15,491 flops at 384 queues), the
per-entry sequence numbers and list pointers of the context cache and pending table, and 8,784
buffers added by repair.

What was not run: clock tree, routing, hold and any fast-corner timing.
