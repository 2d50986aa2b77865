# amazonite-prc

amazonite-prc is the transmit spatial precoder of a four-stream line-of-sight MIMO
backhaul transceiver, built in IHP SG13G2 at 170 MHz. Four streams of 12-bit I/Q pass a
4x4 matrix of complex FIR filters (T = 3 taps per path) and a per-antenna phase rotator,
and leave as four 14-bit streams. An update engine computes the filter taps from the far
receiver's channel reports, and four phase-tracking loops follow the antennas' LO phase.
The top level `prc_top` holds four hardened copies of the partition `prc_lane` and ten
SRAMs.

![routed top level](doc/images/prc_top_final.png)

The routed top level of release 1.3: four lanes along the north, the input captures along the south
edge, the engine's memories at the band centre, the report wires in the centre channel
and the ring wires in the channel between lanes 2 and 3.

## Releases

Release 1.3 is the layout that commit `d468b1e` builds, a respin of both levels from
RTL for power ([Power respin](runs/power-respin.rst)). Over the testbench's workload at
the typical corner a lane takes 28.6 mW and the block 130.3 mW, against 34.6 and
154.2 mW in release 1.2, which meets the goals of 31.1 and 138.8 mW. The lane's clk_dsp
datapath keeps its products in carry-save form into the tap sums, takes three products a
tap with the tap sums held in the banks, and keeps a per-stream history in place of the
delay line (Power measures of release 1.3). The transmit mute of release 1.2 is now part
of the RTL, the clk_dsp clock gates no longer take their reset term from the clk_sym
reset synchronizer, and both levels were laid out again. `make release` on a clean clone
of commit `d468b1e` rebuilt both levels from an empty build folder, gave SIGNOFF PASS under
the release bars for the lane (29 checks) and the top (30 checks, the power goal among
them), passed the top's DRC with the kit's extra rules, the stricter antenna deck across
the lanes' edges and every project check, and wrote the power tables, in 2 hours
33 minutes ([Power respin](runs/power-respin.rst), Release run).

### 200 MHz speed grade (release 1.4, in progress)

A faster grade of the same design, clk_dsp at 200 MHz (clk_sym 20 ns, clk_upd 10 ns), is
built beside the 170 MHz design from the same RTL, bench, model, constraints and flow:
`make GRADE=200 TARGET` builds it in `build/g200`, and `signoff/prc_lane_200.toml` and
`signoff/prc_top_200.toml` sign it off against the locked limits of the grade. It closed
with constraints and flow settings alone, so the RTL is release 1.3's; the 170 MHz grade's
netlists and GDS equal release 1.3's byte for byte (`make release13-identity`). The
record is [200 MHz speed grade](runs/speed-grade-200.rst). On the working build of commit
`acc18cd` the grade's lane gave SIGNOFF PASS apart from the record check, whose row was
not yet written, and the top's timing checks passed (setup +0.161 ns, hold +0.094 ns);
its whole sign-off and the release run of both grades are open.

Each earlier release is rebuilt by `make release` on a clean clone of its commit:

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | `a10a8c2` | first signed-off layout of both levels | [Closure run 1](runs/closure-1.rst) |
| 1.1 | `009f44b` | lane timing views from the routed lane's own extraction, top rebuilt on them | [Closure run 2](runs/closure-2.rst) |
| 1.2 | `7bf79a8` | release 1.1 with the transmit mute as an ECO on the routed top; its closure run builds 1.1 and then the ECO | [ECO 1](runs/eco-mute.rst) |
| 1.3 | `d468b1e` | power respin from RTL, the mute in the RTL | [Power respin](runs/power-respin.rst) |

The build repeats bit for bit at the thread counts pinned in the Makefile.

## Targets and results

Every figure comes from the clean-clone release run of commit `d468b1e` (Power respin,
Release run), whose layouts are byte for byte those of the working build at commit
`2e5f8aa`. Flat figures read the top's and the lanes' final netlists and parasitics
together (the project's own scripts, at sign-off's RC corners: maximum RC at the slow
corner, minimum at the fast); sign-off figures come from the `signoff` command, which
extracts the routed layout itself and times the top with the lanes' timing views. The
last column gives release 1.2's figure where it differs.

| Target (specification) | Limit | Lane | Top | Release 1.2 |
|---|---|---|---|---|
| Throughput, clk_dsp cycles per output sample | at most 4.0 | | 4.000 (bench `test=workload`) | |
| Latency port to port, clk_sym cycles | at most 8, equal on all streams | | 7, 7, 7, 7 | |
| Latency phase word to output, clk_sym cycles | at most 7 | | 7, 7, 7, 7 | |
| Power, workload, typical corner (goal) | lane 31.1 mW, top 138.8 mW | 28.6 mW | 130.3 mW with the lanes | 34.6 mW, 154.2 mW |
| Setup slack, slow corner, 5% OCV | not negative | +0.550 ns (sign-off) | +0.052 ns (sign-off); flat +0.076 ns | lane +0.419, top +0.182 (sign-off) |
| Hold slack, fast corner | not negative | +0.093 ns (sign-off) | +0.094 ns (sign-off); flat +0.082 ns, shift mode +0.032 ns | shift mode +0.041 ns |
| Clock insertion, slow corner | 4.4 to 5.1 ns | | 4.691 to 5.045 ns, every sink, flat | 4.628 to 4.954 ns |
| Skew within a domain, slow corner | at most 0.7 ns | | 0.198 ns (clk_dsp) | 0.257 ns |
| Skew on crossings, launch minus capture | at most 0.7 ns | | 0.282 ns, both corners | 0.684 ns |
| Utilization | lane 52% | 53.0% routed (52.99% by sign-off) | 71.9% with the lanes as macros | lane 52.3% |
| Aspect | lane 1.6:1, block 1.5:1 | 1.601 | 1.497 | |
| Channels | at most 25 um | | 19.68 to 20.16 um | |
| Die area, outline at RTL freeze | lane 1,010,000 um2, top 7,300,000 um2 | 1,008,952 um2 | 7,293,044 um2 | |
| Static IR drop per level | 1.5% | 0.048% | 0.100% | 0.054%, 0.129% |
| Placed cells | estimates: 84,500 in all, lane 18,000 | 22,644 (18,694 logic) | 21,116 own; 87,002 over both levels | 87,275 |
| Scan chains | at most 500 flops, every chain shifts | 6 of 452 to 453 | 5 of 408 to 409 and the ring's 64, 30 chains shift | lane chains of 432 |
| Coverage of lines, branches | 90% | | 99.9%, 99.4% | |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 15 of 20 | top 16 of 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release (29 checks) | SIGNOFF PASS, release (30 checks) | |

## Status

Closed: the RTL of both levels and its testbench, coverage and the mutant check; the
constraints of both levels and modes; synthesis, scan, floorplans, power grids,
placement, clock trees, routing and GDS of both levels; the lanes' timing views from
extracted wires; `make signoff`, which rebuilds everything from an empty build folder
and runs sign-off and the project's checks; the hand-off views (`make handoff`); the
integration notes; the clock-pair report and the table of timing exceptions
([Clock pairs and timing exceptions](runs/clock-pairs.rst)); the divider-phase result
after each reset on the RTL and on the final netlists
([Divider phase after each reset](runs/divider-phase.rst)); the power respin of release
1.3 with its power goals, its breakdown before and after and the power of the steady
traffic ([Power respin](runs/power-respin.rst)). Both levels give SIGNOFF PASS under the
release bars in one `make release` from a clean clone (commit `d468b1e`), and
`tb/pending` lists no open item.

The RTL was frozen for release 1.0 at commit `aab2536` and changed after freeze for
release 1.3 (commits `04c7559`, the mute folded in, and `e80d121`, the power measures),
for the reasons set out in the power record. The transmit mute's ECO scripts stay for a
later ECO; the mute's patch and its sign-off configuration are at commit `7bf79a8`.

Not covered, as the sign-off runs report: density at both levels; the lanes and the
kit's memories are black boxes in the top's DRC and LVS, and the lanes passed their own;
at a release of over 10,000 cells the kit's extra DRC rules are left out, so the top's
run on their own beside its sign-off (`signoff/prc_top_extra_rules.toml`). Sign-off does
not see antennas on nets across a lane's edge, so a stricter copy of the kit's antenna
deck runs on the top's GDS with the lanes in it (`make antenna-top`). The maximum and
minimum SPEF are the nominal extraction scaled by 1.12 and 0.88, as sign-off scales its
own, since the kit's rules are nominal only. The lock check is N/A in a clone without
the locked copy beside it; `make test` in the working tree compares the lock and passes.

Open: four mutants survive the sign-off bench at the lane's level and seven at the
top's, since that bench may not reach inside the design. Internal-state probes
(`make mutant-probe`) show all of them ([Mutants](runs/mutants.rst)). The
routed lane's utilization is 52.99%, at the upper end of 52% within one point. The
placed cell count over both levels is 87,002, 3% over the specification's estimate of
84,500. The top's sign-off setup slack is +0.052 ns, against +0.182 ns in release 1.2.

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
both levels; `.ci/run` calls it.

`make signoff` (or `make release`, with the release bars) starts from an empty build
folder: the lane to GDS and its views, the lane's sign-off beside the top's layout and
the project's checks, then the top's sign-off with the top's DRC under the kit's extra
rules and the stricter antenna deck beside it, and last the power tables (`make
power-tables`). It stops at the first failed step, names it, and writes
`build/closure/summary.md`, from which the table above is taken. At commit `d468b1e` it
took 2 hours 33 minutes on this machine, over 2 hours of it in the top's sign-off and
the extra DRC rules beside it.

`make handoff` writes the views for chip integration of the lane and the top to
`build/handoff/`:
GDS, LEF with supply pins, Liberty at the slow, typical and fast corners, netlists with
and without supply pins, SPEF at three extraction corners, the SDC of both modes and a
manifest of checksums, and reads every view back with KLayout and OpenSTA. The
[integration notes](doc/integration.rst) describe them.

Other targets: `make final-lane`, `make final-top`, `make flat-timing`,
`make clock-report`, `make clock-pairs`, `make xcheck`, `make latency`,
`make scan-shift-lane`, `make scan-shift-top`, `make divider-phase`, `make mutant-probe`,
`make pin-map`, `make lane-edge`, `make antenna-top`, `make power-tables`, and for a
later ECO `make eco-final` and `make eco-checks`.
Build results go to `build/`.

## Documents

- [Specification](doc/specification.rst): the plan, floorplan, clocking and budgets.
- [Interface](doc/interface.rst): ports, formats, arithmetic, latency, resets, ring and
  registers.
- [Integration notes](doc/integration.rst): pins, clocks and insertion, port budgets,
  resets, scan, power and the hand-off views.
- [Design review](doc/design_review.rst): findings R1 to R17, I1 to I10, M1 to M6, P1 to
  P6 and W1 to W4, and their tests.
- [Power measures of release 1.3](doc/power_measures.rst): the lane's datapath measures,
  their timing and their estimates.
- [Runs](runs/README.rst): the run table and records.
