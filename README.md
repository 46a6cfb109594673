# Chalcocite-FEC

Chalcocite-FEC is the link layer of one socket link of a server processor. It
receives 512-bit beats from the PHY, corrects them with three interleaved
Reed-Solomon codewords over GF(2^8), checks a 64-bit CRC and delivers good
flits in order to the fabric on its own clock. It frames protocol-layer
traffic, keeps every unacknowledged flit in a replay ring, replays from a NAK,
and moves the link between FEC and FEC-bypass on measured error rates. A
576-bit home-agent bus passes through on the fabric clock. Release 2.0 is two
products of one RTL in ASAP7, flat: `chalcocite_fec` at 1.0 GHz with a
128-flit ring in 18 SRAM macros, and the 36 GT/s speed grade
`chalcocite_fec_36g` (lclk 1.125 GHz, fclk 1.25 GHz) with a 192-flit ring in
22 macros.

| `chalcocite_fec` | `chalcocite_fec_36g` |
|---|---|
| ![1.0 GHz product, routed: macros outlined, cells by kind (logic green, registers blue, hold cells orange, clock yellow, spares magenta)](runs/chalcocite_fec_final.png) | ![speed grade, routed, same colours](runs/chalcocite_fec_36g_final.png) |

**Status on main: release 2.0 of the 1.0 GHz product, release 2.1 of the
speed grade.** Release 2.1 changes the speed grade's clock tree only: its lclk
tree was rebuilt (runs/release_2_1.rst) and its mean lclk insertion fell from
394.1 ps to 325.8 ps against the 350 ps target. RTL, testbench, outline,
macros, pins and pin order are those of release 2.0. The 1.0 GHz product is as
released in 2.0, rebuilds to its 2.0 final DEF (4d1075a2..., run C19) and was
judged again in M2; the
speed grade's figures come from its C20 layout, built with the flow of commit
d2c8c78 at 8 threads (final DEF 0f1ef7ea..., recorded in tools/base.mk), and
from sign-off run S7 on it with `--record`, which gave SIGNOFF PASS. Both
products now pass every own check. Release 2.0 builds at commit e5175f1 and
release 1.3 at 8d34dc1. One whole `make signoff` call from a fresh clone of
db97aac (run M2) rebuilt both products to their recorded digests and gave
SIGNOFF PASS and every own check on both, and `--release` on the speed grade
(R3) gave SIGNOFF PASS, so release 2.1 of the speed grade is released and
signed off against every target.

## Targets and results

Sign-off figures of the 1.0 GHz product come from run M1 and the speed
grade's from run S7; the rest come from the own checks on the C19 (1.0 GHz)
and C20 (speed grade) layouts. Slack and power through the SRAMs rest on their typical-only views
and are estimates. The own counts leave the spare cells out.

| target (specification) | `chalcocite_fec` | `chalcocite_fec_36g` | source |
|---|---|---|---|
| one flit every 4 lclk cycles each way, both modes | 4.0 cycles | 4.0 cycles | bench `workload`, sign-off goals |
| ack latency at most 10 cycles (7 in bypass) | 7 (6) | 7 (6) | bench `latency` |
| NAK to replay at most 11 cycles (8 in bypass) | 8 (7) | 8 (7) | bench `latency` |
| setup at SS, 5% OCV | +21.1 ps func, +273.6 ps shift | +16.1 ps func, +268.7 ps shift | sign-off slack (M1, S7) |
| hold at SS and FF, both modes | +28.8 ps SS, +6.1 ps FF | +31.3 ps SS, +6.8 ps FF func, +1.8 ps FF shift | sign-off slack (M1, S7) |
| outline 2:1 from 52% | 308.7 x 156.6 um = 48,345 um2, 1.971 | 342.7 x 173.6 um = 59,503 um2, 1.974 | sign-off goals |
| SLVT at most 32% of cells | 0.69% (566 of 82,323) | 0.91% (805 of 88,537) | scripts/slvt_share.py |
| lclk insertion at most 350 ps | 346.6 ps mean at SS | 325.8 ps mean at SS (394.1 ps in 2.0) | scripts/check_skew.tcl |
| lclk skew at most 80 ps outside the offsets | 44.6 ps | 31.7 ps | scripts/check_skew.tcl |
| each offset within 15 ps of its plan | no offset | verdict capture +35 ps: 2.1 ps off at worst; fclk input capture -40 ps: 10.4 ps off | scripts/check_skew.tcl, doc/skew_schedule.rst |
| port registers within 5% of the period of the mean | 17.2 ps worst, lclk | 29.7 ps worst, fclk | scripts/check_skew.tcl, sign-off clocks |
| hold cells at most 4.5% of cell area | 3.60% (5,626 cells) | 3.08% (5,181 cells) | scripts/hold_share.py; by cause in runs/release_2_0.rst and runs/release_2_1.rst |
| static IR drop at most 3% per rail | 2.08% | 2.03% | sign-off ir (M1, S7) |
| power on the workload at TT | 198.9 mW, 129.1 mW of it the macros | 263.5 mW, 174.1 mW of it the macros, 10.3 mW the clock network | sign-off power (M1, S7) |
| cells | 63,560 synthesized; 84,808 placed with 2,485 spares | 64,205 synthesized; 91,311 placed with 2,774 spares | sign-off size and placement, spare check |
| DRC, LVS, routing | no marker beyond the kit's stock classes in the default draw and draw 1 (158 of 496 windows judged); traced clean; no router violation | the same in the default draw of S7 and draws 2 and 3 (252 of 630 windows judged); traced clean; no router violation | sign-off drc, lvs, routing (M1, D4, S7, D6, D7) |
| timing models within 2 ps of flat timing | worst +1.14 ps SS, +0.64 ps FF | worst +1.00 ps SS, +0.78 ps FF | `make check-views` (M1, C20) |
| bench, coverage, mutants | 17 of 17; lines 100%, branches 99.3%; pass | 17 of 17; lines 100%, branches 99.3%; pass | sign-off bench, coverage, mutants (M1, S7) |

## What is closed and what is open

Closed for release 2.1: the speed grade's lclk insertion (325.8 ps, run C20,
after a diagnosis by segment and three attempts, runs/release_2_1.rst), its
verdict offset built within 2.1 ps of its plan, the review rows R43 to R49
(doc/design_review.rst), SIGNOFF PASS of the speed grade with `--record`
(S7), from one whole `make signoff` call in a fresh clone (M2) and with
`--release` (R3), and every own check of both products (M2). Closed for release 2.0: rows R38
to R42, both products routed with no router violation, scan with both modes
repaired in one session, the views of both products with their LEF and pin
order committed, the spare cells of both, and SIGNOFF PASS of the 1.0 GHz
product from a fresh clone (M1) and with `--release` (R1, R2)
(runs/release_2_0.rst, runs/signoff.rst).

Open:

- The speed grade's shift hold at FF on `phy_rx_data` is +1.8 ps in sign-off
  (S7), where the flow saw +4.9 ps; the two pick their port reference
  registers apart.
- The speed grade's input and output hold-cell classes (184.1 and 61.7 um2)
  stand above release 1.1's lines (130 and 25 um2), with all hold cells at
  3.08% against the 4.5% line.
- Global routing ends with about 900 to 1,070 tracks over the capacity that
  the flow keeps back (25% of each layer) on each product, none over the real
  tracks, and detailed routing finishes with no violation.
- DRC beyond the default draw covers 158 of the 1.0 GHz product's 496 windows
  and 252 of the speed grade's 630 (runs/signoff.rst); the rest were not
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
  commit e11d7fa from a clean clone with an empty HOME passed both products
  in 11 minutes.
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
