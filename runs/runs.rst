Symi-DE runs
============

One row for each run that reached a stage. Slack is at the slow corner (SS, 5% OCV, 30 ps setup
uncertainty) with ideal clocks before the clock tree. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - ``clk`` period
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - ``synth-1``
     - before the first RTL commit, ``NUM_QUEUES`` 384
     - synthesis
     - 1,149 ps
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 19,750
     - 99,232
   * - ``place-1``
     - as ``synth-1``
     - detailed placement
     - 1,149 ps
     - -2,433 (-1,417 between registers)
     - -27,669,296
     - not timed
     - not routed
     - not routed
     - 20,464
     - 116,671
   * - ``synth-2``
     - as ``synth-1``, ``NUM_QUEUES`` 256
     - synthesis
     - 1,149 ps
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 16,800
     - 88,065
   * - ``place-2``
     - between c2fe822 and a6e5c6f, ``NUM_QUEUES`` 384
     - detailed placement
     - 1,149 ps
     - -696
     - -543,519
     - not timed
     - not routed
     - not routed
     - 20,472
     - 115,658
   * - ``place-3``
     - a6e5c6f, ``NUM_QUEUES`` 384, in a CI run
     - detailed placement
     - 1,149 ps
     - -743
     - -1,095,205
     - not timed
     - not routed
     - not routed
     - 20,710
     - 118,040
   * - ``synth-3``
     - f3410a4, ``NUM_QUEUES`` 384
     - synthesis
     - 1,149 ps
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 20,500
     - 105,967

Records: ``place-1.rst``, ``place-2.rst``. Run ``place-3`` was the flow of ``.ci/run`` on a clean clone of
091984d (RTL of a6e5c6f). Its ten worst ``clk`` paths again end on ``ctx_req_addr`` (-743 to -591 ps). The
flow took 85 minutes, and the early sign-off on its placed database passed.
