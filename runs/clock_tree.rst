Clock trees
===========

The tree stage (``flow/cts.tcl``) was tried on the placed database of commit
1bb2538 until both trees met the insertion and skew targets. Arrivals below
are late arrivals at SS on placement parasitics (5% derate included) unless a
row says otherwise. Run C5 is on the working tree after 1bb2538 with the
change to ``rtl/link_rx.sv`` that was then in it.

C1: first tree
--------------

LVT tree buffers (``BUFx4`` to ``BUFx12f``), clock wires estimated on M5, the
SRAM clock pins taken off before the tree and hung on the nearest leaf net
after it.

.. code-block:: text

   CTS-0901  Latency 95.9 - 670.5 ps, skew 574.6 ps, largest slew at a register 279.0 ps
   CTS-0927  lclk reaches a clock gate or divider 400.6 ps before its last register.
   clkbuf_leaf_152__015793_/Y (BUFx4)  117.0 fF  394.6 ps slew   (four ring SRAM pins, 78 um away)

Diagnosis:

- Both clock muxes of ``clock_reset`` stood in the south-west corner, where
  ``scan_clk`` and ``test_mode`` had pulled them. Every branch started 100 to
  250 um from its registers.
- ``u_tx_ingress.u_in_gate`` alone clocked the 512 ``in_data`` registers along
  the north band. Its own tree behind the gate was five levels deep, and the
  rest of lclk was padded to meet it.
- Hanging four SRAM clock pins and their wires on one leaf gave that leaf a
  395 ps slew and delayed its registers.

C2 to C4: fixes
---------------

- C2. The muxes move to the middle of their loads before the tree, and every
  clock gate with more than its share of registers is copied, one copy per
  cluster. lclk 411 to 532 ps, mean 431 ps.
- C3. SLVT tree buffers with a ``BUFx24`` root. lclk 353 to 419 ps, mean
  367 ps. ``in_data`` still reached 419 ps.
- C4. The port register bands are dropped before the tree. The legalizer had
  kept the gate copies and tree buffers out of the bands, whose groups they
  were not in, and pushed them along the band. Each SRAM clock pin now gets a
  buffer of its own beside the macro, fed from the input net of the nearest
  leaf buffer. Clusters of 24 registers.

.. list-table::
   :header-rows: 1

   * - run
     - lclk arrivals (ps)
     - lclk spread (ps)
     - fclk arrivals (ps)
     - ``in_data`` latest (ps)
   * - C1
     - 96 to 671 (tool report)
     - 575
     - 157 to 559
     - 643
   * - C2
     - 411 to 532
     - 121
     - 433 to 476
     - 532
   * - C3
     - 353 to 419
     - 66
     - 355 to 404
     - 419
   * - C4
     - 348 to 396
     - 48
     - 390 to 410
     - 397

C5: routed
----------

The full flow with C4's tree, routed and extracted, measured by
``scripts/check_skew.tcl`` (midpoint of early and late arrival at SS):

.. code-block:: text

   check_skew lclk skew pass: 27.2 ps, limit 80.0 (12085 registers from 218.5 to 245.6 ps, mean 232.0 ps)
   check_skew lclk insertion pass: mean 232.0 ps, limit 350.0
   check_skew fclk: 13.4 ps of skew (1755 registers from 219.9 to 233.3 ps, mean 226.7 ps)

The placement estimate of the tree is pessimistic by about 120 ps against the
extracted wires, so the insertion target is judged on the routed layout.
The SRAM views are typical only, so the macro clock arrivals and every slack
through a macro are estimates. The skew schedule holds no offset (Chalcocite-FEC
skew schedule, Planned offsets).

Not checked here: the trees at the fast corner, and the shift-mode tree of
``scan_clk``, which the sign-off run times.
