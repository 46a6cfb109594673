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
44bbbc3 (``make eco-copy``, the RTL, model and bench patches in ``eco/``),
with draws 0 to 11 run one after the other on two cores:

.. code-block:: text

   signoff run signoff/chalcocite_fec_eco.toml --only mutants [--seed N] -j 2 --out build/signoff/eco_mut_N

A draw follows the text of the copy, so most draws hold the same mutants
under the same numbers as the draws above, and those in the clear logic are
new. Every draw passed its bars of 85% over all modules and 70% in control
logic, with 357 of 360 and 230 of 240 caught in all. The 12 mutants drawn in
the clear logic (the address decode, the clear terms and the reset terms of
the counters and of ``log_count``) were all caught. The first run to fail was
``config`` for four of them, ``replay`` for six and ``reset_lclk`` for two,
since those runs read counters that such a mutant clears on other writes or
leaves uncleared by the reset.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - 0 (default)
     - 30 of 30
     - 20 of 20
     -
   * - 1
     - 30
     - 19
     - 99
   * - 2
     - 30
     - 20
     -
   * - 3
     - 30
     - 20
     -
   * - 4
     - 29
     - 20
     - 9
   * - 5
     - 30
     - 19
     - 97
   * - 6
     - 30
     - 19
     - 101
   * - 7
     - 29
     - 17
     - 16, 95, 97, 102
   * - 8
     - 29
     - 20
     - 11
   * - 9
     - 30
     - 19
     - 110
   * - 10
     - 30
     - 17
     - 100, 109, 110
   * - 11
     - 30
     - 20
     -
   * - total
     - 357 of 360
     - 230 of 240
     - 13

Each survivor makes a change that the draws above already left, and none is in
the clear logic:

- 1/99: bit 4 of ``replays`` inverted once the count is all ones, the
  saturation of ``REPLAYS`` that draw 1 left before. It needs 2^32 replays.
- 4/9: ``init_discards[28]`` stuck at 0, as in draw 4 before. It needs 2^28
  discarded flits.
- 5/97: ``in_run`` stuck at 1 in ``is_init & in_run``, so an INIT outside RUN
  discards again (draw 5 mutant 98 before). It needs a far end that breaks the
  INIT exchange.
- 6/101, 7/95 and 7/102: the read side's halt terms, as before. They show only
  after a reset pulse shorter than the 32-cycle minimum.
- 7/16: a receive-buffer macro that reads in every fclk cycle, which changes no
  port.
- 7/97: the reset of ``write_later`` lost, which shows only with an lclk
  reset of one or two cycles.
- 8/11: the read side's zero flag not held (draw 8 mutant 10 before), again
  shown only by a pulse below the minimum.
- 9/110 and 10/109: a discard leaves ``nak_pending`` as it was (draw 9 mutant
  107 and draw 10 mutant 107 before). They need a far end that breaks the INIT
  exchange.
- 10/100: the halt term of ``write_zero_seen`` stuck at 1 (draw 10 mutant 99
  before), shown only by a pulse below the minimum.
- 10/110: the reset value of ``rx_bypass`` inverted (draw 10 mutant 109
  before), which no legal input shows.

The counter clear gives no short way to the top of a counter, since a clear
only returns it to 0, so 1/99 and 4/9 still need the run lengths above. Both
were applied by hand to a copy of the patched RTL and run in ``make
counter-clear``, which presets the counters near their top. It failed on each
(``REPLAYS past saturation is fffffff0``, ``INIT_DISCARDS below the top is
efffff9b``). That simulation runs outside the sign-off command, so the draws
above do not count it. The other survivors are argued in the verification note
(Known weaknesses) with the input that would tell each apart, and no test was
added for them.
