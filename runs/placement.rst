First placements
================

P1 was the first full-size run through detailed placement: 62,091 synthesized
cells (13,776 registers, 9,808 um2 of cells and 14,233 um2 of macros), a core
of 304.1 x 152.3 um at 56.7% utilization after scan replacement and
repair_design, 78,519 placed cells. The floorplan check passed all ten items.
Setup at SS with ideal clocks missed both clocks.

.. code-block:: text

   clock lclk   wns   -113.5 ps  tns    -2551.4 ps  failing endpoints 36
   clock fclk   wns   -146.5 ps  tns     -146.5 ps  failing endpoints 1

   u_tx_framer.acked_sequence[1]/QN ... MAJx2 (x4) ... XOR2x2 ... OAI21x1
     ... INVx4 -> u_replay_ring.g_bank[1].g_lane[3].u_sram.u_macro/addr_in[3]
                                                  1033.5 arrival, -113.5 slack
   u_clock_reset.frst_stages[1]/QN ... 10 buffers ... NOR2x1
     -> u_ha_pipe.out_data[417]/D                  979.2 arrival, -146.5 slack

Diagnosis:

- lclk. A replay started from the slot after the ack taken in the same cycle,
  so the ring address waited for the 10-bit ack window comparison and the ring
  index addition before it left for eight macros spread over 200 um. The logic
  alone took 680 ps.
- fclk. The fclk logic reset fanned out from one register to the clears of all
  1,152 pass-through flops, whose two stages stand in columns at the west and
  east edges, 290 um apart.

Fixes, in commit ed7964b:

- A replay now starts from the slot after the ack held before the NAK's header
  (``ring_oldest``, a register), so the ring address passes one mux. Flits that
  the same header acks are sent again and the far end drops them as
  duplicates; the plan says so.
- Each 32-bit group of each pass-through stage takes its clear from a register
  of its own, which the placer puts beside the group.

P2, the same flow on the new RTL:

.. list-table::
   :header-rows: 1

   * - clock
     - P1 WNS
     - P2 WNS
     - P1 failing endpoints
     - P2 failing endpoints
   * - lclk
     - -113.5 ps
     - +23.3 ps
     - 36
     - 0
   * - fclk
     - -146.5 ps
     - -32.3 ps
     - 1
     - 2

The two fclk misses are pass-through bits from the west column to the east
column, where placement-stage buffering left 260 ps slews on the 290 um wire.
They are within the placement target (fclk at least -45 ps) and go to timing
repair after the clock tree. Hold, global routing and the clock tree were not
run.
