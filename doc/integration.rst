Symi-DE integration notes
=========================

Symi-DE is placed twice on the adapter, once per port, as the same hardened block ``symi_de``. It is
released in two revisions. Revision A closes at 1,149 ps (870 MHz). Revision B runs at 1,111 ps (900 MHz)
and is made from revision A's routed database by ECO rounds that keep its outline, pins, pin order, clock
tree and logic, so both revisions fit the same slot and the same wiring. The ports and their behaviour are
given in the Symi-DE interface specification. This note tells you what the block expects from its
surroundings and what each revision hands over.

The RTL of 16df3a3, which stops the reads not yet issued at a disable or a set-context-base packet, is
being laid out again (run ``flow-9``), so neither revision is signed off and no views of its netlist exist
yet. Revision A's last final database is run ``detour-1``, built from the netlist of the first RTL freeze
(09fec73), which that mend changes: you must not integrate its views. Its sign-off at abe955f passed setup
(+13.5 ps at 1,149 ps) and hold (+12.8 ps at SS, +4.1 ps at FF), routing, DRC, LVS, the RTL comparison,
static IR, electrical and the bench on the routed netlist, with clock-pin slew at the typical corner open
(71.8 ps against 60 ps on 9 pins). The ``detour-1`` figures below describe that netlist and stand until
``flow-9`` replaces them. The figures below that name ``flow-5`` come
from that run's placement estimates or global-route wires and have not been refreshed; the README's targets
table carries the routed ones. Every figure names the run that gave it. Figures that involve the SRAM
macros rest on the kit's typical-only views and are estimates.

Outline and neighbours
----------------------

The die is 381.456 x 98.82 um, with the core 2.16 um inside each edge (run ``flow-5``, the outline fixed at
RTL freeze). The host DMA block lies to the north and drives the doorbell stream, the DMA read request and
the DMA read response. The transport engine lies to the south and takes descriptors and returns
completions. The context memory port leaves at the west edge. Clocks, resets and scan enter at the east
edge.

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
``ctx_req_addr[3:0]``) are driven by tie cells, and ``tx_cpl_data[63:8]`` is not read.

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

The positions are those of run ``flow-5``'s floorplan, where ``flow/floorplan.tcl`` places the straps relative
to the core. Connect the chip's grid to every strap. The block's static drop was measured with all five pins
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
view carry the block's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. The SDC view,
unlike the Liberty views, keeps the ``BUFx4_ASAP7_75t_L`` drivers, so it reproduces the block's own timing
with the netlist and parasitics.

Views of the frozen outline were built by make for revision A on the first freeze's netlist (run
``detour-1``, ``build/flow/views``). In
its slow Liberty view the ``clk`` pin carries 400.2 ps as ``min_clock_tree_path`` and 626.6 ps as
``max_clock_tree_path`` (rising edge); the project's skew script reads the flops' insertion on the
extracted wires as 438.8 to 664.2 ps (mean 518.8 ps) at the slow corner and 269.6 to 435.2 ps (mean
323.3 ps) at the fast corner (``make checks`` on ``detour-1``). Revision B's views on this line have not
been built. Run ``flow-3``'s views were written for an earlier outline (379.836 x 98.28 um) and netlist, so
you must not integrate them.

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
     - Mean arrival at the registers, sign-off of ``flow-3``
     - Flop arrivals, ``flow-5`` tree, skew script
   * - ``clk``
     - slow
     - 541.4 ps
     - 465.5 to 575.0 ps, mean 505.8 ps
   * - ``clk``
     - typical
     - 433.0 ps
     - not measured
   * - ``clk``
     - fast
     - 374.8 ps
     - 291.2 to 368.6 ps, mean 315.5 ps
   * - ``host_clk``
     - slow
     - 139.2 ps
     - 159.2 to 167.8 ps, mean 164.1 ps
   * - ``host_clk``
     - typical
     - 105.7 ps
     - not measured
   * - ``host_clk``
     - fast
     - 87.2 ps
     - 94.1 to 99.6 ps, mean 97.1 ps

The sign-off figures are from routed and extracted wires, midway between the early and late arrival of each
register. The skew script (``scripts/clock_skew.tcl``) reads ``flow-5``'s tree after its repair
(``cts.odb``) with placement estimates and gives the late arrival. On that tree the 13 macro clock pins lie
between 494.7 and 541.3 ps at the slow corner, and ``flow-3``'s tree spread its flops from 490.8 to 586.1 ps
(mean 531.3 ps) by the same script. On ``flow-5``'s global-route wires the register nearest the mean arrives
at 587.8 ps (late, slow corner), later than the placement estimate, as run ``wires-1`` found on
``flow-4``. The timing report of ``flow-5``'s repaired tree (``reports/cts_skew.txt``) gives a worst setup
skew of 210.5 ps on ``clk`` with the 30 ps uncertainty, between ``fill_done_reg`` at 543.6 ps and a clock
gate of the sequence numbers at 350.5 ps, and 48.1 ps on ``host_clk``.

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
     - Worst slack inside, ``flow-5``, A and B
   * - ``dma_req_ready``, ``dma_rsp_*`` (in)
     - ``clk``
     - 459.6 ps (40%)
     - 444.4 ps (40%)
     - 254.6 ps, 231.8 ps (``dma_req_ready``)
   * - ``dma_req_*``, ``dma_rsp_ready`` (out)
     - ``clk``
     - 459.6 ps (40%)
     - 444.4 ps (40%)
     - 142.3 ps, 119.5 ps (``dma_rsp_ready``)
   * - ``tx_desc_ready``, ``tx_cpl_*`` (in)
     - ``clk``
     - 459.6 ps (40%)
     - 444.4 ps (40%)
     - 44.9 ps, 22.1 ps (``tx_desc_ready``)
   * - ``tx_desc_*``, ``tx_cpl_ready`` (out)
     - ``clk``
     - 459.6 ps (40%)
     - 444.4 ps (40%)
     - 199.1 ps, 176.3 ps (``tx_cpl_ready``)
   * - ``ctx_req_ready``, ``ctx_rsp_*`` (in)
     - ``clk``
     - 574.5 ps (50%)
     - 555.5 ps (50%)
     - 75.2 ps, 56.2 ps (``ctx_req_ready``)
   * - ``ctx_req_*``, ``ctx_rsp_ready`` (out)
     - ``clk``
     - 574.5 ps (50%)
     - 555.5 ps (50%)
     - 103.6 ps, 84.6 ps (``ctx_rsp_ready``)
   * - ``db_valid``, ``db_data``, ``db_last`` (in)
     - ``host_clk``
     - 900 ps (45%)
     - 900 ps (45%)
     - 499.9 ps (``db_valid``)
   * - ``db_ready`` (out)
     - ``host_clk``
     - 900 ps (45%)
     - 900 ps (45%)
     - 730.1 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 459.6 ps (40%)
     - 444.4 ps (40%)
     - 264.9 ps, 242.1 ps (in), 302.3 ps, 279.5 ps (out)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``host_clk``
     - 800 ps (40%)
     - 800 ps (40%)
     - 1,011.2 ps (in), 944.3 ps (out)
   * - ``rst_n``
     - none
     - asynchronous
     - asynchronous
     - 1,042.8 ps of one core period to its synchronizer (A)
   * - ``host_rst_n``
     - none
     - asynchronous
     - asynchronous
     - 1,891.6 ps of one ``host_clk`` period to its synchronizer

The slacks are setup at the slow corner on ``flow-5``'s global-route wires after their repair, with
constraints read at each period. They are not yet routed figures. Hold on the inputs has no margin there.
``dma_rsp_data[191]`` misses by 0.4 ps at the fast corner at 1,149 ps, so the minimum delay of 0 ps is
binding. Sign-off times the block with a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each
output. Drive each input at least as strongly as that buffer, since the inside slacks assume its
transition.

The budgets also assume that the registers behind the ports stand close to the mean arrival. Sign-off
allows 5% of the period (57.45 ps for revision A, 55.55 ps for revision B, 100 ps on ``host_clk``), and the
project's own skew check allows 45 ps so that revision A's tree also serves revision B.

.. list-table::
   :header-rows: 1

   * - Port registers from the mean
     - Slow
     - Typical
     - Fast
   * - Sign-off of ``flow-3``, ``clk``
     - 68.8 ps (2 of 962 over)
     - 47.4 ps
     - 33.7 ps
   * - Sign-off of ``flow-3``, ``host_clk``
     - 6.2 ps
     - 5.4 ps
     - 5.0 ps
   * - Skew script on ``flow-3``'s repaired tree
     - +51.9 ps (2 over 45 ps)
     - not measured
     - +22.1 ps
   * - Skew script on ``flow-5``'s repaired tree
     - -22.9 ps
     - not measured
     - -16.3 ps

The two registers outside the window on ``flow-3`` were the first flops of scan chains 0 and 3, behind clock
gates. The chains now start on flops of the free branch, and ``flow-5``'s port registers stay within
22.9 ps of the mean on placement estimates.

Resets
------

Each reset is asynchronous at its port and passes through a synchronizer in its own domain. Both clocks must
run during reset. The interface specification sets no order between ``rst_n`` and ``host_rst_n``, because
a reset at either port clears the doorbell FIFO on both sides in one handshake, and a domain leaves reset
only when its reset port has risen and the other domain has answered.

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
as stated in the implementation plan, section Power, and sign-off holds it to that limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Static drop on ``VDD``
     - 3%
     - 4.5% (31.6 mV) at the pending bank ``u_pending.u_bank_1``, estimate
     - sign-off of ``flow-3``
   * - Static drop on ``VSS``
     - 3%
     - 3.7% (26.1 mV) at the tag memory ``u_ctx_cache.u_tag_ram``, estimate
     - sign-off of ``flow-3``
   * - Drop in the logic
     -
     - under 3.5 mV
     - sign-off of ``flow-3``
   * - Power on the workload run, typical corner, 1,149 ps
     -
     - 103.0 mW, of which 73.2 mW in the macros, estimate
     - sign-off of ``flow-3``

The drop on ``flow-3`` was at the macros, whose few vias from their M4 supply pins up to M6 carried each
macro's whole current. The macro grid now has M5 straps five times as dense, and ``flow-5`` carries it, but
its drop has not been measured yet. Until it is, the only measured figures are ``flow-3``'s, which exceed the
share on both rails. The drop and power figures rest on estimated macro powers (3 mW for each 256x64 or 128x64
macro and 1.5 mW for each smaller one, at 900 MHz).

Scan
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional use. In test mode both resets act directly on the
flops, and ``scan_en`` high shifts 16 chains at up to 100 MHz, chains 0 to 14 on ``clk`` and chain 15 on
``host_clk``. In shift mode the port budgets take the same shares of the 10 ns shift period (4.0 ns for
the ports at 40%).

Not measured yet
----------------

- Any timing, drop or power of ``flow-5`` after detailed routing.
- Revision B after a round that closes 1,111 ps; its round 1 leaves -17.4 ps (run ``rev-b-1``).
- Insertion delay at the typical corner on ``flow-5``'s tree, and the sign-off's port register window on
  it.
- The macros' own timing and power at the slow and fast corners, which the kit gives only at typical.
