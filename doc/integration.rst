Symi-DE integration notes
=========================

Symi-DE is placed twice on the adapter, once per port, as the same hardened block. This note tells you what
the block expects from its surroundings. The ports and their behaviour are given in the Symi-DE interface
specification.

Neighbours
----------

The host DMA block lies to the north and drives the doorbell stream, the DMA read request and the DMA read
response. The transport engine lies to the south and takes descriptors and returns completions. The context
memory port leaves at the west edge. Clocks, resets and scan enter at the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``db_*``, ``dma_req_*``, ``dma_rsp_*`` (each 64-bit slice of ``dma_rsp_data`` above its descriptor bank)
   * - south
     - ``tx_desc_*`` (each 64-bit slice below its bank), ``tx_cpl_*``
   * - west
     - ``ctx_*``
   * - east
     - ``clk``, ``rst_n``, ``host_clk``, ``host_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Timing at the boundary
----------------------

Every port is registered inside the block. Port delays count from the mean clock arrival at the block's
registers, so the budgets below are what the neighbours may use outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget
   * - ``dma_*``, ``tx_*``
     - ``clk``
     - 40% of the period (460 ps at 870 MHz, 444 ps at 900 MHz)
   * - ``ctx_*``
     - ``clk``
     - 50% of the period (575 ps, 556 ps)
   * - ``db_*``
     - ``host_clk``
     - 45% of the period (900 ps)

The block was timed with a BUFx4_ASAP7_75t_L driving each input and 5 fF on each output. ``clk`` and
``host_clk`` are asynchronous. ``rst_n`` and ``host_rst_n`` are asynchronous at the port and must reach the
block with both clocks running.

Resets
------

Reset the DMA block, the context memory and the transport engine together with ``rst_n``, because the block
never answers a request that was issued before its core reset. A host-interface reset alone loses only the
doorbell words that had not yet crossed into the core domain.

Scan
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional use. In test mode both resets act directly on the
flops, and ``scan_en`` shifts 16 chains at up to 100 MHz, 15 on ``clk`` and chain 15 on ``host_clk``.
