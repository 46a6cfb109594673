# Chalcocite-FEC

Chalcocite-FEC is the link layer of one socket link of a server processor. It
receives 512-bit beats from the PHY, corrects them with three interleaved
Reed-Solomon codewords over GF(2^8), checks a 64-bit CRC and delivers good
flits in order to the fabric on its own clock. It frames protocol-layer
traffic, keeps every unacknowledged flit in a 128-flit replay ring, replays
from a NAK, and moves the link between FEC and FEC-bypass on measured error
rates. A 576-bit home-agent bus passes through on the fabric clock. The block
is flat ASAP7 at 1.0 GHz with 18 SRAM macros.

![release 1.1 layout: macros outlined, cells by kind (logic green, registers blue, hold cells orange, clock yellow)](runs/final.png)

**Release 1.1** is commit 04398c1, with the RTL of commit
a1c6aed and the outline, macros and limits of release 1.0, and a flow that
takes out most of the hold cells (3.86% of the standard-cell area where
release 1.0 had 8.55%). `signoff run signoff/chalcocite_fec.toml --record`
(run F7) judged the layout first and wrote runs/signoff.csv. From a fresh
clone of 04398c1, `make signoff` (run F8) rebuilt synthesis, the layout and
the views, ended SIGNOFF PASS, and every own check passed; `--release` on the
same build (run F9) ended SIGNOFF PASS with nothing open. runs/signoff.rst and
runs/hold_repair.rst record them.

**Release 1.0** (previous) is commit 265eca1, with the same RTL. From a fresh
clone of that commit, `make signoff` (run F5) and `--release` (run F6) ended
SIGNOFF PASS with nothing open. It stays buildable at its commit.

## Targets and results

Figures come from run F7 on the release 1.1 layout, which F8 and F9 repeated,
unless a row says otherwise; the bench figures are those of run B1 on commit 0faa692, which F7
repeated. Slack and power through the SRAMs rest on their typical-only views
and are estimates.

| target (specification) | measured | source |
|---|---|---|
| one flit every 4 lclk cycles each way, both modes | 4.0 cycles | bench `workload`, sign-off goals |
| ack latency at most 10 cycles (7 in bypass) | 7 (6) | bench `latency`, sign-off goals |
| NAK to replay at most 11 cycles (8 in bypass) | 8 (7) | bench `latency`, sign-off goals |
| setup at SS, 0.63 V, 100 C, 5% OCV | +25.3 ps lclk, +63.0 ps fclk (func); +96.1 ps (shift) | sign-off slack |
| hold at SS and FF | +33.6 ps SS, +8.4 ps FF (func and shift) | sign-off slack |
| die at most 48,400 um2, width over height 1.9 to 2.1 | 308.7 x 156.6 um = 48,345 um2, 1.971 | sign-off goals |
| 52% starting utilization, 2:1 core | core 304.4 x 152.3 um, 52.0% at the floorplan, 56.9% after placement | floorplan log, `make check-floorplan` |
| SLVT at most 32% of cells | 0.70% (569 of 81,481) | scripts/slvt_share.py |
| lclk insertion at most 350 ps | 329.6 ps mean on the extracted wires, SS | scripts/check_skew.tcl |
| lclk skew at most 80 ps outside the offsets | 28.9 ps; the schedule holds no offset | scripts/check_skew.tcl, doc/skew_schedule.rst |
| port registers within 5% of the period of the clock's mean | 15.3 ps lclk, 7.8 ps fclk at SS | sign-off clocks |
| hold cells under 10% of cell area (release 1.1 target at most 4.5%) | 3.86% (5,944 cells, 492.7 of 12,754.4 um2); 8.55% in release 1.0 | scripts/hold_share.py, runs/hold_repair.rst |
| static IR drop at most 3% | VDD 2.08%, VSS 1.74% | sign-off ir |
| about 50,000 cells | planned 62,570 (the synthesized count, doc/plan.rst, Size); 81,481 in the final layout | sign-off size |
| cell count bar of the sign-off command | 62,468 counted against 150,000 (1.5 times the locked 100,000) | sign-off size |
| bench coverage, mutants | lines 100%, branches 99.2%; default draw 30 of 30 and 20 of 20; draws 1 to 9 297 of 300 and 192 of 200 (run B1); draws 10 and 11 59 of 60 and 37 of 40 (runs/mutant_draws.rst) | sign-off coverage, mutants |
| DRC, LVS, routing | no marker beyond the kit's stock classes in the default draw of 100 windows (F7); draws 1 to 13 on the release 1.0 layout judged 321 of the 496 windows; metal and vias traced to every pin with no open or short (the kit has no LVS deck, so no device is extracted); no router violation | sign-off drc, lvs, routing |
| timing models against flat timing, within 2 ps | worst +0.93 ps SS, +0.52 ps FF over 3,279 ports | `make check-views` |

Hold cells by cause on the routed layout (`scripts/hold_causes.py`):

| cause | release 1.0 (F5) | release 1.1 (F7) |
|---|---|---|
| scan links | 8,725 cells, 512.0 um2 | 5 cells, 0.4 um2 |
| input ports (`phy_rx_data`, `pl_tx_data`) | 3,163, 271.8 | 3,021, 251.5 |
| output ports (`ha_out_data`, `fab_rx_data`) | 1,555, 135.8 | 1,179, 95.4 |
| other (1,323 and 1,171 of them `ha_in_data` into `u_ha_pipe.first_stage`) | 2,403, 180.8 | 1,368, 119.0 |
| SRAM inputs | 742, 46.8 | 371, 26.3 |
| all | 16,588, 1,147.2 (8.55%) | 5,944, 492.7 (3.86%) |

Power on the workload at TT is 198.9 mW (199.5 mW in release 1.0), of which
129.3 mW are the macros' fixed 3 mW each at the specification's rate.

## Hand-off

`make views` writes the GDS, the LEF abstract, Liberty models at SS and FF,
the final netlist, the SPEF, plain SDC for the `func` and `shift` modes, the
pin order and the skew schedule with the routed arrivals into `build/views/`.
The LEF and the pin order are committed in views/, and sign-off holds them
equal to the ones just built. doc/integration.rst gives the top-level owner
the clocks, port budgets, resets, pins, power, routing over the block, scan
and known limits; views/README.rst says how each view was made and checked.

## What is closed and what is open

Closed: the specification (doc/plan.rst with its floorplan and clocking,
doc/interface.rst), the review table (doc/design_review.rst), the protocol
models (`make model`), the RTL, the testbench (12 runs) and its weaknesses
(doc/verification.rst), the flow to GDS with its ECO stage on extracted wires,
the fixed outline, the scan chains stitched again along the clock tree, the
hold repair of release 1.1 (runs/hold_repair.rst), the skew schedule, the
hand-off views and their model check, and the own checks (floorplan, scan shift on the final netlist,
four-state reset, skew, hold-cell and SLVT shares).

Open, none of which misses a target:

- Fifteen mutants of the sign-off draws 1 to 10 survive the bench, each
  argued in doc/verification.rst (Known weaknesses) with the input it would
  need: counter bits that need 2^21 to 2^32 events or a preset near the top,
  read-side halt rules and a receive-front reset that show only after a reset
  shorter than the 32-cycle minimum, link rules that need a far end breaking
  the INIT exchange, a reset value that no legal input shows, and an idle
  macro read that changes no port. The bench is locked for release 1.1, so
  they open the next bench change.
- Two classes of hold cells stay above the lines that the plan gave them,
  while the total is within its 4.5% target: the input ports hold 251.5 um2
  against 130 and the output ports 95.4 um2 against 25. The input cells are
  on the lclk inputs `phy_rx_data` and `pl_tx_data`, where an early offset is
  ruled out (doc/design_review.rst, R23); the planned early offset on the
  `ha_in_data` registers was tried at one and two tree levels, freed 37 and
  176 of 1,204 cells, and was not built (runs/hold_repair.rst).
- DRC has judged 321 of the 496 windows over the command's draws 1 to 13 on
  the release 1.0 layout, and the default draw on the release 1.1 layout;
  most of the windows never judged lie over the macro row (runs/signoff.rst,
  DRC on other windows).
- The command's `rtl` check rests 191 of its 45,507 compare points (the CRC
  state) on random cycles (192 in release 1.0). `make equivalence` proves the
  placed netlist, and the same job the synthesized one, equal to the RTL at
  every output and macro pin, with registers left unpaired (runs/signoff.rst).
- No sign-off item is pending.

## Using the repository

- `make ci` is the test command; `.ci/run` calls it on a clean checkout. It
  runs the sign-off checks lock, design, bench, mutants and coverage,
  synthesis through placement with the floorplan check, equivalence of the
  placed netlist to the RTL, the early sign-off on the placed layout, and the
  scan-shift and reset checks with their bad inputs (570 s on a clean clone of commit 04398c1 with an empty HOME, pinned to seven cores with four flow threads beside another run).
- `make bench`, `make place`, `make final`, `make views`, `make picture` and
  `make model` run single steps. `make signoff` rebuilds everything from the
  sources, builds the views and pictures, and runs the sign-off command and
  every own check with its bad input. Results go to `build/`.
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
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | layout stages in OpenROAD Tcl, view scripts, pictures |
| tools/ | tool-specific scripts and make include |
| scripts/ | own checks |
| tests/ | own checks' testbenches and bad inputs |
| signoff/ | sign-off configurations, locked limits |
| eco/ | patches of the counter clear of release 1.3 and their make include |
| views/ | committed LEF abstract and pin order |
| doc/ | plan, interface, integration, verification, design review, skew schedule |
| runs/ | run table, run records, layout and density pictures |
