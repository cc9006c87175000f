Run vt-swap-1: SLVT twins on eco-1's extracted routed wires
===========================================================

``flow/vt_swap.tcl`` run by hand (``THREADS=4``) on run ``eco-1``'s final database and its extracted
SPEF (``final.odb`` and ``final.spef`` of e6d6494's final stage), with the SPEF read into the slow,
typical and fast corners and the flow's constraints (``constraints/flow.sdc``, scan enable free). The
script was then still a draft; its first form swapped the cells of setup paths alone, its second also
the leaf buffers behind slow clock pins and the drivers of slow loads. No sign-off ran on its output;
that comes with the flow's own ``vt_swap`` stage on run ``eco-4``.

Why
---

Runs ``eco-1`` and ``eco-2`` showed that the ECO stage's repair misjudges the nets that it touches,
since it estimates them from placement: eco-1 ended its repair at +11.5 ps and read -24.5 ps once
routed and extracted, eco-2 at +40.4 ps and -36.9 ps. A twin of another threshold voltage has its
cell's outline and pins, so a swap leaves every wire as routed and the extracted parasitics stay
exact: a repair by twins alone judges the real wires and needs no routing.

What it read
------------

The first form's report (``reports/vt_swap.txt``), at 1,149 ps:

.. code-block:: text

   clk period 1149 ps, setup margin 10 ps, hold floor 2.0 ps
   routed     setup WNS    -24.5 ps  TNS      -29.3 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 5230 of 102922 (5.08%)
   budget     23588 cells
   swapped    setup WNS     10.3 ps  TNS        0.0 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 5305 of 102922 (5.15%)
   hold pass 1: 0 swapped cells on hold paths under 2.0 ps
   swaps      75 made, 0 taken back for hold, 75 kept

The routed figures equal the final stage's and sign-off's on eco-1 (-24.5 ps, hold +0.1 ps at FF), so
this stage's timing stands on the same ground as sign-off's. 75 twins took setup from -24.5 ps on 2
endpoints to +10.3 ps, and no hold path under 2 ps runs through them.

The second form added two kinds of swap ahead of the setup paths:

.. code-block:: text

   clock pins 13 over 57.0 ps at TT, 6 LVT leaf buffers behind them swapped
              12 clock pins over 57.0 ps at TT after the swap
   loads      252 over 300.0 ps, 13 LVT drivers swapped; 222 loads over it after the swap
              100 pins over the Liberty slew limit after the swap
   swapped    setup WNS     10.3 ps  TNS        0.0 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 5324 of 102922 (5.17%)

SLVT twins of the six leaf buffers behind the slow clock pins left 12 of 13 pins over 57 ps at TT: the
slew at those pins comes from the slow input over the long first net below each send-queue gate (run
``clock-2``), and a faster leaf hardly changes it. The stage therefore keeps the clock tree in LVT and
only counts the clock pins over 60 ps at TT. The swap of slow loads' drivers stays in the stage; on
eco-1 it took 252 loads over 300 ps to 222 and cannot mend the 0.58 ns loads behind the ECO's BUFx24
load_slew buffers, whose slew comes from the long broadcast wires that they drive.

What was not done
-----------------

The swapped database of this run was not routed, extracted again or signed off; its figures are the
stage's own, on eco-1's SPEF.

At revision B's period
----------------------

The same draft with ``CLK_PERIOD=1111`` and at most 4% of the cells (``VT_SWAP_SHARE=0.04``), as round 1
of revision B would run it, on eco-1's final database and SPEF:

.. code-block:: text

   clk period 1111 ps, setup margin 10 ps, hold floor 2.0 ps
   routed     setup WNS    -62.5 ps  TNS    -2216.9 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 5230 of 102922 (5.08%)
   budget     4116 cells
   swapped    setup WNS    -21.2 ps  TNS     -136.5 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 6129 of 102922 (5.95%)
   swaps      899 made, 0 taken back for hold, 899 kept
   worst setup endpoints left:
        -21.2 ps  u_sq_table.in_flight[200]_reg/D

The worst path left, from ``cmd_queue_member[4]_reg`` to ``u_sq_table.in_flight[200]_reg`` (1,036 ps of
data path at SS), still had six LVT cells on it (``BUFx2``, ``NAND2x1``, ``OA222x2``, ``AND3x1`` and two
``AND4x1``), since the swap's four rounds take each failing endpoint's worst path of the moment, and this
path became the worst only after the others to the same endpoint were swapped. The stage now repeats the
four rounds up to five times while they swap cells and setup is under the margin. The path also launches
88 ps after it captures (541 against 453 ps of clock insertion): its launching register hangs below
``clk_pad_7`` and a 22-load ``clkbuf_3_0__f`` buffer of the trunk's tap 7, which the frozen tree keeps.

With the repeated path swap and then the registers of the paths still under the margin (the stage as
committed after this run), on the same database at 1,111 ps:

.. code-block:: text

   swapped    setup WNS    -20.8 ps  TNS     -131.0 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 6141 of 102922 (5.97%)
   registers  22 launching and capturing registers of paths under the margin swapped
   registers  setup WNS    -17.4 ps  TNS      -91.7 ps  hold WNS    17.2 ps slow     0.1 ps fast  SLVT 6163 of 102922 (5.99%)
   hold pass 1: 0 swapped cells on hold paths under 2.0 ps
   swaps      933 made, 0 taken back for hold, 933 kept

The repeated call swapped 12 more cells (-21.2 to -20.8 ps) and then found no LVT cell with a twin on
the failing paths but their registers; the 22 registers took it to -17.4 ps. Every endpoint left under 0
is an ``in_flight`` register of the send-queue table (ten worst -17.4 to -3.6 ps). At revision B's period,
twins alone do not close eco-1's database: the rest wants sizing or buffering, with its routing.
