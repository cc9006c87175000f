Run eco-8: the ECO stage of 5c8c033 on flow-8, routed, and its vt_swap stage
==========================================================================

``make eco THREADS=14`` and ``make vt_swap THREADS=14`` (5c8c033) on flow-8's ``route.odb`` (rebuilt from
843f49b, run record flow-8): the broadcast nets split by location, the new nets timed on estimates merged
into the routed SPEF, no clock-leaf split (run record eco-7). The final, GDS and views stages were started
after it and stopped by hand once the vt_swap stage's report below had been read, so eco-8 has no final
database and no sign-off figure.

The ECO stage's report (``reports/eco.txt``): before the repair, as eco-5 (setup -16.8 ps, hold -20.4 ps,
86 slew misses, 23 clock pins over 68 ps at SS behind 9 leaves); then

.. code-block:: text

   design        524 nets over 40 loads held from repair_design
   design        7 held nets with a load over 300.0 ps split into 18 groups of at most 32 loads
   design        19 cells added
   electrical    0 slew and capacitance misses left on estimates
   setup         0 cells added, 4 cells to SLVT by the resizer
   setup         0 cells to SLVT by the path swap
   hold          282 cells added
   rerouted      2092 nets of 305 changed cells, 516 neighbours and 0 marker nets

Its routing stopped on DRT-1231 in the first two sessions at the same three pins as eco-7
(``u_ctx_cache.g_sequence[17].number[3]_reg/D``, then ``g_sequence[127].number[0]_reg/D`` and
``u_sq_table.g_queue[35].offset_q[0]_reg/D``), and the third session ended at zero markers after 14
passes (18,140 after pass 0, then 3,312, 2,221, 937, 541, 238, 123, 86, 74, 47, 21, 11, 11, 0). The stage
took 6,317 s.

The vt_swap stage's report on the extracted routed wires (``reports/vt_swap.txt``):

.. code-block:: text

   routed     setup WNS   -325.9 ps  TNS   -35022.3 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 4592 of 103500 (4.44%)
   clock pins 10 over 60.0 ps at TT
   electrical 11 pins over the Liberty slew limit
   loads      47 over 300.0 ps, 13 LVT drivers swapped; 26 loads over it after the swap
              11 pins over the Liberty slew limit after the swap
   swapped    setup WNS   -168.3 ps  TNS    -9311.3 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 4660 of 103500 (4.50%)
   registers  81 launching and capturing registers of paths under the margin swapped
   registers  setup WNS   -151.3 ps  TNS    -7979.4 ps  hold WNS    12.5 ps slow     4.1 ps fast  SLVT 4742 of 103500 (4.58%)
   swaps      150 made, 0 taken back for hold, 150 kept
   hold ends  0 endpoints under 0 ps; 0 get a delay cell, 0 have too little setup slack:
   clock pins 10 over 60.0 ps at TT at the end
   electrical 11 pins over the Liberty slew limit at the end
   worst setup endpoints left:
       -151.3 ps  u_sq_table.g_queue[150].offset_q[1]_reg/D
       -150.8 ps  u_sq_table.g_queue[178].offset_q[1]_reg/D
       -144.6 ps  u_sq_table.g_queue[132].offset_q[1]_reg/D

What it shows
-------------

- Electrical: the split broadcast nets hold on the routed wires. The stage's own count of pins over the
  Liberty slew limit at SS is 11 (the ECO stage counted 86 slew and capacitance misses on flow-8's routed
  wires before the ECO, all on the four broadcast nets; vt-swap-2 ended at 100 in this count). Sign-off's figure at every corner has not been measured.
- Hold: +12.8 ps at SS and +4.1 ps at FF on the routed wires, with no delay cell needed.
- Clock pins: 10 over 60 ps at TT, as many as eco-7 with its twins; the send-queue leaves stand.
- Setup: a scratch session on ``eco.odb`` with its SPEF (``report_checks`` with the clock paths, the 30
  worst endpoints, ``report_net``) finds every one of the 30 worst endpoints at a send-queue
  ``offset_q[1]`` register, through two nets: ``u_sq_table.index_bus[1]``, driven by a NOR2x1 (52.4 fF,
  652.7 ps of slew, 240.5 ps of delay), and ``net11619``, a BUFx6f with 28 loads (62.6 fF). Their
  extracted wire grew from 11.1 to 47.7 fF and from 14.8 to 46.8 fF against ``route.spef``; only four
  other nets grew by more than half and 5 fF, and the block's total by 0.2 pF. The same two nets grew in
  eco-7 (to 40.8 and 43.2 fF). Both lie in the send-queue table among the ECO's changed cells. A query of
  ``eco_placed.odb`` shows ``net11619`` among the nets that the ECO routed again (a hold cell,
  ``hold21876``, went onto one of its loads): its 28 loads lie within about 40 x 10 um, and three of them
  (``place11616`` to ``place11618``) 35 to 40 um to the west, where 14.8 fF of wire sufficed before.
  ``index_bus[1]`` was not found by that query under the name given, so whether it was routed again was
  not read. SLVT twins took the path from -325.9 to -151.3 ps, which is as far as Vt goes.

Next attempt, at the cause: find why the ECO's incremental global route and detailed route give these two
nets four times their wire (their guides and routed layers against route.odb's), and keep their old
routes or route them again; and a slew repair of the nets that the ECO's routing leaves over the limit
(``index_bus[1]`` is one of the 11 pins), before the vt_swap stage. Not tried in this session.
