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

The CRC uses the CRC-64/ECMA-182 polynomial ``0x42F0E1EBA9EA3693``, not
reflected, but starts from all ones, with no final inversion. It covers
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
- The ring index is a counter of its own (7 bits for 128 flits, 8 bits for
  the speed grade's 192), advanced for every new flit and wrapped from
  ``REPLAY_FLITS - 1`` to 0. It starts at 0 after a reset and after a
  discard, and it is never derived from the sequence number.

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
starts. When it reaches ``REPLAY_TIMEOUT`` (a configuration register, reset to
6 x ``REPLAY_FLITS`` cycles: 768 on the 1.0 GHz product, 1152 on the speed
grade) a replay starts from ``acked + 1`` as for a NAK, and
the echo is unchanged. The timer covers a lost NAK and the loss of every flit
of a replay. A timer replay that starts in the cycle of an ack starts from
``acked + 1`` as held before that ack. ``REPLAYS`` counts one for each cycle in
which a NAK or the timer starts or restarts a replay, so an expiry and a NAK in
the same cycle count once, and a cycle apart twice. The count is compared at
each edge with the limit in force at that edge.

Further transmitter rules:

- Acks that arrive during a replay do not move its pointer, so flits acked
  meanwhile may be sent again; the far receiver drops them as duplicates.
- A slot in which a NAK or the timer starts a replay never carries a new flit.
  This is the slot whose boundary falls in the cycle in which the replay
  starts; for a NAK that is the slot at exactly the replay latency. With
  nothing unacknowledged that slot carries a NOP, and the next one may carry a
  new flit.
- Room for a new flit is judged on the unacknowledged count before that
  cycle's ack, so an ack frees room one cycle after a new NAK number in the
  same header can start a replay.
- A NAK event with nothing unacknowledged still counts in ``REPLAYS``, and no
  flit is sent again.
- The timer expires when it equals ``REPLAY_TIMEOUT``. Lowering the register
  below a running count delays expiry until the 16-bit count wraps.
- ``bypass_sequence`` is 0 whenever announce is 0.
- After the lclk reset ends, the first beat at the transmit port is beat 0 of
  an INIT flit, four cycles after the logic leaves reset.

At each transmit flit boundary the source is chosen in this order: INIT or
INIT_SEEN while the link is not in RUN, a replayed flit while a replay is
running, a new PAYLOAD when a whole unit is staged and fewer than
``REPLAY_FLITS`` flits are unacknowledged, else a NOP. A ring full of unacknowledged flits therefore stalls
new traffic but never the link.

INIT exchange
~~~~~~~~~~~~~

After its lclk reset a block is in INIT_WAIT and sends INIT. For the first
1023 lclk cycles after its logic leaves reset it ignores every received flit
(the quiet time); the error monitor, the error log, ``CORRECTED_FLITS`` and
``FAILED_FLITS`` still count them. A flit is heard when its last beat is taken
at edge 1020 or later after the logic leaves reset (edge 1025 after ``lrst_n``
rises), and earlier flits are ignored. The quiet time is longer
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
- With m the edge that takes a flit's last beat and n the edge that takes a
  configuration beat, the monitor's vote moves at edge m + 5 for the flit that
  decides it (m + 4 in bypass), the local vote of a ``MODE_CTRL`` write at
  edge n + 1, and the far vote at m + 3 (m + 2 in bypass) for its header's
  flit. The receive mode follows one edge later. A flit is decoded in the
  receive mode held after edge m + 1.
- The transmitter announces bypass while both votes are bypass: when the
  condition becomes true it sets ``S = next + 2`` and sends announce 1 with
  that S in every header while the condition holds; otherwise announce is 0.
  ``next`` is taken before the first announcing slot is given a flit, so when
  that slot carries new flit N, S is N + 2. A NOP or PAYLOAD header whose beat
  0 is at the transmit port from edge p carries the vote, announce and S of the
  votes held after edge p - 3, so announce 1 never stands beside an FEC vote.
- The receiver arms on a good header with announce 1 when both votes are
  bypass, and while armed it decodes in bypass once
  ``(expected - S) mod 1024 < 512``. An announcement that arrives with flit S
  or later therefore switches at the next flit. A lost announcement leaves the
  link in FEC. An announcing header arms the receiver only when the far vote
  was bypass before that header. A new S that arrives while the receiver
  decodes in bypass is taken, and the receiver stays in bypass until a vote is
  FEC.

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

A read changes nothing inside a macro, so a read that no unit asked for is
harmless. In the receive buffer the fabric egress loads ``fab_rx_data`` only in
the cycle after a read that it started itself, so an extra read of a
``fakeregfile_128x64`` changes no port.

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
     - test controller, scan shift and capture in test mode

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

Clock trees
~~~~~~~~~~~

Each clock mux of ``clock_reset`` (an OA222 cell after synthesis) is the root
of its tree, and in scan shift ``scan_clk`` enters both trees through the same
muxes. Placement draws the muxes to the west test pins through ``scan_clk``,
so the tree stage moves each mux to the middle of its registers before the
tree is built and buffers the wire from the clock pin.

- Tree buffers are SLVT: ``BUFx24`` at the root, ``BUFx12f`` and ``BUFx16f``
  below. Apart from fill, they are the only SLVT cells of the block.
- Every clock gate that drives more than 24 registers is copied, one
  ``ICGx4`` for each cluster of 24 registers, with the same enable and test
  enable. One gate for a whole port band would need a deep tree of its own,
  and the rest of the tree would be padded to match it.
- The 26 SRAM clock pins (``clk`` of the ring and log macros, ``wclk`` and
  ``rclk`` of the receive buffer) are not sinks of the tree. Each gets its own
  ``BUFx12f`` beside the macro, fed from the net that drives the nearest leaf
  buffer, so that the macros are clocked ungated at the depth of the
  registers around them.
- The port register bands of placement (see Floorplan) are dropped before the
  tree, so that tree buffers and gate copies may stand beside the pins.

In shift, every port is timed against the mean arrival of ``scan_clk`` over
all registers, most of them lclk registers, and without a buffer ``scan_clk``
reaches the fclk registers 32.0 ps earlier (release 1.1 layout, on the
estimated wires of the hold stage). The shift-mode hold stage therefore puts
one ``BUFx2`` on the ``scan_clk`` branch into the fclk mux, after which the
fclk registers see ``scan_clk`` 2.5 ps after the lclk registers, and the fclk
outputs need less hold padding in shift.

The schedule holds no intentional offset. Why the planned early offsets on
the fclk output registers and on the pass-through input registers were not
built is given in the skew schedule note (Chalcocite-FEC skew schedule,
Planned offsets).

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - release 1.1 layout, run F7
   * - lclk insertion, mean over the lclk registers
     - 350 ps, to balance with the PHY
     - 329.6 ps (314.7 to 343.6 ps)
   * - lclk skew, largest minus smallest arrival
     - 80 ps
     - 28.9 ps over 12,085 registers
   * - fclk insertion and skew
     - none, the port budgets take the insertion
     - 311.6 ps mean, 16.4 ps over 1,755 registers
   * - port registers against their clock's mean
     - 5% of the period
     - 15.3 ps on lclk, 7.8 ps on fclk (sign-off clocks check)
   * - SLVT cells
     - 32% of the cells
     - 569 of 81,481 (0.70%)
   * - clock gates
     -
     - 11 in the netlist, 275 after copying

Arrivals are taken at the slow corner as the midpoint of the early and late
arrival, which takes the derates off. Clock gates and SRAM clock pins are not
counted as registers. The insertion and skew rows are what
``scripts/check_skew.tcl`` reports on the extracted wires, and the port
register row is the sign-off run's own. The script now writes the extracted
wires to a SPEF and reads them back, as the ECO stage and the final report do.
Before that fix its extraction never reached the timer, and on the F3 layout
it reported 226.7 ps of lclk insertion without the clock wires.

Design for test
---------------

Full scan with 16 chains, each within one clock domain, inserted after the
floorplan. In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the clock muxes in
``clock_reset`` select ``scan_clk`` at the roots of lclk and fclk. Clock gates
take ``scan_en`` as their test enable. The reset synchronizers are not scanned,
and no chain ends on a synchronizer's first stage. In the RTL ``scan_out`` is
driven low; the chains replace it after the floorplan.

The chains are stitched by place after a first global placement, which gives
the netlist its chains for the placed checks, and stitched again once the
clock tree is built. The second stitch orders each domain's flops depth first
along the tree, the later-clocked branch and flop first, and cuts that order
into the chains' lengths, so that most shift links join two flops on one leaf
buffer and need no hold cell. It works behind the scan port buffers, which
every port keeps. The chain order of the final netlist is
``build/flow/scan_chains_tree.txt``.

With ``test_mode`` = 1 and ``scan_en`` = 0 (capture) the muxes still select
``scan_clk``, so both domains run from it and ``lclk`` and ``fclk`` are not
used. The block then works as in ``func`` mode at the ``scan_clk`` rate, with
both domains on the one clock. Every rule of the interface note holds with its
cycles counted in ``scan_clk`` cycles, and so does the minimum reset of 32
cycles. ``test_mode`` may change only while ``lrst_n`` and ``frst_n`` are both
low, because a mux that switches can cut a clock pulse short.

Floorplan
---------

The block is a flat rectangle twice as wide as it is tall. The 18 macros
stand in one row across the upper part of the core, with 12 um of rows above
them and the logic below and at both ends. The PHY is on the south edge, the
protocol layer and the fabric on the north edge, and the pass-through enters
on the west edge and leaves on the east edge. Release 1.1 keeps the outline,
macros, pins and grid of release 1.0. Figures below come from the release 1.0
layout (commit 265eca1), which run F5 built and judged (Sign-off runs, F5),
unless a row or the Size section says otherwise.

Size
~~~~

Synthesis of the frozen RTL gives 62,570 cells, 13,822 of them registers,
where the plan first counted on about 50,000. The locked limits plan 100,000
cells and the sign-off size check allows 150,000, so the larger count changes
no limit. Port buffers, tree buffers and hold cells bring the release 1.1
layout to 81,481 standard cells (run F7), without fill and the 3,897 tap
cells. Of these, 5,944 are hold cells, with 3.86% of the standard-cell area
(492.7 of 12,754.4 um2) against a limit under 10% and the release 1.1 target
of 4.5%. Release 1.0 had 91,495 cells, 16,588 of them hold cells (8.55%);
the hold-repair record gives the split by cause. The plan sets the 4.5% line
for all hold cells together, not for each cause. Both products stay under it
as released in 2.3 (runs C25 and C28, with release 2.2's share in
parentheses, runs C21 and C22):

.. list-table::
   :header-rows: 1

   * - cause
     - ``chalcocite_fec``
     - ``chalcocite_fec_36g``
   * - input ports
     - 1.95% (1.86%)
     - 1.53% (1.43%)
   * - output ports
     - 0.00% (0.00%)
     - 0.00% (0.00%)
   * - SRAM inputs
     - 0.44% (0.32%)
     - 0.24% (0.18%)
   * - scan links
     - 0.00% (0.00%)
     - 0.00% (0.00%)
   * - other
     - 0.99% (0.92%)
     - 0.52% (0.46%)
   * - all, against the 4.5% line
     - 3.38% (3.10%)
     - 2.28% (2.08%)

``REPLAY_FLITS`` stays 128. A new flit leaves every 4 ns, and its ring slot is
freed only when the ack returns after the 512 ns round trip, so the ring must
hold 512 / 4 = 128 flits.

Outline
~~~~~~~

The outline was fixed at RTL freeze and is now a constant of the floorplan
settings (5,637 sites by 564 rows). It was derived from the synthesized
netlist at 52% starting utilization in a 2:1 core.

.. list-table::
   :header-rows: 1

   * - content
     - count
     - size (um)
     - area (um2)
   * - standard cells, by their LEF footprints
     - 62,570
     -
     - 9,851
   * - replay ring, ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - 11,236
   * - receive buffer, ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.60
     - 2,247
   * - error log, ``fakeram7_256x34``
     - 2
     - 8.93 x 42.00
     - 750
   * - total
     -
     -
     - 24,084

- Core area at 52%: 24,084 / 0.52 = 46,315 um2.
- Width at 2:1: sqrt(2 x 46,315) = 304.35 um, rounded up to 5,637 sites of
  0.054 um, 304.40 um.
- Height: 152.17 um, rounded up to 564 rows of 0.270 um, 152.28 um.
- Core 304.40 x 152.28 um = 46,354 um2, starting utilization 52.0%.
- Core margin 2.16 um (eight rows) on every side gives the die of
  308.72 x 156.60 um = 48,345 um2, width over height 1.97.

The die area (at most 48,400 um2) and the aspect (1.9 to 2.1) are locked
limits, and the floorplan check holds the core and the die to the constant
outline and the core to 2:1. The floorplan stage fails if a later netlist
would start more than a point above 52%, that is above 24,568 um2 of cells and
macros, which leaves the cells 484 um2 (4.9%) of growth.

The synthesis report's total of 23,791 um2 counts the macros at their Liberty
area of 13,940 um2. The cell area of 9,557 um2 quoted with the locked limits
is that total less the LEF macro area, and it falls 294 um2 short of the
cells' footprint.

Macro row
~~~~~~~~~

Every macro has its signal pins on M4 along one long edge, its west edge when
upright (R0). The macros of a pair face each other across a channel, the west
one mirrored (MY) and the east one upright, and neighbouring pairs stand back
to back. Positions are snapped to 0.432 um in x (sites and M5 tracks) and to
2.16 um in y (rows and M4 tracks).

.. list-table::
   :header-rows: 1

   * - group
     - arrangement
     - signal pins a pair
     - nets a pair
     - channel planned (um)
     - channel built (um)
   * - receive buffer
     - two rows of two pairs, west end
     - 416
     - 273
     - 10.0
     - 10.65
   * - error log
     - one column of two, MY, pins east
     - 156
     - 113
     - 10.0
     - 10.51
   * - replay ring
     - four pairs, east end
     - 532
     - 395
     - 11.0
     - 11.36

A ring pair holds one 128-bit lane of both banks, so its two macros share the
write data and address nets (137 of the 395). The receive buffer's write masks
are tied, which leaves 273 nets for 416 pins. The error log's channel lies
between the log and the back of the first ring macro, so it serves the log
alone. Clock pins are counted in neither column.

The channel width follows from the nets of its pair. Each net leaves the
channel north or south on a vertical layer, and M5 (0.048 um pitch) and M7
(0.064 um pitch) give 36.5 tracks per um together. The ring pair's 395 nets
need 10.8 um, and the channel is 11.0 um. The receive-buffer and error-log
pairs need 7.5 and 3.1 um and are given 10.0 um, which leaves at least a
quarter of their tracks free. No cell may be placed in a channel, and every
macro has a 1 um halo.

.. list-table::
   :header-rows: 1

   * - part of the row, west to east
     - x (um)
     - y (um)
   * - logic column
     - 2.16 to 18.16
     - full height
   * - receive buffer, upper row
     - 18.16 to 73.18
     - 108.00 to 141.60
   * - receive buffer, lower row
     - 18.16 to 73.18
     - 62.64 to 96.24
   * - error log
     - 91.15 to 100.08
     - 56.16 to 141.36
   * - replay ring
     - 110.59 to 290.18
     - 58.32 to 142.32
   * - logic column
     - 290.18 to 306.56
     - full height

The row takes 286.45 um of the 304.40 um core, and the floorplan stage fails if
it does not fit. Its top is at 142.44 um, which leaves a north band of 12 um
(about 44 rows) under the north pins. The band holds the protocol and fabric
port registers, which would otherwise stand 42 to 84 um from their pins beyond
the macros. Below the row 54 um of rows are left to the logic.

Pins and port registers
~~~~~~~~~~~~~~~~~~~~~~~

Each interface has its own stretch of one edge. Its pins are spread in bus
order at an even pitch on the layer's tracks and centred in the stretch.
Distances are along the edge from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - range (um)
     - layer
     - pitch (um)
   * - PHY receive
     - ``phy_rx_*`` (514)
     - south
     - 5 to 100
     - M5
     - 0.144
   * - link clock and reset
     - ``lclk``, ``lrst_n``
     - south
     - 101 to 109
     - M5
     - 3.984
   * - PHY transmit
     - ``phy_tx_*`` (514)
     - south
     - 110 to 285
     - M5
     - 0.336
   * - fabric egress
     - ``fab_rx_*`` (515)
     - north
     - 5 to 100
     - M5
     - 0.144
   * - fabric clock and reset
     - ``fclk``, ``frst_n``
     - north
     - 101 to 109
     - M5
     - 3.984
   * - protocol ingress and configuration
     - ``pl_tx_*``, ``pl_cfg_*`` (582)
     - north
     - 110 to 285
     - M5
     - 0.288
   * - test
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (35)
     - west
     - 2 to 12
     - M4
     - 0.240
   * - pass-through in
     - ``ha_in_data`` (576)
     - west
     - 14 to 140.6
     - M4
     - 0.192
   * - pass-through out
     - ``ha_out_data`` (576)
     - east
     - 14 to 140.6
     - M4
     - 0.192
   * - supplies
     - ``VDD``, ``VSS``
     - over the core
     - every M9 strap
     - M9
     - 10.8 per net

During placement the registers behind each interface are held to a band
12 um deep along its edge, in slices of 32 ports that reach 5 um past their
pins, so that every port path stays short. Other cells may share the bands.
The bands are dropped before the clock tree, once the registers have their
places. The floorplan check requires the register of every data port within
40 um of its pin.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch a net (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical straps over the logic
     - 0.12
     - 4.32
   * - M5
     - vertical straps over the macros, on their M4 supply pins
     - 0.12
     - 2.16
   * - M6, M7
     - landings of the stacks from M5 to M8, nothing else
     -
     -
   * - M8
     - horizontal straps
     - 0.544
     - 10.8
   * - M9
     - vertical straps, the supply pins (28 of each net)
     - 1.6
     - 10.8

The stacks from M5 to M8 land on M6 pads as tall as the M8 strap is wide, and
M6 allows at most 640 nm. The M8 straps are therefore 0.544 um wide. At 0.8 um
run F1 found 436 markers of M6.W.2.

The specification allows a static drop of 3% per rail, 21 mV of 0.7 V. The
sign-off analysis holds every M9 strap at the supply along its whole length,
so the budget covers the path from M9 down to the cells and macro pins.

The receive buffer sets the pitch. The specification's 3 mW a macro is 4.3 mA
at 0.7 V, but the analysis adds each macro's Liberty power on the workload,
and run F5 loads every receive-buffer macro with 8.9 mW (12.7 mA) and every
ring and log macro with 5.8 mW. A receive-buffer macro draws that on 281 um2,
45 uA/um2 against 5.9 uA/um2 for a ring macro, and lanes 1 and 2 stand back to
back as a block 17 um wide. The estimate below takes three terms there:

- M8 run to the nearest M9 strap. Each M8 strap of a net serves 10.8 um of a
  macro's 33.6 um height, 4.1 mA a macro, or j = 0.49 mA per um along the
  pair. Midway between M9 straps P apart the drop is r j P^2 / 8.
- M5 over the macro, loaded evenly between M8 straps 10.8 um apart, with a
  drop of r j L^2 / 8 for L = 10.8 um.
- The stack from M5 to M8 (cuts of 11.8, 8.2 and 8.2 ohm on V5, V6 and V7),
  carrying a macro's 4.1 mA shared by its M5 straps.

The platform's extraction rules give 19.0 ohm/um for M5 at 24 nm and
8.45 ohm/um for M8 at 40 nm, that is 0.456 and 0.338 ohm per square, so an M5
strap has r = 3.8 ohm/um and an M8 strap 0.42 ohm/um at 0.8 um and
0.62 ohm/um at 0.544 um. The technology LEF gives no resistance, and the cut
resistances come from the platform's RC settings.

.. list-table::
   :header-rows: 1

   * - term
     - grid of run F1
     - run F5, VDD
     - run F5, VSS
   * - M9 pitch
     - 21.6 um
     - 10.8 um
     - 10.8 um
   * - M8 width
     - 0.8 um
     - 0.544 um
     - 0.544 um
   * - M5 straps of the net over each receive-buffer macro
     - 2
     - 3
     - 4
   * - M8 run
     - 12.0 mV
     - 4.4 mV
     - 4.4 mV
   * - M5 over the macro
     - 10.4 mV
     - 7.0 mV
     - 5.2 mV
   * - stacks (10 cuts a level in F1, 7 in F5)
     - 5.7 mV
     - 5.5 mV
     - 4.1 mV
   * - estimate
     - 28.1 mV (4.0%)
     - 16.8 mV (2.4%)
     - 13.7 mV (2.0%)
   * - measured
     - VDD 23.5 mV (3.36%), VSS 22.0 mV (3.14%)
     - 14.6 mV (2.08%)
     - 12.2 mV (1.74%)

The estimate runs 12 to 20% above the measurements, which is close enough to
size the grid by. At the specification's 3 mW alone every term is a third as
large, and the first grid (M9 at 21.6 um) would estimate at 9.5 mV.

With the widest M8 that M6 allows and three VDD straps over each macro, the
M5 and stack terms take 12.4 mV. The remaining 8.6 mV bound the M9 pitch to
sqrt(8 x 8.6 mV / (0.62 ohm/um x 0.49 mA/um)) = 15.1 um. The grid uses 10.8 um, the
M8 pitch, which makes the top mesh square and keeps about 30% of the budget
in hand. The drop is static, and the macro loads rest on their typical-only
Liberty views, so these figures are estimates.

Routing layers
~~~~~~~~~~~~~~

Signals and clocks are routed on M2 to M7 (M1 inside the cells). M8 and M9
carry only the supply straps. Signal pins are on M4 and M5, and the supply
pins on M9.

M6 is horizontal, as is the pass-through bus, which crosses the block from west
to east on 576 tracks. At least 60% of the M6 tracks must stay clear of supply
shapes. The only supply shapes on M6 are the stack landings, 0.52 um tall, in
one row under each M8 strap. A row closes 9 to 10 tracks of 0.064 um at the
40 nm spacing (11 at the 72 nm spacing of wide metal). At the 10.8 um pitch
there are two rows (VDD and VSS) in every 169 tracks, about 20 tracks or 12%.
Over the core of the F3 layout the rows close 281 of the 2,379 M6 tracks (310
at the wide-metal spacing), which leaves 87 to 88% against the 60% required.
The release 1.0 layout has the same core and grid.
Global routing used 44% of M6 (Routing, G3).

Floorplan of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``chalcocite_fec_36g`` is the same RTL built with
``SPEED_GRADE_36G``. Its replay ring holds 192 flits in 12
``fakeram_256x128``, three banks of four 128-bit lanes, and it runs lclk at
888.89 ps and fclk at 800 ps. Its floorplan follows the data flow of the
1.0 GHz product. The PHY is on the south edge and the protocol layer and the
fabric on the north edge, with their port registers in 12 um bands. Receive
is on the west and transmit on the east, and the pass-through runs from its
first stage at the west edge to its second at the east edge. The outline,
macro constants and pin stretches are in
``flow/products/chalcocite_fec_36g.tcl``.

Size and outline
^^^^^^^^^^^^^^^^

Synthesis of the first RTL of the speed grade gives 62,808 cells, the 22
macros among them. We derived the outline from that netlist as for the
1.0 GHz product, at 52% starting utilization in a 2:1 core.

.. list-table::
   :header-rows: 1

   * - content
     - count
     - size (um)
     - area (um2)
   * - standard cells, by their LEF footprints
     - 62,786
     -
     - 9,923
   * - replay ring, ``fakeram_256x128``
     - 12
     - 16.72 x 84.00
     - 16,854
   * - receive buffer, ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.60
     - 2,247
   * - error log, ``fakeram7_256x34``
     - 2
     - 8.93 x 42.00
     - 750
   * - total
     -
     -
     - 29,774

- Core area at 52%: 29,774 / 0.52 = 57,258 um2.
- Width at 2:1: sqrt(2 x 57,258) = 338.40 um, rounded up to 6,267 sites of
  0.054 um, 338.42 um.
- Height: 169.20 um, rounded up to 627 rows of 0.270 um, 169.29 um.
- Core 338.42 x 169.29 um = 57,291 um2, starting utilization 52.0%.
- Core margin 2.16 um on every side gives the die of 342.74 x 173.61 um =
  59,503 um2, width over height 1.97.

The aspect is held to the locked 1.9 to 2.1. The die area joins the locked
limits at the speed grade's RTL freeze, and until then the outline is a
constant of the product settings. The floorplan stage logs the outline that
52% would give for the netlist it reads, and it fails, as for the 1.0 GHz
product, if the netlist would start more than a point above 52%. With the
ring's write side retimed and its read selects copied for each lane, the
netlist has 64,227 cells and 10,109 um2 of footprint, which start at 52.3% in
this outline (52% would take 6,287 sites by 629 rows).

Macro rows
^^^^^^^^^^

Two rows of ring macros would take 2 x 84 um and the two port bands 24 um,
which is 192 um of a core 169.3 um tall. The ring therefore takes one row,
and the receive buffer and error log stand in a row of their own above it.

- The ring's four lanes stand in one row at the east end, as in the 1.0 GHz
  product, with their read pins at the south end of each channel, towards T0
  and the PHY transmit pins. The three macros of a lane, one in each bank,
  share the write data and address nets. Banks 0 and 1 of a lane face each
  other across a lane channel, and bank 2 faces bank 2 of the neighbouring
  lane across a wider channel. Every macro then has its pins on a channel, and
  each lane keeps to one stretch of the row about 67 um wide. Lane 0 stands
  west of lane 1 and lane 2 west of lane 3, each pair as banks 0 and 1 of the
  first lane, the two banks 2, and banks 0 and 1 of the second lane. Each
  lane's bank OR is meant to stand below the row at the south mouths of its
  channels, next to T0 (see below).
- The receive buffer is written by ``link_rx`` on lclk and read by
  ``fab_egress`` on fclk, whose registers stand in the north band under the
  ``fab_rx`` pins. Its four facing pairs stand at the west end of a buffer
  row right under the north band, over the receive logic, turned so that the
  read pins (``rdata_out``, at the low end of the pin edge in the LEF) lie at
  the north end of each channel. The west macro of a pair is R180 and the east
  one MX. The read data leave each channel within 10 um of the fabric egress
  registers, where the 1.0 GHz layout has them 30 to 75 um away at the south
  ends of its two rows.
- The error log is written from the receive side and read by the
  configuration registers, whose responses leave on the north edge. Its two
  macros face each other at the east end of the buffer row, turned the same
  way, under the start of the protocol-layer pins.

The error log is the deepest macro of the buffer row, and the ring's top is
held two halos below it. The ring stands from 30.24 to 114.24 um, which
leaves 28.1 um of rows below it, the south port band included, against 56 um
in the 1.0 GHz layout. East of the buffer row the logic has 45 um of rows
between the ring and the north band, where the protocol ingress and the ring's
write data stand.

Placement uses that room for part of the transmit pipeline too. It puts the
written beat's registers (``write_hold``, loaded from the ingress) almost all
north of the ring, and with them 56% of T0 and 80% of the T0 CRC partial
sums. Lane 0's bank OR stands below the ring, but 28 to 88% of the gates of
each macro of lanes 1 to 3 stand north of it, fed through the channels' north
mouths. We tried holding each lane's gates in a region below it. The legalizer
then kept every other cell out of the strip under the ring, T0, the CRC trees
and the receive logic crowded north of the ring, and the worst lclk slack went
from -299 to -605 ps, so the gates are left free. The 1.0 GHz layout leaves no
such room north of its row, and its T0 stands below the ring.

The channel widths follow from the nets of each pair at 36.5 tracks per um
on M5 and M7, as in the 1.0 GHz product. The third banks of two lanes share
the bank's address, write enable and chip enable (10 nets), which leaves 522
nets for their 532 pins.

.. list-table::
   :header-rows: 1

   * - group
     - arrangement
     - signal pins a pair
     - nets a pair
     - channel needed (um)
     - channel planned (um)
     - channel built (um)
   * - ring, banks 0 and 1 of a lane
     - one pair in each lane, MY and R0
     - 532
     - 395
     - 10.8
     - 11.0
     - 11.36
   * - ring, banks 2 of two lanes
     - lanes 0 and 1, lanes 2 and 3, MY and R0
     - 532
     - 522
     - 14.3
     - 15.0
     - 15.25
   * - receive buffer
     - four pairs back to back, R180 and MX
     - 416
     - 273
     - 7.5
     - 10.0
     - 10.65
   * - error log
     - one pair, R180 and MX
     - 156
     - 113
     - 3.1
     - 10.0
     - 10.51

Widths and channels are snapped up to 0.432 um. The ring row takes
12 x 16.848 + 4 x 11.232 + 2 x 15.120 = 277.34 um, and with the 16 um logic
columns at both ends 309.34 um of the core's 338.42 um. The buffer row takes
4 x 27.648 + 28.512 = 139.10 um east of the west column. The floorplan stage
derives every position from the LEF sizes, and it fails if either row does
not fit or if less than two port bands (24 um) are left below the ring.

.. list-table::
   :header-rows: 1

   * - part, west to east
     - x (um)
     - y (um)
   * - logic column (pass-through first stage, receive logic)
     - 2.16 to 47.09, to 18.16 under the buffer row
     - full height
   * - receive buffer
     - 18.16 to 128.47
     - 125.28 to 158.88
   * - error log
     - 128.75 to 157.12
     - 116.64 to 158.64
   * - replay ring
     - 47.09 to 324.30
     - 30.24 to 114.24
   * - logic column (pass-through second stage)
     - 324.30 to 340.58
     - full height

The north band over the buffer row is 12.57 um deep. Every macro has a 1 um
halo and no cell may be placed in a channel.

Pins of the speed grade
^^^^^^^^^^^^^^^^^^^^^^^

The pins keep the interfaces, edges, order and layers of the 1.0 GHz product.
The stretches from the west end of an edge are the same, and those that reach
east end 23.7 um before the die's east edge, as 285 um does on the 1.0 GHz
die.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - range (um)
     - pitch (um)
   * - PHY transmit
     - ``phy_tx_*`` (514)
     - south
     - 110 to 319
     - 0.384
   * - protocol ingress and configuration
     - ``pl_tx_*``, ``pl_cfg_*`` (582)
     - north
     - 110 to 319
     - 0.336
   * - pass-through in
     - ``ha_in_data`` (576)
     - west
     - 14 to 157.6
     - 0.240
   * - pass-through out
     - ``ha_out_data`` (576)
     - east
     - 14 to 157.6
     - 0.240

Power grid of the speed grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid is that of the 1.0 GHz product but over the receive buffer. The
receive-buffer pairs again stand back to back in blocks 17 um wide, and the
first M5 strap over each of their macros stands 0.4 um from its west edge
instead of 1.0 um, which leaves room for four VDD and four VSS straps where the
1.0 GHz product has three and four. The specification gives the speed grade's macros 3.375 mW (ring
and log) and 3.75 mW (receive buffer), 1.125 and 1.25 times 3 mW. Scaling
the workload loads of run F5 the same way gives 11.1 mW for each
receive-buffer macro (0.61 mA per um along a pair), and every term of the
estimate grows by 1.25.

.. list-table::
   :header-rows: 1

   * - term, VDD
     - run F5
     - speed grade, three VDD straps
     - speed grade, four VDD straps
   * - M8 run
     - 4.4 mV
     - 5.5 mV
     - 5.5 mV
   * - M5 over the macro
     - 7.0 mV
     - 8.8 mV
     - 6.6 mV
   * - stacks
     - 5.5 mV
     - 6.9 mV
     - 5.2 mV
   * - estimate
     - 16.8 mV (2.4%)
     - 21.1 mV (3.0%)
     - 17.3 mV (2.5%)

The estimate runs 12 to 20% above the measurements, which puts the drop near
17.6 to 18.8 mV (2.5 to 2.7%). With the M5 and stack terms at 15.6 mV, the
remaining 5.4 mV bound the M9 pitch to
sqrt(8 x 5.4 mV / (0.62 ohm/um x 0.61 mA/um)) = 10.7 um, about the 10.8 um
that the grid has, so with three VDD straps the grid had no margin in the
estimate. The fourth VDD strap over each receive-buffer macro takes a quarter
off the M5 and stack terms (3.9 mV) and leaves 0.5% of the budget in hand in
the estimate; sign-off's static analysis measures the drop (Sign-off runs). The core's 169.29 um hold 2,645
M6 tracks, of which the stack rows close about 12%, as in the 1.0 GHz
product.

Spare cells
-----------

A logic fix after the masks are made must be possible in metal alone, so the
base layers hold spare cells from release 1.2 on. They are placed by
``flow/spares.tcl`` after the first global placement, before the incremental
placement that spreads the logic around them, and they are fixed.

- Every group is one strip in a row and ties its own inputs, with a tie-high
  and a tie-low cell of its own, so that no spare output toggles. NAND2, AND2,
  AO22 and OAI22 take their inputs high and the rest low. Outputs are open.
- A grid group holds two INVx1 and one each of NAND2x1, NOR2x1, AND2x2, OR2x2,
  AO22x1, OAI22x1, XOR2x2, BUFx4, the four delay cells of the hold repair
  (HB1 to HB4) and a DFFHQNx1 without reset, 6.4 um wide. One group goes in
  each tile of 15.2 x 15.2 um that has a free stretch of row for it, at the
  stretch with the least placed cell area. 119 of the 200 tiles take one, about
  1.5% of the standard-cell area.
- Cluster groups hold two INV, two NOR2, three AND2 and two BUFx4, and one of
  each other kind. Ten sit at the k-means centres of the registers of
  ``cfg_regs``, ``err_monitor`` and ``link_rx``, and twelve at those of the
  ingress registers that hold the command fields (``in_cfg`` and bits 0 to 15
  of ``in_data``), which any change of the register logic decodes. The kinds
  alternate along a strip, so that no two cells of one kind abut.
- The cluster holds at least twice each kind that the counter clear of
  release 1.3 needs. Its mapping script (``eco/plan_clear.py`` at commit
  8d34dc1) maps that change onto the base
  netlist, and on the release 1.2 base it uses 27 AND2, 14 BUFx4, 7 NAND2, 7
  DFFHQNx1, 6 NOR2, 4 INV and 1 OR2. The cluster has 66, 44, 22, 22, 44, 44 and
  22 of these.
- Combinational spares and the tie nets are don't-touch. The spare flops are
  fixed but not don't-touch, because a don't-touch flop stops the tree builder.
  Their clock pins are tied low, so they join no clock tree, and they have no
  scan input, so they join no chain.
- Place writes ``spares_placed.txt``, every spare with its master, place,
  orientation, status and the net on each pin, and a digest of it. The final
  stage writes the same list and fails if any line differs, and the own check
  ``check-spares`` does the same on the final database.
- The hold-cell and SLVT shares and the cell counts leave the spares out and
  report them on a line of their own.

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

Speed grade
-----------

The 36 GT/s PHY runs its 16 lanes 12.5% faster, and the block for it is a
second product of the same RTL, ``chalcocite_fec_36g``. The define
``SPEED_GRADE_36G`` in its design description sets ``REPLAY_FLITS`` to 192 and
names the top module ``chalcocite_fec_36g``, so that the views of the two
products never share a name. Nothing else in the function differs. Both
products are release 2.0, and each has its own design description, sign-off
configuration and locked limits.

.. list-table::
   :header-rows: 1

   * - item
     - ``chalcocite_fec``
     - ``chalcocite_fec_36g``
   * - design description, sign-off configuration
     - design.json, signoff/chalcocite_fec.toml
     - design_36g.json, signoff/chalcocite_fec_36g.toml
   * - ``lclk``, ``fclk``, ``scan_clk``
     - 1000 ps, 909 ps, 10 ns
     - 888.89 ps, 800 ps, 10 ns
   * - replay ring
     - 128 flits, 8 macros in two banks
     - 192 flits, 12 macros in three banks
   * - ``REPLAY_TIMEOUT`` reset value
     - 768 cycles
     - 1152 cycles
   * - receive buffer, error log, ports, modes, resets
     - as above
     - the same

Clocks
~~~~~~

``lclk`` is the line rate over 512: 36 GT/s gives 1.125 GHz (888.89 ps), and one
flit every four cycles carries 72 GB/s in each direction. The fabric egress
moves a flit in four ``fclk`` beats, so ``fclk`` must exceed 1.125 GHz. At
1.25 GHz (800 ps) it has 11% of headroom, as 1.1 GHz has over 1.0 GHz in the
first product. Every lclk path loses 111 ps and every fclk path 109 ps
against the 1.0 GHz product.

Port budgets stay in ps, since they are the neighbours' clock-to-output and
setup times. What is left inside the block after the uncertainty shrinks:

.. list-table::
   :header-rows: 1

   * - interface
     - outside (ps)
     - inside at 1.0 GHz (ps)
     - inside at the speed grade (ps)
   * - PHY receive and transmit
     - 350
     - 620
     - 508.9
   * - protocol ingress
     - 450
     - 520
     - 408.9
   * - fabric egress
     - 455
     - 427
     - 318
   * - pass-through
     - 500
     - 382
     - 273

The receive buffer's Gray pointers are bounded by a maximum delay set below
one period of the faster clock, so that a pointer change never reaches the
other side more than a cycle late. The 1.0 GHz product uses 800 ps against its
909 ps fclk. That is the whole fclk period of the speed grade, so the speed
grade takes its own bound below 800 ps, set with the product's periods.

Replay depth
~~~~~~~~~~~~

A new flit leaves every 3.56 ns, so the 512 ns round trip needs 144 flits in
the ring. The ring grows in banks of 64 flits (four macros, one 128-bit lane
each), which gives 192 flits in three banks, the top of the range that the
architects accept, covering 683 ns. The sequence space of 1,024 holds a window
of 192. The ring index is 8 bits and wraps from 191 to 0, bank = index / 64
and address = {index mod 64, beat}, as for two banks. Each lane's three
macros share their write data and address, and the bank OR of a lane is local
to its three macros.

The replay timer is reset to 6 x ``REPLAY_FLITS`` cycles, 1.5 times the time to
send a full ring: 768 cycles at 128 flits and 1152 cycles (1.02 us) at 192.
The ring holds at least one round trip, so the limit is at least 1.5 round
trips on both products.

Latency and spare cycles
~~~~~~~~~~~~~~~~~~~~~~~~

The latency limits stay in cycles, so they are 11% tighter in ns. The
pipeline of the Latency section gives 7, 6, 8 and 7 cycles against 10, 7, 11
and 8, so each bypass latency has one spare cycle. A fix that spends one is
bound to the latency it serves:

- The ack path from the verdict to the header at T0 may take the spare cycle
  of the bypass ack latency, since a register there delays acks alone.
- The ring's read path into T0 may take the spare cycle of the bypass replay
  latency, as a read register after the ring with the ring writes moved one
  cycle earlier, since that register delays replays alone.
- The receive stages (syndromes, raw CRC, verdict) sit in both bypass
  latencies and may take no cycle.

Memories and power
~~~~~~~~~~~~~~~~~~

SRAM power scales with the clock from 3 mW at 1.0 GHz: 3.375 mW for the ring
and log macros at 1.125 GHz, and 3.75 mW for the receive-buffer macros at their
faster port, 1.25 GHz. The 22 macros then draw 77.3 mW against 54 mW in the
1.0 GHz product.

Size
~~~~

The plan counted on about 66,000 cells for the speed grade, with 10,400 um2 of
cells and a die of about 60,500 um2. Its first synthesis gave 62,808 cells
(9,923 um2 of footprint), and the outline derived from it at 52% is a core of
338.4 x 169.3 um and a die of 342.7 x 173.6 um (59,503 um2, aspect 1.97), as
Floorplan of the speed grade derives. With the long-path changes below the
netlist has 64,227 cells (10,109 um2) and starts at 52.3%. The locked ceiling
of 132,000 cells is twice the estimate.

Skew schedule
~~~~~~~~~~~~~

The speed grade is the first product whose schedule carries paths. The
skew schedule note (Skew schedule, Speed grade plan) lists each planned
offset with its registers, path, reason and its cost on both sides at FF and
in shift. Only the late verdict capture below is counted at placement; the
early pass-through first stage, the fclk output registers and the ring clock
wait for the routed layout.

Long paths
~~~~~~~~~~

Placed timing is taken at SS with the scan flops, clock gates, 5% OCV and the
limits' uncertainty, with ideal clocks and placement parasitics (``make
timing``). The speed grade's bar for the trial is about 5% of each period:
-44 ps on lclk and -40 ps on fclk. The list of the plan started from the
released slacks less 111 ps (lclk) and 109 ps (fclk). The first placement of
the speed grade had no setup repair, and its paths were those of the
synthesized netlist with buffers against slew only, so we read their
structure there and judged their slack after the setup repair that the
placement stage now runs.

.. list-table::
   :header-rows: 1

   * - path
     - finding
     - change
   * - ring write data from the unit buffers (R34)
     - the read select of the unit buffers drove 512 eight-way muxes spread
       along the ring, and the ring write enable and address came from the
       slot choice through the framer
     - RTL: the beat that the ring writes is read one cycle early into a
       register beside the ring, with the selects copied for each 128-bit
       lane and taken from the slot phase alone; the replay timer's limit
       comparison and the staged flag come from registers. No port-visible
       cycle moves
   * - ring read path into T0 (R34)
     - each bank's read select drove 512 AND gates across the whole ring
       row (-348.9 ps before repair)
     - RTL: the selects are copied for each lane, so each drives the 128 bits
       of its own three macros
   * - syndrome sums, CRC trees, counters' carries, ack loop, check bytes
     - long only by the buffering of the unrepaired netlist; within the bar
       after the setup repair
     - none
   * - fclk ports (``ha_in_data``, ``ha_out_data``, ``fab_rx_*``, R33)
     - the pass-through crosses 322 um and meets with ideal clocks; the
       routed layout adds the shift hold cells
     - none in the RTL; the early offset of ``first_stage`` and the output
       hold recovery are planned in the skew schedule
   * - protocol ingress port ``pl_tx_cfg`` into the ingress handshake
     - 408.9 ps inside the block at the speed grade, long only where
       placement spread the handshake logic
     - none
   * - flit verdict into ``link_rx`` and the monitor's verdict flags
     - 16 cells of the deepest receive stage, which may take no cycle, with
       crc_check and link_rx far apart in the strip under the ring; -63.2 ps
       in one placement, +6.9 ps in the next
     - none in the RTL; the skew schedule plans the capture registers 35 ps
       late, taken at placement as an ideal latency (Skew schedule, Speed
       grade plan)

With both changes and the planned offset the speed grade places at +28.8 ps
on lclk and +108.4 ps on fclk (run T4), and the first RTL on the same flow at
+14.2 and +91.7 ps (run T5). The runs record (Speed grade trial placement)
has every path before and after. The 1.0 GHz product places at +25.0 and
+32.0 ps on the changed RTL (run T6) and starts at 52.3% in its locked
outline, 10,027 um2 of cells against the 10,335 um2 that 53% allows. The
changes added 536 registers to the 1.0 GHz product (13,829 in release 1.3,
14,365 now), almost all of them the written-beat register and the lane copies
of the selects.
