Hold repair
===========

Hold is repaired after the tree (``flow/hold.tcl``) with the slow and fast
libraries loaded together, first in the functional mode and then in the shift
mode on the functional result. The hold-buffer share is measured by
``scripts/hold_share.py`` on the DEF of each stage, as the area of the cells
that the repairs name ``hold<N>`` over the standard-cell area without fill and
taps (limit under 10%).

H1: buffers and a 15 ps margin
------------------------------

The first repair used the platform's cells as they are (``BUFx2`` and up,
since the platform bars every ``*xp*`` cell) with a 15 ps margin on top of the
10 ps hold uncertainty.

.. code-block:: text

   func:  Found 5846 endpoints with hold violations.  Inserted 11320 hold buffers.
   shift: worst slack min -4808.2
   shift: Found 2781 endpoints with hold violations.  Inserted 18206 hold buffers.
   hold_share FAIL: 16.65% (29712 hold buffers, 2444.1 um2 of 14681.8 um2 of standard cells)

Diagnosis:

- The shift constraints gave ``lclk`` and ``fclk`` an input delay on
  ``scan_clk``, and both reach the clock muxes, so the timer made a clock
  gating check of them (-4.8 ns) that no buffer can mend. The shift mode now
  holds both at 0 by case analysis, with its reason (the functional clocks
  are stopped while ``scan_clk`` shifts). The repair then needed 8,247
  buffers, for a share of 11.7%.
- Most of the remaining buffers sit on scan links (``QN`` to the next ``SI``),
  on the SRAM inputs, whose views ask 50 ps of hold, and on the input ports.

H2: delay cells and a 5 ps margin
---------------------------------

The ``HB1xp67`` to ``HB4xp67`` delay cells are freed for the hold session
alone, and the margin is 5 ps. A delay cell gives more delay than a buffer of
the same area.

.. list-table::
   :header-rows: 1

   * - run
     - func hold cells
     - shift hold cells
     - hold share
     - slow setup after hold (ps)
     - fast hold (ps)
   * - H1
     - 11,320
     - 8,247
     - 11.68% (fails)
     - +18.4
     - +14.5
   * - H2
     - 6,077
     - 4,579
     - 5.85%
     - +8.4
     - +4.9

On the routed and filled layout of run R2 the share is 7.63% (15,073 cells,
1,010 of 13,224 um2), since the repair at global route adds some.

The delay cells are weak, and at SS ten of them broke the 320 ps slew limit
once routed (sign-off run S1). The hold stage now runs ``repair_design`` with
a 20% slew margin after the first hold repair and repairs hold once more.

Not checked here: hold at the typical corner, which only the sign-off run
times.
