Run place-6: placement of 835ff3a
================================

The RTL of 835ff3a (fill marked one cycle after its data write, 256 queues) was placed with the staged flow
of a18bc93 at six threads, with the timing-driven passes. Global placement took 3,411 s on a loaded
machine and repair and legalization 327 s. The outline came out at 374.49 x 94.50 um.

.. code-block:: text

   cells          94684 (taps and fill not counted)
   cell area      15516.5 um2 (taps counted)
   utilization    54.2%
   clk 1111 ps    WNS   -120.4 ps  TNS   -18572.7 ps
   clk 1149 ps    WNS    -82.4 ps  TNS    -7535.7 ps
   hold fast       WNS    -14.4 ps

Against ``place-5`` the cell count fell by 8,232 to below the specification's ceiling of 100,000, and TNS at
1,111 ps fell from -38.6 ns to -18.6 ns, but WNS is 17 ps worse. The worst path now runs from the
dispatcher's ``dispatch_entry`` through the take of the pick into the context cache's one-hot sequence
select ``d2_select``:

.. code-block:: text

   dispatch_entry[0]_reg/QN (SDFHx3_ASAP7_75t_L)        100.9
   ...
   place10549/Y (BUFx5_ASAP7_75t_L), fanout 61         1093.3
   u_ctx_cache.d2_select[82]_reg/D                     1179.3   slack -120.4

Commit 12478aa, made while this run was going, loads the sequence select from the fill tracker's
registered state and every dispatch-side register every cycle, so the take no longer drives them. It has not
been placed. The freeze gate is not met.

Not run: clock tree, routing and sign-off on this RTL.
