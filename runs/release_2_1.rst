Release 2.1: the speed grade's lclk tree
========================================

Release 2.0 left the speed grade's mean lclk insertion at 394.1 ps at SS
against the 350 ps target (run C19). Release 2.1 rebuilds that tree and keeps
the RTL, outline, pins, macros, grid and the plan of the skew schedule. Every
run below starts from C19's placed database of the speed grade, at 8 threads,
on CPUs 0 to 7 or 7 to 14. Arrivals are taken as the skew check takes them
(functional mode, SS, the midpoint of the early and late arrival at each
clock pin) by ``scripts/tree_segments.tcl``, on extracted wires for a routed
layout and on the global routes with the flow's wire estimates otherwise. The
mean counts the lclk registers outside the offsets, as the check does; the
check also counts the clock pins of the two error-log macros
(``fakeram7_256x34``), which the timer does not flag as macros, and one of
them is the latest "register" in every table below.

Diagnosis
---------

By segment, on the routed C19 layout. Each register's segments add up to its
checked arrival (the script stops with an error otherwise), and the mean by
segment class is taken over all 12,578 registers.

.. list-table::
   :header-rows: 1

   * - segment (ps)
     - mean of all
     - nearest the mean (``u_crc_check/weight[152]``)
     - earliest (``u_replay_ring.write_hold[91]``)
     - latest (error log 1 clock pin)
   * - pin to mux, 3 buffers
     - 76.6
     - 76.6
     - 76.6
     - 76.6
   * - mux (``OA222x2``, LVT)
     - 52.3
     - 52.3
     - 52.3
     - 52.3
   * - tree below the mux
     - 247.3
     - 265.3 (9 buffers)
     - 216.7 (7 buffers)
     - 286.4 (10 buffers)
   * - clock gate and below
     - 18.0
     - 0
     - 34.7
     - 0
   * - arrival
     - 394.1
     - 394.1
     - 380.1
     - 415.2

The register nearest the mean, routed C19 (wire rows left out):

.. code-block:: text

   pin_to_mux buffer   25.3   34.7  clkbuf_0_lclk/Y  BUFx24_ASAP7_75t_SL
   pin_to_mux buffer   19.7   60.6  clkbuf_1_0__f_lclk/Y  BUFx16f_ASAP7_75t_SL
   pin_to_mux buffer   15.6   76.5  clkbuf_leaf_0_lclk/Y  BUFx16f_ASAP7_75t_SL
   mux        mux      52.3  128.9  _050365_/Y  OA222x2_ASAP7_75t_L
   tree       buffer   29.4  160.6  clkbuf_0__016195_/Y  BUFx24_ASAP7_75t_SL
   tree       buffer   29.7  199.7  clkbuf_2_0_0__016195_/Y  BUFx24_ASAP7_75t_SL
   tree       buffer   26.8  233.5  clkbuf_3_1_0__016195_/Y  BUFx16f_ASAP7_75t_SL
   tree       buffer   27.2  275.0  clkbuf_4_3_0__016195_/Y  BUFx16f_ASAP7_75t_SL
   tree       buffer   21.6  305.4  clkbuf_5_5_0__016195_/Y  BUFx16f_ASAP7_75t_SL
   tree       buffer   20.6  326.7  clkbuf_6_13_0__016195_/Y  BUFx16f_ASAP7_75t_SL
   tree       buffer   16.4  346.8  clkbuf_7_24_0__016195_/Y  BUFx6f_ASAP7_75t_SL
   tree       buffer   19.3  366.2  clkbuf_8_35__f__016195_/Y  BUFx6f_ASAP7_75t_SL
   tree       buffer   25.7  393.2  clkbuf_leaf_210__016195_/Y  BUFx6f_ASAP7_75t_SL
   sum 394.1 ps

The wire from the pin to the mux has one load, yet the tree builder builds a
tree of its own on it: three buffers, the last two 0.5 um apart. Below the mux
the tree is balanced to 35 ps, so the mean follows its latest branches, and
several stages with one load and a micron of wire are padding.

The same placed database was then taken through the tree, hold repair and
global route with no offset (D0) and with the verdict offset alone (D1), and
compared with C19's own global route, which has both offsets:

.. list-table::
   :header-rows: 1

   * - run
     - offsets asked of the tree
     - mean lclk at global route (ps)
     - share
   * - D0
     - none
     - 356.7
     - the structure
   * - D1
     - verdict capture 35 ps late (42 ps asked)
     - 390.3
     - +33.6 ps for the verdict offset
   * - C19
     - verdict and fclk capture (48 ps early asked)
     - 398.1
     - +7.8 ps for the fclk capture's coupling

So the verdict offset, asked of the tree as a latency on 62 registers, lifted
the whole tree, and it is the largest single share. The fclk coupling is
smaller than release 2.0's tree-stage figures suggested.

Calibration: C19's global-route figure (398.1 ps) sits 4.0 ps above its routed
394.1 ps, and C20's (328.1 ps, run A13) 2.3 ps above its routed 325.8 ps. The
tree stage's own figures are not used.

Attempts
--------

All figures are at global route unless marked routed.

.. list-table::
   :header-rows: 1

   * - run
     - change (on the run named)
     - mean lclk (ps)
     - skew (ps)
     - pin to mux / mux / below (ps)
     - verdict offset built (ps off 35)
     - fclk mean (ps)
   * - C19
     - release 2.0
     - 398.1
     - 32.0
     - 76.4 / 51.7 / 270.0
     - -13.2 to +5.0
     - 343.7
   * - A1
     - verdict offset by cell pairs of its own after the tree (C19)
     - 357.4
     - 35.7
     - 62.9 / 41.2 / 253.3
     - -7.2 to +19.2
     - 342.6
   * - A2
     - trees built from the mux outputs, one buffer at the pin (A1)
     - 367.0
     - 31.3
     - 33.3 / 66.3 / 267.4
     - -11.8 to +7.5
     - 355.8
   * - A7
     - the builder's tree kept, its pin wire cut back to the pin buffer, mux
       in LVT (A1)
     - 328.7
     - 33.8
     - 33.4 / 44.1 / 251.2
     - -7.0 to +15.8
     - 343.0
   * - A4
     - leaves aim at a 56 ps slew, not 37.5 ps (A1)
     - 346.1
     - 46.8
     - 63.0 / 41.2 / 241.9
     - -7.4 to +22.1
     - 374.1
   * - A8
     - the same (A7)
     - 317.1
     - 54.1
     - 33.0 / 43.9 / 240.2
     - -8.0 to +21.4
     - 375.8
   * - A11
     - tree skew bound 50 ps, not 70 ps (A10)
     - 352.0
     - 26.7
     - 33.2 / 48.1 / 270.7
     - -0.8 to +0.9
     - 412.9
   * - A13
     - A7 with the offset pairs sized again at global route
     - 328.1
     - 33.1
     - 33.3 / 44.0 / 250.8
     - -1.6 to +1.5
     - 345.8
   * - C20
     - A13 routed, through the ECO stage and fill
     - 325.8 routed
     - 31.7 routed
     - 32.9 / 43.9 / 249.0
     - -1.7 to +2.1 routed
     - 342.2 routed

Attempt 1, the tree built on its own (A1). The verdict registers are left out
of the latencies that the tree builds, and after the tree the registers of
each tree net are moved behind a pair of cells of their own, sized so that
their mean lands 35 ps after the mean of the unmoved registers. The tree falls
to D0's figure (357.4 against 356.7 ps): the fclk capture, still asked of the
tree, no longer moves lclk. This removed the largest share, but the pairs were
sized on the tree stage's estimates and landed up to 19 ps late.

Attempt 2, a short top from the pin to the mux. The first try (A2) built the
trees from the mux outputs, with one buffer at the pin. The pin segment fell
from 62.9 to 33.3 ps, but the mean rose: the builder then left the nets behind
clock gates unbuilt (a 122 ps slew on the ``write_hold`` registers), and the
repairs took the mux to RVT (66.3 ps), since the builder no longer owned it.
The runs that followed it (A3, A5, A6) were stopped: A3 still had the RVT mux,
and A5 and A6 stopped in the hold stage, which could not put the scan balance
buffers on a mux held as it is. A7 keeps the builder's tree and cuts the
pin's wire back to the buffer beside the pin after the tree, with the mux in
LVT and held. The whole tree below the mux keeps its balance and comes 30 ps
earlier. A7 meets the target with 15 ps to spare at global route.

Attempt 3, fewer levels. A looser slew aim at the leaves (A4 and A8) took one
level from many branches and 11 ps from the mean, but made the fclk tree
about 31 ps later and raised the lclk skew to 54 ps. The
tighter skew bound asked by the plan (A11) cost 23 ps. Neither was kept: A7
already meets the target, and the slew aim would have moved every register's
clock slew. The product's comment on the skew bound now gives both sets of
figures.

The verdict offset's build. A9 sized the pairs again at global route and read
the extraction rules at the tree stage, but landed 7 to 14 ps late, since with
both corners loaded the early arrival is the fast corner's and the midpoint
was wrong. A10 counts the late arrival over the late derate (equal to the
midpoint at SS), and one group still landed 11.9 ps late, on a leaf that the
tree had made late. A12 fed each pair from the input of the leaf buffer and
fell short on other groups (-20.4 ps at the tree stage, stopped). A13 does the
same with delay cells allowed in the first place of a pair, and its pairs
land within 1.5 ps at global route and 2.1 ps routed (12 pairs).

Shift mode
----------

On release 2.0's tree the lclk registers lay 27 ps below the fclk registers
below the muxes with no buffer. With the fclk capture still asked of the tree
and lclk shorter below the mux, every attempt found the fclk registers at or
after the lclk registers in shift, and the balance stage put its buffers on the
lclk mux's ``scan_clk`` input. Its last buffer now takes the size that lands
nearest the asked 27 ps.

.. list-table::
   :header-rows: 1

   * - run
     - lead before balance (ps)
     - balance buffers
     - lead built (ps)
     - ``ha_in_data`` shift hold FF
     - ``ha_out_data`` setup SS
     - ``ha_out_data`` shift hold FF
   * - C19
     - 27.1
     - 0
     - 27.1
     - -4.1
     - +26.0
     - -4.6
   * - A1
     - -4.2
     - 4
     - 32.0
     - +34.5
     - 0.0
     - -11.7
   * - A4
     - -33.4
     - 6
     - 34.2
     - +39.0
     - +15.3
     - -45.0
   * - A7
     - -5.1
     - 4 (last ``BUFx6f``)
     - 29.0
     - +22.7
     - +4.3
     - -14.5
   * - A8
     - -31.3
     - 5 (last ``BUFx8``)
     - 28.0
     - +21.4 (``fab_rx_credit``)
     - +8.4
     - -32.0
   * - A11
     - -39.0
     - 6 (last ``BUFx6f``)
     - 28.2
     - +12.4
     - +6.3
     - -28.3
   * - A13, C20
     - -4.7
     - 4 (last ``BUFx6f``)
     - 30.1
     - +20.6
     - +2.7
     - -10.9

The slacks are at global route in ps (``ha_out_data`` shift hold before the
ECO stage, which repairs what routing leaves); A1 and A4 ran before the last
buffer was sized.

Routed (C20, the flow's figures): ``ha_in_data`` hold in shift at FF +9.3 ps
(C19: +8.6 ps), ``ha_out_data`` hold in shift at FF +10.4 ps, and
``ha_out_data`` setup at SS 0.0 ps, against which sign-off measures more
(below). The input hold cells do not grow (Hold cells).

Routed result (C20)
-------------------

.. code-block:: text

   check_skew offset u_link_rx.* u_err_monitor.count_corrected* u_err_monitor.count_failed* pass: 62 registers at +35 ps from the lclk mean, worst +2.1 ps off, tolerance 15
   check_skew offset u_ha_pipe.first_stage* u_fab_egress.credit_in* pass: 577 registers at -40 ps from the fclk mean, worst -10.4 ps off, tolerance 15
   check_skew lclk skew pass: 31.7 ps, limit 80.0 (12578 registers from 314.9 to 346.6 ps, mean 325.8 ps)
   check_skew lclk insertion pass: mean 325.8 ps, limit 350.0
   hold_share pass: 3.08% (5181 hold buffers, 415.4 um2 of 13482.7 um2 of standard cells), limit under 10%
   slvt_share pass: 0.91% (805 of 88537 standard cells), limit 32%

The register nearest the mean, routed C20 (wire rows left out):

.. code-block:: text

   pin_to_mux buffer   23.3   28.1  clkbuf_0_lclk/Y  BUFx24_ASAP7_75t_SL
   mux        mux      43.9   76.8  _050365_/Y  OA222x2_ASAP7_75t_L
   tree       buffer   25.2  102.3  clkbuf_0__016195_/Y  BUFx24_ASAP7_75t_SL
   tree       buffer   25.9  138.7  clkbuf_2_0_0__016195_/Y  BUFx16f_ASAP7_75t_SL
   tree       buffer   29.3  182.1  clkbuf_3_0_0__016195_/Y  BUFx16f_ASAP7_75t_SL
   tree       buffer   23.6  212.7  clkbuf_4_2_0__016195_/Y  BUFx12f_ASAP7_75t_SL
   tree       buffer   25.1  240.7  clkbuf_5_3__f__016195_/Y  BUFx16f_ASAP7_75t_SL
   tree       buffer   24.9  274.7  clkbuf_6_5_0__016195_/Y  BUFx16f_ASAP7_75t_SL
   tree       buffer   21.5  297.9  clkbuf_7_12__f__016195_/Y  BUFx16f_ASAP7_75t_SL
   tree       buffer   25.5  325.1  clkbuf_leaf_110__016195_/Y  BUFx6f_ASAP7_75t_SL
   sum 325.8 ps

Routed worst paths of the receive stages and the pass-through (C20, the
flow's figures, functional mode, the same in shift where hold is given):

.. code-block:: text

   syndromes    setup +72.7  u_rx_front.beat_data[321] -> u_rs_decoder.s1[12]
   raw CRC      setup +43.0  u_rs_decoder.s0[23] -> u_crc_check/weight[152]
   verdict      setup +63.4  u_crc_check/weight[127] -> u_link_rx.bypass_start[1]
   verdict      hold  +14.9  u_rs_decoder.header_decoded[22] -> u_link_rx.far_ack_seq[4] (FF)
   out of group setup +60.8  u_link_rx.far_ack_seq[2] -> u_tx_framer.unacked[7]
   out of group hold  +9.1   u_link_rx.far_ack_seq[6] -> u_link_rx.far_ack_seq[1]/SI (FF)
   ha_in_data   setup +20.9  ha_in_data[521] -> u_ha_pipe.first_stage[521]
   ha_in_data   hold  +22.2 FF, +9.3 in shift at FF
   first stage  setup +102.5 u_ha_pipe.first_stage[101] -> u_ha_pipe.out_data[101]
   ha_out_data  setup 0.0    u_ha_pipe.out_data[136] -> ha_out_data[136]
   ha_out_data  hold  +45.7 FF, +10.4 in shift at FF

Hold cells
----------

By cause on the C20 layout (``scripts/hold_causes.py``), beside release 2.0's
speed grade (C19) and release 1.1's line for each class:

.. list-table::
   :header-rows: 1

   * - cause
     - C20 cells
     - C20 area (um2)
     - C20 share
     - C19 share
     - release 1.1 line (um2)
   * - input ports
     - 2,156
     - 184.1
     - 1.37%
     - 1.71% (234 um2)
     - 130
   * - output ports
     - 687
     - 61.7
     - 0.46%
     - 0.29% (39 um2)
     - 25
   * - SRAM inputs
     - 679
     - 46.6
     - 0.35%
     - 0.37%
     - 46.8
   * - scan links
     - 8
     - 0.5
     - 0.00%
     - 0.01%
     - 60
   * - other
     - 1,651
     - 122.5
     - 0.91%
     - 1.44%
     - 180.8
   * - all, against the 4.5% line
     - 5,181
     - 415.4
     - 3.08%
     - 3.81%
     -

The input class fell by 50 um2 and stays above its line; the output class grew
by 23 um2 with the lead built 3 ps longer than in C19, since the fclk outputs
take the shift hold cells that the lead moves off the inputs. Both stood above
their lines in release 2.0 and remain listed.

The picture of the tree (``make picture-final``, kind ``tree``) is
``runs/chalcocite_fec_36g_tree.png``: cells by depth from the mux, from red at
the mux to blue at the leaves, the pin buffer and the mux as white squares,
the clock gates outlined and the offset pairs in magenta.
