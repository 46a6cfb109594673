Chalcocite-FEC integration
==========================

Chalcocite-FEC is taken into the chip as a hard macro of 308.718 x 156.6 um
(48,345 um2) in ASAP7. It runs on two asynchronous clocks, ``lclk`` from the
PHY at 1.0 GHz and ``fclk`` from the fabric at 1.1 GHz, plus ``scan_clk`` for
scan shift. The ports and their protocols are in the interface note
(Chalcocite-FEC interface), and the floorplan, grid and clock trees are
derived in the plan (Chalcocite-FEC design plan, Floorplan and Clock trees).
This note collects what the top level must match.

Figures come from the release 1.1 layout (run F7), which ``make signoff``
builds, judges with the sign-off command and checks with the views and the
project's own checks (Sign-off runs, F7 and F8), unless they name the release
1.2 layout (runs F10 and F11). Releases 1.1, 1.2 and 1.3 keep the outline,
pins, macros, grid and clocking of release 1.0, and what changed for the top
level is listed under The change of release 1.3, Changes in release 1.2 and
Changes in release 1.1. Everything that passes
through an SRAM rests on the macros' typical-only Liberty views and is an
estimate.

Products of release 2.0
-----------------------

Release 2.0 is two hard macros of one RTL. The 1.0 GHz product
``chalcocite_fec`` keeps the outline, pins, macros, grid and clocking of the
releases before it, and the sections below give its figures. The 36 GT/s
speed grade ``chalcocite_fec_36g`` differs in what this table lists and is
the same in everything else: port names, order and protocols, the edge of
each interface, scan, resets, the supply pins and the routing layers.

.. list-table::
   :header-rows: 1

   * - item
     - ``chalcocite_fec``
     - ``chalcocite_fec_36g``
   * - ``lclk``, ``fclk`` periods
     - 1000 ps, 909 ps
     - 888.89 ps, 800 ps
   * - replay ring, timer reset value
     - 128 flits in 8 macros, 768 cycles
     - 192 flits in 12 macros, 1152 cycles
   * - outline
     - 308.718 x 156.6 um (48,345 um2)
     - 342.738 x 173.61 um (59,503 um2)
   * - macros
     - 18: the ring and receive buffer in rows, the error log beside them
     - 22: the ring in one row, the receive buffer and error log in a row
       under the north band at the west end
   * - pins
     - views/chalcocite_fec.pins.txt
     - views/chalcocite_fec_36g.pins.txt: the west stretches of the 1.0 GHz
       product, the east ones as far from the east edge
   * - skew schedule
     - no offset
     - verdict capture 35 ps late, fclk input capture early (Chalcocite-FEC
       skew schedule, Speed grade schedule)
   * - lclk insertion, mean at SS (run C25 for the 1.0 GHz product, C28 for
       the speed grade)
     - 291.4 ps (318.4 ps in release 2.2)
     - 342.5 ps (326.0 ps in release 2.2)
   * - lclk skew at SS (same runs)
     - 55.0 ps
     - 30.2 ps outside the offsets
   * - scan shift
     - fclk registers 8.0 ps before the lclk registers as the hold stage
       built it, with no balance buffer (run C25)
     - 13 ps asked; fclk registers about 35 ps after the lclk registers as
       the hold stage built it (run C28, see Change of both products in
       release 2.3)

The two products' lclk trees now differ by 51.1 ps of mean insertion, and a
PHY balanced to either must allow for its own figure. Their timing models carry
the tree delay.

Change of both products in release 2.3
--------------------------------------

Release 2.3 changes the transmit header of both products: announce is 1 only
while both votes are bypass in the cycle that builds the header, and
``bypass_sequence`` is 0 whenever announce is 0 (Chalcocite-FEC design plan,
Mode votes and bypass). The ``STATUS`` announcing bit follows the same two
votes. Both products were laid out again from the new netlist. For the top
level:

- Outline, macros, pins, pin shapes, pin order, grid and the skew schedule's
  plan are unchanged. The LEF abstracts were rebuilt, and their obstruction
  shapes inside the 2 um edge band differ.
- The mean lclk insertion at SS is 291.4 ps on the 1.0 GHz product (run
  C25) and 342.5 ps on the speed grade (run C28).
- In scan shift the speed grade's fclk registers see ``scan_clk`` about 35 ps
  after its lclk registers, not 13 ps before as planned; the 1.0 GHz
  product's trees stay within 8 ps. Shift timing is signed off on the layout
  as built.
- The Liberty models keep their ports and arcs. The scan chains keep their
  ports, clocks and lengths, in the order of
  ``build/PRODUCT/flow/scan_chains_tree.txt`` of the release build.

Change of both products in release 2.2
--------------------------------------

Release 2.2 rebuilds both products with the flow's port timing counted as
sign-off counts it and the 1.0 GHz product's lclk tree on the release 2.1
method. RTL, outline, pins, pin order, macros, grid and the skew schedule's
plan are unchanged. For the top level:

- The 1.0 GHz product's mean lclk insertion at SS falls from 346.6 ps to
  318.4 ps (run C21): the wire from the ``lclk`` pin to the clock mux keeps one
  buffer, beside the pin. The speed grade's stays at 326.0 ps (run C22).
- The speed grade's scan-shift lead of the fclk registers is 13 ps (27 ps in
  release 2.1).
- The LEF abstracts of both products were rebuilt. Their pins, the pin shapes
  and the pin order are unchanged; obstruction shapes inside the 2 um edge
  band differ where the block's own wires near the pins moved.
- The Liberty models keep their ports and arcs, with the lclk tree delay and
  the values of the ports moved by the rebuilt layouts.
- The scan chains keep their ports, clocks and lengths, in the order of
  ``build/PRODUCT/flow/scan_chains_tree.txt`` of the release build.

Change of the speed grade in release 2.1
----------------------------------------

Release 2.1 rebuilds the speed grade's lclk tree and nothing else: the RTL,
outline, pins, pin order, macros, grid and skew schedule's plan are those of
release 2.0, and the 1.0 GHz product is as released in 2.0. For the top level:

- The mean lclk insertion at SS falls from 394.1 ps to 325.8 ps (run C20),
  since the wire from the ``lclk`` pin to the clock mux keeps only the pin's
  buffer and the verdict offset is built by cells of its own, not by the
  whole tree (Chalcocite-FEC skew schedule).
- The LEF abstract was rebuilt. Its pins, their shapes and the pin order are
  unchanged; obstruction shapes inside the 2 um edge band differ where the
  block's own wires near the pins moved.
- The Liberty models keep their ports and arcs, with the lclk tree delay and
  the values of the lclk ports moved by the shorter tree.
- The scan chains keep their ports, clocks and lengths, in the order of
  ``build/chalcocite_fec_36g/flow/scan_chains_tree.txt`` of the release build.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - insertion, mean at SS
     - skew at SS
     - target
   * - ``lclk``
     - south, M5, x = 103.0 um
     - 1000 ps
     - 327.9 ps (315.0 to 341.7 ps)
     - 26.7 ps
     - insertion at most 350 ps, to balance with the PHY, skew at most 80 ps
   * - ``fclk``
     - north, M5, x = 103.0 um
     - 909 ps
     - 310.7 ps (307.0 to 324.0 ps)
     - 17.1 ps
     - none
   * - ``scan_clk``
     - west, M4, y = 2.94 um
     - 10 ns
     - through both trees
     -
     - none

Insertion is the mean arrival over the clock's registers from its pin, taken as
the midpoint of the early and late arrival. ``scripts/check_skew.tcl`` measured
it in run F7 on the extracted wires, which it writes to a SPEF and reads
back. The sign-off clocks check of run F7 gives the mean arrival over each
clock's registers at each corner:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``lclk``
     - 329.7 ps
     - 254.2 ps
     - 214.9 ps
   * - ``fclk``
     - 313.7 ps
     - 245.5 ps
     - 210.0 ps

The timing models of the release 1.1 layout carry the tree delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` (lclk 280.6 to 330.7 ps
for a rising edge at SS at zero clock slew), and these are the figures to
balance the PHY against. The lclk insertion has about 20 ps left below the
350 ps target.

In functional mode ``test_mode``, ``scan_en`` and ``scan_clk`` must be held
at 0. With ``test_mode`` at 1 the clock muxes at the tree roots take
``scan_clk`` in place of ``lclk`` and ``fclk``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - time outside the block, input and output
     - least time outside (hold)
   * - ``phy_rx_*``, ``phy_tx_*``
     - ``lclk``
     - 350 ps
     - 0 ps
   * - ``pl_tx_*``, ``pl_cfg_*``
     - ``lclk``
     - 450 ps
     - 0 ps
   * - ``fab_rx_*``
     - ``fclk``
     - 455 ps
     - 0 ps
   * - ``ha_in_data``, ``ha_out_data``
     - ``fclk``
     - 500 ps
     - 0 ps
   * - ``scan_in``, ``scan_out`` 0 to 13 (functional mode)
     - ``lclk``
     - 200 ps
     - 0 ps
   * - ``scan_in``, ``scan_out`` 14 and 15 (functional mode)
     - ``fclk``
     - 182 ps
     - 0 ps
   * - every port in scan shift
     - ``scan_clk``
     - 2 ns (20% of the period)
     - 0 ps
   * - ``lrst_n``, ``frst_n``
     - none
     - 500 ps on the wire from the pin
     - not checked

Each budget counts from the clock's mean arrival over the block's registers,
not from the clock pin. The block holds every port register within 5% of the
period of that mean (run F7: 15.3 ps on lclk, 7.8 ps on fclk, at SS). An
input must therefore arrive at its pin no later than the budget after the
clock edge reaches the block's registers, and an output may be taken up to the
budget after it. The sign-off constraints find the reference with
``at_mean_arrival``. In the hand-off SDC each reference is written out as the
clock pin of the register nearest the mean at SS (``-reference_pin``), so a
top-level session needs no part of the block's flow. The register chosen at SS
need not be the one nearest the mean at FF.

The block's own constraints drive every input through a ``BUFx4_ASAP7_75t_R``
and load every output with 10 fF. The timing models leave the driver out,
since the top level puts its own in front of each pin.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - active
     - shortest pulse
     - notes
   * - ``lrst_n``
     - ``lclk``
     - low, asynchronous at the pin
     - 32 lclk cycles (32 ns)
     - ``pl_tx_ready``, ``pl_cfg_ready``, ``pl_cfg_rsp_valid`` and
       ``phy_tx_valid`` fall with the pin
   * - ``frst_n``
     - ``fclk``
     - low, asynchronous at the pin
     - 32 lclk cycles (32 ns)
     - ``fab_rx_valid`` falls with the pin. Credit pulses are counted from
       fclk edge 5 after the pin rises, or from edge 6 for a pin edge within
       30 ps of a clock edge, and earlier ones are dropped

Each reset is released on its own clock by two-flop synchronizers inside the
block, so the top level need not release it on a clock edge. The shortest
pulse covers both domains' synchronizers and the receive buffer's halt
handshake (Chalcocite-FEC design plan, Resets).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, west to east or south to north
   * - south
     - M5
     - ``phy_rx_*`` (15.6 to 89.4 um), ``lclk`` and ``lrst_n``, ``phy_tx_*``
       (111.3 to 283.7 um)
   * - north
     - M5
     - ``fab_rx_*`` (15.5 to 89.5 um), ``fclk`` and ``frst_n``, ``pl_cfg_*``
       and ``pl_tx_*`` (113.8 to 281.1 um)
   * - west
     - M4
     - ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
       (2.9 to 11.1 um), ``ha_in_data`` (22.1 to 132.5 um)
   * - east
     - M4
     - ``ha_out_data`` (22.1 to 132.5 um)

The pin order file (``views/chalcocite_fec.pins.txt``) gives every pin with
its side, layer, position, direction, kind and clock. ``ha_in_data[i]`` and
``ha_out_data[i]`` sit at the same height, so the pass-through can be lined up
with its neighbours on both sides.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide, running the height of
the core (y = 2.15 to 154.45 um). There are 28 of each net, 10.8 um apart.

.. list-table::
   :header-rows: 1

   * - net
     - strap centres (um)
     - static drop in the block, run F7
   * - ``VDD``
     - x = 11.56 + 10.8 k, k = 0 to 27
     - 14.6 mV (2.08%), at the receive buffer (lane 2)
   * - ``VSS``
     - x = 6.16 + 10.8 k, k = 0 to 27
     - 12.2 mV (1.74%), at the receive buffer (lane 4)

The drop was found with every M9 strap held at the supply along its whole
length, so the top grid should meet each strap along its length, not only at
its ends. The block draws 198.9 mW at TT on the bench workload (run F7), about
284 mA at 0.7 V, of which the 18 macros take 129.3 mW (199.5 mW in release 1.0).

The specification's 3% is per rail and counts from the supply to each cell.
In a hierarchy the drops of the levels add, so the top grid may lose no more
than the rest at the block's straps: 6.4 mV (0.92%) on VDD and 8.8 mV (1.26%)
on VSS if the chip keeps the same 3%. The macro loads come from typical-only
Liberty views plus the specification's 3 mW a macro, so the block's figures
are estimates.

Routing over the block
----------------------

The block routes signals and clocks on M1 to M7. M8 (0.544 um straps) and M9
(1.6 um straps) carry only its supply grid, both at 10.8 um per net. The LEF
abstract closes M1 to M8 over the block except a 2 um band along the edge,
where the block's own shapes are kept around the pins. Top-level signals may
cross the block only on M9 between the straps. The gap between neighbouring
VDD and VSS straps is 3.8 um, and at the 1.0 um spacing that M9 asks beside
wide metal about a third of the M9 tracks over the block stay free.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - tree in shift
     - ports
   * - 0 to 12
     - 863 each
     - ``lclk``
     - ``scan_in[0..12]``, ``scan_out[0..12]``
   * - 13
     - 854
     - ``lclk``
     - ``scan_in[13]``, ``scan_out[13]``
   * - 14
     - 873
     - ``fclk``
     - ``scan_in[14]``, ``scan_out[14]``
   * - 15
     - 872
     - ``fclk``
     - ``scan_in[15]``, ``scan_out[15]``

The chains hold 13,818 flops, every register but the four reset-synchronizer
flops, and each chain stays within one clock domain. In shift ``test_mode``
and ``scan_en`` are 1 and ``scan_clk`` (100 MHz) clocks both trees through the
clock muxes. ``scan_en`` is also the test enable of every clock gate, so the
gates are open during shift. ``test_mode`` is static and is not timed.
Each link runs from ``QN`` of one flop to ``SI`` of the next, so a bit is
inverted at every flop it passes. No chain ends on the first stage of a
synchronizer. The chains are stitched again after the clock tree, in the
order of the tree, and keep the lengths above; the tree stage writes the chain
order of the final netlist to ``build/PRODUCT/flow/scan_chains_tree.txt``. On the final
netlist of run F8 the scan shift check passed on all 16 chains (13,818 flops,
14,262 bits compared).

Skew schedule
-------------

The schedule holds no intentional offset. Every register is clocked at its
tree's mean arrival, within the skew above, and the planned early offsets on
the fclk output registers were dropped (Chalcocite-FEC skew schedule, Planned
offsets). The top level therefore needs no per-port clock correction beyond
the reference described under Port budgets. The views carry the schedule file
and the routed arrivals that ``scripts/check_skew.tcl`` printed.

Views
-----

``make views`` writes every view from the routed database into
``build/PRODUCT/views`` and reads each SDC back in a plain session. The LEF abstract
and the pin order are also committed under ``views/``. How each is made and
what its arcs contain is in the views note (Chalcocite-FEC hand-off views).

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - checked by
   * - GDS
     - copy of the flow's merged ``final.gds``
     - sign-off DRC and LVS (run F7)
   * - LEF abstract
     - ``flow/views_layout.tcl``
     - committed copy, rebuilt by sign-off
   * - Liberty at SS and FF
     - ``flow/views_model.tcl``, one session a corner
     - ``make check-views`` against flat timing, 3,279 ports within 2 ps
       (release 1.1 layout: worst +0.93 ps at SS, +0.52 ps at FF), and a damaged model
       that must fail
   * - netlist without fill
     - ``flow/views_layout.tcl``
     -
   * - SPEF, one extraction for both RC corners
     - ``flow/views_layout.tcl``
     -
   * - SDC for ``func`` and ``shift``
     - ``flow/views_sdc.tcl``
     - read back on the netlist and SPEF by ``flow/views_readback.tcl``
       (release 1.1 layout: func setup +8.4 ps, shift setup +93.1 ps at SS)
   * - pin order
     - ``flow/views_layout.tcl``
     - committed copy
   * - skew schedule and arrivals
     - copies, ``scripts/check_skew.tcl``
     -

The change of release 1.3
-------------------------

Release 1.3, made in metal on the release 1.2 base, lets software clear each
counter by a configuration write (interface note, Counter clear). Its sign-off
runs are F13 to F16 (runs/counter_clear_eco.rst and Sign-off runs). Its
slacks, clock arrivals, power and IR drop in sign-off are those of release 1.2
within 0.1 ps, and its timing models match its flat timing as the base's do
(worst +1.02 ps SS and +0.83 ps FF, ``make check-views`` on the views of the
change built by F14). For the top level:

- The seven counters become clear-on-write (access ``rc``): a write to a
  counter's address answers with the count up to the edge that took the beat
  and clears the counter two edges later. Every other register is as before.
- The LEF abstract holds the same shapes written in another order
  (``views/eco/`` at commit 8d34dc1), and the pin order is unchanged. The GDS, netlist and SPEF
  change only in the wiring below M8: the cells and fill stay, and the
  sign-off frozen check holds M8 and M9.
- Seven spare flops now hold the decoded clears on four lclk leaves. They are
  not in any scan chain, so the chains keep their length and order.

Changes in release 1.2
----------------------

Release 1.2 is the RTL, outline, pins, macros and power grid of release 1.1
with 2,485 spare cells in the base layers (1.93% beside the other standard
cells, the plan's Spare cells), so that a later logic fix can be made in metal
alone. For the top level:

- The LEF abstract was rebuilt. Its pins, their shapes and the pin order are
  unchanged; obstruction shapes inside the 2 um edge band differ where the
  block's own wires near the pins moved.
- The Liberty models keep their ports and arcs, with values moved by the new
  placement.
- The scan chains keep their ports, clocks and lengths; the spare flops are in
  no chain and on no clock. The chain order is that of
  ``build/PRODUCT/flow/scan_chains_tree.txt`` of the release build.
- The block's margins at SS are +49.5 ps on lclk (SRAM write data, an
  estimate), +76.1 ps on fclk, and +8.3 ps of hold at FF in both modes.
  Power at TT is 198.8 mW.
- The base layout is exact only when built at 8 threads with the tool
  versions in tools/README.rst (Base build); ``make signoff`` builds it so and
  checks the final DEF's digest.

Changes in release 1.1
----------------------

Release 1.1 is the same RTL, outline, pins, macros and power grid with fewer
hold cells (5,944 against 16,588, 3.86% of the standard-cell area against
8.55%). For the top level:

- The LEF abstract was rebuilt. Its pins, their shapes and the pin order are
  unchanged; the obstruction shapes inside the 2 um edge band differ where the
  block's own wires near the pins moved.
- The Liberty models keep their ports and arcs. Clock-to-output, setup and
  hold values move by the changed port paths, and the lclk tree delay at SS is
  280.6 to 330.7 ps where it was 280.7 to 327.7 ps.
- The scan chains keep their ports, clocks and lengths, but each chain now
  takes its flops in the order of the clock tree. A test program must use the
  chain order of ``build/PRODUCT/flow/scan_chains_tree.txt``.
- The block's hold margin at FF is 8.4 ps in both modes (11.2 ps in shift and
  14.6 ps in functional mode before), and power at TT is 198.9 mW against
  199.5 mW.

Known limits
------------

- The SRAM views are typical only and serve every corner, so slack, clock
  arrivals, power and IR drop through the macros are estimates.
- DRC was judged on the sign-off command's draws of 100 windows each, the
  default and 13 others, which together judged 321 of the die's 496 windows.
  Most of the windows never judged lie over the macro row. The macros are
  black boxes taken from their LEF pins.
- The IR drop is static.
- The timing models drop the 800 ps bounds into the synchronizers, so they
  are tighter than the block on those paths. Clock to output and tree delays
  carry no derate, and the top level must apply its own.
- Hold at FF has 8.4 ps of margin in both modes (run F7), against 11.2 and
  14.6 ps in release 1.0. The flow now repairs hold to its 5 ps margin and no
  further, except at the SRAM inputs, where it keeps 10 ps more.
- Neither the abstract nor the models have been tried in a top-level run.
