Run flow-9: the mended RTL laid out again, with gated-tree leaves cut by location
================================================================================

A disable or a set-context-base packet did not stop the reads that the prefetcher had already chosen, so
the frozen netlist had to change (the interface specification, sections Release and hold, Queue packets
and Changing the context base). The mend (6693be3, with 16df3a3) drops every read that the DMA read port
has not presented, rewinds the fetch index and takes a write-queue packet outside the 16-cycle window. The
netlist therefore goes through the whole flow again. The build folder was empty at the start of this
working session, so nothing older could be reused.

The tree stage changes with it. Revision A's one open check on run ``detour-1`` was clock-pin slew at the
typical corner (71.759 ps against 60 ps on 9 pins), behind send-queue leaf buffers that drove four to six
registers spread 29 to 44 um apart. The pending row names the tree stage as the place for the cure, and
this run is the first chance to change it since revision A's tree was frozen.

Stage by stage, all at eight threads (``make place THREADS=8``, then ``make global_route THREADS=8``). The flow is that of fa30826 (tree stage) and 6089d71 (ECO stage).

First pass on the RTL of 6693be3
--------------------------------

Synthesis gave 90,374 cells against the first freeze's 89,290. Placement read -77.2 ps at 1,149 ps and
-115.2 ps at 1,111 ps (flow-8: -67.5 and -105.5 ps), hold +13.0 ps slow and -14.5 ps fast, 98,986 cells at
54.9% utilization. Global placement took 1,922 s (flow-8: 3,785 s).

The tree stage cut each gated-tree leaf whose registers spanned more than 25 um (width plus height) into
groups of equal count, as it did at 40 um before: 775 leaf nets split with 1,683 more leaf buffers (831 at
40 um in run ``trunk-1``). ``scripts/tree_report.tcl`` on that tree at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-8 (40 um)
     - flow-9 first pass (25 um, equal counts)
   * - ``clk`` flop insertion, global-route wires (ps)
     - 468.1 to 626.1, mean 539.0
     - 457.7 to 627.5, mean 526.9
   * - Register clock pins over 70 ps at SS, global-route wires
     - 2, worst 73.3 ps
     - 3, worst 93.2 ps (``g_queue[49].producer_q[15]``)

The worst pins hang on one leaf of ``g_queue[49]`` that drove three registers spread over 44.9 x 10.0 um:
groups of equal count still reach past the span where the registers lie unevenly. The tree stage now
groups by location instead. Along the wider side, a register starts a new group when it would stretch
the group past 25 um, which gave 2,498 more leaf buffers.

The repair after that tree read +12.6 ps at 1,149 ps and -22.9 ps at 1,111 ps, hold +10.4 and +1.5 ps,
105,473 cells, SLVT 6.8% (flow-8: +27.0, -11.0 ps, 103,156 cells, 4.4%). The worst path at 1,111 ps ran
from the send-queue table's update-stage queue register through the mend's rewind compare and the
write-queue accept into the enables of the 256 per-queue clock gates::

    Startpoint: disable_queue[0]_reg
    Endpoint: u_sq_table.g_queue[100].u_index_gate.u_cell
     24   45.1  131.6   83.4  704.9 v _089274_/Y (INVx4_ASAP7_75t_L)
      1    0.7   21.6   74.3  779.2 v _092714_/Y (AO222x2_ASAP7_75t_L)
      1    1.0   20.7   47.3  826.5 v _092715_/Y (OR4x1_ASAP7_75t_L)
      4    6.4   63.1   62.4  888.9 v _092716_/Y (OR3x1_ASAP7_75t_L)
    ...
                             -22.9   slack (VIOLATED)

The compare now reads the incoming packet's queue and is registered with the update stage (16df3a3), so
the three levels leave that path. This first pass stopped there.

Flow-9 on the RTL of 16df3a3
----------------------------

Synthesis gave 90,614 cells. Global placement took 1,910 s. Placement read -65.8 ps at 1,149 ps and
-103.8 ps at 1,111 ps, hold +15.1 ps slow and -13.8 ps fast, 98,863 cells at 54.9% utilization (flow-8:
-67.5 and -105.5 ps, 97,350 cells).

The tree stage grouped the gated-tree leaves by location: 777 leaf nets split with 2,615 more leaf buffers,
426 clock gates moved onto their registers, 392 first nets cut into halves and 22 pad buffers in front of
the taps' register trees. ``scripts/tree_report.tcl`` on ``clock_tree.odb`` at the slow corner, one thread:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-8 (40 um, equal counts)
     - flow-9 (25 um, by location)
   * - ``clk`` flop insertion, placement estimates (ps)
     - 459.2 to 569.1, mean 522.1
     - 461.3 to 593.1, mean 523.9
   * - ``clk`` flop insertion, global-route wires (ps)
     - 468.1 to 626.1, mean 539.0
     - 468.1 to 625.5, mean 538.5, 99th percentile 601.7
   * - Leaf buffers below the gates' first buffers
     - not reported
     - 3,705 (3,388 BUFx6f, cell delay mean 26.1 ps)
   * - Register clock pins over 70 ps at SS, global-route wires
     - 2, worst 73.3 ps
     - 0, worst 32.9 ps (``u_prefetcher.g_entry[3].held_q[1]``)
   * - Memory clock pins, worst (ps)
     - not reported
     - 54.2 (``u_desc_buffer.u_bank_1``)

The repair after the tree read +16.6 ps at 1,149 ps and -2.4 ps at 1,111 ps, hold +7.8 ps slow and +0.5 ps
fast, 106,228 cells at 58.4% utilization, SLVT 3.0% (flow-8: +27.0 and -11.0 ps, hold +11.7 and +0.9 ps,
103,156 cells, 4.4%). Its worst paths at both periods are the ``ctx_req_ready`` input budgets into
``ctx_req_addr``; no path of the mend is among them. Stage times: tree 110 s, repair after the tree 540 s.

Global routing had no overflow (M2 55.1%, M3 44.3%, M4 50.3%, M5 22.2%, M6 36.8%, M7 9.1%; 1,368,826 um of
wire; flow-8: M2 54.7%, 1,361,912 um), so the 2,615 leaf buffers did not crowd the send-queue window out.
Before its repair it read -25.1 ps and hold -9.5 and -36.0 ps (flow-8: -44.1 ps, -16.9 and -41.8 ps). The
repair added 224 cells for slew, 16 SLVT twins and 4 cells for setup and 279 hold cells, and read +49.5 ps
with hold +8.1 and +6.0 ps on its own constraints. The stage report, which reads the constraints again for
each period, gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at 1,149 ps (ps)
     - WNS at 1,111 ps (ps)
     - Hold, slow and fast (ps)
     - Cells
     - SLVT share
   * - placement
     - -65.8
     - -103.8
     - 15.1, -13.8
     - 98,863
     - 0%
   * - repair after the tree
     - 16.6
     - -2.4
     - 7.8, 0.5
     - 106,228
     - 3.0%
   * - global route, after its repair
     - 60.5
     - 22.5
     - 8.1, -9.2
     - 106,735
     - 3.0%

The fast hold miss of the stage report (-9.2 ps) is on ``dma_rsp_data`` and ``ctx_rsp_data`` input paths into
registers clocked about 54 ps after the register at the mean clock arrival, from which the input budgets
count. The repair read +6.0 ps on the same wires, so the register at the mean moved between the two reads
of the constraints. The ECO stage, which now reads the constraints on the routed wires, repairs hold there.
Global routing took 727 s.

With no overflow and setup met at both periods, detailed routing started at fourteen threads with no cap
on its passes (``make route THREADS=14``). Markers at the end of each pass: 69,563, 26,205, 26,517, 5,036,
2,191, 1,443, 1,044, 894, 725, 462, 208, 164, 145, 88, 70, 32, 30, 30, 22, 22, 20, 20, 28, 2, 1, 1, 1,
and the 28th pass ended at 0 (flow-8: 0 after 41 passes). The stage took 4,765 s (flow-8: 8,241 and
9,481 s), with 1,141,274 um of wire and 1,574,606 vias, at a peak of 22.2 GB.

After the routing stage
-----------------------

The working session that started the ECO stage ended during its extraction, so the next one ran it again
from the saved routed database (``make eco THREADS=14``, then ``make vt_swap THREADS=14`` and ``make final
gds views THREADS=11``). On the extracted routed wires, before its repair, the ECO stage read -33.4 ps at
1,149 ps and hold +7.6 ps slow and -16.3 ps fast, with 210 slew and capacitance misses and no register
clock pin over 68 ps at SS. It split 9 broadcast nets into 26 groups, sized 21 cells to SLVT and added 321
hold cells, and routed 2,119 nets again. The first two routing sessions stopped on DRT-1231 at
context-cache and send-queue flops that the ECO had not touched, and the third ended at zero markers. The
detour stage picked two nets whose capacitance the ECO's routing had more than doubled (``_003332_``, 14.85
to 34.28 fF) and routed them again, again in three sessions. The vt_swap stage then swapped 173 cells to
their SLVT twins on the same wires::

    routed     setup WNS     -8.1 ps  TNS      -38.7 ps  hold WNS     7.9 ps slow     3.4 ps fast  SLVT 3246 of 106689 (3.04%)
    swapped    setup WNS     11.7 ps  TNS        0.0 ps  hold WNS     7.9 ps slow     3.4 ps fast  SLVT 3419 of 106689 (3.20%)
    clock pins 0 over 60.0 ps at TT at the end
    electrical 19 pins over the Liberty slew limit at the end

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at 1,149 ps (ps)
     - WNS at 1,111 ps (ps)
     - Hold, slow and fast (ps)
     - Time (s)
   * - routed, before the ECO
     - -33.4
     - not read
     - 7.6, -16.3
     - 4,765
   * - ECO and detour
     - -8.1
     - not read
     - 7.9, 3.4
     - 3,997 and 1,819
   * - vt_swap and final
     - 11.7
     - -26.3 (40 endpoints)
     - 7.9, 3.4
     - 240

The final stage counts 107,081 cells (taps and fill left out), 58.7% utilization and 3.2% SLVT. Its ten
worst paths at 1,149 ps all start at ``cmd_valid_reg`` and end in ``release_index`` and the send-queue
table's ``update_offset``. The tree stage's cure holds on the routed wires, since no register clock pin
reads over 60 ps at TT (sign-off: 34.8 ps, against 71.8 ps on ``detour-1``).

Slew
----

Sign-off found 19 pins over the Liberty slew limit of 0.32 ns at SS (12 at TT, 11 at FF). Eight are the SE
pins of send-queue clock gates, up to 0.4905 ns, on one group of the ECO stage's scan-enable split::

    Net net18452_split_122184
     Wire capacitance: 58.3-58.3
     Number of loads: 29
     split_7_122202/Y output (BUFx6f_ASAP7_75t_SL) (281, 30)
     u_sq_table.g_queue[210].u_index_gate.u_cell/SE input (ICGx3_ASAP7_75t_L) 0.3-0.4 (283, 7)
     u_sq_table.g_queue[211].u_index_gate.u_cell/SE input (ICGx3_ASAP7_75t_L) 0.3-0.4 (274, 13)

The ECO stage cuts a broadcast net's loads into groups along x only, so this group spans 36 x 31 um and
its lowest loads hang on the far end of its wire. The other eleven pins, up to 0.3365 ns, are loads of
two command-path buffers (``place14061`` and ``place14464``, BUFx5).

A repair in the vt_swap stage was tried: each group of slow loads within 20 um got a copy of its net's
driver at the group's centre, on the driver's own inputs (five copies, 48 nets routed again, zero markers
after the second routing session). The stage read no pin over the limit, but the final stage read -135.8 ps
at 1,149 ps (647 endpoints at 1,111 ps). The copies of ``place14464`` hang on a NAND2x1 that drives them
across the block::

     6   42.9  557.9  221.8 1080.2 ^ _105490_/Y (NAND2x1_ASAP7_75t_L)
     5   30.8   86.5  108.1 1188.3 ^ place14464/Y (BUFx5_ASAP7_75t_SL)

The repair was taken out again. Rerun without it, the vt_swap stage gave a database identical to the first
one byte for byte, so the final database and its sign-off are those of the first pass. The cure belongs in
the ECO stage's split, which should group loads by location as the tree stage groups leaves. That needs
the ECO stage run again from the routed database, about three hours with the stages after it, so the miss
stands in the pending list for both revisions.

Sign-off
--------

``signoff run signoff/symi_de.toml -j 7 --record`` at e92be05 on the final database (the pending list then
held only the slew rows of both revisions; the clocks row went, since its item passes):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 606 s
   PASS  slack        36 of 36 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 1782 s
   PASS  rtl          7 of 7 items passed, 1838 s
   SIGNOFF OPEN symi_de (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +11.7 ps (``cmd_valid_reg`` to ``release_index[14]``), hold +7.9 ps at SS and +3.4 ps at FF in both
modes, clock-pin slew 34.8 ps at TT, port skew 45.7 ps against 57.45 ps, IR drop 1.86% on VDD, power
102.3 mW on the workload run (estimate). Mutants: 29 of 30 and 20 of 20. The control mutant that the first
sign-off of this database left alive (``u_sq_table.update_rewind`` stuck at 0) is now caught by bench run
``stop_rewind`` (5813a06). That run catches it at 256 queues only, in one or two of its 36 trials, so the
catch is narrow. The mutant left in the other set holds a descriptor bank's read enable high.

``make checks`` on the same database: starting utilization 52.4%, SLVT 3.2%, scan flush 16 of 16 chains
(21,603 flops), four-state reset 8 of 8. The skew check fails at the slow corner: 28 of 1,496 port
registers lie up to -48.4 ps from the mean arrival against the implementation plan's 45 ps
(``dma_req_addr[44]_reg``), -30.5 ps at the fast corner. Sign-off's own window passes.
