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

Decoder sweeps
~~~~~~~~~~~~~~

The decoder locates an error by comparing S1 with alpha^k S0 at every power k
at once, so a fault in the comparison of one byte shows only for some error
values at that byte. The ``errors`` run therefore ends with three sweeps in FEC
mode, in which each damaged flit, of any type, carries one error or one chosen
pair of syndromes in each codeword.

- Single-bit sweep, 688 flits. In round r (0 to 7) the flit of position p has
  bit (r + 3c) mod 8 inverted in byte 3p + c of each codeword c, so every byte
  sees each of the eight single-bit values once. Every flit must be corrected
  without a NAK and counted in ``CORRECTED_FLITS``, every codeword must be
  logged with its byte index and syndromes, and a PAYLOAD flit must reach the
  fabric with its payload, sequence, CRC and check bytes as sent.
- Two-bit sweep, the same with the 28 values of two set bits, 2,408 flits. The
  counters are read after every round, but of the log only the seven entries
  of bytes 249 to 255. A wrong location can pass the CRC only among the check
  bytes, whose CRC weight is zero, and the counters show every other one.
- Refused syndromes, 186 flits. Errors in the two check bytes of a codeword
  give it chosen syndromes while the raw CRC stays good: S1 / S0 = alpha^k for
  every k from the codeword's symbol count to 254, S0 = 0 with each single-bit
  S1, and S1 = 0 with each single-bit S0. Every such flit must fail its verdict
  and be NAKed, and every codeword must be logged with index 0xFF.

Until now only the last 512 log entries of the run were compared, so the
entries of the earlier phases were overwritten unread. The log is now read
after every phase, and within the sweeps before it can wrap, with the reads
queued back to back (about 4 lclk cycles a read instead of 9).

The six survivors of the locate logic in draws 1, 2, 4, 6 and 9 each give the
wrong product alpha^k S0 at one byte for 64 or 128 values of S0, exactly one of
them a single-bit value. That error is then refused instead of corrected.
Each was run on a copy of the bench that runs one sweep alone, with the
receiver model off, and the first checks to fail were these:

.. list-table::
   :header-rows: 1

   * - draw (``--seed``)
     - mutant
     - byte
     - value refused
     - failing checks in the single-bit sweep
   * - 1
     - 28
     - 160
     - 0x02
     - log entry with index 0xFF, ``CORRECTED_FLITS`` and ``FAILED_FLITS``
   * - 2
     - 23
     - 95
     - 0x08
     - the same
   * - 4
     - 24
     - 177
     - 0x80
     - the same, and an entry of byte 231 with index 0xF7, where byte 177
       matches as well
   * - 4
     - 28
     - 181
     - 0x10
     - the same as draw 1
   * - 6
     - 29
     - 52
     - 0x20
     - the same as draw 1, and in the refused sweep S1 = 0 with S0 = 0x20
       logged at byte 52
   * - 9
     - 27
     - 109
     - 0x08
     - the same as draw 1

In the whole ``errors`` run the first failure is the receiver model's ack
and NAK against the transmitted header, since the block NAKs a flit that the
model accepts. The two-bit sweep alone catches all six too. We also took the
comparison of every locate mutant in draws 0 to 9 that could be isolated from
its netlist (26 of them) and evaluated it for all 65,536 syndrome pairs. Each
changes at least one single-bit or two-bit value, and two (mutant 26 of draw 1
and 22 of draw 7) change no single-bit value. Mutant 26 of draw 1 is caught by the two-bit
sweep alone.

The sweeps make ``errors`` 35,928 lclk cycles long instead of 6,304. Run alone
on one machine, it took 1.4 to 1.5 s against 0.37 s for the bench before. The
sign-off bench check took 2.1 s for ``errors`` and 8.9 s for the 12 runs, on a
busier machine than the same check before these changes (0.33 s and 6.3 s).
To keep the run short, the channel now drops its spent corruption rules, of
which the run adds about 3,600.

The sign-off command on this bench passes ``--only bench``, and ``--only
mutants`` with ``--seed`` 1, 2, 4, 6 and 9. All six locate mutants are caught
by ``errors``, and those draws keep no survivor that they did not have before.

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
- Error values of three or more set bits reach every byte position only
  through the random values of the first position sweep, one per byte. A
  locate fault that changes only such values at one byte would survive. None
  of the 26 locate mutants evaluated does.
- The refused sweep tries one S0 for each refused ratio. A locate fault that
  only adds a false match for another S0, without losing a correction, is
  seen only by chance. Each of the 26 locate mutants evaluated also loses
  the correction of a single-bit or two-bit value.
- In the two-bit sweep the log entries of bytes 0 to 248 are not read, which
  saves about 28,000 cycles of log reads.
