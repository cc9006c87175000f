Run detour-1: the detour stage on eco-8, vt_swap, final and sign-off
===================================================================

Start: eco-8's ``eco.odb`` (flow-8's routed database through the ECO stage of 5c8c033, run record eco-8),
kept in the build folder. ``make vt_swap THREADS=14`` at 832784e ran the new detour stage and the vt_swap
stage; the eco stage and every stage before it were unchanged (their stamps held).

Cause, read on eco-8's databases
--------------------------------

eco-8's worst paths ran through two nets whose extracted wire the ECO's routing had made four times longer
(run record eco-8). This session read where the wire went:

- The routed wires, from a DEF of ``route.odb`` and eco-8's final DEF: ``u_sq_table.index_bus[1]`` had
  51 um of wire before the ECO (34 um of it on M5) and 250 um after it (94 um on M7, 45 um on M6);
  ``net11619`` 66 um and 234 um (73 um on M7, 45 um on M6). Their pins lie within about 6 x 41 um.
- The guides in ``eco_placed.odb``, which the ECO's incremental global route wrote, already held the
  detour (``index_bus[1]``: 73 um of M7 and 48 um of M6 guides). So the global route, not the detailed
  router, chose it.
- A scratch global route of the same nets in a new session on ``eco_placed.odb`` (four threads, only
  those nets' pins moved) gave ``index_bus[1]`` guides of 65 um and ``net11619`` 68 um, with no overflow.
  Routed there together with about 650 other changed nets, inside the send-queue window where the other
  nets' wires leave little room (M2's derated resource was 278,137 of 586,017), they were pushed round it.
- Against ``route.spef``, eight nets grew more than twice and by more than 3 fF (the two above, 11.1 to
  47.7 fF and 14.8 to 46.8 fF, and six small ones). The block's other nets changed by 0.2 pF together.

Fix: the detour stage (832784e)
-------------------------------

``flow/detour.py`` lists the nets whose extracted capacitance grew more than twice and by more than 3 fF
against the routing stage's SPEF; ``flow/detour.tcl`` takes their wires off and routes them globally alone
on the routed block; ``flow/eco_route.sh`` routes them in sessions of their own. Its report
(``reports/detour.txt``):

.. code-block:: text

   detour        u_sq_table.index_bus\[1\]: guides 111.2 um
   detour        net11619: guides 183.5 um
   detour        _015629_: guides 12.5 um
   ...
   detour        8 nets unrouted and routed globally again
   routing       attempt 1 stopped on DRT-1231 at u_sq_table.g_queue\[35\].offset_q\[0\]_reg/D; 5 nets of their cells unrouted
   routing       attempt 2 stopped on DRT-1231 at u_sq_table.g_queue\[96\].offset_q\[1\]_reg/SE; 5 nets of their cells unrouted
   routing       attempt 3 stopped on DRT-1231 at u_sq_table.g_queue\[147\].offset_q\[3\]_reg/D; 5 nets of their cells unrouted
   routing       attempt 4: 0 router markers

The third session stopped in its fourth optimisation pass, not in pin access. The fourth ended at zero
markers after eight passes (733 after the first). The stage took 6,933 s, nearly all of it in the four
routing sessions. Re-extracted (``detour.spef``), the listed nets read:

.. list-table::
   :header-rows: 1

   * - Net
     - ``route.spef`` (fF)
     - ``eco.spef`` (fF)
     - ``detour.spef`` (fF)
   * - ``u_sq_table.index_bus[1]``
     - 11.10
     - 47.73
     - 16.27
   * - ``net11619``
     - 14.85
     - 46.82
     - 24.18
   * - ``_015629_``, ``_015910_``, ``_021152_``, ``_001001_``, ``_019549_``, ``_016683_``
     - 1.13 to 4.29
     - 7.89 to 10.94
     - 1.09 to 3.40

``detour.py`` on ``route.spef`` against ``detour.spef`` lists no net.

vt_swap on the detour stage's wires (832784e)
---------------------------------------------

.. code-block:: text

   routed     setup WNS      0.1 ps  TNS        0.0 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 4592 of 103500 (4.44%)
   clock pins 9 over 60.0 ps at TT
   electrical 0 pins over the Liberty slew limit
   final      setup WNS     13.5 ps  TNS        0.0 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 4633 of 103500 (4.48%)
   swaps      41 made, 0 taken back for hold, 41 kept

Against eco-8 (-325.9 ps routed, -151.3 ps after vt_swap, 11 pins over the slew limit), the detour alone
took setup to +0.1 ps and the slew misses to none.

A second cause: the port budgets' reference register
----------------------------------------------------

The final stage of the same database read -1.7 ps at 1,149 ps (TNS -4.0 ps) on ``tx_desc_ready`` to
``tx_desc_data[*]_reg`` paths, where vt_swap had read +13.5 ps. The constraints count port budgets from
the register nearest the mean clock arrival (``at_mean_arrival``), chosen when the SDC is read. Two scratch
sessions on ``vt_swap.odb`` with ``detour.spef``, two corners each:

- SDC read before the SPEF (as vt_swap and the ECO stage read it): WNS +13.5 ps; the input's reference is
  ``u_pending.tail[872]_reg/CLK`` at 487.7 ps, and the path has +29.5 ps.
- SDC read after the SPEF: WNS -1.7 ps; the reference is ``u_ctx_cache.g_sequence[27].number[12]_reg/CLK``
  at 518.9 ps.

So the stages that judged with the SDC read first saw every input path about 31 ps easier than the routed
wires make it. abe955f reads the parasitics first in vt_swap.tcl and final.tcl; eco/round_2.tcl follows in
the next commit. The ECO stage (eco.tcl) still reads the constraints first: changing it reruns the ECO
(about two hours), so it stands as a listed weakness, and vt_swap now judges after it on the right
reference.

The final stage of this first pass also gave the budget for revision B: at 1,111 ps, -24.5 ps (TNS
-2,247.6 ps) on 182 endpoints with 736 instances on their paths (0.71% of 103,500).

vt_swap again (abe955f), final, GDS, views and sign-off
-------------------------------------------------------

``make vt_swap THREADS=14`` at abe955f (the detour stage's stamp held, so only vt_swap ran again):

.. code-block:: text

   routed     setup WNS    -28.9 ps  TNS      -45.9 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 4592 of 103500 (4.44%)
   clock pins 9 over 60.0 ps at TT
   electrical 0 pins over the Liberty slew limit
   swapped    setup WNS     13.5 ps  TNS        0.0 ps  hold WNS    12.8 ps slow     4.1 ps fast  SLVT 4793 of 103500 (4.63%)
   swaps      201 made, 0 taken back for hold, 201 kept
   hold ends  0 endpoints under 0 ps; 0 get a delay cell, 0 have too little setup slack

On the right reference the routed wires read -28.9 ps; 201 twins (160 more than at 832784e) took the stage
to +13.5 ps, with nothing routed again.

``make final gds views THREADS=11`` at abe955f; the final stage's summary:

.. code-block:: text

   cells          103892 (taps and fill not counted)
   utilization    57.5%
   SLVT share     4.6%
   clk 1111 ps    WNS    -24.5 ps  TNS     -895.5 ps
   clk 1149 ps    WNS     13.5 ps  TNS        0.0 ps
   hold slow       WNS     12.8 ps
   hold fast       WNS      4.1 ps
   router markers 0
   at 1111 ps     95 failing endpoints, 469 instances on their paths (0.45% of 103500)

``signoff run signoff/symi_de.toml --out build/signoff/symi_de -j 10`` at abe955f, with the pending rows of
that commit (3,612 s):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1022 s
           fail pending/*: nothing fails under the pending row symi_de:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 1032 s
           fail pending/*: nothing fails under the pending row symi_de:slack: remove the row
   OPEN  clocks       14 of 16 items passed, 3610 s
           fail slew/func/TT: 71.759 ps (at most 60), u_sq_table.g_queue[249].producer_q[10]_reg/CLK; 9 of 21518 pins over [open: ...]
           fail slew/shift/TT: 71.759 ps (at most 60), u_sq_table.g_queue[249].producer_q[10]_reg/CLK; 9 of 21518 pins over [open: ...]
   figures: ... power_mw=102.21 period_ns=1.149 setup_slack_ns=0.013531 hold_slack_ns=0.004055 timed_endpoints=89434 ...
   SIGNOFF FAIL symi_de (not signed off): 26 passed; failed: slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, size, design, structure, placement, grid, bench, crossings, coverage, equiv,
lvs, parasitics, corners, power, macros, gatesim, ir, drc, mutants, routing, rtl (74 of 66,256 compare
points rest on 20,000 random cycles, as it notes), exceptions, constrained, sdc, goals and record. The
worst setup slack per mode and corner in the timing reports: func +13.5 ps SS; hold +12.8 ps SS, +10.0 ps
TT, +4.1 ps FF in both modes. The slack and electrical rows are taken out of ``signoff/pending``; clocks
stays there with this run's figure. With the two rows removed (b119210), ``signoff run signoff/symi_de.toml --only
slack,electrical,clocks --out build/signoff/rows -j 3`` gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 785 s
   PASS  slack        36 of 36 items passed, 790 s

Its clocks check had not finished when the work landed (in the full run it took 3,610 s).

The project's own checks (``make checks THREADS=2`` at abe955f): utilization 52.0%, SLVT 4.6% (4,793 of
103,892), port registers -44.4 ps slow and -22.7 ps fast against the 45 ps window, flop insertion 438.8 to
664.2 ps slow (mean 518.8 ps) and 269.6 to 435.2 ps fast (mean 323.3 ps), scan flush 16 of 16 chains
(21,518 flops), reset 8 of 8 outputs known. The slow-corner port-register figure is 0.6 ps inside its
window.

What it leaves
--------------

- Clock-pin slew (9 pins, 71.8 ps at TT) is the one sign-off miss of revision A. Its cure is the tree
  stage's (row symi_de:clocks), which means a new routed database.
- This database was built stage by stage across working sessions at the thread counts above (flow-8's
  placement at eight threads, global routing at seven, routing, ECO, detour and vt_swap at fourteen,
  final at eleven), not by one ``make signoff`` from a clean checkout; a rebuild at one thread count need
  not repeat it exactly.
- The ECO stage still reads its constraints before its parasitics, so its own setup repair judges input
  paths against the early reference register; vt_swap corrects that on the routed wires.
- The detour stage judges only nets that exist before and after the ECO; nets that the ECO made are not
  compared. Each of its routing sessions repeats pin access (about ten minutes) and three of four stopped
  on DRT-1231 at untouched send-queue flops.
