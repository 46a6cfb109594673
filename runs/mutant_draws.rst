Mutant draws
============

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and ``--seed N`` draws others. The default draw (0 below) and draws 1
to 9 were run with ``signoff run signoff/chalcocite_fec.toml --only mutants
[--seed N] -j 4``, on the RTL of commit a1c6aed, first with the bench of
commit 70463db (release 1.0) and then with the bench of commit 0faa692. Every
draw passed its bars both times. The RTL did not change between the two.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - control, before
     - survivors before
     - all, after
     - control, after
     - survivors after
   * - 0 (default)
     - 30 of 30
     - 19 of 20
     - 110
     - 30 of 30
     - 20 of 20
     -
   * - 1
     - 27
     - 19
     - 19, 22, 28, 99
     - 30
     - 19
     - 99
   * - 2
     - 29
     - 20
     - 23
     - 30
     - 20
     -
   * - 3
     - 28
     - 19
     - 0, 20, 93
     - 30
     - 20
     -
   * - 4
     - 26
     - 18
     - 9, 16, 24, 28, 98, 105
     - 29
     - 19
     - 9, 105
   * - 5
     - 30
     - 19
     - 98
     - 30
     - 19
     - 98
   * - 6
     - 29
     - 19
     - 29, 101
     - 30
     - 19
     - 101
   * - 7
     - 28
     - 16
     - 16, 27, 95, 97, 99, 102
     - 29
     - 17
     - 16, 95, 97, 102
   * - 8
     - 28
     - 20
     - 10, 17
     - 29
     - 20
     - 10
   * - 9
     - 27
     - 18
     - 15, 18, 27, 106, 107
     - 30
     - 19
     - 107
   * - total
     - 282 of 300
     - 187 of 200
     - 31
     - 297 of 300
     - 192 of 200
     - 11

What the new checks found, by group (the verification note has each in full):

- Decoder. Each locate survivor (draw 1 mutant 28, 2/23, 4/24, 4/28, 6/29,
  9/27) refuses one single-bit error value at one byte. The old sweep put one
  value at each byte, so it missed them. ``errors`` now sweeps all eight
  single-bit and all 28 two-bit values at every byte, and syndromes that the
  decoder must refuse, and reads the log after every phase.
- Receive-buffer halt. The interface note now gives the lclk edges around
  ``frst_n`` at which flits stop and start being accepted. ``reset_fclk`` and
  ``reset_both`` probe both sides of each edge, which catches 0/110 and 4/98.
  The four read-side survivors (6/101, 7/95, 7/102, 8/10) change the port
  only after a reset pulse shorter than the 32-cycle minimum, and are argued.
- Link state. A NAK pending at a far-end discard (3/0), an odd bypass
  sequence (7/27) and a flit whose header changes every far field but fails
  its CRC (9/106) are now tested. 5/98 (an INIT outside RUN discards again)
  and 9/107 (a discard leaves the NAK pending) need a far end that breaks the
  INIT exchange, and are argued.
- Reset timing and egress. The interface note now gives the edge of every
  reset entry and release at the ports. The bench checks them in every run,
  and the credit count down to 1 and 0 and up to 63, which catches 1/22, 3/93,
  4/16, 8/17 and 9/15. 7/97 needs an lclk reset of one or two cycles and is
  argued.
- Test mode. ``reset_lclk`` starts with the block clocked by ``scan_clk``
  alone, which catches 1/19, 3/20 and 9/18. ``config`` offers payload beats
  without ``pl_tx_sof`` between units, which catches 7/99. 7/16 (a
  receive-buffer macro that reads every cycle) changes no port, since a read
  has no effect inside the macro and the egress takes read data only after a
  read that it asked for. It is argued.
- Long counters. 4/9 (``INIT_DISCARDS`` bit 28), 4/105 (``LOG_COUNT`` bit 23)
  and 1/99 (``REPLAYS`` at saturation) need 2^21 far-end resets, 2^23 log
  entries and 2^32 replays, and are argued with those run lengths.

Running every run with other seeds (``+seed`` 1 to 10) showed two faults in
the bench's own prediction (``INIT_DISCARDS`` after a damaged flit, and the
round trip of a replayed flit). Both were fixed in the bench before the
after-draws, and neither was a fault of the block.

Draws outside the bench change
------------------------------

The bench change was judged on draws 0 to 9 alone. Draws 10 and 11 were run
afterwards on commit 2477ad9, whose RTL is that of commit a1c6aed and whose
bench is that of commit 0faa692, and neither was used to change the bench.
They were run one after the other on three cores, each with a fresh output
folder given by ``--out``:

.. code-block:: text

   signoff run signoff/chalcocite_fec.toml --only mutants --seed 10 -j 2 --out ...
   signoff run signoff/chalcocite_fec.toml --only mutants --seed 11 -j 2 --out ...

Both passed their bars of 85% over all modules and 70% in control logic.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - not counted
     - survivors
     - time
   * - 10
     - 29 of 30
     - 17 of 20
     - 15 proved equivalent, 105 set aside and redrawn
     - 13, 99, 107, 109
     - 426 s
   * - 11
     - 30 of 30
     - 20 of 20
     - 24 proved equivalent
     -
     - 272 s

The report of draw 10:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 426 s
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
   survivor 13 (all): rtl/cfg_regs.sv:135: '&count' stuck at 0, in the logic of u_cfg_regs.corrected_flits
   survivor 99 (control): rtl/rx_buffer.sv:72: 'write_zero_seen | (read_halted_sync & (read_pointer_sync == 6'd0))'
       stuck at 1 in 'write_halted & (write_zero_seen | (read_halted_sync & (read_pointer_sync == 6'd0)))',
       in the logic of u_rx_buffer.write_zero_seen
   survivor 107 (control): rtl/link_rx.sv:148: u_link_rx.discard stuck at 0 in '~discard', in the logic of u_link_rx.good_pending
   survivor 109 (control): rtl/link_rx.sv:202: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_link_rx.rx_bypass

.. list-table::
   :header-rows: 1

   * - mutant
     - bar
     - change
     - effect
   * - 13
     - all
     - ``&count`` stuck at 0 in the saturating increment of
       ``corrected_flits``
     - ``CORRECTED_FLITS`` wraps from all ones to 0 instead of holding
   * - 99
     - control
     - the halt term of ``write_zero_seen`` stuck at 1
     - the write side of the receive buffer takes the read side's halt at
       pointer zero as seen one lclk cycle after it halts
   * - 107
     - control
     - ``discard`` stuck at 0 in ``~discard`` of ``good_pending``
     - a discard leaves ``nak_pending`` as it was, the same behaviour on the
       same line as draw 9 mutant 107
   * - 109
     - control
     - reset value of ``rx_bypass`` inverted
     - ``rx_bypass`` is 1 through the lclk reset and clears at edge 5 after
       ``lrst_n`` rises, the first edge out of reset

Mutant 13 needs 2^32 corrected flits, like the saturation of ``REPLAYS`` in
draw 1. Mutant 107 needs a far end that breaks the INIT exchange, as draw 9
mutant 107 does. Mutant 99 differs only after a reset pulse shorter than the
32-cycle minimum, and no legal input shows mutant 109 at a port. The
verification note (Known weaknesses) argues each with the input that would
tell it apart. No test was added for them, because the bench is locked for
this release.

Only the mutants check was run. The arguments for mutants 99 and 109 rest on
the RTL, and the short reset pulse that would show mutant 99 was not
simulated.

Far end reset during the INIT exchange
--------------------------------------

The bench of commit 6334ecd adds two far-end resets during the INIT exchange
to ``far_reset`` (Verification, Far end reset during the INIT exchange). The
RTL is still that of commit a1c6aed. Draws 0 to 11 were run again on this
bench and compared with the draws on the bench of commit 0faa692, which are
the after columns of the first table for draws 0 to 9 and the table of Draws
outside the bench change for draws 10 and 11. The runs were made from a clean
export of commit 6334ecd, two at a time on five cores, each with its own
output folder:

.. code-block:: text

   signoff run signoff/chalcocite_fec.toml --only mutants -j 2 --out build/signoff/mut_0
   signoff run signoff/chalcocite_fec.toml --only mutants --seed N -j 2 --out build/signoff/mut_N

These runs and the bench check of the same commit make run B2 (Runs). The
bench check, ``--only lock,design,bench -j 2``, passed with 8.2 s of simulation
for the 12 runs, 0.93 s of it in ``far_reset``, and found no lock to compare.
The verification note gives the time of every run.

Every draw passed its bars of 85% over all modules and 70% in control logic,
before and after, and no verdict changed.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - control, before
     - survivors before
     - all, after
     - control, after
     - survivors after
     - time after
   * - 0 (default)
     - 30 of 30
     - 20 of 20
     -
     - 30 of 30
     - 20 of 20
     -
     - 337 s
   * - 1
     - 30
     - 19
     - 99
     - 30
     - 19
     - 99
     - 379 s
   * - 2
     - 30
     - 20
     -
     - 30
     - 20
     -
     - 356 s
   * - 3
     - 30
     - 20
     -
     - 30
     - 20
     -
     - 301 s
   * - 4
     - 29
     - 19
     - 9, 105
     - 29
     - 19
     - 9, 105
     - 472 s
   * - 5
     - 30
     - 19
     - 98
     - 30
     - 19
     - 98
     - 459 s
   * - 6
     - 30
     - 19
     - 101
     - 30
     - 19
     - 101
     - 384 s
   * - 7
     - 29
     - 17
     - 16, 95, 97, 102
     - 29
     - 17
     - 16, 95, 97, 102
     - 492 s
   * - 8
     - 29
     - 20
     - 10
     - 29
     - 20
     - 10
     - 430 s
   * - 9
     - 30
     - 19
     - 107
     - 30
     - 19
     - 107
     - 474 s
   * - 10
     - 29
     - 17
     - 13, 99, 107, 109
     - 29
     - 17
     - 13, 99, 107, 109
     - 562 s
   * - 11
     - 30
     - 20
     -
     - 30
     - 20
     -
     - 381 s
   * - total
     - 356 of 360
     - 229 of 240
     - 15
     - 356 of 360
     - 229 of 240
     - 15
     -

No mutant changed its verdict. The three that the new cases were written for
still survive:

.. code-block:: text

   survivor 98 (control): rtl/link_rx.sv:105: u_link_rx.in_run stuck at 1 in 'is_init & in_run', in the logic of u_link_rx.discard
   survivor 107 (control): rtl/link_rx.sv:148: '~discard' stuck at 1, in the logic of u_link_rx.good_pending
   survivor 107 (control): rtl/link_rx.sv:148: u_link_rx.discard stuck at 0 in '~discard', in the logic of u_link_rx.good_pending

The first is draw 5, the others draws 9 and 10. Each was also switched into a
copy of the RTL, where it passed all 12 runs of the new bench. Mutant 98 only
repeats a discard of state that is already cleared, and mutant 107 keeps a
flag that the far end's first NOP or PAYLOAD clears in both designs, since
every reset of the far end restarts its echo at 0. The verification note (Far
end reset during the INIT exchange) gives both arguments in full. What the new
checks did find are four deliberate bugs that passed the bench before: a
failure in INIT_SEEN that raises a NAK event, an echo kept over a discard,
``FAILED_FLITS`` counted in RUN only and ``NAK_EVENTS`` cleared at a discard.
Draws 10/99 and 10/109 were reasoned again against the interface note, and no
legal input tells either apart.

Draws outside this change
~~~~~~~~~~~~~~~~~~~~~~~~~~

Draws 12 and 13 were run afterwards on the same commit, in the same way, and
were not used to judge or change the bench. Both passed their bars.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - not counted
     - survivors
     - time
   * - 12
     - 30 of 30
     - 18 of 20
     - 27 proved equivalent
     - 92, 104
     - 469 s
   * - 13
     - 29 of 30
     - 17 of 20
     -
     - 9, 93, 99, 104
     - 497 s

.. code-block:: text

   draw 12
   survivor 92 (control): rtl/err_monitor.sv:45: u_cfg_regs.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_err_monitor.count_corrected
   survivor 104 (control): rtl/rx_buffer.sv:72: 'read_halted_sync & (read_pointer_sync == 6'd0)' inverted in 'write_zero_seen | (read_halted_sync & (read_pointer_sync == 6'd0))', in the logic of u_rx_buffer.write_zero_seen
   draw 13
   survivor 9 (all): rtl/cfg_regs.sv:160: u_cfg_regs.discard_sum[32] stuck at 0 as the condition of 'discard_sum[32] ? '1 : discard_sum[31:0]', in the logic of u_cfg_regs.init_discards
   survivor 93 (control): rtl/link_rx.sv:223: u_cfg_regs.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_link_rx.start_bypass_late
   survivor 99 (control): rtl/cfg_regs.sv:140: u_cfg_regs.nak_events[17] stuck at 0 (Yosys's $dff, pin Q, bit 17 of 32)
   survivor 104 (control): rtl/rx_front.sv:66: u_clock_reset.lrst_stages[1] stuck at 0 as the condition of 'write_later <= 3'b000;', in the logic of u_rx_front.write_later

Five of the six survivors are of kinds already listed in the verification
note (Known weaknesses). 13/9 (``INIT_DISCARDS`` at saturation) and 13/99 (bit
17 of ``NAK_EVENTS``) are long counters, which need 2^32 discarded flits and
2^17 NAK events. 13/104 leaves ``write_later`` uncleared by the lclk reset, as
7/97 does. 12/92 and 13/93 lose the reset of a one-cycle stage
(``count_corrected``, ``start_bypass_late``) whose source is cleared by the
same reset, so the stage is 0 one edge later, while the counters are held in
reset and the receive buffer takes no write.

12/104 is new. Its write side sets ``write_zero_seen`` only in a cycle in
which the read side does not show itself halted at pointer zero. A halt that
begins while the read side still shows that state never sets it, and the write
side then stays halted after its own cause has ended, until the read side has
left its halt. A second ``frst_n`` pulse that starts one or two lclk cycles
after the end of the first one gives exactly that. A copy of the bench with
such pulse pairs (32 cycles each, gaps of 1 to 10 cycles) was run outside the
sign-off command. A flit at lclk edge 4 or 5 after the second rise, which the
RTL accepts, was NAKed with the mutant for gaps of 1 and 2 cycles. The interface note sets no time between two pulses, so this is a
legal input that tells the mutant apart. No test was added, because these two
draws are kept outside the change, and the verification note lists it.

Only the mutants check was run for the draws, and the bench check once on the
same commit. Gate simulation, coverage and the planted faults were not run on
this bench.

Counter clear (release 1.3)
---------------------------

The counter clear of release 1.3 was drawn on the patched copy of commit
f6b9111 (``make eco-copy``, the RTL, model and bench patches in ``eco/``), in
which the decoded write is registered beside the counters and clears them at
edge n + 2. The bench is that of the far-end resets during the INIT exchange
with the bench patch on top. Draws 0 to 11 were run three at a time, each on
two cores with its own output folder:

.. code-block:: text

   signoff run signoff/chalcocite_fec_eco.toml --only mutants [--seed N] -j 2 --out build/signoff/eco_mut_N

This table replaces the one recorded for the first form of the clear, which
cleared a counter in the write's own cycle (commit 44bbbc3). That form also
gave 357 of 360 and 230 of 240, with all 12 mutants in its clear logic caught.

A draw follows the text of the copy, so most draws hold the mutants of the
far-end reset draws above under the same or nearby numbers, and those in the
clear logic are new. Every draw passed its bars of 85% over all modules and
70% in control logic, with 357 of 360 and 230 of 240 caught in all. Mutants
that the command proved equivalent, or set aside by rule and drew again, are
not counted. The 7 mutants drawn in the clear logic (the address decode into
``clear_pending``, the clear and reset terms of the counters and
``log_count_clear``) were all caught. The first run to fail was ``replay``,
``modes`` and ``config`` for two of them each and ``reset_lclk`` for one.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
     - in the clear logic
     - time
   * - 0 (default)
     - 30 of 30
     - 20 of 20
     -
     -
     - 414 s
   * - 1
     - 30
     - 19
     - 99
     - 5
     - 415 s
   * - 2
     - 30
     - 20
     -
     -
     - 379 s
   * - 3
     - 30
     - 20
     -
     - 0
     - 371 s
   * - 4
     - 30
     - 20
     -
     - 7, 100
     - 408 s
   * - 5
     - 30
     - 19
     - 97
     -
     - 448 s
   * - 6
     - 30
     - 19
     - 102
     - 98
     - 397 s
   * - 7
     - 29
     - 17
     - 16, 95, 97, 102
     -
     - 470 s
   * - 8
     - 29
     - 20
     - 11
     - 6
     - 373 s
   * - 9
     - 30
     - 19
     - 107
     -
     - 440 s
   * - 10
     - 29
     - 17
     - 13, 99, 107, 108
     - 10
     - 556 s
   * - 11
     - 30
     - 20
     -
     -
     - 392 s
   * - total
     - 357 of 360
     - 230 of 240
     - 13
     - 7, all caught
     -

.. code-block:: text

   draw 1
   survivor 99 (control): rtl/cfg_regs.sv:136: u_cfg_regs.replays[4] inverted in '&count ? count : count + 1'b1', in the logic of u_cfg_regs.replays (Yosys's $mux, pin B, bit 4 of 32)
   draw 5
   survivor 97 (control): rtl/link_rx.sv:105: u_link_rx.in_run stuck at 1 in 'is_init & in_run', in the logic of u_link_rx.discard
   draw 6
   survivor 102 (control): rtl/rx_buffer.sv:126: 'write_halted_sync & (write_pointer_sync == 6'd0)' inverted in 'read_zero_seen | (write_halted_sync & (write_pointer_sync == 6'd0))', in the logic of u_rx_buffer.read_zero_seen
   draw 7
   survivor 16 (all): rtl/sram_2c_128x64.sv:13: u_rx_buffer.g_lane[0].u_lane.read_enable stuck at 1 at pin ren_in of u_rx_buffer.g_lane[1].u_lane.u_macro
   survivor 95 (control): rtl/rx_buffer.sv:126: 'write_halted_sync & (write_pointer_sync == 6'd0)' stuck at 1 in 'read_zero_seen | (write_halted_sync & (write_pointer_sync == 6'd0))', in the logic of u_rx_buffer.read_zero_seen
   survivor 97 (control): rtl/rx_front.sv:66: u_clock_reset.lrst_stages[1] stuck at 0 as the condition of 'write_later <= 3'b000;', in the logic of u_rx_front.write_later
   survivor 102 (control): rtl/rx_buffer.sv:112: '~read_halted' stuck at 1, in the logic of u_fab_egress.flit_ready
   draw 8
   survivor 11 (all): rtl/rx_buffer.sv:126: u_rx_buffer.read_zero_seen stuck at 0 in 'read_zero_seen | (write_halted_sync & (write_pointer_sync == 6'd0))', in the logic of u_rx_buffer.read_zero_seen
   draw 9
   survivor 107 (control): rtl/link_rx.sv:148: '~discard' stuck at 1, in the logic of u_link_rx.good_pending
   draw 10
   survivor 13 (all): rtl/cfg_regs.sv:136: '&count' stuck at 0, in the logic of u_cfg_regs.corrected_flits
   survivor 99 (control): rtl/rx_buffer.sv:72: 'write_zero_seen | (read_halted_sync & (read_pointer_sync == 6'd0))' stuck at 1 in 'write_halted & (write_zero_seen | (read_halted_sync & (read_pointer_sync == 6'd0)))', in the logic of u_rx_buffer.write_zero_seen
   survivor 107 (control): rtl/link_rx.sv:148: u_link_rx.discard stuck at 0 in '~discard', in the logic of u_link_rx.good_pending
   survivor 108 (control): rtl/link_rx.sv:202: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_link_rx.rx_bypass

Each survivor makes a change that the far-end reset draws above already left,
and none is in the clear logic:

- 1/99 and 10/13: the saturation of ``REPLAYS`` and ``CORRECTED_FLITS``,
  which need 2^32 replays or corrected flits (1/99 and 10/13 before).
- 5/97, 9/107 and 10/107: an INIT outside RUN discards again, or a discard
  leaves ``nak_pending`` as it was (5/98, 9/107 and 10/107 before). They
  need a far end that breaks the INIT exchange.
- 6/102, 7/95, 7/102, 8/11 and 10/99: the halt terms of the receive buffer
  (6/101, 7/95, 7/102, 8/10 and 10/99 before), argued to show only after a
  reset pulse shorter than the 32-cycle minimum. 6/102 is the read side's
  mirror of 12/104, which two ``frst_n`` pulses close together told apart, so
  two ``lrst_n`` pulses one or two cycles apart may show it as well. That
  input was not run.
- 7/16: a receive-buffer macro that reads in every fclk cycle, which changes no
  port.
- 7/97: the reset of ``write_later`` lost, which shows only with an lclk reset
  of one or two cycles.
- 10/108: the reset value of ``rx_bypass`` inverted (10/109 before), which no
  legal input shows.

Compared with the draws of the first form of the clear, draw 4 no longer
holds a survivor (its 4/9, ``init_discards[28]`` stuck at 0, is not drawn),
and draw 10 holds 10/13 again. 1/99 and 10/13 were applied by hand to a copy
of the patched RTL and run in ``make counter-clear``, which presets the
counters near their top. It failed on each, 3 of 64 checks (``REPLAYS past
saturation is fffffff0``, ``CORRECTED_FLITS past saturation is 00000001``).
That simulation runs outside the sign-off command, so the draws above do not
count it. The other survivors are argued in the verification note (Known
weaknesses) with the input that would tell each apart, and no test was added
for them.

Only the mutants check was run for the draws, and the coverage check once on
the same copy.

Both products
-------------

The bench of commit 3dc1acb runs both products and adds the ring-full,
window-replay, timer and pulse-pair checks (Chalcocite-FEC verification, Both
products). The default draw was run for each product, and draws 12 and 6 on
the 1.0 GHz product for the two survivors of the receive buffer's halt logic:

.. code-block:: text

   signoff run signoff/PRODUCT.toml --only mutants [--seed N] -j 4 --out build/signoff/mut_PRODUCT_N

The speed grade's draw stops before any mutant, because ``config`` fails on
the RTL without one (the ring index finding of the verification note). It was
run again on a scratch copy of the commit with that net widened to the index
width.

.. list-table::
   :header-rows: 1

   * - product
     - draw
     - all modules
     - control logic
     - survivors
     - time
   * - 1.0 GHz
     - 0
     - 30 of 30
     - 20 of 20
     -
     - 290 s
   * - speed grade
     - 0
     - error
     - error
     - run without a mutant fails ``config``
     - 66 s
   * - speed grade, scratch copy
     - 0
     - 30 of 30
     - 20 of 20
     -
     - 231 s
   * - 1.0 GHz
     - 12
     - 30 of 30
     - 19 of 20
     - 92
     - 230 s
   * - 1.0 GHz
     - 6
     - 30 of 30
     - 19 of 20
     - 102
     - 301 s

.. code-block:: text

   draw 0, both products
   equivalent 93 (control): rtl/tx_framer.sv:198: u_tx_framer.boundary stuck at 1 as the condition of 'if (boundary) begin', in the logic of u_tx_framer.slot_index
   set aside 107 (control): rtl/err_monitor.sv:142: u_cfg_regs.log_read_grant stuck at 1 in 'log_read_grant & (log_read_index[8] == 1'(bank))', in the logic of u_err_monitor.g_bank[1].u_log.enable
   draw 12
   survivor 92 (control): rtl/err_monitor.sv:46: u_cfg_regs.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_err_monitor.count_corrected
   caught 104 (control), test=reset_fclk: rtl/rx_buffer.sv:72: 'read_halted_sync & (read_pointer_sync == 6'd0)' inverted in 'write_zero_seen | (read_halted_sync & (read_pointer_sync == 6'd0))', in the logic of u_rx_buffer.write_zero_seen
   draw 6
   survivor 102 (control): rtl/rx_buffer.sv:126: 'write_halted_sync & (write_pointer_sync == 6'd0)' inverted in 'read_zero_seen | (write_halted_sync & (write_pointer_sync == 6'd0))', in the logic of u_rx_buffer.read_zero_seen

12/104 is caught in ``reset_fclk`` by the ``frst_n`` pulse pairs. 12/92 loses
the reset of a one-cycle stage whose source the same reset clears, as before.
6/102 survives the ``lrst_n`` and ``frst_n`` pairs, and the verification note
argues that no legal input tells it apart. Only the mutants check was run for
the draws.
