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

The same bench runs both products. It learns the product only from the define
``SPEED_GRADE_36G``, which picks the dut's module name and, in
``model/link_ref_pkg.sv``, the ring depth ``REPLAY_FLITS`` and the timer's
reset value ``REPLAY_TIMEOUT_RESET``. What differs between the products is
listed under Both products below.

In ``stress`` and ``far_reset`` the far end acts on each flit after a
turnaround of its own, drawn per flit from 0 to 128 lclk cycles with the run's
seed. The bench fails a run whose round trip, from beat 0 of a new flit at
``phy_tx_data`` to the last beat of the first flit that acks it at
``phy_rx_data``, exceeds 4 x ``REPLAY_FLITS`` - 7 cycles (505 at 128 flits).
The block's own seven cycles from ring write to the transmit port and from the
receive port to the slot release bring that to the 4 x ``REPLAY_FLITS``
cycles that the ring covers. In the sign-off run of the results
below, the longest round trip was 438 cycles in ``far_reset``, with its
150-cycle channels, and 142 in ``stress``. A replayed flit starts its round
trip again when it is sent again, since its first copy may have been lost.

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
       replay right after a new flit, replays from both sides of every bank
       boundary and of the ring index wrap, acks outside the window, the
       replay timer at its reset value and with each power of two up to the
       ring depth unacknowledged, a NAK with nothing unacknowledged (counted
       in ``REPLAYS``, nothing sent again)
   * - ``modes``
     - monitor and override both ways in mid-traffic, bypass with one
       correctable error in every flit, a bypass announcement first seen in
       flit S itself (the pipeline model's counterexample), an arming on flit
       S - 2 with a correctable error in S - 1 (corrected) and in S + 1
       (NAKed), the announced S in every transmitted header, and the end of
       an announcement at each phase of the transmit slot, after a
       ``MODE_CTRL`` write that forces FEC and after a drop of the far vote
   * - ``config``
     - ring full at the product's depth and the replay of the whole window,
       a whole window lost at the far end and replayed across the index wrap,
       log reads during an error burst, bubbles and configuration beats
       between units, a first beat withdrawn for a configuration beat
   * - ``credits``
     - fabric credits and back-pressure, pass-through, and a first monitor
       window of 16,400 flits (about 66,000 cycles) whose FEC vote must hold
       to its last flit and then turn to bypass
   * - ``reset_lclk``, ``reset_fclk``, ``reset_both``
     - each reset alone in mid-traffic and both together at the minimum
       length, starts over every cycle of a pointer transfer, an access in the
       first cycle after each reset, the receive buffer's halt edges at the
       ports (``reset_fclk``, ``reset_both``), two pulses of one pin one and
       two cycles apart (``reset_lclk``, ``reset_fclk``)
   * - ``far_reset``
     - the far end resets alone and sends INIT for a long round trip: one
       discard, then payload in order; each end reset a second time within
       one round trip of link-up (the message model's counterexample), with
       no payload lost silently, with a far-end turnaround of 0 to 128 cycles.
       The far end also resets again during the INIT exchange, before and
       after the block's INIT_SEEN has reached it.
   * - ``stress``
     - random errors, stalls and configuration traffic together, with a
       far-end turnaround of 0 to 128 cycles

Results on the RTL of commit a1c6aed with the bench of commit 0faa692, from
the sign-off command run with ``--record --only bench,mutants,coverage,faults
-j 8`` (run B1 in Sign-off runs). The flit interval and the latencies are
the figures that the bench printed in that run.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - bench, 12 runs
     - all pass, 8.0 s of simulation in all, 2.3 s of it in ``credits`` and
       1.7 s in ``errors``
   * - flit interval
     - 4.0 lclk cycles
   * - ack latency, FEC and bypass
     - 7 and 6 cycles
   * - replay latency, FEC and bypass
     - 8 and 7 cycles
   * - coverage
     - passes: lines 100% (595 of 595), branches 99.2% (257 of 259); the two
       left are the saturation arms of the counters
   * - mutants
     - default draw: 30 of 30 over all modules, 20 of 20 in control logic (one
       more proved equivalent, one set aside); draws 1 to 11 in the Mutant
       draws record
   * - planted faults
     - all three caught by the bench in the same run
   * - gate simulation
     - all 12 runs pass on the synthesized and the final netlist of release
       1.0, from three random starts and from all ones (run G1, ``--only
       gatesim``)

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
``tests/cases/``, applied to a copy of the sources and run outside the
sign-off command:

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

Announcement against the votes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A NOP or PAYLOAD header carries the vote, announce and S of the votes held
three edges before its beat 0 leaves (Chalcocite-FEC design plan, Mode votes
and bypass). Every run fails a transmitted header with announce 1 beside an
FEC vote, as well as one with S but no announce. Two parts of ``modes`` time
the end of an announcement while both ends vote bypass:

- A ``MODE_CTRL`` write forcing FEC, taken at edge n while the block
  announces. Headers from edge n + 4 on must carry vote 0, announce 0 and S 0,
  and the earlier ones vote 1, announce 1 and the held S. The write is moved
  by a random wait until beat 0 has followed it by 1, 2, 3 and 4 edges at
  least twice each (8 writes on both products).
- A far end that turns to FEC while both ends decode in bypass. With m the
  edge that takes the last beat of its first FEC header's flit, the block's
  headers from edge m + 5 on must carry announce 0 and S 0, and the earlier
  ones the held S. The far end's flits are moved by one cycle before each
  drop until all four phases are seen twice (8 drops).

The planted fault ``tests/cases/announce_one_cycle_late.patch`` restores
the framer that registered the announcement a cycle behind the votes. On it
``modes`` fails both parts at the one phase of four where a header follows
the vote change by exactly three edges (announce 1 with vote 0 at n + 4, and
announce 1 at m + 5), and the general check fails with them. Both parts
pass on the RTL of both products.

Mutants of other draws
----------------------

The default draw and draws 1 to 9 of the sign-off command (``--seed``) left
31 survivors with the release 1.0 bench. They were grouped by the behaviour
that the bench did not check, that behaviour was settled in the interface note
where it was silent, and the checks below were written for it. With the new
bench the same draws catch 297 of 300 mutants over all modules and 192 of 200
in control logic, and the default draw catches 30 of 30 and 20 of 20. The
eleven survivors left are argued under Known weaknesses and in the group
sections, each with the input that would tell it apart.

Draws 10 and 11 were run afterwards on the same RTL and bench, and were not
used to change the bench. Both passed their bars, draw 10 with 29 of 30 over
all modules and 17 of 20 in control logic, and draw 11 with 30 of 30 and 20 of
20. The four survivors of draw 10 (13, 99, 107 and 109) are argued under Known
weaknesses. The Mutant draws record has the table of every draw.

The far-end resets during the INIT exchange (bench of commit 6334ecd, Far end
reset during the INIT exchange) were judged on draws 0 to 11, run again on the
new bench. Every draw passed its bars with the same counts as before, 356 of
360 over all modules and 229 of 240 in control logic, and the same 15
survivors. 5/98, 9/107 and 10/107, which the new cases were written for, still
survive, and no legal input tells them apart. The new checks did find four
deliberate bugs that the bench passed before. Draws 12 and 13 were run
afterwards on the same commit and were not used to change the bench. Draw 12
passed with 30 of 30 and 18 of 20 (survivors 92 and 104), and draw 13 with 29
of 30 and 17 of 20 (survivors 9, 93, 99 and 104). Of these, 12/104 is told
apart by two ``frst_n`` pulses close together, which ``reset_fclk`` now gives
(Both products, Reset pulse pairs).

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
model accepts. The two-bit sweep alone catches all six too. The comparison of
every locate mutant in draws 0 to 9 that could be isolated from its netlist
(26 of them) was also evaluated for all 65,536 syndrome pairs. Each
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

Receive buffer halt
~~~~~~~~~~~~~~~~~~~

The interface note (Receive buffer halt) now gives the exact lclk edges,
counted from the ``frst_n`` edges, at which in-order flits stop and start being
accepted. They were checked at the ports rather than argued, because a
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

Link state checks
~~~~~~~~~~~~~~~~~

Checks were added on the link state that the receiver keeps and that shows at
the transmit port. They cover the NAK number after a discard, the bypass switch
at flit S for an odd and an even S, and the far header fields of a flit that
fails its verdict.

- ``far_reset`` runs the receiver model of ``errors`` and ``replay`` through
  the three far-end resets, so the ack and NAK fields of every NOP and PAYLOAD
  header are compared with it. A flit toward the block is lost just before the
  first far-end reset, so a NAK event still waits for its echo at the discard.
  After the discard the block must send NAK number 0, and the next failure
  must send 1. The model is switched off before the block's own resets, because
  its quiet time starts a few cycles before the block's.
- ``modes`` switches to bypass at an odd and then at an even S. The far end is
  held idle until its next sequence gives S the chosen parity, and the block
  arms on an announcing NOP before flit S - 2 arrives. A correctable error in
  flit S - 1 must be corrected and one in flit S must fail, with one NAK event.
- ``replay`` (in FEC, on a NOP) and ``modes`` (in bypass, on a PAYLOAD in each
  of the two rounds above) send a flit whose header names another NAK number,
  ack, vote, announcement and S. Its check bytes are changed to match, so it
  decodes clean and fails on its CRC alone. The far end then sends nothing for
  48 cycles. The echo in the block's headers must not change, no replay may
  start, ``REPLAYS`` must stay as it was, and STATUS must still show the mode
  and far vote of the last good flit.

Each new check was seen to fail on the mutant that it targets and to pass on
the RTL in all 12 runs. The checks add about 1,200 lclk cycles to three runs.
Wall times move more between two sign-off runs of the same bench than this
adds, so the table gives both the cycles and the times that the sign-off
command printed. All 12 runs took 6.3 s before and 5.8 s after.

.. list-table::
   :header-rows: 1

   * - run
     - lclk cycles before
     - lclk cycles after
     - seconds before
     - seconds after
   * - ``replay``
     - 4,034
     - 4,129
     - 0.17
     - 0.22
   * - ``modes``
     - 4,060
     - 4,581
     - 0.23
     - 0.19
   * - ``far_reset``
     - 11,205
     - 11,802
     - 0.56
     - 0.49

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - result
   * - 3, 0
     - NAK number 2 instead of 0 after a discard
     - caught in ``far_reset``: NAK number 2 sent after the discard, and every
       header after it differs from the receiver model
   * - 7, 27
     - bit 0 of the stored S stuck at 0
     - caught in ``modes`` at the odd S: flit S - 1 is decoded in bypass, so
       ``CORRECTED_FLITS`` is one short and ``FAILED_FLITS`` one over
   * - 9, 106
     - far header fields taken from a flit that failed its verdict
     - caught in ``replay`` and ``modes``: the echo changes twice and
       ``REPLAYS`` is two over
   * - 5, 98
     - an INIT received outside RUN also discards
     - argued below
   * - 9, 107
     - a discard leaves ``nak_pending`` set
     - argued below

The sign-off command on this bench, with ``--only bench`` and then with
``--only mutants`` for each of the four draws, gave the following. Where
several runs fail on a mutant it names one of them.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - bench, 12 runs
     - all pass
   * - draw 3
     - 29 of 30 over all modules, 19 of 20 in control logic, mutant 0 caught in
       ``far_reset``
   * - draw 5
     - 30 of 30, 19 of 20, mutant 98 survives
   * - draw 7
     - 29 of 30, 16 of 20, mutant 27 caught in ``modes``
   * - draw 9
     - 27 of 30, 19 of 20, mutant 106 caught in ``modes``, mutant 107 survives

Mutant 98 gives no port behaviour that the specification rules out, for any
legal far end. The extra discard writes only registers that already hold the
values it would give them. INIT_WAIT is entered only by reset, and INIT_SEEN
only from INIT_WAIT or by a discard, and both clear the link state. While the
link is not in RUN the transmitter sends only INIT and INIT_SEEN, so ``next``,
``acked``, the ring and the timer stay cleared. The receiver takes no ack,
raises no NAK and keeps the far vote at FEC, because a failed flit is ignored
outside RUN and a good NOP or PAYLOAD takes the block to RUN in the same step.
The extra discard adds the unacknowledged count, which is 0, to
``INIT_DISCARDS``. Telling the mutant apart would need an INIT received
outside RUN while some of that state is not cleared, which the INIT exchange
never produces.

Mutant 107 cannot be told apart either. A discard follows an INIT, which the
far end sends only after its own reset, and it sets ``nak`` to 0. The block
then leaves INIT_SEEN on the first good NOP or PAYLOAD of the far end. It never
leaves on an INIT_SEEN here, since the far end answers only an INIT of the
block, and the block sends INIT only after its own reset, which clears the
flag. That first NOP or PAYLOAD carries echo 0, because the far end changes its
echo only on a NOP or PAYLOAD of the block, and the block sends these only in
RUN. The echo is examined before the sequence check, so this flit clears the
flag in both designs before any failure can raise an event or miss one.
Failures before it are ignored outside RUN. The input that would tell the
mutant apart is a far end whose first NOP or PAYLOAD after its INIT carries an
echo other than 0, which breaks the INIT exchange of the plan (Link protocol).

Both were tried on a copy of the RTL that switches either mutant on by a
plusarg, with a probe on the link state, over all 12 runs. A hash of
``phy_tx_valid``, ``phy_tx_sof``, ``phy_tx_data``, the ingress handshakes and
the configuration responses over every cycle was the same as on the RTL in
every run. With mutant 98 the block took 903 extra discards in ``far_reset``
(902 in INIT_SEEN, one in INIT_WAIT) and 15 in ``stress`` (14 and one), each
with nothing unacknowledged, NAK number 0, echo 0 and the timer stopped. With mutant 107 the
block entered RUN after the first far-end reset with ``nak_pending`` still set
and NAK number 0, and the flit that took it there, with echo 0, cleared it.

Far end reset during the INIT exchange
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A far end that resets again before the link is back in RUN is an ordinary
error case, and the bench did not run it. The interface note (Link protocol)
now gives the block's part from the INIT exchange of the plan. An INIT in
INIT_SEEN is ignored, a failure outside RUN raises no NAK event but counts in
``FAILED_FLITS``, and after a discard the block sends NAK number 0 and echo 0.

``far_reset`` now runs two such cases after its earlier far-end resets. Before
each, a flit toward the far end is lost, so the block echoes a NAK event of the
far end, and a flit toward the block is lost just before the reset, so the
block's own event still waits for its echo at the discard.

- In the first case the far end resets again 72 cycles after the first reset,
  while its INIT flits are on the 150-cycle channel and none has reached the
  block. The block takes the first INIT in RUN and the later ones, from both
  lives of the far end, in INIT_SEEN.
- In the second case the far end resets again once it has taken the block's
  INIT_SEEN and has sent at least six flits in RUN. Every one of them is
  damaged, so the block fails them while it is in INIT_SEEN.

In both cases the bench requires the following.

- One discard, with the expected count added to ``INIT_DISCARDS``, and no INIT
  sent.
- ``STATUS`` in INIT_SEEN, and INIT_SEEN at the transmit port, 200 cycles
  after the first INIT of the far end's new life has reached the block, with
  ``NAK_EVENTS`` unchanged.
- Back in RUN, NAK number 0 and echo 0 in the block's headers, ``FAILED_FLITS``
  equal to every flit that failed at the block, those in INIT_SEEN included,
  and ``NAK_EVENTS`` equal to the NAK events seen at the port.
- 16 units delivered each way, ``REPLAYS`` unchanged since the discard, and NAK
  number 1 for the next failure.

The new checks were seen to fail on deliberate bugs kept in ``tests/cases/``,
each applied to a copy of the RTL and run outside the sign-off command. The
first four bugs pass all 12 runs of the bench before this change.

.. list-table::
   :header-rows: 1

   * - bug
     - failure in ``far_reset``
   * - a failure in INIT_SEEN raises a NAK event
       (``failure_outside_run_naks.patch``)
     - ``NAK_EVENTS`` one over in INIT_SEEN in the second case, and NAK number
       1 sent in RUN
   * - a discard keeps the echo (``echo_kept_at_discard.patch``)
     - ``REPLAYS`` one over in both cases, since the far end's first header
       after its reset names NAK number 0, which differs from the kept echo
   * - ``FAILED_FLITS`` counts failures in RUN only
       (``failed_counted_in_run_only.patch``)
     - ``FAILED_FLITS`` 5 instead of 11 in the second case
   * - a discard clears ``NAK_EVENTS``
       (``nak_events_cleared_at_discard.patch``)
     - ``NAK_EVENTS`` 0 in INIT_SEEN and again in RUN, in both cases
   * - an INIT in INIT_SEEN after a discard returns the block to INIT_WAIT
       (``init_after_discard_restarts.patch``)
     - failed the bench before too (acks ahead of the far end's sequence, units
       lost). It also fails the new checks of ``STATUS``, INIT_SEEN at the
       port, INIT sent, ``INIT_DISCARDS`` and the units after the link came back

NAK number 1 for the next failure is the check that follows the first
far-end reset, which draw 3 mutant 0 fails. The echo half of the NAK and echo
check was not seen to fail, because the far end's first header replaces a
kept echo with NAK number 0 before the block sends its first header in RUN.
The bench's own guards (the far end has answered, an INIT of the new life has
arrived, six flits have failed) fail the run when their step does not happen,
and were not seen to fail.

The sign-off command on commit 6334ecd (run B2 in Runs), with ``--only
lock,design,bench -j 2`` from a clean export of that commit, passed the design
and bench checks and found no lock to compare. ``far_reset`` grew from 11,802 to 18,416 lclk
cycles and from 0.49 to 0.93 s, and all 12 runs took 8.2 s of simulation
against the 40 s budget. The other runs keep their cycle counts.

.. list-table::
   :header-rows: 1

   * - run
     - lclk cycles
     - seconds
   * - ``workload``
     - 8,940
     - 0.55
   * - ``latency``
     - 4,284
     - 0.24
   * - ``errors``
     - 35,928
     - 2.14
   * - ``replay``
     - 4,129
     - 0.23
   * - ``modes``
     - 4,581
     - 0.18
   * - ``config``
     - 4,245
     - 0.20
   * - ``credits``
     - 66,623
     - 1.84
   * - ``reset_lclk``
     - 7,325
     - 0.26
   * - ``reset_fclk``
     - 13,160
     - 0.57
   * - ``reset_both``
     - 19,396
     - 0.61
   * - ``far_reset``
     - 18,416
     - 0.93
   * - ``stress``
     - 6,658
     - 0.41

Mutants 98 of draw 5 and 107 of draws 9 and 10 still survive with the new
cases (Mutant draws, Far end reset during the INIT exchange). Both were also
switched into a copy of the RTL and passed all 12 runs of the new bench. No
legal input tells them apart, and a second far-end reset does not change the
arguments above.

- Mutant 98 discards again at an INIT in INIT_SEEN. That happens after every
  far-end reset, because the far end sends INIT for a whole round trip, and
  the new cases only add INIT flits of a second life and failed flits. The
  state is still cleared when they arrive. In INIT_SEEN the block sends only
  INIT_SEEN, a failed flit is ignored, and a good INIT_SEEN, NOP or PAYLOAD
  takes it to RUN in the same step, so the extra discard writes the values
  that the registers hold and adds 0 to ``INIT_DISCARDS``.
- Mutant 107 keeps ``nak_pending`` over a discard. Every reset of the far end
  sets its echo to 0, and the far end changes its echo only on a NOP or
  PAYLOAD of the block, which the block does not send from the discard until
  it is back in RUN. The flits sent before the reset arrive before its INIT,
  since the channel keeps order. The block therefore leaves INIT_SEEN on a
  good NOP or PAYLOAD with echo 0, which clears the flag in both designs before
  its sequence is checked, or on an INIT_SEEN, which the far end sends only in
  answer to an INIT that the block sends only after its own reset, which
  clears the flag. The failed flits of the second case are ignored outside
  RUN in both designs.

Reset timing and fabric credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The other new checks were each seen to fail on a bug applied to a copy of the
RTL and run outside the sign-off command:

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

Test mode, ingress and receive-buffer reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No run toggled ``scan_clk`` before, so the clock muxes of ``clock_reset`` were
never seen to select it. ``reset_lclk`` now starts in test mode (``test_mode``
= 1, ``scan_en`` = 0). With both resets low the bench holds the ``lclk`` and
``fclk`` pins low and drives ``scan_clk`` at its 10 ns, and its own lclk and
fclk sides, the far end included, follow ``scan_clk``. After the release it
requires link-up, 16 units delivered each way and drained in order, STATUS in
RUN, ``ACCEPTED_FLITS`` equal to the flits delivered and the pass-through in
every cycle. It then returns to ``func`` with both resets low, and the run
goes on as before. A block that still takes either domain from its own pin has
no clock in that domain for the whole phase.

``config`` now offers one to four payload beats without ``pl_tx_sof`` between
units, each count after 0 to 3 idle cycles, with bubbles inside the units
around them. Every such beat must be taken, and the units that follow must
reach the far end whole and in order. A beat taken as a first beat would shift
every later unit by one to four beats.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - run
     - failure
   * - draw 1, mutant 19
     - ``scan_clk`` stuck at 0 in the fclk mux
     - ``reset_lclk``
     - ``ha_out_data`` is not ``ha_in_data`` of two cycles before
   * - draw 3, mutant 20
     - ``test_mode`` stuck at 0 in the fclk mux
     - ``reset_lclk``
     - ``ha_out_data`` is not ``ha_in_data`` of two cycles before
   * - draw 9, mutant 18
     - ``scan_clk`` stuck at 1 at the lclk root
     - ``reset_lclk``
     - link did not come up in test mode
   * - draw 7, mutant 99
     - ``pl_tx_sof`` stuck at 1 in the ingress take
     - ``config``
     - transmitted PAYLOAD flit does not carry an offered unit

Mutant 16 of draw 7 makes lane 1 of the receive buffer read in every fclk
cycle. No legal input shows it at a port. A read changes nothing inside the
macro, and the egress loads ``fab_rx_data`` only in the cycle after a read that
it started, in which the mutant lane has read the same address, so every port
keeps its value. Only ``scan_en`` = 1 opens the gate of that register in every
cycle, and ``fab_rx_data`` then shows the lane between reads: the model's
unknown value without the mutant, stored data with it. That is scan shift,
where the port registers belong to the chains, and gate simulation holds
``scan_en`` at 0. On draw 7's netlist the mutant passed all 12 runs, the
test-mode phase included. A copy of ``workload`` with ``scan_en`` raised for
600 fclk cycles saw ``fab_rx_data`` change in each of the 54 idle egress cycles
with and without the mutant, because the simulator gives the unknown read data
a random value.

The phase adds about 1,250 cycles of 10 ns to ``reset_lclk``, whose median
time went from 0.31 to 0.35 s over seven runs, and ``config`` went from 0.15
to 0.21 s. With the sign-off command (``--only design,bench``) all 12 runs
pass in 7.1 s of simulation, and ``scan_clk`` is applied at 10.0 ns. The
mutant counts with ``--only mutants``:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, before and after
     - control logic, before and after
   * - ``--seed 1``
     - 27 and 28 of 30
     - 19 and 19 of 20
   * - ``--seed 3``
     - 28 and 29 of 30
     - 19 and 19 of 20
   * - ``--seed 7``
     - 28 and 28 of 30
     - 16 and 17 of 20
   * - ``--seed 9``
     - 27 and 28 of 30
     - 18 and 18 of 20

Counter clear
-------------

The counter clear was first made in metal on the release 1.2 layout (release
1.3, commit 8d34dc1) and is now part of the RTL, the reference model and the
bench of both products. The sign-off command plants the RTL without the clear
(``tests/cases/counter_clear_removed.patch``) as a fault, on which the bench
must fail. ``signoff run signoff/PRODUCT.toml --only faults -j 4`` on commit
592a4a1 caught all four planted faults on each product (385 s and 391 s).

The ``config`` run keeps all its earlier checks and then clears the
counters on a quiet link, where both ends send NOP flits:

- A burst of eight flits with every codeword corrected writes the log on three
  edges of every four. ``LOG_COUNT`` is cleared by a write taken at the edge
  of the third flit's first entry, so that flit's other two entries are lost,
  and ``CORRECTED_FLITS`` by a write whose clear acts at the edge at which the
  sixth flit counts. The answers, both counts after the burst and every entry
  are checked, with the entries up to the clear at their old places and the
  rest from entry 0.
- Every other counter is cleared. Its answer must equal the bench's
  prediction, and it must read 0 afterwards.
- Each counter is swept across one counted flit. The write's beat is taken 1
  to 5 edges after the edge that takes the flit's last beat, 1 to 7 for a flit
  with three log entries and 1 to 4 for ``INIT_DISCARDS``, whose points each
  need a far-end reset. Offsets 2 and 3 (1 and 2 in bypass) lose the count,
  offset 1 (0 in bypass) leaves it in the counter after the clear, and larger
  offsets put it in the answer. Each point checks the answer, the count left
  after the clear and, for ``LOG_COUNT``, the log entries. The events are a corrected codeword, an
  uncorrectable one (``FAILED_FLITS``, ``NAK_EVENTS``), a far-end unit
  (``ACCEPTED_FLITS``), a block flit that fails at the far end and whose NAK
  starts a replay (``REPLAYS``), and a far-end reset with five to seven flits
  unacknowledged (``INIT_DISCARDS``). ``FAILED_FLITS`` and
  ``ACCEPTED_FLITS`` are swept again in bypass, at offsets 0 to 4.
- Writes to the settings with the values that they hold, to STATUS, to
  unknown addresses and to every address one bit away from a counter's, and
  reads, log reads and beats with operation 0 that carry a counter's address,
  must leave every counter as it was.

The bench places a beat at a planned edge by queueing it at the falling edge
two edges before, with the ingress idle, and checks afterwards that the block
took it at that edge. A flit is planned when it enters the bench's channel to
the block, six edges before the block takes its last beat, so the clear can be
placed ahead of that beat. The bench checks afterwards that the last beat was
taken at the planned edge. Replays and discards are planned from the flit that
starts them as it reaches the block, which leaves room for offset 1 but not
0. The edges come from the interface note (Chalcocite-FEC interface, Counter
clear), not from the RTL. The run grows from 4,245 to 16,116 lclk cycles, and
the twelve runs take 6.5 s of simulation in all, against a budget of 40 s.

One fix in the bench came from the sign-off build of it. Its simulator kept
the corruption handle of ``counted_flit`` from one call to the next, so a
replay point was planned from the previous flit and ``REPLAYS`` failed at
offsets 1 to 3. The handle is now set to null on every call.

The project's own simulations (scan shift, four-state reset and counter clear)
clock each product at its own periods: 1.0 and 0.909 ns, or 0.889 and 0.800
ns under ``SPEED_GRADE_36G``, with ``scan_clk`` at 10 ns.

``make counter-clear`` runs ``tests/counter_clear_tb.sv`` on the RTL of the
checkout, outside the sign-off command. It forces each counter's register to two counts
below all ones (300 below for ``INIT_DISCARDS``, which adds 200 a time), forces
its event for one cycle and then three, and checks the value below the top and
the saturation at all ones. A write must then answer all ones and leave 0, and
two more events must count from there. For ``LOG_COUNT`` it sets the monitor's
pending entries with forced entry fields, writes entries 509 to 511 with the
count held at all ones, clears the count and checks that the next entry goes
to entry 0 while entries 509 and 511 keep theirs.

It then clears each counter while the counter counts on every edge from n - 1
to n + 4, with n the edge that takes the write. Starting just below the top,
the answer must be all ones and the counter must hold only the counts of edges
n + 3 and n + 4 (2, or 14 for ``INIT_DISCARDS``). For ``LOG_COUNT`` three
entries are written at edges n to n + 2 from a count of 0xFFFFFDFC (entry
508). The answer must be 0xFFFFFDFD, the entries must go to 508 to 510, the
count must read 0, and the next entry must go to entry 0 while entry 511
keeps its old value. Last, three entries are written at edges n to n + 2 with
the count at all ones. The answer must be all ones, the count must read 0,
all three entries must go to entry 511, and entries 0 and 508 to 510 must keep
theirs until the next entry goes to entry 0. All 73 checks pass.

Each check was seen to fail on the RTL without the clear.
``make counter-clear-case`` applies ``tests/cases/counter_clear_removed.patch``
to a copy of the RTL and runs the same simulation on it, which must fail on a
check of its own: 30 of the 73 checks fail, for example ``CORRECTED_FLITS after
the clear is ffffffff``. The ``config`` run on that RTL failed 71 checks when
the clear was a patch (the first of them in the burst, ``LOG_COUNT`` reading
0x60 where 0x0F is expected).

Variants of the registered clear were made by hand on a copy and not kept.
Each fails on a check of its own. The ``make counter-clear`` figures are those
of its first 64 checks, before the clear at the top of ``LOG_COUNT`` was
added; the variant that clears ``LOG_COUNT`` straight from the decode was run
again on all 73 and fails 9 of them, 5 in the clear at the top (entry 0
overwritten, entry 510 written, the count after the next entry 2).

.. list-table::
   :header-rows: 1

   * - variant
     - ``config`` run
     - ``make counter-clear``
   * - the clear in the write's own cycle, as first planned
     - 36 checks (the burst, offset 2 of each sweep, offsets 3 and 4 of
       ``LOG_COUNT``, offset 1 in bypass)
     - 10 of 64 (every clear while counting reads 3, or 21 for
       ``INIT_DISCARDS``, and the ``LOG_COUNT`` entries)
   * - a count that wins over the clear of ``FAILED_FLITS``
     - 2 checks (offset 2, and offset 1 in bypass)
     - 1 of 64 (the clear while counting holds all ones)
   * - ``LOG_COUNT`` cleared straight from the decode
     - 27 checks (the burst, offsets 2 to 4 of ``LOG_COUNT``)
     - 4 of 64 (the count after the clear and the entries)
   * - ``NAK_EVENTS`` cleared one edge late
     - 1 check (offset 1)
     - 1 of 64 (the clear while counting reads 1)

Coverage of the release 1.3 copy passed with lines at 100% (607 of 607) and
branches at 99.2% (261 of 263). The two branches left are the saturation arms
of the counters, as before the change, and ``make counter-clear`` takes both.

Mutant draws 0 to 11 of the sign-off command on the release 1.3 copy all
passed their bars, with 357 of 360 caught over all modules and 230 of 240 in control
logic. The 7 mutants drawn in the clear logic were all caught. The 13
survivors repeat changes that the earlier draws left (Mutant draws, Counter
clear). Two of them, the saturation of ``REPLAYS`` (1/99) and of
``CORRECTED_FLITS`` (10/13), fail ``make counter-clear`` when applied by
hand.

Both products
-------------

The 36 GT/s speed grade (``chalcocite_fec_36g``, ``design_36g.json``) is the
same RTL with the define ``SPEED_GRADE_36G``. The bench takes the define too
and derives everything that depends on the product from ``REPLAY_FLITS``,
``REPLAY_TIMEOUT_RESET`` and the clock periods.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz product
     - speed grade
   * - lclk (``+period_ns``)
     - 1.0 ns
     - 0.88889 ns
   * - fclk
     - 0.909 of the lclk period
     - 0.800 ns
   * - scan_clk
     - 10 ns
     - 10 ns
   * - ring depth ``REPLAY_FLITS``
     - 128
     - 192
   * - ``STATUS`` bits 15:7 with the ring full
     - 0x8080
     - 0xC080
   * - replay timer reset value
     - 768 cycles
     - 1152 cycles
   * - longest round trip allowed
     - 505 cycles
     - 761 cycles
   * - flits of the interval measurement
     - 909
     - 801

- Before this change the bench made fclk and scan_clk from ``+period_ns`` by
  fixed ratios, so the speed grade ran fclk at 0.808 ns and scan_clk at
  8.89 ns, and the sign-off command failed the scan_clk period.
- The interval is counted over the flit count from 800 to 1000 whose lclk time
  comes closest to a whole number of fclk cycles, so that the egress times
  carry no rounding of the fclk edges. At the speed grade 9 lclk cycles are 10
  fclk cycles, which gives a multiple of 9.
- The ring slot of a new flit is taken as the count of new flits since the
  last reset or discard, modulo ``REPLAY_FLITS``, since the plan gives the ring
  index a counter of its own that advances with every new flit.

Ring full and window replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``config`` checked the ring full against 128 flits and then only that a NAK
started some replay within 600 cycles. It now checks the following at the
product's depth, from the Transmitter section of the plan and the STATUS
register of the interface note.

- With the far end holding its ack and units offered back to back, STATUS must
  show bit 7 and ``REPLAY_FLITS`` in bits 15:8 at the first read and at each
  of the eight reads beside the log reads.
- Exactly ``REPLAY_FLITS`` new flits must have been sent beyond the held ack.
  At most two more units may be taken, as before. At least eight NOP flits
  must be sent and at least one far-end unit must reach the fabric meanwhile,
  because a full ring stalls new traffic but never the link.
- The NAK that follows must replay the whole window. The first
  ``REPLAY_FLITS`` replayed flits must be the sequences from the held ack + 1
  on, in order and each once. The far end drops them as duplicates.
- Then the far end loses a whole window. Every new flit is cut on its way out
  from the flit in ring slot ``REPLAY_FLITS`` / 2 on, until the ring is full,
  and the checks of the full ring are made again with the far end still
  expecting the first lost flit. A damaged NOP raises a NAK, and the replay
  must send the window in order. The far end takes every flit of it once, so
  its scoreboard must see every unit of the window delivered in order.

The lost window starts at slot 64 of 128 or 96 of 192, so the replay reads the
last slot and then slot 0 halfway through. A window of ``REPLAY_FLITS`` flits
holds the wrap wherever it starts, except at slot 0, so the wrap is met even
if the index does not start at 0 after a reset. As for every replay, each
replayed flit's payload is compared with the unit that its sequence carried
when it was sent new.

``replay`` lost the flits at sequences 319, 320, 383, 384, 447 and 448, which
meet the bank boundary and the wrap of a 128-flit ring. It now loses sequences
2 x ``REPLAY_FLITS`` + 64 b - 1 and 2 x ``REPLAY_FLITS`` + 64 b for b = 1 to
``REPLAY_FLITS`` / 64 + 1. At 128 flits these are the same six. At 192 flits
they are 447 to 640, which meet the boundaries at slots 64 and 128, the wrap
from slot 191 to slot 0 (575 and 576) and slot 64 once more. No reset or
discard comes before them, so the sequence equals the ring count.

A design-review finding names the mutant that changes ``>=`` to ``>`` in the
ring index advance. At 192 flits it sends the flit after slot 191 to slot 192,
in a bank that has no macro, so its replay carries a zero payload under a
fresh CRC. We applied it by hand to a copy of the RTL (with the ring index
fix of the RTL finding below) and ran the bench outside the sign-off command.
``config`` fails at the first full-ring replay (transmitted PAYLOAD flit 192
does not carry an offered unit), and ``replay`` at flit 576. At 128 flits the
change has no effect, since the 7-bit index wraps from 128 to 0 by itself.

Replay timer at its reset value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset value of ``REPLAY_TIMEOUT`` was read in ``config`` but never seen to
act, because ``replay`` writes 100 before its timer case. ``replay`` now waits
until nothing is unacknowledged, holds the far end's ack and sends four units,
so only the timer can start a replay. The replay's first beat 0 must leave the
transmit port within 8 cycles of ``REPLAY_TIMEOUT_RESET`` after beat 0 of the
first of those flits, and ``REPLAYS`` must grow by one. The 8 cycles cover the
ring and port stages and the wait for a slot, which the interface note does
not give. Both products replay 4 cycles after the reset value (772 and 1,156
cycles).

Replay timer at every count
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Draw 2 mutant 0 holds bit 5 of the framer's unacknowledged count at 0 where
the timer decides whether to count (``unacked != '0`` in
``replay_timer_next``). The timer then stops while exactly 32 flits are
unacknowledged, and no replay by the timer ever comes. The reset-value case
above holds four flits, and no other case runs the timer at a known count, so
the mutant survived on both products.

``replay`` now holds 1, 2, 4, 8, 16, 32, 64 and 128 flits unacknowledged in
turn, the powers of two up to the depth of either product, so that every bit
of the count is seen alone. For each count n the bench:

- waits until nothing is unacknowledged, writes ``REPLAY_TIMEOUT`` = 64 + 4n
  and holds the far end's ack,
- offers exactly n units, and requires n in STATUS bits 15:8,
- lets a replay in progress end, then needs two timer replays whose first
  beats 0 leave the transmit port ``REPLAY_TIMEOUT`` cycles apart, within the
  8 cycles of the reset-value case,
- requires ``REPLAYS`` to grow by the replays seen and STATUS to still show n.

The limit leaves 64 cycles after a replay of the whole count, so the timer
never expires inside a replay, and it is never below the 64 that the interface
note allows. ``REPLAY_TIMEOUT`` is written back to its reset value afterwards.
Both products replay exactly ``REPLAY_TIMEOUT`` cycles apart at every count
(68 to 576 cycles). ``replay`` grows from 5,029 to 9,729 lclk cycles on the
1.0 GHz product and runs 10,905 on the speed grade.

With the mutant applied by hand to a scratch copy of the RTL, ``replay`` fails
on both products at 32 flits only:

.. code-block:: text

   BENCH FAIL: [6495500] replay timer, 32 unacknowledged: 0 timer replays in 840 cycles with REPLAY_TIMEOUT 192

In the sign-off command's draw 2 mutant 0 is now caught by ``replay`` on both
products, which catch 30 of 30 over all modules and 20 of 20 in control logic.

Reset pulse pairs
~~~~~~~~~~~~~~~~~

The interface note sets no time between two reset pulses, so each pin edge of
a pair keeps the edges of its own table (Receive buffer halt, Reset timing).

- ``reset_fclk`` gives 16 pairs of 32-cycle ``frst_n`` pulses, the second
  falling one or two lclk cycles after the first rises, with the pins at 0.37
  or 0.82 of an lclk cycle. One far-end flit has its last beat at lclk edge 0,
  1, 4 or 5 after the second rise, on an otherwise idle link in FEC. It must
  be NAKed at edge 0 and accepted from edge 1, read from the block's next ack
  or NAK. Afterwards ``FAILED_FLITS`` must be unchanged, and ``NAK_EVENTS``
  and ``ACCEPTED_FLITS`` must follow the NAKs and acks seen.
- ``reset_lclk`` gives two 32-cycle ``lrst_n`` pulses in mid-traffic, one and
  then two cycles apart. The per-reset checks apply at the second rise
  (readies at edge 5, INIT at edge 8) and keep every port quiet between the
  pulses. The far end must discard once. Every far-end flit in RUN must be
  accepted from the first PAYLOAD on, so after 16 units have reached the
  fabric and the link has drained, ``NAK_EVENTS`` must read 0 and
  ``ACCEPTED_FLITS`` must equal the units delivered since the pulses. No egress
  flit from before either fall may start from fclk edge 5 after it.

Two outcomes are left open by the note and are not checked:

- Flits between the two ``frst_n`` pulses. With a gap of one cycle, edge 1
  after the first rise is edge 0 before the second fall, and the two tables
  give it opposite outcomes. With a gap of two cycles they agree, but that
  edge was not probed.
- ``ha_out_data`` in the first edges after the second ``frst_n`` fall. It is
  0 until edge 7 after a rise and follows its input up to edge 3 after a fall,
  and in a pair these overlap. A fall that comes before edge 7 of the rise
  before it now suspends the bench's follow check until edge 7 after the next
  rise. The zero checks are kept.

Draw 12 mutant 104 (the write side's ``write_zero_seen``) is caught by the
pairs in ``reset_fclk``. With it applied by hand, every flit at edges 1, 4
and 5 after the second rise is NAKed, for both gaps. In the sign-off command's
draw 12 it is caught in ``reset_fclk``.

Draw 6 mutant 102 (the read side's ``read_zero_seen``) is not caught. With it
applied by hand the three reset runs pass. On a copy of the bench with pairs 1
to 12 cycles apart in both domains and at ten pin phases, every accept and NAK
and the time of every egress flit were the same as with the RTL. No legal
input tells it apart:

- The mutant sets ``read_zero_seen`` in a cycle in which the write side does
  not show itself halted at pointer zero. It can set it earlier than the RTL
  only at the start of a halt, before the write side's halt has reached fclk.
  The read side then stays halted until its cause ends, and for a pulse of at
  least 32 cycles the write side has shown its halt at zero and both pointers
  are cleared long before.
- It can set it later than the RTL only after the read side has left its halt
  in the gap of a pair and halted again while the write side stayed halted at
  zero. The read side's cause drops in such a gap only for ``lrst_n``, whose
  plain copy in fclk is released before the lclk logic's reset. The mutant
  then leaves its halt a few cycles after the write side leaves its own, and
  the quiet time after an lclk reset keeps every flit out of the buffer for
  1,023 cycles. For ``frst_n`` the read side's cause is the fclk logic's
  reset, which outlasts the write side's copy of the pin.

Survivors of the speed grade draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade's draws 5 to 8 on the current RTL left survivors of the same
kinds as the 1.0 GHz product's earlier draws, under other numbers. Each was
checked against the legal inputs, and none gets a new test, because no legal
input shows it at the ports.

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - why no legal input shows it
   * - 5, 16
     - a unit-buffer clock gate's ``test_enable`` stuck at 0
     - scan shift alone
   * - 7, 16
     - a receive-buffer macro's read enable stuck at 1
     - an extra read, no port use
   * - 7, 94
     - the read side takes the write side's zero as seen at once
     - the zero is seen before a 32-cycle cause ends
   * - 7, 102
     - ``flit_ready`` ignores ``read_halted``
     - both pointers are zero in the only cycle it differs
   * - 8, 12
     - the read side's zero flag not held
     - the write side leaves its halt after the read side
   * - 6, 102 (both products)
     - the write side's term inverted in ``read_zero_seen``
     - argued under Reset pulse pairs
   * - 5, 102 (101 at 1.0 GHz)
     - ``in_run`` stuck at 1 in ``is_init & in_run``
     - the class of 1.0 GHz draw 5 mutant 98
   * - 7, 96
     - ``lrst_stages[1]`` stuck at 0 as the clear of ``write_later``
     - the class of 1.0 GHz draw 7 mutant 97

Test pin and extra reads
^^^^^^^^^^^^^^^^^^^^^^^^

Draw 5 mutant 16 closes a clock gate of the ingress unit buffer whenever its
enable is low, also while ``test_enable`` is high. Every gate takes
``test_enable`` from ``scan_en``, which the interface note gives as the scan
shift enable. Functional runs and test-mode capture hold ``scan_en`` at 0, and
there the gate follows its enable in both designs. Shift needs the chains,
which only the netlist has, and gate simulation holds ``scan_en`` at 0 as
well. The sign-off command sets such a mutant aside when its analysis
finishes. In the rerun of draw 5 on this bench it did so, for the gate of
``g_buffer[1].g_beat[0]``.

Draw 7 mutant 16 reads a ``fakeregfile_128x64`` of the receive buffer in every
fclk cycle, as 1.0 GHz draw 7 mutant 16 does. A read changes nothing inside
the macro, and the fabric egress loads ``fab_rx_data`` only in the cycle after
a read that it started itself (plan, Memories), so no port changes at any
clock.

Read side of the receive buffer halt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We looked for an input within the interface note that tells each of these
apart: resets of either pin of at least 32 cycles, pins together or apart, any
time between pulses, credits held or given, and a flit in flight to the
fabric. None does. The read side leaves its halt once its cause (``frst``, or
``lrst_n`` seen on fclk) has ended and it has seen the write side halted at
pointer zero. The mutants change only that exit, and with pulses of legal
length the exit happens at the same fclk edge, with both pointers zero.

- From either pin's fall the handshake takes at most about 8 lclk and 7 fclk
  cycles (the pin into lclk, ``write_halted``, the read side's halt into lclk,
  the pointer clear and the way back into fclk), 12.7 ns at the speed grade.
  That includes a flit already started to the fabric, which delays the read
  side's halt by three fclk cycles. Credits only hold back the start of a
  flit, and a started flit ends on its own. A 32-cycle pulse lasts at least
  28.4 ns, and every later pulse starts a handshake of its own.
- Mutant 94 therefore has the zero in hand before the cause ends, as the RTL
  does, and both leave at the first edge after it. It is the speed grade's
  form of 1.0 GHz draw 7 mutant 95.
- Mutant 102 differs only while ``read_halted`` is 1 after the cause has
  ended, which is the one cycle before the read side leaves. The read pointer
  was cleared in the halt, and the write pointer seen in fclk is still zero,
  because the write side leaves its halt later (below) and its pointer then
  moves only after a whole flit and two synchronizer stages. ``flit_ready`` is
  0 either way, whatever the credits.
- Mutant 12 leaves only if the write side still shows its halt at zero in the
  cycle before the cause ends. After ``frst_n`` rises the write side ends its
  halt at lclk edge 3, at least 1.78 ns after the pin, and fclk sees that two
  edges later. The read side takes its last look at fclk edge 2, at most
  1.60 ns after the pin. After ``lrst_n`` the write side stays halted until
  edge 5, later than the pin's copy in fclk. The 1.0 GHz form is draw 8
  mutant 10.
- Draw 6 mutant 102 is argued for both products under Reset pulse pairs. That
  argument depends only on the order in which the two sides leave their halt,
  which the timing above keeps at the speed grade.

Mutants of listed classes
^^^^^^^^^^^^^^^^^^^^^^^^^

Draw 5 mutant 102 (101 on the 1.0 GHz product) makes every INIT discard,
also outside RUN, as 1.0 GHz draw 5 mutant 98 did on the earlier RTL (Link
state checks). Outside RUN the link state
that a discard clears is already clear, so the extra discard writes the values
the registers hold and adds 0 to ``INIT_DISCARDS``.

Draw 7 mutant 96 keeps ``write_later`` from being cleared by the lclk reset,
as 1.0 GHz draw 7 mutant 97 and draw 13 mutant 104 do (Known weaknesses). The
stages drive only the buffer's write strobe and beat index, and they are empty
by lclk edge 6 after the fall, long before the logic leaves a 32-cycle reset.

RTL finding: ring index width at the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top level joins the framer's ring index to the replay ring through a net
of 7 bits (``ring_index`` in ``rtl/chalcocite_fec.sv``). At 192 flits the
index is 8 bits wide, so its top bit is dropped. Slots 128 to 191 land on
slots 0 to 63 of bank 0, and bank 2 is never used. The flit in slot 128 + k
overwrites the copy in slot k, so once more than 64 flits are
unacknowledged, a replay of slot k sends the flit that followed it 64 flits
later. The short windows of ``replay`` never show it, and ``config`` fails at
both full-window replays (flit 181 carries unit 245 in the sign-off run). With
the net widened to the index width on a scratch copy, every run of the speed
grade passes. The 1.0 GHz product is not affected, since its index has 7 bits.
The test is kept, and the speed grade's bench fails until the RTL is fixed.

Checks added or changed
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - check
     - reason
   * - every run
     - fclk 0.909 of lclk or 0.800 ns, scan_clk 10 ns
     - the speed grade ran fclk and scan_clk at the 1.0 GHz ratios
   * - ``workload``
     - interval over 909 or 801 flits, from the two periods
     - the fixed 909 flits assumed the 1.0 GHz periods
   * - ``stress``, ``far_reset``
     - round trip at most 4 x ``REPLAY_FLITS`` - 7 cycles
     - the bound assumed 128 flits
   * - ``config``
     - ring full with ``REPLAY_FLITS`` in STATUS, exactly ``REPLAY_FLITS``
       flits beyond the held ack, NOP flits and far-end units meanwhile
     - the depth was fixed at 128 and the running link was not checked
   * - ``config``
     - the NAK with the ring full replays the whole window in order
     - only the start of a replay was checked
   * - ``config``
     - a window lost at the far end, replayed across the index wrap and taken
       once
     - no replay was ever needed by the far end at full depth
   * - ``replay``
     - losses on both sides of every bank boundary and of the wrap, from
       ``REPLAY_FLITS``
     - the sequences assumed 128 flits and two banks
   * - ``replay``
     - timer replay within 8 cycles of the reset value
     - the reset value was never seen to act
   * - ``reset_fclk``
     - flits at edges 0, 1, 4 and 5 after two ``frst_n`` pulses one or two
       cycles apart
     - draw 12 mutant 104
   * - ``reset_lclk``
     - two ``lrst_n`` pulses one and two cycles apart, one discard,
       ``NAK_EVENTS`` 0 and delivery after them
     - draw 6 mutant 102, and the outcome of a pair was unchecked
   * - every run
     - the pass-through follow check waits for edge 7 after the next rise when
       ``frst_n`` falls before edge 7 of a rise
     - a pulse pair makes the note's windows overlap
   * - ``replay``
     - two timer replays ``REPLAY_TIMEOUT`` apart with exactly 1, 2, 4, 8, 16,
       32, 64 and 128 flits unacknowledged, with STATUS bits 15:8 and
       ``REPLAYS`` at each count
     - draw 2 mutant 0 (both products)

Results
~~~~~~~

The sign-off command on commit edc32d7, ``--only lock,design,bench -j 4`` on
CPUs 8 to 11 (lock not applicable, since no lock is shared yet). The scratch
copy is of commit 3dc1acb, whose bench differs only in a comment and an
unused variable.

.. list-table::
   :header-rows: 1

   * - product
     - design
     - bench
     - simulation
   * - 1.0 GHz
     - 14 of 14
     - 17 of 17
     - 8.1 s
   * - speed grade
     - 14 of 14
     - 16 of 17, ``config`` fails on the ring index finding
     - 10.1 s
   * - speed grade, ring index widened on a scratch copy
     - 14 of 14
     - 17 of 17
     -

Both products print the same figures: flit interval 4, ack latency 7 and 6
(bypass), replay latency 8 and 7. The runs that changed grew as follows on the
1.0 GHz product: ``replay`` from 4,129 to 5,029 lclk cycles, ``config`` from
16,116 to 17,612, ``reset_lclk`` from 7,325 to 10,352 and ``reset_fclk`` from
13,160 to 17,028. The longest round trips were 452 cycles in ``far_reset`` and
142 in ``stress`` (460 and 142 at the speed grade).

Mutants, ``--only mutants [--seed N] -j 4`` on commit 3dc1acb, named by their
number in the draw:

.. list-table::
   :header-rows: 1

   * - product, draw
     - all modules
     - control logic
     - survivors
   * - 1.0 GHz, 0
     - 30 of 30
     - 20 of 20 (93 equivalent, 107 set aside)
     -
   * - speed grade, 0
     - not run
     - not run
     - the run without a mutant fails ``config``
   * - speed grade on the scratch copy, 0
     - 30 of 30
     - 20 of 20 (93 equivalent, 107 set aside)
     -
   * - 1.0 GHz, 12
     - 30 of 30 (27 equivalent)
     - 19 of 20
     - 92 (reset of ``count_corrected`` lost), 104 now caught
   * - 1.0 GHz, 6
     - 30 of 30 (8 set aside)
     - 19 of 20 (94 equivalent)
     - 102 (``read_zero_seen``, argued above)

The bench with the timer at every count was run with the sign-off command,
``--only lock,design,bench -j 4`` on CPUs 0 to 3 (lock not applicable). Both
products pass with the same figures as above.

.. list-table::
   :header-rows: 1

   * - product
     - design
     - bench
     - simulation
   * - 1.0 GHz
     - 14 of 14
     - 17 of 17
     - 8.8 s
   * - speed grade
     - 14 of 14
     - 17 of 17
     - 11.0 s

The draws run again on the same bench, ``--only mutants --seed N -j 4``:

.. list-table::
   :header-rows: 1

   * - product, draw
     - all modules
     - control logic
     - survivors
   * - 1.0 GHz, 2
     - 30 of 30
     - 20 of 20
     - none, 0 caught in ``replay``
   * - speed grade, 2
     - 30 of 30
     - 20 of 20
     - none, 0 caught in ``replay``
   * - 1.0 GHz, 5
     - 30 of 30 (16 set aside, 23 equivalent)
     - 19 of 20
     - 101 (``in_run``, argued above)
   * - speed grade, 5
     - 30 of 30 (16 set aside, 23 equivalent)
     - 19 of 20
     - 102 (``in_run``, argued above)
   * - speed grade, 7
     - 29 of 30
     - 17 of 20
     - 16, 94, 96 and 102 (argued above)

Mutant draws of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Draws 0 to 11 were run on both products with ``signoff run
signoff/PRODUCT.toml --only mutants --seed N`` (``-j 4`` on CPUs 8 to 11 for
the speed grade, ``-j 3`` on CPUs 12 to 14 for the 1.0 GHz product), on the RTL
of commit 896577e and the bench of commit 60a26d0. Every draw passed its bars
(85% of all mutants, 70% in control logic). The draws whose survivor got a test
were run again on the bench of commit 54743dc with the timer at every count.

.. list-table::
   :header-rows: 1

   * - product, draw
     - all modules
     - control logic
     - survivors
   * - 1.0 GHz, 0
     - 30 of 30 (1 set aside)
     - 20 of 20 (1 equivalent, 1 set aside)
     - none
   * - 1.0 GHz, 1
     - 30 of 30
     - 19 of 20
     - 99
   * - 1.0 GHz, 2
     - 29 of 30
     - 20 of 20
     - 0 (timer count at 32 flits), caught by the timer at every count
   * - 1.0 GHz, 3
     - 30 of 30 (1 equivalent)
     - 20 of 20
     - none
   * - 1.0 GHz, 4
     - 30 of 30 (1 equivalent)
     - 20 of 20 (2 equivalent)
     - none
   * - 1.0 GHz, 5
     - 30 of 30 (1 equivalent, 1 set aside)
     - 19 of 20
     - 101
   * - 1.0 GHz, 6
     - 30 of 30 (1 set aside)
     - 19 of 20 (1 equivalent)
     - 102
   * - 1.0 GHz, 7
     - 29 of 30
     - 17 of 20
     - 16, 94, 96, 102
   * - 1.0 GHz, 8
     - 29 of 30 (1 equivalent)
     - 20 of 20 (1 equivalent)
     - 11
   * - 1.0 GHz, 9
     - 30 of 30 (2 set aside)
     - 19 of 20 (1 equivalent)
     - 110
   * - 1.0 GHz, 10
     - 29 of 30 (1 equivalent)
     - 17 of 20 (1 set aside)
     - 13, 98, 107, 108
   * - 1.0 GHz, 11
     - 30 of 30 (1 equivalent)
     - 20 of 20
     - none
   * - speed grade, 0
     - 30 of 30 (1 set aside)
     - 20 of 20 (1 equivalent, 1 set aside)
     - none
   * - speed grade, 1
     - 30 of 30
     - 19 of 20
     - 99
   * - speed grade, 2
     - 29 of 30
     - 20 of 20
     - 0 (timer count at 32 flits), caught by the timer at every count
   * - speed grade, 3
     - 30 of 30 (1 equivalent)
     - 20 of 20
     - none
   * - speed grade, 4
     - 30 of 30 (1 equivalent)
     - 20 of 20 (2 equivalent)
     - none
   * - speed grade, 5
     - 29 of 30 (1 equivalent)
     - 19 of 20
     - 16, 102
   * - speed grade, 6
     - 30 of 30 (1 set aside)
     - 19 of 20 (1 equivalent)
     - 102
   * - speed grade, 7
     - 29 of 30
     - 17 of 20
     - 16, 94, 96, 102
   * - speed grade, 8
     - 29 of 30 (1 equivalent)
     - 20 of 20 (1 equivalent)
     - 12
   * - speed grade, 9
     - 29 of 30 (1 set aside)
     - 19 of 20 (1 equivalent)
     - 0 (bit 8 of the timer's next value inverted), caught by the timer at every count; 110
   * - speed grade, 10
     - 29 of 30 (1 equivalent)
     - 17 of 20 (1 set aside)
     - 13, 98, 107, 108
   * - speed grade, 11
     - 30 of 30 (1 equivalent)
     - 20 of 20
     - none

Over the twelve draws the 1.0 GHz product caught 356 of 360 mutants and 230 of
240 in control logic, and the speed grade 354 of 360 and 230 of 240. With the
timer at every count, draw 2 of both products and draw 9 of the speed grade
catch their mutant 0, which gives 357 of 360 and 356 of 360. The reruns of
draws 9 and 10 of both products on that bench left the survivors of the table
and no other.

The 192-flit logic was drawn at the speed grade: the ring index advance, the
third bank's enable and read select, and ring full at 192. No survivor is in
it. The ``>=`` to ``>`` change of the design review (R35) was also applied by
hand at the speed grade, and ``config``, ``replay``, ``latency`` and ``stress``
fail on it ("transmitted PAYLOAD flit 192 does not carry an offered unit").

Every remaining survivor belongs to a class that no legal input shows:

- Counter saturation (1/99, 10/13): the high bits of the 32-bit counters, as
  in Known weaknesses; ``make counter-clear`` starts the counters near their
  top and catches both when applied by hand in the release 1.3 draws.
- A discard on INIT outside RUN (5/101 and 5/102), a discard that leaves the
  NAK pending (9/110, 10/107) and the reset value of ``rx_bypass`` (10/108,
  which the votes clear one cycle after the reset, inside the quiet time):
  the classes of the earlier draws 5/98, 9/107 and 10/107.
- The receive buffer's halt handshake (6/102, 7/94, 7/102, 8/11 and 8/12,
  and 10/98 on the write side, whose term the mutant holds at 1): the
  handshake settles within about 13 ns of either pin falling, and a reset of
  32 cycles lasts at least 28.4 ns, so both designs leave the halt at the
  same edge (Survivors of the speed grade draws).
- ``write_later`` not cleared by the lclk reset (7/96), a test enable stuck
  at 0 (5/16) and an extra read of a receive-buffer macro (7/16), as argued
  above.

Known weaknesses
----------------

- The end of an announcement is timed at each phase only for a ``MODE_CTRL``
  write and for a far-vote drop while the block decodes in bypass. A drop of
  the monitor's vote, a far-vote drop while the block still decodes in FEC,
  and a discard are covered by the check on every header (announce 1 only
  beside vote 1), which cannot see the far vote, and by the form of the
  framer, where announce is the two votes of the same cycle.

- The high bits of the 32-bit counters are out of reach of any bench run.
  The counters are read-only, are cleared only by ``lrst_n`` and saturate at
  all ones (Chalcocite-FEC interface, Registers), so no legal input starts
  one near its top. Bit 28 of ``INIT_DISCARDS`` needs 2^28 discarded flits.
  One far-end reset discards at most the 128 unacknowledged flits, and each
  takes a quiet time of 1,023 cycles and an INIT exchange, so the run would
  need 2^21 far-end resets, more than 2 x 10^9 lclk cycles. Bit 23 of
  ``LOG_COUNT`` needs 2^23 log entries. At three per flit with every codeword
  corrected, that is 2.8 million flits, about 11.2 million lclk cycles, or
  about ten minutes of simulation at the bench's 17,000 cycles a second,
  against 40 seconds for all twelve runs. The saturation of ``REPLAYS`` (bit
  4 inverted once the count is all ones) needs 2^32 replays. The bench
  checks each counter's exact value wherever a run reads it, which exercises
  only its low bits. Three mutants of this kind survived in draws 1 and 4
  (``init_discards[28]``, ``log_count[23]``, ``replays[4]`` at saturation)
  and stay listed. Draw 10 mutant 13 is a fourth. With ``&count`` stuck at 0
  in the saturating increment, ``CORRECTED_FLITS`` wraps from all ones to 0
  instead of holding. That needs 2^32 corrected flits, about 1.7 x 10^10 lclk
  cycles at one flit every four cycles, or some twelve days of simulation.
  Each of the four is told apart by a counter that starts a few counts below
  the bit or the saturation in question and then counts past it. No port can
  start a counter there, and the bench takes no preset. A later change tests a
  saturated counter in a short simulation of the project's own, outside the
  sign-off command, and until then the four stay listed here. Draw 13, run
  outside the bench change of commit 6334ecd, adds two of the same kind.
  Mutant 9 holds ``INIT_DISCARDS`` from saturating, which needs 2^32
  discarded flits. Mutant 99 holds bit 17 of ``NAK_EVENTS`` at 0, which needs
  2^17 NAK events, each at least a round trip of about 20 lclk cycles after
  the last, so about 2.6 million cycles or two and a half minutes of
  simulation.

- The saturation simulation of the counter clear (``make counter-clear``)
  presets each counter near its top and counts it past saturation, which the
  sign-off bench cannot do. It failed on 1/99 and 10/13 of the counter-clear
  draws when they were applied by hand, but it runs outside the sign-off
  command, so the mutant draws do not count it. It forces the event inputs of
  the configuration registers instead of sending flits.
- The counter-clear sweeps meet one flit at a time on a quiet link. Clears
  under sustained traffic are tested only by the log burst. ``FAILED_FLITS``
  and ``ACCEPTED_FLITS`` are the only counters swept in bypass. A replay
  started by the timer, whose count the ports do not show, is never met by a
  clear.
- Counts at every edge around a clear, and a clear at saturation, are tested
  only in ``make counter-clear``, which forces the event inputs. That includes
  the rule that both lost entries go to entry 511 when ``LOG_COUNT`` is all
  ones, which the sign-off bench cannot reach.
- The reference model with its counter-clear patch is not run by the sign-off
  command. A shortened ``config`` run on it (the bring-up and then the clears)
  passed every clear check of the registered clear, while the whole bench
  still fails on it at the reset edges, as before the change.
- Draw 6 mutant 102 inverts the write side's halt term in the read side's
  ``read_zero_seen``, the mirror of draw 12 mutant 104. Pulse pairs in both
  domains were run for it and give the same ports as the RTL, and no legal
  input tells it apart (Both products, Reset pulse pairs).
- Draw 5 mutant 98 (an INIT outside RUN discards again) survives, and so do
  draw 9 mutant 107 and draw 10 mutant 107, which make the same change on the
  same line (a discard leaves the NAK pending). They also survive the far-end
  resets during the INIT exchange that ``far_reset`` now runs. Each would need
  a far end that breaks the INIT exchange, which no legal input does, as
  argued under Link state checks and Far end reset during the INIT exchange.
- Draw 7 mutant 16 (a receive-buffer macro that reads in every fclk cycle)
  survives. A read has no effect inside the macro, and the egress takes read
  data only in the cycle after a read that it asked for, so no port changes,
  as argued under Test mode, ingress and receive-buffer reads.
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
- Mutants 95, 101 and 102 (read side of the halt) and 10 (read side's zero
  flag not held) survive with every reset of at least 32 cycles, as argued
  under Receive buffer halt. A shorter pulse is outside the interface
  note, so no check can require the outcome that would tell them apart.
- Draw 10 mutant 99 survives. In this mutant the write side of the receive
  buffer takes the read side's halt at pointer zero as seen one lclk cycle
  after it halts, so it leaves the halt as soon as its cause ends. With the RTL the write side
  also waits until ``read_halted`` and a zero read pointer have reached lclk,
  which happens within 10 ns of either pin falling, even when the egress
  first finishes a flit. With a pulse of at least 32 cycles both designs
  therefore leave the halt at the same lclk edge. The mutant shows only after
  a pulse of one to a few lclk cycles that ends before the read side's zero
  reaches lclk, at a time when the write pointer is not zero. Its write side
  can then leave the halt at the edge at which it clears its count, or
  without clearing it, so the read side never sees it halted at pointer zero
  and stays halted. No flit reaches the fabric until the next reset of at
  least 32 cycles, while with the RTL the handshake completes and delivery
  resumes. The interface note allows this outcome for a pulse shorter than
  32 cycles (Receive buffer halt), so no check can require the other, and no
  legal input tells the mutant apart. This sequence was not run.
- Draw 10 mutant 109 (``rx_bypass`` set instead of cleared by the lclk
  reset) survives, and no legal input can show it. The same reset clears
  ``far_vote``, so the first edge out of reset (edge 5 after ``lrst_n``
  rises) clears ``rx_bypass`` in both designs. Until then the flag reaches
  only the decoder's mode, the bypass verdict and STATUS bit 2. No flit can
  complete by edge 5, because the receive front takes beats only from edge 5.
  No access can read STATUS by then either. ``pl_cfg_ready`` rises only at
  edge 5, so the first configuration beat is taken at edge 6 and reads the
  registers at edge 7, and a STATUS read right after the reset returns bit 2
  clear in both designs. Only scan shift, which loads and unloads the flop
  through the chains, could show the mutant, and gate simulation holds
  ``scan_en`` at 0. No legal input of a functional run tells it apart.
- The egress checks for flits left in the buffer over a reset, the counter
  checks of the halt edges and the short-pulse recovery were written from the
  interface note and pass on the RTL, but were not seen to fail on a mutant.
- The pulse below the minimum length is run for ``frst_n`` only. A 0.5-cycle
  ``lrst_n`` pulse trips the bench's own lclk port rules, which assume a
  reset at least as long as the logic's, so it is not part of any run.
- An ack taken from a failed flit alone would not be seen. The damaged header
  above is caught through its NAK number, and the ack that it names frees at
  most flits that the far end receives anyway.
- STATUS bit 5 (armed) stays set while the receiver decodes in bypass, as the
  interface note now says, but the bench's far-end model clears its own copy
  when it switches, so the bench reads the bit only in FEC.
- Draw 12 mutant 104 sets the write side's ``write_zero_seen`` only while
  the read side does not show itself halted at pointer zero. It is now caught
  by the ``frst_n`` pulse pairs of ``reset_fclk`` (Both products, Reset pulse
  pairs).
- The ring slots of the bank-edge and wrap replays assume that the ring index
  starts at 0 after a reset. The plan does not say so. The lost window of
  ``config`` holds the wrap wherever the index starts, except at slot 0.
- The interface note still gives 768 as the reset value of
  ``REPLAY_TIMEOUT``, and the plan 128 flits for the ring, both for the
  1.0 GHz product alone. The bench takes both from ``link_ref_pkg`` for each
  product.
- The own checks in ``tests/`` (scan shift, X after reset, counter clear) clock
  both products at 1.0 and 0.909 ns. They are not part of the bench, and the
  speed grade's periods were not tried there.
- Draw 12 mutant 92 and draw 13 mutant 93 lose the reset of
  ``count_corrected`` and of ``start_bypass_late``, and no input of a
  functional run shows them.
  The source of each stage is cleared by the same reset, so the stage is 0
  one edge later, while the counters are still held in reset and the receive
  buffer takes no write. Draw 13 mutant 104 leaves ``write_later``
  uncleared by the lclk reset, as draw 7 mutant 97 does below.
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
- Other seeds of the runs (``+seed=N``, as gate simulation reseeds them)
  showed two faults of the bench's own prediction, not of the block. In
  ``far_reset`` with seeds 5 and 7 the bench predicted ``INIT_DISCARDS`` from
  the last ack that the far end sent, though that flit had been damaged on
  its way and the block never took its ack. In ``stress`` with seed 8 the
  round trip of a flit whose first copy was lost ran from that copy to the
  ack of its replay (527 cycles). The bench now takes the last ack that
  reached the block in a good flit, and starts a replayed flit's round trip
  again when it is sent again. Seeds 1 to 10 of all 12 runs pass. Other seeds
  were not run.
- Test mode is run with capture only (``scan_en`` = 0). Shift needs the chains
  of the netlist, and gate simulation holds ``scan_en`` at 0.
- In test mode both domains share one clock, so the buffer's synchronizers see
  pointers that move on their own edge, and the phase checks none of the
  asynchronous timing.
- ``test_mode`` is changed only with both resets low, as the plan requires.
- The speed grade's draw 5 mutants 16 and 102, draw 7 mutants 16, 94, 96
  and 102 and draw 8 mutant 12 survive, as do draw 5 mutant 101 of the
  1.0 GHz product and draw 6 mutant 102 of both products. No legal input
  shows them, as argued under Survivors of the speed grade draws. Mutant 16
  of draw 5 was set aside in the rerun on this bench, and draws 6 and 8 were
  not run again.
- The replay timer is checked only at counts with one bit set. Every one-bit
  fault of the count's zero test shows at such a count, but a fault that
  shows only with two or more bits set would not be seen.
- The bench change of commit 6334ecd added the far-end resets during the INIT
  exchange. 5/98, 9/107 and 10/107 survive them and are argued above, and
  10/99 and 10/109 were reasoned again against the interface note and stay
  argued, since no legal input tells them apart. The long-counter survivors
  wait for the short simulation named in the first entry.
