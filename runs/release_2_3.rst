Release 2.3: the transmit announcement follows the header's own votes
=====================================================================

A NOP or PAYLOAD header could carry announce 1 and the old S beside a vote
field of FEC. The framer registered the announcement a cycle behind the votes,
while the header took the local vote as it stood, so a local vote that fell to
FEC (a ``MODE_CTRL`` write, or the monitor) in the cycle before a slot's
header gave vote 0, announce 1 and S in that header, at one phase of the
transmit slot in four. A drop of the far vote ended the announcement one
header late in the same way. A receiver that follows the plan does not arm on
such a header, since its vote field makes the far vote FEC, so no data was
lost, but the header broke the rule that announce is 1 only while both votes
are bypass.

The framer now gives announce as the AND of the two votes of the same cycle,
and S follows ``next + 2`` while either vote is FEC and holds from the first
cycle in which both are bypass, so the vote field, announce and S of one header
come from one cycle's votes for every source of a vote change. S is the value
the plan gives (``next`` before the first announcing slot takes a flit). The
``announcing`` flop is gone, and the ``STATUS`` announcing bit now reads the
two votes of its cycle. RTL, testbench and sign-off configuration changed; the
outline, macros, pins and pin order did not.

Testbench
---------

Every run now fails a transmitted header with announce 1 beside an FEC vote.
``modes`` times the end of an announcement at each phase of the transmit slot,
after a ``MODE_CTRL`` write forcing FEC (headers from edge n + 4 on carry vote
0, announce 0 and S 0) and after the far end turns to FEC while both ends
decode in bypass (headers from edge m + 5 on carry announce 0 and S 0), with
four phases seen twice each in 8 attempts (Verification, Announcement against
the votes). On the framer before the change ``modes`` fails both at the one
phase that the fault needs:

.. code-block:: text

   BENCH FAIL: transmitted announcement of bypass from 638 beside an FEC vote
   BENCH FAIL: modes announce end: header 4 edges after the MODE_CTRL write: vote 0, announce 1, bypass_sequence 638, expected 0, 0, 0
   BENCH FAIL: modes far vote drop: header 5 edges after the far flit: announce 1, bypass_sequence 718, expected 0, 0

The old framer stays in as the planted fault
``tests/cases/announce_one_cycle_late.patch`` of both sign-off configurations.
Probing the RTL simulation for the far-vote test showed the plan's vote edges
one edge late. The far vote moves at m + 3 (m + 2 in bypass) and the monitor's
vote two edges after it, with m the edge that takes the flit's last beat, and
the plan now says so.

Layout runs
-----------

Each product was laid out again from its new netlist at 8 threads. The first
attempts found four faults of the flow that the release 2.2 placements had not
exposed.

.. list-table::
   :header-rows: 1

   * - run
     - product, flow
     - result
   * - C23
     - 1.0 GHz, 6e602c9
     - stopped at the hold stage: the tree stage ended at +43.8 ps on the
       per-layer wire estimates, the hold stage found -15.3 ps on the
       extraction rules (``u_rx_front.beat_data[220]`` to
       ``u_crc_check/state[50]``, eight XOR levels) and its guard stopped
       the run at -15.4 ps
   * - C24
     - 1.0 GHz, tree-stage repair on the extraction rules
     - hold stage starts at +15.0 ps; routed, but lclk skew 89.8 ps (limit
       80) and a port register 56.7 ps from the mean (bound 50): the
       scan-shift repair of the ``scan_clk`` wire had put a ``BUFx6f`` with
       74 ps on an lclk tree net of 178 um that carries four ring SRAM clock
       buffers
   * - C25
     - 1.0 GHz, tree nets held for that repair (76f3cc5)
     - lclk skew 55.0 ps, mean insertion 291.4 ps; every own check passes;
       final DEF df188b71...
   * - K4
     - speed grade, the new RTL on release 2.2's flow (cd32852)
     - mean lclk insertion 341.7 ps, flow setup +1.7 ps at SS: the speed
       grade's thinner margins come with the new placement, not with the flow
       changes
   * - C26
     - speed grade, 76f3cc5
     - routed; scan shift of the final netlist fails all 911 bits of chain 11,
       and the slow timing model's ``pl_tx_valid``/``pl_tx_cfg`` hold arcs lie
       4.97 ps from flat timing (tolerance 2 ps); sign-off slack (T2, ``--only
       timing``) +1.2 ps setup at SS
   * - C27
     - speed grade, chain start at the port's polarity
     - scan shift passes; flow setup -0.3 ps at SS after the functional ECO,
       timing model +4.66 ps on ``pl_tx_cfg`` hold
   * - C28
     - speed grade, setup sizing in the functional ECO (7073607)
     - flow setup +2.0 ps, timing models within 0.82 ps; every own check
       passes; final DEF 27d74527...

In C26 a repair at placement had put an inverter pair on ``scan_in[11]``'s
wire, and the tree stage's restitch, which took the first cell behind each
``scan_in`` port for its buffer, joined chain 11 behind the first inverter.
The restitch now walks the port's buffers and inverters to the first net with
the port's polarity and stops on any other cell. The equivalence check
compares the netlists in functional mode, so only the own scan shift
simulation saw it.

The flow changes leave C25 as it was: the 1.0 GHz product was built again in
a clone with each of them and gave the same final DEF (df188b71...). The same
clone at commit 3e92f56 rebuilt release 2.2's 1.0 GHz layout to its recorded
digest (3d0eea3d...), so the machine repeats the recorded builds.

Scan-shift lead of the speed grade
----------------------------------

The hold stage of the speed grade found ``scan_clk`` reaching the fclk
registers 22.8 ps after the lclk registers, against 13 ps before asked, and
put its balance buffers on the lclk mux's scan input. The first one made the
lclk registers 129 ps earlier instead of later, and the eighth left them 48.1
ps short of the asked gap, so the fclk registers see ``scan_clk`` about 35 ps
after the lclk registers as built. The cause is the ``scan_clk`` wire: the
placement stage, where ``scan_clk`` is a constant, gave it two ``BUFx2`` cells
in RVT with a 192 ps and a 171 ps slew, and the first balance buffer drives the
lclk mux's pins with a clean edge. The 1.0 GHz product has one such buffer
(171 ps) driving both muxes, so its trees stay together (8.0 ps) and need no
balance. The late fclk registers cost the speed grade's ``ha_in_data`` inputs
delay cells for shift hold, which is where its functional setup at SS went.
Giving the ``scan_clk`` wire clock buffers before the balance changes both
layouts and is left open.

Sign-off
--------

S10 and S11 ran ``--record`` on C25 and C28 and gave SIGNOFF PASS on both,
each with the old framer caught as a planted fault. One whole ``make
signoff`` call from a fresh clone of 881e2a9 (M4) rebuilt both layouts to
their recorded digests and gave SIGNOFF PASS and all 16 own checks on each,
with the record check comparing S10's and S11's figures. DRC draws 2 and 3
(D12 to D15) passed on both. ``--release`` gave SIGNOFF PASS on the 1.0 GHz
product (R6) and was not run on the speed grade.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, 2.2 (C21, S8)
     - 1.0 GHz, 2.3 (C25, S10)
     - speed grade, 2.2 (C22, S9)
     - speed grade, 2.3 (C28, S11)
   * - setup at SS, func
     - +37.6 ps
     - +53.9 ps
     - +17.5 ps
     - +5.0 ps
   * - hold at FF
     - +6.7 ps
     - +8.3 ps
     - +2.6 ps (shift)
     - +5.7 ps
   * - mean lclk insertion, skew
     - 318.4 ps, 43.7 ps
     - 291.4 ps, 55.0 ps
     - 326.0 ps, 30.3 ps
     - 342.5 ps, 30.2 ps
   * - offsets off their plan
     - none
     - none
     - +2.3 ps, -9.1 ps
     - +7.5 ps, -12.4 ps
   * - hold cells, input class
     - 3.10%, 238.6 um2
     - 3.38%, 248.8 um2
     - 2.08%, 190.8 um2
     - 2.28%, 209.5 um2
   * - tracks over the 25% reserve at global route
     - 872
     - 946
     - 2,178
     - 1,228
   * - IR drop, power at TT
     - 2.08%, 198.2 mW
     - 2.08%, 198.6 mW
     - 2.03%, 262.8 mW
     - 2.03%, 267.6 mW

The output hold class stays at 0 on both. Sign-off figures come from S10 and
S11 (runs/signoff.rst), the rest from the own checks on C25 and C28.

What is open
------------

- The speed grade's scan-shift lead is built about 35 ps the wrong way, from
  the weak ``scan_clk`` wire above; its functional setup at SS is +5.0 ps at sign-off (S11), on the
  ``ha_in_data`` inputs.
- The speed grade's mean lclk insertion is 342.5 ps, 7.5 ps inside the 350
  ps target (326.0 ps in release 2.2), on a tree that the builder made from
  the new placement (K4 gives 341.7 ps on release 2.2's flow).
- The flow's extraction still counts vias without resistance (release 2.2,
  run K3).
