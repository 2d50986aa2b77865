# amazonite-prc

amazonite-prc is the transmit spatial precoder of a four-stream line-of-sight MIMO
backhaul transceiver, built in IHP SG13G2 in two speed grades, 170 MHz and 200 MHz. Four
streams of 12-bit I/Q pass a 4x4 matrix of complex FIR filters (T = 3 taps per path) and
a per-antenna phase rotator, and leave as four 14-bit streams. An update engine computes
the filter taps from the far receiver's channel reports, and four phase-tracking loops
follow the antennas' LO phase. The top level `prc_top` holds four hardened copies of the
partition `prc_lane` and ten SRAMs.

![routed top level](doc/images/prc_top_final.png)

The routed top level of the 170 MHz grade: four lanes along the north, the input captures
along the south edge, the engine's memories at the band centre, the report wires in the
centre channel and the ring wires in the channel between lanes 2 and 3. The 200 MHz
grade's top ([picture](doc/images/prc_top_200_final.png)) has the same plan on a
3326.88 by 2230.20 um die.

## Releases

Release 1.6 is release 1.5 with an output format setting, OFFSET (`CTRL` bit 2), added to
the routed 170 MHz top in metal and vias alone ([ECO 2](runs/eco-offset.rst)). With OFFSET
set, bit 13 of each of the eight output words is inverted, so the words leave as offset
binary for a DAC that takes it (Interface, Output format). The change uses 24 cells of
the top's spare pool (a flop, its write select, reset and read-back at the register file,
a buffer pair across the band, eight inverting gates in the gather's groups and one
antenna diode) and moves 75 pins on 52 nets. No cell was added, removed, moved or
resized: the base layers, fill included, equal release 1.5's, and only the Metal1, Via1,
Metal2, Via2, Metal3, Via3 and Metal4 masks change. The lanes and the whole 200 MHz grade
are release 1.5's, and the 200 MHz grade has no OFFSET. The released RTL, bench, model,
constraints and layout scripts are unchanged; the change's RTL, model and bench are the
patches in `eco/`, which the build applies to a copy. `make release` rebuilds release
1.5, checks that its four GDS equal release 1.5's (`make release15-identity`), makes the
change on the routed top and signs it off with its own configuration
(`signoff/prc_top_eco.toml`), whose frozen table keeps the base layers and the clock
tree. `make release` on a clean clone of commit `3cc2e13`, from an empty build folder
with sign-off 1.6d, ran from 03:01 to 04:37 (1 hour 36 minutes) and passed every step of
both grades: SIGNOFF PASS under the release bars for `prc_lane`, the ECO'd top
`prc_top_eco`, `prc_lane_200` and `prc_top_200`, the identities with release 1.4's
netlists and release 1.5's GDS, the ECO's checks (equivalence with the patched RTL,
flat timing, clocks, pairs, floorplan and scan, scan shift, four-state, latency, divider
phase, the GDS layers), the extra DRC rules and the stricter antenna deck on both tops
(0 markers) and the power tables; `make handoff` then wrote and read back the views of
both grades. No slack of the 170 MHz top fell with the change, and the run's GDS equal
the working build's, from which the record takes its figures.

Release 1.5 is the layouts that commit `611c3ce` builds (the commits after it change
documents and comments only): both grades of release 1.4 with a pool of spare cells in
the base layers of both levels ([Spare pool](runs/spares.rst)), so that the next change
can be made in metal and vias alone. Each lane holds 16 spare groups on a 4 x 4 grid,
each top 15 groups at the logic they serve, with two antenna diodes each and four more
diodes at the east outputs. A group holds two inverters, two nand2, two nor2, an xor2, a
mux2, an a21oi, a buf_4 and a scan flop with reset, its inputs tied; the flops are
clocked, reset and stitched like the design's own. Every layout changed for the pool. The RTL, the
bench and model, the constraints and the limits are release 1.4's, and both grades'
synthesized netlists equal release 1.4's byte for byte (`make release14-identity`); the
top is synthesized against the lane's timing budget, release 1.4's view
([budgets](budgets/README.rst)). The 170 MHz lane made room for its pool at its fixed
outline by dropping the hold cells of its shadow-to-active tap transfers, whose repair
allowance for the top's pin skew fell from 0.2 to 0.1 ns, and by sizing down where paths
had slack: it routes at 52.27% with the pool, where release 1.4 routed at 52.99% without
one. `make handoff` writes a spare map of each level and grade, and the
[integration notes](doc/integration.rst) describe how a metal-only fix uses the pool.
`make release` on a clean clone of commit `611c3ce`, from an empty build folder with
sign-off 1.6d, ran from 21:30 to 23:04 (1 hour 33 minutes) with the default schedule
and passed every step of both grades: SIGNOFF PASS under the release bars for
`prc_lane`, `prc_top`, `prc_lane_200` and `prc_top_200` with their goals met, the
project's checks of both grades, the identity with release 1.4's synthesized netlists,
the extra DRC rules and the stricter antenna deck on both tops (0 markers), and the power
tables of both grades; `make handoff` then wrote and read back the views and spare maps
of both grades. The run's layouts equal those of the working build from which the run
record takes its figures, byte for byte.

Release 1.4 is the layouts that commit `3736f41` builds: the 170 MHz design of release
1.3 and beside it a 200 MHz speed grade of both levels
([200 MHz speed grade](runs/speed-grade-200.rst)). Both grades come from one RTL, one
bench and model, and one set of constraints and flow scripts; the grade is a variable of
the build. The 200 MHz grade runs clk_dsp at 5.0 ns (clk_sym 20 ns, clk_upd 10 ns), keeps
the neighbours' port budgets in ns, and has its own outline, which holds its own cells at
52%. Its release run on a clean clone passed every step in 3 hours 4 minutes.

Each earlier release is rebuilt by `make release` on a clean clone of its commit:

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | `a10a8c2` | first signed-off layout of both levels | [Closure run 1](runs/closure-1.rst) |
| 1.1 | `009f44b` | lane timing views from the routed lane's own extraction, top rebuilt on them | [Closure run 2](runs/closure-2.rst) |
| 1.2 | `7bf79a8` | release 1.1 with the transmit mute as an ECO on the routed top; its closure run builds 1.1 and then the ECO | [ECO 1](runs/eco-mute.rst) |
| 1.3 | `d468b1e` | power respin from RTL, the mute in the RTL | [Power respin](runs/power-respin.rst) |
| 1.4 | `3736f41` | release 1.3 at 170 MHz and a 200 MHz speed grade of both levels | [200 MHz speed grade](runs/speed-grade-200.rst) |
| 1.5 | `611c3ce` | both grades with a spare pool in the base layers of both levels | [Spare pool](runs/spares.rst) |
| 1.6 | `3cc2e13` | release 1.5 with OFFSET on the 170 MHz top in metal alone, from the spare pool | [ECO 2](runs/eco-offset.rst) |

The build repeats bit for bit at the thread counts pinned in the Makefile.

## Targets and results

Every figure comes from the clean-clone release run of commit `3cc2e13` (ECO 2, Release
run), whose layouts equal the working build's from which the run record takes its
figures. The 170 MHz top is release 1.6's, after the ECO; the other three layouts are
release 1.5's, whose figures the run repeated. Flat figures read the top's and the lanes' final netlists and
parasitics together (the project's own scripts, at sign-off's RC corners: maximum RC at
the slow corner, minimum at the fast); sign-off figures come from the `signoff` command,
which extracts the routed layout itself and times the top with the lanes' timing views.
Where the two grades' limits differ, the limit column gives both.

| Target (specification) | Limit, 170 MHz | 170 MHz lane | 170 MHz top | Limit, 200 MHz | 200 MHz lane | 200 MHz top |
|---|---|---|---|---|---|---|
| Throughput, clk_dsp cycles per output sample | at most 4.0 | | 4.000 (bench `test=workload`) | at most 4.0 | | 4.000 |
| Latency port to port, clk_sym cycles | at most 8, equal on all streams | | 7, 7, 7, 7 | the same | | 7, 7, 7, 7 |
| Latency phase word to output, clk_sym cycles | at most 7 | | 7, 7, 7, 7 | the same | | 7, 7, 7, 7 |
| Power, workload, typical corner (goal) | lane 31.1 mW, top 138.8 mW | 28.0 mW | 127.8 mW with the lanes | lane 35.3 mW, top 160.9 mW | 32.8 mW | 150.7 mW with the lanes |
| Setup slack, slow corner, 5% OCV | not negative | +0.401 ns (sign-off) | +0.128 ns (sign-off); flat +0.081 ns | not negative | +0.011 ns (sign-off) | +0.158 ns (sign-off); flat +0.057 ns |
| Worst functional setup path (scan left out), slow corner | not negative | +0.357 ns, `tag_sum[4]` to `u_accumulator.acc_q[32]` | +1.012 ns, engine; flat +0.277 ns, lane 0's reset recovery | not negative | +0.057 ns, the same lane path | +0.193 ns, input sample to serializer; flat +0.057 ns, lane 3's accumulator |
| Hold slack, fast corner | not negative | +0.086 ns (sign-off) | +0.094 ns (sign-off); flat +0.037 ns, shift mode +0.020 ns | not negative | +0.106 ns (sign-off) | +0.056 ns (sign-off); flat +0.050 ns, shift mode +0.039 ns |
| Clock insertion, slow corner | 4.4 to 5.1 ns | | 4.689 to 4.897 ns, every sink, flat | the same | | 4.709 to 5.045 ns, every sink, flat |
| Skew within a domain, slow corner | at most 0.7 ns | | 0.208 ns | the same | | 0.336 ns |
| Skew on crossings, launch minus capture | at most 0.7 ns | | 0.120 ns, both corners | the same | | 0.269 ns, both corners |
| Utilization | lane 52% | 52.3% routed (52.27% by sign-off) with the spare pool | 71.9% with the lanes as macros | lane 52% | 52.6% routed (52.59% by sign-off) with the spare pool | 71.8% with the lanes as macros |
| Spare pool | about 1% of the logic cells | 16 groups, 224 cells, 2,903 um2 | 15 groups and 4 diodes, 244 cells, 2,907 um2; 24 used by release 1.6 | the same | 16 groups, 224 cells, 2,903 um2 | 15 groups and 4 diodes, 244 cells, 2,907 um2 |
| Aspect | lane 1.6:1, block 1.5:1 | 1.601 | 1.497 | the same | 1.601 | 1.497 |
| Channels | at most 25 um | | 19.68 to 20.16 um | the same | | 19.68 to 20.16 um |
| Die area (goal) | lane 1,010,000 um2, top 7,300,000 um2, at RTL freeze | 1,008,952 um2 | 7,293,044 um2 | lane 1,028,000 um2, top 7,420,000 um2, the grade's outline | 1,027,186 um2 | 7,419,608 um2 |
| Static IR drop per level | 1.5% | 0.058% | 0.117% | 1.5% | 0.060% | 0.134% |
| Placed cells | estimates: 84,500 in all, lane 18,000 | 22,364 (18,694 logic) | 21,464 own; 87,002 over both levels | the same | 23,252 (18,750 logic) | 22,165 own; 87,397 over both levels |
| Scan chains | at most 500 flops, every chain shifts | 6 of 455 | 5 of 411 to 412 and the ring's 64, 30 chains shift | the same | 6 of 455 | 5 of 411 to 412 and the ring's 64, 30 chains shift |
| Coverage of lines, branches | 90% | | 99.9%, 99.4% | 90% | | 99.9%, 99.7% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 15 of 20 | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 15 of 20 |
| Change in metal (ECO'd 170 MHz top) | metal and vias only | | 0, 0, 0, 0; 52 nets rerouted, 24 spares used; Metal1 to Metal4 and Via1 to Via3 only | | | |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release (29 checks) | SIGNOFF PASS, release (31 checks, `prc_top_eco`) | SIGNOFF PASS | SIGNOFF PASS, release (29 checks) | SIGNOFF PASS, release (30 checks) |

## Status

Closed: the RTL of both levels and its testbench, coverage and the mutant check; the
constraints of both levels and modes for both grades; synthesis, scan, floorplans, power
grids, placement, clock trees, routing and GDS of both levels in both grades; the lanes'
timing views from extracted wires; `make signoff`, which rebuilds both grades from an
empty build folder and runs sign-off and the project's checks; the hand-off views of both
grades (`make handoff`); the integration notes, with the 200 MHz grade's clocks, budgets,
latency and power; the clock-pair report and the table of timing exceptions of both
grades ([Clock pairs and timing exceptions](runs/clock-pairs.rst)); the divider-phase
result after each reset on the RTL and on the final netlists
([Divider phase after each reset](runs/divider-phase.rst)); the power respin of release
1.3 ([Power respin](runs/power-respin.rst)); the 200 MHz grade, its rounds, the worst
paths of every clock pair at placement and after the tree, before and after, and its
review rows G1 to G5 ([200 MHz speed grade](runs/speed-grade-200.rst)); the spare pool
of both levels and grades, its spare maps and checks, the 170 MHz lane's area recovery
and review rows S1 to S5 ([Spare pool](runs/spares.rst)); the offset-binary change of
release 1.6 in metal alone on the 170 MHz top, its patches, bench cases, sign-off
configuration with the frozen table, checks, hand-off and review rows E1 to E4
([ECO 2](runs/eco-offset.rst)). `tb/pending` lists no open item.

The RTL was frozen for release 1.0 at commit `aab2536` and changed after freeze for
release 1.3 (commits `04c7559`, the mute folded in, and `e80d121`, the power measures),
for the reasons set out in the power record; releases 1.4 and 1.5 changed no RTL, and
release 1.6 changes it only in the ECO's patch (`eco/offset_rtl.patch`). RTL changes
for the 200 MHz grade alone would sit behind the define `PRC_GRADE_200`, which its design
files and synthesis set. The transmit mute's ECO scripts, which add cells, stay beside the
spare-cell patch step (`ECO_METHOD=cones`); the mute's patch and its sign-off
configuration are at commit `7bf79a8`.

Not covered, as the sign-off runs report: density at both levels; the lanes and the
kit's memories are black boxes in the top's DRC and LVS, and the lanes passed their own;
at a release of over 10,000 cells the kit's extra DRC rules are left out, so the top's
run on their own beside its sign-off (`signoff/prc_top_extra_rules.toml` and
`prc_top_200_extra_rules.toml`). Sign-off does not see antennas on nets across a lane's
edge, so a stricter copy of the kit's antenna deck runs on each top's GDS with the lanes
in it (`make antenna-top`). The maximum and minimum SPEF are the nominal extraction
scaled by 1.12 and 0.88, as sign-off scales its own, since the kit's rules are nominal
only. The lock check is N/A in a clone without the locked copy beside it; `make test` in
the working tree compares the lock and passes. The mutant and coverage runs of CI are
the 170 MHz grade's; the 200 MHz grade's sign-off runs both on the same RTL.

Open and thin: four mutants survive the sign-off bench at the lane's level and seven at
the top's, at both grades, since that bench may not reach inside the design;
internal-state probes (`make mutant-probe`) show all of them ([Mutants](runs/mutants.rst)).
The locked bench judges a ring write by its status alone and not by bytes 10 and 11 of
the answer; the patched bench of release 1.6 checks both bytes of every write it makes.
The patched bench holds every OFFSET switch of a write answered with done to the second
or third clk_sym edge after byte 3 of the ring frame; a first version that accepted the
whole frame passed a planted fault that applies OFFSET one edge late, and the bench was
tightened until that fault and one that applies it an edge early failed. The simulation
has no delays, so the metastable and skewed cases of that bound rest on its derivation
in the interface chapter; writes answered late or cut by a reset keep the wider rule. The
new cases run at one seed in sign-off (seeds 1 to 8 passed by hand), the boundary at which
two reset pulses that just miss each other still clear OFFSET is not tested, and
sign-off's mutant draw hits no line of the OFFSET logic. Several slacks fell with the pool and are named with their paths in
the run record: the 170 MHz flat hold at a lane's shadow-to-active tap transfer (+0.037 ns,
shift mode +0.020 ns, against +0.082 and +0.032 ns in release 1.4), the 200 MHz lane's
sign-off setup (+0.011 ns on a scan input, against +0.074 ns), the 200 MHz flat setup at
a lane's accumulator (+0.057 ns, against +0.158 ns) and the 200 MHz top's sign-off hold
(+0.056 ns on a scan input, against +0.094 ns). Placed cells over both levels
exceed the specification's estimate of 84,500.

## Use

The project needs the installed `signoff` command (the sign-off), the team's synthesis,
place-and-route, simulation and equivalence tools (listed with their versions in
[tools/README.rst](tools/README.rst)), OpenROAD, Yosys, Verilator and KLayout, and the
IHP SG13G2 kit in `$PDK_ROOT`.

The test command is

    make test

which runs the sign-off command's lock, design and bench checks on both levels of the
170 MHz grade, and the design and bench checks of the ECO'd top's configuration on a
copy of the RTL, model and bench with the patches in `eco/` applied. `make ci` adds the mutant check, the lane's flow through placement with
its floorplan and scan check, equivalence of the placed lane with the RTL, and the early
constraint checks of both levels; `make ci-grade GRADE=200` runs the 200 MHz grade's
design and bench checks, its lane through placement with the floorplan, scan and
equivalence checks, and its early checks of both levels. `.ci/run` runs both side by
side (12.2 minutes, 731 s, on a clean clone of commit `3cc2e13` with an empty home folder).

Every target builds the 170 MHz grade in `build/`; `make GRADE=200 TARGET` builds the
200 MHz grade in `build/g200/` with the same scripts (for example `make GRADE=200
final-top`, `make GRADE=200 flat-timing`, `make GRADE=200 signoff-top`).

`make signoff` (or `make release`, with the release bars) starts from an empty build
folder and builds both grades: each grade's lane to GDS and its views, each lane's
sign-off beside its top's layout and the project's checks, the identity of the
synthesized netlists with release 1.4's and of the GDS with release 1.5's, then the
offset-binary ECO on the 170 MHz top and the project's checks on it (`build/eco/`), then
the sign-offs of the ECO'd 170 MHz top and the 200 MHz top side by side (`TOPS_TOGETHER=0` runs them one after the other), each with its DRC
under the kit's extra rules and the stricter antenna deck beside it, and last the power
tables (`make power-tables`). `CLOSURE_GRADES=170` builds one grade. It stops at the
first failed step, names it, and writes each grade's `closure/summary.md` (`build/` and
`build/g200/`), from which the table above is taken. At commit `611c3ce` it took 1 hour
33 minutes with the power tables, the tops' sign-offs side by side (the default since
release 1.5, the schedule that release 1.4's run used); release 1.4's run of the same
schedule took 3 hours 4 minutes in at most 40 GB of memory. `TOPS_TOGETHER=0` runs the
tops' sign-offs one after the other and has not run whole.

`make handoff` writes the views for chip integration of the lane and the top of both
grades to `build/handoff/` and `build/g200/handoff/`:
GDS, LEF with supply pins, Liberty at the slow, typical and fast corners, netlists with
and without supply pins, SPEF at three extraction corners, the SDC of both modes and a
manifest of checksums, and the spare map of each level (every spare's cell, place, group,
clock and use), and reads every view back with KLayout and OpenSTA and the spare maps
against the databases. The 170 MHz top is handed off after the ECO: its abstract must
equal release 1.5's byte for byte, and `prc_top_liberty_changes.txt` lists what changed
in its timing models (clock-to-output arcs of some east outputs, by at most 0.1 ns). The
[integration notes](doc/integration.rst) describe them.

Other targets: `make final-lane`, `make final-top`, `make flat-timing`,
`make clock-report`, `make clock-pairs`, `make exception-paths`, `make xcheck`,
`make latency`, `make scan-shift-lane`, `make scan-shift-top`, `make divider-phase`,
`make mutant-probe`, `make pin-map`, `make lane-edge`, `make antenna-top`,
`make power-tables`, `make release14-identity`, `make release15-identity`,
`make functional-paths`, `make path-cells-lane` (one lane path cell by cell, its ends in
`PATH_FROM` and `PATH_TO`), `make check-spares-fault`, `make spare-map-fault`
(`SPARE_MAP_FAULT=moved`, `used` or `free`), `make release15-identity-fault` and
`make eco-gds-layers-fault` (all must fail), `make stage-pairs-lane-place` (and the
other levels and stages), and for the ECO `make test-eco`, `make eco-final`,
`make eco-checks`, `make eco-gds-layers`, `make eco-antenna` and `make signoff-eco`.

## Documents

- [Specification](doc/specification.rst): the plan, floorplan, clocking and budgets, and
  the 200 MHz grade's clocks, budgets and outline.
- [Interface](doc/interface.rst): ports, formats, arithmetic, latency, resets, ring and
  registers.
- [Integration notes](doc/integration.rst): pins, clocks and insertion, port budgets,
  resets, scan, power and the hand-off views.
- [Design review](doc/design_review.rst): findings R1 to R17, I1 to I10, M1 to M6, P1 to
  P6, W1 to W4, G1 to G5, S1 to S5 and E1 to E4, and their tests.
- [Power measures of release 1.3](doc/power_measures.rst): the lane's datapath measures,
  their timing and their estimates.
- [Runs](runs/README.rst): the run table and records.
