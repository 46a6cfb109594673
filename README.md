# Chalcocite-FEC

Chalcocite-FEC is the link layer of one socket link of a server processor. It
receives 512-bit beats from the PHY, corrects them with three interleaved
Reed-Solomon codewords over GF(2^8), checks a 64-bit CRC and delivers good
flits in order to the fabric on its own clock. It frames protocol-layer
traffic, keeps every unacknowledged flit in a 128-flit replay ring, replays
from a NAK, and moves the link between FEC and FEC-bypass on measured error
rates. A 576-bit home-agent bus passes through on the fabric clock. The block
is flat ASAP7 at 1.0 GHz with 18 SRAM macros.

![routed layout](runs/final.png)

The block is **signed off**: the whole sign-off run F3 (runs/signoff.rst)
ended SIGNOFF PASS on the layout of commit 32247bd with the RTL of commit
a1c6aed, and the own checks (skew, hold-buffer and SLVT shares, scan shift,
four-state reset, floorplan) passed on the same layout. Every specification
target below is met.

## Targets and results

Figures come from the whole sign-off run F3 on the layout of commit 32247bd
(RTL of commit a1c6aed) unless a row says otherwise; F2 gave the same layout
figures. Slack through the SRAMs
rests on their typical-only Liberty views and is an estimate.

| target (specification) | measured | source |
|---|---|---|
| one flit every 4 lclk cycles each way, both modes | 4.0 cycles | bench `workload`, sign-off goals |
| ack latency at most 10 cycles (7 in bypass) | 7 (6) | bench `latency`, sign-off goals |
| NAK to replay at most 11 cycles (8 in bypass) | 8 (7) | bench `latency`, sign-off goals |
| setup at SS, 0.63 V, 100 C, 5% OCV | +55.7 ps (func), +148.5 ps (shift) | sign-off slack |
| hold at SS and FF | +36.3 ps SS, +12.0 ps FF (func); +6.7 ps FF (shift) | sign-off slack |
| outline 2:1 from 52% starting utilization | core 304.4 x 152.3 um, die 308.7 x 156.6 um; 59.4% after routing | sign-off placement |
| SLVT at most 32% of cells | 0.65% (569 of 86,926) | scripts/slvt_share.py |
| lclk insertion at most 350 ps | 226.7 ps mean (routed, SS) | scripts/check_skew.tcl |
| lclk skew at most 80 ps outside the offsets | 29.6 ps; the schedule holds no offset | scripts/check_skew.tcl, doc/skew_schedule.rst |
| hold buffers under 10% of cell area | 6.68% (880.1 of 13,179.2 um2) | scripts/hold_share.py |
| static IR drop at most 3% | VDD 2.08%, VSS 1.74% at 3 mW a macro | sign-off ir |
| about 50,000 cells | 62,570 synthesized (limit 150,000), 86,926 placed | sign-off size |
| bench coverage, mutants | lines 100%, branches 98.8%; mutants 29 of 30 and 19 of 20 | sign-off coverage, mutants |
| DRC, LVS, routing | no marker beyond the kit's stock classes, LVS clean, no router violation | sign-off drc, lvs, routing |

Power on the workload at TT is 199.4 mW, of which 129.2 mW are the macros'
fixed 3 mW each at the specification's rate.

## RTL freeze

The RTL is frozen at commit a1c6aed. The synthesized cells take 9,557 um2 and
the 18 macros 14,233 um2; at 52% utilization and 2:1 this gives the core of
304.4 x 152.3 um and a die of 308.7 x 156.6 um, which the flow derives from
the synthesized netlist. Later RTL changes need a reason from a report, a
review or a failing test.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the protocol models (`make model`), the RTL, the
testbench (12 runs), the flow to GDS with its ECO stage, the skew schedule and
the own checks (floorplan, scan shift, four-state reset, skew, hold-buffer and
SLVT shares).

Open: the hand-off views other than GDS (LEF, Liberty at SS and FF, SPEF,
SDC, pin order) are not written by the flow yet. Shift-mode hold at FF has
6.7 ps of margin. No sign-off item is pending.

## Using the repository

- `make ci` is the test command; `.ci/run` calls it on a clean checkout. It
  runs the sign-off checks lock, design, bench and mutants, synthesis through
  placement with the floorplan check, equivalence of the placed netlist to the
  RTL, and the early sign-off on the placed layout.
- `make bench`, `make place`, `make final`, `make picture` and `make model`
  run single steps, and `make signoff` rebuilds everything to GDS and runs the
  sign-off command and the own checks. Results go to `build/`.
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
| flow/ | layout stages in OpenROAD Tcl |
| tools/ | tool-specific scripts and make include |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | plan, interface, design review |
| runs/ | run table and records |
