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

**Status of release 2.0 on main.** The figures below come from the C15 and
C16 layouts, built with the flow of commit 75323cb at 8 threads (final DEF
SHA-256 3ef98392... and 42058b9a..., recorded in tools/base.mk). The 1.0 GHz
product is signed off: whole sign-off run S3 with `--record` gave SIGNOFF
PASS, and all 16 of its own checks pass. The speed grade is not signed off.
Its whole sign-off run S4 on the C15 layout passed every check but
`electrical`, where 89 scan enable pins were over the slew limit; the ECO
stage now repairs that tree (C16), and on C16 the `electrical` and `slack`
checks pass (partial run E1), but no whole sign-off of C16 has run. Two of its
own targets stay missed after three attempts or more and stand in
signoff/pending: lclk insertion (398.2 ps against 350 ps) and the build of the
early fclk offset (19.0 ps from its plan against 15 ps). `make signoff` from a
fresh clone and `--release` have not been run on release 2.0. Release 1.3
(commit 8d34dc1) is the last release with a clean `make signoff` and
`--release`, and it builds at its commit.

## Targets and results

Figures of the 1.0 GHz product come from sign-off run S3 and its own checks.
Those of the speed grade come from its own checks on the C16 layout and from
sign-off run S4 on C15 where a row says so (C16 differs from C15 only by 6
cells on the scan enable tree). Slack and power through the SRAMs rest on
their typical-only views and are estimates. The own counts leave the spare
cells out.

| target (specification) | `chalcocite_fec` | `chalcocite_fec_36g` | source |
|---|---|---|---|
| one flit every 4 lclk cycles each way, both modes | 4.0 cycles | 4.0 cycles | bench `workload`, sign-off goals |
| ack latency at most 10 cycles (7 in bypass) | 7 (6) | 7 (6) | bench `latency` |
| NAK to replay at most 11 cycles (8 in bypass) | 8 (7) | 8 (7) | bench `latency` |
| setup at SS, 5% OCV | +20.9 ps func, +275.9 ps shift | +4.7 ps func, +212.7 ps shift (S4) | sign-off slack (S3, S4) |
| hold at SS and FF, both modes | +29.2 ps SS, +4.5 ps FF | +27.0 ps SS, +6.1 ps FF (S4) | sign-off slack |
| outline 2:1 from 52% | 308.7 x 156.6 um = 48,345 um2, 1.971 | 342.7 x 173.6 um = 59,503 um2, 1.974 | sign-off goals |
| SLVT at most 32% of cells | 0.68% (566 of 82,906) | 1.04% (931 of 89,623) | scripts/slvt_share.py |
| lclk insertion at most 350 ps | 346.9 ps mean at SS | **398.2 ps, missed** | scripts/check_skew.tcl |
| lclk skew at most 80 ps outside the offsets | 42.2 ps | 38.1 ps | scripts/check_skew.tcl |
| each offset within 15 ps of its plan | no offset | verdict capture +35 ps: worst 14.8 ps off; fclk input capture -40 ps: **19.0 ps off, missed** | scripts/check_skew.tcl, doc/skew_schedule.rst |
| port registers within 5% of the period of the mean | 16.6 ps worst, lclk | 19.2 ps worst, fclk | scripts/check_skew.tcl, sign-off clocks |
| hold cells at most 4.5% of cell area | 3.69% (5,947 cells) | 3.88% (6,800 cells) | scripts/hold_share.py, runs/release_2_0.rst by cause |
| static IR drop at most 3% per rail | 2.08% | 2.03% (S4) | sign-off ir |
| power on the workload at TT | 198.9 mW, 129.2 mW of it the macros | 264.5 mW, 174.1 mW of it the macros (S4) | sign-off power |
| cells | 63,560 synthesized; 85,391 placed with 2,485 spares | 64,227 synthesized; 92,391 placed with 2,774 spares | sign-off size, spare check |
| DRC, LVS, routing | no marker beyond the kit's stock classes in the default draw and in draw 1 (100 windows each); traced clean; no router violation | no marker beyond the stock classes in the default draw and in draw 1 (126 windows each); traced clean; no router violation (S4, D2) | sign-off drc, lvs, routing |
| timing models within 2 ps of flat timing | worst +1.23 ps SS, +0.81 ps FF | worst +0.92 ps SS, +0.86 ps FF | `make check-views` |
| bench, coverage, mutants | 17 of 17; lines 100%, branches 99.3%; pass | 17 of 17; lines 100%, branches 99.3%; pass (S4) | sign-off bench, coverage, mutants |

## What is closed and what is open

Closed for release 2.0: the review rows R38 to R42 (doc/design_review.rst),
both products routed with no router violation, the skew schedule built by the
tree and checked against routed arrivals, scan with both modes repaired in
one session, the views of both products with their LEF and pin order
committed, the spare cells of both, and the 1.0 GHz product's SIGNOFF PASS
(runs/release_2_0.rst, runs/signoff.rst).

Open:

- The speed grade's lclk insertion is 398.2 ps against 350 ps. Three attempts
  (the lclk mux on its pin's side of the ring row, a looser tree skew bound,
  clock gates split at wide gaps) missed; the early fclk offset lengthens both
  trees (runs/release_2_0.rst).
- The speed grade's fclk input capture is built 21.0 ps early against its
  40 ps plan (tolerance 15 ps). Its shift hold and functional setup close with
  it (+5.3 ps and +0.7 ps in the flow).
- Global routing ends with 1,088 (speed grade) and 1,064 (1.0 GHz) tracks over
  the capacity that the flow keeps back (25% of each layer), none over the
  real tracks, and detailed routing finishes with no violation.
- The speed grade has no whole sign-off run on its C16 layout; S4 judged C15,
  and E1 judged C16's `electrical` and `slack` only.
- `make signoff` from a fresh clone with an empty build folder and `--release`
  have not been run on release 2.0, so release 2.0 is not released.
- DRC beyond the default draw: draw 1 of each product was judged with no
  marker beyond the stock classes, which covers 159 of the 496 windows of the
  1.0 GHz product and 201 of the 630 of the speed grade (runs/signoff.rst).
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
  commit 1cc01c1 from a clean clone with an empty HOME passed both products
  in 14 minutes (855 and 859 s), while a sign-off run shared the machine.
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
