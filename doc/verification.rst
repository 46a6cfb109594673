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
       bytes, two errors in one codeword, every single-bit and two-bit error
       value at every byte position, syndromes that the decoder must refuse,
       counters and the error log after every phase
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
