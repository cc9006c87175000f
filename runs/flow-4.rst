Run flow-4: the frozen netlist through global routing and its repair
====================================================================

The RTL of 09fec73 was synthesized with every register kept (094c451) and taken through the flow of
2bc5891, at four threads to the repair after the tree and at eight for global routing. The macro grid of
2bc5891 (M5 straps at 1.08 um over the macros) came after this run's floorplan: the run used the earlier
grid at 5.4 um, so its floorplan and everything after it stand as of 2bc5891 without that one change.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS at 1,149 ps (ps)
     - WNS at 1,111 ps (ps)
     - Hold, slow and fast (ps)
     - Cells
     - SLVT share
   * - synthesis
     - 172
     -
     -
     -
     - 89,290
     -
   * - global placement, timing-driven
     - 2,634
     -
     -
     -
     -
     -
   * - stitch, tie cells, repair and legalization
     - 392
     - -25.7
     - -63.7
     - 14.0, -14.9
     - 96,748
     - 0%
   * - repair after the tree
     - 1,035
     - 31.5
     - -6.5
     - 13.2, 2.5
     - 101,585
     - 3.5%
   * - global route, before its repair
     -
     - -71.6
     -
     - -28.0, -24.0
     - 101,585
     - 3.5%
   * - global route, after its repair
     -
     - -23.8
     -
     - 14.0, 5.5
     - 102,176
     - 3.6%

The outline is the frozen one: core 377.14 x 94.50 um, die 381.46 x 98.82 um, 52.0% starting
utilization. Synthesis gave the same netlist twice (SHA-256 9029fef9...).

What the changes did, read from the logs and reports:

- The tree, headed by BUFx12 throughout, took 2,650 buffers (flow-3: 2,692, of which 1,604 were BUFx24).
- Placement put 136 TIELO and 256 TIEHI cells beside their loads, in place of one of each.
- The SLVT swap after the tree took 3,514 cells in two rounds (+74.2 ps on its own estimate), and hold
  repair with the delay cells added 2,187 cells (flow-3: 6,341 buffers).
- Global routing ended with no overflow (M2 54%, M3 44%, M4 50%). On its wires, repair_design mended 14
  slew violations with 23 buffers. The resizer's threshold-voltage swap changed only 116 cells and left
  the slow corner at -23.8 ps: its worst endpoints are a send-queue state memory's pins and
  ``u_sq_table.in_flight`` registers, which a swap barely moves. Hold repair added 568 cells and left
  +14.0 ps and +5.5 ps.
- An earlier attempt in this run swapped with the project's own path swap (``flow/swap.tcl``, as after the
  tree): 488 cells took the slow corner to +31.8 ps, but the next parasitic estimate then stopped on
  EST-0104 (inconsistent parasitics), also after the router had taken those nets again. That is why the
  stage uses the resizer's swap, which reaches less.

Open after this run: setup on the global-route wires (-23.8 ps), cells over the ceiling (102,176), and
detailed routing, which has not started on this database. Nothing of this run has been signed off.
