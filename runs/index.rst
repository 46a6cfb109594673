Runs
====

One row per run that decided something. Slack is setup at the SS corner with
5% derates, 10% on the SRAM views and the limits' uncertainty; before the
clock tree it is taken with ideal clocks and placement parasitics. SRAM slacks
rest on the typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - lclk WNS (ps)
     - fclk WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - 8f3d30f
     - detailed placement
     - -113.5
     - -146.5
     - -2,697.9
     - not run
     - not routed
     - not routed
     - 12,021
     - placement.rst
   * - P2
     - ed7964b
     - detailed placement
     - +23.3
     - -32.3
     - -37.3
     - not run
     - not routed
     - not routed
     - 12,023
     - placement.rst
   * - C1
     - 1bb2538
     - clock tree (trial)
     - -101.1 (both clocks)
     -
     - -579.9
     - not run
     - not routed
     - not routed
     - 12,086
     - clock_tree.rst
   * - H1
     - 1bb2538
     - hold repair
     - +18.4 (both clocks)
     -
     - 0
     - 16.7% hold buffers (fails)
     - not routed
     - not routed
     - 14,682
     - hold_repair.rst
   * - G1
     - 1bb2538
     - global route
     - -436.0 (both clocks)
     -
     -
     - +25.4 ps SS
     - 2,536 tracks
     - not routed
     - 13,831
     - routing.rst
   * - R1
     - 1bb2538+
     - detailed route
     - +3.6 (both clocks)
     -
     - 0
     - +34.5 ps SS, +7.6 ps FF
     - 779 tracks
     - 1,705
     - 13,634
     - routing.rst
   * - R2
     - 1bb2538+
     - GDS, sign-off S1
     - +64.8
     - +109.4
     - 0
     - removal misses in shift (S1)
     - 565 tracks
     - 0
     - 13,224
     - routing.rst, signoff.rst
   * - F1
     - 1bb2538+
     - whole sign-off
     - met (slack check)
     - met
     - 0
     - met, 6.9% hold buffers
     - 426 tracks
     - 436 (M6.W.2)
     - 13,306
     - signoff.rst
   * - F2
     - 1bb2538+
     - whole sign-off
     - +75.1
     - +55.7
     - 0
     - +12.0 ps func FF, 6.7% hold buffers
     - 780 tracks
     - 0 (deck passes)
     - 13,179
     - signoff.rst
   * - F3
     - 32247bd
     - whole sign-off, SIGNOFF PASS
     - +75.1
     - +55.7
     - 0
     - +12.0 ps func FF, +6.7 ps shift FF, 6.68% hold buffers
     - 780 tracks
     - 0 (deck passes)
     - 13,179
     - signoff.rst
   * - F4
     - 265eca1
     - whole sign-off with --record, SIGNOFF PASS
     - +36.2
     - +45.7
     - 0
     - +14.6 ps func FF, +11.2 ps shift FF, 8.55% hold cells
     - 718 tracks
     - 0 (deck passes)
     - 13,413
     - signoff.rst
   * - X1
     - 265eca1 with the constraints read again on the wires
     - GDS (flow only)
     - +26.4 (flow's timer, both clocks)
     -
     - 0
     - 8.54% hold cells
     - 717 tracks
     - 0 (router)
     - 13,422
     - signoff.rst
   * - F5
     - 265eca1 (release 1.0)
     - make signoff from a fresh clone
     - +36.2
     - +45.7
     - 0
     - +14.6 ps func FF, +11.2 ps shift FF, 8.55% hold cells
     - 718 tracks
     - 0 (deck passes)
     - 13,413
     - signoff.rst
   * - F6
     - 265eca1 (release 1.0)
     - whole sign-off with --release on the build of F5
     - +36.2
     - +45.7
     - 0
     - +14.6 ps func FF, +11.2 ps shift FF, 8.55% hold cells
     - 718 tracks
     - 0 (deck passes)
     - 13,413
     - signoff.rst
   * - D1 to D13
     - 265eca1 layout
     - sign-off DRC with --seed 1 to 13 on the release 1.0 layout
     -
     -
     -
     -
     -
     - 0 in judged rules, 321 of 496 windows judged
     - 13,413
     - signoff.rst
   * - B1, G1
     - 0faa692 (bench), 265eca1 layout
     - sign-off bench, mutants, coverage, faults with --record; gate simulation
     -
     -
     -
     -
     -
     -
     -
     - signoff.rst, mutant_draws.rst
   * - H3 to H11
     - working tree to 47610c2
     - flow trials of release 1.1 from the tree stage to GDS; slack-only sign-off S3 to S6
     -
     -
     -
     - 7.04% (H3) to 3.78% (H8), 3.86% (H11) hold cells
     -
     -
     -
     - hold_repair.rst
   * - F7
     - 47610c2 (release 1.1 layout)
     - whole sign-off with --record
     - +25.3
     - +63.0
     - 0
     - +8.4 ps func FF, +8.4 ps shift FF, 3.86% hold cells
     - 749 tracks
     - 0 (deck passes)
     - 12,754
     - signoff.rst
   * - F8
     - 04398c1 (release 1.1)
     - make signoff in a fresh clone: synthesis to GDS, views, sign-off, own checks
     - +25.3
     - +63.0
     - 0
     - +8.4 ps func FF, +8.4 ps shift FF, 3.86% hold cells
     - 749 tracks
     - 0 (deck passes)
     - 12,754
     - signoff.rst
   * - F9
     - 04398c1 (release 1.1)
     - whole sign-off with --release on the build of F8
     - +25.3
     - +63.0
     - 0
     - +8.4 ps func FF, +8.4 ps shift FF, 3.86% hold cells
     - 749 tracks
     - 0 (deck passes)
     - 12,754
     - signoff.rst
   * - B2
     - 6334ecd (bench)
     - sign-off design and bench; mutant draws 0 to 13
     -
     -
     -
     -
     -
     -
     -
     - mutant_draws.rst
   * - S1, B to G
     - working tree to f492c49 (release 1.2 layout, G)
     - flow trials of the spare cells to GDS; sign-off slack and electrical (B to G), equivalence (G)
     - +49.5 (G)
     - +76.1 (G)
     - 0
     - +8.3 ps func FF, +8.3 ps shift FF, 3.77% hold cells (G)
     -
     -
     - 12,678.5 and 244.4 of spares (G)
     - spare_cells.rst
   * - F10
     - 75ebc7a (release 1.2 layout)
     - whole sign-off with --record
     - +49.5
     - +76.1
     - 0
     - +8.3 ps func FF, +8.3 ps shift FF, 3.77% hold cells
     - 0 router violations
     - 0 (deck passes)
     - 12,678.5 and 244.4 of spares
     - signoff.rst
   * - F11
     - f781ac8 (release 1.2)
     - make signoff in a fresh clone: synthesis to GDS, views, sign-off, own checks
     - +49.5
     - +76.1
     - 0
     - +8.3 ps func FF, +8.3 ps shift FF, 3.77% hold cells
     - 0 router violations
     - 0 (deck passes)
     - 12,678.5 and 244.4 of spares
     - signoff.rst
   * - F12
     - f781ac8 (release 1.2)
     - whole sign-off with --release on the build of F11
     - +49.5
     - +76.1
     - 0
     - +8.3 ps func FF, +8.3 ps shift FF
     - 0 router violations
     - 0 (deck passes)
     - 12,678.5 and 244.4 of spares
     - signoff.rst
   * - F13
     - cabf9e6 (counter clear on the release 1.2 base)
     - whole sign-off of the change with --record, frozen included
     - +49.5
     - +76.0
     - 0
     - +8.3 ps func FF, +8.3 ps shift FF
     - 0 router violations
     - 0 (deck passes)
     - 12,678.5 and 244.4 of spares, 66 of them used
     - counter_clear_eco.rst
   * - F14
     - 8d34dc1 (release 1.3)
     - clean make signoff from a fresh clone, base and change, with own checks
     - +49.5 base, +49.5 change
     - +76.1 base, +76.0 change
     - 0
     - +8.3 ps func FF, +8.3 ps shift FF, both
     - 0 router violations
     - 0 (deck passes)
     - 12,678.5 and 244.4 of spares, 66 of them used in the change
     - signoff.rst
   * - F15
     - 8d34dc1 (release 1.3)
     - whole sign-off of the base with --release on the build of F14
     - +49.5
     - +76.1
     - 0
     - +8.3 ps func FF, +8.3 ps shift FF
     - 0 router violations
     - 0 (deck passes)
     - 12,678.5 and 244.4 of spares
     - signoff.rst
   * - F16
     - 8d34dc1 (release 1.3)
     - whole sign-off of the change with --release on the build of F14, frozen included
     - +49.5
     - +76.0
     - 0
     - +8.3 ps func FF, +8.3 ps shift FF
     - 0 router violations
     - 0 (deck passes)
     - 12,678.5 and 244.4 of spares, 66 of them used
     - signoff.rst
   * - T1
     - efc68fb (flow 305ceb7)
     - speed grade, global placement, no setup repair
     - -348.9
     - -101.9
     - not kept
     - not run
     - not routed
     - not routed
     - not kept
     - speed_grade_trial.rst
   * - T2
     - 7ccfe20
     - speed grade, global placement, no setup repair
     - -421.6
     - -46.7
     - not kept
     - not run
     - not routed
     - not routed
     - not kept
     - speed_grade_trial.rst
   * - T3
     - 896577e without its schedule line
     - speed grade, global placement with setup repair
     - -63.2
     - +108.9
     - -2,590.7
     - not run
     - not routed
     - not routed
     - 13,205
     - speed_grade_trial.rst
   * - T4
     - 896577e
     - speed grade, global placement, planned offset
     - +28.8
     - +108.4
     - 0.0
     - not run
     - not routed
     - not routed
     - 13,196
     - speed_grade_trial.rst
   * - T5
     - 896577e, first RTL
     - speed grade, global placement, planned offset
     - +14.2
     - +91.7
     - 0.0
     - not run
     - not routed
     - not routed
     - 13,021
     - speed_grade_trial.rst
   * - T6
     - 896577e
     - 1.0 GHz product, global placement
     - +25.0
     - +32.0
     - 0.0
     - not run
     - not routed
     - not routed
     - 12,536
     - speed_grade_trial.rst
   * - T7
     - 896577e, first RTL
     - 1.0 GHz product, global placement
     - -15.3
     - -20.5
     - -82.1
     - not run
     - not routed
     - not routed
     - 12,285
     - speed_grade_trial.rst
   * - C1
     - 1c88b0b
     - 1.0 GHz product, routed and filled, trial flow
     - +18.0 (worst of both clocks)
     - in the lclk column
     - 0.0
     - +6.5 FF
     - 0
     - 0
     - not counted
     - release_2_0.rst
   * - C1
     - 1c88b0b
     - speed grade, stopped in detailed routing (DRT-0073)
     - not routed
     - in the lclk column
     - in the lclk column
     - not run
     - 0
     - not routed
     - not counted
     - release_2_0.rst
   * - C3
     - 748fb30 work tree
     - speed grade, final, shift sessions without the functional mode
     - -73.0 (pl_tx_cfg)
     - -58.2 (ha_in_data)
     - -19,015.3
     - +5.7 FF
     - 0
     - 0
     - not counted
     - release_2_0.rst
   * - C6
     - 6beebe3 work tree
     - speed grade, final, fclk capture 100 ps early
     - +4.1 (worst of both)
     - in the lclk column
     - 0.0
     - +5.2 FF shift
     - 0
     - 0
     - not counted
     - release_2_0.rst
   * - C13
     - 6beebe3 work tree
     - speed grade, ECO stage, plan 25 asked 40, RVT balance buffers
     - -0.8 (worst of both)
     - in the lclk column
     - -1.3
     - -92.3 SS shift
     - 0
     - 0
     - not counted
     - release_2_0.rst
   * - C15
     - this commit
     - 1.0 GHz product, final
     - +9.5 (worst of both)
     - in the lclk column
     - 0.0
     - +5.7 FF shift
     - 0
     - 0
     - 12,929 (standard cells)
     - release_2_0.rst
   * - C15
     - this commit
     - speed grade, final
     - +19.9 (CRC)
     - +0.7 (ha_in_data)
     - 0.0
     - +5.3 FF shift
     - 0
     - 0
     - 13,623 (standard cells)
     - release_2_0.rst
   * - S3
     - 81e22ad
     - 1.0 GHz product, whole sign-off with --record: SIGNOFF PASS
     - +20.9 (worst of both clocks, func)
     - in the lclk column
     - 0.0
     - +4.5 FF shift
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,174
     - signoff.rst
   * - S4
     - 81e22ad
     - speed grade C15, whole sign-off with --record: FAIL on electrical (scan enable slew)
     - +19.9 lclk (flow)
     - +4.7 (sign-off, func)
     - 0.0
     - +6.1 FF
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,896
     - signoff.rst
   * - C16
     - 75323cb
     - both products, ECO stage with the scan enable tree repaired
     - +9.5 (1.0 GHz), +0.7 (speed grade)
     - in the lclk column
     - 0.0
     - met in both modes
     - none over the real tracks
     - 0
     - unchanged (1.0 GHz), +6 cells (speed grade)
     - release_2_0.rst
   * - C17
     - 390fb9d with an early aim of 20 ps
     - speed grade, fclk capture asked 60 ps early: built 47.8 to 61.1 ps early, 21.1 ps off its plan
     - +5.4
     - in the lclk column
     - 0.0
     - +4.8 FF shift
     - none over the real tracks
     - 0
     - not kept
     - release_2_0.rst
   * - C18
     - 31773c8
     - speed grade, fclk capture asked 48 ps early: both offsets within 15 ps, lclk insertion 392.5 ps
     - +4.9
     - in the lclk column
     - 0.0
     - +5.5 FF shift
     - none over the real tracks
     - 0
     - 13,507 (standard cells)
     - release_2_0.rst
   * - S6
     - 10d972e
     - speed grade C18, whole sign-off with --record: FAIL on slack (shift input hold at FF)
     - +19.8 (sign-off, func)
     - in the lclk column
     - 0.0
     - -8.1 FF shift (530 endpoints)
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,780
     - signoff.rst
   * - C19
     - 0cdd06c
     - both products, input hold timed from the FF reference; speed grade's scan fclk lead 27 ps
     - +9.9 (1.0 GHz), +5.5 (speed grade)
     - in the lclk column
     - 0.0
     - +6.3 and +5.2 FF shift
     - none over the real tracks
     - 0
     - 12,919 and 13,655 (standard cells)
     - release_2_0.rst
   * - E2
     - 9f075d7
     - C19 of both products, sign-off slack and electrical: PASS
     - +21.1 (1.0 GHz), +20.8 (speed grade)
     - in the lclk column
     - 0.0
     - +6.1 and +4.8
     - not judged
     - not judged
     - not judged
     - signoff.rst
   * - M1
     - 9f075d7, f43358a
     - make signoff from a fresh clone: SIGNOFF PASS of both products; own checks pass but the speed grade's lclk insertion
     - +21.1 (1.0 GHz), +20.8 (speed grade)
     - in the lclk column
     - 0.0
     - +6.1 and +4.8 FF
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,164 and 13,928
     - signoff.rst
   * - D4, D5
     - f43358a
     - DRC draw 1 on both C19 layouts: no marker beyond the stock classes
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 beyond the stock classes
     - not judged
     - signoff.rst
   * - R1, R2
     - 6112b97
     - --release on both products: SIGNOFF PASS
     - +21.1 (1.0 GHz), +20.8 (speed grade)
     - in the lclk column
     - 0.0
     - +6.1 and +4.8 FF
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,164 and 13,928
     - signoff.rst
   * - D0, D1
     - e5175f1 (schedule varied)
     - speed grade from C19's placement to global route with no offset (D0) and the verdict offset alone (D1): mean lclk 356.7 and 390.3 ps
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not judged
     - release_2_1.rst
   * - A1
     - d2c8c78 (settings varied)
     - global route: verdict offset by cell pairs of its own, mean lclk 357.4 ps
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not judged
     - release_2_1.rst
   * - A2, A3, A5, A6
     - d2c8c78 (settings varied)
     - global route: trees from the mux outputs, 367.0 ps (A2); the rest stopped (mux in RVT, balance refused by a held mux)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not judged
     - release_2_1.rst
   * - A4, A8
     - d2c8c78 (settings varied)
     - global route: leaf slew aim 56 ps, 346.1 and 317.1 ps, lclk skew 46.8 and 54.1 ps
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not judged
     - release_2_1.rst
   * - A7
     - d2c8c78 (settings varied)
     - global route: the pin's wire cut back to its buffer, mux in LVT, 328.7 ps
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not judged
     - release_2_1.rst
   * - A9, A10, A12
     - d2c8c78 (settings varied)
     - global route: verdict pairs sized again at global route; built +7.3 to +14.0, -1.3 to +11.6 ps off; A12 stopped
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not judged
     - release_2_1.rst
   * - A11
     - d2c8c78 (settings varied)
     - global route: tree skew bound 50 ps, 352.0 ps
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not judged
     - release_2_1.rst
   * - A13
     - d2c8c78
     - global route: the release 2.1 flow, 328.1 ps, verdict pairs within 1.6 ps
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not judged
     - release_2_1.rst
   * - C20
     - d2c8c78
     - speed grade routed: mean lclk 325.8 ps, skew 31.7 ps, verdict offset within 2.1 ps, fclk capture within 10.4 ps
     - 0.0 (flow, ha_out_data[136])
     - in the lclk column
     - 0.0
     - +6.5 FF func, +4.9 FF shift
     - none over the real tracks
     - 0
     - 13,483 (standard cells)
     - release_2_1.rst
   * - S7
     - 09d80da
     - speed grade C20, --record: SIGNOFF PASS
     - +16.1 func SS
     - in the lclk column
     - 0.0
     - +1.8 FF shift
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,756
     - signoff.rst
   * - D6, D7
     - 6e49316
     - DRC draws 2 and 3 on C20: no marker beyond the stock classes; 252 of 630 windows judged with S7
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 beyond the stock classes
     - not judged
     - signoff.rst
   * - M2
     - db97aac
     - make signoff from a fresh clone, both products: SIGNOFF PASS and all 16 own checks each; final DEFs 4d1075a2... and 0f1ef7ea...
     - +21.1 (1.0 GHz), +16.1 (speed grade)
     - in the lclk column
     - 0.0
     - +6.1 FF and +1.8 FF shift
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,164 and 13,756
     - signoff.rst
   * - R3
     - 1839596
     - --release on the speed grade's C20 layout: SIGNOFF PASS
     - +16.1
     - in the lclk column
     - 0.0
     - +1.8 FF shift
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,756
     - signoff.rst
   * - K1
     - 4926717
     - port correlation on C19 and C20 against M2's timing output: flow up to 3.3 ps optimistic on input hold at FF, up to 66.7 ps pessimistic on outputs; five causes named
     - not judged
     - not judged
     - not judged
     - see record
     - not routed again
     - not judged
     - not judged
     - release_2_2.rst
   * - B1, B2, B3
     - ff0a906 with the settings of the record
     - 1.0 GHz global route: lclk mean 334.0 (pin buffer kept where built), 319.3 (beside the pin), 321.1 ps (with a 70 ps skew bound), against C19's 347.3 ps
     - not judged
     - not judged
     - not judged
     - repaired at the hold stage
     - not judged
     - not routed
     - not judged
     - release_2_2.rst
   * - L13, L20, L27, L34
     - 6bcacfb with the lead of the record
     - speed grade hold stage at leads 13, 20, 27, 34 ps: input class 179.5, 187.1, 201.9, 205.5 um2, no output hold cell
     - not judged
     - not judged
     - not judged
     - repaired at the hold stage
     - not judged
     - not routed
     - not judged
     - release_2_2.rst
   * - C21
     - 902b792
     - 1.0 GHz routed: mean lclk 318.4 ps, skew 43.7 ps; hold cells 3.10%, none on outputs
     - +31.6 (flow)
     - in the lclk column
     - 0.0
     - +7.5 FF (flow)
     - 872 tracks over the 25% reserve, none over the real tracks
     - 0
     - 13,052
     - release_2_2.rst
   * - C22
     - 902b792
     - speed grade routed: mean lclk 326.0 ps, skew 30.3 ps, offsets within 2.3 and 9.1 ps; hold cells 2.08%, none on outputs; lead built 15.9 ps
     - +19.2 (flow)
     - in the lclk column
     - 0.0
     - +7.4 FF (flow)
     - 2,178 tracks over the 25% reserve, none over the real tracks
     - 0
     - 13,316 (standard cells)
     - release_2_2.rst
   * - S8
     - 902b792
     - 1.0 GHz C21, --record: SIGNOFF PASS
     - +37.6 func SS
     - in the lclk column
     - 0.0
     - +6.7 FF
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,052
     - signoff.rst
   * - K2
     - 6bcacfb
     - port correlation on C21 and C22 against S8 and S9: hold at FF within 3.7 ps except the scan-shift inputs of one tree (timer difference, named)
     - not judged
     - not judged
     - not judged
     - see record
     - not routed again
     - not judged
     - not judged
     - release_2_2.rst
   * - S9
     - 615b894
     - speed grade C22, --record: SIGNOFF PASS
     - +17.5 func SS
     - in the lclk column
     - 0.0
     - +2.6 FF shift
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,589
     - signoff.rst
   * - D8 to D11
     - 902b792
     - DRC draws 2 and 3 on C21 and C22: no marker beyond the stock classes; 192 of 496 and 251 of 630 windows judged with S8 and S9
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 beyond the stock classes
     - not judged
     - signoff.rst
   * - K3
     - 6bcacfb
     - C22 in shift with the flow's timer on sign-off's Liberty copy (no change) and on sign-off's SPEF (``phy_rx`` hold at FF 1.7 against sign-off's 2.6 ps): the flow's extraction counts vias without resistance
     - not judged
     - not judged
     - not judged
     - see record
     - not routed again
     - not judged
     - not judged
     - release_2_2.rst
   * - M3
     - 8966b97
     - make signoff from a fresh clone, both products: SIGNOFF PASS and all 16 own checks each; final DEFs 3d0eea3d... and 853632e8...
     - +37.6 (1.0 GHz), +17.5 (speed grade)
     - in the lclk column
     - 0.0
     - +6.7 FF and +2.6 FF shift
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,052 and 13,589
     - signoff.rst
   * - R4
     - 5229d9f
     - --release on the 1.0 GHz product's C21 layout: SIGNOFF PASS
     - +37.6
     - in the lclk column
     - 0.0
     - +6.7 FF
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,052
     - signoff.rst
   * - R5
     - 066db46
     - --release on the speed grade's C22 layout: SIGNOFF PASS
     - +17.5
     - in the lclk column
     - 0.0
     - +2.6 FF shift
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,589
     - signoff.rst
   * - C23
     - 6e602c9
     - 1.0 GHz, release 2.3 RTL: stopped at the hold stage's guard (tree stage +43.8 on per-layer estimates, hold stage -15.3 on the extraction rules, CRC paths)
     - -15.3 (hold stage)
     - in the lclk column
     - not judged
     - not run
     - not routed
     - not routed
     - not judged
     - release_2_3.rst
   * - C24
     - 76f3cc5 without the tree-net hold
     - 1.0 GHz routed: lclk skew 89.8 ps, port register +56.7 ps (a BUFx6f on an lclk tree net from the scan_clk wire repair)
     - not judged
     - in the lclk column
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - release_2_3.rst
   * - C25
     - 76f3cc5
     - 1.0 GHz routed: mean lclk 291.4 ps, skew 55.0 ps; hold cells 3.38%, none on outputs; final DEF df188b71...
     - +46.8 (flow)
     - in the lclk column
     - 0.0
     - +8.6 FF (flow)
     - 946 tracks over the 25% reserve, none over the real tracks
     - 0 (router)
     - 13,012
     - release_2_3.rst
   * - K4
     - cd32852
     - speed grade, release 2.3 RTL on release 2.2's flow: mean lclk 341.7 ps, flow setup +1.7 ps
     - +1.7 (flow)
     - in the lclk column
     - 0.0
     - not judged
     - not judged
     - not judged
     - not judged
     - release_2_3.rst
   * - C26
     - 76f3cc5
     - speed grade routed: scan chain 11 inverted at its port, slow model 4.97 ps from flat on pl_tx hold; T2 (--only timing) +1.2 setup, +5.8 hold FF
     - +1.2 (T2)
     - in the lclk column
     - 0.0
     - +5.8 FF (T2)
     - not judged
     - not judged
     - not judged
     - release_2_3.rst
   * - C27
     - 76f3cc5 with the restitch fix
     - speed grade routed: scan shift passes; flow setup -0.3 ps, slow model 4.66 ps from flat
     - -0.3 (flow)
     - in the lclk column
     - -0.3
     - not judged
     - not judged
     - not judged
     - not judged
     - release_2_3.rst
   * - C28
     - 7073607
     - speed grade routed: mean lclk 342.5 ps, skew 30.2 ps, offsets +7.5 and -12.4 ps off; hold cells 2.28%, none on outputs; final DEF 27d74527...
     - +2.0 (flow)
     - in the lclk column
     - 0.0
     - +5.4 FF (flow)
     - 1,228 tracks over the 25% reserve, none over the real tracks
     - 0 (router)
     - 14,008
     - release_2_3.rst
   * - S10
     - 0e2b082
     - 1.0 GHz C25, --record: SIGNOFF PASS
     - +53.9
     - in the lclk column
     - 0.0
     - +8.3 FF
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,012
     - signoff.rst
   * - S11
     - 8045aea
     - speed grade C28, --record: SIGNOFF PASS
     - +5.0
     - in the lclk column
     - 0.0
     - +5.7 FF
     - none over the real tracks
     - 0 beyond the stock classes
     - 14,008
     - signoff.rst
   * - D12 to D15
     - 881e2a9
     - --only drc, seeds 2 and 3, on C25 and C28: pass; 197 of 496 and 254 of 630 windows judged with S10 and S11
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 beyond the stock classes
     - not judged
     - signoff.rst
   * - M4
     - 881e2a9
     - make signoff from a fresh clone, both products: SIGNOFF PASS and all 16 own checks each; final DEFs df188b71... and 27d74527...
     - +53.9 (1.0 GHz), +5.0 (speed grade)
     - in the lclk column
     - 0.0
     - +8.3 FF and +5.7 FF
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,012 and 14,008
     - signoff.rst
   * - R6
     - b664582
     - --release on the 1.0 GHz product's C25 layout: SIGNOFF PASS
     - +53.9
     - in the lclk column
     - 0.0
     - +8.3 FF
     - none over the real tracks
     - 0 beyond the stock classes
     - 13,012
     - signoff.rst
