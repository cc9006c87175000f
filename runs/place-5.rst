Run place-5: placement at 256 queues with the two-stage context-cache lookup
==========================================================================

The RTL with ``NUM_QUEUES`` at 256 and the context-cache lookup split into a decide and an apply cycle was
placed with the flow of that time at four threads. It took 92 minutes. The outline came out at
394.58 x 99.36 um.

.. code-block:: text

   cells          102916 (taps and fill not counted)
   cell area      17609.9 um2 (taps counted)
   utilization    54.3%
   clk 1111 ps    WNS   -103.7 ps  TNS   -38607.4 ps
   clk 1149 ps    WNS    -65.7 ps  TNS    -8546.8 ps
   hold fast       WNS    -14.5 ps

The worst path runs from the dispatcher's registered entry select through the pending-index allocation
and the take of the pick into the context cache's fill tracker, whose state fans out to the data-memory
write enable and the 128 ``filled`` bits:

.. code-block:: text

   dispatch_entry[2]_reg/QN (SDFHx1_ASAP7_75t_L)       114.8
   ...
   place13108/Y (BUFx10_ASAP7_75t_L), fanout 33        810.9
   place12810/Y (BUFx6f_ASAP7_75t_L)                  1111.8
   u_ctx_cache.track_state[0]_reg/D                   1160.9   slack -103.7

Before it, the context-cache lookup compare feeding the present, held and reference-count logic had
given -131.6 ps at 1,111 ps in run ``flow-1`` (384 queues, so the two are not an exact comparison). The
lookup no longer appears among the worst paths.

After this run, 835ff3a marks a fill one cycle after its data write, which takes about 260 loads off this
path. That change passed the bench and a buffered STA of the floorplan, but has not been placed. The next
cut is a registered dispatch-possible signal for the fill tracker in place of ``dispatch_valid``.

The freeze gate, about -55 ps at 1,111 ps, is not met. The cell count is above the specification's
ceiling of 100,000 and twice the plan's 50,000. Synthesis gave 86,242 cells for this RTL family, so
placement repair and port buffers add about 17,000.

Not run: clock tree, routing and sign-off on this RTL.
