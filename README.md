# Chalcocite-FEC

Chalcocite-FEC is the link layer of one socket link of a server processor. It
receives 512-bit beats from the PHY, corrects them with three interleaved
Reed-Solomon codewords over GF(2^8), checks a 64-bit CRC and delivers good
flits in order to the fabric on its own clock. It frames protocol-layer
traffic, keeps every unacknowledged flit in a 128-flit replay ring, replays
from a NAK, and moves the link between FEC and FEC-bypass on measured error
rates. A 576-bit home-agent bus passes through on the fabric clock. The block
is flat ASAP7 at 1.0 GHz with 18 SRAM macros.

![placed layout](runs/placed.png)

The block is **not signed off**. The RTL, testbench and placement flow are in
place; clock trees, routing, GDS and the full sign-off run have not been done.

## Targets and results

Figures come from commit ed7964b unless a row says otherwise. Slack before
the clock tree is with ideal clocks and placement parasitics; SRAM slacks rest
on typical-only macro views and are estimates.

| target (specification) | measured | run |
|---|---|---|
| one flit every 4 lclk cycles each way, both modes | 4.0 cycles | bench `workload`, sign-off `bench` |
| ack latency at most 10 cycles (7 in bypass) | 7 (6) | bench `latency` |
| NAK to replay at most 11 cycles (8 in bypass) | 8 (7) | bench `latency` |
| setup at SS, 0.63 V, 100 C, 5% OCV | placed: lclk +23.3 ps, fclk -32.3 ps (2 endpoints) | P2, runs/placement.rst |
| hold at SS and FF | not run | |
| outline 2:1 from 52% starting utilization | core 304.1 x 152.3 um (0.501), 56.7% placed | P2, floorplan check |
| SLVT at most 32% of cells | 0% | P2 |
| lclk insertion at most 350 ps, skew at most 80 ps, offsets within 15 ps | no clock tree yet | |
| hold buffers under 10% of cell area | not run | |
| static IR drop at most 3% | not run | |
| about 50,000 cells | 62,091 synthesized (limit 150,000) | synthesis at ed7964b |
| bench coverage 90% of lines and branches | passed | sign-off `coverage` |
| mutants 26 of 30 and 14 of 20 | 25 of 30 caught: open | sign-off `mutants` |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the RTL of every unit, the self-checking testbench
(12 runs, every one passing), equivalence of the placed netlist to the RTL,
and the flow through detailed placement with its floorplan check.

Open: the mutant bar, the clock trees and skew schedule, hold repair, routing,
GDS, power and IR drop, and the whole sign-off run. signoff/pending lists each
item that the sign-off command fails.

## Using the repository

- `make ci` is the test command; `.ci/run` calls it on a clean checkout. It
  runs the sign-off checks lock, design, bench and mutants, synthesis through
  placement with the floorplan check, equivalence of the placed netlist to the
  RTL, and the early sign-off on the placed layout.
- `make bench`, `make place`, `make timing`, `make picture` and `make model`
  run single steps. Results go to `build/`.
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
