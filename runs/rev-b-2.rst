Run rev-b-2: revision B's rounds on run detour-1
================================================

Start: revision A's final database of run detour-1 (``build/flow/final.odb``, abe955f), copied to
``build/flow900/round_0.odb`` by ``eco/rounds.mk``. Nothing of revision B has been signed off on this
line: no final stage, views or ``symi_de_900`` sign-off ran in this working session.

Round 1 (``make build/flow900/round_1.odb THREADS=2`` at abe955f)
-----------------------------------------------------------------

SLVT twins at 1,111 ps on round 0's extracted routed wires (``eco/round_1.tcl``, the vt_swap stage with a
share of 4% and a margin of 10 ps), constraints read after the parasitics. Nothing was routed again. The
round's report (``reports/round_1.txt``), 678 s:

.. code-block:: text

   routed     setup WNS    -24.5 ps  TNS     -895.5 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 4793 of 103500 (4.63%)
   budget     4140 cells
   clock pins 9 over 60.0 ps at TT
   electrical 0 pins over the Liberty slew limit
   swapped    setup WNS    -10.0 ps  TNS      -23.2 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 5149 of 103500 (4.97%)
   registers  12 launching and capturing registers of paths under the margin swapped
   registers  setup WNS     -6.7 ps  TNS       -6.7 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 5161 of 103500 (4.99%)
   swaps      368 made, 0 taken back for hold, 368 kept
   worst setup endpoints left:
        -6.7 ps  u_sq_table.in_flight[200]_reg/D
         0.1 ps  u_sq_table.in_flight[199]_reg/D
         0.5 ps  u_sq_table.in_flight[236]_reg/D

.. list-table::
   :header-rows: 1

   * - Round
     - WNS at 1,111 ps (ps)
     - TNS (ps)
     - Hold SS, FF (ps)
     - SLVT
     - Touched
     - Added
   * - before (detour-1)
     - -24.5
     - -895.5
     - 12.8, 4.1
     - 4.63%
     - 0
     - 0
   * - round 1
     - -6.7 (1 endpoint)
     - -6.7
     - 12.8, 4.1
     - 4.99%
     - 368 swapped (0.36% of 103,500)
     - 0

The touched and added counts are the round's own; ``make eco-count`` has not run on this line. The worst
paths left end at the send-queue table's ``in_flight`` registers, as on rev-b-1; round 2 (sizing, with the
touched nets routed again) aims at them.

Round 2 (``make build/flow900/round_2.odb THREADS=10`` at a83a1fa)
-----------------------------------------------------------------

Sizing at 1,111 ps with a setup margin of 30 ps on round 1's extracted wires, changed nets on placement
estimates (``eco/round_2.tcl``, constraints read after the parasitics). Its report before routing
(``reports/round_2.txt``):

.. code-block:: text

   start    setup WNS     -6.7 ps  TNS       -6.7 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 5161 of 103500 (4.99%)
   sized    setup WNS     30.4 ps  TNS        0.0 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 5183 of 103500 (5.01%)
   changed  82 masters changed, 0 cells added, 56 cells with new outlines, places or instances
   rerouted 412 nets of 56 changed cells and 89 neighbours

+30.4 ps is on estimates for the 412 rerouted nets; the ECO stage's record (run eco-8) shows how far a
reroute can move such a figure. Its routing had not ended when the work landed, so round 2 has no routed
figure, and the rounds' counts (``make eco-count``) have not run.
