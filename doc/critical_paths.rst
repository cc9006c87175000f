Symi-DE critical paths
======================

Setup timing of ``symi_de`` is limited by the command path from the host interface into the send-queue
table, by the per-queue logic of that table, by the sequence numbers of the context cache and by the pick
of the descriptor buffer. After the repair on global-route wires these groups sit between 41 and 47 ps of
slack at 1,149 ps and between 3 and 9 ps at 1,111 ps, so revision A has margin and revision B has almost
none before detailed routing. The ports and the macros are less critical, with the exception of the
``tx_desc_ready`` input and the pending banks' read data.

The figures here come from the netlist of the first RTL freeze (09fec73). The mended RTL of 16df3a3 is
being laid out again (run ``flow-9``). On its global-route wires the worst paths run from the prefetcher's
read counts into its promised held count and from the send-queue table's enable flags into the member
pointers of its arbiter, at +60.5 ps (1,149 ps) and +22.5 ps (1,111 ps). Revision A's last final database is run ``detour-1`` (flow-8's routed database through the ECO stage
of 5c8c033, the detour stage of 832784e and the vt_swap and final stages of abe955f). Its sign-off reads
+13.5 ps of setup at 1,149 ps. The final stage's report (``reports/final_timing_1149.txt``) gives two
worst groups at +13.5 ps:

- ``cmd_valid_reg`` to ``u_sq_table.in_flight[200]_reg``: 1,060 ps of data path at SS after a clock
  arrival of 500.1 ps, against 434.9 ps at the capturing register (65 ps later launch, 42.6 ps of it given
  back as reconvergence pessimism). It runs through 21 stages, among them a NOR2x1 and an AO21x1 at
  about 100 ps of slew, an OA222x2, an AND5x2, two AND4x1 and two BUFx24 stages on 11 and 37 loads
  (97.8 ps for the second), most of them already SLVT.
- ``u_ctx_cache.d2_select[64]_reg`` to ``u_ctx_cache.g_way[0].set_refs[57]_reg``, the context cache's
  reference counts.

At 1,111 ps the same database fails 95 endpoints (WNS -24.5 ps, 469 instances on their paths). Revision
B's round 1 on it (run rev-b-2, SLVT twins on the same wires) leaves one endpoint, ``in_flight[200]``, at
-6.7 ps, the next at +0.1 ps. What limits both groups is logic depth behind wide fanout on the send-queue
and context-cache state and the later arrival of the launching registers' clock; a faster grade would need
the ``in_flight`` update and the ``set_refs`` update pipelined or restructured, or gated trees that arrive
with the trunk's taps. The paragraphs below describe earlier runs.

On run ``eco-1``'s routed and extracted wires (flow-7's routed database through the ECO stage of e6d6494,
signed off in full; see the run record of flow-7) the worst paths ended in the context cache's ``set_refs``
registers: 2 endpoints failed at 1,149 ps, worst -24.5 ps from ``u_ctx_cache.d2_select[121]_reg`` to
``u_ctx_cache.g_way[3].set_refs[112]_reg``. That path launches 86 ps after it captures, since the
send-queue and context-cache gated trees arrive late over the long first net below each gate (run record
clock-2), and a BUFx3 on it drives 29 loads in 175 ps. Revision A's final database (run ``vt-swap-2``)
swapped 88 cells of such paths to their SLVT twins on the same wires and passes setup in sign-off at
+10.3 ps; its ten worst endpoints are in the send-queue table (``update_producer``,
``group_chosen_index``, ``member_last``, ``in_flight``), from +10.3 to +16.6 ps.

At 1,111 ps the same database fails 64 endpoints (WNS -27.7 ps). Revision B's round 1 (run ``rev-b-1``)
swapped 392 more cells, registers among them, and leaves ten endpoints, all ``in_flight`` registers of the
send-queue table, from -17.4 to -3.7 ps: no cell with a twin is left in LVT on their worst paths. A
session on eco-1's wires after its first swaps (run record vt-swap-1) read the path from
``cmd_queue_member[4]_reg`` to ``u_sq_table.in_flight[200]_reg`` with about 1,036 ps of data path at SS after
its flop, through an ``AO21x1`` driving six loads at 157 ps of slew, an ``OA222x2``, two ``AND4x1`` and two
BUFx24 stages on 11 and 37 loads, launching 88 ps after it captures; the path left after round 1 was not
read stage by stage. What limits it is the depth of the ``in_flight`` update logic and the
skew of the trunk's tap 7; a faster grade would need that logic pipelined or restructured, or a clock
tree whose taps arrive together. The sections below have not been refreshed from these runs.

Unless a figure names another run, it is from the global-route wires of run ``flow-5`` (the frozen netlist
through the flow of 69b31fd), before detailed routing. That means setup at the slow corner after the
repair on those wires, with 5% OCV, 10% on the macros, 30 ps of uncertainty and the constraints read at each
period. The figures come from the stage's own reports (``global_route_timing_1149.txt``,
``global_route_timing_1111.txt``, ``global_route_hold.txt``) and from a timing session on its
``global_route.odb`` that reproduces them (WNS +41.3 ps and +3.3 ps). The comparison column is the
sign-off of run ``flow-3`` at 1,149 ps, on routed and extracted wires. That run's detailed routing was
stopped after two passes and the repair on routed wires was left out, so its figures show where the block
breaks first, not what the final block will read. Paths that touch a macro rest on the macros'
typical-only views and are estimates.

Reading the tables
------------------

A group is a unit, a pair of units, a port or a macro's pins, and its worst path is the worst among the
endpoints whose own worst path belongs to the group. Cells are those of the data path after the
launching register or port, with the buffers, inverters and delay cells among them in parentheses. Skew
is the launch clock's arrival less the capture clock's arrival less the credit for their common path, so a
positive skew costs setup. Between registers and macros on ``clk``, slack at 1,111 ps is exactly 38.0 ps
below slack at 1,149 ps on these wires. Port paths lose 22.8 ps, or 19.0 ps at the context port, because
their budgets scale with the period. The ``flow-3`` column reads "not reported" where that run's sign-off,
which reports the worst path of each endpoint, never shows a path of the group.

Between registers
-----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Cells
     - Skew (ps)
     - Slack at 1,149 ps
     - Slack at 1,111 ps
     - ``flow-3`` sign-off
     - Limit
   * - Host interface to send-queue table
     - ``cmd_valid_reg`` to ``u_sq_table.work[185]_reg``
     - 20 (3)
     - 20.7
     - 41.3
     - 3.3
     - -220.7
     - Logic depth, every cell SLVT
   * - Send-queue table
     - ``u_sq_table.g_queue[198].enabled_q_reg`` to ``u_sq_table.member_last[29]_reg``
     - 16 (2)
     - 114.9
     - 42.9
     - 4.9
     - -28.1
     - Clock skew, weak launching flop
   * - Context cache
     - ``u_ctx_cache.d2_select[102]_reg`` to ``u_ctx_cache.g_sequence[95].number[22]_reg``
     - 18 (1)
     - 62.4
     - 42.2
     - 4.2
     - -86.5
     - Logic depth, clock skew
   * - Descriptor buffer
     - ``dispatch_entry[3]_reg`` to ``u_desc_buffer.pred_wait[59]_reg``
     - 20 (6)
     - 66.2
     - 42.0
     - 4.0
     - 45.2
     - Fanout, clock skew
   * - Prefetcher
     - ``u_prefetcher.in_read_reg`` to ``u_prefetcher.current_slot[5]_reg``
     - 15 (3)
     - 10.3
     - 47.0
     - 9.0
     - -10.5
     - Fanout and wire
   * - Send-queue table to descriptor buffer
     - ``u_sq_table.u_state_ram_0.write_data[0]_reg`` to ``u_desc_buffer.held[24]_reg``
     - 21 (3)
     - 12.9
     - 82.3
     - 44.3
     - 126.9
     - Logic depth
   * - Pending table
     - ``u_pending.c1_index[2]_reg`` to ``u_pending.return_valid_reg``
     - 20 (4)
     - 17.9
     - 93.9
     - 55.9
     - 48.1
     - Logic depth
   * - Pending table to dispatcher
     - ``u_pending.bank_write[9]_reg`` to ``u_dispatcher.completion_read_reg``
     - 18 (4)
     - 56.6
     - 103.0
     - 65.0
     - not reported
     - Logic depth, clock skew
   * - Descriptor buffer to dispatcher
     - ``dispatch_entry[1]_reg`` to ``u_dispatcher.owned[2]_reg``
     - 16 (4)
     - 18.5
     - 105.8
     - 67.8
     - 179.0
     - Fanout
   * - Prefetcher to descriptor buffer
     - ``u_prefetcher.head[0]_reg`` to ``u_desc_buffer.g_position[0].pred_slot_q[3]_reg``
     - 15 (4)
     - 17.0
     - 118.4
     - 80.4
     - -14.9
     - Fanout
   * - Dispatcher
     - ``u_dispatcher.first_arriving_reg`` to ``u_dispatcher.hold_data[2][10]_reg``
     - 8 (4)
     - 34.7
     - 433.2
     - 395.2
     - not reported
     - None

``flow-3``'s column gives the worst path of the same group on its own netlist, which merged equal registers,
so its endpoints differ. There, 1,272 of 44,143 endpoints failed, 590 of them on the command path and 626 in
the context cache. The host interface's paths on ``host_clk`` keep more than 499 ps.

The five worst groups all stop between 41 and 47 ps at 1,149 ps because the repair on global-route wires swaps
cells to SLVT only until a path has 40 ps of margin. Their limits therefore show in the paths' make-up
rather than in the slack.

Command path
~~~~~~~~~~~~

``cmd_valid_reg`` is the host interface's command register, and it fans out through 18 loads and a
``BUFx6f`` to 21 more into the update of every queue's indices and flags. The path then runs through a
chain of ``AND4x1`` and ``AND5x1`` gates and ends in the per-queue select, where one ``BUFx6f`` drives
34 loads. Its data path takes 969 ps after the clock-to-output delay, of which 73 ps are wire. Small gates
on long nets cost more: an ``AO21x1`` into 19.3 fF takes 89.4 ps, an ``AND4x1`` into 13.3 fF 84.1 ps and a
``NOR2x1`` into 19.6 fF 91.3 ps. Every one of the 20 cells is already SLVT, so the swap that repairs the
other groups has nothing left here. The same decode also feeds the write data of the second send-queue
state memory (``wd_in[5]``, 115.2 ps, see Macros). On ``flow-3``'s routed wires the group read -220.7 ps
to ``release_index[0]_reg`` through 16 cells, where an ``AND4x1`` drove 22.1 fF and a ``BUFx2`` 27.8 fF.

Send-queue table
~~~~~~~~~~~~~~~~

The launching flop, ``enabled_q`` of queue 198, sits behind its queue's clock gate, and its clock arrives
636.9 ps after the edge, against 504.5 ps at the capturing ``member_last`` flop. The path pays 114.9 ps of
skew after the common-path credit of 17.5 ps. The launching ``SDFHx1`` drives 23.3 fF with a 300 ps
transition and takes 182.2 ps to its output. No cell on the path is SLVT. The late clock of the gated
registers is the limit here. Spreading the per-queue gated trees over their registers, which cleared the
congestion that stopped ``flow-3``'s detailed routing, made them arrive up to 35 ps later at the slow
corner (run ``clock-1``).

Context cache
~~~~~~~~~~~~~

The path is the sequence number increment, one of the two loops that must close in one cycle. The select
flop ``d2_select[102]`` drives 13 loads (31.1 fF) and takes 139.6 ps. The 24-bit increment then ripples
through three ``OR4x1`` stages of 67 to 101 ps each before the number's ``XOR2``, and a ``BUFx5`` carries
the new value to 32 loads. The capturing flop is behind the entry's sequence gate and is clocked 62.4 ps
before the launching flop, after the common-path credit. On ``flow-3`` the group's worst path ended in the
reference counts (``d2_select[69]_reg`` to ``g_way[2].set_refs[128]_reg``, -86.5 ps).

Descriptor buffer
~~~~~~~~~~~~~~~~~

``dispatch_entry`` is the pick stage's context entry register. The path runs from it through the decision
to take the pick, and the take then reaches the 64 slot positions through a ``BUFx10`` that drives 16 loads
(44.6 fF) and a ``BUFx2`` that drives 24 loads in 87.0 ps. The launching flop is clocked 66.2 ps after the
capturing one.

Prefetcher
~~~~~~~~~~

``in_read`` and the signals after it fan out to 15, 16, 25 and 44 loads, and the net after the ``BUFx10``
adds 53.6 ps of wire to one ``OA222x2``. No cell on the path is SLVT yet, so this group still has the swap
in hand.

Ports
-----

Input paths start at the clock arrival of the register nearest the mean, 587.8 ps at the slow corner,
while the register that captures them is taken early, and no common path is credited between the two. The
5% derate on the whole insertion delay therefore costs the ``clk`` inputs below between 64 and 91 ps,
which the Skew column shows. Output paths end at the same 587.8 ps and lose nothing to it.

.. list-table::
   :header-rows: 1

   * - Port path
     - Cells
     - Skew (ps)
     - Slack at 1,149 ps
     - Slack at 1,111 ps
     - ``flow-3`` sign-off
     - Limit
   * - ``tx_desc_ready`` to ``tx_desc_data[3]_reg``
     - 9 (4)
     - 84.6
     - 44.9
     - 22.1
     - 131.5
     - Fanout, hold delay cell, derate on the latency
   * - ``ctx_req_ready`` to ``ctx_req_addr[21]_reg``
     - 9 (3)
     - 63.8
     - 75.2
     - 56.2
     - 57.2
     - Fanout, hold delay cell
   * - ``u_core_reset.port_n_reg`` to ``ctx_rsp_ready``
     - 8 (5)
     - -1.5
     - 103.6
     - 84.6
     - 131.3
     - Wire across the block
   * - ``u_core_reset.port_n_reg`` to ``dma_rsp_ready``
     - 10 (8)
     - -1.5
     - 142.3
     - 119.5
     - 181.7
     - Wire across the block
   * - ``u_core_reset.port_n_reg`` to ``tx_cpl_ready``
     - 8 (5)
     - -1.5
     - 199.1
     - 176.3
     - 190.8
     - Wire
   * - ``dma_req_ready`` to ``u_prefetcher.request_open_reg``
     - 9 (3)
     - 90.5
     - 254.6
     - 231.8
     - 282.9
     - None
   * - ``ctx_req_addr[45]_reg`` to ``ctx_req_addr[45]``
     - 2 (2)
     - 13.8
     - 323.2
     - 304.2
     - 327.1
     - None
   * - ``dma_rsp_data[130]`` to ``u_desc_buffer.u_bank_2.write_data[2]_reg``
     - 4 (3)
     - 68.7
     - 329.4
     - 306.6
     - 352.0
     - None
   * - ``dma_req_count[1]_reg`` to ``dma_req_count[1]``
     - 3 (3)
     - -22.5
     - 444.7
     - 421.9
     - 468.8
     - None
   * - ``tx_desc_data[92]_reg`` to ``tx_desc_data[92]``
     - 3 (3)
     - -1.7
     - 468.3
     - 445.5
     - 488.4
     - None
   * - ``db_valid`` to ``u_host_intf.entry[6][33]_reg`` (``host_clk``)
     - 9 (3)
     - 25.6
     - 499.9
     - 499.9
     - 526.7
     - None
   * - ``u_host_reset.port_n_reg`` to ``db_ready`` (``host_clk``)
     - 5 (3)
     - 1.8
     - 730.1
     - 730.1
     - 742.6
     - None

``tx_desc_ready`` decides whether the output register of the descriptor beat loads, so one buffer drives 50
loads and the next 23. The input also passes an ``HB4xp67`` delay cell of 81.8 ps, which hold repair put there
because the minimum input delay of 0 ps counts from the mean arrival while the port register is clocked late
for hold. ``ctx_req_ready`` likewise drives 89 loads from one ``BUFx6f`` and passes a delay cell of 65.1 ps.

The six handshake outputs leave their registers through a gate with the core's active flag,
``u_core_reset.port_n_reg``, which is placed at x = 319 um in the east part of the block. Its path to
``ctx_rsp_ready`` on the west edge passes four buffers and takes 360 ps after the flop's output.

Macros
------

Each macro's clock-to-output delay is 239.8 ps at the slow corner with the 10% derate, and the send-queue
state memory's setup time is 50.0 ps, both from typical-only views. Every figure in this section is an
estimate.

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Worst path
     - Cells
     - Slack at 1,149 ps
     - Slack at 1,111 ps
     - ``flow-3`` sign-off
     - Limit
   * - Send-queue state inputs
     - ``cmd_valid_reg`` to ``u_sq_table.u_state_ram_1.u_macro/wd_in[5]``
     - 17 (3)
     - 115.2
     - 77.2
     - -139.9
     - Logic depth of the command path
   * - Pending bank outputs
     - ``u_pending.u_bank_2.u_macro/rd_out[13]`` to ``u_pending.count[760]_reg``
     - 18 (4)
     - 85.6
     - 47.6
     - 35.8
     - Macro timing, logic depth
   * - Tag memory outputs
     - ``u_ctx_cache.u_tag_ram.u_macro/rd_out[19]`` to ``lookup_filled_reg``
     - 13 (2)
     - 227.6
     - 189.6
     - not reported
     - Macro timing, the tag compare
   * - Pending bank inputs
     - ``u_pending.bank_write[8]_reg`` to ``u_pending.u_bank_3.u_macro/addr_in[4]``
     - 14 (3)
     - 260.4
     - 222.4
     - 252.4
     - None
   * - Tag memory inputs
     - ``u_prefetcher.valid_4_reg`` to ``u_ctx_cache.u_tag_ram.u_macro/ce_in``
     - 9 (6)
     - 285.4
     - 247.4
     - 391.7
     - None
   * - Descriptor bank inputs
     - ``u_prefetcher.in_read_reg`` to ``u_desc_buffer.u_bank_1.u_macro/waddr_in[1]``
     - 5 (3)
     - 503.7
     - 465.7
     - 458.2
     - None
   * - Context data inputs
     - ``dispatch_entry[4]_reg`` to ``u_ctx_cache.u_data_ram_1.u_macro/addr_in[4]``
     - 5 (4)
     - 575.6
     - 537.6
     - 559.5
     - None
   * - Descriptor bank outputs
     - ``u_desc_buffer.u_bank_1.u_macro/rdata_out[23]`` to ``u_dispatcher.hold_data[2][87]_reg``
     - 4
     - 599.0
     - 561.0
     - not reported
     - None
   * - Context data outputs
     - ``u_ctx_cache.u_data_ram_0.u_macro/rd_out[1]`` to ``u_dispatcher.hold_data[0][33]_reg``
     - 3
     - 639.7
     - 601.7
     - 756.7
     - None
   * - Send-queue state outputs
     - ``u_sq_table.u_state_ram_1.u_macro/rd_out[0]`` to ``u_prefetcher.fetch_2[0]_reg``
     - 0
     - 767.3
     - 729.3
     - 809.7
     - None

The four pending banks give almost the same path (85.6 to 99.0 ps), from the read of a list's count to the
update of ``count[760]``. The macro's output takes 21% of the 1,149 ps period before any logic. The output
rows and the tag memory row come from a query of each macro's worst outgoing path, and the 1,111 ps figures
of those rows are the 1,149 ps figures less 38.0 ps. The ``flow-3`` figures are the worst of the same pins
on its own netlist (for the pending bank outputs, ``rd_out[12]`` to ``count[977]``).

Hold
----

On ``flow-5``'s global-route wires hold reads +13.5 ps at the slow corner and -0.4 ps at the fast corner, both
at 1,149 ps. The repair on those wires had reported +3.6 ps at the fast corner before the stage's report read
the constraints again. The five worst endpoints are the DMA response inputs into descriptor bank 2 and 3
(``dma_rsp_data[191]`` to ``u_desc_buffer.u_bank_2.write_data[63]_reg``, -0.4 ps), where the minimum input
delay of 0 ps binds. On ``flow-3``'s routed wires hold failed by 61.6 ps at the slow corner and 87.8 ps at the
fast corner (61 and 578 endpoints), worst on scan shift steps between registers behind different per-queue
clock gates.

Revision B and later speed grades
---------------------------------

At 1,111 ps no endpoint fails on ``flow-5``'s global-route wires, but 19 endpoints have less than 10 ps and
109 less than 20 ps. Of those 109, 55 are in the send-queue table, 37 in the context cache, 16 in the
descriptor buffer and one in the prefetcher. Detailed routing and extraction have not been timed yet, so
revision B's ECO budget (5% of the cells touched and 1% added) cannot be set against them yet.

For a faster grade, the table below shifts each endpoint's slack on these wires by the change of period,
with port budgets scaling with the period, and counts the endpoints that would fail before any further
repair. The figures are estimates from ``flow-5``'s global-route slack at 1,149 ps, by the unit of the
endpoint.

.. list-table::
   :header-rows: 1

   * - Endpoints failing
     - 1,075 ps (930 MHz)
     - 1,053 ps (950 MHz)
     - 1,000 ps (1 GHz)
   * - Send-queue table, with the command path
     - 256
     - 502
     - 1,001
   * - Context cache
     - 215
     - 491
     - 1,859
   * - Descriptor buffer
     - 29
     - 115
     - 375
   * - ``tx_*`` inputs
     - 0
     - 67
     - 150
   * - Pending table, with the banks' outputs
     - 0
     - 2
     - 167
   * - Prefetcher
     - 1
     - 2
     - 72
   * - Macro inputs
     - 0
     - 0
     - 24
   * - Dispatcher, host interface and other
     - 0
     - 0
     - 7
   * - All
     - 501
     - 1,179
     - 3,655

A later grade has to change the following, group by group.

- Command path. The swap has nothing left, so the logic after ``cmd_valid_reg`` must lose levels, for
  example by decoding the queue's select and the command's kind into registers of their own before the
  update. A pipeline stage on this path would take the one cycle of margin that the doorbell latency has
  left (the implementation plan, section Latency and rate), so one must come out elsewhere on that path.
  Larger gates on the long nets of the send-queue table, or command registers placed nearer to it, help
  too.
- Send-queue table. The per-queue gated trees must be balanced against the rest of the tree without
  bringing back the congestion of ``flow-3``, and the ``enabled`` flops need a stronger size.
- Context cache. The 24-bit increment needs a faster adder than the ripple through ``OR4`` gates, or the
  next sequence number kept ready in each entry, and the sequence gates' early clock must be balanced. At
  1 GHz this unit has the most failing endpoints.
- Descriptor buffer. The pick entry needs copies for groups of slot positions, so that no buffer drives
  tens of comparisons.
- Ports. ``tx_desc_ready`` and ``ctx_req_ready`` should each drive a single register, with a skid
  register behind the descriptor output and the context request, so that neither carries the fanout or a
  hold delay cell. A copy of the core's active flag at each edge would shorten the handshake outputs. A
  shorter insertion delay cuts the derate that every input path pays, and the trunk from the east edge
  that the implementation plan describes has not been built yet (run ``clock-1``).
- Macros. The pending banks' read data needs a stage before the count update, or faster memories. Only
  views at the slow and fast corners can say how much the macros take there.

Not yet known
-------------

- Any figure of ``flow-5`` on routed and extracted wires, and the effect of its repair on the routed wires.
- The ECO rounds of revision B on ``flow-5``'s routed database, and the cells that they would touch.
- The macros' timing at the slow and fast corners.
- Hold of ``flow-5`` at 1,111 ps, which the reports give only at 1,149 ps.
