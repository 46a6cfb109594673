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
       first cycle after each reset, the receive buffer's halt edges at the
       ports (``reset_fclk``, ``reset_both``)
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

Receive buffer halt
~~~~~~~~~~~~~~~~~~~

The interface note (Receive buffer halt) now gives the exact lclk edges,
counted from the ``frst_n`` edges, at which in-order flits stop and start being
accepted. We checked them at the ports rather than arguing them, because a
write side that ends its halt one cycle early (mutant 110) or begins it one
cycle late (mutant 98) moves exactly these edges.

- ``reset_fclk`` sends one far-end flit per round with the link otherwise idle,
  timed against a 32-cycle ``frst_n`` pulse. Its last beat meets lclk edges -2
  to 1 around the fall and -1 to 2 around the rise (one later in bypass), with
  the pin at two sub-cycle phases of lclk, so every boundary edge is met from
  both sides. The lclk and fclk phases drift against each other from round to
  round. The bench reads the outcome from the block's next ack or NAK and fails
  a flit accepted or NAKed on the wrong side. It then compares ``NAK_EVENTS``
  with the NAK events seen and ``ACCEPTED_FLITS`` with the acks, and requires
  ``FAILED_FLITS`` unchanged, in FEC and in bypass.
- ``reset_both`` resets both pins for 32 cycles and holds ``frst_n`` until the
  link is back in RUN, then probes the late rise at edges 0 and 1.
- Every run fails an egress flit that was in the buffer before a reset: from
  fclk edge 5 after ``lrst_n`` falls (no flit sent before that reset), and from
  the pin edge after ``frst_n`` falls (no flit acked before the halt).
- ``reset_fclk`` also drives a 2.6-cycle ``frst_n`` pulse with traffic running
  and then a full reset, after which delivery must resume.

.. list-table::
   :header-rows: 1

   * - mutant (draw)
     - change
     - result
   * - 110 (0)
     - write side stopped only while a halt cause is present
     - caught by ``reset_fclk`` (flit at edge 0 after the rise accepted) and
       ``reset_both`` (the same at the late ``frst_n``)
   * - 98 (4)
     - write side stopped only once ``write_halted`` is set
     - caught by ``reset_fclk`` (flit at edge 0 after the fall accepted)
   * - 95 (7), 101 (6)
     - read side takes the write side's zero as seen at once, or only while
       it is not shown
     - argued below
   * - 102 (7)
     - ``flit_ready`` ignores ``read_halted``
     - argued below
   * - 10 (8)
     - read side's zero flag not held
     - argued below

The four read-side mutants change only when the read side leaves its halt. It
leaves once its cause (``frst``, or ``lrst_n`` seen on fclk) has ended and,
with the RTL, once it has seen the write side halted at pointer zero. The
write side shows that within about 13 ns of the pin falling, even when the
egress is inside a flit and the read side halts three fclk cycles late. With a
pulse of at least 32 cycles the zero is therefore seen before the cause ends,
so mutants 95, 101 and 102 leave at the same fclk edge as the RTL. In that one
cycle both pointers are zero, so no flit can start either way. To tell them
apart the cause would have to end first. That needs an ``lrst_n`` pulse of
about 6 lclk cycles while the buffer holds flits and the egress holds credits,
so that the read side resumes while the write pointer it sees has not yet
returned to zero and sends a stale slot. The interface note puts such a pulse
outside the specification, and this sequence was not run.

Mutant 10 would matter only if the write side ended its halt at least two fclk
edges before the read side. After ``frst_n`` rises the write side ends its halt
at lclk edge 3, at least 2.0 ns after the pin, while the read side's last look
at ``write_halted`` before it leaves is taken at fclk edge 2, at most 1.82 ns
after it. With ``lrst_n`` involved the write side ends later than the read
side. The mutant therefore leaves at the same edge for every legal input. It
could differ only when a synchronizer resolves a cycle late, which RTL
simulation does not model, or after a pulse shorter than the handshake.

The new phases add 7 us of simulation to ``reset_fclk`` (6 to 13 us, 0.27 to
0.69 s) and 5 us to ``reset_both`` (14 to 19 us, 0.67 to 0.75 s).
``reset_lclk`` is unchanged at 6 us. The sign-off command run with ``--only
bench`` passes all 12 runs in 6.7 s of simulation, against 6.3 s before.

Known weaknesses
~~~~~~~~~~~~~~~~

- Mutants 95, 101 and 102 (read side of the halt) and 10 (read side's zero
  flag not held) survive with every reset of at least 32 cycles, as argued
  under Receive buffer halt above. A shorter pulse is outside the interface
  note, so no check can require the outcome that would tell them apart.
- The egress checks for flits left in the buffer over a reset, the counter
  checks of the halt edges and the short-pulse recovery were written from the
  interface note and pass on the RTL, but were not seen to fail on a mutant.
- The pulse below the minimum length is run for ``frst_n`` only. A 0.5-cycle
  ``lrst_n`` pulse trips the bench's own lclk port rules, which assume a
  reset at least as long as the logic's, so it is not part of any run.
