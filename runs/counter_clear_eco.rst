Counter clear in metal (release 1.3)
====================================

Release 1.3 adds the counter clear of the interface note (Counter clear) to
the release 1.2 layout in metal alone. The RTL, model and bench changes are
the patches in eco/, which ``make eco-copy`` applies to a copy; the layout
change is ``make eco-final`` on the base's final database (eco/layout.mk).
The figures below come from the build of commit cabf9e6 on the base of
release 1.2 (final DEF SHA-256 a76ead49..., checked first by the stage
``eco-base``), unless a line names a sign-off run.

.. image:: eco_spares.png

The 66 spares used are the white boxes; the cluster groups are cyan and the
grid groups magenta. The decode sits at the command-field registers of the
ingress (top middle), the registered clears and the reset terms at the
counters west of the macro row.

How the change is made
----------------------

- ``eco/plan_clear.py`` reads the base netlist, DEF and spare record. It
  traces the lclk reset from its synchronizer through buffers and inverters,
  and each counter's fan-in cone back to registers and to that reset tree.
  Every pin of the cone on a reset net moves to the counter's own reset or
  its complement with the clear added; a cone cell that other logic shares is
  copied onto a spare of its kind, and only the pins behind it that lead to
  the counter move to the copy.
- The decode of a write to each counter's address is built beside the
  command registers, registered in a spare flop on the counter's clock leaf,
  and joined to the reset by a NAND2 and an AND2, each with a BUFx4 to the
  pins. It picks for each gate the free spare of its kind nearest to its
  inputs or to the pins it drives, and leaves the neighbours of a used spare
  free, since pins of abutting cells crowded the router in a trial.
- ``eco/netlist.tcl`` makes the edits on the base database: each spare used
  leaves its tie net and takes its inputs, keeps its master and place, and
  stays don't-touch. Every net that gained or lost a pin loses its wires.
- ``eco/route.tcl`` reads the patched DEF in a scratch session, makes every
  other net special with its shapes as special wiring, and routes the changed
  nets alone; any routing violation left stops the stage.
  ``eco/splice.py`` puts their wiring into the patched DEF.
- ``eco/final.tcl`` reads the spliced layout, writes the database and
  netlist, extracts the wires and tables the slack through each new net.

Spares used and left
--------------------

``scripts/spare_report.py --used runs/counter_clear_plan.tsv``; 53 of the 66
come from cluster groups and 13 from grid groups. The plan, with each spare,
its place, its inputs and every pin moved, is runs/counter_clear_plan.tsv
(written by eco/plan_clear.py).

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - left
   * - AND2x2
     - 27
     - 158
   * - BUFx4
     - 14
     - 149
   * - NAND2x1
     - 7
     - 134
   * - DFFHQNx1
     - 7
     - 134
   * - NOR2x1
     - 6
     - 157
   * - INVx1
     - 4
     - 278
   * - OR2x2
     - 1
     - 140
   * - AO22, OAI22, XOR2, HB1 to HB4, ties
     - 0
     - 141 each

Pins moved, by counter: ``CORRECTED_FLITS`` 38, ``FAILED_FLITS`` 36,
``NAK_EVENTS`` 38, ``REPLAYS`` 41, ``INIT_DISCARDS`` 33, ``LOG_COUNT`` 34,
``ACCEPTED_FLITS`` 34, in all 254. Two cone cells that the counters share
with other logic were copied (one into ``CORRECTED_FLITS``' count term and
one into ``INIT_DISCARDS``' discard term).

Nets and layers changed
-----------------------

138 nets changed: 66 new ones, 38 tie nets of the spares used, 4 lclk leaf
nets that take the spare flops' clock pins, and 30 other base nets (the
command-register outputs that feed the decode, the reset nets that lost or
fed pins, and the outputs of the two shared cells). The 72 base nets among
them lost their wires and were routed again with the new ones: 2,552 um of
wire on M2 to M7 (M2 547, M3 663, M4 383, M5 602, M6 309, M7 48 um) and
3,145 vias, with no routing violation. Cells, fill, pins, the outline and the
supply wiring of M8 and M9 are those of the base; every other net keeps its
wires.

Timing of the new paths
-----------------------

On the flow's extraction (runs/counter_clear_paths.tsv, written by
eco/final.tcl) the worst setup at SS through a new net is +73.3 ps, from
``u_link_rx.link_discard`` through the copied discard term into
``INIT_DISCARDS``, and the worst hold at FF +60.7 ps, through the registered
clear of ``NAK_EVENTS``. The decode into the spare flops has a whole cycle
(over 400 ps of slack). The worst slack of the layout stays that of the base
(+39.0 ps setup at SS and +9.6 ps hold at FF on the flow's extraction). No
delay cell and no buffer beyond the plan was needed.

Why the clear is registered
---------------------------

Mapped to act at the edge after the write, as the first form of the rule
asked, the clear missed setup by 33 to 218 ps in trial mappings. The reset
enters each counter's logic at the start of its cone, up to about 500 ps deep
at SS (``REPLAYS``: an OR5, an OA22 and a buffer to 51 pins), and the decode
of the command fields took about 450 ps after the clock. Registering the
decoded write beside each counter gives the decode a whole cycle and the
clear path over 70 ps, for 7 spare flops and one more lost count per clear
(doc/design_review.rst, R32).

Equivalence
-----------

A first resynthesis of the changed RTL, flat like the base of the time,
rebuilt the CRC trees otherwise and left 41 CRC registers undecided in the
sign-off ``equiv`` check. Since release 1.2 the CRC check is synthesized apart
and the change is synthesized with the base's choices and border times
(``make eco-synth``), and ``equiv`` passed on a trial with this mapping
(6 of 6 items, 50 s).

Sign-off run F13
----------------

``signoff run signoff/chalcocite_fec_eco.toml --record -j 6`` (F13) judged the
changed layout of commit cabf9e6 with the changed copy's RTL, bench and
resynthesis, and wrote the change's figures to runs/signoff.csv under the
configuration's name. It passed in 45 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  bench        17 of 17 items passed, 1114 s
   PASS  rtl          7 of 7 items passed, 913 s
   PASS  clocks       13 of 13 items passed, 2334 s
   PASS  faults       3 of 3 items passed, 339 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chalcocite_fec_eco: 31 passed; not applicable: antenna, levels, record

The frozen check found no change in the base layers, pins, pin order,
outline or the wires of M8 and M9: no cell added, removed, resized or moved,
and 138 nets routed again. Against the release 1.2 layout (F10):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (F10)
     - counter clear (F13)
   * - worst setup at SS, func
     - +49.5 ps
     - +49.5 ps
   * - worst setup at SS, shift
     - +289.2 ps
     - +289.2 ps
   * - worst hold at FF, func and shift
     - +8.3 ps
     - +8.3 ps
   * - worst hold at SS
     - +31.4 ps
     - +31.4 ps
   * - power on the workload at TT
     - 198.8 mW
     - 198.8 mW
   * - static IR drop
     - 2.08%
     - 2.08%
   * - lclk and fclk mean arrival at SS
     - 327.1 ps, 303.7 ps
     - 327.2 ps, 303.7 ps
   * - port registers against their clock's mean at SS
     - 16.5 ps
     - 16.6 ps
   * - wire length
     - 1,109,693 um
     - 1,111,106 um
   * - synthesized cells, registers
     - 62,093, 13,822
     - 62,121, 13,829
   * - bench coverage, lines and branches
     - 100%, 99.2%
     - 100%, 99.2% (607 of 607, 261 of 263)

No slack of any mode or corner moved by more than 0.1 ps. The ``rtl`` check
rests 200 of its 45,528 compare points (the CRC state) on random cycles.

The clean ``make signoff`` of commit 8d34dc1 (F14) built the same changed
layout (final DEF SHA-256 cfda7650...) on a base rebuilt to its digest, and
``--release`` judged both configurations on that build (F15 and F16); see
Sign-off runs, Release 1.3.

The change's own checks (``make eco-own-checks`` on the same build) passed:
scan shift on the changed netlist (16 chains, 14,262 bits), the four-state
reset check on the changed RTL, ``counter-clear`` (64 checks), and
``counter-clear-case`` and ``eco-config-case``, which fail on the RTL without
the clear as they must.
