Run rev-b-1: revision B's round 1 on revision A's final database
================================================================

``make flow900 THREADS=7`` (flow of 6f538d4) with revision A's final database of run ``vt-swap-2``
(``build/flow/final.odb``, the default ``REV_A_DB``). Round 1 (``eco/round_1.tcl``) is the vt_swap
stage's repair at 1,111 ps within 4% of the cells: SLVT twins on the extracted routed wires of revision
A, which keep every wire, so nothing was routed. The final stage, GDS and views followed at 1,111 ps in
``build/flow900``.

The round's report (``build/flow900/reports/round_1.txt``):

.. code-block:: text

   clk period 1111 ps, setup margin 10 ps, hold floor 2.0 ps
   start      build/flow900/round_0.odb
   routed     setup WNS    -27.7 ps  TNS     -800.4 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 5318 of 102922 (5.17%)
   budget     4116 cells
   clock pins 12 over 60.0 ps at TT
   electrical 100 pins over the Liberty slew limit
   loads      222 over 300.0 ps, 0 LVT drivers swapped; 222 loads over it after the swap
   swapped    setup WNS    -20.8 ps  TNS     -131.3 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 5688 of 102922 (5.53%)
   registers  22 launching and capturing registers of paths under the margin swapped
   registers  setup WNS    -17.4 ps  TNS      -91.9 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 5710 of 102922 (5.55%)
   hold pass 1: 0 swapped cells on hold paths under 2.0 ps
   swaps      392 made, 0 taken back for hold, 392 kept
   hold ends  0 endpoints under 0 ps; 0 get a delay cell, 0 have too little setup slack:
   worst setup endpoints left:
        -17.4 ps  u_sq_table.in_flight[200]_reg/D
        -12.3 ps  u_sq_table.in_flight[236]_reg/D
        -12.1 ps  u_sq_table.in_flight[199]_reg/D

The count against revision A (``reports/eco_count.log``):

.. code-block:: text

   eco_count: 392 masters changed, 0 cells moved, 0 removed
   eco_count: 392 cells touched (0.38%), limit 5165 (5%)
   eco_count: 0 cells added (0.00%), limit 1033 (1%)
   eco_count: last round has 5710 of 103314 cells SLVT (5.5%), cap 32%
   eco_count: 13 macros unchanged
   eco_count: power grid of VDD unchanged (52515 shapes)
   eco_count: power grid of VSS unchanged (52993 shapes)
   eco_count: PASS, 392 touched and 0 added of 103314 cells

The final stage at 1,111 ps (``build/flow900/reports/final_summary.txt``):

.. code-block:: text

   SLVT share     5.5%
   clk 1149 ps    WNS     20.6 ps  TNS        0.0 ps
   clk 1111 ps    WNS    -17.4 ps  TNS      -91.9 ps
   hold slow       WNS     17.2 ps
   hold fast       WNS      0.1 ps
   router markers 0
   at 1111 ps     10 failing endpoints, 66 instances on their paths (0.06% of 102922)

Twins alone leave the send-queue table's ``in_flight`` registers 3.7 to 17.4 ps short: no cell with a
twin is left in LVT on their worst paths. The paths that round 2 aims at are these ten endpoints.

Sign-off
--------

``signoff run signoff/symi_de_900.toml --record`` (configuration of 6f538d4, ``-j 7``): SIGNOFF FAIL, 23
passed; failed: power, ir, slack, clocks, electrical.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1268 s
           fail setup/func/SS: -0.017426 ns (at least 0), cmd_valid_reg/QN to u_sq_table.in_flight[200]_reg/D; 10 of 44199 endpoints miss, by 0.09195 ns in all
   FAIL  power        3 of 4 items passed, 2127 s
           fail period/clk: the workload test=workload runs clk at 1.149 ns, and the mode func signs it off at 1.111 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 2127 s
   PASS  frozen       6 of 6 items passed, 1030 s

Clocks (69.952 ps on 12 pins) and electrical (69 pins at SS) read as on revision A, whose wires these are.
The power and ir failures are the configuration's: its workload bench runs at revision A's period. Not yet
changed.

Round 2 (not committed)
-----------------------

A round 2 script (sizing of failing paths, SLVT cells free to the sizer, setup margin 30 ps, hold repair to
2 ps within 0.6% added cells) ran from a worktree of 6f538d4 with the script added. Its report:

.. code-block:: text

   start        setup WNS    -17.4 ps  TNS      -91.9 ps  hold WNS    17.2 ps slow     0.1 ps fast
   sizing       44 cells resized
   sized        setup WNS     23.3 ps  TNS        0.0 ps  hold WNS    17.2 ps slow     0.1 ps fast
   hold         3 cells added
   rerouted     364 nets of 47 changed cells and 77 neighbours
   routing       attempt 1 stopped on DRT-1231 at u_sq_table.g_queue\[218\].producer_q\[8\]_reg/D, u_sq_table.g_queue\[9\].producer_q\[5\]_reg/SE; 10 nets of their cells unrouted

Its second routing session reached the known fourth pin (``u_ctx_cache.g_sequence[127].number[0]_reg/D``)
and was then killed by the operating system for lack of memory (``Out of memory: Killed process 19231
(openroad.bin) ... anon-rss:19063612kB``) while both sign-off runs were going. It has no routed figure.

Round 2 tried
-------------

``eco/round_2.tcl`` (691941d, unchanged since) ran once, in a scratch session at one thread with
``CLK_PERIOD=1111``, on flow-8's routed database before any ECO (``route.odb`` with its SPEF as
``ROUND_START`` and ``ROUND_SPEF``), to find whether the script runs at all; it is not a revision B round,
since revision A's final database does not exist on flow-8's line. It ran to its end and wrote its placed
database. Its report:

.. code-block:: text

   clk period 1111 ps, setup margin 30 ps, hold margin 2 ps
   start    setup WNS    -54.8 ps  TNS    -1786.6 ps  hold WNS   -20.4 ps slow   -20.0 ps fast  SLVT 4588 of 103199 (4.45%)
   sized    setup WNS      9.0 ps  TNS        0.0 ps  hold WNS   -20.4 ps slow   -20.0 ps fast  SLVT 4672 of 103199 (4.53%)
   hold     setup WNS      9.0 ps  TNS        0.0 ps  hold WNS     4.1 ps slow     2.0 ps fast  SLVT 4672 of 103298 (4.52%)
   changed  203 masters changed, 99 cells added, 214 cells with new outlines, places or instances
   rerouted 1584 nets of 214 changed cells and 361 neighbours
   worst setup endpoints left, on the round before's wires:
         9.0 ps  u_sq_table.in_flight[200]_reg/D

The sized cells keep their old wires in this figure, and nothing was routed or extracted; 203 sized and 99
added lie within the round's own limits (1% and 0.6% of the cells).
