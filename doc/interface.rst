Chalcocite-FEC interface
========================

All ports are registered inside the block unless the table says otherwise.
Times are for the ``func`` mode; in ``shift`` every port is timed against
``scan_clk`` with 20% of its period outside the block.

Products
--------

The block comes in two products built from one RTL. They have the same ports,
registers, port budgets in ps and cycle timings, except for the items in the
table below, and this note holds for both wherever it gives no product.

.. list-table::
   :header-rows: 1

   * - item
     - ``chalcocite_fec``
     - ``chalcocite_fec_36g``
   * - PHY line rate, 16 lanes
     - 32 GT/s
     - 36 GT/s
   * - ``lclk`` period
     - 1000 ps
     - 888.89 ps
   * - ``fclk`` period
     - 909 ps
     - 800 ps
   * - replay ring depth ``REPLAY_FLITS``
     - 128 flits
     - 192 flits
   * - ``STATUS`` bit 7 (ring full) set at, and the most unacknowledged flits in bits 15:8
     - 128
     - 192
   * - ``REPLAY_TIMEOUT`` reset value (6 x ``REPLAY_FLITS`` lclk cycles)
     - 768
     - 1152

A new flit is sent only while fewer than ``REPLAY_FLITS`` flits are
unacknowledged, and the ring index wraps from ``REPLAY_FLITS - 1`` to 0. Every
time in cycles in this note is in cycles of the clock named and holds for both
products, so it is shorter in ns on the speed grade.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``lclk``
     - in
     - 1
     - 
     - south
     - link clock, 1.0 GHz
   * - ``lrst_n``
     - in
     - 1
     - async
     - south
     - lclk domain reset, active low
   * - ``fclk``
     - in
     - 1
     - 
     - north
     - fabric clock, 1.1 GHz
   * - ``frst_n``
     - in
     - 1
     - async
     - north
     - fclk domain reset, active low
   * - ``scan_clk``
     - in
     - 1
     - 
     - west
     - scan shift clock, 100 MHz
   * - ``phy_rx_valid``
     - in
     - 1
     - lclk
     - south
     - a receive beat is present
   * - ``phy_rx_sof``
     - in
     - 1
     - lclk
     - south
     - the beat is beat 0 of a flit
   * - ``phy_rx_data``
     - in
     - 512
     - lclk
     - south
     - receive beat
   * - ``phy_tx_valid``
     - out
     - 1
     - lclk
     - south
     - a transmit beat is present
   * - ``phy_tx_sof``
     - out
     - 1
     - lclk
     - south
     - the beat is beat 0 of a flit
   * - ``phy_tx_data``
     - out
     - 512
     - lclk
     - south
     - transmit beat
   * - ``pl_tx_valid``
     - in
     - 1
     - lclk
     - north
     - an ingress beat is offered
   * - ``pl_tx_sof``
     - in
     - 1
     - lclk
     - north
     - the beat is the first of a unit
   * - ``pl_tx_cfg``
     - in
     - 1
     - lclk
     - north
     - the beat is a configuration beat
   * - ``pl_tx_data``
     - in
     - 512
     - lclk
     - north
     - ingress beat
   * - ``pl_tx_ready``
     - out
     - 1
     - lclk
     - north
     - payload beats can be taken
   * - ``pl_cfg_ready``
     - out
     - 1
     - lclk
     - north
     - a configuration beat can be taken
   * - ``pl_cfg_rsp_valid``
     - out
     - 1
     - lclk
     - north
     - a configuration response is present (one cycle)
   * - ``pl_cfg_rsp_data``
     - out
     - 64
     - lclk
     - north
     - configuration response
   * - ``fab_rx_valid``
     - out
     - 1
     - fclk
     - north
     - an egress beat is present
   * - ``fab_rx_sof``
     - out
     - 1
     - fclk
     - north
     - the beat is beat 0 of a flit
   * - ``fab_rx_data``
     - out
     - 512
     - fclk
     - north
     - egress beat
   * - ``fab_rx_credit``
     - in
     - 1
     - fclk
     - north
     - one flit of fabric buffer returned
   * - ``ha_in_data``
     - in
     - 576
     - fclk
     - west
     - pass-through in
   * - ``ha_out_data``
     - out
     - 576
     - fclk
     - east
     - pass-through out, two cycles later
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - selects scan_clk at the clock roots
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - west
     - scan chain outputs, 0 in the RTL

Port budgets in ``func``: PHY 350 ps, protocol ingress 450 ps, fabric egress
455 ps, pass-through 500 ps, each against the mean clock arrival at the port
registers. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loads 10 fF.

PHY receive
-----------

- A flit is four beats on consecutive cycles with ``phy_rx_valid`` high;
  ``phy_rx_sof`` marks beat 0. Cycles with ``phy_rx_valid`` low may come
  between flits, never inside one.
- A beat with ``phy_rx_valid`` high and ``phy_rx_sof`` low outside a flit is
  ignored. A flit that is cut short (``phy_rx_valid`` low or ``phy_rx_sof`` high
  before beat 3) is dropped without any other effect; the sequence gap that
  follows raises the NAK.
- Beats are ignored while the lclk logic is in reset. A flit whose beat 0
  comes before the logic leaves reset is ignored as a whole, so its later
  beats are beats outside a flit (see Reset timing).

PHY transmit
------------

- After the lclk logic leaves reset, ``phy_tx_valid`` is high in every cycle
  and every fourth beat has ``phy_tx_sof`` high. It is low from the cycle
  ``lrst_n`` falls.
- The PHY takes every beat; there is no ready.

Protocol ingress
----------------

The protocol layer hands over units of four beats. Bytes 6 to 241 of a unit are
the payload of one flit; bytes 0 to 5 and 242 to 255 are ignored.

- A payload beat is taken when ``pl_tx_valid`` and ``pl_tx_ready`` are high and
  ``pl_tx_cfg`` is low. The first beat of a unit has ``pl_tx_sof`` high.
- ``pl_tx_ready`` is high for a first beat only when the staging can take the
  whole unit. Once a first beat is taken, ``pl_tx_ready`` stays high until the
  unit's fourth beat is taken. Cycles with ``pl_tx_valid`` low may come inside
  a unit.
- A first beat that has not been taken may be withdrawn: the protocol layer may
  drop ``pl_tx_valid`` or offer a configuration beat in its place, and offer the
  unit again later. This is how configuration reaches the block while payload
  is stalled.
- A payload beat with ``pl_tx_sof`` low outside a unit is taken and dropped;
  ``pl_tx_sof`` high inside a unit is ignored.
- A configuration beat (``pl_tx_cfg`` high) is taken when ``pl_tx_valid`` and
  ``pl_cfg_ready`` are high. It may come only between units.
- With units offered back to back and the ring not full, one unit is taken
  every four cycles.
- ``pl_tx_ready`` and ``pl_cfg_ready`` are low from the cycle ``lrst_n`` falls
  until the logic has left reset.

Fabric egress
-------------

- Each ``fab_rx_credit`` pulse (one fclk cycle high) returns one flit of fabric
  buffer. The block holds at most 63 credits, and the fabric never returns
  more. The fclk reset clears the credits, and a pulse is dropped until the
  fclk logic has left reset (see Reset timing).
- A flit is sent as four beats on consecutive cycles with ``fab_rx_valid`` high
  and ``fab_rx_sof`` on beat 0, only while a credit is held. The flit is the
  received flit as delivered: corrected in FEC mode, raw in bypass. The fabric
  uses bytes 6 to 241.
- A flit waiting in the receive buffer starts as soon as the block holds a
  credit and no flit is in progress. Its beat 0 is on the port from the third
  fclk edge after the edge that sampled the credit pulse, or from the edge
  after beat 3 of the flit in progress if that is later. With flits waiting
  and no credit held, pulses sampled at edges n and n + 1 therefore give beat 0
  of two flits from edges n + 3 and n + 7.
- Bytes 250 to 255 carry the flit's Reed-Solomon check bytes as received. In
  FEC mode they are corrected like every other byte, so a flit delivered in FEC
  mode is a whole codeword. In bypass they are passed on unchanged, errors
  included.
- ``fab_rx_data`` and ``fab_rx_sof`` keep their last values while
  ``fab_rx_valid`` is low, except that the beats of a flit in progress still
  load them up to edge 3 after ``frst_n`` falls. The fclk reset clears ``fab_rx_sof``, which then
  stays 0 until the first beat after the reset.
- Flits leave in the order in which they were accepted, without loss or
  duplication, except that a reset discards the flits in the receive buffer.

Pass-through
------------

``ha_out_data`` is ``ha_in_data`` two fclk cycles later: the value sampled at
one fclk edge is on ``ha_out_data`` from the next edge. The fclk reset clears
both stages, at the edges given in Reset timing.

Link protocol
-------------

The link protocol is that of the design plan (Chalcocite-FEC design plan, Link
protocol), and ``STATUS`` bits 1:0 show the block's link state. The rules below
give what the ports show when the far end resets, also when it resets again
before the link is back in RUN.

- An INIT received in RUN discards the link state and takes the block to
  INIT_SEEN. The unacknowledged flits are added to ``INIT_DISCARDS``, and the
  block sends INIT_SEEN in every flit slot until it is back in RUN.
- In INIT_SEEN every INIT is ignored. A far end that resets again before the
  link is back in RUN, before or after it has received the block's INIT_SEEN,
  therefore causes no second discard. ``INIT_DISCARDS`` grows by the first
  discard alone, and the block keeps sending INIT_SEEN.
- Outside RUN a flit that fails its verdict is ignored. It raises no NAK event
  and leaves ``NAK_EVENTS`` as it was, but counts in ``FAILED_FLITS`` like every
  verdict failure.
- From INIT_SEEN the block returns to RUN on the first good INIT_SEEN, NOP or
  PAYLOAD of the far end, and handles a NOP or PAYLOAD as it would in RUN.
- After a discard the block sends NAK number 0 and echo 0 in its NOP and
  PAYLOAD headers, and its new flits start again at sequence 0. Its first NAK
  event after the discard sends number 1. The far end also starts again from
  NAK number 0, so no replay starts and ``REPLAYS`` keeps its value until the
  far end raises a NAK event or the replay timer expires.

Receive buffer halt
-------------------

A reset of either pin halts the receive buffer and empties it on both sides.
At the ports this is seen as follows. Edges are counted from the pin edge in
rising edges of the clock named: edge 1 is the first rising edge after the pin
edge, edge 0 the last one before it, edge -1 the one before that. A received
flit is placed by the lclk edge at which its last beat is taken from
``phy_rx_data``, and an egress flit by the fclk edge at which the fabric takes
its beat 0. The counts hold for a pin edge outside the setup and hold window of
the synchronizer flops. A pin edge inside it can be taken one cycle later, which
moves that boundary one edge later.

While ``lrst_n`` is high, an in-order PAYLOAD flit that the receiver would take
is accepted or NAKed by its last beat as follows. The verdict comes a cycle
earlier in bypass, so each edge there is one later.

.. list-table::
   :header-rows: 1

   * - pin edge
     - FEC mode
     - bypass
   * - ``frst_n`` falls
     - accepted up to edge -1, NAKed from edge 0
     - accepted up to edge 0, NAKed from edge 1
   * - ``frst_n`` rises
     - NAKed up to edge 0, accepted from edge 1
     - NAKed up to edge 1, accepted from edge 2

- A flit accepted before the halt is acked and counted in ``ACCEPTED_FLITS``,
  and is then discarded with the rest of the buffer. No flit accepted before
  ``frst_n`` falls reaches the fabric after it.
- A flit NAKed because the buffer is halted is a failure as for a full buffer.
  It raises a NAK event when ``nak_pending`` is clear and counts in
  ``NAK_EVENTS``, but not in ``FAILED_FLITS``, which counts verdict failures
  only. The flits after it are gaps until the replay.
- When both pins are low and ``frst_n`` rises after the link is back in RUN,
  acceptance resumes as in the table for ``frst_n`` alone. After an lclk reset
  the buffer has resumed long before the quiet time ends, so the first PAYLOAD
  flit in RUN is accepted.
- After ``lrst_n`` falls alone, the egress finishes a flit that it has started.
  A flit from before the reset can still start with its beat 0 taken at fclk
  edge 4 at the latest. From fclk edge 5 on, every egress flit is one that the
  far end sent after ``lrst_n`` fell.
- Two pulses of one pin can come so close that an edge counts both after a
  rise and before the next fall. A flit placed at such an edge may be accepted
  or NAKed, and every other flit follows the table.
- A pulse of either pin shorter than 32 lclk cycles is outside this note. The
  two sides may then not both see it, and the buffer can stay stopped (every
  flit NAKed, or nothing sent to the fabric) until the next reset of at least
  32 cycles, which brings back normal operation.

Configuration
-------------

A configuration beat uses ``pl_tx_data[63:0]``. The other bits, and bits of
``pl_tx_data[63:0]`` outside the fields of the table (bits 7:2 and 31:25), are
ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - operation: 0 none, 1 register write, 2 register read, 3 log read
   * - 15:8
     - register address
   * - 24:16
     - log index
   * - 63:32
     - write data

Every operation other than 0 gives exactly one response, in order, as a
one-cycle ``pl_cfg_rsp_valid`` pulse. A register read or write responds with
the register's value after the operation in ``pl_cfg_rsp_data[31:0]``, bits
63:32 zero, except that a write to a counter responds with the counter's
value before its clear (see Counter clear). A log read responds with the 34-bit
entry in bits 33:0, bits 63:34 zero. With edge n the edge that takes the
beat, a register response is on the port from edge n + 1. A log read reads the
log at the first edge from n + 2 on that writes no log entry, and responds from
the edge after it. ``pl_cfg_ready`` is low while a response is outstanding.
``pl_cfg_rsp_valid`` is low while the lclk logic is in reset.
``pl_cfg_rsp_data`` keeps its last value while ``pl_cfg_rsp_valid`` is low,
except that a response due at edge 1 or 2 after ``lrst_n`` falls, which is
lost, still loads it. It is 0 from edge 3 after ``lrst_n`` falls.

Registers
~~~~~~~~~

All registers are 32 bits. Counters saturate at all ones. They are cleared
by ``lrst_n`` and by a write to the counter's own address (access ``rc``
below, see Counter clear). Unknown addresses read 0, and writes to them or to
read-only registers are ignored. Bits outside a register's field read 0 and are
not stored. A write to a setting acts from edge n + 1.

The monitor counts the flits received since the lclk logic left reset, so the
first window after an lclk reset starts with the first flit whose beat 0 is
taken after the reset. The vote of a window is in ``STATUS`` for a read taken
16 or more lclk cycles after the last beat of the window's last flit.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - MODE_CTRL
     - rw
     - 0
     - bits 1:0 override: 0 or 3 monitor, 1 force FEC, 2 force bypass
   * - 0x01
     - WINDOW
     - rw
     - 1024
     - bits 15:0 flits per monitor window; 0 acts as 1; a value below the
       count of the window under way ends that window with the next flit
       counted
   * - 0x02
     - FEC_THRESHOLD
     - rw
     - 2
     - bits 15:0 errors in a window above which the vote is FEC at once
   * - 0x03
     - BYPASS_THRESHOLD
     - rw
     - 0
     - bits 15:0 errors in a window at or below which the vote is bypass
   * - 0x04
     - REPLAY_TIMEOUT
     - rw
     - 768 (1152)
     - bits 15:0 replay timer limit in lclk cycles; at least 64 must be written;
       the reset value in parentheses is the speed grade's
   * - 0x10
     - STATUS
     - ro
     - 
     - 1:0 link state (0 INIT_WAIT, 1 INIT_SEEN, 2 RUN), 2 receive bypass, 3
       local vote, 4 far vote, 5 armed (held while the receiver decodes in
       bypass, cleared when it returns to FEC and at a discard), 6
       announcing, 7 ring full, 15:8 unacknowledged flits
   * - 0x11
     - CORRECTED_FLITS
     - rc
     - 0
     - good flits with at least one corrected codeword
   * - 0x12
     - FAILED_FLITS
     - rc
     - 0
     - flits that failed their verdict, in every link state
   * - 0x13
     - NAK_EVENTS
     - rc
     - 0
     - NAK events raised by the receiver, which raises them only in RUN
   * - 0x14
     - REPLAYS
     - rc
     - 0
     - replays started by NAK or timer
   * - 0x15
     - INIT_DISCARDS
     - rc
     - 0
     - unacknowledged flits discarded at an INIT received in RUN
   * - 0x16
     - LOG_COUNT
     - rc
     - 0
     - error log entries written since the reset or the last clear; the next
       entry goes to LOG_COUNT mod 512
   * - 0x17
     - ACCEPTED_FLITS
     - rc
     - 0
     - PAYLOAD flits accepted into the receive buffer

Counter clear
~~~~~~~~~~~~~

A register write to the address of one of the seven counters (0x11 to
0x17) clears that counter, and the write data is ignored. The response carries
the counter's value before the clear, which is the value that a read in the
same cycle would return. The write therefore reads and clears in one access,
but the counts made at the two edges after the one that takes it are lost, as
given below. Reads, log reads, beats with operation 0 and writes to every other
address (the settings, STATUS and unknown addresses) leave every counter as it
is. Each write clears one counter, so clearing several takes one write each.

Counts are placed by lclk edges. Edge n is the edge that takes the write's
configuration beat. The write is registered beside the counters, and the clear
acts at edge n + 2. The response holds every count made up to edge n. Counts
made at edges n + 1 and n + 2 are lost, and are in neither the response nor the
counter. Counts made from edge n + 3 on are added to 0. The same holds when a
discard adds more than one to ``INIT_DISCARDS``, and for a log entry that
counts in ``LOG_COUNT``.

The table gives the edge of each count, with edge m the edge that takes the
flit's last beat from ``phy_rx_data``.

.. list-table::
   :header-rows: 1

   * - count
     - edge
   * - the flit's own count in ``CORRECTED_FLITS``, ``FAILED_FLITS``,
       ``NAK_EVENTS``, ``ACCEPTED_FLITS`` or ``INIT_DISCARDS``
     - m + 4 in FEC mode, m + 3 in bypass
   * - ``REPLAYS``, for a replay started by a flit with a new NAK number
     - m + 4 in FEC mode, m + 3 in bypass
   * - ``REPLAYS``, for a replay started by the timer
     - the edge at which the timer reaches ``REPLAY_TIMEOUT``
   * - ``LOG_COUNT``, entry k of the flit (k = 0, 1, 2 over its codewords with
       a nonzero syndrome, codeword 0 first)
     - m + 4 + k, FEC mode only

A flit's count is therefore in the response when n is m + 4 or later, lost
when n is m + 3 or m + 2, and in the counter after the clear when n is m + 1 or
earlier. In bypass each of these edges is one earlier.

``LOG_COUNT`` is also the log's write pointer, and the first entry written
from edge n + 3 on goes to entry 0. Entries written at edges n + 1 and n + 2
still go to entry ``LOG_COUNT`` mod 512 and are not counted. The entry at edge
n + 1 moves the count on before the clear at edge n + 2 sets it to 0, so with L
the value in the response the two go to entries L mod 512 and (L + 1) mod 512
(both to entry 511 when L is all ones). Entries at and above the new ``LOG_COUNT`` hold older entries until
they are overwritten, so software reads only the entries below ``LOG_COUNT``.

A clear can fall between the entries of one flit. The flit's entries written up
to edge n are counted in the response and stay at their old places, where they
are stale after the clear. Entries written at edges n + 1 and n + 2 go to
their old places as well and are lost from the count. The flit's entries from
edge n + 3 on start at entry 0 and are counted. The flit's own count in
``CORRECTED_FLITS`` or ``FAILED_FLITS`` is made at the edge of its first entry
and follows the rule above for that counter alone. For example, with n = m + 4
a clear of ``LOG_COUNT`` keeps entry 0 of a three-entry flit in the response
and loses entries 1 and 2, while the flit has already counted in
``CORRECTED_FLITS``. With n = m + 3 the clear loses entries 0 and 1 and puts
entry 2 at entry 0. After a clear the log can therefore begin with the last
entry of a flit whose first entries were counted before it or lost. The
sequence field of each entry (bits 33:24) tells the flits apart.

Error log
~~~~~~~~~

A log read returns the 34-bit entry described in the design plan
(Chalcocite-FEC design plan, Memories). In FEC mode a completed flit writes one
entry for each codeword with a nonzero syndrome, codeword 0 first, whatever its
verdict. The byte index is the byte that the codeword's syndromes locate under
the plan's Reed-Solomon rules, and it is written even when the flit then fails
its CRC or another of its codewords is uncorrectable. A codeword whose
syndromes locate no byte is written with index 0xFF and its S0 and S1 as
received. Bytes 250 to 255 are located, corrected and logged like any other
byte, and a good flit whose only corrections fall there counts in
``CORRECTED_FLITS``.

Shared resources
----------------

Where two requests meet on one resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - replay ring
     - replay read and new-flit write
     - both happen one cycle before T0, in different flit slots, so they never
       meet
   * - error log port
     - log write and configuration read
     - the write wins; the read waits for a cycle without a write
   * - receive buffer write port
     - last beat of one flit and first beat of the next at a mode switch
     - cannot meet, since the data delay is the same in both modes
   * - ingress
     - payload first beat and configuration beat
     - the beat with ``pl_tx_cfg`` decides; an untaken first beat may be
       replaced by a configuration beat
   * - configuration registers
     - configuration write and a counter increment in the same cycle
     - a write to the counter's own address clears it two
       edges after the edge that takes the beat, and the clear wins over a
       count at that edge. Counts at the two edges after the beat's are lost,
       and log entries written at those edges go to their old places and are
       not counted (see Counter clear)
   * - fabric credits
     - credit returned and flit started in the same cycle
     - both count: the credit is added and the flit's credit taken
   * - receive buffer space
     - flit accepted and a halt beginning
     - the halt wins; the flit is not accepted and raises a NAK

Reset timing
------------

Each reset pin puts its domain into reset at once and releases it on the
domain's clock. The counts below are rising edges of that clock after the pin
edge, edge 1 being the first. They hold for a pin edge at least 30 ps from
every clock edge, since nearer to an edge the synchronizer can take one edge
more. An output is given from the edge at which it changes, and an input at
the edge that samples it. No port takes a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1

   * - pin edge
     - lclk domain (``lrst_n``)
     - fclk domain (``frst_n``)
   * - fall, at once
     - ``pl_tx_ready``, ``pl_cfg_ready``, ``pl_cfg_rsp_valid`` and
       ``phy_tx_valid`` low
     - ``fab_rx_valid`` low
   * - fall, edge 3
     - registers take their reset values
     - registers take their reset values, credits cleared, ``fab_rx_sof`` 0
   * - fall, edge 4
     -
     - ``ha_out_data`` 0
   * - rise, edge 5
     - logic out of reset, ``phy_rx`` beats taken, ``pl_tx_ready`` and
       ``pl_cfg_ready`` high
     - logic out of reset, credit pulses counted
   * - rise, edge 7
     -
     - ``ha_out_data`` follows ``ha_in_data`` again
   * - rise, edge 8
     - beat 0 of INIT at ``phy_tx``, ``phy_tx_valid`` high from then on
     -

A configuration response due after ``lrst_n`` falls, before the logic is in
reset, is lost.

A beat at ``phy_rx`` sampled at edge 4 after ``lrst_n`` rises or earlier is
ignored, and one sampled at edge 5 is taken. An ingress beat offered while
the readies are low is taken at edge 6, the first edge that sees them high.

Credit pulses are counted from fclk edge 5 after ``frst_n`` rises, or from
edge 6 for a pin edge within 30 ps of a clock edge, and earlier ones are
dropped. After ``frst_n`` falls, ``ha_out_data``
shows the value sampled at edge 2 from edge 3 and is 0 from edge 4. After
``frst_n`` rises it stays 0 until edge 7, from which it shows the value sampled
at edge 6.
When ``frst_n`` falls again before edge 7 after a rise, ``ha_out_data`` may
show 0 or a value sampled after that rise at edge 3 after the fall, and is 0
from edge 4 as for a single pulse.

A reset of one domain alone leaves the ports of the other domain running.
Either reset empties the receive buffer, and the flits in it are not
delivered. During an lclk reset the fabric egress keeps its credits and
finishes a flit that it has started, and the pass-through is not affected.
During an fclk reset the link keeps running and NAKs the flits that arrive
while the buffer is halted, so they are replayed after the halt.

Test mode
---------

With ``test_mode`` high and ``scan_en`` low, ``scan_clk`` clocks every port
and ``lclk`` and ``fclk`` are ignored. The ports then follow this note with
every cycle count taken in ``scan_clk`` cycles, the pass-through delay
included. ``test_mode`` changes only while both resets are low.
