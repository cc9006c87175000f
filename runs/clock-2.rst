Run clock-2: where flow-7's gated trees lose time, a level of side buffers, and the leaf buffers behind the slew misses
======================================================================================================================

Flow-7's sign-off left two clock misses (``runs/flow-7.rst``): clock-pin slew 68.8 ps against 60 ps at TT on
9 of 21,518 pins, and a flop insertion that spreads from 461.7 to 658.6 ps on the routed wires, with the
send-queue table's gated registers the latest. The plan had been to give the split leaf groups BUFx12 in
place of BUFx6f. This run read where the time goes before changing the tree.

What was run
------------

- ``scripts/tree_report.tcl`` (committed with this record) reports the ``clk`` flops' insertion at the slow
  corner and, for every buffer that a clock gate's first buffer drives, its distance from that buffer, the
  wire delay to its input, its input slew and its own delay. It ran on flow-7's tree stage database
  (``clock_tree.odb``) on global-route wires, at two threads. A scratch copy of the same measurement ran on
  flow-7's final database with the extracted SPEF (``final.spef``, flow of 3d3b8fa, ECO repair left out).
- A trial tree stage on flow-7's placed database (``place.odb``) added a level of side buffers (below),
  measured the same way. The trial's code is not committed.
- A scratch session on flow-7's final database and SPEF at TT replaced the leaf buffers behind the clock
  pins over 60 ps by BUFx12 (``replace_cell``, the same wires) and read the clock-pin slew again; another at
  SS read the same pins.

What the wires show
-------------------

Global-route wires predict the routed spread; placement estimates do not:

.. code-block:: text

   tree_report: placement estimates: 20968 clk flops, insertion 460.8 to 566.3 ps, mean 513.3, 1st percentile 485.8, 99th 550.7
   tree_report: global-route wires: 20968 clk flops, insertion 466.9 to 635.3 ps, mean 522.6, 1st percentile 490.2, 99th 576.8

(routed and extracted, on the final database: 461.7 to 658.6 ps). The latest leaf buffers are all BUFx6f
leaves of the send-queue table's gated trees, far from the first buffer below their gate, and their input
arrives late and slow:

.. code-block:: text

   tree_report: latest: output arrival, buffer, cell, um from the first buffer, wire delay, input slew, cell delay (ps)
   tree_report:   633.7 clkbuf_1_1__f_u_sq_table.g_queue\[104\].index_clk_leaf_1 BUFx6f_ASAP7_75t_L 98.1 83.2 250.2 47.4
   tree_report:   627.5 clkbuf_1_1__f_u_sq_table.g_queue\[104\].index_clk BUFx6f_ASAP7_75t_L 84.4 76.0 230.2 48.4
   tree_report:   614.3 clkbuf_1_1__f_u_sq_table.g_queue\[176\].index_clk_leaf_2 BUFx6f_ASAP7_75t_L 105.4 68.7 208.6 44.6
   tree_report:     0 to  20 um:  552 leaf buffers, wire delay mean 5.1 ps, worst 30.5 ps
   tree_report:    40 to  60 um:  467 leaf buffers, wire delay mean 14.4 ps, worst 63.7 ps
   tree_report:    80 to 100 um:   74 leaf buffers, wire delay mean 34.1 ps, worst 83.2 ps
   tree_report:   BUFx6f_ASAP7_75t_L: 1608 leaf buffers, cell delay mean 34.9 ps
   tree_report:   BUFx12_ASAP7_75t_L: 317 leaf buffers, cell delay mean 34.4 ps

On the routed wires the same leaves come out worse: the far leaf buffers of ``g_queue[245]`` and
``g_queue[232]`` receive the clock 70 to 98 ps after their first buffer with 215 to 296 ps of input slew. The
first buffer's net of those trees carries about 209 to 230 um of routed wire for its five loads, most of it
on M4 to M7. The leaf cell itself costs the same in either size (34.9 and 34.4 ps on average), so BUFx12 for
the split groups would not have moved the late trees; the cause is the long first net below each gate,
which the split of leaf nets (flow-6) loaded with leaf buffers spread across the whole width of the gate's
registers.

A level of side buffers
-----------------------

The trial gave each gated tree whose leaf buffers lay more than 40 um from the first buffer two BUFx12 side
buffers, each driving half of the leaf buffers along the wider side and placed at their middle (421 trees,
842 buffers). On global-route wires it was worse:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` insertion, global-route wires (ps)
     - Mean
     - 99th percentile
   * - flow-7's tree
     - 466.9 to 635.3
     - 522.6
     - 576.8
   * - side buffers
     - 471.2 to 662.0
     - 553.1
     - 619.5

The side buffers stood at the middle of their outer halves, up to 109 um from the first buffer, so the
first net kept its length and the level added about 30 ps to every gated register. The change was not
taken. A level that helps would stand at the branch points between the first buffer and the halves; that is
not written.

The leaf buffers behind the slew misses
---------------------------------------

At TT on flow-7's routed wires the nine misses sit behind five BUFx6f leaf buffers of the send-queue table
(``g_queue[117]``, ``[247]``, ``[249]``, ``[44]`` and ``[234]``). With those five as BUFx12 on the same
wires:

.. code-block:: text

   pins over 55 ps at TT: 16
     68.828453 {u_sq_table.g_queue[249].producer_q[10]_reg/CLK}
   after sizing: pins over 55 ps at TT: 9
     59.174473 {u_sq_table.g_queue[117].producer_q[7]_reg/CLK}

At SS the same pins read 70.0 to 85.8 ps, and a pin at 55 ps at TT reads about 70 ps at SS. The ECO stage
(``flow/eco.tcl`` from c044f97) therefore sizes up to BUFx12 each leaf buffer behind a clock pin over 68 ps
at SS, before its other repairs, and routes the changed cells' nets again. The figure after sizing rests on
the old wires; the routed result is the ECO run's (``runs/flow-7.rst``).

Not done: the tree itself is unchanged, so its insertion spread (and the launch 86 ps after capture on the
worst setup path) stays. Candidates for the next tree change: buffers at the branch points of the long
first nets, or wider wires on them.
