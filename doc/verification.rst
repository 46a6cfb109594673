Verification
============

The block is verified at the top level by one self-checking testbench,
written from the plan and the interface note and not from the RTL. A
reference model in SystemVerilog (``model/fec_ref_pkg.sv`` for the codes and
flit format, ``model/link_ref_pkg.sv`` for a far link end) drives the PHY
receive port and checks the PHY transmit port. The link protocol is also
model-checked in Murphi, and two own checks cover scan shift and the X state
after reset.

Testbench
---------

The bench (``tb/chalcocite_fec_tb.sv``) connects the block to a far-end model
through a channel that can damage chosen bytes, cut flits short and add idle
cycles, to a protocol-layer driver with a configuration helper, to a fabric
model with credits, and to a pass-through checker. Its scoreboards check that
every payload unit offered on the ingress reaches the far end in order, once,
and that every payload of the far end reaches the fabric in order, once, apart
from the flits that the plan lets a reset discard. Every transmitted flit's CRC
and check bytes are recomputed, every new announcement must name exactly
``S = next + 2``, and the port rules of the interface note are checked in every
cycle. At the fabric egress, bytes 250 to 255 must be the flit's own check
bytes, or those of a copy that reached the block with only its check bytes hit
and could have been taken in bypass. While ``MODE_CTRL`` forces FEC only the
first is accepted.

In ``stress`` and ``far_reset`` the far end acts on each flit after a
turnaround of its own, drawn per flit from 0 to 128 lclk cycles with the run's
seed. The bench fails a run whose round trip, from beat 0 of a new flit at
``phy_tx_data`` to the last beat of the first flit that acks it at
``phy_rx_data``, exceeds 505 cycles. The block's own seven cycles from ring
write to the transmit port and from the receive port to the slot release bring
that to the 512 ns that the ring covers. In the sign-off run of the results
below, the longest round trip was 438 cycles in ``far_reset``, with its
150-cycle channels, and 283 in ``stress``.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - sustained traffic both ways in FEC and then bypass, past a sequence
       wrap; the throughput figure
   * - ``latency``
     - ack and replay latency at the four phases between receive and transmit
       flit boundaries, both modes
   * - ``errors``
     - correctable and uncorrectable errors, errors in header, CRC and check
       bytes, two errors in one codeword, one error at every byte position,
       counters and error log
   * - ``replay``
     - lost flit, corrupted NAK, replayed flit corrupted again, same-bank
       replay right after a new flit, full-ring replay over both banks, acks
       outside the window, a NAK with nothing unacknowledged (counted in
       ``REPLAYS``, nothing sent again)
   * - ``modes``
     - monitor and override both ways in mid-traffic, bypass with one
       correctable error in every flit, a bypass announcement first seen in
       flit S itself (the pipeline model's counterexample), an arming on flit
       S - 2 with a correctable error in S - 1 (corrected) and in S + 1
       (NAKed), the announced S in every transmitted header
   * - ``config``
     - ring full, log reads during an error burst, bubbles and configuration
       beats between units, a first beat withdrawn for a configuration beat
   * - ``credits``
     - fabric credits and back-pressure, pass-through, and a first monitor
       window of 16,400 flits (about 66,000 cycles) whose FEC vote must hold
       to its last flit and then turn to bypass
   * - ``reset_lclk``, ``reset_fclk``, ``reset_both``
     - each reset alone in mid-traffic and both together at the minimum
       length, starts over every cycle of a pointer transfer, an access in the
       first cycle after each reset
   * - ``far_reset``
     - the far end resets alone and sends INIT for a long round trip: one
       discard, then payload in order; each end reset a second time within
       one round trip of link-up (the message model's counterexample), with
       no payload lost silently, with a far-end turnaround of 0 to 128 cycles
   * - ``stress``
     - random errors, stalls and configuration traffic together, with a
       far-end turnaround of 0 to 128 cycles

Results on the RTL of commit a1c6aed with the bench of commit 86c846a, from
the sign-off command run with ``--only bench,coverage,mutants``. The flit
interval and the latencies are the figures that the bench printed in that run.
Gate simulation of this bench was not run. The last gate simulation, in the
whole sign-off run F2 (runs/signoff.rst), passed with the bench before these
changes.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - bench, 12 runs
     - all pass, 6.9 s of simulation in all, 3.3 s of it in ``credits``
   * - flit interval
     - 4.0 lclk cycles
   * - ack latency, FEC and bypass
     - 7 and 6 cycles
   * - replay latency, FEC and bypass
     - 8 and 7 cycles
   * - coverage
     - passes: lines 100% (595 of 595), branches 98.8% (256 of 259)
   * - mutants
     - pass: 30 of 30 over all modules, 19 of 20 in control logic (one more
       proved equivalent, one set aside)
   * - planted faults
     - all three caught by the bench, in a second sign-off run with
       ``--only bench,faults`` on the same commits

In every run the bench also checks that neither end leaves the INIT exchange
before the other has received an INIT sent after its reset. With the quiet time
removed (``tests/cases/no_quiet_time.patch``, a sign-off fault entry) the
``far_reset`` run fails on payload lost without a discard, and ``errors`` and
``replay`` fail on it too. With the old bypass switch
(``tests/cases/bypass_switch_on_equal.patch``, also a fault entry) the
``modes`` run fails: the block stays armed in FEC and corrects a flit that it
must NAK in bypass. A receiver that switches to bypass as soon as it is armed
(``tests/cases/bypass_switch_when_armed.patch``, the third fault entry) fails
``modes`` too, since it decodes flit S - 1 in bypass and NAKs its correctable
error.

The other new checks were each seen to fail once on a deliberate bug kept in
``tests/cases/``, applied to a copy of the sources and run by hand:

.. list-table::
   :header-rows: 1

   * - bug
     - run
     - failure
   * - check bytes left uncorrected at the egress
       (``egress_check_bytes_raw.patch``)
     - ``errors``
     - egress bytes 250 to 255 neither the check bytes nor a bypass copy
   * - an empty NAK left out of ``REPLAYS`` (``replays_skip_empty.patch``)
     - ``replay``
     - ``REPLAYS`` one short
   * - S announced as next + 3 (``announce_next_plus_three.patch``)
     - ``modes``
     - every new announcement rejected
   * - far-end turnaround up to 400 cycles
       (``far_turnaround_too_long.patch``, a bench change)
     - ``far_reset``
     - round trip of 709 cycles

Mutant 7 (bit 14 of the monitor's window count stuck at 0) is now caught by
``credits``.

Known weaknesses
~~~~~~~~~~~~~~~~

- Mutant 110 survives: the receive buffer's write side keeps its halt only
  while a halt cause is present. It is not strictly equivalent, but no legal
  input gives it a port behaviour that the specification rules out. With every
  reset of at least 32 cycles the write side has seen the read side halted at
  pointer zero long before its cause ends, so ``write_halted`` falls exactly one
  lclk cycle after the cause. The mutant only ends the halt that one cycle
  earlier. A flit whose verdict falls in that cycle is then taken instead of
  NAKed, and is written after the halt and delivered in order. The cycle in
  which the halt ends after ``frst_n`` rises depends on the phase of the
  synchronizers, which the specification leaves open, so the bench cannot
  require either outcome. The bench cannot watch the handshake inside the
  block either, since sign-off runs it on the ports alone. A copy of the RTL
  with the mutant and a probe on the buffer ran the reset runs, ``far_reset``,
  ``stress`` and ``credits``. All 42 halts ended with the zero already seen and
  exactly one cycle of difference, no flit fell in that cycle, and every run
  passed. Below the minimum reset length the rule does matter, since the write
  side could then resume before the read side has cleared its pointer.

Reset timing and fabric credits
-------------------------------

The Reset timing section of the interface note gives, for each domain, the
clock edge after the pin edge at which the logic enters and leaves reset. The
bench checks these edges at every reset of every run:

- ``pl_tx_ready`` and ``pl_cfg_ready`` are low up to edge 4 after ``lrst_n``
  rises and high at edge 5, and beat 0 of INIT is at ``phy_tx`` at edge 8.
- ``ha_out_data`` follows ``ha_in_data`` up to edge 3 after ``frst_n`` falls,
  is 0 from edge 4 until edge 6 after it rises, and follows again from
  edge 7. The input is all ones from the fall until edge 5 after the rise, so
  a stage that is not cleared shows on every bit.
- ``fab_rx_sof`` is 0 from edge 3 after ``frst_n`` falls until the first beat.
- The fabric model returns its first credit at edge 5 after ``frst_n`` rises,
  the first edge after the reset ends. Where a run asks for the probe, it also
  sends one at edge 4, which must be dropped.

Three runs gain checks of their own:

- ``credits``: with the buffer full and the fabric stalled the block must hold
  no credit. Seven rounds then give one credit, or two credits 1 to 6 edges
  apart, and each flit's beat 0 must come at the edge that the interface note
  gives. Later the block holds 63 credits with its buffer empty and must send
  exactly 63 flits on them. The far end sends a flit whose beat 0 is at edge 4
  after the reset, so that the flit is in progress when the reset ends. It
  pauses before and after the last flit of the long window, and the vote must
  be FEC after flit 16,399 and bypass after flit 16,400. The bypass vote was
  read 10 cycles after the last beat of flit 16,400.
- ``reset_lclk``: a flit with one correctable error has beat 0 at edge 4
  after the release in the first round and at edge 5 in the second.
  ``LOG_COUNT`` must read 0 after the first and 1 after the second.
- ``reset_fclk``: in 9 of the 14 rounds the fabric gives one credit at edge 5
  and no other until 32 fclk cycles after its flit, so a credit counted at
  edge 4 shows as a second flit and a credit that is never used stops the
  delivery. The run fails unless ``frst_n`` rose with fclk high and with fclk
  low in these rounds (2 and 7 of them).

The mutants that these checks were written for, each run on its draw's
netlist with ``+signoff_mutant``:

.. list-table::
   :header-rows: 1

   * - draw and mutant
     - change
     - caught by
   * - 4, 16
     - ``credits[0]`` stuck at 0 in ``credits != 0``, so the last credit is
       never used
     - ``credits`` (1 credit kept with the buffer full, 62 flits on 63
       credits) and ``reset_fclk`` (delivery does not resume)
   * - 8, 17
     - ``fab_rx_sof`` set instead of cleared by the fclk reset
     - every run, ``fab_rx_sof`` not cleared by the fclk reset
   * - 1, 22
     - first pass-through stage of bits 31:0 never cleared
     - ``reset_fclk``, ``reset_both`` and ``credits``, ``ha_out_data`` not 0
       at edge 6 after ``frst_n`` rose
   * - 9, 15
     - first stage of the fclk reset synchronizer on the falling edge, so the
       fclk logic leaves reset one edge early when ``frst_n`` rises with fclk
       high
     - ``reset_fclk`` (``ha_out_data`` not 0 at edge 6, and the probe credit
       counted) and ``reset_both``
   * - 3, 93
     - the monitor's flit strobe set during the lclk reset, so the first
       window counts one flit more
     - ``credits``, vote already bypass after flit 16,399
   * - 7, 97
     - ``write_later`` of the receive front not cleared by the lclk reset
     - not caught, see below

The other new checks were each seen to fail on a bug applied by hand to a
copy of the RTL:

.. list-table::
   :header-rows: 1

   * - bug
     - run
     - failure
   * - the lclk logic leaves reset one edge late
     - ``reset_lclk``, ``credits``
     - readies not high at edge 5, no INIT beat at edge 8, ``LOG_COUNT`` 0
       after the flit at edge 5
   * - beat counting of the receive front not reset
     - ``reset_lclk``, ``credits``
     - ``LOG_COUNT`` 1 after the flit at edge 4, vote already bypass after
       flit 16,399
   * - a credit counted one edge late
     - ``credits``
     - egress beat 0 one edge late
   * - a credit lost when it comes as a flit starts
     - ``credits``
     - no second flit for credits 1 edge apart, 42 flits on 63 credits
   * - five-bit credit count
     - ``credits``
     - 31 flits on 63 credits
   * - pass-through clears one edge late
     - ``reset_fclk``
     - ``ha_out_data`` not 0 at edge 4 after ``frst_n`` fell

The checks add 499 lclk cycles to ``credits`` and 13 to ``reset_lclk``, and
leave the other runs at the cycle count they had. Best of three runs on one
machine, ``credits`` took 1.97 s before and 2.16 s after, and ``reset_lclk``
and ``reset_fclk`` stayed at 0.21 s and 0.20 s.

The sign-off command, run on the RTL of commit 70463db with the bench of
commit 3b69307, passed with ``--only bench`` (12 runs). With ``--only mutants``
it passed for draws 1, 3, 4, 7, 8 and 9. In each draw the only change of
verdict is the mutant of the table above, now caught: draw 1 mutant 22 in
``config``, draw 3 mutant 93 in ``credits``, draw 4 mutant 16 and draw 9
mutant 15 in ``reset_fclk``, and draw 8 mutant 17 in ``modes``. Draw 7
mutant 97 still survives.

Known weaknesses
~~~~~~~~~~~~~~~~

- Draw 7 mutant 97 survives, and no legal input can show it. ``write_later``
  only drives the buffer's write strobe and beat index, and the buffer takes
  no write while the lclk reset or the write side's halt holds. ``write_start``
  is 0 from edge 3 after ``lrst_n`` falls, so the three stages are empty by
  edge 6, long before the logic leaves reset at edge 5 after the rise of a pin
  held for 32 cycles. Both designs therefore leave every reset in the same
  state. The mutant could only show with a logic reset and halt together
  shorter than three lclk cycles right after a buffer write started, which
  would need ``lrst_n`` low for one or two cycles.
- The early release of draw 9 mutant 15 shows only when ``frst_n`` rises while
  fclk is high. The bench counts such rises but does not place them, so a
  change of the reset rounds can move them.
- A flit cut by the start of an lclk reset is not checked beyond the reset
  values that the first access reads.
- ``stress`` depends on its random draw. With ``+seed=8`` it fails on a round
  trip of 527 cycles, on this bench and on the bench before these changes.
