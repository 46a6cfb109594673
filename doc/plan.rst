Chalcocite-FEC design plan
==========================

Chalcocite-FEC is the link layer of one socket link of a multi-socket server
processor. It receives 512-bit beats from the PHY, corrects them with three
interleaved Reed-Solomon codewords, checks a 64-bit CRC and delivers good flits
in order to the fabric on the fabric clock. On the transmit side it frames
protocol-layer traffic, keeps every unacknowledged flit in a replay ring and
replays from a NAK. An error-rate monitor moves the link between FEC and
FEC-bypass. A 576-bit home-agent bus passes through the block on the fabric
clock. The block is implemented flat in ASAP7 with 18 SRAM macros.

This note is the specification. Ports, registers and the configuration packet
are in the interface note (Chalcocite-FEC interface, all sections).

Flit format
-----------

A flit is 256 bytes sent in four 512-bit beats, beat 0 first. Byte ``i`` of the
flit is bits ``8*(i%64)+7 : 8*(i%64)`` of beat ``i/64``.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 5
     - header (48 bits, byte 0 in header bits 7:0)
   * - 6 to 241
     - payload, 236 bytes
   * - 242 to 249
     - CRC-64, most significant byte in byte 242
   * - 250 to 255
     - Reed-Solomon check bytes

Header fields, as bits of the 48-bit header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - type
     - 0 NOP, 1 PAYLOAD, 2 INIT, 3 INIT_SEEN
   * - 2
     - vote
     - the sender's local mode vote, 1 for bypass and 0 for FEC
   * - 3
     - announce
     - a bypass announcement is valid
   * - 7:4
     - nak
     - the sender's receive NAK event number
   * - 17:8
     - sequence
     - sequence number of a PAYLOAD flit, 0 otherwise
   * - 27:18
     - ack
     - the sender's receive ack, the last sequence received in order
   * - 31:28
     - echo
     - the far NAK event number that the sender's transmitter has acted on
   * - 41:32
     - bypass_sequence
     - the sequence S from which the far receiver may decode in bypass
   * - 47:42
     - zero
     - sent as 0, ignored on receipt

INIT and INIT_SEEN flits carry zero in every field but type. Their payload is
zero. NOP flits carry the piggybacked fields with sequence 0 and a zero payload.

CRC-64
~~~~~~

The CRC is CRC-64/ECMA-182 in its non-reflected form: generator polynomial
``0x42F0E1EBA9EA3693``, initial value all ones, no final inversion. It covers
bytes 0 to 241 in order, each byte most significant bit first. The 64-bit result
is stored with bits 63:56 in byte 242 and bits 7:0 in byte 249.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The symbols are elements of GF(2^8) with the field polynomial
``x^8 + x^4 + x^3 + x^2 + 1`` (0x11D) and primitive element alpha = 0x02.
Codeword ``c`` (0, 1 or 2) holds every byte whose index is ``c`` modulo 3, so
codeword 0 has 86 symbols and codewords 1 and 2 have 85. Within a codeword the
byte with the highest index is the coefficient of ``x^0``, and each lower byte
index of the codeword raises the power by one. The check bytes are therefore:

.. list-table::
   :header-rows: 1

   * - codeword
     - coefficient of x^1
     - coefficient of x^0
     - symbols
   * - 0
     - byte 252
     - byte 255
     - 86
   * - 1
     - byte 250
     - byte 253
     - 85
   * - 2
     - byte 251
     - byte 254
     - 85

The generator is ``g(x) = (x + 1)(x + alpha) = x^2 + 0x03 x + 0x02``. The
encoder is systematic: the check symbols are the remainder of
``m(x) x^2`` divided by ``g(x)``, where ``m(x)`` holds the codeword's bytes
below 250. The transmitter always computes them, in both modes.

The receiver forms two syndromes per codeword, ``S0 = r(1)`` (the XOR of all its
bytes) and ``S1 = r(alpha)``. The outcome per codeword is:

- ``S0 = 0`` and ``S1 = 0``: no error.
- ``S0 != 0``, ``S1 != 0`` and ``k = log(S1 / S0)`` is below the codeword's
  symbol count: one error of value ``S0`` at the symbol of power ``k``, which is
  corrected. Its byte index is ``255 - 3k`` (codeword 0), ``253 - 3k``
  (codeword 1) or ``254 - 3k`` (codeword 2).
- any other case: uncorrectable.

Two errors in one codeword can be miscorrected; the CRC then rejects the flit.

Flit verdict
~~~~~~~~~~~~

In FEC mode a flit is good when no codeword is uncorrectable and the CRC
computed over the corrected bytes 0 to 241 equals the corrected bytes 242 to
249. In bypass mode the syndromes are ignored and the raw CRC decides. A flit
decoded in the wrong mode can only fail its CRC, so a mode mismatch costs a
replay and never delivers bad data.

Link protocol
-------------

The link is go-back-N over a channel that keeps order and may corrupt flits. A
corrupted flit fails its verdict and is treated as lost. Every flit slot on the
transmit port carries a flit: INIT, INIT_SEEN, a replayed or new PAYLOAD, or a
NOP when there is nothing else to send.

Sequence numbers and acks
~~~~~~~~~~~~~~~~~~~~~~~~~

- PAYLOAD flits carry 10-bit sequence numbers, counted modulo 1024 from 0 after
  each INIT exchange. The replay ring holds at most 128 unacknowledged flits
  (``REPLAY_FLITS``), so the unacknowledged window is never wider than 128.
- The receiver keeps ``expected``, the next sequence it will accept. Its ack is
  ``expected - 1`` (1023 after an INIT exchange), sent in every header.
- The transmitter keeps ``next`` (the next new sequence) and ``acked`` (the last
  acknowledged sequence, 1023 after INIT). The unacknowledged count is
  ``next - acked - 1`` modulo 1024. A received ack ``A`` is taken only when
  ``(A - acked) mod 1024`` is between 1 and the unacknowledged count; other acks
  are ignored. Taking an ack frees the ring slots up to ``A``.
- The ring index is a counter of its own (7 bits for 128 flits), advanced for
  every new flit. It is never derived from the sequence number.

Receiver
~~~~~~~~

A good PAYLOAD flit in the RUN state is classified by ``d = (sequence -
expected) mod 1024``:

- ``d = 0`` and the receive buffer has a free flit slot: accepted, written to
  the receive buffer, ``expected`` advances.
- ``d = 0`` and the buffer is full: a failure.
- ``1 <= d < 512``: a gap, a failure.
- ``d >= 512``: a duplicate, dropped without a failure (the ack in the next
  header repeats the ack).

A flit that fails its verdict is also a failure. A good NOP is never a failure.

NAK events. The receiver keeps a 4-bit NAK event number ``nak`` and a flag
``nak_pending``. A failure with ``nak_pending`` clear raises an event:
``nak`` advances by one and ``nak_pending`` is set. A failure with
``nak_pending`` set raises nothing. ``nak_pending`` is cleared by any good
flit (NOP or PAYLOAD) whose echo field equals ``nak``, which shows that the far
transmitter has started the replay for that event. The echo is examined before
the sequence check of the same flit, so a failure found in the first flit that
shows the echo raises the next event. This covers a replayed flit that fails
again.

Transmitter
~~~~~~~~~~~

Every good NOP or PAYLOAD header received in RUN updates the transmitter:

1. The ack is taken as above.
2. If its NAK field differs from ``far_nak`` (the last far NAK number acted
   on), ``far_nak`` and the transmitted echo take the new value and a replay
   starts from ``acked + 1``, with ``acked`` as it was before this header's
   ack. A repeated number starts nothing. Flits that the same header acks may
   therefore be sent again, and the far receiver drops them as duplicates; this
   keeps the ack comparison off the ring address path.

A replay sends the ring's flits from ``acked + 1`` up to ``next - 1`` in order,
with fresh headers, then new traffic resumes. A replay that is running restarts
from ``acked + 1`` when a new event arrives.

The replay timer counts lclk cycles while at least one flit is
unacknowledged. It restarts on every ack that frees a slot and when a replay
starts. When it reaches ``REPLAY_TIMEOUT`` (768 cycles after reset, a
configuration register) a replay starts from ``acked + 1`` as for a NAK, and
the echo is unchanged. The timer covers a lost NAK and the loss of every flit
of a replay.

Further transmitter rules:

- Acks that arrive during a replay do not move its pointer, so flits acked
  meanwhile may be sent again; the far receiver drops them as duplicates.
- A slot in which a NAK or the timer starts a replay never carries a new flit.
  Room for a new flit is judged on the unacknowledged count before that
  cycle's ack.
- A NAK event with nothing unacknowledged still counts in ``REPLAYS``.
- The timer expires when it equals ``REPLAY_TIMEOUT``. Lowering the register
  below a running count delays expiry until the 16-bit count wraps.
- ``bypass_sequence`` is 0 whenever announce is 0.
- After the lclk reset ends, the first beat at the transmit port is beat 0 of
  an INIT flit, four cycles after the logic leaves reset.

At each transmit flit boundary the source is chosen in this order: INIT or
INIT_SEEN while the link is not in RUN, a replayed flit while a replay is
running, a new PAYLOAD when a whole unit is staged and fewer than 128 flits are
unacknowledged, else a NOP. A ring full of unacknowledged flits therefore stalls
new traffic but never the link.

INIT exchange
~~~~~~~~~~~~~

After its lclk reset a block is in INIT_WAIT and sends INIT. For the first
1023 lclk cycles after its logic leaves reset it ignores every received flit
(the quiet time); the error monitor still counts them. The quiet time is longer
than the round trip, so an INIT_SEEN that the far end sent to the block before
this reset, in answer to an INIT of the block's earlier life, has arrived and
been dropped before the block listens. Without it, a second reset within one
round trip of link-up lets the block take that stale INIT_SEEN, go to RUN while
the far end has not seen the new block's INIT, and lose its first payload
silently (found by the message model, see Protocol models).

The states and transitions below act only on good flits after the quiet time;
a failed flit is ignored outside RUN and raises no NAK.

.. list-table::
   :header-rows: 1

   * - state
     - sends
     - INIT received
     - INIT_SEEN received
     - NOP or PAYLOAD received
   * - INIT_WAIT
     - INIT
     - go to INIT_SEEN
     - go to RUN
     - ignored
   * - INIT_SEEN
     - INIT_SEEN
     - ignored
     - go to RUN
     - go to RUN and process the flit as in RUN
   * - RUN
     - NOP, PAYLOAD
     - discard, go to INIT_SEEN
     - ignored
     - normal operation

Discard clears the link state: ``next = 0``, ``acked = 1023``, the ring is
empty, a running replay stops, ``far_nak = 0``, echo 0, the timer stops,
``expected = 0``, ``nak = 0``, ``nak_pending`` clear, the receive mode back to
FEC, the far vote to FEC and any bypass arming cleared. The unacknowledged
flits dropped are added to the ``INIT_DISCARDS`` counter. A unit staged in the
ingress but not yet given a sequence number is kept.

Because the channel keeps order, every INIT that a block sent reaches the far
end before that block's first INIT_SEEN, NOP or PAYLOAD. An INIT is therefore
never taken for a new reset once the far end has left INIT_WAIT, and one reset
of one end causes exactly one discard at the other. Payload starts at sequence
0 on both sides. This was checked in the message model (see Protocol models).

Mode votes and bypass
~~~~~~~~~~~~~~~~~~~~~

- The error monitor counts received flits in windows of ``WINDOW`` flits (1024
  after reset). A flit is an error when it is corrected (FEC mode, at least one
  codeword corrected, verdict good) or fails its verdict. When the errors in the
  current window exceed ``FEC_THRESHOLD`` (2) the monitor votes FEC at once. At
  the end of a window it votes bypass if the window's errors are at most
  ``BYPASS_THRESHOLD`` (0), else FEC. The vote after reset is FEC.
- The local vote is the monitor's vote, unless the ``MODE_CTRL`` override forces
  FEC or bypass.
- The far vote is the vote field of the last good NOP or PAYLOAD header in RUN,
  FEC after reset and INIT.
- The receiver decodes in FEC whenever the local or the far vote is FEC, from
  the cycle after the vote shows it, and clears any arming. At the last flit of
  a window the end-of-window vote wins over the vote for FEC at once.
- The transmitter announces bypass while both votes are bypass: when the
  condition becomes true it sets ``S = next + 2`` and sends announce 1 with
  that S in every header while the condition holds; otherwise announce is 0.
- The receiver arms on a good header with announce 1 when both votes are
  bypass, and while armed it decodes in bypass once
  ``(expected - S) mod 1024 < 512``. An announcement that arrives with flit S
  or later therefore switches at the next flit. A lost announcement leaves the
  link in FEC.

A receiver in bypass that is losing flits counts errors, votes FEC and returns
to FEC by itself, so it never waits for a header that it cannot read.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``rx_front``
     - lclk
     - port registers, beat counting, holding the flit until it is corrected
   * - ``rs_decoder``
     - lclk
     - syndromes per beat, error location and value per codeword, correction
   * - ``crc_check``
     - lclk
     - raw CRC per beat, correction term, verdict
   * - ``link_rx``
     - lclk
     - INIT state, sequence check, ack and NAK state, far header fields, arming
   * - ``err_monitor``
     - lclk
     - windows and vote, error log (two 256x34 macros)
   * - ``rx_buffer``
     - lclk, fclk
     - eight 128x64 two-clock macros, 32 flits, Gray flit pointers, reset halt
   * - ``fab_egress``
     - fclk
     - credits, flit reads, egress registers
   * - ``tx_ingress``
     - lclk
     - ingress registers, unit staging, configuration beats
   * - ``cfg_regs``
     - lclk
     - registers, counters, log read-back
   * - ``tx_framer``
     - lclk
     - sequence numbers, acks, replay pointer and timer, announcement, source
   * - ``replay_ring``
     - lclk
     - eight 256x128 macros as two banks of four
   * - ``tx_pipe``
     - lclk
     - header insert, CRC-64 over T0 and T1, RS parity, port registers
   * - ``ha_pipe``
     - fclk
     - two register stages per bit, cleared while fclk is in reset
   * - ``clock_reset``
     - all
     - clock muxes for scan shift, reset synchronizers

Latency
~~~~~~~

Stages are counted in lclk register stages from a flit's last beat at the
receive port to the beat at the transmit port, excluding the wait for a
transmit flit boundary.

.. list-table::
   :header-rows: 1

   * - stage
     - ack FEC
     - ack bypass
     - replay FEC
     - replay bypass
   * - receive port register
     - 1
     - 1
     - 1
     - 1
   * - syndromes and raw CRC complete
     - 1
     - 1
     - 1
     - 1
   * - error locate
     - 1
     - 0
     - 1
     - 0
   * - correction term, verdict, sequence check, ack or NAK register
     - 1
     - 1
     - 1
     - 1
   * - replay address to the SRAM
     - 0
     - 0
     - 1
     - 1
   * - T0: SRAM read or ack field, bank mux, header, first CRC levels
     - 1
     - 1
     - 1
     - 1
   * - T1: CRC finish, accumulate, insert
     - 1
     - 1
     - 1
     - 1
   * - T2: RS parity, insert, transmit port register
     - 1
     - 1
     - 1
     - 1
   * - total
     - 7
     - 6
     - 8
     - 7
   * - limit (specification)
     - 10
     - 7
     - 11
     - 8

The data delay from the receive port into the receive buffer is the same in
both modes; bypass moves only the verdict. Every ring access, read or write,
happens one cycle before T0, which equals the ring's read latency, so the last
beat written for a new flit never meets the first read of a replay that
starts at the next boundary.

The bench measures the latencies as follows. Ack latency: from the cycle in
which the last beat of an accepted flit is at ``phy_rx_data`` to the first cycle
in which a transmit beat 0 at ``phy_tx_data`` carries an ack that covers it.
Replay latency: from the last beat of a flit that carries a new NAK number to
the first replayed beat 0 at the transmit port. Each is taken at all four
phases between the receive and transmit flit boundaries; the largest value over
the flits at each phase is taken, and the least of the four is printed, which is
the latency without a boundary wait.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - replay ring
     - ``fakeram_256x128``
     - 8
     - two banks of four 128-bit lanes; bank = ring index / 64, address =
       {ring index mod 64, beat}
   * - receive buffer
     - ``fakeregfile_128x64``
     - 8
     - 512 bits x 128 beats, 32 flits; write on lclk, read on fclk
   * - error log
     - ``fakeram7_256x34``
     - 2
     - 512 entries; index bit 8 selects the macro

Every macro sits behind a wrapper (``sram_sp_256x128``, ``sram_2c_128x64``,
``sram_sp_256x34``). A wrapper's read data is valid in the cycle after a read
and is not used otherwise. The receive buffer's wrapper carries its own model of
``fakeregfile_128x64``, since the kit's model lacks the LEF's ports.

Error log entries are 34 bits: ``S1`` and ``S0`` (bits 15:0, S1 in 15:8), the
byte index of a corrected byte or 0xFF for an uncorrectable codeword (bits
23:16) and the flit's sequence field as decoded, that is from the header after
correction even when the CRC then fails (bits 33:24). One entry is
written for each codeword with a nonzero syndrome in FEC mode, up to three per
flit, at the next free index modulo 512. Log writes win over configuration reads,
which wait for a free cycle. Index 0xFF serves both byte 255 and an
uncorrectable codeword; the syndromes tell them apart, since only a correction
of byte 255 has ``S1 = S0``. The monitor counts and logs every completed flit
in any link state.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - lclk
     - 1000 ps
     - PHY transmit PLL, the main clock
   * - fclk
     - 909 ps
     - fabric PLL, asynchronous to lclk
   * - scan_clk
     - 10 ns
     - test controller, scan shift only

The only crossings between lclk and fclk are the receive buffer (data through
the two-clock macros, Gray flit pointers and halt flags through two-flop
synchronizers) and the resets.

Resets
~~~~~~

``lrst_n`` and ``frst_n`` are active low and asynchronous at the port. Each is
synchronized in its own domain by two ``DFFASRHQNx1`` flops, asserted at once
and released on the clock. The handshake outputs of the domain
(``pl_tx_ready``, ``pl_cfg_ready`` and ``phy_tx_valid`` on lclk,
``fab_rx_valid`` on fclk) are forced low by that synchronizer's output, so they
fall with the reset pin. The logic itself takes the reset after two further
plain flops, so its reset is asserted and released on clock edges and never
reaches a flop's D logic between edges. Each domain also takes the other
domain's reset pin through a plain two-flop synchronizer, for the receive
buffer only.

Each reset must be held low for at least 32 cycles of lclk (32 ns). That covers
the synchronizers of both domains, the receive buffer halt handshake and the
longest transmit flit in progress.

An lclk reset alone resets every lclk register: the link goes to INIT_WAIT,
the configuration registers and counters return to their reset values, the
ingress staging and the replay ring are emptied, and the receive buffer is
halted and emptied on both sides. ``fab_egress`` keeps its credits and finishes
a flit that it has started to the fabric. The pass-through is not affected.

An fclk reset alone clears ``fab_egress`` (no credits, no valid), both stages
of ``ha_pipe`` (``ha_out_data`` is 0 from the second fclk edge of the logic
reset until it ends) and, through the halt handshake,
the receive buffer on both sides. Flits in the buffer are lost. While the buffer
is halted the receiver treats it as full, so incoming flits raise a NAK and are
replayed after the halt ends; the link itself keeps running.

Receive buffer halt. A reset of either domain halts both sides of the buffer.
The write side halts at once and the read side at a flit boundary to the
fabric. Each side clears its own pointer only when it sees the other side
halted, and resumes only when both resets are released, it has seen the other
side halted, and it has seen the other side's pointer at zero. No pointer
therefore changes while the other side is using it, and neither side leaves
the halt before both have entered it.

No port accepts a transfer while the logic behind it is in reset: the ready
and valid outputs are low from the cycle the reset pin falls until the logic
has left reset.

Design for test
---------------

Full scan with 16 chains, each within one clock domain, inserted after the
floorplan. In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the clock muxes in
``clock_reset`` select ``scan_clk`` at the roots of lclk and fclk. Clock gates
take ``scan_en`` as their test enable. The reset synchronizers are not scanned,
and no chain ends on a synchronizer's first stage. In the RTL ``scan_out`` is
driven low; the chains replace it after the floorplan.

Protocol models
---------------

The link protocol is model-checked in Murphi with ``make model``, outside CI.
The make fragment installs the Debian package rumur if it is missing, compiles
with ``-O2 -mcx16`` and fails on any error or after five minutes.

Message model
~~~~~~~~~~~~~

``model/link_messages.m`` holds two ends with the transmitter and receiver
state of the Link protocol section, joined by one ordered channel per
direction. The sizes are the smallest at which requests collide: 3-bit
sequence numbers, a replay ring of two flits and 2-bit NAK event numbers.
Payload carries a counter value from the protocol layer of end 0, so loss,
duplication and order can be seen; end 1 sends headers only. One run explores
three start states:

- both ends after reset, with loss of any flit, a full receive buffer and a
  reset of either end at any time, two flits in flight per direction;
- both ends running, then one reset of end 0 with four flits in flight per
  direction, so end 0 sends up to four INIT flits before the first answer;
- both ends running with votes and the bypass announcement, on a channel that
  loses nothing until it starts to hit one byte of every flit, which FEC
  corrects and bypass does not.

The model checks that delivered payload values follow each other unless the
skipped ones were discarded at INIT or lost in a reset of the sender, that an
ack frees only delivered flits, that no unacknowledged slot is overwritten and
a replay reads the slot written for its sequence, that an INIT taken in RUN
follows a new reset of the far end, and that one reset of end 0 gives exactly
one discard at end 1. From every state both ends must reach RUN with nothing
unacknowledged within 40 rounds once the channel stops losing flits, with the
timer firing every eight rounds. Every pair of link state and flit type has
its action, and any other pair is an error.

.. list-table::
   :header-rows: 1

   * - start state
     - rules without the quiet time
     - rules as specified
   * - after reset, loss and resets
     - fails after about 10,000 states
     - no error
   * - one reset of end 0
     - no error, 3,040,768 states
     - no error, 3,041,753 states
   * - votes and bypass, then one bad byte in every flit
     - no error, 386,883 states
     - no error, 386,883 states
   * - all three in one run (``make model``)
     - fails in under a second
     - no error, 6,245,951 states, 139 s

Findings and decisions:

- Without the quiet time, a block reset a second time within one round trip of
  link-up takes an INIT_SEEN sent to its earlier life and loses its first
  payload without a discard (``tests/cases/link_stale_init_seen.trace``). The
  quiet time after the lclk reset fixes it; the model ends the quiet time only
  once every flit sent before the reset has arrived, which is what the
  1023-cycle count guarantees for a round trip under 1 us.
- Returning to FEC at once on the receiver's own vote is needed: without it
  the link makes no progress once every flit is hit (review finding R3).
- Acks outside the unacknowledged window never arrive once the INIT exchange
  is correct; the window check stays as a guard.
- The replay timer is the only recovery for a flit lost with no payload after
  it, since a NOP carries no sequence number and shows no gap.
- Without the echo rule the link still recovers through the timer, so the
  model does not show that rule to be needed; it shortens recovery.

The message model leaves out the monitor's counts, the override, the error log
and flit timing. The quiet time and the timer are abstracted as described,
the timer does not fire during a replay, and payload runs one way. Loss
together with votes and bypass was run once outside ``make model`` (8,425,974
states, no error, 240 s).

Pipeline model
~~~~~~~~~~~~~~

``model/link_pipeline.m`` follows both pipelines cycle by cycle, register for
register, at 3-bit sequence numbers and a ring of four slots in two banks.
Flits start at the receive port in any free cycle, so far headers arrive at
every slot phase; verdicts take any header, and units, votes and the timer
change freely. The pipelines share only the far registers and the T0 phase, so
one run explores two start states: the transmit side in full with far headers
and a free receive mode, and the receive side in full with a transmit side
that sends NOP slots.

The model checks that no cycle wants both a ring read and a ring write, that
every beat at T0 is the beat written for its sequence, and that no
unacknowledged slot is overwritten. A replay must start at ``acked + 1`` as
held before the header, send in order and always end. Beat 0 at T0 must carry
the ack and NAK registers of its cycle within three cycles of a change, and a
new far NAK number must give a replayed beat at T0 within four, which gives 7
and 6 cycles for the ack and 8 and 7 for a replay at the port, plus the
boundary wait. Bypass must never follow a FEC vote, and once armed the
receiver must decode in bypass from S on and never before. With the rules of
this plan it passes (267,588 states, 119 s); rings of three and two slots pass
too.

It found that a receiver that armed on flit S itself, with the arming window
judged against ``expected``, stayed in FEC until the sequence numbers wrapped
(``tests/cases/link_pipeline_stale_arm.trace``). The arming rule of Mode votes
and bypass is the fix. Taking every ring access one cycle before T0 was
confirmed, including a same-bank replay right after a new flit.

The pipeline model leaves out INIT, the quiet time, configuration, the
monitor, the transmitter's own announcement, CRC and Reed-Solomon data, and
the timer count (the timer may fire in any cycle while it runs).
