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

Hold cells by cause
-------------------

``scripts/hold_causes.py`` follows each chain of hold cells on the routed DEF
from the cell that drives it to the pins that it feeds, and counts it under
the first cause that fits: a chain that feeds an SRAM pin, one driven by an
input port or its port buffer, one that feeds an output port or its buffer,
one that feeds only scan inputs (``SI``, the link from one flop's ``QN`` to
the next flop in shift), and every other chain. Areas are the cells' LEF
footprints; the share is of the standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - cause
     - F3 layout: cells
     - F3: area (um2)
     - F4 layout: cells
     - F4: area (um2)
     - F4: share
   * - SRAM inputs
     - 722
     - 45.7
     - 742
     - 46.8
     - 0.35%
   * - input ports
     - 3,161
     - 272.4
     - 3,163
     - 271.8
     - 2.03%
   * - output ports
     - 2,050
     - 177.4
     - 1,555
     - 135.8
     - 1.01%
   * - scan links in shift
     - 4,392
     - 259.3
     - 8,725
     - 512.0
     - 3.82%
   * - other
     - 1,670
     - 125.3
     - 2,403
     - 180.8
     - 1.35%
   * - all
     - 11,995
     - 880.1
     - 16,588
     - 1,147.2
     - 8.55%

F3 is the layout that the whole sign-off run F3 judged (commit 32247bd); F4 is
the layout of the clean rebuild for release 1.0 (runs/signoff.rst, F4 and F5).
Two flow changes lie between them:

- The shift mode now puts one ``BUFx2`` on ``scan_clk``'s branch into the
  fclk clock mux (``flow/hold.tcl``, scan clock balance), since in shift
  ``scan_clk`` reached the fclk registers 32.8 ps before the lclk registers,
  against whose mean arrival every port is timed in that mode. The gap fell to
  -1.8 ps, the shift repair in the hold stage inserted 4,905 cells where it
  had inserted 5,380, and the output ports need 495 fewer.
- The ECO stage on the routed database now times the extracted wires; before,
  its extraction never reached the timer, so it repaired on wires of no
  resistance. With the real wires, hold repair pads the 8,655 endpoints whose
  margin is narrower than coupling and variation may take, as the global-route
  repair already did for 6,599 on estimated wires, and inserted 2,837 cells.
  Most are on scan links, whose hold is met by a few picoseconds on short
  wires between neighbouring flops.

.. code-block:: text

   hold_func:    Inserted 6053 hold buffers.
   hold_shift:   hold: scan balance buffer 0, gap -1.8 ps
                 Inserted 4905 hold buffers.
   global_route: RSZ-9495 6599 endpoints meet hold too narrowly for coupling and variation.
                 Inserted 2791 hold buffers.
   eco:          before slow setup 24.3 hold 50.6, fast setup 214.0 hold 15.6
                 RSZ-9495 8655 endpoints meet hold too narrowly for coupling and variation.
                 Inserted 2837 hold buffers.
   hold_share pass: 8.55% (16588 hold buffers, 1147.2 um2 of 13413.3 um2 of standard cells), limit under 10%

The hold cells stay under the 10% limit with 1.45 points in hand. Not tried:
shift-mode constraints that time only the scan ports against ``scan_clk``,
which would free most of the output-port cells; the shift constraints time
every port against ``scan_clk``, since the test controller drives and samples
every pin on it.
