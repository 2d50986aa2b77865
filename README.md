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
the lane from the RTL of commit `aab2536` and the flow of `f598a2a`, the top from the flow
of `086a55a`. Flat figures read the top's and the lanes' final netlists and parasitics
together (the project's own scripts, nominal extraction); sign-off figures come from the
`signoff` command, which times the top with the lanes' timing views.

| Target (specification) | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Throughput, clk_dsp cycles per output sample | at most 4.0 | | 4.000 | bench `test=workload` |
| Latency port to port, clk_sym cycles | at most 8, equal on all streams | | 7, 7, 7, 7 | [latency](runs/latency.rst) |
| Latency phase word to output, clk_sym cycles | at most 7 | | 7 | [latency](runs/latency.rst) |
| Setup slack, slow corner, 5% OCV | not negative | +0.704 ns (sign-off) | passes at sign-off (45 of 45); flat -0.044 ns at `div_sync_w` | [signoff-1](runs/signoff-1.rst), [signoff-2](runs/signoff-2.rst) |
| Hold slack, fast corner | not negative | +0.118 ns (sign-off) | flat +0.014 ns; shift mode flat -0.005 ns | as above |
| Clock insertion, slow corner | 4.4 to 5.1 ns | 0.97 to 1.09 ns inside the lane | 4.595 to 4.859 ns, every sink, flat | [top-clock-route](runs/top-clock-route.rst) |
| Skew within a domain, slow corner | at most 0.7 ns | 0.12 ns | 0.243 ns | flat clock report |
| Skew on crossings, launch minus capture | at most 0.7 ns | | 0.662 ns | flat clock report |
| Utilization | lane 52% | 51.7% routed | 71.5% with the lanes as macros | [lane-route](runs/lane-route.rst) |
| Aspect | lane 1.6:1, block 1.5:1 | 1.60 | 1.498 | floorplan check |
| Channels | at most 25 um | | 20 um | floorplan check |
| Static IR drop per level | 1.5% | 0.05% | see Status | lane sign-off run |
| Placed cells | lane planned 18,000 | 21,400 (18,000 logic), 22,474 routed | 20,427 own, routed | [lane-taps](runs/lane-taps.rst) |
| Scan chains | at most 500 flops | 6 of 432 | 5 of 405 to 406, ring 64 | [scan-shift](runs/scan-shift.rst) |
| Coverage of lines, branches | 90% | | 99.9%, 99.3% | `make coverage` |
| Mutants caught | 26 of 30, 14 of 20 | | passed, 6 survivors listed | [mutants](runs/mutants.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | see Status | [signoff-1](runs/signoff-1.rst) |

## Status

Closed: the specification and interface chapters, the design review table, the
reference model, the full RTL of both levels, the twelve-run testbench, coverage and the
mutant check in CI, the constraints of both levels and modes, synthesis, scan insertion,
floorplans, power grids, placement, clock trees, routing and GDS of both levels, the tap
count (T = 3), the project's own four-state reset, latency, scan shift, clock insertion
and skew checks, and a whole sign-off run of the lane with SIGNOFF PASS.

RTL freeze: commit `aab2536`. From there on an RTL change needs a reason from a report,
a review or a failing test. The last two RTL changes each have one: the engine's lane
decode (the mutant check's reading of the RTL) and the lane's clock gates in reset (the
top's gate-level check).

Open: the top level's third whole sign-off run passed all 25 checks that reported
(slack, clocks, electrical, gatesim, routing, power, rtl and mutants among them) and
failed none, but IR drop, DRC, LVS and levels had not reported when the run was ended,
so the top has no sign-off verdict ([signoff-2](runs/signoff-2.rst)). The project's flat
timing at the top misses by -0.044 ns (functional setup at `div_sync_w`) and -0.005 ns
(shift-mode hold inside lane 3); both stand in `signoff/pending` with their causes. The
design is not signed off.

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
