# Chalcocite-FEC

Chalcocite-FEC is the link layer of one socket link of a server processor. It
receives 512-bit beats from the PHY, corrects them with three interleaved
Reed-Solomon codewords over GF(2^8), checks a 64-bit CRC and delivers good
flits in order to the fabric on its own clock. It frames protocol-layer
traffic, keeps every unacknowledged flit in a 128-flit replay ring, replays
from a NAK, and moves the link between FEC and FEC-bypass on measured error
rates. A 576-bit home-agent bus passes through on the fabric clock. The block
is flat ASAP7 at 1.0 GHz with 18 SRAM macros.

![release 1.3 layout: macros outlined, cells by kind (logic green, registers blue, hold cells orange, clock yellow, spares magenta)](runs/final.png)

**Release 1.3** is commit 8d34dc1: the release 1.2 layout with a counter
clear made in metal alone. A configuration write to a counter's own address
now clears it (interface note, Counter clear). The base RTL, flow and layers
stay those of release 1.2; the RTL, model and bench changes are patches in
eco/, and the layout change is a scripted stage on the base's final database
that uses 66 of the 2,485 spare cells, moves 254 pins and routes 138 nets
again. From a fresh clone of 8d34dc1 beside the locked limits, `make signoff`
(run F14) rebuilt the base at its pinned settings to the recorded digest,
built the change on it, and gave SIGNOFF PASS for both configurations, with
every own check of each passed. `--release` on the same build gave SIGNOFF
PASS for the base (run F15) and for the change (run F16). The change's
frozen check found no cell added, removed, resized or moved and no change in
pins, outline or the M8 and M9 wiring. runs/counter_clear_eco.rst and
runs/signoff.rst record the runs.

**Release 1.2** is commit f781ac8, the base of release 1.3: release 1.1 with
2,485 spare cells in the base layers (runs F10 to F12, runs/spare_cells.rst).
Its final DEF digest, thread count, CPU set and tool versions are in
tools/base.mk. **Release 1.1** is commit 04398c1, with the same RTL and no
spares (runs F7 to F9). **Release 1.0** is commit 265eca1 (runs F5 and F6).
Each stays buildable at its commit.

## Targets and results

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
| change in metal only: no slack more than 5 ps below release 1.2 | every slack within 0.1 ps of the base; new paths +73.3 ps setup SS, +60.7 ps hold FF | sign-off frozen and slack, eco/final.tcl |
| spare cells left after the change | 2,419 (AND2 158, BUFx4 149, NAND2 134, DFFHQNx1 134, NOR2 157, INV 278, OR2 140, 141 of each other kind) | runs/counter_clear_eco.rst |
| about 50,000 cells | planned 62,121 (the synthesized count of the change); 80,619 and 2,485 spares in the final layout | sign-off size |
| bench coverage, mutants | lines 100%, branches 99.2%; default draw 30 of 30 and 20 of 20; draws 0 to 11 of the change 357 of 360 and 230 of 240 | sign-off coverage, mutants, runs/mutant_draws.rst |
| DRC, LVS, routing | no marker beyond the kit's stock classes in the default draw of 100 windows; metal and vias traced to every pin with no open or short (the kit has no LVS deck, so no device is extracted); no router violation | sign-off drc, lvs, routing |
| timing models against flat timing, within 2 ps | worst +1.02 ps SS, +0.83 ps FF over 3,279 ports, the same on the base (F14) and on the change (F14's build) | `make check-views`, `make eco-check-views` |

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
pin order and the skew schedule with the routed arrivals into `build/views/`.
The LEF and the pin order are committed in views/, and sign-off holds them
equal to the ones just built. doc/integration.rst gives the top-level owner
the clocks, port budgets, resets, pins, power, routing over the block, scan
and known limits; views/README.rst says how each view was made and checked.
The views of release 1.3 are built the same way from the changed layout by
`make eco-views` into `build/eco/views/`; its LEF is committed in views/eco/,
and its pin order is that of the base.

## What is closed and what is open

Closed: the specification (doc/plan.rst with its floorplan, clocking and spare
cells, doc/interface.rst with the counter clear), the review table
(doc/design_review.rst), the protocol models (`make model`), the RTL, the
testbench (12 runs) and its weaknesses (doc/verification.rst), the flow to GDS
with its ECO stage on extracted wires, the fixed outline, the scan chains
stitched again along the clock tree, the hold repair of release 1.1
(runs/hold_repair.rst), the spare cells of release 1.2 with their record and
check (runs/spare_cells.rst), the pinned base build (tools/base.mk), the
counter clear of release 1.3 in metal with its patches, plan, routing, own
configuration and own checks (runs/counter_clear_eco.rst), the skew schedule,
the hand-off views and their model check (for the change's views since
commit 45966a6), and the own checks (floorplan, scan shift on both final
netlists, four-state reset on both RTLs, skew, hold-cell
and SLVT shares, spares, base digest, counter clear from saturation).

Open, none of which misses a target:

- Mutants of the sign-off draws that the bench does not kill are argued in
  doc/verification.rst (Known weaknesses) with the input each would need:
  counter bits that need 2^21 to 2^32 events (the clear from the top is
  tested outside the sign-off command by `make counter-clear`), read-side
  halt rules and resets that show only after a reset shorter than the
  32-cycle minimum, two link rules that no legal far end can show (5/98,
  9/107 and 10/107, now with far-end resets during the INIT exchange in the
  bench), a reset value that no legal input shows, and an idle macro read.
  Draw 12 mutant 104, one of the two draws held out of the bench change, is
  told apart by two 32-cycle `frst_n` pulses one or two cycles apart, which
  the interface note does not rule out; it is listed, with no test yet. Its
  mirror on the change's draws, 6/102, may be told apart by two close
  `lrst_n` pulses, which were not run.
- Two classes of hold cells stay above the lines that the plan gave them,
  while the total is within its 4.5% target: the input ports hold 252.6 um2
  against 130 and the output ports 63.5 um2 against 25 (runs/hold_repair.rst,
  R23).
- DRC has judged the default draw of 100 windows on the release 1.2 and 1.3
  layouts; draws 1 to 13 judged 321 of the 496 windows on the release 1.0
  layout (runs/signoff.rst, DRC on other windows).
- The command's `rtl` check rests 209 of its 45,507 compare points (the CRC
  state) on random cycles for the base, and 200 of 45,528 for the change.
  `equiv` proves each layout against its synthesized netlist in full.
- No sign-off item is pending.

## Using the repository

- `PRODUCT` picks the product that a target builds: `chalcocite_fec` (the
  default) or the speed grade `chalcocite_fec_36g`. Its design description,
  sign-off configuration, constraints (`constraints/PRODUCT.sdc` ahead of
  `constraints/func.sdc`) and floorplan settings (`flow/products/PRODUCT.tcl`)
  go with it, and its results go to `build/PRODUCT/`.
- `make ci` is the test command; `.ci/run` calls it on a clean checkout. It
  runs both products side by side on CPUs 0 to 7 and 8 to 14. For each it
  runs the sign-off checks lock, design, bench, mutants and coverage,
  synthesis through placement with the placed timing in both modes and the
  floorplan check, equivalence of the placed netlist to the RTL, the early
  sign-off on the placed layout, and the scan-shift and reset checks with
  their bad inputs (17 minutes from a clean clone of commit 7ccfe20, 645 s for
  the 1.0 GHz product and 1,016 s for the speed grade).
- `make bench`, `make place`, `make timing`, `make final`, `make views`,
  `make picture` and `make model` run single steps. `make signoff` rebuilds
  everything from the sources, builds the views and pictures, and runs the
  sign-off command and every own check with its bad input.
- The counter clear of release 1.3 is made in metal on the frozen release 1.2
  layout, so its RTL, model and bench changes are patches in eco/.
  `make eco-copy` applies them to a copy in `build/eco/src`, `make eco-bench`
  runs the sign-off checks lock, design and bench on it, and `make
  counter-clear`, `make counter-clear-case` and `make eco-config-case` are its
  own checks with their bad inputs (Verification, Counter clear (release 1.3)).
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
| eco/ | patches of the counter clear of release 1.3 and their make include |
| views/ | committed LEF abstract and pin order |
| doc/ | plan, interface, integration, verification, design review, skew schedule |
| runs/ | run table, run records, layout and density pictures |
