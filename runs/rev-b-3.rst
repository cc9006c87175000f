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

Final stage and views
---------------------

``make flow900 THREADS=6`` passed the count and ran the final, GDS and views stages at 1,111 ps on round 1's
database (``reports/final_summary.txt``):

.. code-block:: text

   SLVT share     3.6%
   clk 1149 ps    WNS     29.3 ps  TNS        0.0 ps
   clk 1111 ps    WNS     10.2 ps  TNS        0.0 ps
   hold slow       WNS      7.9 ps
   hold fast       WNS      3.4 ps
   router markers 0

The worst path at 1,111 ps runs from ``cmd_valid_reg`` to ``release_index[6]_reg``, the next from the
``ctx_req_ready`` input to ``ctx_req_addr[44]_reg`` (+10.3 ps).

Revision A's final database was built a second time in this working session, after a slew repair in the
vt_swap stage was tried and taken out again (run record flow-9). The vt_swap stage gave a database identical
byte for byte to the first one, and so did round 1 (at four threads where the first pass ran at eight). The
count, final, GDS and views stages of revision B therefore kept their stamps and did not run again.

Sign-off
--------

``signoff run signoff/symi_de_900.toml -j 6 --record`` at e92be05:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 655 s
   PASS  frozen       6 of 6 items passed, 409 s
   PASS  slack        36 of 36 items passed, 664 s
   SIGNOFF OPEN symi_de_900 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup +10.2 ps at 1,111 ps (``cmd_valid_reg`` to ``release_index[6]``), hold as revision A's, port skew
45.7 ps against 55.55 ps, IR drop 1.90% on VDD, power 104.8 mW (estimate). The slew item is revision A's,
on the same 19 pins.

Round 1 against the netlist
---------------------------

``make eco-equiv THREADS=8`` (sign-off's equiv and rtl checks alone on ``round_1.odb``, at 18fce4a's rounds
and c5713ec's target): equiv 6 of 6 items, rtl 7 of 7 items (74 of 66,517 compare points rest on 20,000
random cycles, as sign-off notes), so round 1's database equals the synthesized netlist and the RTL of
16df3a3.
