# amazonite-prc

amazonite-prc is the transmit spatial precoder of a four-stream line-of-sight MIMO
backhaul transceiver, built in IHP SG13G2 at 170 MHz. Four streams of 12-bit I/Q pass a
4x4 matrix of complex FIR filters (T = 3 taps per path) and a per-antenna phase rotator,
and leave as four 14-bit streams. An update engine computes the filter taps from the far
receiver's channel reports, and four phase-tracking loops follow the antennas' LO phase.
The top level `prc_top` holds four hardened copies of the partition `prc_lane` and ten
SRAMs.

![routed top level](doc/images/prc_top_final.png)

The routed top level of release 1.2: four lanes along the north, the input captures along the south
edge, the engine's memories at the band centre, the report wires in the centre channel
and the ring wires in the channel between lanes 2 and 3.

## Releases

Release 1.1 is the layout that commit `009f44b` builds. `make release` on a clean clone
of that commit rebuilt both levels from an empty build folder, signed off both under the
release bars (`signoff run --release`) and passed every check of the project in
2 hours 18 minutes ([Closure run 2](runs/closure-2.rst)). Against release 1.0 the lane's
timing views are written from the routed lane's own extraction at each corner's RC, the
top was rebuilt on them, the project's timing scripts read sign-off's RC corners, and
the bench's capture run catches the lane's mutant 95. The lane's layout is unchanged.

Release 1.0 was the layout of commit `a10a8c2` ([Closure run 1](runs/closure-1.rst)).
The build repeats bit for bit at the thread counts pinned in the Makefile.

Release 1.2 adds the per-stream transmit mute (`MUTE`, Interface, Transmit mute) as an
ECO on the routed top of release 1.1 ([ECO 1](runs/eco-mute.rst)): 279 cells added, 13
removed, none moved, 505 nets rerouted on Metal1 to Metal4, with Via4 to TopMetal2 and
every released cell's place frozen. `make release` on a clean clone of commit `7bf79a8`
rebuilt release 1.1, applied the ECO, passed every project check on both tops and gave
SIGNOFF PASS under the release bars for the lane (29 checks), for release 1.1's top (30
checks) and for the ECO'd top (31 checks, frozen, equivalence, RTL, bench on RTL and
netlist, mutants, DRC and LVS among them), in 4 hours 38 minutes. Its ECO'd GDS is byte
for byte that of the earlier run of commit `85aab91`, whose release 1.1 top lost one
mutant's verdict while the two top sign-offs ran side by side; the closure run now runs
them one after the other ([ECO 1](runs/eco-mute.rst)).

## Targets and results

Every figure of release 1.1 comes from closure run 2, and every figure of release 1.2
from the clean-clone run of commit `7bf79a8` in its record (ECO 1), which gave release
1.1's sign-off figures again unchanged. Flat figures read the top's and the
lanes' final netlists and parasitics together (the project's own scripts, at sign-off's
RC corners: maximum RC at the slow corner, minimum at the fast); sign-off figures come
from the `signoff` command, which extracts the routed layout itself and times the top
with the lanes' timing views.

| Target (specification) | Limit | Lane | Top, release 1.1 | Top, release 1.2 (ECO) |
|---|---|---|---|---|
| Throughput, clk_dsp cycles per output sample | at most 4.0 | | 4.000 (bench `test=workload`) | 4.000 (release 1.2 bench) |
| Latency port to port, clk_sym cycles | at most 8, equal on all streams | | 7, 7, 7, 7 | 7, 7, 7, 7 |
| Latency phase word to output, clk_sym cycles | at most 7 | | 7, 7, 7, 7 | 7, 7, 7, 7 |
| Setup slack, slow corner, 5% OCV | not negative | +0.419 ns (sign-off) | +0.181 ns (sign-off); flat +0.074 ns | +0.182 ns (sign-off); flat +0.074 ns |
| Hold slack, fast corner | not negative | +0.114 ns (sign-off) | +0.093 ns (sign-off); flat +0.088 ns, shift mode +0.040 ns | +0.093 ns (sign-off); flat +0.088 ns, shift mode +0.041 ns |
| Clock insertion, slow corner | 4.4 to 5.1 ns | | 4.628 to 4.954 ns, every sink, flat | 4.628 to 4.954 ns |
| Skew within a domain, slow corner | at most 0.7 ns | | 0.257 ns (clk_sym) | 0.257 ns (clk_sym) |
| Skew on crossings, launch minus capture | at most 0.7 ns | | 0.684 ns | 0.684 ns |
| Utilization | lane 52% | 52.3% routed | 71.9% with the lanes as macros | 71.9% |
| Aspect | lane 1.6:1, block 1.5:1 | 1.601 | 1.497 | 1.497 |
| Channels | at most 25 um | | 19.68 to 20.16 um | 19.68 to 20.16 um |
| Die area, outline at RTL freeze | lane 1,010,000 um2, top 7,300,000 um2 | 1,008,952 um2 | 7,293,044 um2 | 7,293,044 um2 |
| Static IR drop per level | 1.5% | 0.054% | 0.128% | 0.129% |
| Placed cells | estimates: 84,500 in all, lane 18,000 | 22,900 (18,752 logic) | 21,332 own; 87,056 over both levels | 21,617 own; 87,275 over both levels |
| Power, workload, typical corner | | 34.6 mW | 154.1 mW with the lanes | 154.2 mW with the lanes |
| Scan chains | at most 500 flops, every chain shifts | 6 of 432 | 5 of 405 to 406 and the ring's 64, 30 chains shift | 5 of 405 to 415 and the ring's 64, 30 chains shift |
| Coverage of lines, branches | 90% | | 99.9%, 99.3% | 99.9%, 99.4% (release 1.2 bench) |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release (29 checks) | SIGNOFF PASS, release (30 checks) | SIGNOFF PASS, release (31 checks) |

## Status

Closed: the RTL of both levels and its testbench, coverage and the mutant check; the
constraints of both levels and modes; synthesis, scan, floorplans, power grids,
placement, clock trees, routing and GDS of both levels; the lanes' timing views from
extracted wires; `make signoff`, which rebuilds everything from an empty build folder
and runs sign-off and the project's checks; the hand-off views (`make handoff`); the
integration notes; the clock-pair report and the table of timing exceptions
([Clock pairs and timing exceptions](runs/clock-pairs.rst)); the divider-phase result
after each reset on the RTL and on the final netlists
([Divider phase after each reset](runs/divider-phase.rst)); the transmit mute of
release 1.2 as an ECO on the routed top, with its own sign-off configuration, bench
cases (design review M1 to M6) and the project's checks on its layout. Both levels and
the ECO'd top give SIGNOFF PASS under the release bars in one `make release` from a
clean clone (commit `7bf79a8`), and `signoff/pending` lists no
open item.

RTL freeze of the released design: commit `aab2536`. No change to `rtl/` since; the
transmit mute is a patch to a copy (`eco/mute.patch`).

Not covered, as the sign-off runs report: density at both levels; the lanes and the
kit's memories are black boxes in the top's DRC and LVS, and the lanes passed their own;
at a release of over 10,000 cells the kit's extra DRC rules are left out, so the top's
were run on their own on the GDS of release 1.0 and passed with no marker
([Closure run 1](runs/closure-1.rst)); they were not run again on releases 1.1 and 1.2. Sign-off
does not see antennas on nets across a lane's edge; a stricter copy of the kit's antenna
deck, run on the GDS of releases 1.0 and 1.2, found none. The maximum and minimum SPEF are the
nominal extraction scaled by 1.12 and 0.88, as sign-off scales its own, since the kit's
rules are nominal only. The lock check is N/A in a clone without the locked copy beside
it; `make test` in the working tree compares the lock and passes.

Open: five mutants survive the sign-off bench at the lane's level and six at the top's,
since that bench may not reach inside the design. Internal-state probes
(`make mutant-probe`) show all of them ([Mutants](runs/mutants.rst)). The crossing from a
lane's reset synchronizer to its active-bank clock gate reads 0.684 ns at maximum RC
against the 0.7 ns limit. The placed cell count over both levels is 87,056, 3% over the
specification's estimate of 84,500.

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
folder: the lane to GDS and its views, the lane's sign-off beside the top's layout, the
project's checks, the ECO of release 1.2 and the same checks on its layout, then the
sign-off of the top and then of the ECO'd top, one after the other, since one whole
sign-off of the top takes most of the machine's memory. It stops at the first failed
step, names it, and writes `build/closure/summary.md`, from which the table above is
taken. At commit `7bf79a8` it took 4 hours 38 minutes on this machine, over 2 hours of it
in each top's sign-off; without the ECO it took 2 hours 18 minutes.

`make handoff` writes the views for chip integration of the lane and of the ECO'd top
(`HANDOFF_SOURCE_prc_top=build/prc_top` gives release 1.1's top) to `build/handoff/`:
GDS, LEF with supply pins, Liberty at the slow, typical and fast corners, netlists with
and without supply pins, SPEF at three extraction corners, the SDC of both modes and a
manifest of checksums, and reads every view back with KLayout and OpenSTA. The
[integration notes](doc/integration.rst) describe them.

Other targets: `make final-lane`, `make final-top`, `make flat-timing`,
`make clock-report`, `make clock-pairs`, `make xcheck`, `make latency`,
`make scan-shift-lane`, `make scan-shift-top`, `make divider-phase`, `make mutant-probe`,
`make pin-map`, `make lane-edge`, and for the ECO `make eco-final` and `make eco-checks`.
Build results go to `build/`.

## Documents

- [Specification](doc/specification.rst): the plan, floorplan, clocking and budgets.
- [Interface](doc/interface.rst): ports, formats, arithmetic, latency, resets, ring and
  registers.
- [Integration notes](doc/integration.rst): pins, clocks and insertion, port budgets,
  resets, scan, power and the hand-off views.
- [Design review](doc/design_review.rst): findings R1 to R17, I1 to I10 and M1 to M6, and
  their tests.
- [Runs](runs/README.rst): the run table and records.
