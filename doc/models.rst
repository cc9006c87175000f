Protocol models
===============

The context cache and the pending table are model-checked before their RTL is written. Two Murphi
models cover them. The first, ``model/ctx_port.m``, follows the messages of the context port and the
life of a cache way through lookup, fill, writeback, dispatch and completion, one event at a time. The
second, ``model/pipeline.m``, follows the lookup, dispatch and completion pipeline cycle by cycle, with
single-port memories that have one cycle of read latency. Both are checked exhaustively by rumur at the
smallest size at which requests collide.

You run both from the repository root:

.. code-block:: sh

   make -f model/model.mk model            # both models, pass or fail for each
   make -f model/model.mk model-mutants    # each check must catch its broken rule

The ``model`` target generates each checker with rumur (2 threads), compiles it with ``gcc -O2 -mcx16``,
and runs it with a time-out of 300 s. It prints ``PASS`` only when the checker exits cleanly with
rumur's ``No error found``, and exits non-zero on any error, uncovered ``cover`` statement, compile
failure or time-out. Logs and checkers go to ``build/model/``. Each ``cover`` statement in the models
must be reached, so a collision that the model was built to exercise cannot silently drop out.

Measured results
----------------

The figures below are from rumur 2025.02.02 with 2 threads on the shared build machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``ctx_port``
     - 1,395,288
     - 8,294,476
     - 62 s to 161 s
     - no error, every cover reached
   * - ``pipeline``
     - 79,120
     - 953,600
     - 19 s to 21 s
     - no error, every cover reached

The ``ctx_port`` exploration itself takes about 58 s. The rest is spent proving the two liveness
properties, and that part varied from a few seconds to about 100 s between runs as the load on the
machine changed. The slowest run still stayed well inside the 300 s time-out.

Context port model
------------------

What it contains
~~~~~~~~~~~~~~~~

The model has one set of two ways, three contexts, and three send queues whose destination software
may rewrite while the queue is idle, so that several queues share one context and a queue can move to
a context that is not cached. Each queue holds at most two descriptors between its doorbell and its
dispatch, at most one of them held. The buffer has three slots, at most two of them held. The pending
table has two entries. The request channel holds two requests and serves them in order, and the memory
behind it answers each fill with the value that the requests ahead of it left.

Software rings doorbells with and without hold, releases, and rewrites idle queues. A ghost flag lets
software stop at any moment, and it resumes only once all released work is done. A lookup hits or
misses. A miss takes an invalid way first, otherwise any evictable way, which covers every state of
the replacement bits. A dirty victim is written back, then the new context is filled. Dispatch stamps
the sequence number and advances it, and a completion retires the head of the way's pending list. A fill
response that arrives while no fill is outstanding, or for a way that is not filling, is an error.

A sequence number is kept as its lag behind the destination's next number, modulo 3, in every copy:
the cache flops, memory, the writeback register, the channel and the fill response. A dispatch requires
lag zero and then ages every other copy of that context by one. This keeps the absolute numbers out of
the state while checking the same property.

What it checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - A context lives in at most one way
     - invariant
   * - Every buffered descriptor points at a way that holds its own context
     - invariant
   * - The reference count of a way equals its buffered descriptors
     - invariant
   * - A way with pending descriptors stays valid (never filling, never invalid)
     - invariant
   * - Only the fill tracker's way is filling, and a filling way is never dispatched from
     - invariant and guard
   * - The latest sequence number of every context is in the cache when it is valid, or otherwise
       is what a fill would return after every queued request (writeback, then refill)
     - invariant
   * - A clean way matches memory
     - invariant
   * - Per destination, sequence numbers leave consecutively
     - assertion at dispatch
   * - Held descriptors sit only on pinned ways, and one way always stays free of held descriptors
     - invariant
   * - No unexpected fill response
     - error in the response rule
   * - No state without a way forward
     - rumur deadlock check
   * - With software stopped, all released work can still finish
     - liveness
   * - All posted work can finish
     - liveness

The covers confirm that a fill waits behind a writeback, that held misses happen, and that held hits
are turned away by each of the two held rules. A one-off run of a copy of the model with a ghost
register of the last context written to memory (not kept) confirmed that a refill of the context
written back last is reached, 161,772 times in 2,747,198 states.

What it leaves out
~~~~~~~~~~~~~~~~~~

DMA latency and per-queue order are left out, so a fetched descriptor is buffered at once. Reads carry
one descriptor, so a hit adds one to the reference count. Other sets, the replacement bits, the
context base, reset, queue disable, invalid completions and the destination fields of the context word
are not modelled. Port handshakes are abstracted to the interleaving of rules, which lets every
request and response wait any number of steps.

Pipeline model
--------------

What it contains
~~~~~~~~~~~~~~~~

The model has one set of two ways, three contexts, two descriptor slots and three pending entries in
two banks (bank = index mod 2, so entries 0 and 2 share bank 0). With three entries in two banks, an
allocation outside the tail's bank can fail, which is the collision that matters. Each rule is one
clock cycle with one choice of inputs: a lookup of any context or none, a completion naming any index or
none (valid, stale and duplicate completions alike), a fill response, and the replacement choice on a
miss. The tag memory powers up with any contents. A fill may return on any cycle after its miss,
including the next one. The model contains the tag memory, the way state, reference counts,
per-way head, tail and count, the free bitmap, the two pending banks, and every pipeline register.

What it checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - A context lives in at most one way, and every buffered descriptor points at its own context
     - invariant
   * - The reference count equals the buffered descriptors of the way, and never underflows
     - invariant and assertion
   * - Every list, walked through the banks from its head, equals the order in which its descriptors
       were dispatched, and its tail and count agree
     - invariant
   * - Every pending entry is exactly one of free, allocated in D2, or listed once
     - invariant
   * - A completion retires only the oldest descriptor of its destination, and a completion naming
       the oldest is never ignored
     - assertions in C1
   * - The two writes of a dispatch never meet in one bank
     - assertion in D2
   * - No victim has buffered or pending work
     - assertion at victim choice
   * - All work can drain
     - liveness, and the rumur deadlock check

Its covers confirm that each collision is reached: an allocation that waits for an entry outside the
tail's bank, a completion read that waits for a dispatch write, the link write passed to a completion
read and to a retiring tail, a dispatch and a retirement on one list in one cycle, an ignored completion,
a miss without a victim, a hit on the way whose tag is being written, a hit followed at once by a lookup
of the same context, and a hit and a dispatch on one reference count in one cycle.

What it leaves out
~~~~~~~~~~~~~~~~~~

Writebacks, hold and release, the fill request, other sets, beat 1, sequence numbers, the DMA side and
``tx_desc_ready`` are not modelled. The context port model covers writebacks, holds and sequence numbers.
Reads carry one descriptor.

Pipeline timing
---------------

This is the pipeline that the model follows. You should build the RTL to the same table. Stages are
named by their cycle. Memory reads are presented in one cycle and their data is used in the next.
Every decision uses the register values at the start of the cycle, unless a bypass is named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reads
     - Writes
     - Bypass and stall
   * - L0 lookup
     - tag memory (set)
     - L1 register
     - Waits while the tag memory is written (L2 of an earlier miss). Needs a free slot beyond the one
       that L1 holds
   * - L1 compare
     - tag data from L0, valid and filling flops, reference counts, list counts
     - hit: reference count plus the descriptor count. Miss with a victim: way state to filling, fill
       tracker, tag-write register
     - The way named by the tag-write register compares against that register's context instead of the
       tag data read in L0
   * - L2 tag write
     -
     - tag memory (new tag of the victim)
     - Takes the tag memory port, so L0 waits one cycle
   * - D0 pick
     - slot state, way state
     - D1 register
     - Picks only when D1 is empty at the start of the cycle, so one dispatch takes at least two cycles
       and D1 never meets D2
   * - D1 read
     - descriptor bank (beat 0), context data memory, free bitmap, tail and count of the way
     - free bitmap (index taken), D2 register
     - Stalls without reading while no free index lies outside the tail's bank (only when the list is not
       empty). Also stalls in a cycle in which the fill tracker writes a fill into the context data memory or
       reads a victim from it for a writeback
   * - D2 stamp
     - sequence number flops
     - beat 0 output register, sequence number plus one, reference count minus one, pending bank of the
       new index ({way, no next}), pending bank of the old tail (next pointer), head if the list was
       empty, tail, count, slot freed
     - The two writes always fall in two banks. Reference count: hit and dispatch together net to zero
   * - C0 read
     - pending bank of the named index
     - C1 register
     - If D2 writes that bank for another entry, C0 waits one cycle. If D2's link write is to the named
       entry itself, C0 takes {dispatching way, new index} instead of the read
   * - C1 retire
     - free bitmap, head and count of the entry's way
     - head to next, count minus one, index freed
     - If D2's link write in the same cycle is to the retiring entry, next is D2's new index. Ignored
       unless the index is allocated, its way's list is not empty and the index is its head

A list's head, tail and count change in one cycle for a dispatch and a completion together: the count
is unchanged, the head follows the completion (with the bypass above) and the tail is the new index.
A freed index can be allocated from the next cycle on. The completion port takes a new completion in
any cycle in which C0 is empty or moves on. The L1 reference count update is one add-subtract with zero
detect in a single cycle, which the back-to-back hit cover exercises.

Decisions
---------

The interface specification leaves the following open. Each is a decision, and the models check it unless
the item says otherwise.

#. One miss is served at a time. The fill tracker is busy from victim choice to the fill response, and
   it sends the writeback, when the victim is dirty, before the fill. This meets the one fill in flight
   of the specification (section Context port), and a refill always finds its writeback ahead of it in
   the in-order channel.
#. The victim's tag is replaced at victim choice, and its sequence number is copied into the writeback
   register. From then on the old context misses and the new one hits and waits for the fill.
#. The per-destination head, tail and count are held per cache way, not per context number. A way with
   a pending list is never evicted, so the list always belongs to the context in that way.
#. A held fetch that hits is treated as taking a way. It may not add a reference to the last evictable
   way of the set.
#. A held fetch may also not bind the last way of the set that carries no held descriptor. Each way has
   a held bit, set when a held fetch binds to it and cleared when its reference count returns to zero.
   This is stricter than section Context cache of the specification, and it is the fix of the first
   counterexample below. Note that it can delay the prefetch of held descriptors, and the 10-cycle
   bound of section Rate and latency presumes that they are buffered.
#. The sequence number and dirty bit are flops. Dispatch sets the dirty bit, and only a dirty victim
   is written back.
#. A fill response with no fill outstanding is a protocol error, which the RTL should flag.
#. The tag memory is written in the cycle after the miss, and the compare takes the written tag by
   bypass. This is the fix of the second counterexample below.
#. The fill response is taken into a register as soon as it is valid, and the fill tracker writes it into
   the context data memory in the next cycle. The memory is single-port, so D1 waits in that cycle and in
   the cycle in which the tracker reads a dirty victim for its writeback. D1 reads at most every second
   cycle. The pipeline model still holds the fill response off while D1 reads the memory, so it does not
   check this decision.
#. A pending entry holds the way and the next index. The new entry is written with no valid next, and
   the count tells where a list ends.
#. A completion read waits one cycle when D2 writes its bank for another entry. The specification states
   only that the link write wins over the read of its own entry.
#. The pending index is allocated in D1, not D0, so that the pick does not wait on the free bitmap.

Counterexamples
---------------

Held descriptors pin every way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With only the rule that a held fetch never takes the last evictable way, the context port model
deadlocked with software stopped. Queue 0 staged a held descriptor for context 0, which missed into way
0 while both ways were evictable. Queue 1 fetched a released descriptor for context 1 into way 1, then a
held one that hit way 1, which was not evictable at that moment. The released descriptor of queue 1 was
dispatched and completed, leaving way 1 pinned by the held one. A released doorbell on queue 2 for
context 2 then found no evictable way, and nothing but software could free one. The per-way held bit of
decision 5 removed it. The case is ``tests/cases/model_held_pin.txt``, and the mutant ``no_held_pin``
brings it back.

Stale tag after a miss
~~~~~~~~~~~~~~~~~~~~~~

The first version of the pipeline model had no bypass on the tag memory. A lookup that read the tag
memory in the cycle of an earlier lookup's miss compared against the victim's old tag. In the trace,
two lookups of context 0 came back to back; the first missed into way 1, the second still saw way 1's old
tag, missed as well, and context 0 was filled into way 0 too. A lookup of the victim's old context at
that point gets a false hit on the way being refilled. The L1 compare now takes the tag-write
register for its way (decision 8). The case is ``tests/cases/model_stale_tag.txt``, and the mutant
``no_tag_bypass`` brings it back.

Broken rules
------------

Each model was run once with one rule broken, to show that its checks fail. The ``model-mutants``
target repeats these runs from sed edits in ``build/model/mutants/`` and passes only when each broken
model fails on the expected property. The models in the repository are not changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Model
     - Broken rule
     - Caught by
   * - ``no_pending_interlock``
     - ctx_port
     - eviction ignores the pending list
     - invariant: pending descriptors keep their way resident
   * - ``no_held_pin``
     - ctx_port
     - held bit rule and its invariant removed
     - deadlock
   * - ``no_tag_bypass``
     - pipeline
     - no tag-write bypass in L1
     - invariant: a context lives in at most one way
   * - ``no_link_bypass``
     - pipeline
     - no bypass of the link write to the retiring tail in C1
     - invariant: pending lists follow dispatch order
   * - ``tail_bank_allocation``
     - pipeline
     - new index allocated in any bank
     - assertion: two writes to one pending bank

The ``no_link_bypass`` trace is the case that the bypass exists for. With entry 0 the only entry of
way 0, a completion of entry 0 read the bank in the cycle before a dispatch linked entry 1 behind it.
The completion retired entry 0 with no next pointer, so the head was lost while the count still showed
entry 1. The case is ``tests/cases/model_link_bypass.txt``.
