Release 2.0 closure: clock trees, routing and sign-off of both products
======================================================================

Runs C1 to C19 took both products of one RTL from the trial's placement
through the clock tree, hold repair, routing, the ECO stage and fill, and then
to the sign-off command. Every run is at 8 threads, the 1.0 GHz product on
CPUs 0 to 7 and the speed grade on CPUs 7 to 14. Slacks are the flow's own
figures on extracted wires at SS (setup) and FF (hold) unless a line names a
sign-off run. Slacks through the SRAMs rest on their typical-only views and
are estimates.

C1: the trial's flow, unchanged
-------------------------------

The 1.0 GHz product routed clean and met timing at once (+18.0 ps setup, hold
+6.5 ps at FF), and a whole sign-off run (S1) passed every check but
``rebuilt``: the committed LEF is that of release 1.3.

The speed grade stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_err_monitor.g_bank\[0\].u_log.u_macro/rd_out[0] (fakeram7_256x34).
   1838 pins have none ... 1838 pins of blocks lie on no track of their layer

The receive buffer and error log stand in R180 and MX, which flip the macro in
y. With the lower edge on the 2.16 um row grid the M4 pin centres then lie
24 nm, half a track, off the M4 tracks. The floorplan now moves every macro
down by what its first signal pin lies off its track (0.024 um for the 10
flipped macros, nothing for the ring).

C2 and C3: shift hold against functional setup
----------------------------------------------

With routing through, the speed grade's final timing fell to -73.0 ps at SS
after the ECO stage. The shift-mode session had repaired hold on the input
ports with no sight of the functional mode: three delay cells (182 ps at SS)
on each ``ha_in_data`` path, and a buffer after the port buffer of
``pl_tx_cfg`` that all its 14 loads shared.

.. code-block:: text

   -73.0 pl_tx_cfg -> u_tx_ingress.cfg_ready$_DFF_P_/D
   -58.2 ha_in_data[120] -> u_ha_pipe.first_stage[120]$_DFF_P_/D

The shift sessions of the hold and ECO stages now read the functional
constraints into a second mode with scenes of their own, so the hold repair
sees functional setup. On the same database the repair then stopped at +0.2 ps
of functional setup and left -16.5 ps of shift hold at FF, all on the
pass-through inputs: a real conflict, which the next runs took apart.

C4 to C6: the scan clock balance and the pass-through inputs
------------------------------------------------------------

In scan shift the input budgets count from the mean ``scan_clk`` arrival over
both trees. The hold stage delays the earlier tree's branch until the means of
the lclk and fclk registers meet. Two faults of that step showed in the routed
paths of the sign-off run P1:

- The clock muxes are OA222 cells that take ``scan_clk`` on two pins, and only
  one pin was put behind the balance buffers. The timer took the other, so the
  balance had no effect on the routed arrivals (fclk registers 37 ps after the
  lclk registers at FF in shift).
- The step could only delay fclk. Once an early fclk offset had made the fclk
  tree later, it had nothing to do.

The step now buffers every ``scan_clk`` pin of the mux, delays whichever tree
is earlier, leaves the registers that the schedule moves out of the means,
and marks its buffers so that later repairs keep them. In C6 the speed grade
met functional setup (+4.1 ps) and every hold at FF in both modes, with the
fclk input capture 100 ps early.

C4 to C10: lclk insertion at the speed grade
--------------------------------------------

The 1.0 GHz product's mean lclk insertion is 332 ps at SS. The speed grade's
came out between 362 and 400 ps, against the specification's 350 ps.

.. list-table::
   :header-rows: 1

   * - attempt
     - reasoning
     - mean lclk insertion at SS
   * - none (C3)
     - the legalizer put the lclk mux north of the ring, so the wire from the
       south pin crossed the ring (104 ps of buffers before the mux) and the
       tree crossed it again to the receive logic
     - 389 ps
   * - mux on its pin's side of the macro row (C4)
     - pin to mux 70 ps, mux 45 ps, as in the 1.0 GHz product
     - 362 ps
   * - tree skew bound 50 to 70 ps (C5)
     - a looser bound should pad the early branches less
     - 372 ps
   * - clock gates split at wide gaps (C9)
     - the reference register sat behind a copy of the ring's hold gate whose
       24 registers spanned the ring row, with a three-level tree behind the
       gate; the copies are now cut at the widest empty stretch over 20 um
     - 383 ps

An experiment on the tree stage alone (same placed database, estimated
wires) showed that the early fclk offset raises lclk too: the mean lclk
arrival was 387 ps with the verdict offset alone and 423 ps with the fclk
input capture 100 ps early. The tree builder balances both trees under
``scan_clk``.

None of the three attempts brought it under the limit, and the later runs,
with the fclk input capture early, came out at 392 to 400 ps. The speed
grade's lclk insertion stays in signoff/pending with 394.1 ps (run C19; the
best was 392.5 ps, C18). On
the routed C18 layout a register near the mean (``u_tx_ingress.in_data[208]``)
is clocked through three buffers from the pin to the scan clock mux (64 ps at
SS with the early derate), the OA222 mux (45 ps) and eight levels of tree and
clock gate (237 ps), which spread the clock across the ring row.

C6 to C15: the fclk input capture
---------------------------------

With the scan clock balance repaired, the pass-through inputs still asked
about 45 ps more hold at FF in shift than their port path gives, because the
budgets count from the mean arrival with 0 ps of minimum input delay and no
common clock path is credited to a port. At 800 ps the 500 ps input delay
leaves 300 ps, and a delay cell costs about 2.5 ps of SS setup for each ps
of FF hold. An early capture costs about 2 ps for each ps, and it moves the
hold at the inputs into the first stage's path to the second, which has a
whole period.

.. list-table::
   :header-rows: 1

   * - run
     - fclk input capture, asked
     - func setup at SS
     - shift hold at FF
     - offsets against the plan
     - lclk insertion
   * - C6
     - 100 ps early
     - +4.1 ps
     - +5.2 ps
     - 16.2 and 17.7 ps off
     - 400.4 ps
   * - C10
     - 40 ps early
     - -1.7 ps
     - -3.7 ps (68 inputs)
     - pass
     - 397.0 ps
   * - C11
     - 100 ps early
     - -1.1 ps
     - -17.5 ps
     - not measured
     - not measured
   * - C12, C15
     - 40 ps early, fclk 10 ps ahead of lclk in shift
     - +0.7 ps
     - +5.3 ps
     - verdict 14.8 ps off (pass), fclk capture 19.0 ps off
     - 398.2 ps
   * - C13
     - planned 25 ps, asked 40 ps
     - +2.2 ps before the shift ECO
     - -92.3 ps at SS
     - not measured
     - not measured
   * - C17
     - planned 40 ps, asked 60 ps
     - +5.4 ps
     - +4.8 ps
     - verdict 14.5 ps off (pass), fclk capture 21.1 ps off (built 47.8 to 61.1 ps early)
     - 395.4 ps
   * - C18
     - planned 40 ps, asked 48 ps
     - +4.9 ps
     - +5.5 ps
     - verdict 11.7 ps off, fclk capture 10.5 ps off (built 37.7 to 50.5 ps early), both pass
     - 392.5 ps

C11 and C13 placed differently and had two RVT balance buffers on the fclk
mux, which scale from FF to SS far more than the SLVT tree: the fclk
registers sat 45 ps after the mean at SS in shift and 6 ps after it at FF.
The balance buffers are now SLVT, as the tree. C12 asked for the fclk
registers to see ``scan_clk`` 10 ps before the lclk registers in shift
(``scan_fclk_lead``), which gives the inputs shift hold and leaves the fclk
outputs, with setup to spare, the hold cells. C15 repeated C12 from the same
settings and gave the same final DEF.

In C15 the fclk capture was built 21.0 to 36.9 ps early where 40 ps was
asked, 19.0 ps off the plan at its worst register. A plan of 25 ps with 40 ps
asked of the tree placed differently (C13) and failed. C17 and C18 then left
the plan and the placement alone and asked the tree for more (below).

Receive stages of the speed grade (C15)
---------------------------------------

Routed, at SS for setup and FF for hold, functional mode:

.. code-block:: text

   syndromes    setup +53.7  u_rx_front.beat_data[138] -> u_rs_decoder.s1[20]
   raw CRC      setup +19.9  u_rs_decoder.s0[18] -> u_crc_check/weight[186]
   verdict      setup +63.2  u_crc_check/weight[127] -> u_link_rx.rx_nak_num[3]
   verdict      hold  +9.6   u_rs_decoder.header_decoded[36] -> u_link_rx.bypass_start[4]
   ack loop     setup +40.9  u_link_rx.far_ack_seq[1] -> u_tx_framer.timer_hit
   ack loop     hold  +18.0  u_link_rx.far_ack_seq[1] -> u_link_rx.far_ack_seq[2]/SI

The verdict registers are built 20.2 to 36 ps late, so without the offset
the verdict stage would keep about +33 ps and the ack loop gain as much. The
offset stays as planned: it gives the stage the margin that the trial's
placements took from it (70 ps between two placements of the same input). In
scan shift the worst hold of the whole layout is +5.3 ps at FF. The floorplan
needed no change for the receive logic.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - figure (own checks on the final layout, run C19)
     - ``chalcocite_fec``
     - ``chalcocite_fec_36g``
   * - flow setup at SS, func
     - +9.9 ps
     - +5.5 ps
   * - flow hold at FF, func and shift
     - +6.3 ps, +6.3 ps
     - +7.6 ps, +5.2 ps
   * - hold cells (``scripts/hold_share.py``)
     - 3.60% (5,626 cells, 464.5 of 12,919.2 um2)
     - 3.81% (6,731 cells, 520.5 of 13,655.0 um2)
   * - SLVT share
     - 0.69% (566 of 82,323)
     - 0.95% (850 of 89,593)
   * - lclk insertion, mean at SS
     - 346.6 ps
     - 394.1 ps (miss)
   * - lclk skew outside the offsets
     - 44.6 ps
     - 35.1 ps
   * - spare cells
     - 2,485 (1.89% of the other cell area)
     - 2,774 (2.00%)
   * - final DEF SHA-256, 8 threads
     - 4d1075a272ec588c...
     - 2bb40c7f82ea8522...

Hold cells by cause (``scripts/hold_causes.py``):

.. list-table::
   :header-rows: 1

   * - cause
     - ``chalcocite_fec``
     - ``chalcocite_fec_36g``
   * - input ports
     - 3,137 cells, 257.2 um2 (1.99%)
     - 2,947, 234.1 (1.71%)
   * - output ports
     - 0
     - 469, 39.4 (0.29%)
   * - SRAM inputs
     - 957, 69.1 (0.54%)
     - 750, 49.9 (0.37%)
   * - scan links
     - 17, 1.1 (0.01%)
     - 11, 0.8 (0.01%)
   * - other
     - 1,515, 137.1 (1.06%)
     - 2,554, 196.4 (1.44%)
   * - all
     - 5,626, 464.5 (3.60%)
     - 6,731, 520.5 (3.81%)

The plan sets its 4.5% line for all hold cells together. For comparison, C15
had 5,947 hold cells (3.69%) on the 1.0 GHz product and 6,800 (3.88%, 902 of
them on output ports) on the speed grade, and C18 had 5,451 (3.07%) on the
speed grade.

C16: the scan enable tree
-------------------------

Sign-off run S4 failed the speed grade's electrical check on 89 scan enable
pins (418 ps of slew against 320 ps) behind a delay cell that a hold repair
had put in the tree. The nets of ``scan_en``, ``test_mode`` and ``scan_clk``
are constants in both modes, so every repair after the tree stage passed them
by. The ECO stage now lifts their case analysis for one slew repair. C16
reran the ECO stage and fill of both products: the speed grade gained 6 cells
with the same timing in the flow (+0.7 ps setup, hold met in both modes), and
the 1.0 GHz product's final DEF came out byte for byte as in C15.

C17 and C18: the early offset asked beyond its plan
---------------------------------------------------

The 19.0 ps by which C15 missed the fclk capture's plan was its worst
register. Its 577 registers sat 21.0 to 36.9 ps before the mean of the
unmoved fclk registers, 31.0 ps on average, so the tree built the offset about
9 ps short on the routed wires, as it builds the verdict's late offset 7 ps
short, and spread it over 16 ps. The placement sees the planned offset as an
ideal latency, so a larger ask of the tree alone leaves the placement as it
was. The tree stage now asks for an early offset ``early_offset_aim`` beyond
its plan, as it does for a late one.

.. list-table::
   :header-rows: 1

   * - run
     - asked
     - built, from the unmoved fclk mean (min, mean, max)
     - worst off the 40 ps plan
   * - C15
     - 40 ps
     - 21.0, 31.0, 36.9 ps early
     - +19.0 ps
   * - C17
     - 60 ps
     - 47.8, 56.0, 61.1 ps early
     - -21.1 ps
   * - C18
     - 48 ps
     - 37.7, 47.1, 50.5 ps early
     - -10.5 ps (pass)

C18 keeps the aim of 8 ps. Its verdict capture is built 23.3 to 45.0 ps late
(11.7 ps off at worst) and its lclk insertion came down to 392.5 ps. Routed,
at SS for setup and FF for hold, the paths on both sides of the fclk capture
and the receive stages are:

.. code-block:: text

   ha_in_data   setup +4.9   ha_in_data[153] -> u_ha_pipe.first_stage[153]
   ha_in_data   hold  +25.2 func, +7.0 shift  ha_in_data[503] -> u_ha_pipe.first_stage[503]
   first stage  setup +84.4  u_ha_pipe.first_stage[50] -> u_ha_pipe.out_data[50]
   first stage  hold  +17.2  u_ha_pipe.first_stage[568] -> u_ha_pipe.first_stage[513]/SI
   ha_out_data  setup +76.4, hold +16.6 func, +12.3 shift
   syndromes    setup +58.5  u_rx_front.beat_data[449] -> u_rs_decoder.s1[19]
   raw CRC      setup +23.8  u_rs_decoder.s0[6] -> u_crc_check/weight[23]
   verdict      setup +53.6  u_crc_check/weight[191] -> u_link_rx.bypass_start[2]
   verdict      hold  +6.1   u_rs_decoder.header_decoded[36] -> u_link_rx.bypass_start[4]
   ack loop     setup +47.3  u_link_rx.far_ack_seq[1] -> u_tx_framer.unacked[7]
   ack loop     hold  +18.5  u_link_rx.far_ack_seq[1] -> u_link_rx.far_ack_seq[2]/SI

From C15 to C18 the output port hold cells fell from 902 to 205 and the
other hold cells from 2,139 to 1,591. We have not traced that to single
paths. The 1.0 GHz product has no
early offset, and its final DEF is unchanged (3ef98392...).

S6 and C19: the input hold reference
------------------------------------

Sign-off run S6 judged C18 and failed one item, shift hold at FF on 530
pass-through inputs, where the flow had reported +7.0 ps:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 458 s
           fail hold/shift/FF: -0.008146 ns (at least 0), ha_in_data[526] to u_ha_pipe.first_stage[526]$_DFF_P_/D; 530 of 31503 endpoints miss, by 1.865 ns in all

The port budgets count from the register nearest the mean clock arrival.
Sign-off times one corner a run and picks that register at FF, where its
early clock arrival on the path was 288.5 ps. The flow loads both corners and
took one register nearest the mean over both, clocked at 304.2 ps at FF, so
it launched every input 15.7 ps later than sign-off and saw that much more
input hold. Output hold already took the hold corner's own pick, for the
opposite reason. The capture clock of ``first_stage[526]`` agreed within
1 ps (320.2 and 321.1 ps).

Two changes followed, both in C19:

- The minimum input delays take the hold corner's own reference register, as
  the minimum output delays do. The flow then saw -12.8 ps of shift hold at FF
  before the ECO stage, as sign-off would have.
- The speed grade's scan balance asks for the fclk registers 27 ps before the
  lclk registers in shift (was 10 ps). A first balance buffer on the fclk
  mux's ``scan_clk`` inputs takes the long feed wire's load off the mux and
  makes fclk earlier, and each further one delays it by about 15.5 ps at SS,
  so the gaps that the buffers can give are 43.8, 28.3 and 12.6 ps, and
  27.1 ps with none. 27 ps asks for none. Functional timing is unchanged,
  since the balance stands on the scan clock's branch only.

Placement and the clock tree are the same as in C18. Partial sign-off runs
on C19 (``--only slack,electrical``) passed both products, and the own checks
of ``check-layout`` passed but the speed grade's lclk insertion:

.. list-table::
   :header-rows: 1

   * - C19, sign-off timing
     - ``chalcocite_fec``
     - ``chalcocite_fec_36g``
   * - setup at SS
     - +21.1 ps
     - +20.8 ps
   * - hold, worst of SS and FF in both modes
     - +6.1 ps
     - +4.8 ps
   * - final DEF
     - 4d1075a2... (3ef98392... before)
     - 2bb40c7f...

The 1.0 GHz product changed too, since its input hold is now timed from its
own FF reference: 5,626 hold cells (3.60%) where C15 had 5,947. Routed, the
speed grade's paths around the fclk capture and the receive stages (flow
timing, SS for setup, FF for hold) are:

.. code-block:: text

   ha_in_data   setup +5.5   ha_in_data[118] -> u_ha_pipe.first_stage[118]
   ha_in_data   hold  +29.8 func, +8.6 shift  ha_in_data[520] -> u_ha_pipe.first_stage[520]
   first stage  setup +68.7  u_ha_pipe.first_stage[87] -> u_ha_pipe.out_data[87]
   first stage  hold  +14.9 func, +13.7 shift
   ha_out_data  setup +23.3, hold +40.9 func, +5.2 shift
   syndromes    setup +51.3  u_rx_front.beat_data[213] -> u_rs_decoder.s1[20]
   raw CRC      setup +20.9  u_rs_decoder.s0[7] -> u_crc_check/weight[55]
   verdict      setup +47.9  u_crc_check/weight[125] -> u_link_rx.rx_ack_seq[2]
   verdict      hold  +12.8  u_rs_decoder.header_decoded[32] -> u_link_rx.bypass_start[0]
   ack loop     setup +37.8  u_link_rx.far_ack_seq[1] -> u_tx_framer.timer_hit
   ack loop     hold  +18.6  u_link_rx.far_ack_seq[1] -> u_link_rx.far_ack_seq[2]/SI

The fclk outputs took the shift hold cells that the earlier fclk tree asks
for: 469 output port cells against 205 in C18, and ``ha_out_data`` setup fell
from +76.4 to +23.3 ps. The verdict capture is built 14.7 ps off its plan at
the worst register, close to the 15 ps tolerance, and the fclk capture 8.0 ps
off.

