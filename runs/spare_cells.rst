Spare cells (release 1.2)
=========================

Release 1.2 puts spare cells into the base layers of the release 1.1 design,
so that a later logic fix can be made in metal alone. The RTL (a1c6aed), the
outline, the macros and their places are those of release 1.1. The spares are
placed by ``flow/spares.tcl`` and described in the design plan (Spare cells).
The figures below come from the final layout of commit f492c49 (final DEF
SHA-256 a76ead49...), measured by ``scripts/spare_report.py`` and
``scripts/hold_causes.py``, and from sign-off run G (``--only
slack,electrical,equiv``) on the same layout.

.. image:: spares.png

Grid groups are magenta and cluster groups cyan, drawn a little larger than
their strips. The cluster at the top middle sits at the command-field
registers of the ingress, the other at the configuration, monitor and link
state registers west of the macro row.

Spares by kind
--------------

.. list-table::
   :header-rows: 1

   * - kind
     - grid
     - cluster
     - all
     - area um2
   * - INVx1
     - 238
     - 44
     - 282
     - 12.3
   * - NAND2x1
     - 119
     - 22
     - 141
     - 12.3
   * - NOR2x1
     - 119
     - 44
     - 163
     - 14.3
   * - AND2x2
     - 119
     - 66
     - 185
     - 16.2
   * - OR2x2
     - 119
     - 22
     - 141
     - 12.3
   * - AO22x1
     - 119
     - 22
     - 141
     - 18.5
   * - OAI22x1
     - 119
     - 22
     - 141
     - 20.6
   * - XOR2x2
     - 119
     - 22
     - 141
     - 22.6
   * - BUFx4
     - 119
     - 44
     - 163
     - 16.6
   * - HB1 to HB4 (each)
     - 119
     - 22
     - 141
     - 8.2, 10.3, 12.3, 14.4
   * - DFFHQNx1
     - 119
     - 22
     - 141
     - 41.1
   * - TIEHI, TIELO (each)
     - 119
     - 22
     - 141
     - 6.2

In all 2,485 cells and 244.4 um2, 1.93% of the other 12,678.5 um2 of standard
cells: the grid 199.5 um2 (1.57%) in 119 of the 200 tiles of 15.2 x 15.2 um,
and the cluster 44.9 um2 in 22 groups (10 at the configuration, monitor and
link state registers, 12 at the command-field registers).

What the counter clear needs
----------------------------

``eco/plan_clear.py`` maps the counter clear of release 1.3 onto this base
netlist: the decode of a write to each counter's address beside the command
registers, a register per counter beside it that holds the decoded write for
one cycle, and the clear joined to each counter's reset and its complement.
On this base it uses 27 AND2, 14 BUFx4, 7 NAND2, 7 DFFHQNx1, 6 NOR2, 4 INV and
1 OR2 (66 cells) and moves 254 pins. The cluster holds 66, 44, 22, 22, 44, 44
and 22 of these kinds, at least twice each.

Distance from the logic to the nearest spare
--------------------------------------------

The largest distance, in um, from any cell of the three units to the nearest
spare of each kind, cell centre to cell centre. Only registers keep their
unit's name in the flat netlist, so they stand for the unit.

.. list-table::
   :header-rows: 1

   * - kind
     - ``cfg_regs``
     - ``err_monitor``
     - ``link_rx``
   * - INV
     - 6.8
     - 5.5
     - 6.7
   * - NAND2
     - 10.2
     - 9.5
     - 9.6
   * - NOR2
     - 6.9
     - 6.0
     - 9.3
   * - AND2
     - 6.5
     - 6.3
     - 9.0
   * - OR2
     - 9.5
     - 8.7
     - 8.7
   * - AO22
     - 9.2
     - 8.4
     - 8.4
   * - OAI22
     - 8.8
     - 7.9
     - 8.0
   * - XOR2
     - 8.4
     - 8.1
     - 7.7
   * - BUFx4
     - 6.6
     - 8.5
     - 8.0
   * - HB1, HB2, HB3, HB4
     - 7.9, 7.8, 7.6, 7.4
     - 8.7, 8.7, 8.8, 8.9
     - 8.2, 8.3, 8.5, 8.8
   * - DFFHQNx1
     - 7.0
     - 9.6
     - 8.8
   * - TIEHI, TIELO
     - 8.7, 8.8
     - 9.7, 9.5
     - 10.5, 10.5

Spare record
------------

Place writes every spare with its master, place, orientation, status,
don't-touch flag and the net on each pin to ``spares_placed.txt``; the final
stage writes the same and failed the stage on any difference. On this layout
both lists hold the same 2,485 lines:

.. code-block:: text

   spares: 2485 cells, digest 221d69b0b733a078...
   spares: all 2485 as placed

``make check-spares`` does the same on the final database, and
``check-spares-case`` moves one spare and cuts another from its tie net, and
fails with ``spares: 2 differ from placement and 2 are gone``.

How the spares moved the placement
----------------------------------

The lclk margin of release 1.1 came from the global-route repair, not from the
placement. That repair ran with the 5 ps setup margin, so a placement that left
setup below it came out a little above it after repair, and routed wires took
up to 15 ps more. Release 1.1's setup before repair was +5.6 ps against +40.7
ps in trial H8, and its sign-off lclk margin fell to +25.3 ps. The spares move
every placement again, so the trials were judged at global route and then by
sign-off slack on the routed layout.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - lclk, fclk setup SS
     - worst setup in shift
     - hold FF func, shift
     - hold cells
   * - release 1.1 (F7)
     - 
     - +25.3, +63.0 ps
     - +96.1 ps
     - +8.4, +8.4 ps
     - 3.86%
   * - S1
     - spares after the incremental placement
     - flow: -2.2 ps on ``u_rs_decoder.s1[4]``
     - 
     - 
     - 3.88%
   * - B
     - spares before the incremental placement, global-route setup margin
       20 ps
     - +58.4, +81.3 ps
     - +89.6 ps
     - +4.8, +4.8 ps
     - 4.06%
   * - C
     - B, and the reset pin wires bounded at 350 ps in that repair
     - +34.6, +74.6 ps
     - +215.5 ps
     - +5.1, +3.4 ps
     - 4.11%
   * - D
     - C, and a hold margin of 8 ps in the ECO stage
     - +19.6, +74.5 ps
     - +215.5 ps
     - +8.9, +8.9 ps
     - 4.13%
   * - E
     - C, with a second cluster at the command registers
     - +49.3, +57.3 ps
     - +267.1 ps
     - +8.5, +8.5 ps
     - 3.88%
   * - F
     - E, and the hold repair keeping 15 ps of setup
     - +30.8, +55.7 ps
     - +347.3 ps
     - +8.5, +8.5 ps
     - 3.94%
   * - G (release 1.2)
     - E, with the CRC check synthesized apart
     - +49.5, +76.1 ps
     - +289.2 ps
     - +8.3, +8.3 ps
     - 3.77%

- S1 fixed the spares after the incremental placement, so detailed placement
  pushed the syndrome logic aside. Setup before the global-route repair fell
  to -107.7 ps, the repair brought it to +12.5 ps, and the routed wires took
  15 ps more. From B on the spares are fixed before the incremental placement,
  which spreads the logic around them, and the global-route repair keeps 20 ps
  in hand for the routed wires.
- B's worst shift-mode setup is the 500 ps bound on the ``lrst_n`` wire into
  the fclk reset synchronizer, which sits north of the macro row: +89.6 ps,
  6.5 ps below release 1.1. No repair touched it, because its slack stayed
  above the repair's margin. From C the global-route repair bounds both reset
  pin wires at 350 ps in the flow alone, which shortened the buffer chain
  (+215.5 to +289.2 ps since).
- C's worst shift hold, +3.4 ps on ``pl_tx_sof`` into
  ``u_tx_ingress.unit_beat[1]``, was 5.0 ps below release 1.1. D raised the
  ECO stage's hold margin to 8 ps. It mended that end (+8.9 ps), but the delay
  cells sat on the same port paths, whose functional setup against the 450 ps
  input budget fell to +19.6 ps on ``u_tx_ingress.unit_beat[0]``. D was not
  kept.
- E added the cluster at the command registers and moved the cells of a kind
  apart in each strip. Its fclk margin, +57.3 ps, was 5.7 ps below release
  1.1, on ``ha_in_data[89]`` into ``u_ha_pipe.first_stage[89]`` through an HB4
  and an HB3 (194 ps at SS) that the fast corner's hold needs against the
  0 ps minimum input delay. F kept 15 ps of setup in the hold repair: no gain
  on fclk (+55.7 ps), and lclk fell to +30.8 ps, so F was not kept.
- G builds the CRC check apart in synthesis, which the change of release 1.3
  needs (below). Its placement came out with +76.1 ps on fclk, and every
  figure of release 1.1 is met or within 0.1 ps.

The CRC check apart
-------------------

A first resynthesis of the release 1.3 RTL, flat as the base, rebuilt the CRC
trees otherwise, although nothing in them changed, and the sign-off ``equiv``
check left 41 of the 64 ``u_crc_check.state`` registers undecided against
the changed layout. A larger ``patience`` and synthesis ``-like`` the base's
choices did not help. With the CRC check built apart (tools/, synthesis) and
the change synthesized with the base's border times, the CRC module comes out
byte for byte the same and ``equiv`` passed in 50 s on a trial change. The
base's own ``equiv`` passed in run G (6 of 6 items).

Not run here
------------

The full sign-off of the release 1.2 layout is recorded in runs/signoff.rst
(runs F10 to F12). The trials B to F were judged by ``--only
slack,electrical`` or ``--only slack`` alone.
