Chalcocite-FEC skew schedule
============================

Both functional clocks are built as balanced trees. The 1.0 GHz product's
schedule holds no intentional offset: every register is clocked at its tree's
mean arrival, within the skew that the tree leaves, and the offsets that the
first plan named were measured against the placed and routed paths and dropped,
for the reasons below. The speed grade's schedule holds two offsets (Speed grade
schedule). Each product's schedule is a file, ``flow/skew_schedule.tsv`` and
``flow/skew_schedule_36g.tsv``, which ``scripts/check_skew.tcl`` compares with
the routed arrivals at the slow corner.

Clock trees
-----------

Each clock mux of ``clock_reset`` (an OA222 cell after synthesis) is the root
of its tree. Placement had pulled both muxes to the west test pins through
``scan_clk``, which is a constant in functional mode, so the tree stage moves
each mux to the middle of its loads before the tree is built. The wire from
the clock pin to the mux is buffered by the tree builder, and the ``scan_clk``
wire to both muxes by the shift-mode hold stage. That stage also puts one
``BUFx2`` buffers on the ``scan_clk`` branch into the earlier tree's mux
until the two trees' means meet in shift. On the 1.0 GHz product of release
2.3 ``scan_clk`` reaches the fclk registers 8.0 ps before the lclk registers,
so no buffer is needed (run C25, on the estimated wires of that stage). The
``scan_clk`` wire is buffered at placement, where ``scan_clk`` is a constant,
with ``BUFx2`` cells in RVT whose output slew reaches 171 to 192 ps, and the
stage does not resize them (open, see the speed grade below).

- Tree buffers are SLVT (``BUFx24`` at the root, ``BUFx12f`` and ``BUFx16f``
  below). Clock wires are estimated on M5, where the tree is routed.
- Each clock gate with more than 24 registers is copied, one copy for each
  cluster of 24 registers, with the same enable and test enable. A single gate
  for 512 registers spread along a port band needed a deep tree of its own
  behind it, and the rest of the tree was padded to match it (lclk arrivals
  up to 640 ps in the first trial).
- The SRAM clock pins are taken off their nets before the tree is built, so
  that the tree builder does not give the macros a tree of their own. Each pin
  then gets a buffer beside the macro, fed from the net that drives the
  nearest leaf buffer, so that the macro is clocked ungated at the depth of
  the registers around it.
- The tree builder builds a tree of its own on the wire from the ``lclk`` pin
  to the mux, two or three buffer stages for one load (61.8 ps on the 1.0 GHz
  product, 63 to 76 ps on the speed grade). After the tree only one buffer
  (``BUFx24``) is kept, moved to the core edge beside the pin, so that it and
  not the pin's weak driver drives the wire of 52 to 70 um to the mux, and the
  mux takes the LVT ``OA222x2``. The whole tree below the mux comes earlier by
  the same time and keeps its balance. The speed grade took this in release
  2.1 (its buffer already stood beside the pin), the 1.0 GHz product in
  release 2.2, where it saved 28 ps (346.6 to 318.4 ps, runs C19 and C21).
- The speed grade's tree is built with a 70 ps skew bound, which gave the
  lower insertion on this tree (328.8 ps at global route, against 352.0 ps at
  50 ps). The 1.0 GHz product keeps 50 ps, which gave 319.3 ps against 321.1
  ps at 70 ps (runs B2 and B3).
- The port register bands of placement are regions, and the legalizer keeps
  every cell that is not in a region's group out of it. The bands are dropped
  before the tree, once the port registers have their places, or tree
  buffers and clock gate copies in the north band were pushed far along it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - how it is measured
   * - lclk insertion
     - at most 350 ps
     - mean arrival over the lclk registers, from the ``lclk`` pin
   * - lclk skew outside the offsets
     - at most 80 ps
     - largest minus smallest arrival over the lclk registers
   * - each scheduled offset
     - within 15 ps of its target
     - arrival minus the clock's mean arrival, for every register it names

Arrivals are taken at the slow corner on extracted wires, as the midpoint of
the early and late arrival, which takes the 5% derates off. Clock gates and
SRAM clock pins are not registers for these figures, as in the port budgets.

Planned offsets
---------------

.. list-table::
   :header-rows: 1

   * - registers
     - planned
     - path it was to serve
     - decision
   * - fclk output port registers (``u_ha_pipe.out_data``,
       ``u_fab_egress.fab_rx_*``)
     - 80 to 100 ps early
     - register to ``ha_out_data`` and ``fab_rx_*`` with 500 and 455 ps
       outside the block
     - not built, see below
   * - pass-through input registers (``u_ha_pipe.first_stage``, 576)
     - early, sized at FF in shift (release 1.1)
     - ``ha_in_data`` to ``first_stage``, which needs two hold delay cells
       per bit in shift at FF
     - tried and not built, see below
   * - replay ring SRAM clock pins
     - early, only if needed
     - ring read data to the T0 registers of ``tx_pipe``
     - not built: every T0 register has at least 70.8 ps of setup slack at
       the slow corner (run F5, an estimate on the SRAMs' typical-only views)

The port budgets count from the mean clock arrival of the registers, as the
constraints state them with ``at_mean_arrival``. The fclk insertion therefore
falls out of the output budget, and the path to an output port holds only
clock to output, the output buffer and the pin wire. On the release 1.0 layout
with no offset, ``ha_out_data`` has 75.4 ps and ``fab_rx_*`` 114.9 ps of setup
slack at the slow corner (run F5). An early offset would instead have cost
each of the 1,090 output paths hold time against the same reference at the
fast corner, where the output hold budget is 0, and it would have taken 80 to
100 ps from the pass-through path from ``first_stage`` to ``out_data``, which
crosses the block from west to east. The sign-off clocks check holds port
registers to 5% of the period or 30 ps of the mean unless an offset is listed,
so no ``[[timing.offset]]`` entry is needed.

The early offset on ``first_stage`` was tried on the release 1.1 flow as a tap
higher in the tree: each leaf buffer that drives ``first_stage`` registers got
a copy fed one level (trial H9) or two levels (H10) nearer the root, and the
``first_stage`` registers moved to the copies. The registers then sat 15.1 ps
and 20.8 ps before the fclk mean at SS (9.7 and 11.5 ps at FF). Each
pass-through input needs two delay cells of about 28 ps at FF, so an offset of
that size frees a cell only where an input had as much in hand, and the
``ha_in_data`` cells fell only from 1,204 to 1,167 and 1,028. A deeper tap
would cross half the block from the tree's root to the west edge. The offset
was not built, and the hold cells stay within their limit without it (Hold
repair, Release 1.1).

Further offsets
---------------

No placed or routed path called for one. On the release 1.1 layout the worst
setup slack at the slow corner is +25.3 ps on lclk and +63.0 ps on fclk (run
F7), so no register borrows time from its neighbour:

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup at SS
     - path
   * - lclk
     - +25.3 ps
     - ``u_rx_front.beat_data[151]`` to ``u_rs_decoder.s1[17]``, a syndrome
       sum of the decoder
   * - fclk
     - +63.0 ps
     - input ``ha_in_data[406]`` to ``u_ha_pipe.first_stage[406]``, through
       its hold delay cells

A future offset is added as a line of ``flow/skew_schedule.tsv`` (clock,
register pattern, offset in ps, reason), built with
``insert_buffer -load_pins`` on its leaf nets after the tree, and listed under
``[[timing.offset]]`` when it moves a port register.

Speed grade schedule
--------------------

The speed grade loses 111 ps on every lclk path and 109 ps on every fclk path,
so its schedule (``flow/skew_schedule_36g.tsv``) was planned from the placed
paths and then held against the routed ones. The two offsets are built in
different ways.

- The verdict capture is not asked of the tree. Asked of it as a latency, it
  lifted the whole lclk tree by 34 ps (mean 390.3 ps against 356.7 ps without
  it, on one placed database). After the tree, the verdict registers that
  share a tree net are moved behind a pair of cells of their own (12 pairs),
  fed from the input of the leaf buffer that drove them, or from the clock
  gate where one does. Each pair is sized at the tree stage and again at
  global route, from buffers and delay cells, so that its registers' mean
  arrival lands 35 ps (1 ps aim) after the mean of the unmoved lclk
  registers.
- The fclk input capture stands as an ideal latency from placement on, and
  the tree builds it as skew, asked 8 ps larger than planned, since the tree
  builds an early offset short on the routed wires.

The 1.0 GHz product's routed paths call for no offset, and its schedule stays
empty.

.. list-table::
   :header-rows: 1

   * - registers
     - plan and build
     - path and reason
     - cost on both sides, routed (run C20, the flow's figures)
   * - verdict capture: ``u_link_rx`` and the monitor's ``count_corrected``
       and ``count_failed`` (62)
     - 35 ps late; built within 2.1 ps of it at SS at every register,
       counted from the mean of the unmoved lclk registers (tolerance 15)
     - the verdict into the link state, ack, NAK number and monitor flags is
       the deepest receive stage, which may take no cycle, and it lies in the
       28 um strip under the ring, whose placement moved it by 70 ps between
       two runs of the trial
     - verdict stage +63.4 ps at SS with the offset built; paths
       out of the group +60.8 ps at SS; hold into the group +14.9 ps and out of
       it +9.1 ps at FF, the same in shift
   * - fclk input capture: ``u_ha_pipe.first_stage`` and
       ``u_fab_egress.credit_in`` (577)
     - 40 ps early; built within 10.4 ps of it at every register
     - ``ha_in_data`` and ``fab_rx_credit`` into their first registers. In
       scan shift the inputs count from the mean ``scan_clk`` arrival, with
       0 ps of minimum delay and no common clock path credited, and they need
       about 45 ps more hold at FF than the port path gives. Delay cells for
       all of it would cost setup that the 300 and 345 ps left of the 800 ps
       period cannot carry
     - ``ha_in_data`` setup +20.9 ps at SS; hold +22.2 ps at FF and +9.3 ps
       in shift; ``first_stage`` to ``out_data`` +102.5 ps setup at SS, and
       the first stage's worst hold +20.0 ps at FF
   * - ``u_ha_pipe.out_data``, ``u_fab_egress.fab_rx_*``
     - not moved
     - the output paths met setup and hold without an offset
     - none
   * - replay ring SRAM clock pins
     - not moved
     - the ring's read path into T0 met setup on the routed layout (an
       estimate on the SRAMs' typical-only views)
     - none
   * - syndrome and CRC stages
     - not moved
     - syndromes +72.7 ps and CRC +43.0 ps at SS with no offset
     - none

Two steps outside the schedule shape the speed grade's shift mode. In scan
shift the fclk registers see ``scan_clk`` 13 ps before the lclk registers
(``scan_fclk_lead``), so that the pass-through inputs gain shift hold. The
functional mode is untouched by it, since the balance buffers stand on the
``scan_clk`` input of the clock mux. Release 2.1 asked 27 ps against the flow's
``ha_out_data`` figure, which counted the outputs' port delays apart from
sign-off; with the port delays counted as sign-off counts them no output needs
a hold cell at any lead from 13 to 34 ps, and 13 ps gave the smallest input
hold class (runs L13 to L34 in runs/release_2_2.rst). The hold stage puts
three buffers on the lclk mux's ``scan_clk`` input, each about 15 ps, and
gives the last one the size that lands nearest the asked lead (``BUFx6f``,
15.9 ps at that stage, runs L13 and C22). On the release 2.3 layout (C28) the
fclk registers start 22.8 ps after the lclk registers. The first buffer, which
takes the lclk mux's pins off a ``scan_clk`` buffer with a 192 ps slew, moves
the lclk registers 129 ps earlier, and after the limit of eight buffers the
fclk registers see ``scan_clk`` about 35 ps after the lclk registers. The
lead is therefore not built on this layout, and the ``ha_in_data`` inputs take
the shift hold in delay cells (runs/release_2_3.rst).

The fclk capture's early offset is built by clocking the rest of fclk later.
Measured on one placed database at global route, it cost lclk 7.8 ps of mean
insertion while the verdict offset was asked of the tree (398.1 ps against
390.3 ps) and 0.7 ps once it was not (357.4 ps against 356.7 ps), so it is kept
at 40 ps.

Each built offset is checked against routed arrivals within 15 ps at SS, and
the fclk one is listed under ``[[timing.offset]]`` since it moves port
registers. Offsets count from the mean of the clock's registers that the
schedule does not move, which is what the tree builds them against.

Routed figures
--------------

On the release 2.3 layouts, ``scripts/check_skew.tcl`` gives for the 1.0 GHz
product (run C25):

.. code-block:: text

   check_skew lclk skew pass: 55.0 ps, limit 80.0 (12627 registers from 280.7 to 335.8 ps, mean 291.4 ps)
   check_skew lclk insertion pass: mean 291.4 ps, limit 350.0
   check_skew fclk: 30.8 ps of skew (1755 registers from 315.0 to 345.7 ps, mean 324.8 ps)
   check_skew lclk port registers pass: 1605 registers, worst +22.9 ps from the mean of all (u_tx_ingress.unit_beat[0]$_DFFE_PP_/CLK), bound 50.0
   check_skew fclk port registers pass: 1671 registers, worst +20.9 ps from the mean of all (u_fab_egress.fab_rx_data[511]$_DFF_P_/CLK), bound 45.5

and for the speed grade (run C28):

.. code-block:: text

   check_skew offset u_link_rx.* u_err_monitor.count_corrected* u_err_monitor.count_failed* pass: 62 registers at +35 ps from the lclk mean, worst +7.5 ps off, tolerance 15
   check_skew offset u_ha_pipe.first_stage* u_fab_egress.credit_in* pass: 577 registers at -40 ps from the fclk mean, worst -12.4 ps off, tolerance 15
   check_skew lclk skew pass: 30.2 ps, limit 80.0 (12577 registers from 330.8 to 361.0 ps, mean 342.5 ps)
   check_skew lclk insertion pass: mean 342.5 ps, limit 350.0
   check_skew fclk: 56.6 ps of skew (1178 registers from 346.3 to 402.8 ps, mean 376.3 ps)
   check_skew lclk port registers pass: 1608 registers, worst -10.4 ps from the mean of all (u_tx_ingress.in_data[205]$_DFF_P_/CLK), bound 44.4
   check_skew fclk port registers pass: 1091 registers, worst +23.3 ps from the mean of all (u_ha_pipe.out_data[301]$_DFF_P_/CLK), bound 40.0

Release 2.2 had a mean lclk insertion of 318.4 ps on the 1.0 GHz product
(C21) and 326.0 ps on the speed grade (C22), with the speed grade's offsets
2.3 and 9.1 ps off their plan.

Release 2.1 had a mean lclk insertion of 346.6 ps on the 1.0 GHz product
(C19) and 325.8 ps on the speed grade (C20), with the speed grade's offsets
2.1 and 10.4 ps off their plan.

Release 2.0's speed grade layout (run C19) had the verdict offset 14.7 ps off
and a mean lclk insertion of 394.1 ps.

The release 1.1 layout (run F7) had 28.9 ps of lclk skew around a 329.6 ps
mean, and 16.4 ps of fclk skew around 311.6 ps.

The script writes the extracted wires to a SPEF and reads them back, so the
figures above include the wires. Before that fix its extraction never reached
the timer, and on the F2 layout it reported an lclk mean of 226.7 ps without
the clock wires.

Check
-----

``make check-layout`` runs ``scripts/check_skew.tcl`` on the final layout with
the product's schedule. It fails on any offset more than 15 ps from its target,
on lclk skew over 80 ps and on lclk insertion over 350 ps, on a register of a
port path that the schedule does not move and that lies more than 5% of its
clock's period from the mean of all the clock's registers, and on a schedule
line that names no register. ``make check-layout-cases`` runs it on
``tests/cases/skew_schedule_unbuilt_offset.tsv``, which asks for the planned
early offset on ``out_data``, and requires it to fail.
