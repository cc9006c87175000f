Symi-DE interface specification
===============================

Symi-DE is the descriptor engine for extended reliable connections (XRC) in one port of the host adapter.
Software rings a doorbell for a send queue, the engine prefetches the queue's 64-byte descriptors from host
memory, binds each descriptor to the transport context of its destination, and hands it to the transport
engine. Many send queues share one context per destination. This document states what you see at the
ports, fully enough to build a testbench or a model from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 870 MHz (revision A) or 900 MHz (revision B)
   * - ``host_clk``
     - in
     - Doorbell stream clock, 500 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion at the port
   * - ``host_rst_n``
     - in
     - Host-interface reset, active low, asynchronous assertion at the port
   * - ``test_mode``
     - in
     - Scan test mode. Hold at 0 in functional use
   * - ``scan_en``
     - in
     - Scan shift enable. Hold at 0 in functional use
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs, 15 chains on ``clk`` and chain 15 on ``host_clk``
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs

Each reset passes through a synchronizer in its own domain. The domain is in reset while that internal
reset is asserted. Both clocks must run during reset.

The doorbell FIFO spans both domains, so a reset at either port clears it on both sides in one handshake and
its two pointers are always cleared together. The domain whose reset port falls completes no transfer at its
ports on or after the third rising edge of its clock that follows the fall, and asks the other domain to clear
its side of the FIFO. The request is latched, so a low pulse that a single rising edge samples starts the
whole sequence. The other domain answers once its side is cleared, and the requesting domain then clears its
own state. It leaves reset only when its reset port has risen and the answer has ended. ``db_ready`` is closed
before any state is cleared and opens last. Each domain leaves its reset whatever the other reset port does,
so the core leaves reset while ``host_rst_n`` is held low. ``db_ready`` stays low until both domains are out
of reset.

All other ports belong to one domain. A valid or ready output is low in every cycle in which its domain is in
reset, so no transfer completes at a port while the logic behind it is in reset. Once raised,
``dma_req_valid``, ``ctx_req_valid`` and ``tx_desc_valid`` stay high, with their data unchanged, until the
transfer, unless ``rst_n`` falls. A transfer that you offer in the first cycle after the internal reset ends
is taken normally.

Doorbell stream
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``db_valid``
     - in
     - Word valid
   * - ``db_ready``
     - out
     - Word accepted when high together with ``db_valid`` on a rising ``host_clk`` edge
   * - ``db_data[63:0]``
     - in
     - Packet word
   * - ``db_last``
     - in
     - Last word of a packet

The stream carries packets of one or two 64-bit words. The first word is the header. Packets take effect in
the order in which they arrive, each within 32 core cycles of the ``host_clk`` edge that accepts its last
word, or, behind a set-context-base packet, of the end of that packet's drain. A packet whose length differs
from its opcode's length, or whose opcode is not listed, is dropped whole. A packet that names a queue at or
above ``NUM_QUEUES`` is dropped.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:57
     - reserved, ignored
   * - 56
     - hold (doorbell only, ignored in other packets)
   * - 55:41
     - reserved, ignored
   * - 40:32
     - queue number
   * - 31:16
     - reserved, ignored
   * - 15:0
     - producer index (doorbell only, ignored in other packets)

.. list-table:: Packets
   :header-rows: 1

   * - Opcode
     - Packet
     - Words
     - Effect
   * - 1
     - Doorbell
     - 1
     - Sets the queue's producer index. Without hold, also sets its release index to the producer index
   * - 2
     - Set context base
     - 2
     - The second word is the byte address of context 0 in host memory. Bits 3:0 are taken as zero. See
       Changing the context base
   * - 3
     - Write queue
     - 2
     - The second word is the queue's state word. The producer, release and fetch indices are cleared
   * - 4
     - Enable queue
     - 1
     - The queue may prefetch
   * - 5
     - Disable queue
     - 1
     - The queue stops prefetching, and its release index is set to its producer index

Changing the context base
~~~~~~~~~~~~~~~~~~~~~~~~~~

A set-context-base packet pauses prefetching. Reads that the DMA read port has not yet presented, other
than one already being issued, are dropped and made again after the new base applies, while a read already
presented stays until it is taken. The packet then waits until no read is in flight and no descriptor is buffered or pending. The engine then writes every cached context whose sequence number has moved since its
fill back to the old base, invalidates every way, and applies the new base. The doorbell stream is held
meanwhile, so completions for every dispatched descriptor must return before later packets take effect. You
need not disable the queues first. Held descriptors are an exception, because the doorbell that would
release them waits behind the packet. Release them, or disable their queues, before you send the packet,
since otherwise the drain never ends and only a core reset clears it.

Queue packets
~~~~~~~~~~~~~

A write-queue packet is dropped while the queue is enabled. Reads that a queue issued before a write-queue
packet are not affected, and their descriptors leave with the ring index and destination that they were
fetched with. A write-queue packet that arrives within 16 core cycles of the disable of its queue may find a
read still being issued, and is then dropped whole. Outside that window the packet takes effect. After reset every queue is disabled with all indices at
zero, its state word is unknown until written, and the context base is zero. The queue field of a
set-context-base header is ignored.

.. list-table:: Queue state word
   :header-rows: 1

   * - Bits
     - Field
   * - 41:0
     - Ring base address, bits 47:6 (descriptors are 64-byte aligned)
   * - 45:42
     - Ring size as a power of two, from 1 (2 descriptors) to 15 (32,768). 0 reads as 1
   * - 61:46
     - Destination context number
   * - 63:62
     - reserved, ignored

Indices are 16-bit counters that wrap. The ring slot of index ``i`` is ``i`` modulo the ring size, at byte
address ``base + 64 x slot``. Software never posts more descriptors than the ring holds.

Release and hold
~~~~~~~~~~~~~~~~

Each queue keeps three indices: the producer index from doorbells, the release index and the fetch index.
Descriptors from the fetch index up to the producer index are waiting to be fetched. A descriptor below the
release index is released and may be dispatched. A descriptor at or beyond the release index is held. It
may be fetched and buffered, but not dispatched.

A doorbell with hold advances only the producer index, which stages descriptors for a later release. The
release index never trails the producer index by more than 15. A hold doorbell that would leave it further
behind moves the release index up to 15 below the new producer index. A doorbell without hold releases
everything up to its producer index. A doorbell that repeats the current producer index without hold only
releases.

Disabling a queue releases everything that has been posted, so its buffered descriptors and those of its
reads in flight still leave, and their slots and context references return as they do. A read of the queue
that the DMA read port has not yet presented is dropped, unless it is being issued within the 16 core cycles
of section Queue packets. Descriptors that were posted but not read wait in the ring, and the fetch index
points at the first of them. A later write-queue packet clears the indices, so they are
never fetched, and the next doorbell counts from zero in the new ring.
Doorbells to a disabled queue update its indices, and prefetching resumes when the queue is enabled.

DMA read port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dma_req_valid``
     - out
     - Read request valid
   * - ``dma_req_ready``
     - in
     - Read request accepted
   * - ``dma_req_addr[63:0]``
     - out
     - Byte address of the first descriptor, 64-byte aligned
   * - ``dma_req_count[1:0]``
     - out
     - Number of descriptors minus one (one to four)
   * - ``dma_req_tag[5:0]``
     - out
     - Tag, unique among reads in flight
   * - ``dma_rsp_valid``
     - in
     - Response beat valid
   * - ``dma_rsp_ready``
     - out
     - Response beat accepted
   * - ``dma_rsp_data[255:0]``
     - in
     - Response beat, 32 bytes
   * - ``dma_rsp_tag[5:0]``
     - in
     - Tag of the read that the beat answers
   * - ``dma_rsp_last``
     - in
     - Last beat of the read
   * - ``dma_rsp_err``
     - in
     - Host read error on this beat

A read covers one to four consecutive descriptors of one queue and never crosses the end of the ring. Its
response is two beats for each descriptor, in address order, with ``dma_rsp_last`` on the final beat. Beat 0
of a descriptor holds its bytes 0 to 31 (byte ``n`` in bits ``8n+7:8n``) and beat 1 its bytes 32 to 63. No
beat of another read comes between the beats of one read, though idle cycles may. Reads may complete in any
order. A descriptor with ``dma_rsp_err`` on either beat is still dispatched, with its error bit set.

The engine has at most 64 reads in flight and at most 64 descriptors buffered, and up to four more may be
on their way from the buffer to the port. It fetches at most four descriptors beyond a queue's release index,
and it holds at most 8 held descriptors in all, so that at least 56 slots are left for released
descriptors. A read never spans the release index: it holds only released or only held descriptors, and a
read of released descriptors ends at the release index. One queue may have many reads in flight, so a single
queue alone can reach the full rate. Among queues with work, prefetching is round-robin in two levels. The
groups of 16 queues (queue number bits 8:4) take turns, and within a group its queues take turns. A queue is
passed over from its pick until its read is granted its context, and a group while each of its queues with
work is passed over, so a queue's share of the reads is not fixed.

Context port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ctx_req_valid``
     - out
     - Request valid
   * - ``ctx_req_ready``
     - in
     - Request accepted
   * - ``ctx_req_write``
     - out
     - 1 for a writeback, 0 for a fill read
   * - ``ctx_req_addr[63:0]``
     - out
     - Byte address, context base plus 16 times the context number
   * - ``ctx_req_data[127:0]``
     - out
     - Writeback data
   * - ``ctx_rsp_valid``
     - in
     - Fill data valid
   * - ``ctx_rsp_ready``
     - out
     - Fill data accepted
   * - ``ctx_rsp_data[127:0]``
     - in
     - Fill data

Each fill read gets exactly one response, and responses come back in request order. A writeback gets no
response. The memory behind the port must complete requests in order, so a fill that follows a writeback of
the same context returns the written data. The engine keeps at most one fill in flight. ``ctx_rsp_ready`` is
high from the cycle in which a fill request is presented until its response is taken.

.. list-table:: Context word
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Next message sequence number
   * - 127:24
     - Destination fields, copied into every descriptor for this destination

Context cache
~~~~~~~~~~~~~

The engine caches 128 contexts, four ways in each of 32 sets. The set is bits 4:0 of the context number. A
cached context is looked up when its queue is prefetched, before the read is issued. Its reference count
then counts its buffered descriptors, and its pending list holds its dispatched descriptors that are not yet
completed. A context is evicted only when both are empty. An evicted context whose sequence number has moved
since its fill is written back before its way is filled again.

A miss takes a free way, or the least recently used evictable way of the set, and fills it. Descriptors bound
to a filling context wait for the fill. A miss that finds no evictable way issues no read. The queue is passed
over until a way of that set becomes evictable, so other queues go on.

Held descriptors must never pin a whole set. A way is marked held while it has a held descriptor bound to
it, and the mark clears when its reference count returns to zero. A read of held descriptors never binds
the last way of its set that is not marked held, whether by a hit or as a victim. It is passed over instead,
and tried again later. A hit on a way that released descriptors of another queue are using counts, so that
way is marked held too.

Each miss costs a context-port read, plus a write when the victim was written to. Fills are served one at a
time. With a fill latency of ``L`` core cycles, from the transfer of the fill request to the cycle in which
its response is valid, every descriptor missing and every victim dirty, the engine still completes one miss
every ``L + 16`` cycles.

Descriptor output and completions
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tx_desc_valid``
     - out
     - Beat valid
   * - ``tx_desc_ready``
     - in
     - Beat accepted
   * - ``tx_desc_data[255:0]``
     - out
     - Descriptor beat
   * - ``tx_desc_last``
     - out
     - Beat 1 of a descriptor
   * - ``tx_cpl_valid``
     - in
     - Completion valid
   * - ``tx_cpl_ready``
     - out
     - Completion accepted
   * - ``tx_cpl_data[63:0]``
     - in
     - Completion

A descriptor leaves as two consecutive beats. Beat 1 is the host's bytes 32 to 63 unchanged. Beat 0 is the
host's bytes 0 to 31 with its low 168 bits replaced as follows.

.. list-table:: Beat 0 as sent
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Pending index, which the completion returns
   * - 31:8
     - Message sequence number from the context
   * - 47:32
     - Destination context number
   * - 56:48
     - Queue number
   * - 57
     - Read error
   * - 63:58
     - zero
   * - 167:64
     - Destination fields, context bits 127:24
   * - 255:168
     - host's bytes 21 to 31, unchanged

Each descriptor of a destination takes the context's sequence number and then advances it by one, modulo
2\ :sup:`24`. The pending index is one of 256 and is unique among descriptors not yet completed. When all
256 are in use, dispatch waits. It also waits while every free index lies in the bank (index modulo 4) of the
newest pending index of the next descriptor's destination.

Completions carry the pending index in bits 7:0. Other bits are ignored. A descriptor may be completed as soon
as its beat 0 has been transferred. A completion retires the oldest uncompleted descriptor of its destination
and must name it. A completion that names a descriptor that is not the oldest of its destination, or an index
that is not in use, is ignored.

Ordering
~~~~~~~~

Descriptors of one queue leave in ring order, and in the order of their reads across a write-queue packet.
Descriptors of one destination leave in the order in which the engine dispatches them, and their sequence
numbers follow that order. Queues of different destinations are independent, so a miss or a held queue does
not delay other destinations. Among descriptors that are ready in the same cycle, the one whose read was
issued first leaves first.

A descriptor is ready when both its beats have arrived, the one before it in its queue has left, its context
is in the cache and filled, and it is released.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Doorbell and prefetch of the same queue in one cycle
     - The prefetch uses the old indices, and the doorbell's descriptors are fetched by a later read
   * - Release and a read of held descriptors in flight
     - The descriptors leave when they arrive, since the release index is compared as they are buffered
   * - Two reads of one queue in flight
     - Their descriptors leave in ring order whatever the order of the responses
   * - Dispatch and completion on one destination in one cycle
     - Both take effect. The new descriptor joins the list behind any that remain
   * - Lookup of a context whose fill is in flight
     - A hit. The descriptors wait for the fill
   * - Hold doorbell while a read of the queue is in flight
     - Descriptors already released stay released, because the release index never moves back
   * - Write-queue packet while the queue is enabled or reading
     - Dropped
   * - Set context base with contexts cached
     - The cache is drained, written back to the old base and invalidated before the new base applies, so
       every later lookup misses and fills from the new table

Rate and latency
----------------

The engine sends one descriptor every two core cycles when the following hold. The contexts in use are
cached, the DMA read round trip from request to last beat is at most 100 core cycles, ``tx_desc_ready`` is
high, and every descriptor is completed within 256 core cycles of its last beat. This holds for any number
of active queues, and while up to 8 held descriptors are buffered.

From a doorbell without hold, on a queue whose held descriptors are buffered and whose context is cached, to
the first beat of its first released descriptor takes at most 10 core cycles without contention. The count
runs from the ``host_clk`` edge that accepts the doorbell to the ``clk`` edge that transfers beat 0, rounded
up to whole core cycles.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears every queue, the context base, the cache, the pending table and the descriptor buffer. The
       doorbell FIFO is emptied on both sides. ``db_ready`` is low from the eighth ``host_clk`` edge after
       ``rst_n`` falls until the core has left reset, and a word offered then is taken within 16 ``host_clk``
       edges after ``rst_n`` rises. ``dma_rsp_ready`` is high in every cycle in which the core's ports are
       open, so its rise marks the end of a core reset. After a pulse of at least four ``clk`` cycles, with
       ``host_clk`` at 500 MHz, it rises at most 17 ``clk`` cycles after ``rst_n`` rises. The DMA, context and
       transport sides must be reset with the core. Each discards every request and completion that it holds
       before ``rst_n`` rises and returns nothing for them afterwards, because the engine's tags and pending
       indices start again from reset. Hold ``rst_n`` low for at least four ``clk`` cycles, so that the
       engine's ports are closed before it rises. A shorter pulse still clears the engine and the FIFO, but a
       transfer at those ports may then complete after ``rst_n`` has risen. Doorbells are taken as soon as
       ``db_ready`` opens. With ``NUM_QUEUES`` at 256, prefetching starts once a walk has cleared the fetch
       indices, 256 core cycles after the core leaves reset plus one for each write-queue packet taken
       meanwhile. With more queues it starts at once
   * - ``host_rst_n`` alone
     - Empties the doorbell FIFO on both sides and drops a partial packet. Core state is kept, and packets
       that had fully crossed take effect. ``db_ready`` is low while the host domain is in reset and opens
       within 16 ``host_clk`` edges after ``host_rst_n`` rises

A reset at either port ends the packet in progress. When ``db_ready`` opens again, the first word offered must
be a header.

Scan
----

In functional use ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is undefined. In test mode the reset
synchronizers are bypassed, so ``rst_n`` and ``host_rst_n`` act directly, and ``scan_en`` high shifts every
chain by one bit per clock.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Range
     - Meaning
   * - ``NUM_QUEUES``
     - 256 to 512
     - Number of send queues
