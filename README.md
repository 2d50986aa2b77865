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

Release 1.7 is the layouts that commit `5cd3bae` builds
([Tap fetch respin](runs/fetch-respin.rst)). The update engine now serves a `TAP_SEL`
fetch between channel reports even when they are offered on every clk_upd cycle: it ends
the report in progress, holds `rpt_ready` low and fetches the tap before it takes
another, where release 1.6 took a report on every idle cycle and left the fetch pending
for as long as the reports came (Interface, Registers). The offset-binary setting of
release 1.6, OFFSET (`CTRL` bit 2), is part of the RTL of both grades, so the 200 MHz
grade has it too. Both tops are laid out again from synthesis, with the same floorplans,
pins and spare pool, and no spare is in use. The lanes' RTL, netlists and GDS are
release 1.5's (`make release14-identity`, `make release15-identity`). The top's clock
tree stage now holds the nets that its balanced clock cells drive, which kept the lanes'
clock pins within 0.04 ns of each other (design review F2).

Commit `ed93e19` builds the same layouts and runs the bench as it now stands
([Locked bench](runs/locked-bench.rst)); the commits after it change documents and
records only. `make release` on a clean clone of `ed93e19`, from an empty build folder
with sign-off 1.6d, passed every step of both grades in one run of 1 hour 41 minutes:
SIGNOFF PASS under the release bars for both lanes (29 checks each) and both tops (31
checks each), the project's checks, the identities with release 1.4's lane netlists and
release 1.5's lane GDS, the kit's extra DRC rules and the stricter antenna deck on both
tops (0 markers), and the power tables. Its four GDS equal release 1.7's byte for byte,
and `make handoff` in the same clone wrote and read back the views of both grades (24
read-backs passed, every spare free).

Release 1.6 (commit `3cc2e13`, [ECO 2](runs/eco-offset.rst)) added OFFSET to the routed
170 MHz top of release 1.5 in metal and vias alone, with 24 cells of the spare pool, and
left the lanes and the 200 MHz grade as release 1.5's. Its RTL patch
(`eco/offset_rtl.patch`), its spare-cell and routing
scripts (`flow/eco_*.tcl`, `flow/eco*.mk`, `tools/eco*`), its sign-off configuration
(`signoff/prc_top_eco.toml`) and its checks stay in the tree outside the build and CI:
they run at commit `3cc2e13`, where `make release` rebuilt release 1.5, made the ECO and
signed it off in 1 hour 36 minutes with every step passed.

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
| 1.7 | `5cd3bae` | tap fetch served between reports, OFFSET in the RTL of both grades, both tops laid out again; `ed93e19` builds the same layouts with the bench as it now stands | [Tap fetch respin](runs/fetch-respin.rst), [Locked bench](runs/locked-bench.rst) |

The build repeats bit for bit at the thread counts pinned in the Makefile.

## Targets and results

Every figure comes from the release run of commit `ed93e19` (Locked bench, Release run),
whose layouts equal release 1.7's and the working build's byte for byte; the lanes are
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
| Power, workload, typical corner (goal) | lane 31.1 mW, top 138.8 mW | 28.0 mW | 127.8 mW with the lanes | lane 35.3 mW, top 160.9 mW | 33.1 mW | 151.2 mW with the lanes |
| Setup slack, slow corner, 5% OCV | not negative | +0.401 ns (sign-off) | +0.162 ns (sign-off); flat +0.039 ns | not negative | +0.011 ns (sign-off) | +0.163 ns (sign-off); flat +0.057 ns |
| Worst functional setup path (scan left out), slow corner | not negative | +0.357 ns, `tag_sum[4]` to `u_accumulator.acc_q[32]` | +0.600 ns, the domain reset's recovery at the broadcast register; flat +0.254 ns, lane 1's reset recovery | not negative | +0.057 ns, the same lane path | +0.663 ns, the domain reset's recovery at the serializer; flat +0.057 ns, lane 0's accumulator |
| Hold slack, fast corner | not negative | +0.086 ns (sign-off) | +0.094 ns (sign-off); flat +0.050 ns, shift mode +0.037 ns | not negative | +0.106 ns (sign-off) | +0.083 ns (sign-off); flat +0.081 ns, shift mode +0.083 ns |
| Clock insertion, slow corner | 4.4 to 5.1 ns | | 4.693 to 4.871 ns, every sink, flat | the same | | 4.682 to 5.084 ns, every sink, flat |
| Skew within a domain, slow corner | at most 0.7 ns | | 0.178 ns | the same | | 0.362 ns |
| Skew on crossings, launch minus capture | at most 0.7 ns | | 0.103 ns, both corners | the same | | 0.215 ns, both corners |
| Utilization | lane 52% | 52.3% routed (52.27% by sign-off) with the spare pool | 72.0% with the lanes as macros | lane 52% | 52.6% routed (52.59% by sign-off) with the spare pool | 71.8% with the lanes as macros |
| Spare pool | about 1% of the logic cells | 16 groups, 224 cells, 2,903 um2 | 15 groups and 4 diodes, 244 cells, 2,907 um2, none used | the same | 16 groups, 224 cells, 2,903 um2 | 15 groups and 4 diodes, 244 cells, 2,907 um2 |
| Aspect | lane 1.6:1, block 1.5:1 | 1.601 | 1.497 | the same | 1.601 | 1.497 |
| Channels | at most 25 um | | 19.68 to 20.16 um | the same | | 19.68 to 20.16 um |
| Die area (goal) | lane 1,010,000 um2, top 7,300,000 um2, at RTL freeze | 1,008,952 um2 | 7,293,044 um2 | lane 1,028,000 um2, top 7,420,000 um2, the grade's outline | 1,027,186 um2 | 7,419,608 um2 |
| Static IR drop per level | 1.5% | 0.058% | 0.114% | 1.5% | 0.062% | 0.153% |
| Placed cells | estimates: 84,500 in all, lane 18,000 | 22,364 (18,694 logic) | 21,734 own; 87,010 over both levels | the same | 23,252 (18,750 logic) | 21,846 own; 87,320 over both levels |
| Scan chains | at most 500 flops, every chain shifts | 6 of 455 | 5 of 411 to 412 and the ring's 64, 30 chains shift | the same | 6 of 455 | 5 of 411 to 412 and the ring's 64, 30 chains shift |
| Coverage of lines, branches | 90% | | 99.9%, 99.4% | 90% | | 99.9%, 99.7% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 15 of 20 | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 15 of 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release (29 checks) | SIGNOFF PASS, release (31 checks) | SIGNOFF PASS | SIGNOFF PASS, release (29 checks) | SIGNOFF PASS, release (31 checks) |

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
release 1.6 in metal alone on the 170 MHz top and review rows E1 to E4
([ECO 2](runs/eco-offset.rst)); the tap-fetch fix of release 1.7, OFFSET in the RTL of
both grades, the fetch cases of the bench with their bounds, the sign-off fault
of the old engine, both tops laid out again and review rows F1 to F3
([Tap fetch respin](runs/fetch-respin.rst)); a clean-clone release run of both grades that
passed every step ([Locked bench](runs/locked-bench.rst)). `tb/pending` lists no open item.

The RTL was frozen for release 1.0 at commit `aab2536` and changed after freeze for
release 1.3 (commits `04c7559`, the mute folded in, and `e80d121`, the power measures),
for the reasons set out in the power record; releases 1.4 and 1.5 changed no RTL,
release 1.6 changed it only in the ECO's patch (`eco/offset_rtl.patch`), and release 1.7
changes the update engine and takes OFFSET into the RTL (commit `f3dc6a0`). RTL changes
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
The bench holds every OFFSET switch of a write answered with done to the second
or third clk_sym edge after byte 3 of the ring frame; a first version that accepted the
whole frame passed a planted fault that applies OFFSET one edge late, and the bench was
tightened until that fault and one that applies it an edge early failed. The simulation
has no delays, so the metastable and skewed cases of that bound rest on its derivation
in the interface chapter; writes answered late or cut by a reset keep the wider rule. At
200 MHz the bench runs clk_ring at 40.1 ns so that its frames meet every clk_sym phase.
The OFFSET and tap-fetch cases run at one seed in sign-off, the boundary at which two
reset pulses that just miss each other still clear OFFSET is not tested, and sign-off's
mutant draw hits no line of the OFFSET logic or of the tap-fetch fix; the fault of the
old engine and the fetch cases' bounds stand for the fix. The bench fetches no index with t of T
or more, which reads 0 in the RTL and the model, and its model sets `STATUS` bit 11 only
during the swap and never bit 13, so the fetch cases mask both in reads made while the
engine is busy. Thin margins, each named with
its path in its record: the 200 MHz lane's sign-off setup (+0.011 ns on a scan input),
the 200 MHz flat setup at a lane's accumulator (+0.057 ns), the 170 MHz flat setup at a
scan output (+0.039 ns; the worst functional path keeps +0.254 ns), the 170 MHz flat hold
at a lane's shadow-to-active tap transfer (+0.050 ns, shift mode +0.037 ns), and the
200 MHz top's serializer register, clocked 5.084 ns after the clk_dsp pin against the
5.1 ns limit. Placed cells over both levels exceed the specification's estimate of 84,500.
`.ci/run` passed in 25.4 minutes on an otherwise idle machine, over the 20 minutes aimed
at; its time goes mostly to the sign-off command's bench runs (325 to 331 s for each of
the four) and, for the 170 MHz grade, its mutant and coverage runs (444 and 347 s).

## Use

The project needs the installed `signoff` command (the sign-off), the team's synthesis,
place-and-route, simulation and equivalence tools (listed with their versions in
[tools/README.rst](tools/README.rst)), OpenROAD, Yosys, Verilator and KLayout, and the
IHP SG13G2 kit in `$PDK_ROOT`.

The test command is

    make test

which runs the sign-off command's lock, design and bench checks on both levels of the
170 MHz grade (`make test GRADE=200` on the 200 MHz grade's). The bench of every level
and grade is the testbench in `tb/` with the reference model in `model/`, run as they
stand; the lock check holds both equal to their locked copies. `make ci` adds the mutant check, the lane's flow through placement with
its floorplan and scan check, equivalence of the placed lane with the RTL, and the early
constraint checks of both levels; `make ci-grade GRADE=200` runs the 200 MHz grade's
design and bench checks, its lane through placement with the floorplan, scan and
equivalence checks, and its early checks of both levels. `.ci/run` runs both side by
side (25.4 minutes, 1,525 s, on a clean clone of commit `ed93e19` with an empty home
folder, the machine otherwise idle).

Every target builds the 170 MHz grade in `build/`; `make GRADE=200 TARGET` builds the
200 MHz grade in `build/g200/` with the same scripts (for example `make GRADE=200
final-top`, `make GRADE=200 flat-timing`, `make GRADE=200 signoff-top`).

`make signoff` (or `make release`, with the release bars) starts from an empty build
folder and builds both grades: each grade's lane to GDS and its views, each lane's
sign-off beside its top's layout and the project's checks, the identity of the lanes'
synthesized netlists with release 1.4's and of their GDS with release 1.5's, then the
sign-offs of both tops side by side (`TOPS_TOGETHER=0` runs them one after the other),
each with its DRC under the kit's extra rules and the stricter antenna deck beside it,
and last the power tables (`make power-tables`). `CLOSURE_GRADES=170` builds one grade. It stops at the
first failed step, names it, and writes each grade's `closure/summary.md` (`build/` and
`build/g200/`), from which the table above is taken. At commit `ed93e19` `make release`
ran from 00:45 to 02:26 (1 hour 41 minutes) and passed every step (Locked bench, Release
run). `TOPS_TOGETHER=0` runs the
tops' sign-offs one after the other and has not run whole.

`make handoff` writes the views for chip integration of the lane and the top of both
grades to `build/handoff/` and `build/g200/handoff/`:
GDS, LEF with supply pins, Liberty at the slow, typical and fast corners, netlists with
and without supply pins, SPEF at three extraction corners, the SDC of both modes and a
manifest of checksums, and the spare map of each level (every spare's cell, place, group,
clock and use), and reads every view back with KLayout and OpenSTA and the spare maps
against the databases. The
[integration notes](doc/integration.rst) describe them.

Other targets: `make final-lane`, `make final-top`, `make flat-timing`,
`make clock-report`, `make clock-pairs`, `make exception-paths`, `make xcheck`,
`make latency`, `make scan-shift-lane`, `make scan-shift-top`, `make divider-phase`,
`make mutant-probe`, `make pin-map`, `make lane-edge`, `make antenna-top`,
`make power-tables`, `make release14-identity`, `make release15-identity`,
`make functional-paths`, `make path-cells-lane` (one lane path cell by cell, its ends in
`PATH_FROM` and `PATH_TO`), `make check-spares-fault`, `make spare-map-fault`
(`SPARE_MAP_FAULT=moved` or `free`), `make release14-identity-fault` and
`make release15-identity-fault` (all must fail), and `make stage-pairs-lane-place` (and
the other levels and stages).

## Documents

- [Specification](doc/specification.rst): the plan, floorplan, clocking and budgets, and
  the 200 MHz grade's clocks, budgets and outline.
- [Interface](doc/interface.rst): ports, formats, arithmetic, latency, resets, ring and
  registers.
- [Integration notes](doc/integration.rst): pins, clocks and insertion, port budgets,
  resets, scan, power and the hand-off views.
- [Design review](doc/design_review.rst): findings R1 to R17, I1 to I10, M1 to M6, P1 to
  P6, W1 to W4, G1 to G5, S1 to S5, E1 to E4 and F1 to F3, and their tests.
- [Power measures of release 1.3](doc/power_measures.rst): the lane's datapath measures,
  their timing and their estimates.
- [Runs](runs/README.rst): the run table and records.
