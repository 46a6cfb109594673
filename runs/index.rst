Runs
====

One row per run that decided something. Slack is setup at the SS corner with
5% derates, 10% on the SRAM views and the limits' uncertainty; before the
clock tree it is taken with ideal clocks and placement parasitics. SRAM slacks
rest on the typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - lclk WNS (ps)
     - fclk WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - 8f3d30f
     - detailed placement
     - -113.5
     - -146.5
     - -2,697.9
     - not run
     - not routed
     - not routed
     - 12,021
     - placement.rst
   * - P2
     - ed7964b
     - detailed placement
     - +23.3
     - -32.3
     - -37.3
     - not run
     - not routed
     - not routed
     - 12,023
     - placement.rst
