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

Release 1.1: hold cells recovered
---------------------------------

Release 1.0 spent 8.55% of the standard-cell area on hold cells. The split by
cause (``scripts/hold_causes.py --detail``) showed where the area went:

- 8,725 cells on scan links. The chains were stitched by place before the
  tree, so half of the links joined flops on different leaf buffers or clock
  gate copies, and the clock-path derates that reconvergence cannot take back
  left those links short of hold at FF.
- 5,628 cells from the repairs at global route and ECO, which by default pad
  every end that meets the 5 ps margin narrowly (up to 0.6% of the area per
  repair). On the routed layout these were mostly scan links that already met
  hold by 16 to 28 ps.
- 3,163 cells on input ports, all on ``phy_rx_data`` and ``pl_tx_data``
  (lclk), and 1,323 on ``ha_in_data``, which the split counts under other
  because the synchronous reset gate of ``u_ha_pipe.first_stage`` stands
  between the port buffer and the cells.
- 1,555 cells on ``ha_out_data`` and ``fab_rx_data``, asked for in shift.

The flow changed in four steps, each judged on the flow's own count at the
hold stage and on the routed layout, and the best combination was taken to
sign-off. The trial layouts H3 to H10 were built from the working tree on the
way to commit 27684eb, from the same placement as release 1.0, and H11, the
release 1.1 layout, by ``make final`` at commit 47610c2.

.. list-table:: hold cells on the routed layout by cause (cells / um2)
   :header-rows: 1

   * - layout
     - change
     - SRAM inputs
     - input ports
     - output ports
     - scan links
     - other
     - share
   * - F5 (release 1.0)
     -
     - 742 / 46.8
     - 3,163 / 271.8
     - 1,555 / 135.8
     - 8,725 / 512.0
     - 2,403 / 180.8
     - 8.55%
   * - H3
     - chains stitched again after the tree
     - 699 / 44.3
     - 3,132 / 268.3
     - 1,615 / 140.8
     - 5,025 / 293.1
     - 2,519 / 185.6
     - 7.04%
   * - H4
     - H3, and no padding beyond the margin
     - 193 / 13.3
     - 3,075 / 263.0
     - 1,731 / 149.8
     - 7 / 0.5
     - 1,382 / 117.8
     - 4.24%
   * - H5
     - H4, and output hold from the fast corner's reference
     - 179 / 12.5
     - 3,073 / 262.6
     - 1,724 / 149.3
     - 7 / 0.6
     - 1,349 / 114.8
     - 4.21%
   * - H6
     - H5, and estimates that follow the extraction rules
     - 171 / 10.9
     - 2,938 / 245.8
     - 1,167 / 93.8
     - 4 / 0.3
     - 1,504 / 127.9
     - 3.78%
   * - H8
     - H6, and a shift-mode ECO session
     - 171 / 10.9
     - 2,940 / 245.9
     - 1,167 / 93.8
     - 5 / 0.4
     - 1,505 / 128.0
     - 3.78%
   * - H11 (release 1.1)
     - H8, and 10 ps more hold kept at the SRAM inputs
     - 371 / 26.3
     - 3,021 / 251.5
     - 1,179 / 95.4
     - 5 / 0.4
     - 1,368 / 119.0
     - 3.86%

Scan restitch (H3)
~~~~~~~~~~~~~~~~~~

``flow/scan_restitch.tcl`` runs in the tree stage once the tree is built. It
orders each domain's flops depth first along the tree, so that consecutive
flops share the longest common clock path, and among the branches of one tree
cell and the flops of one leaf net it puts the later-clocked first. The
domain's order is then cut into the chains' old lengths (13 lclk chains of
863 flops and one of 854, fclk chains of 873 and 872). A chain's last flop is
never the first stage of a synchronizer. The first flop joins the net behind
the existing ``scan_in`` port buffer and the ``scan_out`` port buffer takes the
last flop's ``QN``, so every port keeps its buffer; buffers that fed a scan
input and now drive nothing are removed. The new chain list is
``scan_chains_tree.txt``, which the scan-shift check on the final netlist
reads.

Of 13,818 links, 13,318 now join flops on one leaf net, against 6,892 before.
At the hold stage the scan-link cells fell from 4,049 to 538. The repairs on
routed wires then padded the narrow ends, so on the routed layout the scan
links still held 5,025 cells.

Padding beyond the margin (H4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's hold repair pads every end whose slack is above the margin but
within about 28 ps, for coupling and variation, up to a cap of area in each
call. In F5, 8,655 ends at the ECO stage met hold by 16 to 28 ps and took 2,837
cells, and the global-route repair had added 2,791 the same way. The hold
uncertainty of 10 ps and the flow's margin of 5 ps already stand for both, so
the repairs now pad only the ends that miss the margin (tools/, hold repair).
The margin and the uncertainty are unchanged. Sign-off run S3 read H4 with
``--only slack,electrical,clocks``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=1 setup_slack_ns=0.037269 hold_slack_ns=0.001774

The worst hold end, +1.8 ps in shift at FF, is ``pl_tx_sof`` into
``u_tx_ingress.unit_beat[0]``, a shift-mode input that the ECO stage did not
time, since it read only the functional constraints.

Output hold reference (H5)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``read_constraints`` in the flow now takes a corner for output hold: each
output minimum delay counts from the register nearest that corner's mean
arrival, as a one-corner timing run picks it, while setup and input hold keep
the common reference over both corners. With both corners loaded, every
repair still guards setup at SS, and the hold stage fails if its delay cells
took slow-corner setup below the 5 ps margin. ``scripts/port_hold.tcl`` reads
the hold of output ports on the H11 layout at FF three ways:

.. list-table:: output hold at FF on the H11 layout (ps)
   :header-rows: 1

   * - port
     - func, flow
     - func, fast corner alone
     - func, common reference
     - shift, all three
   * - ``ha_out_data[290]``
     - 82.3
     - 82.3
     - 74.2
     - 30.7
   * - ``ha_out_data[0]``
     - 85.1
     - 85.1
     - 75.1
     - 31.6
   * - ``fab_rx_data[17]``
     - 72.5
     - 72.5
     - 80.2
     - 31.7
   * - ``phy_tx_data[100]``
     - 46.0
     - 46.0
     - 57.8
     - 52.9
   * - ``pl_cfg_rsp_data[3]``
     - 51.3
     - 51.3
     - 59.3
     - 54.4

The flow's reading equals the one-corner reading to 0.1 ps. On these layouts
the common reference sits within 12 ps of the fast corner's in func and is
the same register in shift, where the outputs bind, so the change freed only
7 cells in H5. The 48 ps gap of release 1.0 came with that layout's tree, and
most of the output cells had another cause.

Wire estimates (H6)
~~~~~~~~~~~~~~~~~~~

On the H5 layout, in shift at FF, ``ha_out_data[290]`` met hold by 48.7 ps on
extracted wires with two delay cells, yet the hold stage had seen it miss by
39.1 ps without them. The stage's estimates put the reference register (an lclk leaf) 340 ps
late against 288 ps extracted, and the fclk output register 249 ps against
226 ps, so the clock gap that the cells had to cover looked 91 ps wide where
the routed layout has 62 ps. The lclk input registers were estimated late in
the same way, which widened the gap that the input cells cover. With the
extraction rules read before the estimates (tools/, wire estimates), the same
port read 43.8 ps on the estimated wires of the final layout against 48.7 ps
extracted, where the platform's estimates gave 35.4 ps. Output cells fell from 1,724
to 1,167 and input cells from 3,073 to 2,938, and slow-corner setup at global
route before repair rose from -96.8 to +40.7 ps.

H7 read the rules in the tree stage too. It reached 3.46%, but its setup
repair then worked on the more exact wires and left +17.2 ps at SS on the
routed layout against +39.7 ps for H6, so the tree stage keeps the platform's
estimates and the setup that they hold in hand.

Shift-mode ECO (H8)
~~~~~~~~~~~~~~~~~~~

Sign-off run S4 read H6 and failed one hold end in shift at FF, ``scan_in[4]``
into the first flop of chain 4, by 4.2 ps. The ECO stage now runs a second
session with the shift constraints on the extracted wires of the first, as the
hold stage does. It added 4 cells and repaired that end; the final stage fails
if the shift session took functional setup at SS below the margin, and the
worst lclk setup went from +39.7 to +29.7 ps on the flow's extraction, on
``pl_tx_sof`` into ``u_tx_ingress.unit_beat[1]``. Sign-off run S5 read H8:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=1 setup_slack_ns=0.048417 hold_slack_ns=0.002891

Its worst hold end, +2.9 ps at FF in both modes, was
``u_rx_front.hold[5][82]`` into a write-data pin of a receive-buffer macro.

SRAM inputs (H11)
~~~~~~~~~~~~~~~~~

Release 1.0 held 742 cells at the SRAM inputs, whose views ask 50 ps of hold;
571 of them were the padding beyond the margin that H4 dropped, so on H8 the
SRAM write-data pins were the worst hold ends of the block, on delays that the
typical-only views only estimate. The hold, global-route and ECO sessions now
give the 26 SRAM clock pins a hold uncertainty of 20 ps against the
constraints' 10 ps, which keeps 10 ps more at every SRAM input in the flow
alone (``guard_sram_hold`` in ``flow/constraints.tcl``). The sign-off
constraints are unchanged. SRAM-input cells rose from 171 to 371 and the share
from 3.78% to 3.86%. Sign-off run S6 read H11 with ``--only slack``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   figures: period_ns=1 setup_slack_ns=0.025293 hold_slack_ns=0.008426

The worst hold end is now a scan link into ``u_rx_front.hold[4][242]`` at
+8.4 ps. The worst setup moved to the decoder, ``u_rs_decoder.s1[17]`` at
+25.3 ps on lclk, a path that no hold cell lies on: the added cells near the
receive buffer moved the placement of the repairs that followed, and setup
before the global-route repair came out at +5.6 ps where H8 had +40.7 ps.

Early offset on the pass-through inputs (H9, H10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's step for the input ports was an early scheduled offset on the 576
registers of ``u_ha_pipe.first_stage``, built as a tap higher in the tree. Two
trials moved those registers to copies of their leaf buffers fed one level (H9)
and two levels (H10) nearer the root. On the routed layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - ``first_stage`` against the fclk mean at SS
     - cells on ``ha_in_data``
     - share
     - slow setup, flow's extraction
   * - H6 (no offset)
     - +1.0 ps
     - 1,204
     - 3.78%
     - +39.7 ps
   * - H9 (one level)
     - -15.1 ps (-9.7 ps at FF)
     - 1,167
     - 3.34%
     - +65.9 ps
   * - H10 (two levels)
     - -20.8 ps (-11.5 ps at FF)
     - 1,028
     - 3.49%
     - +15.8 ps

Each pass-through input needs two delay cells of about 28 ps at FF, and an
offset of 10 to 12 ps frees one only where the input had that much in hand, so
the offset freed 37 and 176 cells. The larger changes of H9 and H10 came from
other classes, whose cells move with any change of the tree. The offset was
left out of release 1.1: it would add the block's first scheduled offset and
shift every fclk port budget for about 15 um2, and the total is within the
4.5% target without it. The cells that the plan counted under input ports are
on the lclk inputs, where an early offset is ruled out (Chalcocite-FEC design
review, R23).
