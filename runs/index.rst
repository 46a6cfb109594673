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
   * - C1
     - 1bb2538
     - clock tree (trial)
     - -101.1
     - 
     - -579.9
     - not run
     - not routed
     - not routed
     - 12,086
     - clock_tree.rst
   * - H1
     - 1bb2538
     - hold repair
     - +18.4
     - 
     - 0
     - fails: 16.7% hold buffers
     - not routed
     - not routed
     - 14,682
     - hold_repair.rst
   * - G1
     - 1bb2538
     - global route
     - -436.0
     - 
     - 
     - +25.4 ps
     - 2,536 tracks
     - not routed
     - 13,831
     - routing.rst
   * - R1
     - 1bb2538+
     - detailed route
     - +3.6
     - +3.6
     - 0
     - +34.5 ps SS, +7.6 ps FF
     - 779 tracks
     - 1,705
     - 13,634
     - routing.rst
   * - R2
     - 1bb2538+
     - GDS
     - +45.3
     - +45.3
     - 0
     - +23.8 ps SS, 7.6% hold buffers
     - 565 tracks
     - 0
     - 13,224
     - routing.rst
