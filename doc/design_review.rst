Design review
=============

The plan was reviewed against the requirements alone, by readers who had no
part in it, in three reads: ordinary operation; limits, errors and mode changes;
and the budgets. A second read of the plan gave the cases C1 to C4. Each row
gives the failing case, its severity, the fix now in the plan and the test or
run that covers it, with its latest result. Sign-off figures come from run F2
(runs/signoff.rst) on the RTL of commit a1c6aed. Rows R22 to R26 review the
hold-cell plan of release 1.1, and their figures come from runs F7 and F8.
Rows R27 to R31 review the spare cells and the metal change with its checks.
Row R32 reviews the counter clear of release 1.3, which is made in metal on the
frozen release 1.2 layout, and its results come from the patched copy of the
sources. Rows R33 to R37 review the plan of the 36 GT/s speed grade (Speed
grade in the plan), and their results come from the trial placement of both
products on the RTL of release 2.0. Rows R38 to R42 come from a reading of
that trial, and their results from the routed layouts of release 2.0 (runs C1
to C15 in runs/release_2_0.rst). Rows R43 to R45 come from a reading of
release 2.0 and rows R46 to R49 from a review of the plan for release 2.1, the
speed grade's lclk tree; their results come from runs D0 to C20 in
runs/release_2_1.rst and the sign-off runs of release 2.1. Rows R50 to R52 come
from a reading of release 2.1 and row R53 from a review of the plan for release
2.2; their results come from runs K1 to C22 in runs/release_2_2.rst and the
sign-off runs S8 and S9 of release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by, result
   * - R1
     - With a read register after the ring, a replay read and the last beat
       write of a new flit in the same bank meet on one edge; one access is lost
     - serious
     - every ring access, read or write, is one cycle before T0
     - bench run ``replay`` (same-bank replay right after a new flit, full-ring replay over both banks): pass; pipeline Murphi model: no error, 267,588 states
   * - R2
     - four ingress beats are 256 bytes but a flit carries 236 payload bytes;
       a bubble inside a flit left T0 without a beat
     - serious
     - flit-shaped units with ``pl_tx_sof``, one-unit staging, configuration
       beats only between units
     - bench run ``config`` (bubbles, configuration beats between units, every payload byte checked at the far end): pass
   * - R3
     - in bypass with one correctable error in every flit, the announcement to
       return to FEC is never read, so the link NAKs forever
     - serious
     - a receiver returns to FEC by itself on its own or the far vote
     - message Murphi model, votes and bypass with every flit hit: no error, and no progress without the rule; bench run ``modes``: pass
   * - R4
     - after an lclk reset of one end, the far end rewinds to ack + 1 = 0 and
       replays stale slots as new sequences
     - serious
     - INIT exchange, link state discarded on both ends, acks outside the window
       ignored
     - message Murphi model with a reset of one end: no error; bench run ``reset_lclk``: pass
   * - R5
     - a reset in one domain clears the write pointer while the read side still
       reads, so the fabric receives a delivered flit again
     - serious
     - both sides halt; each clears its pointer only after seeing the other
       halted
     - bench runs ``reset_lclk``, ``reset_fclk`` and ``reset_both`` (starts over every cycle of a pointer transfer): pass
   * - R6
     - four receive-buffer macros on one channel need about 530 nets against
       481 usable tracks
     - serious
     - ring pairs hold one 128-bit slice of both banks; receive-buffer channels
       serve two macros
     - global route: 780 tracks of overflow, all within raw capacity, M5 15 to 32% and M7 8 to 30% used in the ring channels; detailed route 0 violations (runs/routing.rst)
   * - R7
     - SRAM, eight XOR levels and the muxes do not fit one cycle from the ring
       to T0
     - serious
     - T0 registers CRC partial sums and T1 finishes them
     - placed setup at SS +23.3 ps (P2); sign-off F2 setup +55.7 ps, SRAM to T0 +231 ps, an estimate on typical SRAM views
   * - R8
     - the fclk output ports leave 382 ps for insertion, clock to output and
       wire
     - serious
     - fclk output registers scheduled about 80 to 100 ps early, SDFHx4 port
       flops
     - sign-off F2: ``ha_out_data`` +74 ps and ``fab_rx_*`` +124 ps with no offset, since budgets count from the mean arrival; the planned early offset was not needed (doc/skew_schedule.rst)
   * - R9
     - north port registers over 42 to 84 um of macro from their pins
     - serious
     - a 12 um band of rows along the north edge
     - floorplan check: farthest port register 24.6 um from its pin; sign-off port skew 28.5 ps
   * - R10
     - an own two-clock macro is not needed
     - serious
     - the kit's ``fakeregfile_128x64`` behind ``sram_2c_128x64`` with the
       project's own model
     - sign-off macros check (LEF, Liberty and model agree): pass in F2
   * - R11
     - at a mode switch the last FEC beat and the first bypass beat meet on the
       buffer's write port
     - minor
     - the same data delay in both modes
     - bench run ``modes`` (switches both ways in mid-traffic): pass
   * - R12
     - a replayed flit that fails again raises nothing, so only the timer
       recovers
     - minor
     - the echo rule ends ``nak_pending`` once the replay has begun
     - message Murphi model (recovers, through the timer without the echo rule); bench run ``replay`` (replayed flit corrupted again): pass
   * - R13
     - configuration blocked while the ring is full
     - minor
     - registered ``pl_cfg_ready``
     - bench run ``config`` (override and log read with the ring full): pass
   * - R14
     - ``pl_tx_ready`` accepts beats for two or three edges after the reset pin
       falls
     - minor
     - handshake outputs forced low by the asynchronous synchronizer output
     - bench reset runs: pass; four-state reset check ``make reset-x``: pass, fails with the gating removed
   * - R15
     - with 192 flits the sequence number modulo the depth aliases
     - minor
     - a ring index of its own
     - bench run ``workload`` past a sequence wrap: pass
   * - R16
     - the round trip against the ring depth
     - minor
     - the 512 ns are counted from ring write to slot release
     - bench run ``workload``: interval 4.0 cycles
   * - R17
     - up to three log writes per flit and configuration reads share one port
     - minor
     - writes win, reads wait
     - bench run ``config`` (log reads during an error burst): pass
   * - R18
     - the macro row takes 288 to 294 um of a 293 um core
     - minor
     - kit register file, 2 x 2 receive-buffer pairs, positions from the LEFs,
       the floorplan script fails if the row does not fit
     - floorplan check in CI: the macro row takes 286.5 of 304.1 um: pass
   * - R19
     - 576 M6 tracks over the macro band
     - minor
     - the bus spread over the whole height; M8 pitch leaves 60% of M6
     - global route: M6 44% used; 84% of M6 tracks free of supply via stacks
   * - R20
     - ring clock pins at the channel's dead end
     - minor
     - R0 with the clock from the north band
     - routed clock tree at SS on the extracted wires: lclk insertion 327.9 ps, skew 26.7 ps (``scripts/check_skew.tcl``, run F5)
   * - R21
     - the SRAM views are typical only
     - minor
     - SRAM slacks and offsets are marked as estimates
     - README, run records and the skew schedule mark SRAM slacks and arrivals as estimates
   * - C1
     - after a reset of one end with a long round trip, every one of about 100
       INITs makes the far end discard again, or payload is lost silently
     - serious
     - INIT and INIT_SEEN; discard only on INIT received in RUN; ordered channel
       keeps stale INITs ahead of the first running flit
     - message Murphi model found the stale INIT_SEEN case; with the quiet time: no error, 6,245,951 states; bench run ``far_reset`` (each end reset twice within a round trip): pass, fails without the quiet time (sign-off fault)
   * - C2
     - an asynchronously asserted reset reaches the D logic of flops whose
       neighbours in the other domain still run, so the buffer pointers can
       differ for a cycle
     - serious
     - logic resets pass two further plain flops; the other domain's reset is
       taken through a plain synchronizer; pointers clear only after both sides
       halt
     - bench reset runs: pass; sign-off crossings lists the reset and pointer schemes
   * - C3
     - a stalled first payload beat blocks the configuration beat needed to lift
       a bypass override
     - serious
     - an untaken first beat may be withdrawn for a configuration beat;
       ``pl_tx_ready`` is high for a first beat only when the whole unit fits
     - bench run ``config`` (withdrawn first beat with the ring full): pass
   * - C4
     - hold padding at 1,605 input ports with a minimum input delay of 0 can
       exceed the 10% hold-buffer limit
     - serious
     - none in the design: with the input delay counted from the registers'
       mean arrival, only their spread around it needs hold cells, which the
       hold stage repairs
     - wrong as a case: the budgets count from the mean clock arrival at the port registers, not from the clock source; run F5 hold cells 8.55% of cell area, 3,163 of them on input ports (2.03%), hold +14.6 ps at FF
   * - R22
     - a per-corner reference for the port budgets frees no input-port cell,
       since the fast corner's reference is earlier and takes hold from inputs
     - serious
     - the fast corner's reference is used for output hold alone; the input
       step was an early offset on ``u_ha_pipe.first_stage``
     - hold-repair record, release 1.1: the offset was tried at one and two
       tree levels (H9, H10) and freed 37 and 176 of 1,204 ``ha_in_data``
       cells, so it was not built; input-port cells 3,163 (F5) and 3,021
       (F7), all on the lclk inputs
   * - R23
     - an early offset on the lclk input registers moves the hold cells one
       stage in and breaks the lclk insertion limit
     - serious
     - no lclk offset; the schedule holds none
     - ``scripts/check_skew.tcl`` on the release 1.1 layout: lclk insertion
       329.6 ps, skew 28.9 ps, no offset in the schedule
   * - R24
     - a hold repair with only the fast corner loaded loses the slow-corner
       setup guard of the padded paths
     - serious
     - no session loads one corner alone: both stay loaded and only the
       output minimum delays count from the fast corner's reference; the
       hold stage fails on slow-corner setup lost below the margin, and the
       final stage on functional setup lost in the shift-mode ECO session
     - flow stage logs of run F7's layout; sign-off setup at SS +25.3 ps
       (lclk) and +63.0 ps (fclk), run F7
   * - R25
     - running the existing stitcher again removes the scan port buffers
     - serious
     - a separate restitch after the tree joins the chains behind the
       existing port buffers, rewrites the chain list and ends no chain on a
       synchronizer's first stage
     - sign-off electrical (port buffers) and crossings, run F7: pass; scan
       shift on the final netlist: 16 chains, 14,262 bits, pass
   * - R26
     - the release order fails the record check, since the cell area moves
       by more than 2% and the LEF may change
     - serious
     - record on the 1.1 layout and commit the figures, the LEF and the pin
       order before the clean run
     - run F7 wrote the figures (commit c80a503); record (21 of 21) and
       rebuilt (2 of 2) passed in the clean run F8 and the release run F9
   * - R27
     - a counter preset cannot be in the sign-off bench, which may not reach
       inside the design, has its twelve runs, and meets no legal input that
       presets a counter
     - serious
     - no preset in the sign-off bench; the four long-counter survivors stay
       listed; the clear of a saturated counter is tested by a short
       simulation of the project's own, and the clear cases join the
       configuration run
     - ``make counter-clear`` on the changed copy, ``counter-clear-case`` and
       ``eco-config-case`` failing on the RTL without the clear
   * - R28
     - a don't-touch spare flop stops the clock tree builder
     - serious
     - spare flops are fixed but not don't-touch, their clock pins tied low;
       place and the final stage write every spare's master, place and nets,
       and the final stage fails on any difference
     - release 1.2 layout: 2,485 spares as placed at the final stage and in
       ``make check-spares``; ``check-spares-case`` fails on a moved and a
       cut spare (runs/spare_cells.rst)
   * - R29
     - routing a routed database again moves neighbouring nets and clock
       trunks, and holding the supply layers would hold M1, M2 and M5
     - serious
     - the changed nets are routed alone in a scratch session from the DEF
       with every other net held as special wiring, and spliced in; the
       frozen check holds the wires of M8 and M9
     - sign-off ``frozen`` and the timing of every mode and corner on the
       changed layout
   * - R30
     - ``LOG_COUNT`` is the log's write pointer, so a log that is never
       cleared keeps one slot once the count saturates
     - serious
     - ``LOG_COUNT`` clears with the other counters and the log restarts at
       entry 0; the interface note says which entries are stale
     - the clear cases of the configuration run, including a clear during a
       burst of log writes
   * - R31
     - the base layout rebuilds exactly only at its pinned thread count
     - serious
     - the thread count, CPU set and tool versions are recorded with the
       final DEF's digest (tools/, base build); ``make signoff`` builds the
       base with them and ``check-base`` fails, naming them, on any other
       digest
     - the release 1.2 layout rebuilt with the same digest on CPUs 10 to 14
       and in the clean run F11; ``check-base-case`` fails on a wrong digest
   * - R32
     - software can clear the counters only with ``lrst_n``, and the clear
       must be made in metal with spare cells on the frozen release 1.2
       layout
     - minor
     - a write to the counter's own address clears it, since that needs no
       new address and uses the address decode that the read path already
       has. The write answers with the value before the clear, so the read
       path stays as it is and one access reads and clears. The clear is one
       more term in each counter's reset gate, so it wins over a count. The
       decoded write is registered beside each counter (``clear_pending``)
       and the clear acts one edge later, at edge n + 2 for a write taken at
       edge n. The reset enters each counter's logic at the start of a cone
       of up to about 500 ps at the slow corner, and the decode of the command
       fields takes about 450 ps, so every mapping of a clear in the write's
       own cycle onto the spare cells missed setup by 33 to 218 ps. The
       register costs 7 spare flops on the counters' clock leaves, and each
       clear loses the counts of two edges instead of one. Each choice was
       made to need the fewest spare cells and pin moves in the frozen
       netlist
     - bench run ``config`` of the patched copy (every counter cleared on a
       quiet link, the clear swept across one counted flit for each counter
       and for two in bypass, ``LOG_COUNT`` cleared inside a burst of log
       writes, writes to every other address): pass, and 71 checks fail on
       the RTL without the clear and 36 on the clear in the write's own
       cycle; ``make counter-clear`` (seven counters counted past saturation
       and cleared, and cleared while counting on every edge, the log count
       at its top too): 73 checks pass, 30 fail on the RTL without the clear
       and 10 of the first 64 on the clear in the
       write's own cycle; mutant draws 0 to 11 of the patched copy: 357 of
       360 and 230 of 240 caught, every one of the 7 in the clear logic among
       them
   * - R33
     - at 800 ps the pass-through ports fail: ``ha_in_data`` into
       ``first_stage`` (+76.1 ps at 909 ps with 185.9 ps of shift hold cells)
       falls to about -33 ps and ``ha_out_data`` (+75.4 ps, 191 ps of shift
       hold cells) to about -33.6 ps, no RTL change helps a port path, and a
       late second stage makes it worse
     - serious
     - the fclk port paths join the list of long paths; ``first_stage`` gets
       an early offset sized at FF in shift so that its hold cells come off,
       built by clocking the rest of fclk later where needed (fclk has no
       insertion limit); the second stage and the egress registers are never
       late; the output hold class is brought to its line
     - placed timing of the speed grade at SS (run T4): fclk worst +108.4
       ps, pass-through ``first_stage`` to ``out_data`` +109.3 ps, with no
       fclk offset counted; the offset and the hold cells are for the routed
       layout of the closure job, where the skew check covers them
   * - R34
     - an early ring clock for the read path takes setup from the ring's
       write data, the worst lclk path (+49.5 ps at 1.0 GHz, -61.6 ps at
       888.89 ps, with 451.4 ps of select fan-out and a 98.2 ps hold cell kept
       by the flow's extra 10 ps of SRAM input hold), and moves hold to the
       registers that capture the read data
     - serious
     - the write side is fixed in the RTL first: the written beat is read one
       cycle early into a register beside the ring with the selects copied
       for each lane, and the enable and address start from registers; the
       read selects are copied for each lane; each offset is costed on both
       sides; a register after the ring remains the fallback for the read
       path, on the bypass replay latency's spare cycle. The extra SRAM hold
       margin stays, since the write data now starts beside the macros with
       a whole cycle to spend
     - placed timing of the speed grade at SS (runs T5 and T4, before and
       after): ring write data +100.2 to +238.8 ps, address +118.2 to +134.9
       ps, enable +96.1 to +157.1 ps, read path into T0 +39.7 to +46.0 ps (an
       estimate on the SRAMs' typical-only views); bench unchanged and
       passing on both products
   * - R35
     - at 128 flits the index truncation wraps the ring, so the compare in
       ``ring_advance`` is never exercised; at 192 a mutant from ``>=`` to
       ``>`` sends slot 192 to a bank with no macro and the replay carries a
       zero payload under a fresh CRC
     - serious
     - mutants and coverage run on the speed grade's configuration too, and
       the bench tests the wrap from slot 191 to 0 with a replay across it and
       a full ring at 192
     - bench ``config`` (ring full at the product's depth, the whole window
       replayed, a window lost across the wrap) and ``replay`` (flits lost on
       both sides of every bank boundary and of the wrap): pass on both
       products; the mutant applied by hand fails ``config``, ``replay``,
       ``latency`` and ``stress`` at the speed grade (a transmitted PAYLOAD
       flit that carries no offered unit); the new check also found the top
       level's ring index one bit short at 192 flits, since fixed
   * - R36
     - the speed grade's core is about 171 um tall, so the twelve ring
       macros take one row and the receive buffer and error log no longer fit
       beside them
     - minor
     - the receive buffer and error log stand in a row of their own under the
       north band at the west end, read pins north, within reach of the
       fabric egress registers (Floorplan of the speed grade in the plan)
     - ``make check-floorplan`` on the speed grade's placed layout: pass, and
       its damaged layout fails
   * - R37
     - the bypass latencies have one spare cycle each, the crossing's 800 ps
       bound equals the speed grade's fclk period, and the 1.0 GHz product has
       484 um2 of cell growth before its floorplan starts above 53%
     - minor
     - the plan binds each spare cycle to one fix (Latency and spare cycles),
       and no fix took one; the crossing bound moves with the product (704
       ps at the speed grade, 88% of its fclk period as 800 ps is of 909);
       the shared speed fixes are budgeted against the 1.0 GHz outline
     - bench latencies unchanged on both products (7, 6, 8 and 7 cycles);
       the 1.0 GHz product starts at 52.3% (10,027 of 10,335 um2 of cells
       allowed), within its outline
   * - R38
     - the speed grade's receive logic has 28 um of rows under the ring, the
       verdict stage into ``link_rx`` placed at -63.2 ps and +6.9 ps on the
       same input, and it closes only with its capture 35 ps late
     - serious
     - the tree builds the offset (asked 42 ps, since routed offsets come out
       short) and the skew check holds it to 35 ps within 15 ps; the receive
       stages are reported routed, path by path; no floorplan change was
       needed
     - run C15, routed at SS and FF: offset built 20.2 to 36 ps (worst 14.8
       ps off, pass); syndromes +53.7 ps, CRC +19.9 ps, verdict +63.2 ps setup
       (about +33 ps without the offset); the offset's cost: +40.9 ps setup out
       of the verdict registers, +9.6 ps hold into them and +18.0 ps out of
       them at FF (runs/release_2_0.rst)
   * - R39
     - no picture of the speed grade
     - minor
     - pictures of both products placed and routed, macros outlined and cells
       by kind, and one of the speed grade with the offset registers marked;
       the README shows both final pictures
     - runs/chalcocite_fec_placed.png, runs/chalcocite_fec_final.png,
       runs/chalcocite_fec_36g_placed.png, runs/chalcocite_fec_36g_final.png,
       runs/chalcocite_fec_36g_offsets.png (run C15 and run C14)
   * - R40
     - the speed grade's grid estimate sits at the 3% limit with the M9 pitch
       at its bound
     - serious
     - the first M5 strap over each receive-buffer macro moves to 0.4 um from
       the macro's west edge, which gives four VDD and four VSS straps where
       there were three and four (the estimate takes a quarter off the M5 and
       stack terms, 3.9 mV); the plan's table is updated
     - sign-off IR of both products (runs S3 and S4 in runs/signoff.rst)
   * - R41
     - runs/signoff.rst quotes the base check's lines, which name the tools
     - minor
     - those lines stand in tools/README.rst, and runs/signoff.rst points there
     - read at the commit that moved them
   * - R42
     - the own simulations clock the speed grade at the 1.0 GHz periods
     - minor
     - scan shift, four-state reset and counter clear take 0.889 and 0.800 ns
       under ``SPEED_GRADE_36G``
     - ``make reset-x counter-clear scan-shift-final`` of the speed grade:
       pass at its own periods
   * - R43
     - the base check's pass line names the synthesis and layout tools, and
       runs/signoff.rst quotes it again
     - minor
     - the check's lines name the settings and point to the tools notes for
       the versions; the quoted lines of run M1 stand in tools/README.rst
     - a search of every file outside tools/ and the build folder for the
       four tool names: none; the base check's line in run C20:
       ``check_base pass: final DEF 0f1ef7ea4c06b201... as recorded, built
       with 8 threads on CPUs 0-7 with the tool versions of
       tools/README.rst``
   * - R44
     - the speed grade's insertion attempts left the fclk coupling untried,
       and the settings claimed that a 70 ps skew bound pads less, against
       the figures
     - serious
     - a measured breakdown first (D0, D1 and C19 at global route), then
       attempts on each share; the product's comment on the skew bound gives
       both sets of figures (release 2.0: 362 ps at 50 ps, 372 ps at 70 ps;
       release 2.1's tree: 352.0 ps at 50 ps, 328.8 ps at 70 ps)
     - routed mean lclk insertion 325.8 ps (run C20); the coupling measured
       7.8 ps with the verdict offset asked of the tree and 0.7 ps without it
   * - R45
     - the verdict capture was built 14.7 ps off over a 21.7 ps spread, and
       ``make signoff`` had not run in one whole call since the views fix
     - serious
     - the verdict registers are clocked by cell pairs of their own, sized at
       the tree stage and again at global route; release 2.1 runs ``make
       signoff`` once, whole, from a fresh clone
     - run C20: built -1.7 to +2.1 ps off its plan (spread 3.8 ps); run M2,
       one whole ``make signoff`` from a fresh clone: SIGNOFF PASS and all 16
       own checks on both products (runs/signoff.rst)
   * - R46
     - a shorter lclk tree removes the shift lead that closes the
       pass-through's input hold
     - serious
     - the balance stage's last buffer takes the size that lands nearest the
       asked lead; each attempt's lead and its pass-through slacks at global
       route are recorded
     - lead built 28.0 to 30.1 ps against 27 ps asked (A7, A8, A13);
       C20: ``ha_in_data`` shift hold at FF +9.3 ps in the flow, the input
       hold class smaller than release 2.0's (Hold cells, runs/release_2_1.rst)
   * - R47
     - the tree stage cannot judge a trunk
     - serious
     - attempts are judged at global route with the flow's wire estimates,
       calibrated against routed layouts, and the best one is routed
     - calibration: C19 398.1 ps at global route, 394.1 ps routed; A13 328.1
       ps at global route, C20 325.8 ps routed
   * - R48
     - the insertion breakdown did not add up
     - serious
     - ``scripts/tree_segments.tcl`` takes arrivals as the skew check does and
       stops with an error where a register's segments do not add up to its
       arrival within 1 ps
     - the diagnosis table of runs/release_2_1.rst (every one of the 12,578
       registers adds up)
   * - R49
     - the release steps would fail on the committed LEF and the base digest
     - serious
     - the speed grade's LEF from the C20 layout and its final DEF digest
       (0f1ef7ea...) are committed, the digest in a tools commit of its own,
       before the record and the fresh-clone run; the integration note says
       that the LEF changed and the pins did not
     - ``rebuilt`` and the base check pass in S7 (``--record``), in the
       fresh-clone run M2 (both products at their digests) and in R3
       (``--release``): SIGNOFF PASS in each (runs/signoff.rst)
   * - R50
     - the flow and sign-off count port delays from different reference
       registers: on the speed grade's C20 layout ``phy_rx_data[384]`` shift
       hold at FF was +4.9 ps in the flow and +1.8 ps at sign-off, and
       ``ha_out_data`` setup at SS 0.0 ps in the flow and +16.1 ps at sign-off
     - serious
     - the flow holds the port delays back when it reads the constraints and
       sets them on each stage's wires and final tree: inputs from the register
       nearest each corner's mean, outputs as numbers from that register's late
       or early arrival, as sign-off counts them (``apply_port_delays``)
     - K1 (before) and K2 (after) in runs/release_2_2.rst: after the fix every
       group's hold at FF lies within 3.7 ps of sign-off's on the 1.0 GHz
       product and 2.8 ps on the speed grade, except the scan-shift
       inputs of the tree that the timers place apart (flow pessimistic, named
       there)
   * - R51
     - the 1.0 GHz product had the weaker lclk tree, 346.6 ps against 350 ps
     - serious
     - the pin's wire keeps one ``BUFx24``, moved beside the pin, and the mux
       is held in LVT
     - C21: 318.4 ps routed, 43.7 ps of skew; B1 to B3 at global route; S8
       gave SIGNOFF PASS on it
   * - R52
     - the speed grade's shift lead was set on the flow's ``ha_out_data``
       figure, and the output hold class grew to 61.7 um2 against a 25 um2
       line
     - moderate
     - the lead was chosen again at the hold stage with the corrected port
       timing, on the input and output classes: 13 ps
     - L13 to L34; C22: no output hold cell, input class 190.8 um2 (184.1 um2
       in C20); ``ha_in_data`` and ``ha_out_data`` shift hold at FF
       +17.3 and +26.7 ps at sign-off (S9)
   * - R53
     - a fixed port hold aim would grow the input hold class
     - moderate
     - no aim beyond the flow's 5 ps repair margin and the released figures;
       the correction's cost is stated by class
     - at the speed grade's hold stage, at the same 27 ps lead, the correction
       added 19.1 um2 to the input class and removed 58.5 um2 from the output
       class (runs/release_2_2.rst); port hold at FF at sign-off: 1.0 GHz
       +11.6 ps in shift and +25.4 ps in func at the least (S8), speed grade
       +2.6 ps in shift (``phy_rx_data``, under the 5 ps margin, open in runs/release_2_2.rst) and +15.3 ps in func (``ha_in_data``) at the least (S9)
