Runs
====

Each row is a run that decided something. Slacks are at the slow corner with 5% on-chip
variation and the specification's uncertainties. Placement figures use the placer's
parasitic estimate and ideal clocks, so they are estimates. Area is standard-cell area
without the macros. The record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - lane-t3-place
     - 147eb52
     - prc_lane, T = 3
     - placement
     - +0.68
     - 0
     - not run
     - not run
     - not run
     - 342,686
   * - lane-t2-place
     - 147eb52 with T = 2
     - prc_lane, T = 2
     - placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 252,508
   * - top-place
     - d13d57a
     - prc_top
     - placement
     - +0.13
     - 0
     - not run
     - 53 tracks (estimate)
     - not run
     - 265,387
   * - lane-route-1
     - before 1557e48, with the back-end scripts
     - prc_lane, T = 3
     - GDS, sign-off
     - +0.728
     - 0
     - +0.032 (fast), -0.065 in shift mode
     - 0
     - 0
     - 352,924
   * - lane-route-2
     - 1557e48, with the back-end scripts
     - prc_lane, T = 3
     - GDS, sign-off
     - +0.709
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 357,509
   * - top-route-1
     - earlier versions of the scripts of b588374
     - prc_top, lanes from their routed views
     - GDS
     - -0.116
     - -0.548
     - +0.092 (fast); flat -0.081 and 68 clk_sym sinks under 4.4 ns
     - 0
     - 0
     - 291,886
   * - top-route-2
     - earlier versions of the scripts of b588374
     - prc_top, lanes from their routed views
     - GDS
     - -0.395
     - -0.915
     - +0.094 (fast); flat -0.065, -0.088 in shift mode
     - 0
     - 0
     - 290,663
   * - top-route-3
     - b588374
     - prc_top, lanes from their routed views
     - GDS, flat timing and clock report
     - -0.044 (flat +0.004)
     - -0.108 (flat 0)
     - +0.098 (fast); flat +0.020, +0.003 in shift mode
     - 0
     - 0
     - 296,772
   * - top-route-4
     - 086a55a
     - prc_top, lanes of lane-route-2
     - GDS, sign-off (third top run), flat timing
     - passes at sign-off; flat -0.044
     - flat -0.044
     - flat +0.014; -0.005 in shift mode
     - 0
     - 0
     - 303,787
   * - lane-route-3
     - e60ec7a
     - prc_lane, T = 3
     - GDS, sign-off
     - +0.419
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 364,255
   * - top-route-5
     - 13f9539
     - prc_top, lanes of lane-route-3
     - GDS, flat timing, clock report, sign-off
     - +0.075 (sign-off); flat +0.271
     - 0
     - +0.096 (sign-off); flat +0.084, +0.097 in shift mode
     - 0
     - 0
     - 310,081
   * - closure-1, lane
     - a10a8c2
     - prc_lane, T = 3, from an empty build folder
     - GDS, release sign-off
     - +0.419
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 364,255
   * - closure-1, top
     - a10a8c2
     - prc_top, lanes of closure-1
     - GDS, release sign-off, flat timing, clock report
     - +0.138 (sign-off); flat +0.228
     - 0
     - +0.090 (sign-off); flat +0.097, +0.094 in shift mode
     - 0
     - 0
     - 317,172
   * - closure-2, lane
     - 009f44b
     - prc_lane, T = 3, from an empty build folder, views from extracted wires
     - GDS, release sign-off
     - +0.419
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 364,255
   * - closure-2, top
     - 009f44b
     - prc_top, lanes of closure-2
     - GDS, release sign-off, flat timing and clock report at the RC corners
     - +0.181 (sign-off); flat +0.074
     - 0
     - +0.093 (sign-off); flat +0.088, +0.040 in shift mode
     - 0
     - 0
     - 331,709
   * - eco-1, lane
     - 7bf79a8
     - prc_lane, T = 3, from an empty build folder, as closure-2
     - GDS, release sign-off
     - +0.419
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 364,255
   * - eco-1, top 1.1
     - 7bf79a8
     - prc_top, release 1.1 again, lanes of eco-1
     - GDS, release sign-off, flat timing and clock report at the RC corners
     - +0.181 (sign-off); flat +0.074
     - 0
     - +0.093 (sign-off); flat +0.088, +0.040 in shift mode
     - 0
     - 0
     - 331,709
   * - eco-1, top 1.2
     - 7bf79a8
     - prc_top_eco, the transmit-mute ECO on the routed top of release 1.1
     - GDS, release sign-off, flat timing and clock report at the RC corners
     - +0.182 (sign-off); flat +0.074
     - 0
     - +0.093 (sign-off); flat +0.088, +0.041 in shift mode
     - 0
     - 0
     - 335,027

   * - power-1, lane placed
     - e80d121
     - prc_lane, release 1.3 RTL
     - placement
     - +0.63
     - 0
     - not run
     - not run
     - not run
     - 345,589
   * - power-1, lane first route
     - e80d121
     - prc_lane, release 1.3 RTL
     - GDS, whole sign-off: antenna check failed on one net (226 against 200)
     - +0.548 (sign-off)
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 370,627
   * - power-1, top first build
     - e80d121
     - prc_top, release 1.3 RTL, lanes of power-1 first route
     - GDS, flat timing and clock report: one clk_dsp sink at 5.213 ns
     - flat +0.043
     - 0
     - flat +0.079, +0.049 in shift mode
     - 0
     - 0
     - not read
   * - power-1, lane
     - a6b129d
     - prc_lane, antenna repair on the final routes
     - GDS, whole sign-off: record failed only, before runs/signoff.csv was updated
     - +0.550 (sign-off)
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 370,627
   * - power-1, top
     - a6b129d
     - prc_top, its own trees without skew on purpose, lanes of power-1
     - GDS, sign-off's figure checks, flat timing and clock report at the RC corners
     - +0.052 (sign-off); flat +0.076
     - 0
     - +0.094 (sign-off); flat +0.082, +0.032 in shift mode
     - 0
     - 0
     - 330,849

   * - release 1.3, lane
     - d468b1e
     - prc_lane, from an empty build folder
     - GDS, release sign-off
     - +0.550
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 370,627
   * - release 1.3, top
     - d468b1e
     - prc_top, lanes of release 1.3
     - GDS, release sign-off, extra DRC rules, antenna deck, flat timing and clock report at the RC corners
     - +0.052 (sign-off); flat +0.076
     - 0
     - +0.094 (sign-off); flat +0.082, +0.032 in shift mode
     - 0
     - 0
     - 330,849
   * - grade-200-0, lane
     - d465bca
     - prc_lane_200, release 1.3's RTL, flow and outline with the grade's constraints
     - GDS, flow's extraction
     - +0.216
     - 0
     - +0.116 (fast)
     - not read
     - 0
     - 371,491
   * - grade-200-0, top
     - d465bca
     - prc_top_200, lanes of grade-200-0
     - GDS, flow's extraction
     - -1.023
     - -9.709
     - +0.096 (fast)
     - not read
     - 0
     - 334,374
   * - grade-200-6, lane
     - acc18cd
     - prc_lane_200, the grade's outline and scan split
     - GDS, sign-off
     - +0.074
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 371,134
   * - grade-200-6, top
     - acc18cd
     - prc_top_200, lanes of grade-200-6
     - GDS, sign-off's timing, placement and routing checks; flat timing and clock report
       at the RC corners
     - +0.161 (sign-off); flat +0.158
     - 0
     - +0.094 (sign-off); flat +0.071, +0.046 in shift mode
     - 0
     - 0
     - 341,040
   * - release 1.4 run, 200 MHz lane
     - 90fc646
     - prc_lane_200, from an empty build folder
     - GDS, release sign-off
     - +0.074
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 371,134
   * - release 1.4 run, 200 MHz top
     - 90fc646
     - prc_top_200, lanes of the same run
     - GDS, release sign-off, extra DRC rules, antenna deck, flat timing and clock report
       at the RC corners
     - +0.161 (sign-off); flat +0.158
     - 0
     - +0.094 (sign-off); flat +0.071, +0.046 in shift mode
     - 0
     - 0
     - 341,040
   * - release 1.4 run, 170 MHz top
     - 90fc646
     - prc_top, layouts equal to release 1.3's
     - GDS, release sign-off (failed on a mutant's time-out; run again alone on the same
       build), extra DRC rules, antenna deck
     - +0.052 (sign-off, run again alone)
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 330,849
   * - release 1.4 run 2, 170 MHz lane
     - 3736f41
     - prc_lane, from an empty build folder, layout equal to release 1.3's
     - GDS, release sign-off
     - +0.550
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 370,627
   * - release 1.4 run 2, 170 MHz top
     - 3736f41
     - prc_top, lanes of the same run, layout equal to release 1.3's
     - GDS, release sign-off, extra DRC rules, antenna deck, flat timing and clock report
       at the RC corners
     - +0.052 (sign-off); flat +0.076
     - 0
     - +0.094 (sign-off); flat +0.082, +0.032 in shift mode
     - 0
     - 0
     - 330,849
   * - release 1.4 run 2, 200 MHz lane
     - 3736f41
     - prc_lane_200, from an empty build folder, layout equal to run 1's
     - GDS, release sign-off
     - +0.074
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 371,134
   * - release 1.4 run 2, 200 MHz top
     - 3736f41
     - prc_top_200, lanes of the same run, layout equal to run 1's
     - GDS, release sign-off, extra DRC rules, antenna deck, flat timing and clock report
       at the RC corners
     - +0.161 (sign-off); flat +0.158
     - 0
     - +0.094 (sign-off); flat +0.071, +0.046 in shift mode
     - 0
     - 0
     - 341,040
   * - spares-1, 170 MHz lane
     - 1d53ae8 before the allowance
     - prc_lane, spare pool, sizing for area
     - GDS (flow timing only)
     - +0.369 (flow)
     - 0
     - +0.114 (flow, fast)
     - 0
     - 0
     - 372,219 (53.15%, over the band)
   * - spares-2, 170 MHz lane
     - 611c3ce
     - prc_lane, spare pool, allowance 0.1 ns, sizing for area
     - GDS, sign-off (whole, working build)
     - +0.401
     - 0
     - +0.086 (fast, shift mode)
     - 0
     - 0
     - 363,564 (52.27%)
   * - spares-1, 200 MHz lane
     - 1d53ae8
     - prc_lane_200, spare pool
     - GDS, sign-off (whole, working build)
     - -0.006 (scan_in[5])
     - -0.006
     - +0.106 (fast)
     - 0
     - 0
     - 375,149
   * - spares-2, 200 MHz lane
     - 611c3ce
     - prc_lane_200, spare pool, repair aim 0.2 ns
     - GDS, sign-off (whole, working build)
     - +0.011
     - 0
     - +0.106 (fast)
     - 0
     - 0
     - 376,132 (52.59%)
   * - spares-2, 170 MHz top
     - 611c3ce
     - prc_top with the spares-2 lanes
     - GDS, sign-off (slack, power, placement and others), flat timing and clock report
     - +0.128 (sign-off); flat +0.081
     - 0
     - +0.094 (sign-off); flat +0.037, +0.020 in shift mode
     - 0
     - 0
     - 336,778
   * - spares-2, 200 MHz top
     - 611c3ce
     - prc_top_200 with the spares-2 lanes
     - GDS, sign-off (slack, power, placement and others), flat timing and clock report
     - +0.158 (sign-off); flat +0.057
     - 0
     - +0.056 (sign-off); flat +0.050, +0.039 in shift mode
     - 0
     - 0
     - 345,168
   * - release 1.5 run, 170 MHz lane
     - 611c3ce
     - prc_lane, spare pool, from an empty build folder
     - GDS, release sign-off
     - +0.401
     - 0
     - +0.086 (fast, shift mode)
     - 0
     - 0
     - 363,564
   * - release 1.5 run, 170 MHz top
     - 611c3ce
     - prc_top, spare pool, lanes of the same run
     - GDS, release sign-off, extra DRC rules, antenna deck, flat timing and clock report
       at the RC corners
     - +0.128 (sign-off); flat +0.081
     - 0
     - +0.094 (sign-off); flat +0.037, +0.020 in shift mode
     - 0
     - 0
     - 336,778
   * - release 1.5 run, 200 MHz lane
     - 611c3ce
     - prc_lane_200, spare pool, from an empty build folder
     - GDS, release sign-off
     - +0.011
     - 0
     - +0.106 (fast)
     - 0
     - 0
     - 376,132
   * - release 1.5 run, 200 MHz top
     - 611c3ce
     - prc_top_200, spare pool, lanes of the same run
     - GDS, release sign-off, extra DRC rules, antenna deck, flat timing and clock report
       at the RC corners
     - +0.158 (sign-off); flat +0.057
     - 0
     - +0.056 (sign-off); flat +0.050, +0.039 in shift mode
     - 0
     - 0
     - 345,168
   * - eco-2, 170 MHz top
     - 554ed5e
     - prc_top_eco, the offset-binary ECO in metal alone on release 1.5's routed top
     - route of the changed nets, final, sign-off in parts, the project's ECO checks
     - +0.128 (sign-off); flat +0.081
     - 0
     - +0.094 (sign-off); flat +0.037, +0.020 in shift mode
     - 0
     - 0
     - 336,778
   * - release 1.6 run, 170 MHz top
     - 3cc2e13
     - prc_top_eco, made on release 1.5's top rebuilt in the same run
     - ECO, release sign-off, extra DRC rules, antenna deck, the ECO's checks
     - +0.128 (sign-off); flat +0.081
     - 0
     - +0.094 (sign-off); flat +0.037, +0.020 in shift mode
     - 0
     - 0
     - 336,778
   * - respin-1, 170 MHz top
     - f3dc6a0
     - prc_top, tap-fetch fix and OFFSET in the RTL, first layout from synthesis
     - GDS, flat timing and clock report at the RC corners
     - flat +0.045
     - 0
     - flat -0.005 (fast), -0.020 in shift mode, at lane 2's shadow-to-active transfer
     - 0
     - not run
     - 338,288
   * - respin-1, 200 MHz top
     - f3dc6a0
     - prc_top_200, the same RTL, first layout from synthesis
     - GDS, flat timing and clock report at the RC corners
     - flat +0.057
     - 0
     - passed
     - 0
     - not run
     - 343,067
   * - respin-3, 170 MHz top
     - 5cd3bae
     - prc_top, balanced clock nets held, port nets free
     - GDS, whole sign-off, the project's checks
     - +0.162 (sign-off); flat +0.039
     - 0
     - +0.094 (sign-off); flat +0.050, +0.037 in shift mode
     - 0
     - 0
     - 337,440
   * - respin-3, 200 MHz top
     - 5cd3bae
     - prc_top_200, the same flow
     - GDS, whole sign-off, the project's checks
     - +0.163 (sign-off); flat +0.057
     - 0
     - +0.083 (sign-off); flat +0.081, +0.083 in shift mode
     - 0
     - 0
     - 341,367
   * - locked-bench release, 170 MHz
     - ed93e19
     - prc_lane and prc_top, the bench in ``tb/`` and ``model/`` as they stand
     - clean-clone ``make release``, whole sign-off of both levels, the project's checks
     - +0.162 (sign-off, top); flat +0.039
     - 0
     - +0.094 (sign-off, top); flat +0.050, +0.037 in shift mode
     - 0
     - 0
     - 337,440
   * - locked-bench release, 200 MHz
     - ed93e19
     - prc_lane_200 and prc_top_200, the same bench
     - clean-clone ``make release``, whole sign-off of both levels, the project's checks
     - +0.163 (sign-off, top); flat +0.057
     - 0
     - +0.083 (sign-off, top); flat +0.081, +0.083 in shift mode
     - 0
     - 0
     - 341,367

Records
-------

* `Tap count from the first placement <lane-taps.rst>`_
* `Top level through placement <top-place.rst>`_
* `Lane clock tree, routing and final layout <lane-route.rst>`_
* `Four-state reset simulation <xcheck.rst>`_
* `Latency by simulation <latency.rst>`_
* `Scan shift through every chain <scan-shift.rst>`_
* `Top clock trees, routing and final layout <top-clock-route.rst>`_
* `Mutants <mutants.rst>`_
* `First whole sign-off runs <signoff-1.rst>`_
* `Top level to sign-off <signoff-2.rst>`_
* `Rebuild for the flat misses, and sign-off of both levels <signoff-3.rst>`_
* `Closure run from an empty build folder, release 1.0 <closure-1.rst>`_
* `Closure run 2, release 1.1 <closure-2.rst>`_
* `ECO 1: per-stream transmit mute, release 1.2 <eco-mute.rst>`_
* `Clock pairs and timing exceptions <clock-pairs.rst>`_
* `Divider phase after each reset <divider-phase.rst>`_
* `Power respin, release 1.3 <power-respin.rst>`_
* `200 MHz speed grade, release 1.4 <speed-grade-200.rst>`_
* `Release 1.4 review: energy per cycle and functional paths <release-1.4-review.rst>`_
* `Spare pool, release 1.5 <spares.rst>`_
* `ECO 2: offset-binary output in metal alone, release 1.6 <eco-offset.rst>`_
* `Tap fetch respin (release 1.7) <fetch-respin.rst>`_
* `Locked bench <locked-bench.rst>`_
