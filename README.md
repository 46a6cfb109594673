# Chalcocite-FEC

Chalcocite-FEC is the link layer of one socket link of a server processor. It
receives 512-bit beats from the PHY, corrects them with three interleaved
Reed-Solomon codewords over GF(2^8), checks a 64-bit CRC and delivers good
flits in order to the fabric on its own clock. It frames protocol-layer
traffic, keeps every unacknowledged flit in a replay ring, replays from a NAK,
and moves the link between FEC and FEC-bypass on measured error rates. A
576-bit home-agent bus passes through on the fabric clock. The block is flat
ASAP7 with 18 SRAM macros at 1.0 GHz (`chalcocite_fec`, 128-flit ring), and a
second product of the same RTL, the 36 GT/s speed grade `chalcocite_fec_36g`
(lclk 1.125 GHz, fclk 1.25 GHz, 192-flit ring, 22 macros), is on its way.

![release 1.3 layout: macros outlined, cells by kind (logic green, registers blue, hold cells orange, clock yellow, spares magenta)](runs/final.png)

**Release 1.3 is the signed-off design** and stays so until release 2.0. It
is commit 8d34dc1: the release 1.2 layout with a counter clear made in metal
alone (runs F13 to F16, SIGNOFF PASS for the base and the change, clean `make
signoff` and `--release`; runs/counter_clear_eco.rst). The targets table
below is that of release 1.3. Releases 1.2 (f781ac8), 1.1 (04398c1) and 1.0
(265eca1) stay buildable at their commits.

**Main holds the trial of release 2.0**, both products of one RTL through
global placement, and is not signed off. The counter clear is now part of the
RTL, model and bench. `SPEED_GRADE_36G` selects the speed grade's ring depth
and top module, and nothing else differs (interface note, Products). The bench
runs both products, with the ring full and its replay at each depth, the ring
index wrap with a replay across it, and close pairs of reset pulses. The ring's
write side was retimed and its read selects copied for each lane, with no
port-visible cycle moved, and the placement stage now repairs setup and takes
the skew schedule's planned offsets (runs/speed_grade_trial.rst).

## Release 2.0 trial: figures of main

Placed timing is at SS with scan flops, clock gates, OCV and uncertainty, with
ideal clocks (`make timing`, runs T4 and T6 of commit 896577e, 8 threads).
Slacks through the SRAMs rest on their typical-only views and are estimates.

| item | `chalcocite_fec` | `chalcocite_fec_36g` |
|---|---|---|
| synthesized cells, registers | 63,578, 14,365 | 64,227, 14,373 |
| outline | locked: core 304.4 x 152.3 um, die 308.7 x 156.6 um | core 338.4 x 169.3 um, die 342.7 x 173.6 um (1.97), derived at 52% from the first netlist, not yet locked |
| starting utilization (limit a point above 52%) | 52.3% | 52.3% |
| placed setup, lclk and fclk (trial bar at the speed grade: -44 and -40 ps) | +25.0 ps, +32.0 ps | +28.8 ps, +108.4 ps, with the verdict capture planned 35 ps late |
| placed setup before the RTL changes, same flow (runs T7, T5) | -15.3 ps, -20.5 ps | +14.2 ps, +91.7 ps |
| bench (lock, design, bench) | 17 of 17; latencies 7, 6, 8, 7 cycles; 4 cycles a flit | 17 of 17; the same figures |
| floorplan and scan checks, equivalence, early sign-off (CI of commit 682a0be) | pass, EQUIVALENT, PARTIAL with placement, constrained, exceptions and sdc passed | the same |
| bench coverage (CI of commit 682a0be) | lines 100% (631 of 631), branches 99.3% (270 of 272, the counters' saturation arms) | the same |
| mutant draws 0 to 11 (every draw passes its bars) | 357 of 360, 230 of 240 in control logic | 356 of 360, 230 of 240; no survivor in the 192-flit logic |

## Release 1.3 targets and results

Figures are those of the release 1.3 layout as run F14 judged it, which are
also those of run F13 (`--record` on the change), unless a row says
otherwise. The bench figures are those of the changed bench in F14. Slack
and power through the SRAMs rest on their typical-only views and are
estimates. The project's own counts leave the 2,485 spare cells out, the 66
that the change uses included; counting those would only lower the shares.

| target (specification) | measured | source |
|---|---|---|
| one flit every 4 lclk cycles each way, both modes | 4.0 cycles | bench `workload`, sign-off goals |
| ack latency at most 10 cycles (7 in bypass) | 7 (6) | bench `latency`, sign-off goals |
| NAK to replay at most 11 cycles (8 in bypass) | 8 (7) | bench `latency`, sign-off goals |
| setup at SS, 0.63 V, 100 C, 5% OCV | +49.5 ps lclk (SRAM write data, estimate), +76.0 ps fclk (func); +289.2 ps (shift) | sign-off slack |
| hold at SS and FF | +31.4 ps SS, +8.3 ps FF (func and shift) | sign-off slack |
| die at most 48,400 um2, width over height 1.9 to 2.1 | 308.7 x 156.6 um = 48,345 um2, 1.971 | sign-off goals |
| 52% starting utilization, 2:1 core | core 304.4 x 152.3 um, 52.0% at the floorplan, 58.8% after routing with the spares | floorplan log, sign-off placement |
| SLVT at most 32% of cells | 0.72% (583 of 80,619) | scripts/slvt_share.py |
| lclk insertion at most 350 ps | 326.1 ps mean on the extracted wires of the base, SS; 327.2 ps in the sign-off clocks of the change (327.1 base) | scripts/check_skew.tcl, sign-off clocks |
| lclk skew at most 80 ps outside the offsets | 37.2 ps on the base; the schedule holds no offset, and the change adds 7 flops to 4 existing leaves | scripts/check_skew.tcl, doc/skew_schedule.rst |
| port registers within 5% of the period of the clock's mean | 16.6 ps at SS, worst of both clocks | sign-off clocks |
| hold cells under 10% of cell area (release target at most 4.5%) | 3.77% (6,013 cells, 478.3 of 12,678.5 um2); the change adds none | scripts/hold_share.py |
| static IR drop at most 3% | 2.08% | sign-off ir |
| change in metal only: no slack more than 5 ps below release 1.2 | every slack within 0.1 ps of the base; new paths +73.3 ps setup SS, +60.7 ps hold FF | sign-off frozen and slack, eco/final.tcl at 8d34dc1 |
| spare cells left after the change | 2,419 (AND2 158, BUFx4 149, NAND2 134, DFFHQNx1 134, NOR2 157, INV 278, OR2 140, 141 of each other kind) | runs/counter_clear_eco.rst |
| about 50,000 cells | planned 62,121 (the synthesized count of the change); 80,619 and 2,485 spares in the final layout | sign-off size |
| bench coverage, mutants | lines 100%, branches 99.2%; default draw 30 of 30 and 20 of 20; draws 0 to 11 of the change 357 of 360 and 230 of 240 | sign-off coverage, mutants, runs/mutant_draws.rst |
| DRC, LVS, routing | no marker beyond the kit's stock classes in the default draw of 100 windows; metal and vias traced to every pin with no open or short (the kit has no LVS deck, so no device is extracted); no router violation | sign-off drc, lvs, routing |
| timing models against flat timing, within 2 ps | worst +1.02 ps SS, +0.83 ps FF over 3,279 ports, the same on the base (F14) and on the change (F14's build) | `make check-views`, `make eco-check-views` at 8d34dc1 |

Hold cells by cause on the routed layout (`scripts/hold_causes.py`; the
change adds none):

| cause | release 1.0 (F5) | release 1.1 (F7) | releases 1.2 and 1.3 (F10, F14) |
|---|---|---|---|
| scan links | 8,725 cells, 512.0 um2 | 5 cells, 0.4 um2 | 5 cells, 0.4 um2 |
| input ports (`phy_rx_data`, `pl_tx_data`) | 3,163, 271.8 | 3,021, 251.5 | 3,081, 252.6 |
| output ports (`ha_out_data`, `fab_rx_data`) | 1,555, 135.8 | 1,179, 95.4 | 854, 63.5 |
| other (most of them `ha_in_data` into `u_ha_pipe.first_stage`) | 2,403, 180.8 | 1,368, 119.0 | 1,572, 127.6 |
| SRAM inputs | 742, 46.8 | 371, 26.3 | 501, 34.3 |
| all | 16,588, 1,147.2 (8.55%) | 5,944, 492.7 (3.86%) | 6,013, 478.3 (3.77%) |

Power on the workload at TT is 198.8 mW in releases 1.2 and 1.3 (198.9 mW in
release 1.1), of which 129.3 mW are the macros' fixed 3 mW each at the
specification's rate.

## Hand-off

`make views` writes the GDS, the LEF abstract, Liberty models at SS and FF,
the final netlist, the SPEF, plain SDC for the `func` and `shift` modes, the
pin order and the skew schedule with the routed arrivals into the product's
`build/PRODUCT/views/`.
The LEF and the pin order are committed in views/, and sign-off holds them
equal to the ones just built. doc/integration.rst gives the top-level owner
the clocks, port budgets, resets, pins, power, routing over the block, scan
and known limits; views/README.rst says how each view was made and checked.
The views of release 1.3 were built the same way from the changed layout at
its commit. Release 2.0 builds the views of each product into
`build/PRODUCT/views/`; no layout of it has been routed yet.

## What is closed and what is open

Release 1.3 closed every target of the specification (table above). On main,
for release 2.0:

Closed in the trial: the specification of both products (doc/plan.rst,
Speed grade, with the speed grade's floorplan; doc/interface.rst, Products),
the review rows R33 to R37 (doc/design_review.rst), one RTL for both products
with the counter clear, the bench for both products (doc/verification.rst,
Both products), the flow of both products through global placement with the
floorplan, scan and equivalence checks and the early sign-off, the speed
grade's placed timing within its bar, and CI for both products.

Open:

- Clock trees, routing, views, the built skew schedule and sign-off of both
  products belong to the closure job. `make signoff` has not been run on
  release 2.0, and the speed grade's sign-off configuration has no
  `[[rebuilt]]` views yet.
- The speed grade's outline is a constant of its settings, derived from its
  first netlist; its area joins the locked limits at the RTL freeze. Its
  netlist starts at 52.3% (runs/speed_grade_trial.rst).
- The receive logic of the speed grade stands in a 28 um strip under the ring
  row, and its placed slack moves by up to 70 ps from one placement to the
  next (runs T3 and T4). The verdict stage closes at placement only with the
  planned 35 ps late offset on its capture registers, which the closure job
  must build and check within 15 ps.
- The power grid's estimate at the speed grade's macro power is 3.0% with the
  M9 pitch at its bound; sign-off IR drop decides after routing.
- Mutant survivors that no legal input shows are argued in
  doc/verification.rst (Known weaknesses, Mutant draws of release 2.0).
  The read-side halt mutants of the receive buffer (draw 6 mutant 102 and its
  relatives) survive both products.
- The own simulations (scan shift, four-state reset, counter clear) clock
  both products at the 1.0 GHz periods; they are zero-delay runs, so only
  the ratio of the clocks differs from the speed grade.
- DRC has judged the default draw of 100 windows on the release 1.2 and 1.3
  layouts; draws 1 to 13 judged 321 of the 496 windows on the release 1.0
  layout (runs/signoff.rst, DRC on other windows).
- No sign-off item is pending.

## Using the repository

- `PRODUCT` picks the product that a target builds: `chalcocite_fec` (the
  default) or the speed grade `chalcocite_fec_36g`. Its design description,
  sign-off configuration, constraints (`constraints/PRODUCT.sdc` ahead of
  `constraints/func.sdc`) and floorplan settings (`flow/products/PRODUCT.tcl`)
  go with it, and its results go to `build/PRODUCT/`.
- `make ci` is the test command; `.ci/run` calls it on a clean checkout. It
  runs both products side by side on CPUs 0 to 7 and 7 to 14, 8 threads each. For each it
  runs the sign-off checks lock, design, bench, mutants and coverage,
  synthesis through placement with the placed timing in both modes and the
  floorplan check, equivalence of the placed netlist to the RTL, the early
  sign-off on the placed layout, and the scan-shift and reset checks with
  their bad inputs, and the counter clear simulation with its case (616 s from
  a clean clone of commit 682a0be with an empty HOME, both products passed;
  the placed figures came out as in runs T4 and T6).
- `make bench`, `make place`, `make timing`, `make final`, `make views`,
  `make picture` and `make model` run single steps. `make signoff` rebuilds
  everything from the sources, builds the views and pictures, and runs the
  sign-off command and every own check with its bad input.
- `make counter-clear` runs the counter saturation and clear simulation on
  the RTL of the checkout, and `make counter-clear-case` runs it on a copy
  without the clear, on which it must fail (Verification, Counter clear).
- The sign-off command `signoff` is a required tool; only its SIGNOFF PASS
  counts as signed off. Synthesis, layout, simulation and equivalence tools,
  their versions and which runs each step are in tools/README.rst.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| model/ | reference model, macro models, Murphi protocol models |
| constraints/ | SDC for the `func` and `shift` modes, and each product's periods and bounds |
| flow/ | layout stages in OpenROAD Tcl, each product's floorplan settings, view scripts, pictures |
| tools/ | tool-specific scripts and make include |
| scripts/ | own checks |
| tests/ | own checks' testbenches and bad inputs |
| signoff/ | sign-off configurations, locked limits |
| views/ | committed LEF abstract and pin order |
| doc/ | plan, interface, integration, verification, design review, skew schedule |
| runs/ | run table, run records, layout and density pictures |
