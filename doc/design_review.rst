Symi-DE plan review
===================

The plan was reviewed before any design work against the requirements alone. Each finding below was shown
with a failing case worked through the plan. The plan carries the fix, and the last column names the test
or run that covers it. A finding whose test has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A doorbell (q, PI 4) issues a read of 0 to 3. A hold doorbell (q, PI 8) arrives before the response,
       and a per-queue hold bit would keep 0 to 3 waiting for a doorbell that software may never send
     - serious
     - A per-queue release index, set by every doorbell without hold. A slot is eligible only below it, and
       the release index never moves back
     - bench run ``test=release_hold`` (passes)
   * - 2
     - 64 queues each stage one held descriptor and fill every slot, or four held destinations pin every way
       of one set, and released traffic then waits on software
     - serious
     - At most four descriptors fetched beyond a queue's release index and at most 8 held slots (32 until
       case 16). A held read never takes a set's last way that is not marked held. Lookup comes before slots are taken, and a miss with
       no victim passes the queue over instead of stalling
     - bench run ``test=held_starve`` (passes), model ``ctx_port`` (passes)
   * - 3
     - Tags 5 (descriptors 0 to 3) and 6 (4 to 7) of one queue. Tag 6 returns first, and descriptor 4 would
       leave before 0
     - serious
     - Each slot records its predecessor in the same queue and waits until it has left
     - bench run ``test=reorder``, which also reorders reads of one queue (passes)
   * - 4
     - One deep queue with a 300 ns host read gives one descriptor every 4.4 cycles, because 64 slots cover
       only 128 cycles at the required rate
     - serious
     - The interface specification states the rate for a DMA round trip of at most 100 core cycles with
       cached contexts
     - bench runs ``test=workload`` and ``test=one_queue``, both at an exact 100-cycle round trip (2.0, pass)
   * - 5
     - A destination with one pending entry t. A dispatch writes t.next in the cycle in which the completion
       of t reads it from the same single-port bank, and the new entry drops out of the list
     - minor
     - The link write wins, with a bypass to the completion. A new entry is allocated outside the tail's bank
     - model ``pipeline`` (passes), bench run ``test=cpl_b2b`` (passes)
   * - 6
     - ``db_ready`` is high as the host reset asserts. The beat is accepted and the FIFO flush drops it
     - serious
     - Every ready and valid output is gated by its domain's internal reset, and ``db_ready`` also by the
       core reset synchronized into the host domain
     - bench runs ``test=core_reset`` and ``test=host_reset`` (pass)
   * - 7
     - With ``scan_en`` at 0 no chain hop is timed, and with ``scan_en`` at 1 the clock gate passes no edge
       in OpenSTA, so one SDC per mode leaves shift hold or gated registers untimed in the flow
     - minor
     - One flow SDC with both clocks and ``scan_en`` and ``test_mode`` free. One SDC per mode for sign-off
     - sign-off on run ``flow-9`` timed both modes at every corner: hold +7.9 ps at the slow corner and
       +3.4 ps at the fast corner in both modes (passes)
   * - 8
     - Revision B may touch 5% of the instances and so adds at most five points of SLVT. A revision A held
       to 20% SLVT cannot also carry a 40 ps margin
     - serious
     - Revision A repaired with about 40 ps of margin at about 28% SLVT, and the freeze gate taken at
       1,111 ps
     - freeze gate met at 1,111 ps on the first freeze's netlist (run ``place-9``, -26.7 ps). On the mended
       RTL (run ``flow-9``) setup read +60.5 ps at global route but +11.7 ps routed and extracted, at 3.2%
       SLVT, so the 40 ps margin was not kept once routed. Revision B still closed 1,111 ps with 412 SLVT
       twins (3.6% SLVT, run ``rev-b-3``)
   * - 9
     - 384 queues rung once each to destinations that thrash one set need a dispatch read, a writeback read
       and a fill write of the context memory per descriptor, three accesses in two cycles
     - serious
     - The rate is stated for cached contexts and the miss rate separately. The macro types are fixed by the
       requirements, so a two-port context memory was not adopted
     - bench run ``test=thrash`` (passes)
   * - 10
     - A west-edge register 56.5 ps from the mean arrival passes at 1,149 ps and fails at 1,111 ps, and no
       ECO may change the tree
     - minor
     - Revision A's tree keeps port registers within 45 ps of the mean at every corner, and port registers
       are not behind clock gates
     - ``make check-skew`` on run ``flow-9``'s final database: -48.4 ps at the slow corner on 28 of 1,496
       port registers, -30.5 ps at the fast corner, so the 45 ps margin is missed (open, listed in
       ``signoff/pending`` as ``port_register_window``). Sign-off's window passes at both periods (45.7 ps
       against 55.55 ps at 1,111 ps)

Also checked and found sound: the 10-cycle count (at most nine, provided that the FIFO entry is the
doorbell's port register), the one-cycle reference count and sequence number loops at the slow corner, the
scheduler's in-flight mask, the macro area against a 324 x 81 um core at 52%, macro stacks against the 81 um
height, and the pin count of the west edge.

Second review
-------------

A second reading of the plan against the requirements found the cases below. Each is settled in the
interface specification, and the last column names the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 11
     - Sixteen DMA reads, a context fill and completions are outstanding when ``rst_n`` alone is asserted.
       After the reset a new read reuses tag 0, and the old tag 0 response, or an old fill or completion,
       would be taken as the answer to the new request
     - serious
     - The tags and pending indices restart from reset, so the DMA, context and transport sides are reset
       with the core and discard everything they hold before ``rst_n`` rises
     - bench run ``test=core_reset``, with reads, a fill and completions outstanding (passes, and passed before the other fixes)
   * - 12
     - Three ways of a set are held, and the fourth serves queue A's released traffic for context X. A hold
       doorbell on queue B, also bound to X, hits and pins the last way, and queue C's released work for
       context Y in that set then waits on software. A read that spans the release index does the same
     - serious
     - A held read never binds the last way of its set that is not marked held, by a hit or as a victim, and
       a read of released descriptors ends at the release index
     - bench run ``test=held_starve``, and a check in every run that no read spans the release index (passes since 8c0dd24)
   * - 13
     - ``db_ready`` closes only after the core reset has crossed into ``host_clk``, so a doorbell taken in
       between is lost, and a core reset shorter than a ``host_clk`` period resets the read pointer alone
       and replays old FIFO words
     - serious
     - A reset at either port clears both FIFO pointers in one latched handshake. ``db_ready`` closes
       first and opens last
     - bench runs ``test=core_reset`` (one-cycle pulses of ``rst_n`` at four phases) and ``test=host_reset`` (passes since 8c0dd24)
   * - 14
     - A queue with descriptors 10 to 13 staged is disabled. Either unreleased work is sent, or four slots
       and a reference stay taken for good, and a later doorbell on a new ring releases the old descriptors
     - minor
     - Disabling releases everything posted, so the buffered descriptors leave and return their slots and
       references. A write-queue packet, taken only while the queue is disabled, clears the indices
     - bench run ``test=config`` (passes, and passed before the other fixes)
   * - 15
     - Context 5 is cached and dirty under base A when the base is set to B. Later hits use the old entry,
       and its eventual writeback lands in table B
     - serious
     - A set-context-base packet drains the cache, writes dirty contexts back to the old base and
       invalidates every way before the new base applies
     - bench run ``test=config``, with base changes after traffic and during it (passes since 8c0dd24)
   * - 16
     - Eight queues stage four descriptors each and hold 32 slots. The other 32 slots cover only 64 cycles
       at the required rate, so released traffic with a 100-cycle round trip runs at one descriptor in over
       three cycles
     - serious
     - At most 8 held descriptors in all, so 56 slots cover 112 cycles at the required rate
     - bench run ``test=held_rate`` (2.0 cycles per descriptor at an exact 100-cycle round trip, passes since 8c0dd24)
