Power respin: release 1.3
=========================

Release 1.3 is a respin of both levels from RTL that takes at least 10% off the workload
power of release 1.2 at both levels, with the transmit mute of release 1.2 folded into
the main RTL. Release 1.2 took 34.6 mW in a lane and 154.2 mW in the block, at the
typical corner over the locked bench's workload run; the goals are 31.1 mW and 138.8 mW,
each a ``[[goal]]`` on ``power_mw`` in the level's configuration.

The RTL change after freeze has two reasons: the mute, which release 1.2 carried only as
an ECO patch, and the breakdown below, which shows the lane's clk_dsp datapath as the
only place where 10% can be found. The measures were reviewed before their RTL (Design
review, Power respin) and are described in Power measures of release 1.3.

Before: release 1.2
-------------------

The tables come from ``make power-tables`` on the build of the clean-clone release run
of commit 7bf79a8 (run record ECO 1), with the lane's figures from its own sign-off run
and the top's from the ECO'd top's. The whole-run and steady-traffic columns are the
project's own power runs (``tests/power.mk``): the bench's workload run is simulated on
the final netlist by the team's simulator, whose random draws differ from those of
sign-off's simulation, so the whole run reads 1.0% above sign-off's figure. The steady
traffic is the 12,288 samples of the workload with the engine idle (289.1 us of the
513.7 us run), where every sample is valid.

Lane, by power group (mW):

=============  ========  =========  ==============
Group          Sign-off  Whole run  Steady traffic
=============  ========  =========  ==============
internal         22.935     22.975          23.904
switching        11.661     11.966          12.680
clock             4.487      4.565           4.564
sequential       18.197     18.234          19.061
combinational    11.853     12.082          12.913
macro             0.064      0.065           0.050
total            34.601     34.946          36.588
=============  ========  =========  ==============

Lane, by unit and by cell class (mW, sign-off's run). A logic cell, whose hierarchy
synthesis removes, is counted with the unit of the registers that it feeds:

=============  =====  ========  ==============================  =====  ========
Unit           Cells  Power     Cell class                      Cells  Power
=============  =====  ========  ==============================  =====  ========
g_tap          10906    19.924  flops                            2596    18.197
u_input          401     3.289  logic                           17316    10.543
u_tap_sum       1320     2.330  clock tree                        448     4.455
u_taps          2265     1.566  repair and other buffers         2518     1.310
u_accumulator    992     1.513  macro                               1     0.064
u_rotator       5001     1.106  clock gates                        15     0.032
clock tree       448     4.455
=============  =====  ========  ==============================  =====  ========

The register groups that load on every clk_dsp edge carry the lane. The twelve
multipliers' registers take 11.0 mW (1,008 flops at 1.0 duty), the delay line 2.6 mW
(216 flops), the tap select 1.1 mW (96), the tap sums 1.4 mW (132) and the accumulators
0.7 mW (66). The level and result registers load with a duty of 0.250, the shadow and
active banks with 0.0003.

Top (the ECO'd top), by power group (mW); the macro group holds the four lanes at the
lane's own figure and the ten SRAMs:

=============  ========  =========  ==============
Group          Sign-off  Whole run  Steady traffic
=============  ========  =========  ==============
internal         10.081     10.105          10.511
switching         5.741      5.883           5.858
clock             4.688      4.806           4.806
sequential        7.206      7.231           7.715
combinational     3.699      3.722           3.683
macro           138.639    140.021         146.524
total           154.233    155.780         162.728
=============  ========  =========  ==============

The top's own cells take 15.6 mW, of which the clock trees take 4.7 mW and the register
file, ring node and engine 4.6 mW. They cannot make up the 15.4 mW asked of the block, so each lane has to give
about 3.9 mW.

Measures
--------

Three measures act on the lane's clk_dsp datapath, and one takes the reset term of the
lane's clk_dsp clock gates off the clk_sym reset synchronizer (Power measures of release
1.3). They went into the RTL together, so each one's saving is read from the units that
it changes, in sign-off's instance table of each release.

The placed lane was judged
for area and timing before routing (50.7% utilization against 50.6% in release 1.2,
worst slack +0.63 ns against +0.80 ns on the placement estimate). Its power was first
measured by sign-off's power check on the routed lane, which the flow builds in under two
minutes, since the project has no power estimate at placement.

=====================================  =================================  ========  ========
Measure                                Units read                         Estimate  Measured
=====================================  =================================  ========  ========
carry-save products and three          multipliers -7.36, tap sums        -6.0 mW   -5.00 mW
multipliers a tap                      +1.34, tap bank +1.02
per-stream history                     input and history                  -0.9 mW   -0.70 mW
all three, fewer sinks on the tree     lane's clock tree                  0         -0.25 mW
reset term of the gates                one register                       0         +0.01 mW
lane in all                                                               -6.9 mW   -5.98 mW
=====================================  =================================  ========  ========

The multipliers came out as estimated: their registers fell from 1,008 flops and
11.0 mW to 528 flops and 5.9 mW. The tap-sum trees, which now take 26 rows where they
took 13, and the 150-bit tap select register, which takes 1.86 mW against the 1.10 mW of
its 96 bits, gave back more than estimated. The history words load with a duty of 0.250
and take 1.30 mW for 296 flops, where the delay line took 2.61 mW for 216.

After: release 1.3
------------------

The same tables from the clean-clone release run of commit d468b1e (Release run, below),
whose layouts and power tables equal those of the working build at commit 2e5f8aa.

Lane, by power group (mW):

=============  ========  =========  ==============
Group          Sign-off  Whole run  Steady traffic
=============  ========  =========  ==============
internal         17.926     17.975          18.480
switching        10.688     10.927          11.324
clock             4.265      4.322           4.321
sequential       13.071     13.114          13.576
combinational    11.222     11.409          11.863
macro             0.061      0.062           0.050
total            28.619     28.907          29.809
=============  ========  =========  ==============

Lane, by unit and by cell class (mW, sign-off's run):

=============  =====  ========  ==============================  =====  ========
Unit           Cells  Power     Cell class                      Cells  Power
=============  =====  ========  ==============================  =====  ========
g_tap           7481    12.561  flops                            2718    13.071
u_input          614     2.588  logic                           16621     9.941
u_tap_sum       3093     3.671  clock tree                        541     4.208
u_taps          3347     2.590  repair and other buffers         2736     1.281
u_accumulator    985     1.513  macro                               1     0.061
u_rotator       4988     1.136  clock gates                        19     0.057
clock tree       541     4.208
=============  =====  ========  ==============================  =====  ========

Top, by power group (mW):

=============  ========  =========  ==============
Group          Sign-off  Whole run  Steady traffic
=============  ========  =========  ==============
internal         10.242     10.269          10.677
switching         5.570      5.716           5.691
clock             4.728      4.854           4.854
sequential        7.261      7.285           7.769
combinational     3.595      3.618           3.580
macro           114.712    115.865         119.408
total           130.296    131.621         135.611
=============  ========  =========  ==============

=====================  ===========  ===========  ======
Figure                 Release 1.2  Release 1.3  Change
=====================  ===========  ===========  ======
lane, whole run        34.60 mW     28.62 mW     -17.3%
lane, steady traffic   36.59 mW     29.81 mW     -18.5%
top, whole run         154.23 mW    130.30 mW    -15.5%
top, steady traffic    162.73 mW    135.61 mW    -16.7%
top's own cells        15.59 mW     15.58 mW     0
=====================  ===========  ===========  ======

The whole-run figures are sign-off's and the steady-traffic ones the project's own. The
top's own cells were not changed for power, so the block's saving is the lanes'.

The lane's flops now take 13.1 mW and its logic 9.9 mW. Of the flops that still load on
every clk_dsp edge, 528 hold the nine multipliers' carry-save rows and 150 the tap
select.

The crossing at the lane's clk_dsp root
---------------------------------------

The clock report at maximum RC read 0.684 ns of skew from the lanes' reset synchronizer
to their active-bank gate in release 1.2, and 0.655 ns on a build of the folded RTL with
the old lane. With the gates' reset term taken from a clk_dsp leaf register, that
crossing is gone: the worst crossing skew of the rebuilt block is 0.282 ns, between a
lane's swap request on clk_upd and another lane's carry-save register, and clk_dsp
reaches every sink between 4.847 and 5.045 ns at the slow corner.

What failed on the way
----------------------

- The first top built on the new lane views put the serializer's toggle sample at
  5.213 ns, past the insertion limit of 5.1 ns: the tree builder had spent 0.28 ns of
  skew on purpose on the top's clk_dsp tree. The top's own trees are now built with
  ``-may_skew 0``, and the 0.1 ns offset on the lanes' clk_dsp pins, kept for the crossing
  that the gate term removed, went with it.
- The lane's first sign-off failed its antenna check on one net into the memory's read
  address, 226 against a limit of 200, where the router's own check read 192. The route
  stage now repairs antennas on the final routes with the global route's margin; the lane
  took one repair and passed.
- The power tables first read a duty of 1.0 for every gated group of the new lane,
  because the walk back to a clock gate did not pass the inverters of the trees behind the
  gates. Fixed in commit a7e969d; the tables above come from the fixed script.
- The routed lane reads 52.99% utilization, at the upper end of 52% within one point,
  since the measures did not shrink the cells as estimated (370,627 um2 of cells against
  364,255). The outline stays.

Release run
-----------

``make release`` ran on a clean clone of commit d468b1e with an empty build folder, from
21:14 to 23:47 (2 hours 33 minutes). Beside it ran the stricter antenna deck on the
working build for its first 24 minutes, and ``make handoff`` on its own build near its
end. Every step passed:

=======================  ======  =============
Step                     Result  Wall time (s)
=======================  ======  =============
layout-lane              pass    73
layout-top               pass    220
flat-timing              pass    36
clock-report             pass    30
clock-pairs              pass    43
lane-edge                pass    35
floorplan-lane           pass    2
floorplan-top            pass    5
scan-shift-lane          pass    1
scan-shift-top           pass    5
xcheck                   pass    1
latency                  pass    0
mutant-probe             pass    1
divider-phase            pass    1
divider-phase-netlist    pass    4
signoff-lane             pass    598
antenna-top              pass    1142
signoff-top              pass    6185
drc-extra-top            pass    7544
power-tables             pass    951
summary                  pass    1
=======================  ======  =============

The verdicts::

    SIGNOFF PASS prc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  drc          3 of 3 items passed, 7540 s        (the top with the kit's extra rules)
    PASS antenna: 31 rule categories, 0 markers                (the stricter deck, lanes included)

The GDS of both levels are byte for byte the working build's (SHA-256 of the top
9c0363be3082f3cd..., of the lane 634326132f3c89a9...). ``make handoff`` on the release
run's build wrote the views of both levels and read every one back (10 PASS lines, top
GDS in the manifest 9c0363be...). ``.ci/run`` on a clean clone of commit 2e5f8aa with an
empty home folder passed in 18 minutes, beside the first release run's layout steps.

A first release run, of commit 2e5f8aa, was stopped after 40 minutes: its antenna step
ran the deck in 22 minutes and then could not write its report, because KLayout took the
relative report path from the GDS's folder (commit d468b1e). Its lane sign-off had given
SIGNOFF PASS, and its layouts were those of the run above.

Not covered
-----------

Density is not checked at either level. The lanes and the kit's memories are black boxes
in the top's DRC and LVS; the lanes pass their own. The maximum and minimum extraction
corners are the kit's nominal rules scaled by 1.12 and 0.88. The power figures rest on
zero-delay simulations, so glitch power is left out, as sign-off notes. The top's own
cells were not changed for power, and no measure was tried on the top's register groups
that load on invalid cycles, since the lanes reached the block's goal.
