# amazonite-prc

amazonite-prc is the transmit spatial precoder of a four-stream line-of-sight MIMO
backhaul transceiver, built in IHP SG13G2 at 170 MHz. Four streams of 12-bit I/Q pass a
4x4 matrix of complex FIR filters (T = 3 taps per path) and a per-antenna phase rotator,
and leave as four 14-bit streams. An update engine computes the filter taps from the far
receiver's channel reports, and four phase-tracking loops follow the antennas' LO phase.
The top level `prc_top` holds four hardened copies of the partition `prc_lane` and ten
SRAMs.

![routed top level](doc/images/prc_top_final.png)

The routed top level: four lanes along the north, the input captures along the south
edge, the engine's memories at the band centre, the report wires in the centre channel
and the ring wires in the channel between lanes 2 and 3.

## Targets and results

Figures come from the runs named in the last column, recorded in [runs/](runs/README.rst):
both levels from the RTL of commit `aab2536`, the lane from the flow of `e60ec7a` and the
top from the flow of `13f9539`. Flat figures read the top's and the lanes' final netlists
and parasitics together (the project's own scripts, nominal extraction); sign-off figures
come from the `signoff` command, which times the top with the lanes' timing views.

| Target (specification) | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Throughput, clk_dsp cycles per output sample | at most 4.0 | | 4.000 | bench `test=workload` |
| Latency port to port, clk_sym cycles | at most 8, equal on all streams | | 7, 7, 7, 7 | [latency](runs/latency.rst) |
| Latency phase word to output, clk_sym cycles | at most 7 | | 7 | [latency](runs/latency.rst) |
| Setup slack, slow corner, 5% OCV | not negative | +0.419 ns (sign-off) | +0.075 ns (sign-off); flat +0.271 ns | [signoff-3](runs/signoff-3.rst) |
| Hold slack, fast corner | not negative | +0.114 ns (sign-off) | +0.096 ns (sign-off); flat +0.084 ns, shift mode +0.097 ns | [signoff-3](runs/signoff-3.rst) |
| Clock insertion, slow corner | 4.4 to 5.1 ns | 0.89 to 1.00 ns inside the lane | 4.594 to 4.950 ns, every sink, flat | flat clock report, [signoff-3](runs/signoff-3.rst) |
| Skew within a domain, slow corner | at most 0.7 ns | 0.07 ns | 0.356 ns (clk_dsp) | flat clock report |
| Skew on crossings, launch minus capture | at most 0.7 ns | | 0.686 ns | flat clock report |
| Utilization | lane 52% | 52.3% routed | 71.6% with the lanes as macros | floorplan check, [signoff-3](runs/signoff-3.rst) |
| Aspect | lane 1.6:1, block 1.5:1 | 1.601 | 1.497 | floorplan check |
| Channels | at most 25 um | | 19.68 to 20.16 um | floorplan check |
| Static IR drop per level | 1.5% | 0.054% | 0.112% | [signoff-3](runs/signoff-3.rst) |
| Placed cells | estimates: 84,500 in all, lane 18,000 | 22,901 routed (18,053 logic) | 20,816 own, routed; 87,165 over both levels (sign-off) | [signoff-3](runs/signoff-3.rst) |
| Scan chains | at most 500 flops | 6 of 432 | 5 of 405 to 406, ring 64 | [scan-shift](runs/scan-shift.rst), [signoff-3](runs/signoff-3.rst) |
| Coverage of lines, branches | 90% | | 99.9%, 99.3% | `make coverage` |
| Mutants caught | 26 of 30, 14 of 20 | | passed, 6 survivors listed | [mutants](runs/mutants.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (30 checks) | [signoff-3](runs/signoff-3.rst) |

## Status

Closed: the specification and interface chapters, the design review table, the
reference model, the full RTL of both levels, the twelve-run testbench, coverage and the
mutant check in CI, the constraints of both levels and modes, synthesis, scan insertion,
floorplans, power grids, placement, clock trees, routing and GDS of both levels, the tap
count (T = 3), and the project's own checks on the routed layouts: flat timing in both
modes at both corners, clock insertion and crossing skew, utilization, aspect and
channels, scan shift through all 30 chains, four-state reset and latency, all passing.
Both levels are signed off in both modes: `signoff run` gives SIGNOFF PASS for the lane
of commit `e60ec7a` (28 checks) and for the top of commit `13f9539` (30 checks, levels
included) ([signoff-3](runs/signoff-3.rst)). `signoff/pending` lists no open item.

RTL freeze: commit `aab2536`. From there on an RTL change needs a reason from a report,
a review or a failing test. The last two RTL changes each have one: the engine's lane
decode (the mutant check's reading of the RTL) and the lane's clock gates in reset (the
top's gate-level check). The rebuild from `5016048` to `13f9539` changed placement, scan
order, repair and constraints, not the RTL.

Not covered by the sign-off runs, as they report: the kit's extra DRC rules at the top
(`[decks] extra_rules = false`, a design of over 10,000 cells) and density at both
levels; the lanes and the kit's memories are black boxes in the top's DRC and LVS, and
the lanes passed their own. Sign-off does not see antennas on nets across a lane's edge;
a stricter copy of the kit's antenna deck, run on the top's GDS, found none. The placed cell count, 87,165 over both levels, is 3% over the specification's estimate of 84,500. Six
mutants survive the bench and are listed in [mutants](runs/mutants.rst). The release
bars (`signoff run --release`) have not been applied.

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
