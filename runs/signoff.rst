Sign-off runs
=============

Each run below was made by ``signoff run signoff/chalcocite_fec.toml`` on the
routed layout of the flow (``build/flow/final.def`` and ``final.gds``), with
four cores. S1 and S2 ran only the groups slack, electrical and clocks, the
whole runs F1 and F2 ran from ``make signoff``. All four ran on the working
tree after commit 1bb2538 with the change to ``rtl/link_rx.sv`` that was then
in it, which the run table marks 1bb2538+. Slack through the SRAMs rests
on their typical-only views and is an estimate.

S1 and S2: timing between layouts
---------------------------------

S1 ran on the first routed layout (run R2 of runs/routing.rst).

.. code-block:: text

   FAIL  electrical   8 of 13 items passed
         fail slew/func/SS: 11 pins over; worst _063085_/A1 0.5193 ns (at most 0.32)
         fail port_buffers: 11 ports meet logic with no buffer or pad between: ha_in_data[129], ...
   FAIL  slack        42 of 45 items passed
         fail removal/shift/SS: -0.072728 ns, frst_n to u_clock_reset.u_frst_sync.u_stage1/SETN

Causes and fixes:

- The clock muxes, moved to the middle of their trees, kept the select net
  from one ``INVx1`` beside the test pins. ``test_mode``, ``scan_clk`` and
  ``scan_en`` are constants in both modes, so no repair looks at their nets.
  The tree stage now repairs them once with the case analysis lifted, after
  the clock gates are copied (the copies also load ``scan_en``).
- Hold repair put delay cells on the nets of 11 ``ha_in_data`` ports, and the
  repair at global route then took out their input buffers. The tree stage
  now marks each port buffer and its port net untouchable.
- The shift mode timed removal from ``lrst_n`` and ``frst_n`` against
  ``scan_clk``. The shift constraints now treat both resets as the functional
  ones are treated: no input delay, a 500 ps bound on the wire, and no hold
  check, since the synchronizers release them.

S2 ran after the first two fixes: slack passed in all 42 items, and 60 delay
cells still broke the slew limit at SS on routed wires. The hold stage now
repairs slew with a 35% margin after the first hold repair, and an ECO stage
on the routed database (``flow/eco.tcl``) repairs the slew that the extracted
wires still show and routes the touched nets again.

F1: first whole run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
     - cause
   * - slack, clocks, corners, parasitics, sdc, exceptions
     - pass
     -
     -
   * - routing, lvs, placement, grid, macros, power
     - pass
     - no router marker
     -
   * - bench, gatesim, coverage, mutants, goals, design, size
     - pass
     -
     -
   * - electrical
     - fail
     - 10 pins over the 320 ps slew limit at SS, worst ``hold39106/Y`` 411 ps
     - delay cells on routed wires, before the ECO stage
   * - ir
     - fail
     - VDD 3.36%, VSS 3.14% (at most 3%) at the receive-buffer macros
     - M9 straps 21.6 um apart and two M5 straps over each 8.4 um macro
   * - drc
     - fail
     - 436 markers of M6.W.2 (M6 at most 640 nm tall) in 100 of 496 windows
     - the M6 pads of the supply stacks from M5 to M8 take the 800 nm width of
       the M8 straps
   * - constrained
     - fail
     - ``port_hold``: ``lrst_n`` and ``frst_n`` timed for setup with hold cut
     - the first shift-mode fix cut removal without a bound on the wire
   * - equiv, rtl
     - fail
     - 13,817 of 13,822 registers and the 16 ``scan_out`` ports differ
     - the configuration did not yet name the scan that the layout inserts
   * - structure
     - fail
     - 30 constant outputs (``pl_cfg_rsp_data[34]`` and up)
     - the RTL ties them, and no ``[[allow]]`` entry gives the reason
   * - crossings
     - fail
     - 20 crossings with no ``[[crossing]]`` entry
     - the configuration lists no crossing scheme yet

The run was stopped in its ``faults`` check, so ``faults`` and ``record`` were
not judged.

Fixes before F2: the ECO stage, M9 straps 10.8 um apart, M5 straps 2.16 um
apart over the macros, M8 straps 544 nm wide, the shift-mode reset bound, and
an ``[[inserted]]`` entry for scan (``scan_en`` held at 0, the scan ports not
compared).

F2: second whole run
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - F1
     - F2
   * - electrical
     - 10 pins over the slew limit at SS
     - pass
   * - ir
     - VDD 3.36%, VSS 3.14%
     - VDD 2.08%, VSS 1.74% (pass)
   * - drc
     - 436 markers of M6.W.2
     - pass (100 of 496 windows)
   * - equiv, rtl
     - 13,817 registers differ
     - pass
   * - slack
     - pass
     - pass: setup at SS +75.1 ps on lclk (an SRAM write-data pin) and
       +55.7 ps on fclk (``ha_out_data``), hold +12.0 ps (func, FF) and
       +6.7 ps (shift, FF)
   * - structure, crossings
     - fail
     - fail (the configuration entries for both were added after F2 began)
   * - faults
     - not judged
     - pass
   * - record
     - not judged
     - error: ``runs/signoff.csv`` has no row yet

Clocks, sdc, constrained, exceptions, routing, lvs, placement, grid, macros,
power, bench, gatesim, coverage, mutants and goals passed as well. The routed layout has 11,995 hold cells (6.68% of the
standard-cell area) and 0.65% SLVT cells, and ``scripts/check_skew.tcl``
measures lclk at 226.7 ps mean insertion with 29.6 ps of skew.

The verdict was ``SIGNOFF FAIL``: 27 checks passed, and structure, crossings
and record failed. The own checks that ``make signoff`` runs after the command
passed on the layout and failed, as they must, on their bad inputs in
``tests/cases/``. Not yet run: a whole run with the structure and crossing
entries in the configuration and with ``--record``.

F3: whole run with the crossing and structure entries
-----------------------------------------------------

F3 ran ``signoff run signoff/chalcocite_fec.toml --record`` with eight cores on
the same routed layout as F2 (RTL of commit a1c6aed), after the crossing
entries (receive-buffer synchronizers, reset pins), the ``[[allow]]`` entry for
the tied response bits 63:34 and the two planted faults were added to the
configuration. It wrote runs/signoff.csv. The own checks ran on the same
layout: ``make check-layout`` (hold buffers 6.68%, SLVT 0.65%, lclk insertion
226.7 ps and skew 29.6 ps), ``make scan-shift`` on ``final.v`` (16 chains,
14,262 bits compared) and ``make reset-x``; all passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  crossings    4 of 4 items passed, 90 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 211 s
   PASS  slack        42 of 42 items passed, 214 s
   PASS  corners      11 of 11 items passed, 216 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  bench        17 of 17 items passed, 362 s
   PASS  rtl          7 of 7 items passed, 380 s
   PASS  coverage     3 of 3 items passed, 471 s
   PASS  macros       15 of 15 items passed, 556 s
   PASS  power        4 of 4 items passed, 613 s
   PASS  routing      6 of 6 items passed, 680 s
   PASS  gatesim      24 of 24 items passed, 747 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  drc          3 of 3 items passed, 991 s
   PASS  mutants      2 of 2 items passed, 1087 s
   PASS  exceptions   3 of 3 items passed, 1620 s
   PASS  clocks       13 of 13 items passed, 1620 s
   PASS  constrained  19 of 19 items passed, 1620 s
   PASS  sdc          22 of 22 items passed, 1623 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 270 s
   SIGNOFF PASS chalcocite_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - item
     - F2
     - F3
   * - structure
     - 30 unlisted constant outputs
     - pass
   * - crossings
     - 20 unlisted crossings
     - pass
   * - record
     - no runs/signoff.csv
     - written (not compared in the recording run)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

Not run in F3: the layout was not rebuilt from a clean checkout for it; F2
had been made by ``make signoff`` from the same scripts. DRC is judged on the
command's sample of windows.

