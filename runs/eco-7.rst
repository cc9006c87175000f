Runs eco-6 and eco-7: the ECO stage with split broadcast nets, then with split clock leaves
==========================================================================================

Both ran on flow-8's ``route.odb`` (rebuilt from 843f49b, run record flow-8) in the same build folder.

Run eco-6: ECO stage of bc2af44
-------------------------------

The ECO stage with the broadcast nets split by location (run record eco-5, section Next attempt). Its
repair ended with the report that run record eco-5 quotes (7 nets split into 18 groups, 0 slew misses left
on estimates, 282 hold cells, 2,092 nets to route again). Its detailed routing was stopped twice: once when
the working session ended, and again in its first pass in the next session (14 threads, from the ECO
stage's saved ``eco_placed.odb``), once the clock-leaf split below was ready. eco-6 has no routed figure.

Run eco-7: ECO stage of 880b55f
-------------------------------

``make eco THREADS=14`` (880b55f), then ``make vt_swap THREADS=14``. Two changes against eco-6:

- Clock leaves split (``flow/leaf_split.tcl``): each leaf buffer behind a clock pin over 68 ps at SS on
  the routed wires keeps its master, place and input, and its registers are cut by location into groups of
  about 25 um (width plus height); the group nearest the buffer stays on it, and each other group gets a
  twin of the same master on the same input, at the group's median.
- Parasitics merged (``flow/spef_merge.py``): a scratch session showed that ``read_spef`` replaces a
  corner's parasitics as a whole, so that nets made after the extraction were timed with no wire at all
  (twin clock pins at 7.5 to 9.2 ps with the SPEF read, against 8 to 30 ps on their estimates). Each read
  after the stage has made nets now merges the placement estimate of the new nets, and of the nets whose
  routed wires no longer fit (the split nets and the twins' input nets), into the routed SPEF.

Tried first in scratch sessions on the same ``route.odb`` and SPEF (one thread): with every net on
placement estimates, the 23 clock pins over 68 ps behind 9 leaves read 38 to 59 ps before the split and 8
to 30 ps after it (18 twins), and the registers' clock arrival moved by -10 to +3 ps; with the merged
parasitics, 0 pins were left over 68 ps.

The stage's report (``reports/eco.txt``):

.. code-block:: text

   routed        setup WNS    -16.8 ps  hold WNS    -20.4 ps
   routing       0 router markers on 0 signal nets after the routing stage
   electrical    86 slew and capacitance misses
   clock pins    23 over 68.0 ps at SS, behind 9 leaf buffers
   clock pins    9 leaf buffers split with 18 twins (0 left: ); 0 pins over 68.0 ps left on estimates
   design        524 nets over 40 loads held from repair_design
   design        7 held nets with a load over 300.0 ps split into 18 groups of at most 32 loads
   design        20 cells added
   electrical    0 slew and capacitance misses left on estimates
   setup         0 cells added, 4 cells to SLVT by the resizer
   setup         0 cells to SLVT by the path swap
   hold          282 cells added
   rerouted      2226 nets of 324 changed cells, 544 neighbours and 0 marker nets
   routing       attempt 1 stopped on DRT-1231 at u_ctx_cache.g_sequence\[17\].number\[3\]_reg/D; 5 nets of their cells unrouted
   routing       attempt 2 stopped on DRT-1231 at u_ctx_cache.g_sequence\[127\].number\[0\]_reg/D, u_sq_table.g_queue\[35\].offset_q\[0\]_reg/D; 10 nets of their cells unrouted

The third routing session passed every pin and ended at zero markers after 22 passes (21,155 after pass
0, then 3,943, 2,660, 892, 572, 347, 186, 123, 55, 45, 27, 8, 8, then 1 for eight passes; the last
marker was a metal spacing on M3 between ``_049733_`` and VSS). The stage took 6,572 s, most of it in
routing.

The vt_swap stage's report on the extracted routed wires (``reports/vt_swap.txt``):

.. code-block:: text

   routed     setup WNS   -153.6 ps  TNS   -14278.4 ps  hold WNS  -121.5 ps slow  -122.0 ps fast  SLVT 4592 of 103519 (4.44%)
   clock pins 10 over 60.0 ps at TT
   electrical 17 pins over the Liberty slew limit
   loads      96 over 300.0 ps, 17 LVT drivers swapped; 68 loads over it after the swap
              14 pins over the Liberty slew limit after the swap
   swapped    setup WNS     -0.8 ps  TNS       -1.0 ps  hold WNS  -121.5 ps slow  -122.0 ps fast  SLVT 4676 of 103519 (4.52%)
   registers  8 launching and capturing registers of paths under the margin swapped
   registers  setup WNS     10.7 ps  TNS        0.0 ps  hold WNS  -121.5 ps slow  -122.0 ps fast  SLVT 4684 of 103519 (4.52%)
   swaps      92 made, 0 taken back for hold, 92 kept

It then stopped on ``DPL-0033`` (``Site aligned check failed (17)``) while legalizing the 17 delay cells
that it had put in front of hold endpoints under 0 ps: ``insert_buffer`` adds a number of its own to the
name it is given (``vt_swap_hold_1`` became ``vt_swap_hold_122154``), so the stage, which looked the
new cells up by the given name, found none, locked every cell and legalized nothing. This path of the
stage had never run (vt-swap-2 needed no delay cell). 5c8c033 finds the new cells by comparing the
instances before and after, and stops if their count differs from the delay cells asked for.

What the routed wires show
--------------------------

A scratch session on ``eco.odb`` with its SPEF (``report_checks`` with the clock paths expanded, and the
30 worst endpoints of each check) and a query of the placed twins:

- Hold: the worst path is scan shift from ``u_sq_table.g_queue[109].offset_q[0]_reg`` (behind one twin)
  to ``offset_q[2]_reg`` (behind another) at FF, -122.0 ps: the capturing twin drives two registers
  that lie 20 um apart in x and 26.5 um in y, its routed net carries 37.4 fF, and the clock reaches the
  register 111 ps after the twin's input with 184 ps of slew. The groups were cut along the wider side of
  the whole leaf only, so a group of two could span the leaf's full height, and the twin stood at one of
  its registers.
- Extracted wire against the routing database (``route.spef`` against ``eco.spef``): 14 nets grew by more
  than half and 5 fF. Nine of them are the gates' first nets, which gained the twins' inputs (12.1 to 46.2
  fF below ``g_queue[35]``'s gate, 20.9 to 50.5 fF below ``g_queue[249]``'s); over all nets the
  capacitance changed by 0.4 pF.
- Setup: every endpoint of the 30 worst is a send-queue ``offset_q[1]`` register, -153.6 ps at worst,
  through ``u_sq_table.index_bus[1]`` (a NOR2x1 whose routed net grew from 11.1 to 40.8 fF when it was
  routed again as a neighbour, 563.6 ps of slew) and ``net11619`` (14.8 to 43.2 fF). The vt_swap stage's
  SLVT twins took that to +10.7 ps on the same wires.

On the routed wires the split did not cure the clock-pin slew (10 clock pins over 60 ps at TT after it;
the count at TT before it was not measured, 23 pins read over 68 ps at SS), one twin's registers read 184
ps at SS, and the clock skew that it added cost 122 ps of hold. The ECO stage of 5c8c033 therefore left the split out
as an option, and the script now lies outside the build (``flow/unused/leaf_split.tcl``, which runs in the ECO
stage at 880b55f and repeats eco-7); the merged parasitics stay. The clock-pin slew
of the send-queue leaves remains a matter for the tree stage.

A weakness left in the merge: a routed net whose loads ``repair_design`` or ``repair_timing`` moves to a
new buffer keeps its extracted wire, which still reaches the moved pins (``read_spef`` warned
``STA-1651`` on 22 pins of ``net14000`` and ``net14718`` in eco-7's second read), so that net is timed
on a wire longer than it will have. Comparing each net's pins in the two files would find such nets; not
written.

Run eco-8 (the ECO stage of 5c8c033: broadcast split and merged parasitics, no leaf split) was started
on the same ``route.odb`` at 14 threads at 02:41.
