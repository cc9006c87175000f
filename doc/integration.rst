Symi-DE integration notes
=========================

Symi-DE is placed twice on the adapter, once per port, as the same hardened block ``symi_de``. It is
released in two revisions. Revision A closes at 1,149 ps (870 MHz). Revision B runs at 1,111 ps (900 MHz)
and is made from revision A's final database by ECO rounds that keep its outline, pins, pin order, clock
tree and logic, so both revisions fit the same slot and the same wiring. The ports and their behaviour are
given in the Symi-DE interface specification. This note tells you what the block expects from its
surroundings and what each revision hands over.

Revision A is run ``flow-9``, the RTL of 16df3a3 through the flow of e92be05. Its sign-off reads
SIGNOFF OPEN: every check passes but one slew item, 19 pins over 0.32 ns at SS (worst 0.4905 ns on
the SE pin of a send-queue clock gate), which stands in the project's pending list. Revision B reads +10.2 ps of setup at 1,111 ps after its one ECO round, and its sign-off is
open on the same slew item. Each figure below names
the stage of ``flow-9`` that gave it. Figures that involve the SRAM macros rest on the kit's typical-only
views and are estimates.

Outline and neighbours
----------------------

The die is 381.456 x 98.82 um, with the core 2.16 um inside each edge (run ``flow-9``, floorplan). The
outline is fixed at RTL freeze. The host DMA block lies to the north and drives the doorbell stream, the
DMA read request and the DMA read response. The transport engine lies to the south and takes descriptors
and returns completions. The context memory port leaves at the west edge. Clocks, resets and scan enter at
the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pin layer
   * - north
     - ``db_*``, ``dma_req_*``, ``dma_rsp_*`` (each 64-bit slice of ``dma_rsp_data`` above its descriptor
       bank)
     - M5
   * - south
     - ``tx_desc_*`` (each 64-bit slice below its bank), ``tx_cpl_*``
     - M5
   * - west
     - ``ctx_*``
     - M4
   * - east
     - ``clk``, ``rst_n``, ``host_clk``, ``host_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - M4

The block has 1,095 signal ports. Signals are routed on M2 to M7, and the supply reaches its pins on M8. The
abstract view blocks M1 to M8 over the whole outline, so the level above can cross the block on M9 and above
only.

Outputs that the formats leave constant (``dma_req_addr[5:0]``, ``dma_req_addr[63:48]`` and
``ctx_req_addr[3:0]``) are driven low from tie cells, and ``tx_cpl_data[63:8]`` is not read.

Supply pins
-----------

``VDD`` and ``VSS`` each have five pins on M8. Each pin is a horizontal strap 1.6 um wide that runs the
width of the core, from x = 2.16 um to x = 379.296 um, and the straps of one net repeat every 21.6 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap y (um, lower and upper edge)
   * - ``VDD``
     - 6.56 to 8.16, 28.16 to 29.76, 49.76 to 51.36, 71.36 to 72.96, 92.96 to 94.56
   * - ``VSS``
     - 3.36 to 4.96, 24.96 to 26.56, 46.56 to 48.16, 68.16 to 69.76, 89.76 to 91.36

The positions are those of run ``flow-9``'s floorplan, where ``flow/floorplan.tcl`` places the straps
relative to the core. Connect the chip's grid to every strap. The static drop below assumes all five pins
of each net held at the ideal supply, so fewer connections make the drop worse than stated below.

Views
-----

``make flow`` builds revision A into ``build/flow`` and ``make flow900`` builds revision B into
``build/flow900``. Revision B starts from ``build/flow/final.odb``, runs the rounds of ``eco/`` at
1,111 ps, and then runs the same final, GDS and views stages at that period. ``make signoff`` signs off
revision A with ``signoff/symi_de.toml``, and ``make signoff900`` signs off revision B with
``signoff/symi_de_900.toml``. The files have the same names in both folders.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``final.gds``
     - The routed block merged with the kit's cell layouts. The 13 SRAM macros are empty cells, because the
       kit ships no layout for them
   * - Abstract
     - ``views/symi_de.lef``
     - Outline, signal pins, supply straps, and M1 to M8 blocked over the whole outline
   * - Liberty, slow corner
     - ``views/symi_de_slow.lib``
     - ASAP7 SS libraries (0.63 V, 100 °C), with the macros' typical view
   * - Liberty, typical corner
     - ``views/symi_de_typical.lib``
     - ASAP7 TT libraries (0.70 V, 25 °C), with the macros' typical view
   * - Liberty, fast corner
     - ``views/symi_de_fast.lib``
     - ASAP7 FF libraries (0.77 V, 0 °C), with the macros' typical view
   * - Netlist
     - ``views/symi_de.v``
     - The final netlist without fill, decap and tap cells
   * - Parasitics
     - ``views/symi_de.spef``
     - One extraction with the kit's single set of RC rules, which serves every corner
   * - Constraints
     - ``views/symi_de.sdc``
     - The functional constraints as the final database reads them, at the revision's period, with the
       reference registers of the port budgets resolved

Each Liberty view is written in an OpenROAD session of its own, because a session that holds several corners
gives every view the slow corner's clock-to-output delays. Its session reads the functional SDC with
``set_driving_cell`` left out, since the level above supplies the real drivers. The clock pins of each Liberty
view carry the block's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. In the slow
view of revision A the ``clk`` pin carries 404.0 ps as ``min_clock_tree_path`` and 627.4 ps as ``max_clock_tree_path`` (rising
edge). The SDC view, unlike the Liberty views, keeps the
``BUFx4_ASAP7_75t_L`` drivers, so it reproduces the block's own timing with the netlist and parasitics.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Revision A period
     - Revision B period
     - Scan shift period
     - Uncertainty, setup and hold
   * - Core clock
     - ``clk``
     - 1,149 ps (870 MHz)
     - 1,111 ps (900 MHz)
     - 10,000 ps
     - 30 ps, 8 ps
   * - Host-interface clock
     - ``host_clk``
     - 2,000 ps (500 MHz)
     - 2,000 ps (500 MHz)
     - 10,000 ps
     - 30 ps, 8 ps

``clk`` and ``host_clk`` are asynchronous. Only the doorbell FIFO's Gray pointers, its entries and the reset
handshake cross between them, and each crossing is bounded to one core period inside the block.

The port budgets below count from the mean clock arrival at the block's registers, not from the clock pins.
You must therefore balance the chip's tree so that the neighbours' registers are clocked with the block's
registers, which means the block's clock pins are fed earlier by its insertion delay. Revision B keeps
revision A's tree, so its insertion delay is revision A's.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers, ``flow-9`` routed wires
     - Flop arrivals, ``flow-9`` repaired tree, skew script
   * - ``clk``
     - slow
     - 503.0 ps (416.0 to 626.5 ps)
     - 439.9 to 564.8 ps, mean 501.6 ps
   * - ``clk``
     - typical
     - not measured (382.2 ps on global-route wires)
     - not measured
   * - ``clk``
     - fast
     - 315.5 ps (262.2 to 410.0 ps)
     - 274.6 to 350.4 ps, mean 309.8 ps
   * - ``host_clk``
     - slow
     - 158.0 ps (152.1 to 164.7 ps)
     - 162.5 to 173.2 ps, mean 167.9 ps
   * - ``host_clk``
     - typical
     - not measured (121.0 ps on global-route wires)
     - not measured
   * - ``host_clk``
     - fast
     - 95.7 ps (91.1 to 101.3 ps)
     - 95.8 to 104.6 ps, mean 99.3 ps

The mean arrival is taken over the flops, each midway between its early and late arrival, on the extracted
wires of ``flow-9``'s routed database before the ECO stage, and it is the reference from which the port
budgets count. The skew script (``scripts/clock_skew.tcl``) reads the tree after its repair (``cts.odb``)
with placement estimates and gives the late arrival. On that tree the 13 macro clock pins lie between
502.7 and 529.1 ps at the slow corner. The tree report on the tree before its repair (``clock_tree.odb``, global-route wires) gives the late
arrival of the ``clk`` flops as 468.1 to 625.5 ps (mean 538.5 ps) at the slow corner. The timing report of the repaired
tree (``reports/cts_skew.txt``) gives a worst setup skew of 202.8 ps on ``clk`` with the 30 ps
uncertainty, between ``u_desc_buffer.occupied[9]_reg`` at 537.6 ps and a clock gate of the descriptor
buffer at 335.9 ps, and 52.7 ps on ``host_clk``. On the final database's extracted wires the project's
skew check reads 442.7 to 665.0 ps (mean 535.2 ps) at the slow corner and 278.7 to 436.3 ps
(mean 335.4 ps) at the fast corner.

Timing at the boundary
----------------------

Every port reaches a register inside the block. Six handshake outputs (``dma_req_valid``,
``dma_rsp_ready``, ``ctx_req_valid``, ``ctx_rsp_ready``, ``tx_desc_valid`` and ``tx_cpl_ready``) pass one
gate with the core's reset state after their register, and in test mode ``rst_n`` reaches them through the
bypassed synchronizer. The external delays of ``constraints/common.sdc`` are what the neighbours may use
outside the block. Every minimum delay is 0 ps, so an input must not change before the mean arrival, and an
output is held at least until it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, revision A
     - Outside, revision B
     - Worst slack inside, ``flow-9``, A and B
   * - ``dma_req_ready``, ``dma_rsp_*`` (in)
     - ``clk``
     - 459.6 ps (40%)
     - 444.4 ps (40%)
     - 292.0 ps, 269.2 ps (``dma_req_ready``)
   * - ``dma_req_*``, ``dma_rsp_ready`` (out)
     - ``clk``
     - 459.6 ps (40%)
     - 444.4 ps (40%)
     - 196.5 ps, 173.7 ps (``dma_rsp_ready``)
   * - ``tx_desc_ready``, ``tx_cpl_*`` (in)
     - ``clk``
     - 459.6 ps (40%)
     - 444.4 ps (40%)
     - 118.2 ps, 95.4 ps (``tx_desc_ready``)
   * - ``tx_desc_*``, ``tx_cpl_ready`` (out)
     - ``clk``
     - 459.6 ps (40%)
     - 444.4 ps (40%)
     - 179.3 ps, 156.5 ps (``tx_desc_valid``)
   * - ``ctx_req_ready``, ``ctx_rsp_*`` (in)
     - ``clk``
     - 574.5 ps (50%)
     - 555.5 ps (50%)
     - 78.1 ps, 59.1 ps (``ctx_req_ready``)
   * - ``ctx_req_*``, ``ctx_rsp_ready`` (out)
     - ``clk``
     - 574.5 ps (50%)
     - 555.5 ps (50%)
     - 99.3 ps, 80.3 ps (``ctx_req_valid``)
   * - ``db_valid``, ``db_data``, ``db_last`` (in)
     - ``host_clk``
     - 900 ps (45%)
     - 900 ps (45%)
     - 579.9 ps (``db_valid``)
   * - ``db_ready`` (out)
     - ``host_clk``
     - 900 ps (45%)
     - 900 ps (45%)
     - 801.0 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 459.6 ps (40%)
     - 444.4 ps (40%)
     - 324.4 ps, 301.6 ps (in), 322.1 ps, 299.3 ps (out)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``host_clk``
     - 800 ps (40%)
     - 800 ps (40%)
     - 1,010.8 ps (in), 949.8 ps (out)
   * - ``rst_n``
     - none
     - asynchronous
     - asynchronous
     - bounded to one core period at its synchronizer
   * - ``host_rst_n``
     - none
     - asynchronous
     - asynchronous
     - bounded to one ``host_clk`` period at its synchronizer

The slacks are setup at the slow corner on the extracted wires of ``flow-9``'s routed database before the
ECO stage's repair, with the constraints read at each period. The ECO stage then repaired that database
from a worst setup slack of -33.4 ps at 1,149 ps and a worst hold slack of -16.3 ps at the fast corner
(ECO stage report), so these are not yet the final figures. Hold on the inputs has no margin of its own.
On the same wires the DMA and context response inputs missed hold by 15.6 ps (``dma_rsp_data[19]``) and 16.3 ps (``ctx_rsp_data[102]``) at the fast corner before the
ECO stage's 321 hold cells, so the minimum delay of 0 ps is binding. Sign-off times the block with a
``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each output. Drive each input at least as strongly
as that buffer, since the inside slacks assume its transition.

The budgets also assume that the registers behind the ports stand close to the mean arrival. Sign-off
allows 5% of the period (57.45 ps for revision A, 55.55 ps for revision B, 100 ps on ``host_clk``), and the
project's own skew check allows 45 ps so that revision A's tree also serves revision B.

.. list-table::
   :header-rows: 1

   * - Port registers from the mean
     - Slow
     - Typical
     - Fast
   * - Skew script on ``flow-9``'s repaired tree, ``clk``
     - -22.0 ps
     - not measured
     - +12.6 ps
   * - Skew script on ``flow-9``'s repaired tree, ``host_clk``
     - -5.4 ps
     - not measured
     - +5.2 ps

The skew script finds 1,496 port registers behind 1,089 ports on that tree, and the worst of them at the
slow corner is ``u_desc_buffer.u_bank_0.write_data[1]_reg`` behind ``dma_rsp_data[1]``. On the final
database sign-off reads 45.7 ps at the slow corner, 35.1 ps at the typical corner and 28.7 ps at the
fast corner on ``clk`` (``u_pending.count[590]_reg``, 0 of 962 port registers over the limit of 57.45 ps
at 1,149 ps and 55.55 ps at 1,111 ps), and 6.7 ps on ``host_clk``. The project's skew check, which holds
port registers to the implementation plan's 45 ps, reads -48.4 ps at the slow corner on 28 of 1,496 port
registers (``dma_req_addr[44]_reg``) and -30.5 ps at the fast corner, so that margin is missed by 3.4 ps.

Resets
------

Each reset is asynchronous at its port and passes through a synchronizer in its own domain. Both clocks must
run during reset. The Symi-DE interface specification (section Clocks and resets) sets no order between
``rst_n`` and ``host_rst_n``, because a reset at either port clears the doorbell FIFO on both sides in one
handshake, and a domain leaves reset only when its reset port has risen and the other domain has answered.

Reset the block with its neighbours in this order:

#. Start ``clk`` and ``host_clk``.
#. Drive ``rst_n`` low for at least four ``clk`` cycles, together with the resets of the host DMA block, the
   context memory and the transport engine. The block completes no transfer at its DMA, context and transport
   ports on or after the third rising ``clk`` edge that follows the fall.
   ``db_ready`` is low from the eighth ``host_clk`` edge after ``rst_n`` falls until the core has left reset.
#. Before ``rst_n`` rises, the DMA block, the context memory and the transport engine must discard every
   request and completion that they hold, and they must return nothing for them afterwards, because the
   block's tags and pending indices start again from reset.
#. Release ``rst_n``. A doorbell offered after that is taken within 16 ``host_clk`` edges. With
   ``NUM_QUEUES`` at 256, prefetching starts once a walk has cleared the fetch indices, 256 core cycles
   after the core leaves reset plus one for each write-queue packet taken meanwhile. With more queues it
   starts at once.

A shorter ``rst_n`` pulse still clears the block and the FIFO, but a transfer at the DMA, context or
transport ports may then complete after ``rst_n`` has risen. ``host_rst_n`` may be applied alone. It empties
the doorbell FIFO on both sides and drops a partial packet, while core state is kept and packets that had
fully crossed take effect. ``db_ready`` is low while the host domain is in reset and opens within 16
``host_clk`` edges after ``host_rst_n`` rises.

Power and IR drop
-----------------

The block's share of the chip's drop budget is 3% static per rail (21 mV at the typical corner's 0.70 V),
as stated in the Symi-DE implementation plan, section Power, and sign-off holds it to that limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured, sign-off of ``flow-9``
   * - Static drop on ``VDD``
     - 3%
     - 1.86% (13.0 mV) at ``u_pending.u_bank_1``; revision B 1.90% (13.3 mV), estimate, estimate
   * - Static drop on ``VSS``
     - 3%
     - 0.93% (6.5 mV) at ``u_pending.u_bank_0``; revision B 0.95% (6.6 mV), estimate, estimate
   * - Power on the workload run, typical corner, 1,149 ps
     -
     - 102.3 mW, of which 73.2 mW is the macros' (revision B at 1,111 ps: 104.8 mW), estimate, estimate

The core grid carries straps on M5, M6 and M7 at a 5.4 um pitch and on M8 at 21.6 um. Over the macros, M5
straps at a 1.08 um pitch (0.576 um over the pending banks and the tag memory) cross the macros' M4 supply
pins and tie them to the core's M6 straps. The drop and power figures rest on estimated macro powers (3 mW
for each 256x64 or 128x64 macro and 1.5 mW for each smaller one, at 900 MHz).

Scan
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional use. In test mode both resets act directly on the
flops, and ``scan_en`` high shifts 16 chains at up to 100 MHz, chains 0 to 14 on ``clk`` and chain 15 on
``host_clk``. In shift mode the port budgets take the same shares of the 10 ns shift period (4.0 ns for
the ports at 40%).

Not measured yet
----------------

- The slack of each port group on the final database's routed and extracted wires. The table in Timing at
  the boundary gives the routed wires before the ECO stage.
- The insertion delay and the port register window at the typical corner by the project's skew script,
  which measures the slow and fast corners only.
- The macros' own timing and power at the slow and fast corners, which the kit gives only at typical.
