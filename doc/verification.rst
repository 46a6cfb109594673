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
and check bytes are recomputed, and the port rules of the interface note are
checked in every cycle.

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
       outside the window
   * - ``modes``
     - monitor and override both ways in mid-traffic, bypass with one
       correctable error in every flit, a bypass announcement first seen in
       flit S itself (the pipeline model's counterexample), the announced S in
       every transmitted header
   * - ``config``
     - ring full, log reads during an error burst, bubbles and configuration
       beats between units, a first beat withdrawn for a configuration beat
   * - ``credits``
     - fabric credits and back-pressure, pass-through
   * - ``reset_lclk``, ``reset_fclk``, ``reset_both``
     - each reset alone in mid-traffic and both together at the minimum
       length, starts over every cycle of a pointer transfer, an access in the
       first cycle after each reset
   * - ``far_reset``
     - the far end resets alone and sends INIT for a long round trip: one
       discard, then payload in order; each end reset a second time within
       one round trip of link-up (the message model's counterexample), with
       no payload lost silently
   * - ``stress``
     - random errors, stalls and configuration traffic together

Results on the RTL of commit a1c6aed, from the whole sign-off run F2
(runs/signoff.rst):

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - bench, 12 runs
     - all pass, 4.1 s of simulation in all; gate simulation passes on the
       synthesized and final netlists
   * - flit interval
     - 4.0 lclk cycles
   * - ack latency, FEC and bypass
     - 7 and 6 cycles
   * - replay latency, FEC and bypass
     - 8 and 7 cycles
   * - coverage
     - passes: lines 100%, branches 98.8%
   * - mutants
     - pass: 29 of 30 over all modules, 19 of 20 in control logic

In every run the bench also checks that neither end leaves the INIT exchange
before the other has received an INIT sent after its reset. With the quiet time
removed (``tests/cases/no_quiet_time.patch``, a sign-off fault entry) the
``far_reset`` run fails on payload lost without a discard. With the old bypass
switch (``tests/cases/bypass_switch_on_equal.patch``, also a fault entry) the
``modes`` run fails: the block stays armed in FEC and corrects a flit that it
must NAK in bypass.

Known weaknesses
~~~~~~~~~~~~~~~~

- Mutant 7 survives: bit 14 of the monitor's window counter stuck at 0. It
  shows only with a window of more than 16,384 flits, which is too long for a
  bench run.
- Mutant 110 survives: the receive buffer's write side keeps its halt only
  while a halt cause is present. Every reset of legal length covers the halt
  handshake, so no port shows the difference. The rule matters only for a reset
  shorter than the specification's minimum.
- The far-end model answers with no delay of its own; round trips vary only by
  the channel delay.
- Bytes 250 to 255 of a flit at the fabric egress are not compared.
- Whether ``REPLAYS`` counts a NAK with nothing unacknowledged is not tested.
- A receiver that switches to bypass as soon as it is armed, before S, is not
  caught: ``modes``, ``latency``, ``workload`` and ``stress`` all pass with
  that change made by hand. A case with a correctable error in flit S - 1 that
  must be corrected and one in S + 1 that must be NAKed would catch it.
- The bench accepts an announced S of next + 3 as well as next + 2 when the
  announcement starts in the slot that takes the next new flit.
