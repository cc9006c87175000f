Symi-DE critical paths
======================

Setup timing of ``symi_de`` is limited by the command path from the host interface into the send-queue
table, by the per-queue state of that table, by the context cache's reference counts and sequence numbers
and by the pending table's list heads. Revision A meets 1,149 ps with 11.7 ps to spare, and revision B meets
1,111 ps with 10.2 ps after its one ECO round. Hold is met by 3.4 ps at the fast corner on scan shift steps.
The ports and the macros are less critical.

The figures come from ``make critical-paths`` on the final databases of run ``flow-9`` (revision A) and run
``rev-b-3`` (revision B), on their extracted routed wires at the slow corner, with 5% OCV, 10% on the macros
and 30 ps of uncertainty. They agree with the sign-off of both runs. Paths that touch a macro rest on the
macros' typical-only views and are estimates.

Reading the table
-----------------

A group is the unit of the startpoint and the unit of the endpoint, where a unit is a module instance
(``u_sq_table`` and so on), the top level, a unit's SRAM macros or a port. The worst path of a group is the
worst among the endpoints whose own worst path belongs to it. Cells are those of the data path between the
launching and the capturing register, with the buffers and inverters among them in parentheses. Skew is the
launch clock's arrival less the capture clock's, after the credit for their common path, so a positive skew
costs setup. Port budgets count from the register nearest the mean clock arrival, so skew is not given for
port paths.

Worst paths by group
--------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path at 1,149 ps (revision A)
     - Cells
     - Skew (ps)
     - Revision A at 1,149 ps (ps)
     - Revision B at 1,111 ps (ps)
   * - Top level (command path)
     - ``cmd_valid_reg`` to ``release_index[14]_reg``
     - 17 (6)
     - 67.1
     - 11.7
     - 10.2
   * - Top level to send-queue table
     - ``cmd_valid_reg`` to ``u_sq_table.update_offset[1]_reg``
     - 18 (7)
     - 55.6
     - 12.2
     - 27.5
   * - Send-queue table
     - ``u_sq_table.g_queue[42].enabled_q_reg`` to ``u_sq_table.group_chosen[4]_reg``
     - 16 (0)
     - 134.6
     - 24.8
     - 11.2
   * - Context cache
     - ``u_ctx_cache.d2_select[51]_reg`` to ``u_ctx_cache.g_way[3].set_refs[41]_reg``
     - 12 (2)
     - 104.0
     - 30.1
     - 13.4
   * - Pending table
     - ``u_pending.bank_write[9]_reg`` to ``u_pending.head[759]_reg``
     - 18 (7)
     - 119.8
     - 50.5
     - 12.5
   * - Prefetcher to descriptor buffer
     - ``u_prefetcher.count_f[0]_reg`` to ``u_desc_buffer.pred_wait[0]_reg``
     - 20 (5)
     - 116.9
     - 23.5
     - 47.4
   * - Prefetcher
     - ``u_prefetcher.count_f[0]_reg`` to ``u_prefetcher.promised_held[5]_reg``
     - 23 (4)
     - 124.8
     - 57.0
     - 29.7
   * - Top level to send-queue state memory
     - ``cmd_valid_reg`` to ``u_sq_table.u_state_ram_1.u_macro``
     - 18 (7)
     - 58.1
     - 64.6
     - 38.4
   * - Pending banks to pending table
     - ``u_pending.u_bank_0.u_macro`` to ``u_pending.count[796]_reg``
     - 17 (6)
     - 118.7
     - 65.0
     - 27.0
   * - Top level to descriptor buffer
     - ``dispatch_entry[0]_reg`` to ``u_desc_buffer.occupied[44]_reg``
     - 22 (10)
     - 59.7
     - 67.6
     - 29.6
   * - ``ctx_req_ready`` input
     - ``ctx_req_ready`` to ``ctx_req_addr[34]_reg``
     - 10 (5)
     - not given
     - 27.6
     - 10.3
   * - ``tx_desc_ready`` input
     - ``tx_desc_ready`` to ``tx_desc_data[230]_reg``
     - 7 (5)
     - not given
     - 117.0
     - 94.2
   * - ``ctx_rsp_valid`` input
     - ``ctx_rsp_valid`` to ``u_ctx_cache.data_write[87]_reg``
     - 5 (2)
     - not given
     - 98.7
     - 79.7

Revision B's worst path of a group can differ from revision A's, since round 1 speeds up the cells of the
paths under 10 ps at 1,111 ps. At 1,111 ps revision A's final database fails 40 endpoints (-26.3 ps), and 109
lie under 10 ps. Revision B has none under 10 ps and 63 under 20 ps.

What limits each group
----------------------

Command path. ``cmd_valid_reg`` fans out through two BUFx6f stages to the decode of the command's kind and
queue, and the release index is formed from the old producer index and the command's offset before it is
written back. The worst path runs 1,050.8 ps of data after a clock arrival of 527.9 ps, against 447.7 ps at
the capturing register. Two slow stages account for about 180 ps of it: a BUFx3 into 29.9 fF and a BUFx2
into 24.8 fF (165.4 ps of slew), followed by four AND4x1 gates. The path is already partly SLVT. It would
need the decode registered a cycle earlier, which takes the doorbell latency's last spare cycle (the
implementation plan, section Latency and rate), or the command registers placed nearer the send-queue
table.

Send-queue table. The ``enabled`` flags and the member pointers of the two-level arbiter sit behind the
per-queue gated trees, which arrive about 130 ps later than the arbiter's registers. That skew, rather than
logic depth, limits the group. Balancing the gated trees against the free branch would give the time
back.

Context cache. The reference count update from the lookup's select and the 24-bit sequence-number
increment (``g_sequence[15].number[23]`` at 1,111 ps) are limited by logic depth and by 80 to 104 ps of
skew.

Pending table. The list heads (``head[759]``) and counts are updated from the bank write select and from
the pending banks' read data. Both paths carry about 120 ps of skew, and the bank read path starts with
the macro's clock-to-output.

Ports. ``ctx_req_ready`` reaches ``ctx_req_addr`` through ten cells. Its budget leaves 10.3 ps at
1,111 ps. A skid register behind the context request would take the ready input off the address
registers' enables.

Hold
----

The worst hold path at the fast corner is a scan shift step between send-queue registers behind different
per-queue clock gates, from ``u_sq_table.g_queue[58].producer_q[13]_reg`` to
``u_sq_table.g_queue[252].producer_q[3]_reg``, at +3.4 ps. At the slow and typical corners the worst is a
shift step in the pending table's counts (``u_pending.count[644]_reg`` to ``count[645]_reg``, +7.9 ps and
+7.7 ps). Revision B's round took back no swap for hold, and its hold figures in sign-off equal revision
A's.

Later speed grades
------------------

Revision B closes 1,111 ps with 412 SLVT twins, 3.6% SLVT in all, so threshold swaps have room left under
the cap of 32%. Past 1,111 ps the command path and the send-queue table come first. Both are limited by
structure, the command path by logic depth and the send-queue table by the gated trees' skew, so swaps
and sizing alone will not carry a grade much faster than 900 MHz. The macros' timing at the slow and fast
corners is not known, since the kit gives them only at the typical corner.
