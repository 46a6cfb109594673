# Chalcocite-FEC

Chalcocite-FEC is the link layer of one socket link of a server processor. It
receives 512-bit beats from the PHY, corrects them with three interleaved
Reed-Solomon codewords over GF(2^8), checks a 64-bit CRC and delivers good
flits in order to the fabric on its own clock. It frames protocol-layer
traffic, keeps every unacknowledged flit in a 128-flit replay ring, replays
from a NAK, and moves the link between FEC and FEC-bypass on measured error
rates. A 576-bit home-agent bus passes through on the fabric clock. The block
is flat ASAP7 at 1.0 GHz with 18 SRAM macros.

![release 1.0 layout: macros outlined, cells by kind (logic green, registers blue, hold cells orange, clock yellow)](runs/final.png)

**Release 1.0** is commit 265eca1, with the RTL of commit a1c6aed. From a
fresh clone of that commit, `make signoff` (run F5) rebuilt synthesis, the
layout and the hand-off views and ended SIGNOFF PASS; every own check
passed. `signoff run signoff/chalcocite_fec.toml --release` on the same build
(run F6) ended SIGNOFF PASS with nothing open. Both are recorded in runs/signoff.rst.

Since release 1.0 only the testbench, the specification's wording and the
records changed; the RTL and the layout are those of release 1.0. The bench
figures below come from run B1 on commit 0faa692 (runs/signoff.rst).

## Targets and results

Figures come from run F5 on the release 1.0 layout unless a row says
otherwise. Slack and power through the SRAMs rest on their typical-only views
and are estimates.

| target (specification) | measured | source |
|---|---|---|
| one flit every 4 lclk cycles each way, both modes | 4.0 cycles | bench `workload`, sign-off goals |
| ack latency at most 10 cycles (7 in bypass) | 7 (6) | bench `latency`, sign-off goals |
| NAK to replay at most 11 cycles (8 in bypass) | 8 (7) | bench `latency`, sign-off goals |
| setup at SS, 0.63 V, 100 C, 5% OCV | +36.2 ps lclk, +45.7 ps fclk (func); +168.0 ps (shift) | sign-off slack |
| hold at SS and FF | +53.2 ps SS, +14.6 ps FF (func); +49.4 ps SS, +11.2 ps FF (shift) | sign-off slack |
| die at most 48,400 um2, width over height 1.9 to 2.1 | 308.7 x 156.6 um = 48,345 um2, 1.971 | sign-off goals |
| 52% starting utilization, 2:1 core | core 304.4 x 152.3 um, 52.0% at the floorplan, 56.9% after placement | floorplan log, `make check-floorplan` |
| SLVT at most 32% of cells | 0.62% (569 of 91,495) | scripts/slvt_share.py |
| lclk insertion at most 350 ps | 327.9 ps mean on the extracted wires, SS | scripts/check_skew.tcl |
| lclk skew at most 80 ps outside the offsets | 26.7 ps; the schedule holds no offset | scripts/check_skew.tcl, doc/skew_schedule.rst |
| port registers within 5% of the period of the clock's mean | 14.0 ps lclk, 8.8 ps fclk at SS | sign-off clocks |
| hold cells under 10% of cell area | 8.55% (16,588 cells, 1,147.2 of 13,413.3 um2) | scripts/hold_share.py, runs/hold_repair.rst |
| static IR drop at most 3% | VDD 2.08%, VSS 1.74% | sign-off ir |
| about 50,000 cells | planned 62,570 (the synthesized count, doc/plan.rst, Size); 91,495 in the final layout | sign-off size |
| cell count bar of the sign-off command | 62,468 counted against 150,000 (1.5 times the locked 100,000) | sign-off size |
| bench coverage, mutants | lines 100%, branches 99.2%; default draw 30 of 30 and 20 of 20; draws 1 to 9 297 of 300 and 192 of 200 (run B1, runs/mutant_draws.rst) | sign-off coverage, mutants |
| DRC, LVS, routing | no marker beyond the kit's stock classes in the default draw of 100 windows (F5) and in draws 1 to 13, which judged 321 of the 496 windows; metal and vias traced to every pin with no open or short (the kit has no LVS deck, so no device is extracted); no router violation | sign-off drc, lvs, routing |
| timing models against flat timing, within 2 ps | worst +0.93 ps SS, +0.50 ps FF over 3,279 ports | `make check-views` |

Power on the workload at TT is 199.5 mW, of which 129.2 mW are the macros'
fixed 3 mW each at the specification's rate.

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
the fixed outline, the skew schedule, the hand-off views and their model
check, and the own checks (floorplan, scan shift on the final netlist,
four-state reset, skew, hold-cell and SLVT shares).

Open, none of which misses a target:

- Eleven mutants of the sign-off draws 1 to 9 survive the bench, each argued
  in doc/verification.rst (Known weaknesses) with the input it would need:
  counter bits that need 2^21 to 2^32 events, read-side halt rules and a
  receive-front reset that show only after a reset shorter than the 32-cycle
  minimum, two link rules that need a far end breaking the INIT exchange, and
  an idle macro read that changes no port.
- The flow's hold repair loads both corners and so picks one reference
  register for the port budgets, which at FF sits about 48 ps later than the
  one sign-off picks. Output ports such as `ha_out_data` carry delay cells
  that sign-off does not need (runs/signoff.rst, The fclk path to
  `ha_out_data`).
- DRC has judged 321 of the 496 windows over the command's draws 1 to 13;
  most of the rest lie over the macro row, which the draws seldom pick
  (runs/signoff.rst, DRC on other windows).
- The command's `rtl` check rests 192 of its 45,507 compare points (the CRC
  state) on random cycles. `make equivalence` proves the placed netlist, and
  the same job the synthesized one, equal to the RTL at every output and
  macro pin, with registers left unpaired (runs/signoff.rst).
- No sign-off item is pending.

## Using the repository

- `make ci` is the test command; `.ci/run` calls it on a clean checkout. It
  runs the sign-off checks lock, design, bench, mutants and coverage,
  synthesis through placement with the floorplan check, equivalence of the
  placed netlist to the RTL, the early sign-off on the placed layout, and the
  scan-shift and reset checks with their bad inputs (625 s on a clean clone of commit d512cfc, with an empty HOME).
- `make bench`, `make place`, `make final`, `make views`, `make picture` and
  `make model` run single steps. `make signoff` rebuilds everything from the
  sources, builds the views and pictures, and runs the sign-off command and
  every own check with its bad input. Results go to `build/`.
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
| signoff/ | sign-off configuration, locked limits |
| views/ | committed LEF abstract and pin order |
| doc/ | plan, interface, integration, verification, design review, skew schedule |
| runs/ | run table, run records, layout and density pictures |
