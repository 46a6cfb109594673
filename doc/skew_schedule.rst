Chalcocite-FEC skew schedule
============================

Both functional clocks are built as balanced trees. The schedule in this
layout holds no intentional offset: every register of lclk and every register
of fclk is clocked at its tree's mean arrival, within the skew that the tree
leaves. The offsets that the plan named were measured against the placed and
routed paths and dropped, for the reasons below. The schedule itself is the
file ``flow/skew_schedule.tsv``, which ``scripts/check_skew.tcl`` compares with
the routed arrivals at the slow corner.

Clock trees
-----------

Each clock mux of ``clock_reset`` (an OA222 cell after synthesis) is the root
of its tree. Placement had pulled both muxes to the west test pins through
``scan_clk``, which is a constant in functional mode, so the tree stage moves
each mux to the middle of its loads before the tree is built. The wire from
the clock pin to the mux is buffered by the tree builder, and the ``scan_clk``
wire to both muxes by the shift-mode hold stage. That stage also puts one
``BUFx2`` on the ``scan_clk`` branch into the fclk mux, since in shift
``scan_clk`` reaches the fclk registers 32.0 ps before the lclk registers
without it. With it the fclk registers see ``scan_clk`` 2.5 ps after the lclk
registers (release 1.1 layout, on the estimated wires of that stage).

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

Speed grade plan
----------------

The speed grade loses 111 ps on every lclk path and 109 ps on every fclk path,
so the schedule is planned again for it, and each offset is costed on both
sides of the registers it moves before it is built. An early register takes
setup from the paths into it and gives setup to the paths out of it, and hold
moves the other way. One offset is planned from the placed paths and counted at placement: the
flow reads the product's schedule (``flow/skew_schedule_36g.tsv``) and takes
each line as an ideal latency on its registers until the tree is built. The
other rows are for the routed layout, where the hold cells and the tree's
skew come in.

.. list-table::
   :header-rows: 1

   * - registers
     - plan
     - path and reason
     - cost at FF and in shift
   * - verdict capture: the registers of ``u_link_rx`` and the monitor's
       ``count_corrected`` and ``count_failed`` (62)
     - 35 ps late, listed in ``flow/skew_schedule_36g.tsv`` and taken at
       placement
     - the flit verdict into the link state, ack, NAK number and the
       monitor's flags is the deepest receive stage (16 cells) and no
       receive stage may take a cycle; it failed by 63.2 ps at placement
       before the offset
     - the worst path out of the group (``rx_ack_seq`` into the T0 CRC
       partial sums) had 35.6 ps of setup at SS, and the worst functional
       hold into it 44.4 ps at FF (``header_decoded`` into ``far_nak_num``),
       both with ideal clocks; a scan link into the group had 19.8 ps of
       hold at FF and needs a delay cell or a restitch
   * - ``u_ha_pipe.first_stage`` (576)
     - early, sized at FF in shift so that the ``ha_in_data`` hold cells come
       off; fclk has no insertion limit, so it may be built by clocking the
       rest of fclk later
     - ``ha_in_data`` to ``first_stage``, which at 909 ps carried 185.9 ps of
       shift hold cells at SS and at 800 ps would fall to about -33 ps with
       them; ``first_stage`` to ``out_data`` crosses 322 um and gains setup
     - setup of ``ha_in_data`` at SS falls by the offset against 273 ps
       inside the block and about 40 ps of pin wire; hold of ``first_stage``
       to ``out_data`` falls by the offset against a path that crosses the
       block
   * - ``u_ha_pipe.out_data``, ``u_fab_egress.fab_rx_*``
     - on the mean or early, never late, and early only where an output path
       needs it
     - register to ``ha_out_data`` (273 ps inside the block) and
       ``fab_rx_*`` (318 ps)
     - each early ps is a ps of output hold at FF, where the budget is 0, so
       the output hold cells that it adds are counted with it
   * - replay ring SRAM clock pins
     - early only for the read path into T0, and only once the write side is
       fixed in the RTL
     - ring read data to the T0 registers of ``tx_pipe``
     - an early macro clock takes setup from the ring's write data and
       address and adds hold at the T0 registers; if the two slacks together
       stay below zero, the read data gets a register after the ring instead
       (the replay latency's spare cycle, Latency and spare cycles in the plan)
   * - syndrome and CRC stages (``u_rx_front.beat_data``,
       ``u_rs_decoder``, ``u_crc_check``)
     - launch or capture moved only where a stage has slack on one side
     - the syndrome sums and the CRC trees, the longest receive logic
     - an early ``beat_data`` takes setup from the PHY input path (508.9 ps
       inside the block) and hold from the receive logic

Each offset that is built gets its registers, path, reason and method in
``flow/skew_schedule.tsv`` of its product, is checked against routed arrivals
within 15 ps at SS, and is listed under ``[[timing.offset]]`` where it moves a
port register. lclk insertion stays at most 350 ps, so an lclk offset is a tap
nearer the root, never a delay of the rest of lclk.

Routed figures
--------------

On the release 1.1 layout, which run F7 judged (Sign-off runs, F7),
``scripts/check_skew.tcl`` gives:

.. code-block:: text

   check_skew lclk skew pass: 28.9 ps, limit 80.0 (12085 registers from 314.7 to 343.6 ps, mean 329.6 ps)
   check_skew lclk insertion pass: mean 329.6 ps, limit 350.0
   check_skew fclk: 16.4 ps of skew (1755 registers from 307.1 to 323.5 ps, mean 311.6 ps)

Release 1.0 (run F5) had 26.7 ps of lclk skew around a 327.9 ps mean, and
17.1 ps of fclk skew around 310.7 ps.

The script writes the extracted wires to a SPEF and reads them back, so the
figures above include the wires. Before that fix its extraction never reached
the timer, and on the F2 layout it reported an lclk mean of 226.7 ps without
the clock wires.

Check
-----

``make check-layout`` runs ``scripts/check_skew.tcl`` on the final layout.
It fails on any offset more than 15 ps from its target, on lclk skew over
80 ps and on lclk insertion over 350 ps, and on a schedule line that names no
register. ``make check-layout-cases`` runs it on
``tests/cases/skew_schedule_unbuilt_offset.tsv``, which asks for the planned
early offset on ``out_data``, and requires it to fail.
