Speed grade trial placement
===========================

The trial takes both products of release 2.0 through global placement: the
1.0 GHz product ``chalcocite_fec`` in its locked outline and the 36 GT/s speed
grade ``chalcocite_fec_36g`` (lclk 888.89 ps, fclk 800 ps, 192 flits) in the
outline of Floorplan of the speed grade in the plan. Timing is ``make timing``
at SS with the scan flops, clock gates, 5% OCV and the limits' uncertainty,
with ideal clocks and placement parasitics, at 8 threads on CPUs 0 to 7. The
bar of the trial is about 5% of each period at the speed grade: lclk at least
-44 ps and fclk at least -40 ps. SRAM slacks rest on the typical-only macro
views and are estimates.

First placement
---------------

Run T1 placed the speed grade on the first RTL (commit efc68fb) with the flow
of commit 305ceb7, whose placement repaired slew and capacitance only. The
paths were those of the synthesized netlist with buffers against slew:

.. code-block:: text

   fclk  fclk ports        failing   20  worst  -101.9 ps  u_ha_pipe.first_stage[265] -> u_ha_pipe.out_data[265], 327 um, 9 buffers 495 ps
   lclk  ring read into T0 failing  449  worst  -348.9 ps  u_replay_ring.read_select[2] -> u_tx_pipe.t0_crc_partial[309], 11 buffers 624 ps
   lclk  ack loop          failing   36  worst  -262.2 ps  u_rs_decoder.syndrome_s0[7] -> u_link_rx.rx_nak_num[2], 12 buffers 513 ps
   lclk  ring write data   failing   12  worst   -67.5 ps  u_tx_ingress.read_beat[1] -> ...u_sram.u_macro/wd_in[79], 246 um, 14 buffers 490 ps

We read the structure of each path there. Two were structural and got RTL
changes that move no port-visible cycle (commits d0cef3b and e6aae8b):

- The unit buffers' read select drove 512 eight-way muxes along the ring, and
  the ring's enable and address came through the framer's slot choice from
  the staged flag and the replay timer's comparison. The written beat is now
  read one cycle early into a register beside the ring, with the selects
  copied for each 128-bit lane and taken from the slot phase, and the timer's
  limit comparison and the staged flag come from registers.
- Each bank's read select drove 512 AND gates across the ring row. The
  selects are now copied for each lane.

The rest were long only by their buffering. Run T2 (commit 7ccfe20, RTL with
both changes, the same flow) still gave -421.6 ps on lclk and -46.7 ps on fclk
for that reason, so the placement stage now repairs setup against the placed
wires (commit 896577e).

Placement with setup repair
---------------------------

Run T3 placed the changed RTL with the setup repair (the flow of commit
896577e before its schedule line) and gave -63.2 ps on lclk and +108.9 ps on
fclk. All 34 failing ends were the flit verdict into ``link_rx`` and the
monitor's verdict flags (16 cells, 604 ps of logic, crc_check 170 um from
link_rx in the strip under the ring). No receive stage may take a cycle, and
the capture registers had 35.6 ps of setup to give on their outputs and 44.4
ps of functional hold at FF on their inputs, so the skew schedule of the
speed grade plans them 35 ps late (``flow/skew_schedule_36g.tsv``), and the
placement takes planned offsets as ideal latencies. Run T4 is that flow
(commit 896577e). Run T5 is the same flow on the first RTL (the ring index
widened as in commit d5b2033), which gives the slack before the RTL changes.

.. list-table:: Speed grade, worst setup slack at SS by path (ps)
   :header-rows: 1

   * - path
     - T5, first RTL
     - T4, changed RTL
   * - ring write data into the macros
     - +100.2
     - +238.8
   * - ring address, enable
     - +118.2, +96.1
     - +134.9, +157.1
   * - ring read into T0 (estimate)
     - +39.7
     - +46.0
   * - syndrome sums
     - +40.8
     - +55.7
   * - CRC trees
     - +32.2
     - +37.1
   * - verdict into ``link_rx`` (without, with the planned 35 ps)
     - -20.8, +14.2
     - +6.9, +41.9
   * - counters' carries
     - +79.2
     - +73.8
   * - check bytes into the PHY port registers
     - +29.1
     - +28.8
   * - ``pl_tx_cfg`` into the ingress handshake
     - +39.6
     - +52.8
   * - pass-through ``first_stage`` to ``out_data``
     - +103.6
     - +109.3
   * - worst lclk, fclk (``make timing``)
     - +14.2, +91.7
     - +28.8, +108.4

The 1.0 GHz product on the changed RTL (run T6, commit 896577e) starts at
52.3% in its locked outline (10,027 um2 of cells against 10,335 um2 at 53%)
and places with +25.0 ps on lclk and +32.0 ps on fclk; its schedule plans no
offset. The first RTL on the same flow (run T7) starts at 51.9% and places
with -15.3 and -20.5 ps, on paths that the RTL changes do not touch: the lclk
reset synchronizer to ``pl_tx_ready`` across 220 um and the pass-through
across 285 um.

What the table does not settle
------------------------------

The placer's result moves with every change of its input: the verdict stage
of the same RTL and flow gave -63.2 ps in T3 and +6.9 ps in T4 without the
offset counted, and the receive logic lives in the 28 um strip under the ring
row, where its distances vary most. The ring paths are the ones that the RTL
changes settle: the write side gained 138 ps and the enable 61 ps. Setup of
the ring write data no longer needs the extra SRAM hold margin weighed
against it: the path now starts at a register beside the macros and keeps
over 200 ps, so the flow's 10 ps of extra SRAM input hold stays. Nothing past
placement was run: the hold cells, the tree's skew and the routed wires come
in the closure job, with the offsets of the skew schedule's plan.
