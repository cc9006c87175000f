Run eco-5: the ECO stage on flow-8's routed database, and what its routed wires show
====================================================================================

``make eco THREADS=11`` on flow-8's ``route.odb`` (rebuilt from 843f49b, run record flow-8, section
Rebuilt again), with the ECO stage of 5776f3c, which holds nets of over 40 loads from ``repair_design``.
Started at 22:37. Its repair finished; its detailed routing was stopped by hand in its second session
(the first had stopped on DRT-1231 at ``u_ctx_cache.g_sequence[17].number[3]_reg/D``, as on flow-7), once
the split below had been tried, so that the ECO stage could start again with the split. eco-5 has no
routed, extracted or signed-off figure. The ECO stage of bc2af44 (with the split) was started again on
the same ``route.odb`` at eleven threads at 23:10, with the vt_swap, final, GDS and views stages after it;
its repair ended at 23:22 with this report, and its detailed routing had not ended when this work
landed:

.. code-block:: text

   design        524 nets over 40 loads held from repair_design
   design        7 held nets with a load over 300.0 ps split into 18 groups of at most 32 loads
   design        19 cells added
   electrical    0 slew and capacitance misses left on estimates
   setup         0 cells added, 4 cells to SLVT by the resizer
   setup         0 cells to SLVT by the path swap
   hold          282 cells added
   rerouted      2092 nets of 305 changed cells, 516 neighbours and 0 marker nets

(the lines before the repair are eco-5's, above).

The stage's own report (``reports/eco.txt``), at the slow corner on the extracted routed wires:

.. code-block:: text

   routed        setup WNS    -16.8 ps  hold WNS    -20.4 ps
   routing       0 router markers on 0 signal nets after the routing stage
   electrical    86 slew and capacitance misses
   clock pins    23 over 68.0 ps at SS, behind 9 leaf buffers smaller than BUFx12
   design        524 nets over 40 loads held from repair_design
   design        1 cells added
   electrical    84 slew and capacitance misses left on estimates
   setup         0 cells added, 4 cells to SLVT by the resizer
   setup         0 cells to SLVT by the path swap
   hold          282 cells added
   rerouted      1945 nets of 287 changed cells, 486 neighbours and 0 marker nets

Against flow-7's routed wires in the same stage (eco-1: setup -41.9 ps, hold -14.0 ps, 46 misses, 21
clock pins behind 8 leaves), flow-8 routed reads 25 ps better setup and needed 282 hold cells against
1,342, but more slew misses and as many slow clock pins. The resizer read +13.4 ps of setup after its
repair (hold -20.4 ps slow, -20.0 ps fast before the hold repair).

Slew misses: four nets
----------------------

``report_check_types -max_slew -violators`` on ``route.odb`` with its SPEF (a scratch session, the
SPEF read into the slow and fast corners as in the ECO stage) lists 86 pins, and every one lies on one of four nets, each driven by a
buffer that placement's repair made:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Pins over the limit
   * - ``net11788``
     - BUFx10 (``place11788``)
     - 127
     - 41
   * - ``net12095``
     - BUFx10 (``place12095``)
     - 101
     - 30
   * - ``net13145``
     - BUFx5 (``place13145``)
     - 46
     - 13
   * - ``net14000``
     - BUFx5 (``place14000``)
     - 15
     - 2

The loads are D pins of the context cache's sequence numbers (``u_ctx_cache.g_sequence[*].number[5]`` and
``number[8]``), worst 362.3 ps against 320 ps. Three of the four have more than 40 loads, so the ECO stage
of 5776f3c held them from ``repair_design``, which then added one cell (on ``net14000``) and left 84 misses
on estimates. Holding the nets keeps the ECO from making eco-1's load_slew buffers, but leaves their
misses standing: that attempt does not cure the class alone.

Next attempt: broadcast nets split by location
----------------------------------------------

The ECO stage now splits each held net whose routed wires bring a load over 300 ps: its loads are cut
along x into groups of at most 32, each behind a BUFx6f placed at the group's centre and driven by the
net's own driver; detailed placement legalizes the new buffers and their nets are routed again with the
other changed cells' nets (``flow/eco.tcl``). Tried in a scratch session on the same ``route.odb`` and
SPEF (the stage's code up to ``repair_design`` and the split, with the report written to a scratch
folder): seven held nets had a load over 300 ps, they were split into 18 groups, and 0 slew or
capacitance misses were left on estimates (84 with the nets only held); the new buffers' output slew
read 31 to 65 ps. The split nets are judged on placement estimates there, which ran optimistic on
eco-1's load_slew buffers; the routed figure comes from the next ECO run.

Clock pins on the routed wires
------------------------------

``scripts/tree_report.tcl`` with ``TREE_SPEF`` on flow-8's ``route.odb`` (one thread):

.. code-block:: text

   routed wires (route.spef): 20968 clk flops, insertion 438.6 to 668.6 ps, mean 518.5, 1st percentile 474.7, 99th 599.5
   clock pins over 70 ps at the slow corner: 18 of 21531
     91.8 u_sq_table.g_queue[249].producer_q[10]_reg/CLK
     91.1 u_sq_table.g_queue[249].producer_q[14]_reg/CLK
     85.4 u_sq_table.g_queue[35].offset_q[3]_reg/CLK
     84.6 u_sq_table.g_queue[35].enabled_q_reg/CLK
     81.1 u_sq_table.g_queue[117].producer_q[7]_reg/CLK

On global-route wires the same tree read 2 pins over 70 ps, worst 73.3 ps (run record flow-8), so the
halved first nets did not carry their gain to the routed wires. A scratch query of the leaf buffers behind
those 18 pins shows where the slew now comes from: each is a BUFx6f leaf of a send-queue gate with four to
six registers, whose input slew is now low (20 to 42 ps, one at 105 ps), but whose registers lie 29 to 44
um apart across 14 to 27 um of rows, so the leaf net's own wire turns an output slew of 50 to 71 ps into
70 to 92 ps at the far pins. The cure is in the tree stage again: leaf clusters cut by span (well under
the 40 um of flow-6's rule) or leaf wires on a wider rule. The sign-off figure is at the typical corner
and has not been measured on flow-8.
