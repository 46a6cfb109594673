# Chalcocite-FEC

Chalcocite-FEC is the link layer of one socket link of a server processor. It
receives 512-bit beats from the PHY, corrects them with three interleaved
Reed-Solomon codewords over GF(2^8), checks a 64-bit CRC and delivers good
flits in order to the fabric on its own clock. It frames protocol-layer
traffic, keeps every unacknowledged flit in a replay ring, replays from a NAK,
and moves the link between FEC and FEC-bypass on measured error rates. A
576-bit home-agent bus passes through on the fabric clock. Release 2.3 is two
products of one RTL in ASAP7, flat: `chalcocite_fec` at 1.0 GHz with a
128-flit ring in 18 SRAM macros, and the 36 GT/s speed grade
`chalcocite_fec_36g` (lclk 1.125 GHz, fclk 1.25 GHz) with a 192-flit ring in
22 macros.

| `chalcocite_fec` | `chalcocite_fec_36g` |
|---|---|
| ![1.0 GHz product, routed: macros outlined, cells by kind (logic green, registers blue, hold cells orange, clock yellow, spares magenta)](runs/chalcocite_fec_final.png) | ![speed grade, routed, same colours](runs/chalcocite_fec_36g_final.png) |

**Status on main: release 2.3 of both products, signed off.** Release 2.3
mends the transmit header: announce and `bypass_sequence` now follow the two
votes of the header's own cycle, so a header never announces bypass beside
an FEC vote (runs/release_2_3.rst). Both products were laid out again from
the new netlist, with four fixes of the flow that the new placements exposed.
Outline, macros, pins and pin order are those of release 2.0. The figures
come from the C25 (1.0 GHz) and C28 (speed grade) layouts, built with the
flow of commit 7073607 at 8 threads (final DEFs df188b71... and 27d74527...,
recorded in tools/base.mk), and from sign-off runs S10 and S11 on them with
`--record`, which gave SIGNOFF PASS on both. One whole `make signoff` call
from a fresh clone of 881e2a9 (run M4) rebuilt both products to their
recorded digests and gave SIGNOFF PASS and every own check on both, so
release 2.3 is signed off against every target. `--release` gave SIGNOFF
PASS on the 1.0 GHz product (R6); on the speed grade it has not been run
yet. Release 2.2 builds at commit 3e92f56, release 2.1 at ff0a906, release
2.0 at e5175f1 and release 1.3, the metal-only change whose scripts left the
tree with release 2.0, at 8d34dc1.

## Targets and results

Sign-off figures come from runs S10 (1.0 GHz) and S11 (speed grade); the
rest come from the own checks on the C25 and C28 layouts. Slack and power
through the SRAMs rest on their typical-only views and are estimates. The own
counts leave the spare cells out.

| target (specification) | `chalcocite_fec` | `chalcocite_fec_36g` | source |
|---|---|---|---|
| one flit every 4 lclk cycles each way, both modes | 4.0 cycles | 4.0 cycles | bench `workload`, sign-off goals |
| ack latency at most 10 cycles (7 in bypass) | 7 (6) | 7 (6) | bench `latency` |
| NAK to replay at most 11 cycles (8 in bypass) | 8 (7) | 8 (7) | bench `latency` |
| setup at SS, 5% OCV | +53.9 ps func, +208.1 ps shift | +5.0 ps func, +180.5 ps shift | sign-off slack (S10, S11) |
| hold at SS and FF, both modes | +31.0 ps SS, +8.3 ps FF | +28.2 ps SS, +5.7 ps FF | sign-off slack (S10, S11) |
| outline 2:1 from 52% | 308.7 x 156.6 um = 48,345 um2, 1.971 | 342.7 x 173.6 um = 59,503 um2, 1.974 | sign-off goals |
| SLVT at most 32% of cells | 0.54% (437 of 80,702) | 1.56% (1,385 of 88,553) | scripts/slvt_share.py |
| lclk insertion at most 350 ps | 291.4 ps mean at SS (318.4 ps in 2.2) | 342.5 ps mean at SS (326.0 ps in 2.2) | scripts/check_skew.tcl |
| lclk skew at most 80 ps outside the offsets | 55.0 ps | 30.2 ps | scripts/check_skew.tcl |
| each offset within 15 ps of its plan | no offset | verdict capture +35 ps: 7.5 ps off at worst; fclk input capture -40 ps: 12.4 ps off | scripts/check_skew.tcl, doc/skew_schedule.rst |
| port registers within 5% of the period of the mean | 22.9 ps worst, lclk | 23.3 ps worst, fclk; 41.9 ps of 44.4 at sign-off, lclk | scripts/check_skew.tcl, sign-off clocks |
| hold cells at most 4.5% of cell area | 3.38% (5,472 cells) | 2.28% (4,149 cells) | scripts/hold_share.py; by cause in doc/plan.rst |
| static IR drop at most 3% per rail | 2.08% | 2.03% | sign-off ir (S10, S11) |
| power on the workload at TT | 198.6 mW, 129.2 mW of it the macros, 8.4 mW the clock network | 267.6 mW, 174.1 mW of it the macros, 12.6 mW the clock network | sign-off power (S10, S11) |
| cells | 63,588 synthesized; 83,187 placed with 2,485 spares | 64,178 synthesized; 91,327 placed with 2,774 spares | sign-off size and placement, spare check |
| DRC, LVS, routing | no marker beyond the kit's stock classes in the default draw and draws 2 and 3 (197 of 496 windows judged); traced clean; no router violation | the same in the default draw of S11 and draws 2 and 3 (254 of 630 windows judged); traced clean; no router violation | sign-off drc, lvs, routing (S10, S11, D12 to D15) |
| timing models within 2 ps of flat timing | worst +0.74 ps SS, +0.66 ps FF | worst +0.73 ps SS, +0.82 ps FF | `make check-views` (C25, C28) |
| bench, coverage, mutants | 17 of 17; lines 100%, branches 99.3%; pass | 17 of 17; lines 100%, branches 99.3%; pass | sign-off bench, coverage, mutants (S10, S11) |

## What is closed and what is open

Closed for release 2.3: the transmit announcement against the votes (RTL,
bench checks at every phase of the transmit slot after a `MODE_CTRL` write
and after a far-vote drop, and the old framer kept as a planted fault that the
bench catches), the plan's and interface note's rules that were left open or
stated wrongly, four faults of the flow found on the new placements (the tree
stage's setup repair on the later stages' wire estimates, the scan-shift
clock repair holding the trees as built, the scan restitch at the port's
polarity, and setup sizing in the functional ECO), and SIGNOFF PASS of both
products with `--record` (S10, S11) and from one whole `make signoff` call in a
fresh clone (M4), with every own check. Release 2.2 closed
the port timing as sign-off counts it and the 1.0 GHz product's lclk tree,
release 2.1 the speed grade's lclk tree, release 2.0 both products' layouts,
views, spares and scan (runs/release_2_2.rst, runs/release_2_1.rst,
runs/release_2_0.rst, runs/signoff.rst).

Open:

- `--release` has not been run on the speed grade's release 2.3 layout (M4
  compared its records and nothing is pending); the 1.0 GHz product's gave
  SIGNOFF PASS (R6).
- The speed grade's scan-shift lead is not built: the `scan_clk` wire keeps
  the weak `BUFx2` cells that placement gave it (171 to 192 ps slew), the
  first balance buffer moves the lclk registers 129 ps earlier, and the fclk
  registers see `scan_clk` about 35 ps after the lclk registers instead of 13
  ps before. The `ha_in_data` inputs take the shift hold in delay cells, and
  their functional setup at SS is +5.0 ps (S11), against +17.5 ps in release
  2.2. Clock buffers on that wire change both layouts and are left to the next
  release.
- The speed grade's mean lclk insertion is 342.5 ps, 7.5 ps inside the 350
  ps target (326.0 ps in release 2.2), on the tree that the builder made from
  the new placement; release 2.2's flow gives 341.7 ps on the same RTL (K4).
- The flow's extraction counts vias without resistance, where sign-off
  writes the kit's via resistances first (run K3, runs/release_2_2.rst); with
  the same wires the flow's timer was up to 12.1 ps pessimistic on the speed
  grade's fclk inputs in scan shift, which was not traced.
- The input hold-cell classes (248.8 and 209.5 um2) stand above release 1.1's
  130 um2 line; all hold cells are at 3.38% and 2.28% against the 4.5% line.
- Global routing ends with 946 (1.0 GHz) and 1,228 (speed grade) tracks over
  the capacity that the flow keeps back (25% of each layer), none over the
  real tracks, and detailed routing finishes with no violation.
- DRC beyond the default draw covers 197 of the 1.0 GHz product's 496
  windows and 254 of the speed grade's 630 (runs/signoff.rst); the rest were
  not judged.
- Mutant survivors that no legal input shows are argued in
  doc/verification.rst (Known weaknesses, Mutant draws of release 2.0), and
  the end of an announcement is timed at each phase only for a `MODE_CTRL`
  write and a far-vote drop in bypass (Known weaknesses).

## Hand-off

`make views PRODUCT=...` writes the GDS, the LEF abstract, Liberty models at SS
and FF, the final netlist, the SPEF, plain SDC for the `func` and `shift`
modes, the pin order and the skew schedule with its routed arrivals into
`build/PRODUCT/views/`. The LEF and pin order of both products are committed
in views/, and sign-off holds them equal to the ones just built.
doc/integration.rst gives the top-level owner what differs between the
products and what is the same, and views/README.rst how each view was made
and checked.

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
  their bad inputs, and the counter clear simulation with its case. CI of
  commit 094e061 from a clean clone with an empty HOME passed both products
  in 15 minutes, with a sign-off run beside it.
- `make bench`, `make place`, `make timing`, `make final`, `make views`,
  `make picture` and `make model` run single steps for `PRODUCT`. `make signoff`
  rebuilds both products from the sources, one after the other, with the
  views and pictures of each, and runs the sign-off command and every own
  check with its bad input on each.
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
