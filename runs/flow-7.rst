Run flow-7: the clk trunk, BUFx6f split leaves and M7 at half the pitch, to global routing
==========================================================================================

The frozen netlist was taken through the flow of fa4d87d (the same flow files as 2bc6bda, where it ran) at
eight threads, beside flow-6's detailed routing. Against flow-6 it changes:

- the plan's ``clk`` trunk from the east edge with eight taps (run ``trunk-1``), the tree builder below the
  taps and the clock gates, and each tap's register tree padded to its gated registers
- BUFx6f for every buffer of a split gated leaf net
- M7 straps at 5.4 um instead of 10.8 um (run ``ir-1``)

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS at 1,149 ps (ps)
     - WNS at 1,111 ps (ps)
     - Hold, slow and fast (ps)
     - Cells
     - SLVT share
   * - synthesis, floorplan, scan flops
     - 231, 211, 164
     -
     -
     -
     -
     -
   * - global placement, timing-driven
     - 4,830
     -
     -
     -
     -
     -
   * - stitch, tie cells, repair and legalization
     - 10, 445
     - -67.5
     - -105.5
     - 13.2, -14.1
     - 97,350
     - 0%
   * - tree
     - 317
     - -109.1
     - -147.1
     - -62.5, -48.7
     - 100,961
     - 0%
   * - repair after the tree (two swaps, hold)
     - 1,416
     - 11.3
     - -26.7
     - 15.4, 4.6
     - 102,677
     - 5.1%
   * - global route, before its repair
     -
     - -47.4
     -
     - -16.5, -34.7
     -
     -
   * - global route, after its repair
     - 1,614
     - 55.1
     - 22.2
     - 14.5, 3.6
     - 103,145
     - 5.1%

The stage times are longer than flow-6's because the two runs shared the machine. Placement's TNS is
-18.7 ns against flow-6's -13.0 ns on the same netlist, since the denser M7 straps change the routability
estimate of global placement. The trunk's padding took three rounds to bring each tap's register tree
within 15 ps of its gated registers, and hold repair after the tree added 1,716 cells (flow-6: 2,019).

Global routing had no overflow (M2 54.6%, M3 43.3%, M4 50.2%, M5 21.8%, M6 38.2%, M7 7.5%). After its
repair flow-7 reads +55.1 ps at 1,149 ps and +22.2 ps at 1,111 ps, against flow-6's +46.6 ps and +13.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure, after the repair after the tree
     - flow-6
     - flow-7
   * - Flop insertion, slow corner (ps)
     - 494.2 to 605.8, mean 547.2
     - 440.1 to 542.4, mean 491.1
   * - Flop insertion, fast corner (ps)
     - 313.4 to 383.9, mean 343.7
     - 267.2 to 336.0, mean 304.2
   * - Port registers from the mean, slow and fast (ps)
     - +26.4, +22.3
     - -20.8, +13.9
   * - Fullest 20 x 10 um bin at global routing
     - 0.85 (41 gates, 122 clock buffers)
     - 0.82 (37 gates, 120 clock buffers)

Insertion and port registers come from the project's skew check on ``cts.odb`` (placement estimates). The
bins are cell area over bin area on ``global_route.odb``.

Detailed routing
----------------

Detailed routing was first started and stopped during its pin access, so as not to slow flow-6's. It ran
again from flow-7's ``global_route.odb`` in the next session, at twelve threads with no cap on its passes
(``make route THREADS=12``, main's flow at 9475311, whose routing inputs equal fa4d87d's). Pin access took
11 minutes, and the whole stage 7,463 s (2 hours 4 minutes; flow-5: 2 hours 37 minutes at eight threads).

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers at its end
     - Time (min)
   * - 0
     - 65,401
     - 27
   * - 1
     - 21,694
     - 25
   * - 2
     - 21,346
     - 22
   * - 3
     - 2,743
     - 13
   * - 4 to 7
     - 853, 369, 152, 86
     - 10
   * - 8 to 10 (guides tiles)
     - 42, 7, 7
     - 3
   * - 11 to 20
     - 1 each
     - 10
   * - 21 (stubborn tiles)
     - 0
     - 1

The markers that stood longest were M3 spacing and shorts between signal wires and the M3 landing pads
of the power vias from the M2 rails up to the M5 straps. ``route_drc.rpt-10.rpt`` lists seven, each
against a VDD or VSS pad: five in the send-queue table's flop rows (x 278 to 322 um) and two at x 148 and
159 um. ``route_drc.rpt-15.rpt`` holds the last one, on a gated leaf net of
``u_sq_table.g_queue[156].index_clk`` at (315.705, 23.743). flow-6's router was held for nine passes by
two markers of the same kind (at x 278.0 and 288.7 um, VDD and VSS pads on M3 beside ``producer_q``
flops). The ECO stage now routes again the signal nets that the routing stage's last marker report
names.

Routed timing and the ECO stage
-------------------------------

Sign-off's slack, electrical, clocks and ir checks were started on ``route.odb`` before the ECO stage, through
a scratch configuration that pointed [files] at it (``signoff run --only``, its own ``--out``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``route.odb``
   * - slack
     - setup -41.54 ps at 1,149 ps on 30 of 44,199 endpoints (TNS -0.379 ns), worst
       ``u_ctx_cache.d2_select[121]_reg`` to ``u_ctx_cache.g_way[3].set_refs[112]_reg``; hold -1.8 ps (SS),
       -7.5 ps (TT), -16.0 ps (FF), on scan shift steps and a ``pred_slot_q`` step in the descriptor buffer
   * - electrical
     - 33 pins over 0.32 ns at SS, worst 0.336 ns at ``u_ctx_cache.g_sequence[*].number[5]_reg/D``; the
       clock gates' SE pins of flow-5 no longer miss
   * - ir
     - error: sign-off's netlist reader refused the written netlist
   * - clocks
     - stopped unfinished, see below

The ir error reads:

.. code-block:: text

   ERROR: Cannot add cell `\clk_pad_0' because a signal with the same name was already created

The tree stage (``flow/clock_tree.tcl``) names 25 trunk and pad buffers after the nets that they drive
(``clk_trunk_root``, ``clk_trunk_spine_1``, ``clk_pad_0``, ...), and Verilog keeps wires and instances in one
name space. The same clash made OpenSTA's SPEF reader take those nets' nodes (``clk_pad_0:12``) for pins of
the buffers and drop them (9,009 STA-1652 warnings in sign-off's timing logs, 409 in the ECO stage's), so
the slack above was timed with the trunk's wires missing: on the worst path every trunk buffer drives
1.16 fF, its input pin alone. The clocks check was stopped for that reason. The final stage, the extraction
and every stage that reads its SPEF now rename such nets (``flow/names.tcl``, suffix ``_net``; names only,
no wire or pin). The tree stage itself still makes the clash, and will name the nets apart at the next
change of its script, which reruns the flow from the tree.

With the names apart, the ECO stage's own timing on the extracted routed wires read:

.. code-block:: text

   eco: routed, setup WNS -41.9 ps, hold WNS 6.8 ps slow, -14.0 ps fast

Setup lost 97 ps between the global-route wires (+55.1 ps) and the extracted routed wires; flow-5 lost
121 ps. The worst paths run through placement buffers with many loads (``place12276``, a BUFx3 with 29
loads and 35.8 fF, 186 ps).

The ECO stage's first run (flow of 3d3b8fa) repaired on those wires:

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Figure
   * - counts before the repair
     - 46 slew and capacitance misses
     -
   * - repair_design
     - 4 buffers
     -
   * - repair_timing -setup
     - 5 cells resized (2 larger, 3 to SLVT)
     - setup +11.5 ps, changed nets on placement estimates
   * - repair_timing -hold
     - 165 buffers for 164 endpoints
     -
   * - rerouting
     - 1,328 nets of 171 changed cells and 303 neighbours
     -

Its detailed route then stopped at the start of pass 0 on DRT-1231 at three flops, none of them changed
and each pin with one stored access point and its net still routed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ctx_cache.g_sequence\[34\].number\[13\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_sq_table.g_queue\[218\].producer_q\[8\]_reg/D does not have access point
   [ERROR DRT-1231] Pin u_sq_table.g_queue\[9\].producer_q\[5\]_reg/SE does not have access point

The three nets are placement buffers' nets of 48 to 58 loads (``net18141``, ``net12846``, ``net17646``).
The stage's retry took the wires off every net of those three cells and routed again in the same
session, twice, and the router stopped at the same three pins each time. Its routing now runs in
sessions of its own (``flow/eco_route.tcl`` through ``flow/eco_route.sh``, e6d6494): after a stop on
DRT-1231 it writes ``eco_placed.odb`` with the named cells' nets unrouted and starts a new session.

Final database without the repair (ECO_REPAIR=0)
-------------------------------------------------

So that sign-off could judge flow-7's routed block within the session whatever the ECO's routing did, a
copy of flow-7's build ran ``make final gds views THREADS=8 ECO_REPAIR=0`` (flow of 3d3b8fa), which passes
``route.odb`` on as ``eco.odb`` unchanged. Its final stage, on extracted wires with one SPEF in each corner:

.. code-block:: text

   cells          103145 (taps and fill not counted)
   utilization    57.1%
   SLVT share     5.1%
   clk 1111 ps    WNS    -79.9 ps  TNS    -3248.0 ps
   clk 1149 ps    WNS    -41.9 ps  TNS     -217.1 ps
   hold slow       WNS      6.8 ps
   hold fast       WNS    -14.0 ps
   router markers 0
   at 1111 ps     175 failing endpoints, 921 instances on their paths (0.90% of 102753)

The worst path at 1,149 ps, ``u_ctx_cache.d2_select[121]_reg`` to ``u_ctx_cache.g_way[3].set_refs[112]_reg``,
launches at 528.5 ps of clock latency and captures at 442.6 ps, so 86 ps of skew (21 ps of it given back as
common path) stand against it, besides a BUFx3 that drives 29 loads in 186 ps.

The project's own checks on this final database (``make checks THREADS=1``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - starting utilization
     - pass, 52.0%
   * - SLVT share
     - pass, 5.1%
   * - port registers from the mean arrival (routed SPEF)
     - pass, -33.8 ps slow, -25.1 ps fast (window 45 ps); flow-5's routed wires: -46.5 ps slow
   * - flop insertion, slow corner (routed SPEF)
     - 461.7 to 658.6 ps, mean 529.8 ps, spread 196.8 ps (placement estimates on ``cts.odb``: 440.1 to 542.4 ps)
   * - flop insertion, fast corner (routed SPEF)
     - 286.3 to 446.8 ps, mean 335.5 ps, spread 160.5 ps
   * - host_clk flop insertion, slow corner
     - 148.6 to 169.0 ps

The late registers are the send-queue table's gated trees on BUFx6f. Of the 2,000 flops with the latest
clock at the slow corner on the routed wires (a timing session of its own on ``final.odb`` and ``final.spef``, slow corner only, scratch script not kept), 1,937 hang on a BUFx6f leaf driver, and of
the 2,000 earliest, 1,952 on a BUFx12. The latest, ``u_sq_table.g_queue[232].producer_q[0]_reg`` at
658.6 ps, sits behind ``clkbuf_1_1__f_u_sq_table.g_queue[232].index_clk_leaf_1`` (BUFx6f). flow-7 gave the
split leaf groups BUFx6f instead of flow-6's BUFx12 to lower their clock-pin slew (run ``trunk-1``); on
placement estimates that cost little, but on the routed wires those trees arrive up to 129 ps after the
mean of 529.8 ps. The next tree change goes back to BUFx12 for the split groups, or sizes each group's buffer to
the routed length of its leaf net.

Sign-off of the final database without the repair
--------------------------------------------------

``signoff run signoff/symi_de.toml --record -j 8`` on that final database and GDS (configuration of 3d3b8fa,
started 19:31, 4,416 s for its longest check, clocks). Its verdict:

.. code-block:: text

   SIGNOFF FAIL symi_de (not signed off): 19 passed; failed: rtl, routing, ir, drc, lvs; open: slack, clocks, electrical

rtl, routing, ir, drc and lvs failed only on their rows in ``signoff/pending``, which were written for
flow-3 and flow-5 ("nothing fails under the pending row ...: remove the row"); every other item of theirs
passed, and the rows are removed. The figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - routing
     - pass apart from the row
     - zero router markers
   * - drc
     - pass apart from the row
     - 78 of the die's 390 windows; 74,858 markers in 15 rules that stock blocks break too, not judged
   * - lvs
     - pass apart from the row
     - the GDS's metal and vias traced to the cells' pins; the kit has no device deck
   * - rtl
     - pass apart from the row
     - 74 of 66,256 compare points on 20,000 random cycles, scan_en = 0
   * - ir
     - pass apart from the row
     - VDD 1.86% (13.0 mV) at ``u_pending.u_bank_1.u_macro``, VSS 0.93% (6.5 mV); flow-5: 3.15% on VDD
   * - gatesim
     - pass
     - 24 of 24 bench runs on the routed netlist
   * - slack
     - open
     - setup -41.937 ps on 18 of 44,199 endpoints (TNS -0.217 ns); hold -0.04 ps TT (1 endpoint) and
       -14.0 ps FF (8 endpoints), ``u_sq_table.update_producer[8]_reg`` to
       ``u_sq_table.g_queue[163].producer_q[8]_reg/D``
   * - clocks
     - open
     - clock-pin slew 68.8 ps against 60 ps at TT on 9 of 21,518 pins, worst
       ``u_sq_table.g_queue[249].producer_q[10]_reg/CLK`` behind the BUFx6f
       ``clkbuf_1_0__f_u_sq_table.g_queue[249].index_clk_leaf_1``; port skew 30.4, 25.7 and 22.9 ps at SS,
       TT and FF against 57.45 ps
   * - electrical
     - open
     - 33 pins over 0.32 ns at SS, 26 at TT, 43 at FF, worst 0.336 ns (SS) at
       ``u_ctx_cache.g_sequence[48].number[5]_reg/D``
   * - power
     - pass
     - 102.0 mW on the workload run (estimate: typical-only macro views)

The IR figure rests on the macros' typical-only views and sign-off's added macro powers, so it is an
estimate. The grid is revision A's; at 1,111 ps the power, and with it the drop, would rise by about the
ratio of the periods (3.4%), which revision B's sign-off is to measure.

At 1,111 ps the final stage counts 175 failing endpoints at the slow corner (WNS -79.9 ps, TNS -3.25 ns),
with 921 instances on their paths, 0.90% of 102,753, against revision B's budget of 5% touched and 1%
added.

The ECO stage's new sessions
----------------------------

The ECO stage ran again with its routing in sessions of its own (flow of e6d6494, ``THREADS=6``). Its repair
gave the same changes as the first run. The first routing session stopped at the same three pins; the
second, with those three cells' 15 nets unrouted, routed past them and stopped at another flop:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ctx_cache.g_sequence\[127\].number\[0\]_reg/D does not have access point

The third session, with that cell's nets unrouted too, routed past every stop: its pass 0 ended with
11,812 markers, and it was still in its later passes when the machine's session ended, with no ECO'd
database written. Each session takes about 20 minutes at six threads up to the first pass, most of it pin
access. The cause of the missing access points is not known: the flops named have no new neighbours in their
rows, their nets kept their wires, and each pin had one stored access point.

The ECO's routed result (``eco-1``)
-----------------------------------

A new session (``flow/eco_route.sh`` of e6d6494 at seven threads) routed the database that the second
session had written. Pin access passed (18 minutes), and detailed routing ended at zero markers after 12
passes in 59 minutes (11,812 after pass 0, 1,635, 933, 280, 128, 57, 38, 38, 1, 1, 1, 0). The final stage,
GDS and views followed (``make final gds views``, flow of e6d6494), and a full sign-off ran on them with the
configuration of that commit and the pending rows of 1105db3 (``-j 6``, 4,129 s): SIGNOFF OPEN, 24 checks
passed, three open.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO left out (sign-off of 3d3b8fa)
     - ``eco-1``
   * - setup at 1,149 ps, SS
     - -41.937 ps on 18 endpoints (TNS -0.217 ns)
     - -24.453 ps on 2 endpoints (TNS -0.029 ns)
   * - hold, worst corner
     - -14.0 ps FF on 8 endpoints
     - +0.08 ps, pass
   * - clock-pin slew at TT
     - 68.8 ps on 9 pins
     - 69.952 ps on 12 pins (``u_sq_table.g_queue[44].producer_q[0]_reg/CLK``)
   * - slew over 0.32 ns at SS, TT, FF
     - 33, 26, 43 pins, worst 0.336 ns
     - 74, 87, 106 pins, worst 0.5765 ns at ``u_sq_table.g_queue[149].producer_q[15]_reg/D``
   * - routing, drc, lvs, rtl, ir, gatesim
     - pass (IR 1.86% VDD)
     - pass (IR 1.86% VDD, 13.0 mV)
   * - power (estimate)
     - 102.0 mW
     - 102.0 mW
   * - at 1,111 ps (final stage, SS)
     - WNS -79.9 ps, 175 endpoints, 921 instances on their paths
     - WNS -62.5 ps (TNS -2.22 ns), 155 endpoints, 837 instances (0.81% of 102,922)

Setup lost 36 ps between the ECO's estimate (+11.5 ps) and the routed, extracted wires, and hold 6 ps (+6.0
to +0.1 ps in the final stage). The worst path is the same as before: it launches from
``u_ctx_cache.d2_select[121]_reg`` 86 ps after its capture clock, through a BUFx3 that drives 29 loads in
175 ps.

The ECO made the electrical misses worse. Its ``repair_design`` counted 46 slew and capacitance misses on
the routed wires and added four buffers, BUFx24 ``load_slew21828`` and ``load_slew21829`` among them, each
on the far part of a broadcast net into the send-queue table and the context cache (95 and 57 loads). It
judged the new nets on placement estimates; on their routed wires those nets' far loads see 0.58 ns. The
other open check, the clock-pin slew, grew from 9 to 12 pins at the same leaf buffers.

A scratch session on the final database with the ECO left out, with its extracted SPEF at SS, listed the
drivers of nets with a load over 300 ps: nine buffers, BUFx5 and BUFx10, on nets of 12 to 127 loads
(``place11788``, 127 loads, 336.2 ps; ``place12856``, 76 loads, 329.1 ps; ...). With those nine replaced by
BUFx24 on the same wires, two nets stayed over 300 ps (307.2 and 303.8 ps) and none over the limit of
320 ps. ``flow/electrical.tcl`` therefore sizes such drivers up in place, before ``repair_design``, in the
ECO stage and in revision B's rounds; that ECO has not run yet.

The ECO with sized clock leaves and wider margins (``eco-2``)
-------------------------------------------------------------

Flow-7's routed database through the ECO stage of 05dad83 (run by hand at seven threads from its
``eco.tcl`` and ``eco_route.sh``, then ``make final gds views``): the leaf buffers behind clock pins over
68 ps at SS sized up to BUFx12 (run clock-2), and margins of 40 ps for setup and 12 ps for hold. Its report:

.. code-block:: text

   clock pins    21 over 68.0 ps at SS, behind 8 leaf buffers smaller than BUFx12
   clock leaves  8 leaf buffers sized up to BUFx12
   design        4 cells added
   setup         1 cells added, 14 cells to SLVT by the resizer
   hold          1344 cells added
   rerouted      9352 nets of 1365 changed cells, 2291 neighbours and 0 marker nets
   routing       attempt 1 stopped on DRT-1231 at u_ctx_cache.g_sequence\[34\].number\[13\]_reg/SE; 5 nets of their cells unrouted
   routing       attempt 2: 0 router markers

The resizer read +40.4 ps after its setup repair, with 28 cells resized (8 up, 20 to SLVT) and one buffer.
The second routing session took 1 h 27 min at seven threads (51,207 markers after pass 0, then 7,611,
5,140, 1,377, 421, 156, 66, 30, 25, 25, 12, 12, 2, 2, 1, 1, 0). The final stage read:

.. code-block:: text

   cells          104494 (taps and fill not counted)
   clk 1111 ps    WNS    -74.9 ps  TNS    -1802.2 ps
   clk 1149 ps    WNS    -36.9 ps  TNS      -97.8 ps
   hold slow       WNS    -36.2 ps
   hold fast       WNS    -60.9 ps
   router markers 0

Worse than eco-1 on both. Hold: the worst path is a scan shift step inside one queue of the send-queue
table, ``u_sq_table.g_queue[109].producer_q[1]_reg`` to ``producer_q[5]_reg/SI``, whose launch clock
arrives at 307.3 ps and whose capture clock at 433.2 ps at FF. The sized leaf buffers were legalized
elsewhere and their nets, the long first net below the gate among them, were routed again, so the registers
behind them now get the clock up to 126 ps before their neighbours behind the same gate. Hold repair had
judged those nets on placement estimates. The ECO stage no longer sizes clock leaves (576fa4c).

Setup: the worst path again ends at ``u_ctx_cache.g_way[3].set_refs[112]_reg`` through the BUFx3
``place12276`` with 29 loads (187.6 ps), which the resizer left alone. Its estimate had read 40 ps of
margin, and the routed wires read -36.9 ps. The repair's estimates for nets it touches come from placement,
and after each swap the routed SPEF is read again onto nets whose pins have changed (STA-1651, "not
connected to net", on the split nets), so the margin does not cover the error: the estimate, not the
margin, is what to fix. Not done yet: estimating the touched nets from global routing in the ECO stage.

Sign-off's slack and electrical checks alone (``signoff run --only slack,clocks,electrical``, configuration
of 05dad83, ``-j 6``) agree: setup -36.875 ps on 12 of 44,199 endpoints; hold -36.2 ps SS, -51.2 ps TT and
-60.9 ps FF, all at ``u_sq_table.g_queue[109].producer_q[5]_reg/SI``; slew over 0.32 ns on 140 pins at SS
(130 TT, 156 FF), worst 0.632 ns at ``u_sq_table.g_queue[149].producer_q[15]_reg/D``, behind the same kind
of load_slew buffer as in eco-1. Its clock check read clock-pin slew 164.24 ps at TT on 10 of 21,518 pins, worst
``u_sq_table.g_queue[247].producer_q[10]_reg/CLK``: the rerouted leaf nets came out worse than the ones
that the sizing was to strengthen (eco-1: 69.95 ps on 12 pins).

The slow-net sizing on the ECO's estimates (``eco-3``, stopped)
---------------------------------------------------------------

Run ``eco-3`` was the ECO stage of b74ca59: eco-2's changes and the slow-net sizing of
``flow/electrical.tcl``. Its report read ``slow nets 17 buffers sized up to BUFx24`` and ``electrical 32
slew and capacitance misses left on estimates`` after ``repair_design`` (one cell added). A scratch session
on its ``eco_placed.odb`` with the routed SPEF at SS and FF listed the 32: the D pins of
``u_ctx_cache.g_sequence[*].number[5]_reg`` behind ``place11788`` (127 loads, up to 336.3 ps) and of
``u_sq_table.g_queue[*].producer_q[15]_reg`` behind ``place12856`` (76 loads, up to 332.9 ps), both drivers
already BUFx24. On the final database's SPEF at SS alone, the same driver as BUFx24 had read 303.8 ps on
``place11788``'s net; which corner or which reading of the parasitics gives the 336.3 ps here was not
settled. Broadcast nets of that size want a buffer tree before routing in any case. The run was stopped in its second routing session once eco-2 showed the hold loss from the sized
clock leaves, which eco-3 shared; it has no routed figure.

The ECO with slow-net sizing and wider margins (``eco-4``)
----------------------------------------------------------

Run ``eco-4`` was flow-7's routed database through the ECO stage of 576fa4c (``THREADS=7``): the drivers
of slow nets sized up to BUFx24 in place (``flow/electrical.tcl`` of that commit), margins of 40 ps for
setup and 12 ps for hold, and the clock leaves only counted. Its report:

.. code-block:: text

   routed        setup WNS    -41.9 ps  hold WNS    -14.0 ps
   electrical    46 slew and capacitance misses
   clock pins    21 over 68.0 ps at SS, behind 8 leaf buffers smaller than BUFx12
   slow nets     17 buffers sized up to BUFx24
   design        1 cells added
   electrical    32 slew and capacitance misses left on estimates
   setup         1 cells added, 14 cells to SLVT by the resizer
   hold          1342 cells added
   rerouted      9372 nets of 1369 changed cells, 2293 neighbours and 0 marker nets
   routing       attempt 1 stopped on DRT-1231 at u_ctx_cache.g_sequence\[34\].number\[13\]_reg/SE; 5 nets of their cells unrouted
   routing       attempt 2: 0 router markers

The resizer read +40.4 ps on its estimates. The second routing session was cut off once, when the
working session that ran it ended; it was started again from the same database and took 1 h 32 min at seven threads (51,078 markers after pass 0, then 7,807, 5,428, 1,444,
570, 182, 68, 53, 28, 28, 25, 25, 2, 0).

The vt_swap stage (draft of ca845ef, ``reports/vt_swap.txt``) read its routed and extracted wires:

.. code-block:: text

   routed     setup WNS    -25.1 ps  TNS      -29.9 ps  hold WNS    18.5 ps slow    -0.5 ps fast  SLVT 5243 of 104097 (5.04%)
   electrical 348 pins over the Liberty slew limit
   loads      398 over 300.0 ps, 13 LVT drivers swapped; 386 loads over it after the swap
   swapped    setup WNS     21.2 ps  TNS        0.0 ps  hold WNS    18.5 ps slow    -0.5 ps fast  SLVT 5315 of 104097 (5.11%)
   swaps      72 made, 0 taken back for hold, 72 kept

and the final stage of ca845ef on its output:

.. code-block:: text

   cells          104489 (taps and fill not counted)
   clk 1111 ps    WNS    -16.8 ps  TNS     -277.2 ps
   clk 1149 ps    WNS     21.2 ps  TNS        0.0 ps
   hold slow       WNS     18.5 ps
   hold fast       WNS     -0.5 ps
   router markers 0
   at 1111 ps     44 failing endpoints, 259 instances on their paths (0.25% of 104097)

Against eco-1 (same count in the same stage: 108 pins over the Liberty slew limit, setup -24.5 ps, hold
+0.1 ps at FF), the wider margins gave no better routed setup and a hold miss at FF, and the slow-net
sizing made the slew far worse: the 17 BUFx24 took their cells' and neighbours' nets through routing
again, and the broadcast nets came back slower. The ECO stage went back to eco-1's margins without the
sizing (6f538d4), and ``flow/electrical.tcl`` was removed. Run eco-4 was not signed off; its GDS and
views were not built.
