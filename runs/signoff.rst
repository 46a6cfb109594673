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


Release 1.0: F4, F5 and F6
--------------------------

Release 1.0 is commit 265eca1, with the RTL of commit a1c6aed. Between F3 and
this layout the flow changed in four ways: the outline became a constant of
the floorplan settings, the shift mode balances ``scan_clk`` into the fclk
clock mux with one buffer, the ECO stage and the final report time the
extracted wires (before, the extraction never reached their timer), and
``make signoff`` builds the hand-off views and runs every own check. The
layout therefore differs from F3's: 16,588 hold cells where F3 had 11,995
(runs/hold_repair.rst), 91,495 standard cells where F3 had 86,926, and setup
slack at SS of +36.2 ps where F3 had +55.7 ps.

- F4 ran ``signoff run signoff/chalcocite_fec.toml --record -j 8`` on the
  layout built in the working tree from the files of commit 265eca1, before
  the figures were committed, and wrote runs/signoff.csv.
- F5 ran ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit 265eca1
  with no build folder: synthesis, the flow to GDS, the views, the sign-off
  command and the own checks.
- F6 ran ``signoff run signoff/chalcocite_fec.toml --release -j 8`` on the
  build of F5.

The flow ran on eight pinned threads in both builds and drew the same layout:
the final DEF of F5 has the SHA-256 of F4's (8f947333...), so the record check
of F5 compares like with like.

F5 gave SIGNOFF PASS in 41 minutes (2,456 s, synthesis to the end of the own
checks), and every own check passed on the layout and failed, as it must, on
its bad input:

.. code-block:: text

   synth 7 s, place 30 s, cts 19 s, hold 23 s, global_route 12 s, route 11 s, eco 12 s, merge_gds 60 s, views 31 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  slack        42 of 42 items passed, 494 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  drc          3 of 3 items passed, 1321 s
   PASS  clocks       13 of 13 items passed, 1971 s
   PASS  faults       3 of 3 items passed, 170 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chalcocite_fec: 31 passed; not applicable: frozen, antenna, levels
   check_floorplan: all checks pass
   hold_share pass: 8.55% (16588 hold buffers, 1147.2 um2 of 13413.3 um2 of standard cells), limit under 10%
   slvt_share pass: 0.62% (569 of 91495 standard cells), limit 32%
   check_skew lclk skew pass: 26.7 ps, limit 80.0 (12085 registers from 315.0 to 341.7 ps, mean 327.9 ps)
   check_skew lclk insertion pass: mean 327.9 ps, limit 350.0
   check_timing_models: pass (SS worst +0.93 ps, FF worst +0.50 ps, tolerance 2.0 ps, 3279 ports)
   scan_shift: PASS 16 chains, 1754 shifts, 14262 bits compared
   reset_x: PASS resets of 32 lclk cycles, 5063 lclk and 4466 fclk samples
   own checks: all 10 passed
   make signoff: SIGNOFF PASS and every own check passed

The other 23 checks of the command passed as well. Its figures line equals
F4's, and the views that F5 built equal the committed LEF, pin order and
pictures.

F6 ran the command with ``--release`` on the build of F5 and passed in 37
minutes (2,210 s), with nothing open and nothing pending:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1277 s
   PASS  sdc          22 of 22 items passed, 1807 s
   PASS  faults       3 of 3 items passed, 389 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chalcocite_fec: 31 passed; not applicable: frozen, antenna, levels

Its report gives the verdict PASS with the release bars set and no check left
unrun. Not run for release 1.0: DRC outside the command's sample of 100 of
the 496 windows.

Worst paths
~~~~~~~~~~~

From the timing reports of the release 1.2 layout (run F10; F11 and F12 built
and judged the same final DEF), one per clock for setup at SS (0.63 V, 100 C),
the worst bound of the shift mode, and one per mode for hold at FF. They
replace the excerpts of release 1.0 (F5), which this record held before. Slack
through the SRAMs rests on their typical-only views and is an estimate.

.. code-block:: text

   setup, func, SS, lclk: u_tx_ingress.read_buffer -> u_replay_ring.g_bank[0].g_lane[2].u_sram.u_macro/wd_in[104]
     clock at launch register 357.5 ps, QN 82.9 ps
     select fan-out BUF, INV, AND3, INV x3, BUF x3: 451.4 ps, OA331 + NAND2 129.3 ps
     hold delay cell HB3xp67 98.2 ps, BUFx3 to the pin 101.1 ps
     arrival 1220.4 ps, required 1269.9 ps (SRAM setup 50 ps), slack +49.5 ps (estimate)

The limit is the write data of a replay-ring macro, which the ingress selects
from its two unit buffers. The select fans out to 512 bits through a buffer
tree, and a hold delay cell sits on the bit because the flow keeps 10 ps more
hold at every SRAM input than the constraints ask (runs/hold_repair.rst,
SRAM inputs). The macro's setup time is that of its typical-only view.

.. code-block:: text

   setup, func, SS, fclk: ha_in_data[322] -> u_ha_pipe.first_stage[322]
     input delay 500 ps after the reference register's clock (328.5 ps), port buffer 22.7 ps, AND2 22.5 ps
     hold delay cells HB1xp67, HB4xp67, HB1xp67: 185.9 ps
     arrival 1065.1 ps, required 1141.1 ps, slack +76.1 ps

As in every release, the pass-through inputs carry delay cells for hold at FF
against the reference register with no input delay, and these set the fclk
margin at SS.

.. code-block:: text

   setup, shift, SS, bound: lrst_n -> u_clock_reset.u_lrst_sync.u_stage1/SETN
     port 2.2 ps, five buffers of the reset wire 214.0 ps
     arrival 216.2 ps, bound 500 ps, recovery 5.4 ps, slack +289.2 ps

The 500 ps bounds on the reset pins are the worst setup of the shift mode;
the scan paths have over 7 ns. The global-route repair bounds these wires at
350 ps in the flow alone (runs/spare_cells.rst, trial C).

.. code-block:: text

   hold, func, FF, lclk: u_rx_front.hold[3][188] -> u_rx_front.hold[4][188]/D
     launch clock 196.2 ps, QN 39.4 ps, INV 7.1 ps, arrival 242.8 ps
     capture clock 235.5 ps, uncertainty 10 ps, pessimism removed 18.3 ps, hold time 7.3 ps
     slack +8.3 ps

   hold, shift, FF, scan_clk: u_rx_front.hold[3][188] -> u_rx_front.hold[4][188]/D
     launch clock 226.1 ps, arrival 272.7 ps
     capture clock 278.4 ps, uncertainty 10 ps, pessimism removed 31.3 ps, hold time 7.3 ps
     slack +8.3 ps

The worst hold end of both modes is a stage of the receive front's beat
pipeline, one inverter between two flops whose leaves arrive 39 ps apart at
FF. Its 8.3 ps lie above the flow's 5 ps margin, so no delay cell was added.

The fclk path to ``ha_out_data``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst fclk register-to-output path ends at ``ha_out_data[290]``, with
+75.4 ps of setup slack at SS (F5, output_setup/func/SS), behind the five
``ha_in_data`` paths of 45.7 to 47.2 ps. Its data path, read on the flow's
extracted wires at SS, takes 310.8 ps from the clock pin to the port:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - delay (ps)
   * - clock to output
     - ``SDFHx4`` (QN)
     - 60.6
   * - inverter
     - ``INVx2``
     - 10.7
   * - hold delay cells
     - two ``HB3xp67``
     - 191.4
   * - output buffer
     - ``BUFx3``
     - 44.8
   * - wire to the pin
     -
     - 3.2

Neither a weak cell nor a long wire sets it: the register stands in its band
beside the pin, and the output buffer drives the 10 fF port load in 45 ps.
Two thirds of the time is in hold delay cells, which the shift-mode hold
repair put there. At sign-off the port keeps 105 ps of hold at FF in shift and
114 ps in the functional mode, so about 68 ps of those cells (their delay at
FF) were not needed. The cause is the reference register of the port budgets.
``at_mean_arrival`` picks the register nearest the clock's mean arrival as the
constraints are read. Sign-off reads one corner at a time and picks, at FF in
shift, ``u_tx_ingress.g_buffer[1].g_beat[1].held[59]``. The flow's hold stage
loads the slow and fast corners together and picks the register nearest the
mean over both, ``u_rx_front.hold[5][138]``, which at FF is clocked about
48 ps later. On the same layout and path the flow's timer finds 57.2 ps of
hold where sign-off finds 105.0 ps, so the flow asked the port for about
48 ps more hold than sign-off does.

Run X1 tried the half of the cause that is a matter of order: the stages read
their constraints before any wire was estimated or extracted, so the flow
read the constraints again once the wires were there (hold, global route, ECO
and final stages). It changed little:

.. list-table::
   :header-rows: 1

   * - layout
     - hold cells
     - on output ports
     - share
     - slow setup, flow's timer (ps)
   * - release 1.0 (F5)
     - 16,588
     - 1,555
     - 8.55%
     - +24.0
   * - X1, constraints read again on the wires
     - 16,464
     - 1,528
     - 8.54%
     - +26.4

X1 was not taken into release 1.0. The remaining half, a hold repair that
takes each corner's own reference, needs the fast corner repaired in a
session of its own, and is left open. The path meets timing with 75 ps, and
the delay cells cost no target.

What the release runs left out
------------------------------

The command prints a note wherever a check judged less than its name says.
These are the notes of F5 that bear on a figure or a word in the README, with
what was done about each.

.. list-table::
   :header-rows: 1

   * - check
     - note (F5)
     - what it means here
   * - rtl
     - not a full proof: 192 of 45507 compare points rest on 20000 random
       cycles (``u_crc_check.state[0]`` and 191 more)
     - The command's own comparison of the synthesized netlist with the RTL
       proved every point but the 192 bits of the CRC state, which it only
       simulated. ``make equivalence`` proves the placed netlist equal to the
       RTL with registers left unpaired, at all 1,671 outputs and 2,370 macro
       pins (UNSAT, certificate accepted, 124 s). The same job with the
       synthesized netlist in place of the placed one, run outside ``make``, also ends
       EQUIVALENT (124 s). So the behaviour of ``u_crc_check.state`` at every
       output and macro pin is proved, though not each of the 192 registers
       one to one, and the command's item still says what it says.
   * - lvs
     - asap7 has no LVS deck: the GDS's metal and vias were traced to the
       cells' pins, and no device was extracted
     - "LVS clean" means that the traced metal and vias join exactly the pins
       of each net (no open, no short, every port), that each n-well reaches
       a tap, and that each cell's layout is its library's. Transistors are
       not extracted or compared.
   * - crossings
     - mode shift only shifts scan chains, and was not searched; crossings
       inside fakeregfile_128x64 are not seen; structure only
     - The crossing search covers ``func``. In shift every register runs on
       ``scan_clk``, so no path crosses clocks. The two-clock macros and the
       Gray coding of the flit pointers are left to the bench.
   * - bench
     - no run toggles the clock scan_clk
     - True of the release 1.0 bench: the clock muxes' ``scan_clk`` and
       ``test_mode`` inputs were not simulated at RTL. The bench of run B1
       starts ``reset_lclk`` with the block clocked by ``scan_clk`` alone, and
       the bench check finds ``scan_clk`` applied at its 10 ns.
   * - equiv, rtl
     - compared only with scan_en = 0; scan_out not compared
     - Scan shift is checked by the own scan shift simulation of the final
       netlist (16 chains, 14,262 bits compared in F5).
   * - drc
     - the deck ran on 100 of the die's 496 windows; 61732 markers lie in 13
       rules that stock blocks break too, and are not judged
     - Other draws of windows are in DRC on other windows, below.
   * - slack, power, ir
     - SRAM paths and macro power rest on typical-only views and the stated
       3 mW per macro
     - Marked as estimates in the README and the integration note.
   * - corners
     - one set of RC rules serves the slow and the fast corner
     - The kit has one extraction rule set. The integration note says so.

The command's ``clock_latency_ns`` figure (429.3 ps in F4 and F5) is the
largest of its clock arrivals, which is ``scan_clk`` in shift at SS, the
mean arrival at the port registers. It is longer than the lclk tree because
``scan_clk`` enters at the west test pins and runs to the two clock muxes
near the middle of the die before either tree begins. The specification's
limit of 350 ps applies to the lclk insertion in the functional mode, which
the same check gives as ``clock_arrival_lclk_func_SS_ns`` = 328.3 ps (mean
over the lclk port registers) and ``scripts/check_skew.tcl`` as 327.9 ps (mean
over all 12,085 lclk registers). The shift clock has no insertion limit, and
in shift every port is timed against the same ``scan_clk`` mean.

B1 and G1: the bench after the new checks
-----------------------------------------

The bench changed after release 1.0 (doc/verification.rst, runs/mutant_draws.rst),
and the RTL and the layout did not. B1 ran ``signoff run
signoff/chalcocite_fec.toml --record --only bench,mutants,coverage,faults -j
8`` on commit 0faa692, and G1 ran ``--only gatesim -j 4`` on the same bench
with the release 1.0 netlists.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  faults       3 of 3 items passed, 384 s
   N/A   record       5 figures were written to runs/signoff.csv, not compared
   figures: bench_flit_interval_cycles=4 bench_ack_latency_cycles=7 bench_bypass_ack_latency_cycles=6 bench_replay_latency_cycles=8 bench_bypass_replay_latency_cycles=7
   PASS  gatesim      24 of 24 items passed, 454 s

The five bench figures that B1 wrote equal those of F4, so runs/signoff.csv
is unchanged. The bench now applies ``scan_clk`` at its 10 ns (the bench
check's clock item), coverage is 100% of lines and 99.2% of branches (the two
branches left are counter saturations), and the default draw catches 30 of 30
mutants over all modules and 20 of 20 in control logic. The 12 runs took
8.0 s of simulation, 2.3 s of it in ``credits``. G1 passed every run on the
synthesized and the final netlist from three random starts and from all ones,
the test-mode phase included.

DRC on other windows
--------------------

The DRC check cuts the die into 31 by 16 windows and runs the kit's deck on a
draw of 100 of them. Draws were run with ``signoff run signoff/chalcocite_fec.toml --only
drc --seed N --out build/signoff/drc_N`` for N = 1 to 13 on the release 1.0
layout (final DEF SHA-256 8f947333...). Each draw passed, with no marker
outside the rules that stock blocks break too:

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - stock markers, not judged
     - time (s)
   * - 1
     - 100, PASS
     - 64,941 in 15 rules
     - 1,484
   * - 2
     - 100, PASS
     - 62,963 in 15 rules
     - 814
   * - 3
     - 100, PASS
     - 64,843 in 15 rules
     - 782
   * - 4
     - 100, PASS
     - 64,313 in 15 rules
     - 843
   * - 5
     - 100, PASS
     - 62,320 in 14 rules
     - 985
   * - 6
     - 100, PASS
     - 64,173 in 15 rules
     - 766
   * - 7
     - 100, PASS
     - 62,107 in 13 rules
     - 853
   * - 8
     - 100, PASS
     - 64,235 in 13 rules
     - 824
   * - 9
     - 100, PASS
     - 65,276 in 15 rules
     - 829
   * - 10
     - 100, PASS
     - 61,068 in 13 rules
     - 678
   * - 11
     - 100, PASS
     - 63,989 in 15 rules
     - 1,014
   * - 12
     - 100, PASS
     - 63,127 in 13 rules
     - 885
   * - 13
     - 100, PASS
     - 62,822 in 13 rules
     - 653

The draws are not uniform. ``scripts/drc_windows.py`` places each judged
window by the extent of its markers and counts how often each was judged,
row 15 at the top (north) and row 0 at the bottom, ``.`` for never:

.. code-block:: text

    15 5122.11..4321.13.133141211121+2
    14 49233137813143.13.822314.112226
    13 2331.2.2811211...21...1......42
    12 161..32551..2...........1....5.
    11 .11...1191......1.21......11.52
    10 16856655+1.1....21...........32
     9 1421.15351...............1...51
     8 .4.....55...1.....1.1........5.
     7 .443...3411............1..1..5.
     6 15245245511.121..1.1...1....131
     5 .66577+46355471852957966695655.
     4 .39875665496864477646975568579.
     3 1677756755774895344384656236771
     2 177979298986989854478637242344.
     1 5754776338447154155763542543.14
     0 51.2..23.242.......11..1.....67

Thirteen draws judged 321 of the 496 windows, each at least once, and the
last three draws added 19 windows between them. The draw favours windows full
of standard cells. Most of the 175 windows never judged lie in rows 6 to 13
east of column 10, over the macro row, where the macros are black boxes and
the windows hold the pass-through and power wires and a few cells. More seeds
would add few of them, so the draws stopped at 13, and DRC of those windows stays
open. No judged window has a marker in a judged rule, so there was nothing to
fix.

Release 1.1: F7
---------------

Release 1.1 keeps the RTL of commit a1c6aed, the outline, the macros and the
locked limits, and changes the flow from the tree stage on: the scan chains
are stitched again along the built tree, the hold repairs pad only ends that
miss the 5 ps margin, the hold and global-route stages estimate wires from
the extraction rules, output hold counts from the fast corner's reference,
the ECO stage repairs the shift mode too, and the SRAM inputs keep 10 ps more
hold. runs/hold_repair.rst (Release 1.1) gives each step with its trial
layout. The slack-only runs S3 to S6 on the trial layouts are recorded there.

F7 ran ``signoff run signoff/chalcocite_fec.toml --record -j 8`` on the layout
that ``make final`` built at commit 47610c2 (final DEF SHA-256 15efa2e8...),
with the LEF abstract rebuilt by ``make views`` and copied into views/ before
the run, and passed in 39 minutes (2,343 s):

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed, 1970 s
   PASS  faults       3 of 3 items passed, 358 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chalcocite_fec: 30 passed; not applicable: frozen, antenna, levels, record

Its figures went into runs/signoff.csv together with the rebuilt LEF (commit
c80a503). Against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (F5)
     - release 1.1 (F7)
   * - hold cells, share of standard-cell area (``scripts/hold_share.py``)
     - 16,588, 8.55%
     - 5,944, 3.86%
   * - standard cells, without fill and taps
     - 91,495
     - 81,481
   * - standard-cell area
     - 13,413.3 um2
     - 12,754.4 um2
   * - power on the workload at TT
     - 199.5 mW
     - 198.9 mW
   * - worst setup at SS, lclk and fclk (func)
     - +36.2 ps, +45.7 ps
     - +25.3 ps, +63.0 ps
   * - worst setup at SS (shift)
     - +168.0 ps
     - +96.1 ps
   * - worst hold at FF (func, shift)
     - +14.6 ps, +11.2 ps
     - +8.4 ps, +8.4 ps
   * - lclk insertion and skew (``scripts/check_skew.tcl``)
     - 327.9 ps, 26.7 ps
     - 329.6 ps, 28.9 ps
   * - port registers against their clock's mean at SS
     - 14.0 ps lclk, 8.8 ps fclk
     - 15.3 ps lclk, 7.8 ps fclk
   * - static IR drop, VDD and VSS
     - 2.08%, 1.74%
     - 2.08%, 1.74%
   * - wire length
     - 1.080 m
     - 1.110 m

The power hardly moved: 129.3 mW of it is the macros' fixed draw, and the
hold cells that were taken out sat mostly on scan links, which toggle with
their flop. The worst lclk setup path is now in the decoder
(``u_rx_front.beat_data[151]`` to ``u_rs_decoder.s1[17]``), which no hold cell
touches. The worst shift-mode setup, +96.1 ps, is the 500 ps bound on the
``lrst_n`` wire into the fclk reset synchronizer. The worst hold at FF is a scan link into
``u_rx_front.hold[4][242]`` in both modes. The ``rtl`` check left 191 of its
45,507 compare points (the CRC state) to random cycles, where F5 left 192.

Release 1.1: F8 and F9
----------------------

Release 1.1 is commit 04398c1. F8 ran ``make signoff SIGNOFF_JOBS=8`` in a
fresh clone of that commit with no build folder, and drew the layout that F7
judged (final DEF SHA-256 15efa2e8...), so its record check compares like with
like. It gave SIGNOFF PASS and every own check passed, in 41 minutes (2,489 s,
synthesis to the end of the own checks):

.. code-block:: text

   synth 11 s, place 33 s, cts 18 s, hold_func 25 s, hold_shift 7 s, global_route 17 s, route 14 s, eco_func 13 s, eco_shift 12 s, merge_gds 64 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  slack        42 of 42 items passed, 438 s
   PASS  clocks       13 of 13 items passed, 1786 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chalcocite_fec: 30 passed; not applicable: lock, frozen, antenna, levels
   check_floorplan: all checks pass
   hold_share pass: 3.86% (5944 hold buffers, 492.7 um2 of 12754.4 um2 of standard cells), limit under 10%
   slvt_share pass: 0.70% (569 of 81481 standard cells), limit 32%
   check_skew lclk skew pass: 28.9 ps, limit 80.0 (12085 registers from 314.7 to 343.6 ps, mean 329.6 ps)
   check_skew lclk insertion pass: mean 329.6 ps, limit 350.0
   check_timing_models: pass (SS worst +0.93 ps, FF worst +0.52 ps, tolerance 2.0 ps, 3279 ports)
   scan_chains: PASS 16 chains, 13818 flops, every link traced
   scan_shift: PASS 16 chains, 1754 shifts, 14262 bits compared
   reset_x: PASS resets of 32 lclk cycles, 5063 lclk and 4466 fclk samples, 1992 transmit beats after the release
   own checks: all 10 passed
   make signoff: SIGNOFF PASS and every own check passed

The clone stood outside the folder that holds the locked limits, so F8 could
not judge ``lock`` and reports it not applicable; F7 and F9 judged it and
passed. The scan-shift check ran on the final netlist with the chain list of
the restitch (``scan_chains_tree.txt``).

F9 ran ``signoff run signoff/chalcocite_fec.toml --release -j 8`` on the
build of F8, from a second clone of commit 04398c1 placed beside the locked
limits, and passed in 37 minutes (2,205 s) with nothing open and nothing
pending:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 287 s
   PASS  drc          3 of 3 items passed, 1278 s
   PASS  mutants      2 of 2 items passed, 1316 s
   PASS  clocks       13 of 13 items passed, 1884 s
   PASS  faults       3 of 3 items passed, 306 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chalcocite_fec: 31 passed; not applicable: frozen, antenna, levels

Not run for release 1.1: DRC outside the command's default draw of 100 of the
496 windows (the draws 1 to 13 were made on the release 1.0 layout).

Release 1.2: F10
----------------

Release 1.2 keeps the RTL of commit a1c6aed, the outline, the macros and
their places and the locked limits, and adds the spare cells of the plan
(Spare cells) and the bench's far-end resets during the INIT exchange (run
B2). ``signoff run signoff/chalcocite_fec.toml --record -j 8`` (F10) judged the
layout of commit 75ebc7a (final DEF SHA-256 a76ead49...) in 43 minutes and
wrote runs/signoff.csv, committed in f781ac8 with the rebuilt LEF of 75ebc7a:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 241 s
   PASS  bench        17 of 17 items passed, 373 s
   PASS  slack        42 of 42 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 622 s
   PASS  rtl          7 of 7 items passed, 855 s
   PASS  drc          3 of 3 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 1520 s
   PASS  clocks       13 of 13 items passed, 2199 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chalcocite_fec: 30 passed; not applicable: frozen, antenna, levels, record

Against release 1.1 (F7), with the spares counted apart where the project's
own scripts count:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (F7)
     - release 1.2 (F10)
   * - hold cells, share of standard-cell area (``scripts/hold_share.py``)
     - 5,944, 3.86%
     - 6,013, 3.77%
   * - standard cells without fill and taps, and the spares
     - 81,481
     - 80,619 and 2,485 spares
   * - standard-cell area
     - 12,754.4 um2
     - 12,678.5 um2 and 244.4 um2 of spares (1.93%)
   * - synthesized cells
     - 62,570
     - 62,093 (the CRC check built apart)
   * - power on the workload at TT
     - 198.9 mW
     - 198.8 mW
   * - worst setup at SS, lclk and fclk (func)
     - +25.3 ps, +63.0 ps
     - +49.5 ps (SRAM write data, estimate), +76.1 ps
   * - worst setup at SS (shift)
     - +96.1 ps
     - +289.2 ps
   * - worst hold at FF (func, shift)
     - +8.4 ps, +8.4 ps
     - +8.3 ps, +8.3 ps
   * - lclk and fclk mean arrival at SS (sign-off clocks)
     - 329.7 ps, 313.7 ps
     - 327.1 ps, 303.7 ps
   * - port registers against their clock's mean at SS
     - 15.3 ps lclk, 7.8 ps fclk
     - 16.5 ps (worst of both clocks)
   * - static IR drop
     - 2.08%
     - 2.08%
   * - wire length
     - 1.110 m
     - 1.110 m

The worst hold at FF is 0.1 ps below release 1.1, within the 5 ps that the
release allows. The ``rtl`` check passed 7 of 7 items and rests 209 of its
45,507 compare points (the CRC state) on 20,000 random cycles, where F7 rested
191. The worst paths are given above (Worst paths).

Release 1.2: F11 and F12
------------------------

Release 1.2 is commit f781ac8. F11 ran ``make signoff SIGNOFF_JOBS=8`` in a
fresh clone of that commit beside the locked limits, with an empty build
folder, and drew the layout that F10 judged (final DEF SHA-256 a76ead49...,
which ``check-base`` holds to the digest in tools/base.mk). It gave SIGNOFF
PASS with lock and record judged, and every own check passed, in 47 minutes:

.. code-block:: text

   synth 8 s, place 33 s, cts 15 s, hold_func 28 s, hold_shift 7 s, global_route 21 s, route 18 s, eco_func 15 s, eco_shift 51 s, final 8 s, merge_gds 61 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chalcocite_fec: 31 passed; not applicable: frozen, antenna, levels
   hold_share pass: 3.77% (6013 hold buffers, 478.3 um2 of 12678.5 um2 of standard cells), limit under 10%
   spares: 2485 cells, 244.4 um2, 1.93% of the other standard-cell area, left out above
   slvt_share pass: 0.72% (583 of 80619 standard cells), limit 32%
   check_skew lclk skew pass: 37.2 ps, limit 80.0 (12085 registers from 313.1 to 350.3 ps, mean 326.1 ps)
   check_skew lclk insertion pass: mean 326.1 ps, limit 350.0
   spares: all 2485 as placed
   check_base pass: final DEF a76ead49506c6edf... as recorded (the whole line, with the tool versions, is in tools/README.rst)
   check_timing_models: pass (SS worst +1.02 ps, FF worst +0.83 ps, tolerance 2.0 ps, 3279 ports)
   scan_shift: PASS 16 chains, 1754 shifts, 14262 bits compared
   own checks: all 14 passed
   make signoff: SIGNOFF PASS and every own check passed

F12 ran ``signoff run signoff/chalcocite_fec.toml --release -j 8`` on the
build of F11 from the same clone and passed in 41 minutes with nothing open
and nothing pending:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1507 s
   PASS  mutants      2 of 2 items passed, 1536 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chalcocite_fec: 31 passed; not applicable: frozen, antenna, levels

Not run for release 1.2: DRC outside the command's default draw of 100 of the
496 windows.

Release 1.3: F14 to F16
-----------------------

Release 1.3 is commit 8d34dc1, the counter clear made in metal on the release
1.2 base. F14 ran ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of that
commit beside the locked limits, with an empty build folder. It rebuilt the
base at its pinned settings to the recorded final DEF, built the change on it
(final DEF SHA-256 cfda7650..., the same as in F13), judged both with the
sign-off command and ran the own checks of each, in 92 minutes:

.. code-block:: text

   check_base pass: final DEF a76ead49506c6edf... as recorded (the whole line, with the tool versions, is in tools/README.rst)
   plan_clear: 66 spares (and2 27, buf 14, dffhqn 7, inv 4, nand2 7, nor2 6, or2 1), 254 pins moved
   eco: 138 nets changed, 72 of them lose their wires
   eco route: 84061 nets held as 1878018 special shapes, 138 nets to route
   eco route: no routing violation
   splice: 138 nets spliced into build/eco/flow/final.def
   eco final: slow setup 39.0 hold 31.9
   eco final: fast setup 230.7 hold 9.6
   SIGNOFF PASS chalcocite_fec: 31 passed; not applicable: frozen, antenna, levels
   hold_share pass: 3.77% (6013 hold buffers, 478.3 um2 of 12678.5 um2 of standard cells), limit under 10%
   slvt_share pass: 0.72% (583 of 80619 standard cells), limit 32%
   check_skew lclk skew pass: 37.2 ps, limit 80.0 (12085 registers from 313.1 to 350.3 ps, mean 326.1 ps)
   check_skew lclk insertion pass: mean 326.1 ps, limit 350.0
   check_timing_models: pass (SS worst +1.02 ps, FF worst +0.83 ps, tolerance 2.0 ps, 3279 ports)
   own checks: all 14 passed
   PASS  frozen       6 of 6 items passed, 355 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chalcocite_fec_eco: 32 passed; not applicable: antenna, levels
   scan_shift: PASS 16 chains, 1754 shifts, 14262 bits compared
   reset_x: PASS resets of 32 lclk cycles, 5063 lclk and 4466 fclk samples, 1992 transmit beats after the release
   counter_clear: PASS 64 checks on seven counters counted past saturation and cleared
   eco own checks: all passed
   make signoff: SIGNOFF PASS of both and every own check passed

The change's record item compared its figures with the ones that F13 wrote to
runs/signoff.csv. The timing models of the change's views were not checked by
F14. ``make check-views`` run afterwards on F14's build with the change's
layout and views passed (worst +1.02 ps SS and +0.83 ps FF over 3,279 ports,
as on the base), and ``eco-own-checks`` runs it since commit 45966a6.
Against the base, as judged in the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - base (F14)
     - counter clear (F14)
   * - worst setup at SS, lclk and fclk (func)
     - +49.5 ps, +76.1 ps
     - +49.5 ps, +76.0 ps
   * - worst setup at SS (shift)
     - +289.2 ps
     - +289.2 ps
   * - worst hold at FF (func and shift), at SS
     - +8.3 ps, +31.4 ps
     - +8.3 ps, +31.4 ps
   * - lclk mean arrival at SS, port registers against it
     - 327.1 ps, 16.5 ps
     - 327.2 ps, 16.6 ps
   * - power on the workload at TT
     - 198.8 mW
     - 198.8 mW
   * - static IR drop
     - 2.08%
     - 2.08%
   * - wire length, vias
     - 1,109,693 um, 924,405
     - 1,111,106 um, 925,084
   * - registers, synthesized cells
     - 13,822, 62,093
     - 13,829, 62,121
   * - cells added, removed, resized, moved (frozen)
     -
     - 0, 0, 0, 0 and 138 nets routed again

F15 ran ``signoff run signoff/chalcocite_fec.toml --release -j 8`` on the
build of F14 from the same clone and passed in 40 minutes with nothing open
and nothing pending:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1383 s
   PASS  mutants      2 of 2 items passed, 1436 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chalcocite_fec: 31 passed; not applicable: frozen, antenna, levels

F16 ran ``signoff run signoff/chalcocite_fec_eco.toml --release -j 8`` on the
same build and passed in 36 minutes with nothing open and nothing pending:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 302 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  mutants      2 of 2 items passed, 1389 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chalcocite_fec_eco: 32 passed; not applicable: antenna, levels

Not run for release 1.3: DRC outside the command's default draw of 100 of the
496 windows, on either layout.

Release 2.0: S3 and S4
----------------------

S3 ran ``signoff run signoff/chalcocite_fec.toml -j 6 --record`` on the 1.0
GHz product's C15 layout (final DEF SHA-256 3ef98392..., built from commit
81e22ad's flow at 8 threads), after ``make views`` and with the new LEF in
views/. It passed every check in 43 minutes and renewed the product's rows of
runs/signoff.csv:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 480 s
   PASS  ir           2 of 2 items passed, 1467 s
   PASS  drc          3 of 3 items passed, 2017 s
   PASS  clocks       13 of 13 items passed, 2055 s
   PASS  faults       4 of 4 items passed, 471 s
   SIGNOFF PASS chalcocite_fec: 30 passed; not applicable: frozen, antenna, levels, record

Its figures: setup +20.9 ps at SS in ``func`` and +275.9 ps in ``shift``; hold
+29.2 ps at SS and +7.2 ps (``func``) and +4.5 ps (``shift``) at FF; mean clock
arrival at SS 347.6 ps (lclk) and 288.9 ps (fclk); port skew 36.5 ps; IR drop
2.08% (14.6 mV); power 198.9 mW on the workload at TT, 129.2 mW of it the
macros; 85,391 placed cells and 13,173.6 um2 of cell area; no DRC marker
beyond the stock classes. The own checks of the same build (``make
own-checks``) all passed, ``check-layout`` among them.

DRC on further windows of the 1.0 GHz product: run D1 (``--only drc --seed
1``) judged another 100 windows with no marker beyond the stock classes.
``scripts/drc_windows.py`` places the windows of S3's default draw and of D1
on the die's 31 x 16 grid: 159 of the 496 windows were judged at least once.

.. code-block:: text

   15 1.....1..1.1.1....1.........121
   14 ....1.1.1.1.2..1..1.1.1......11
   13 ........21.....................
   12 .1...........................1.
   11 ..1.....21................1..1.
   10 ..1111.22........1...........11
    9 .2.....11..........1.....1.....
    8 ........1......................
    7 ....11.........................
    6 .1.....11...11.......1.........
    5 ...1122.1111..111.11112112.2.1.
    4 .111122...212211..1.12.2211.1..
    3 ..11211.1212112.2.11.11.1.1111.
    2 .21212..1111211.121.1121....12.
    1 1..11..2221.2....1212.2112..1..
    0 1.1..1...21..............1.....

S4 ran ``signoff run signoff/chalcocite_fec_36g.toml -j 8 --record`` on the
speed grade's C15 layout (final DEF SHA-256 a0500c42...). Every check passed
but one, in 49 minutes with CI sharing the machine:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 586 s
           fail slew/func/SS: 89 pins over; worst rebuffer245/A 0.4178 ns (at most 0.32), load_slew50283/A 0.4178 ns (at most 0.32)
           fail slew/shift/SS: 89 pins over; worst rebuffer245/A 0.4178 ns (at most 0.32), load_slew50283/A 0.4178 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 590 s
   PASS  ir           2 of 2 items passed, 1225 s
   PASS  clocks       13 of 13 items passed, 2374 s
   SIGNOFF FAIL chalcocite_fec_36g (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

The 89 pins are the scan enable tree behind ``load_slew50338``, a buffer that
a hold repair had turned into an ``HB3xp67`` delay cell. ``scan_en``,
``test_mode`` and ``scan_clk`` are held by case analysis in both modes, so no
repair after the tree stage looked at their nets. The ECO stage now lifts the
case analysis for one slew repair of them, as the tree stage does (C16). The
1.0 GHz layout came out of C16 with the same final DEF as before, so S3 stands
for it.

S4's figures: setup +4.7 ps at SS in ``func`` and +212.7 ps in ``shift``; hold
+27.0 ps at SS and +6.1 ps at FF in both modes; mean clock arrival at SS
400.2 ps (lclk) and 356.1 ps (fclk); port skew 26.8 ps; IR drop 2.03%
(14.2 mV), against the plan's estimate of 17.3 mV; power 264.5 mW on the
workload at TT, 174.1 mW of it the macros; 92,391 placed cells and
13,896.2 um2 of cell area; no DRC marker beyond the stock classes; bench 17 of
17, lines 100%, branches 99.3%, mutants and planted faults passed.

DRC on further windows of the speed grade: run D2 (``--only drc --seed 1``)
judged another 126 windows with no marker beyond the stock classes. With S4's
default draw, 201 of the die's 630 windows (35 x 18) were judged at least once:

.. code-block:: text

   17 1.......11....12.....11....1.1..2..
   16 .1...12...1..1..21.1.12....111.1.21
   15 .......1........21.2121111..1112.1.
   14 .1................11111.121.1...12.
   13 .1...1...1......221.211..2..2..2.2.
   12 .112.2..1.1......2212112.22112121..
   11 .1111....11.........1.1............
   10 ..11.1.....2....1...1.....1...1....
    9 .11.1.......1......................
    8 .1121.............1......1.......1.
    7 .112...............................
    6 ..1.1..........1...................
    5 ...1.............1...............1.
    4 ..112..........1.................1.
    3 .1111.........1.11....1..1.1.......
    2 ..111111111112.221211111111112121..
    1 12.21212.12112.12121..12.1211..1...
    0 ..1.221...1..1.........1........11.

Release 2.0: S6 and the C19 layouts
-----------------------------------

S6 ran ``signoff run signoff/chalcocite_fec_36g.toml -j 8 --record`` on the
speed grade's C18 layout (final DEF SHA-256 1046b626...), in which the fclk
input capture is built within 15 ps of its plan. A first start stopped on
``rebuilt``, since the committed LEF was still C16's, and ran again once it
was renewed. Every check passed but one, in 40 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 454 s
   FAIL  slack        41 of 42 items passed, 458 s
           fail hold/shift/FF: -0.008146 ns (at least 0), ha_in_data[526] to u_ha_pipe.first_stage[526]$_DFF_P_/D; 530 of 31503 endpoints miss, by 1.865 ns in all
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1543 s
   PASS  clocks       13 of 13 items passed, 1954 s
   SIGNOFF FAIL chalcocite_fec_36g (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, record

The flow had timed the input hold from a later reference register than
sign-off picks at FF (runs/release_2_0.rst, S6 and C19). Its other figures:
setup +19.8 ps at SS, IR drop 2.03% (14.2 mV), power 264.0 mW at TT, 174.2 mW
of it the macros. Its ``--record`` wrote the speed grade's rows of
runs/signoff.csv, which stand until a passing run renews them.

A draw of further DRC windows on C18 (``--only drc --seed 1``) passed, and
was superseded with the layout.

On C19, ``--only slack,electrical`` passed both products (E2):

.. code-block:: text

   chalcocite_fec      PASS  slack  42 of 42   setup_slack_ns=0.021104 hold_slack_ns=0.00612
   chalcocite_fec_36g  PASS  slack  42 of 42   setup_slack_ns=0.020775 hold_slack_ns=0.004806
