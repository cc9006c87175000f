Symi-DE implementation plan
===========================

Symi-DE takes doorbells for up to 512 send queues, prefetches their 64-byte descriptors from host memory,
binds each descriptor to the XRC transport context of its destination and hands it to the transport engine
in order per destination. The host adapter carries two instances, one per port. Each instance is one flat
hardened block, ``symi_de``, in ASAP7. What you see at the ports is given in the Symi-DE interface
specification. This document gives the structure, the clocks, the floorplan and the budgets behind them.

The block is released twice. Revision A closes at 870 MHz (1,149 ps) and is frozen. Revision B reaches
900 MHz (1,111 ps) from the routed revision A database by ECO rounds alone, so revision A is built with
headroom for revision B.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level and top module
     - ``symi_de``
   * - Sign-off configurations
     - ``signoff/symi_de.toml`` (revision A), ``signoff/symi_de_900.toml`` (revision B)
   * - Core clock
     - ``clk``
   * - Host-interface clock
     - ``host_clk``
   * - Resets
     - ``rst_n`` (core), ``host_rst_n`` (host)
   * - Modes
     - ``func``, ``shift``
   * - Sizing parameter
     - ``NUM_QUEUES``

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
     - Clock
   * - Host interface
     - ``u_host_intf``
     - Doorbell intake into an 8-entry asynchronous FIFO with Gray pointers, packet decode
     - both
   * - Send-queue table
     - ``u_sq_table``
     - Per-queue indices and flags in flops, doorbell and configuration update, two-level round-robin
       prefetch scheduler, send-queue state memories
     - ``clk``
   * - Prefetcher
     - ``u_prefetcher``
     - State-word read, ring address and count, context lookup, slot and tag allocation, DMA request,
       response write into the buffer
     - ``clk``
   * - Descriptor buffer
     - ``u_desc_buffer``
     - Four banks, per-slot state with predecessor link, oldest-eligible pick
     - ``clk``
   * - Context cache
     - ``u_ctx_cache``
     - Tag memory, 4-way compare, valid, dirty and pseudo-LRU bits, reference counts, sequence numbers,
       fill and writeback, context data memory
     - ``clk``
   * - Pending table
     - ``u_pending``
     - Four banks, free list, per-destination head, tail and count
     - ``clk``
   * - Dispatcher
     - ``u_dispatcher``
     - Pick, bank and context reads, beat 0 stamping, output register, completion intake
     - ``clk``

SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrappers (``*_ram``, ``clock_gate``,
``sync_cell``, ``reset_sync``). The context cache and pending table carry the protocol of the block. Their
behaviour was model-checked before their RTL was written, as described in Protocol models.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Use
   * - Send-queue state
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - One state word per queue, queues 0 to 255 in the first. With ``NUM_QUEUES`` at 256 the second holds
       each queue's fetch index instead of flops, and is cleared by a walk of 256 cycles after reset
   * - Descriptor buffer
     - fakeregfile_128x64
     - 4
     - 8.36 x 33.6
     - 64 slots of two 256-bit beats, bank ``k`` holds bits ``64k+63:64k`` of each beat
   * - Context data
     - fakeram7_128x64
     - 2
     - 16.72 x 21.6
     - 128 entries of 128 bits
   * - Context tags
     - fakeram_32x46
     - 1
     - 6.08 x 11.2
     - 32 sets of four 11-bit tags
   * - Pending table
     - fakeram7_64x28
     - 4
     - 14.63 x 6.0
     - 256 entries, bank = index mod 4

The macros take 3,665 um2. Reference counts, valid, dirty and replacement bits, and the sequence numbers of
cached contexts stay in flops, so the context data memory is only read while an entry is cached. The kit's
views of these macros are typical-only abstracts, so every timing and power figure that involves them is an
estimate, and sign-off derates them by 10%.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - ``clk`` period
     - 1,149 ps
     - 1,111 ps
   * - ``host_clk`` period
     - 2,000 ps
     - 2,000 ps
   * - Setup and hold uncertainty
     - 30 ps and 8 ps
     - 30 ps and 8 ps
   * - DMA and transport port delay (40%)
     - 460 ps
     - 444 ps
   * - Context port delay (50%)
     - 575 ps
     - 556 ps
   * - Doorbell port delay (45% of ``host_clk``)
     - 900 ps
     - 900 ps
   * - Port register window around the mean clock arrival (5%)
     - 57 ps
     - 56 ps

Every port is registered inside the block, so the port budgets leave a whole cycle less the external delay
and the uncertainty for the path between the port and its register. At 1,111 ps that is 637 ps for DMA and
transport ports and 525 ps for the context port, which a buffer chain across the 94.5 um height meets easily.

The clock tree is frozen with the netlist, and the window for port registers shrinks from 57 ps to 56 ps at
revision B. Revision A's tree therefore keeps every port register within 45 ps of the mean arrival at every
corner, and port registers are never placed behind a clock gate.

Revision A is repaired to about 40 ps of setup margin at 1,149 ps, so that it nearly meets 1,111 ps. Revision
B can touch at most 5% of the instances, which adds at most about five points of SLVT share. Revision A is
therefore held to about 28% SLVT, under the cap of 32%, and LVT is the base flavour of flops, clock buffers
and logic. Before the RTL is frozen, placed timing at the slow corner, with scan flops, clock gates, 5% OCV
and 30 ps of uncertainty, must be within about 5% of 1,111 ps.

The flow repairs timing with one SDC (``constraints/flow.sdc``) that has both clocks and leaves ``scan_en``
and ``test_mode`` free, so that shift paths get hold repair and gated registers stay timed. Sign-off reads
one SDC per mode (``func.sdc`` and ``shift.sdc``), which fix those inputs by case analysis.

Latency and rate
----------------

The latency bound covers a doorbell without hold on a queue whose held descriptors are already buffered and
whose context is cached. The path is counted in core cycles as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - The doorbell word is written into the FIFO entry, which is its port register (``host_clk`` edge)
   * - 1, 2
     - The write pointer passes the two synchronizer stages
   * - 3
     - The word is read from the FIFO and decoded
   * - 4
     - The queue's release index is updated and its held slots are marked released
   * - 5
     - The dispatcher picks the oldest eligible slot
   * - 6
     - The descriptor bank and the context data are read
   * - 7
     - Beat 0 is stamped into the output register
   * - 8
     - Beat 0 transfers at the port

The phase between the two clocks adds up to one cycle, which leaves one cycle of margin under 10. No stage
can be added on this path without taking one out.

One descriptor is two beats, so the descriptor banks run at their full port rate at one descriptor every two
cycles, and every other memory has at least one free cycle in two. The banks read beat 0 of every offered
pick, taken or not, because the take is decided too late in the cycle to reach them. A read without a take
is discarded and costs only power. Held descriptors may take at most 8 of
the 64 slots, so that 56 slots are always left for released traffic. A slot is taken when its read is issued
and freed when its descriptor is dispatched, so at one descriptor every two cycles the 56 slots cover 112
cycles: a DMA round trip of up to 100 cycles plus 12 cycles of the block's own stages. Slots are taken one a
cycle just before the request goes out, and a read is issued at least two cycles for each of its own
descriptors after the one before it, so that responses never queue at a host whose latency from request to
last beat is fixed. A released slot then lives about 102.5 cycles. No separate limit on reads in flight per
queue is needed. A read of released
descriptors ends at the release index, so that a read is either wholly released or wholly held. Two loops
must close in one cycle: the reference count update for back-to-back hits on one entry (select, add or
subtract, zero detect) and the sequence number increment.

Reset and test
--------------

Every flop has a synchronous reset from its domain's reset synchronizer, because ASAP7's scan flops have no
asynchronous reset. In test mode the synchronizers are bypassed so that ``rst_n`` and ``host_rst_n`` act
directly, and the clock gates' test enable is ``scan_en``. Full scan uses 16 chains at 100 MHz, 15 on ``clk``
and one on ``host_clk``. No chain crosses clocks or ends on a synchronizer's first stage.

The doorbell FIFO is the only state that spans both domains, so a reset of either domain clears it through a
handshake. The domain whose reset port falls closes its ports and raises a latched request, which the other
domain synchronizes. The other domain clears its own FIFO pointer and answers, and only then is the
requesting domain's state cleared. Because the request is latched, a reset pulse that one clock edge samples
still clears both pointers together, and the FIFO can never replay old words. ``db_ready`` closes before
either pointer is cleared and opens last.

A set-context-base packet drains the cache before the new base applies. The prefetcher drops every read
that the DMA read port has not presented, gives back the context references of those already granted and
rewinds each queue's fetch index to the first descriptor not read. A disable does the same for the reads of
its queue, and a write-queue packet for that queue is dropped until the rewind is written. A read that has
started to take its slots is never dropped, because slots are taken only when all of them are free. The
context cache stops taking lookups, waits until every reference count and pending list is empty, writes each dirty way back to the old
base, invalidates every way and then loads the new base. The host interface takes no further packet until
this is done.

Size
----

The block is planned at about 95,000 placed cells with ``NUM_QUEUES`` at 256, and its cell ceiling is twice
that, 190,000 cells. The first estimate of 50,000 cells left out the per-queue indices and flags of the
send-queue table, the reference counts, flags and sequence numbers of the context cache, and the
per-destination lists of the pending table. With the logic that reads and loads them, these structures take
about 58,000 of the 89,290 cells of the netlist of the first RTL freeze. The table counts that netlist. The
stop of unissued reads at a disable or a set-context-base packet added 1,324 cells, in the prefetcher, the
context cache and the send-queue table (90,614 cells).

The table counts by unit. A logic cell is counted to the unit whose registers both feed it
and take its result, or else to the one unit that it reaches, which leaves 423 cells between units and ports.

.. list-table::
   :header-rows: 1

   * - Unit
     - Per-entry state
     - Flops
     - Clock gates and macros
     - Logic cells
     - Logic on the per-entry state
     - Cells
   * - Send-queue table
     - 256 queues of 21 index bits (producer index, release offset, enabled) behind a clock gate each, and
       of three flags (work, in flight, blocked)
     - 6,444
     - 258
     - 9,808
     - 9,280
     - 16,510
   * - Context cache
     - 128 entries of a 24-bit sequence number behind a clock gate each, a 7-bit reference count and five
       flags, and 32 sets of six replacement bits
     - 5,623
     - 131
     - 16,595
     - 14,780
     - 22,349
   * - Pending table
     - 128 lists of an 8-bit head, an 8-bit tail, a 9-bit count and a nonempty flag, and 256 free bits
     - 3,642
     - 4
     - 19,107
     - 19,066
     - 22,753
   * - Descriptor buffer
     - 64 slot positions of 30 bits behind a clock gate each and seven flags
     - 2,637
     - 68
     - 11,065
     - 10,180
     - 13,770
   * - Prefetcher
     - Four read entries of 106 bits (124 with the stop of unissued reads)
     - 1,327
     - 12
     - 4,287
     - 1,743
     - 5,626
   * - Dispatcher
     - Output register and three holding places of 256 bits
     - 1,082
     - 0
     - 3,828
     - 3,807
     - 4,910
   * - Host interface
     - Eight doorbell FIFO entries of 65 bits
     - 741
     - 0
     - 2,159
     - 2,021
     - 2,900
   * - Reset synchronizers, logic between units
     -
     - 22
     - 0
     - 450
     -
     - 472
   * - Frozen netlist
     -
     - 21,518
     - 473
     - 67,299
     -
     - 89,290

Only the send-queue table grows with ``NUM_QUEUES``. Its per-queue flops, clock gates and logic come to about
61 cells a queue at 256 queues. Above 256 queues the fetch indices also move from the second state memory
into flops, at 16 bits and one clock gate a queue.

Placement adds about 7,500 cells to the netlist, of which about 6,000 are buffers from the repair during
timing-driven global placement, about 1,000 are port buffers and 392 are tie cells beside their loads. Run
``flow-4`` placed 96,748 cells, and run ``place-9`` placed 94,950 from an earlier synthesis of the same RTL
that merged equal registers. The clock tree and hold repair add about 5,000 cells more (102,176 in run
``flow-4`` after the repair on the global-route wires, 103,983 in run ``flow-3`` after the repair after the
tree), which leaves the block well under the ceiling.

Floorplan
---------

The block is a strip about four times as long as it is tall, with the host DMA block to the north and the
transport engine to the south. At 52% starting utilization the synthesized cells of the planned size, about
14,900 um2 once the flops take their scan twins, and the 3,670 um2 of macros give a core of about
377 x 94.5 um. The outline was recomputed from each trial synthesis by the floorplan script until RTL freeze,
which fixed it (see RTL freeze below).

.. code-block:: text

    north:   db_*          dma_req_*         dma_rsp_* (slice k above bank k)
           +----------------------------------------------------------------+
    west   | CD0 |   tag   | D0 D1  D2 D3 |    prefetcher     | SQ0 | SQ1 |  east
    ctx_*  | CD1 | refcnt  | dispatcher   |  send-queue table | host intf.  |  clk, rst_n
           |     | P0 P1 P2 P3 (pending)  |   (per-queue flops, scheduler)  |  scan_*
           +----------------------------------------------------------------+
    south:          tx_cpl_*   tx_desc_* (slice k below bank k)

The context data memories (CD) lie at the west end beside the context port. The tag memory, reference counts,
pending interlocks and dispatcher form the middle, with the four pending banks (P) along the south edge near
the completions. The descriptor banks (D) stand along the north edge so that each 64-bit slice of the DMA
response and of the output runs straight north and south through its own bank. The send-queue table, the
largest logic, fills the east half, with its state memories (SQ) at the east end and the host-interface FIFO
near the doorbell pins. Macro pins face the logic that uses them, and each macro keeps a channel for its pins
and hold buffers. The floorplan script finds the macros by name and derives every position from the core
outline.

Rails are on M1 and M2, straps on M5 and M6 over the core and on M5 over the macros' M4 supply pins, and M7
and M8 straps carry the supply to the block's pins on M8. Signals use M1 to M7. The clock enters at the east
edge and runs west on a balanced trunk with taps along the strip. The memories' clock pins hang on the
register tree.

RTL freeze
----------

The RTL is frozen at the sources of commit 09fec73 (``rtl/`` and ``design.json``, unchanged since). Its
netlist is the synthesis of those sources by ``flow/synth.tcl`` with every register kept as written:
89,290 cells, 21,518 flops and 460 clock gates, with 13,150 um2 of cells (14,860 um2 once the flops take
their scan twins). Synthesis repeats it exactly (SHA-256 of ``build/flow/synth.v`` begins 9029fef9). At 52%
starting utilization that netlist and the 3,670 um2 of macros give the frozen outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 377.136 x 94.50 um (6,984 sites by 350 rows), 35,639 um2
   * - Die
     - 381.456 x 98.82 um, with 2.16 um from the core to each die edge
   * - Starting utilization
     - 52.0%

``flow/settings.tcl`` holds the outline in rows and sites, so the floorplan no longer follows the netlist.
Later RTL changes need a reason from a report, a review finding or a failing test, and are recorded in
``runs/``. The freeze gate was met by this RTL with the earlier synthesis (run ``place-9``: -26.7 ps at
1,111 ps). Sign-off's comparison of the netlist with the RTL, run on the netlist after scan insertion,
passed with the registers kept, and failed without it (the record of run ``flow-3``).

Power
-----

For static IR analysis each 256x64 or 128x64 macro is taken at 3 mW and each smaller one at 1.5 mW at
900 MHz, 31.5 mW for the 13 macros. These figures are estimates. The drop limit is 3% per rail for this
level, which is its share of the chip's budget.
