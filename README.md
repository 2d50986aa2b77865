# amazonite-prc

amazonite-prc is the transmit spatial precoder of a four-stream line-of-sight MIMO
backhaul transceiver, built in IHP SG13G2 at 170 MHz. Four streams of 12-bit I/Q pass a
4x4 matrix of complex FIR filters (T = 3 taps per path) and a per-antenna phase rotator,
and leave as four 14-bit streams. An update engine computes the filter taps from the far
receiver's channel reports, and four phase-tracking loops follow the antennas' LO phase.
The top level `prc_top` holds four hardened copies of the partition `prc_lane` and ten
SRAMs.

![placed top level](doc/images/prc_top_place.png)

The placed top level: four lanes along the north, the input captures along the south
edge, the engine's memories at the band centre.

## Targets and results

Figures are from commit `e65ed7c` and the runs named in the last column, which are
recorded in [runs/](runs/README.rst). Placement figures use estimated parasitics and
ideal clocks, so they are estimates.

| Target (specification) | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Throughput, clk_dsp cycles per output sample | at most 4.0 | | 4.000 | bench `test=workload` |
| Latency port to port, clk_sym cycles | at most 8, equal on all streams | | 7, 7, 7, 7 | [latency](runs/latency.rst) |
| Latency phase word to output, clk_sym cycles | at most 7 | | 7 | [latency](runs/latency.rst) |
| Setup slack, slow corner, 5% OCV | not negative | +0.74 ns routed | +0.13 ns placed | [lane-route](runs/lane-route.rst), top placement |
| Hold slack, fast corner | not negative | +0.12 ns routed | not run | [lane-route](runs/lane-route.rst) |
| Clock insertion, slow corner | 4.4 to 5.1 ns at the top | 0.97 to 1.09 ns inside the lane | not built | [lane-route](runs/lane-route.rst) |
| Skew within a domain and across crossings | at most 0.7 ns | 0.12 ns spread | not built | [lane-route](runs/lane-route.rst) |
| Utilization, partition | 52% | 51.7% routed | | [lane-route](runs/lane-route.rst) |
| Aspect | lane 1.6:1, block 1.5:1 | 1.60 | 1.498 | floorplan check |
| Channels | at most 25 um | | 20 um | floorplan check |
| Static IR drop per level | 1.5% | 0.05% | not run | lane sign-off run |
| Placed cells | lane planned 18,000 | 21,400 (18,000 logic) | 16,900 own | [lane-taps](runs/lane-taps.rst) |
| Scan chains | at most 500 flops | 6 of 432 | 5 of 405 to 406, ring 64 | [scan-shift](runs/scan-shift.rst) |
| Mutants caught | 26 of 30, 14 of 20 | | passed | [mutants](runs/mutants.rst) |

## Status

Closed: the specification and interface chapters, the design review table, the
reference model, the full RTL of both levels, the twelve-run testbench (all passing in
the sign-off command's bench check), the mutant check, the constraints of both levels and
modes, synthesis, scan insertion, floorplans, power grids and placement of both levels,
the tap count (T = 3, runs/lane-taps.rst), the lane's clock trees, routing, GDS and views,
and the project's own four-state reset, latency and scan shift checks.

Open: the top level's clock trees, routing and GDS; the clock insertion and skew script
and flat timing across the hierarchy; a whole sign-off run of the top; coverage in CI;
RTL freeze. The design is not signed off. Open items stand in `signoff/pending`.

## Use

The project needs the installed `signoff` command (the sign-off), the team's synthesis,
place-and-route, simulation and equivalence tools (listed with their versions in
[tools/README.rst](tools/README.rst)), OpenROAD, Yosys, Verilator and KLayout, and the
IHP SG13G2 kit in `$PDK_ROOT`.

The test command is

    make test

which runs the sign-off command's lock, design and bench checks on both levels. `make ci`
adds the mutant check, the lane's flow through placement with its floorplan and scan
check, equivalence of the placed lane with the RTL, and the early constraint checks of
both levels; `.ci/run` calls it. Other targets: `make place-lane`, `make final-lane`,
`make place-top`, `make xcheck`, `make latency`, `make scan-shift-lane`,
`make scan-shift-top`, `make signoff-lane`, `make signoff-top`. Build results go to
`build/`.

## Documents

- [Specification](doc/specification.rst): the plan, floorplan, clocking and budgets.
- [Interface](doc/interface.rst): ports, formats, arithmetic, latency, resets, ring and
  registers.
- [Design review](doc/design_review.rst): findings R1 to R17 and their tests.
- [Runs](runs/README.rst): the run table and records.
