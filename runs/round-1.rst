Run round-1: revision B's round 1 as a trial on flow-7's final database
=======================================================================

``make eco-rounds`` (flow of 1640424, ``THREADS=6``) with ``REV_A_DB`` set to flow-7's final database with the
ECO repair left out (the database that 3d3b8fa signed off, ``runs/flow-7.rst``). This is a trial of the
rounds' machinery: the rounds proper start from revision A's signed-off or best routed database. No
revision B sign-off ran.

What the round did
------------------

Its report (``build/flow900/reports/round_1.txt``), at 1,111 ps on the estimates that the round repairs on
(the routed SPEF for untouched nets, placement estimates for touched ones):

.. code-block:: text

   clk period   1111 ps
   budget       3082 cells touched, 616 added, of 102753
   held         25602 registers, clock gates and clock buffers
   start        setup WNS    -79.9 ps  TNS    -3248.0 ps  hold WNS     6.8 ps slow   -14.0 ps fast
   sizing       69 cells resized
   sized        setup WNS     -7.3 ps  TNS       -7.3 ps  hold WNS     6.8 ps slow   -14.0 ps fast
   swap         49 cells to SLVT
   swapped      setup WNS      2.7 ps  TNS        0.0 ps  hold WNS     6.8 ps slow   -14.0 ps fast
   hold         165 cells added
   hold         setup WNS      2.7 ps  TNS        0.0 ps  hold WNS    17.1 ps slow     6.0 ps fast
   rerouted     1855 nets of 234 changed cells and 415 neighbours

So the round took 118 of its 3,082 touched cells and 165 of its 616 added cells (0.11% and 0.16% of
102,753). It ran with a setup margin of 10 ps; the ECO run ``eco-1`` on the same routed wires later showed
that such a repair loses about 36 ps of setup and 6 ps of hold once the touched nets are routed and
extracted, and round 1 now aims 40 ps and 9 ps above the targets (b74ca59).

Routing in new sessions
-----------------------

The round left its touched nets unrouted in ``round_1_placed.odb``, and ``flow/eco_route.sh`` routed them
in sessions of their own. The first session stopped on DRT-1231 at the same three pins as flow-7's ECO
stage (``u_ctx_cache.g_sequence[34].number[13]_reg/SE``, ``u_sq_table.g_queue[218].producer_q[8]_reg/D``,
``u_sq_table.g_queue[9].producer_q[5]_reg/SE``), the second at the same fourth pin
(``u_ctx_cache.g_sequence[127].number[0]_reg/D``), and the third passed pin access. Since the round and the
ECO stage changed different cells, the missing access points come from the routed database around those
four flops, not from the changes. The third session's pass 0 ended at 18,087 markers after 21 minutes.

The operating system then stopped that session for lack of memory (``Out of memory: Killed process 7447
(openroad.bin) ... anon-rss:19740176kB``; make: ``Error 137``): a second detailed route, of run ``eco-2``,
ran beside it, and each takes about 19 GB of the machine's 47. Detailed routes now run one at a time. The
round's database was not routed, extracted or signed off, so this run has no routed figure.
