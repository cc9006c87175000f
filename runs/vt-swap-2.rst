Run vt-swap-2: revision A's final database
==========================================

Run ``eco-1``'s ECO database (flow-7's routed database through the ECO stage of e6d6494, its touched nets
routed at zero markers; run record flow-7) through the ``vt_swap``, final, GDS and views stages of
6f538d4 (``make vt_swap final gds views THREADS=7 -o build/flow/eco.odb``, so that make took the ECO's
database as built). The ECO stage of 6f538d4 has eco-1's margins and repair again; eco-1 ran it at six
threads for the repair and seven for the routing, and a clean checkout runs both at the one ``THREADS``
count, so its rebuild need not repeat eco-1 exactly.

The stage's report (``reports/vt_swap.txt``):

.. code-block:: text

   clk period 1149 ps, setup margin 10 ps, hold floor 2.0 ps
   start      build/flow/eco.odb
   routed     setup WNS    -24.5 ps  TNS      -29.3 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 5230 of 102922 (5.08%)
   budget     23588 cells
   clock pins 12 over 60.0 ps at TT
   electrical 108 pins over the Liberty slew limit
   loads      252 over 300.0 ps, 13 LVT drivers swapped; 222 loads over it after the swap
              100 pins over the Liberty slew limit after the swap
   swapped    setup WNS     10.3 ps  TNS        0.0 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 5318 of 102922 (5.17%)
   hold pass 1: 0 swapped cells on hold paths under 2.0 ps
   swaps      88 made, 0 taken back for hold, 88 kept
   final      setup WNS     10.3 ps  TNS        0.0 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 5318 of 102922 (5.17%)
   hold ends  0 endpoints under 0 ps; 0 get a delay cell, 0 have too little setup slack:
   clock pins 12 over 60.0 ps at TT at the end
   electrical 100 pins over the Liberty slew limit at the end

No hold endpoint was under 0 ps, so nothing was routed again: every wire is eco-1's. The stage took
628 s at seven threads with its extraction, most of it reading the SPEF into three corners.

The final stage's summary (``reports/final_summary.txt``), on wires extracted again:

.. code-block:: text

   cells          103314 (taps and fill not counted)
   utilization    57.1%
   SLVT share     5.1%
   clk 1111 ps    WNS    -27.7 ps  TNS     -800.4 ps
   clk 1149 ps    WNS     10.3 ps  TNS        0.0 ps
   hold slow       WNS     17.2 ps
   hold fast       WNS      0.1 ps
   router markers 0
   at 1111 ps     64 failing endpoints, 385 instances on their paths (0.37% of 102922)
