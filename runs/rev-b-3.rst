Run rev-b-3: revision B's round on run flow-9
=============================================

Start: revision A's final database of run flow-9 (``build/flow/final.odb``, the RTL of 16df3a3),
copied to ``build/flow900/round_0.odb`` by ``eco/rounds.mk`` (``make eco-rounds THREADS=8`` at
c5713ec). Its final stage read -26.3 ps at 1,111 ps on 40 endpoints, 401 instances on their paths.

Round 1
-------

SLVT twins at 1,111 ps on round 0's extracted routed wires (``eco/round_1.tcl``, the vt_swap stage with a
share of 4% and a margin of 10 ps), constraints read after the parasitics. Nothing was routed again. The
round's report (``reports/round_1.txt``), 308 s:

.. code-block:: text

   routed     setup WNS    -26.3 ps  TNS     -371.6 ps  hold WNS     7.9 ps slow     3.4 ps fast  SLVT 3419 of 106689 (3.20%)
   budget     4267 cells
   clock pins 0 over 60.0 ps at TT
   swapped    setup WNS      8.6 ps  TNS        0.0 ps  hold WNS     7.9 ps slow     3.4 ps fast  SLVT 3830 of 106689 (3.59%)
   registers  1 launching and capturing registers of paths under the margin swapped
   registers  setup WNS     10.2 ps  TNS        0.0 ps  hold WNS     7.9 ps slow     3.4 ps fast  SLVT 3831 of 106689 (3.59%)
   swaps      412 made, 0 taken back for hold, 412 kept
   worst setup endpoints left:
        10.2 ps  release_index[6]_reg/D
        10.3 ps  ctx_req_addr[44]_reg/D

.. list-table::
   :header-rows: 1

   * - Round
     - WNS at 1,111 ps (ps)
     - TNS (ps)
     - Hold SS, FF (ps)
     - SLVT
     - Touched
     - Added
   * - before (flow-9's final database)
     - -26.3
     - -371.6
     - 7.9, 3.4
     - 3.20%
     - 0
     - 0
   * - round 1
     - 10.2
     - 0.0
     - 7.9, 3.4
     - 3.59%
     - 412 swapped
     - 0

One round closes the period, so the sizing round that followed it on earlier lines left the build
(``eco/unused/round_2.tcl``). The make that had started it was stopped during round 1's extraction,
before the round ran. ``make eco-count`` against revision A (``reports/eco_count.log``):

.. code-block:: text

   eco_count: 412 cells touched (0.38%), limit 5354 (5%)
   eco_count: 0 cells added (0.00%), limit 1070 (1%)
   eco_count: last round has 3831 of 107081 cells SLVT (3.6%), cap 32%
   eco_count: 13 macros unchanged
   eco_count: PASS, 412 touched and 0 added of 107081 cells
