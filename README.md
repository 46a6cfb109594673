# Chalcocite-FEC

Chalcocite-FEC is the link layer of one socket link of a server processor. It
receives 512-bit beats from the PHY, corrects them with three interleaved
Reed-Solomon codewords over GF(2^8), checks a 64-bit CRC and delivers good
flits in order to the fabric on its own clock. It frames protocol-layer
traffic, keeps every unacknowledged flit in a replay ring, replays from a NAK,
and moves the link between FEC and FEC-bypass on measured error rates. A
576-bit home-agent bus passes through on the fabric clock. Release 2.2 is two
products of one RTL in ASAP7, flat: `chalcocite_fec` at 1.0 GHz with a
128-flit ring in 18 SRAM macros, and the 36 GT/s speed grade
`chalcocite_fec_36g` (lclk 1.125 GHz, fclk 1.25 GHz) with a 192-flit ring in
22 macros.

| `chalcocite_fec` | `chalcocite_fec_36g` |
|---|---|
| ![1.0 GHz product, routed: macros outlined, cells by kind (logic green, registers blue, hold cells orange, clock yellow, spares magenta)](runs/chalcocite_fec_final.png) | ![speed grade, routed, same colours](runs/chalcocite_fec_36g_final.png) |

**Status on main: release 2.2 of both products.** Release 2.2 rebuilds both
products with the flow's port timing counted as sign-off counts it, and the
1.0 GHz product's lclk tree on the release 2.1 method (runs/release_2_2.rst):
its mean lclk insertion fell from 346.6 ps to 318.4 ps against the 350 ps
target. RTL, testbench, outline, macros, pins and pin order are those of
release 2.0. The figures come from the C21 (1.0 GHz) and C22 (speed grade)
layouts, built with the flow of commit 902b792 at 8 threads (final DEFs
3d0eea3d... and 853632e8..., recorded in tools/base.mk), and from sign-off runs
S8 and S9 on them with `--record`, which gave SIGNOFF PASS on both. Both
products pass every own check. One whole `make signoff` call from a fresh clone of 8966b97 (run M3) rebuilt
both products to their recorded digests and gave SIGNOFF PASS and every own
check on both, and `--release` gave SIGNOFF PASS on the 1.0 GHz product (R4)
and on the speed grade (R5), so release 2.2 of both products is released and
signed off against every target. Release 2.1 builds at commit
ff0a906, release 2.0 at e5175f1 and release 1.3 at 8d34dc1.

## Targets and results

Sign-off figures come from runs S8 (1.0 GHz) and S9 (speed grade); the rest
come from the own checks on the C21 and C22 layouts. Slack and power through
the SRAMs rest on their typical-only views and are estimates. The own counts
leave the spare cells out.

| target (specification) | `chalcocite_fec` | `chalcocite_fec_36g` | source |
|---|---|---|---|
| one flit every 4 lclk cycles each way, both modes | 4.0 cycles | 4.0 cycles | bench `workload`, sign-off goals |
| ack latency at most 10 cycles (7 in bypass) | 7 (6) | 7 (6) | bench `latency` |
| NAK to replay at most 11 cycles (8 in bypass) | 8 (7) | 8 (7) | bench `latency` |
| setup at SS, 5% OCV | +37.6 ps func, +241.1 ps shift | +17.5 ps func, +255.7 ps shift | sign-off slack (S8, S9) |
| hold at SS and FF, both modes | +27.9 ps SS, +6.7 ps FF | +28.1 ps SS, +7.0 ps FF func, +2.6 ps FF shift | sign-off slack (S8, S9) |
| outline 2:1 from 52% | 308.7 x 156.6 um = 48,345 um2, 1.971 | 342.7 x 173.6 um = 59,503 um2, 1.974 | sign-off goals |
| SLVT at most 32% of cells | 0.69% (563 of 81,594) | 0.84% (736 of 87,234) | scripts/slvt_share.py |
| lclk insertion at most 350 ps | 318.4 ps mean at SS (346.6 ps in 2.1) | 326.0 ps mean at SS | scripts/check_skew.tcl |
| lclk skew at most 80 ps outside the offsets | 43.7 ps | 30.3 ps | scripts/check_skew.tcl |
| each offset within 15 ps of its plan | no offset | verdict capture +35 ps: 2.3 ps off at worst; fclk input capture -40 ps: 9.1 ps off | scripts/check_skew.tcl, doc/skew_schedule.rst |
| port registers within 5% of the period of the mean | 18.2 ps worst, lclk | 29.5 ps worst, fclk (listed offset) | scripts/check_skew.tcl, sign-off clocks |
| hold cells at most 4.5% of cell area | 3.10% (5,030 cells) | 2.08% (3,747 cells) | scripts/hold_share.py; by cause in runs/release_2_2.rst |
| static IR drop at most 3% per rail | 2.08% | 2.03% | sign-off ir (S8, S9) |
| power on the workload at TT | 198.2 mW, 129.2 mW of it the macros, 8.6 mW the clock network | 262.8 mW, 174.1 mW of it the macros, 10.3 mW the clock network | sign-off power (S8, S9) |
| cells | 63,560 synthesized; 84,079 placed with 2,485 spares | 64,205 synthesized; 90,008 placed with 2,774 spares | sign-off size and placement, spare check |
| DRC, LVS, routing | no marker beyond the kit's stock classes in the default draw and draws 2 and 3 (192 of 496 windows judged); traced clean; no router violation | the same in the default draw of S9 and draws 2 and 3 (251 of 630 windows judged); traced clean; no router violation | sign-off drc, lvs, routing (S8, S9, D8 to D11) |
| timing models within 2 ps of flat timing | worst +0.97 ps SS, +0.80 ps FF | worst +0.88 ps SS, +0.83 ps FF | `make check-views` (C21, C22) |
| bench, coverage, mutants | 17 of 17; lines 100%, branches 99.3%; pass | 17 of 17; lines 100%, branches 99.3%; pass | sign-off bench, coverage, mutants (S8, S9) |

## What is closed and what is open

Closed for release 2.2: the flow's port timing counted as sign-off counts it
(correlation K1 before and K2 after, runs/release_2_2.rst), the 1.0 GHz
product's lclk insertion (318.4 ps, C21, after a breakdown by segment and
three attempts), the speed grade's shift lead chosen again on the hold classes
(13 ps), no output hold cell on either product, the review rows R50 to R53
(doc/design_review.rst), SIGNOFF PASS of both products with `--record` (S8,
S9), from one whole `make signoff` call in a fresh clone (M3) and with
`--release` (R4, R5), and every own check of both products. Release 2.1 closed the
speed grade's lclk tree, release 2.0 both products' layouts, views, spares and
scan (runs/release_2_1.rst, runs/release_2_0.rst, runs/signoff.rst).

Open:

- The speed grade's shift hold at FF on `phy_rx_data` is +2.6 ps at sign-off
  (S9), above release 2.1's +1.8 ps but under the flow's 5 ps repair margin on
  90 endpoints. The flow read these paths 2.6 ps more optimistically: its
  extraction counts vias without resistance, since the technology LEF gives
  the cut layers none, where sign-off writes the kit's via resistances first
  (run K3, runs/release_2_2.rst). The fix changes both layouts and is left to
  the next release. With the same wires the flow's timer is still up to 12.1
  ps pessimistic on the speed grade's fclk inputs in scan shift; that part was
  not traced.
- The input hold-cell classes (238.6 and 190.8 um2) stand above release 1.1's
  130 um2 line; all hold cells are at 3.10% and 2.08% against the 4.5% line.
- Global routing ends with 872 (1.0 GHz) and 2,178 (speed grade, about 930 in
  release 2.1) tracks over the capacity that the flow keeps back (25% of each
  layer), none over the real tracks, and detailed routing finishes with no
  violation. Less reserve is left for a metal-only change on the speed grade.
- DRC beyond the default draw covers 192 of the 1.0 GHz product's 496 windows
  and 251 of the speed grade's 630 (runs/signoff.rst); the rest were not
  judged.
- Mutant survivors that no legal input shows are argued in
  doc/verification.rst (Known weaknesses, Mutant draws of release 2.0).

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
  commit c735f96 from a clean clone with an empty HOME passed both products
  in 10 minutes.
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
