Release 1.4 review: energy per cycle and functional paths
=========================================================

This record reads the routed layouts of release 1.4 again for the next release. It splits
the workload power of each level and grade, gives the energy per clk_dsp cycle, finds why
the 200 MHz lane takes 3.6% less energy per cycle than the 170 MHz lane, and gives the
worst functional setup path of each level and grade. Every figure comes from the build of
the clean-clone release run of commit ``3736f41``, whose GDS sums are those of the 200 MHz
speed grade record (``634326132f3c89a9...``, ``9c0363be3082f3cd...``,
``80986a16aa9f84f7...`` and ``094be11b3c6a269e...``). The scripts are those of commit
``c81eb93`` with the new functional path report. No synthesis or layout stage was run
again.

Power by group
--------------

``make power-tables`` and ``make power-tables GRADE=200`` ran side by side with
``SIM_THREADS=3`` each, in 8 minutes each. The build held no sign-off reports, so both
stopped at the tables. Sign-off's power check alone then wrote the sign-off column
(``signoff run signoff/prc_lane.toml --only power --out build/signoff/prc_lane``, and the
same for ``prc_lane_200``, ``prc_top`` and ``prc_top_200`` in the grade's build folder,
1.5 to 2.5 minutes each). It gave the release figures again: 28.619 and 32.457 mW for the
lanes, and 15.819 and 19.092 mW for the tops' own cells, which with four lanes are the
release's 130.296 and 148.920 mW. ``make power-tables`` then passed at both grades without
simulating again, and its whole-run and steady-traffic columns equal those of the Power
respin and 200 MHz speed grade records. The tables are in ``build/power/`` and
``build/g200/power/``.

All figures are at the typical corner over zero-delay simulations, so glitch power is left
out, and they are estimates. Clock is the clock tree and the clock gates with all of their
power. Internal, switching and leakage split the power of every other cell, and a flop's
clock pin is in its own internal power. The top's own cells include its six memories; the
top with lanes adds four times the lane's figure of the same run, as the tables do. Energy
is the total times the period, 5.882 ns and 5.0 ns.

==============  =====  ==============  ======  ========  =========  =======  =======  ========
Level           Grade  Run             Clock   Internal  Switching  Leakage  Total    pJ/cycle
==============  =====  ==============  ======  ========  =========  =======  =======  ========
lane            170    sign-off         4.265    15.739      8.611    0.005   28.619    168.34
lane            170    whole run        4.322    15.784      8.797    0.005   28.907    170.03
lane            170    steady traffic   4.321    16.290      9.194    0.005   29.809    175.34
lane            200    sign-off         4.171    18.374      9.907    0.005   32.457    162.29
lane            200    whole run        4.236    18.563     10.306    0.005   33.110    165.55
lane            200    steady traffic   4.235    19.163     10.783    0.005   34.185    170.93
top, own cells  170    sign-off         4.728     7.991      3.093    0.006   15.819     93.05
top, own cells  170    whole run        4.854     8.012      3.120    0.006   15.992     94.06
top, own cells  170    steady traffic   4.854     8.419      3.095    0.006   16.375     96.32
top, own cells  200    sign-off         5.677     9.653      3.755    0.006   19.092     95.46
top, own cells  200    whole run        5.810     9.663      3.794    0.006   19.273     96.37
top, own cells  200    steady traffic   5.811    10.165      3.775    0.006   19.757     98.79
top with lanes  170    sign-off        21.788    70.946     37.536    0.025  130.296    766.40
top with lanes  170    whole run       22.141    71.147     38.308    0.025  131.621    774.19
top with lanes  170    steady traffic  22.137    73.578     39.871    0.025  135.611    797.66
top with lanes  200    sign-off        22.362    83.151     43.382    0.026  148.920    744.60
top with lanes  200    whole run       22.754    83.917     45.017    0.026  151.713    758.56
top with lanes  200    steady traffic  22.749    86.815     46.909    0.026  156.499    782.49
==============  =====  ==============  ======  ========  =========  =======  =======  ========

Per clk_dsp cycle the 200 MHz lane takes 3.60% less energy by sign-off's figures, 2.64%
less over the whole run and 2.51% less over steady traffic. The block with its lanes takes
2.84%, 2.02% and 1.90% less, and the top's own cells 2.59%, 2.45% and 2.56% more.

Cause of the 3.6%
-----------------

The lane's energy per cycle by cell class, as the tables class the cells (pJ):

========================  =========  =========  ======  =========  =========  ======
Class                     Sign-off                      Whole run
------------------------  ----------------------------  ----------------------------
\                         170 MHz    200 MHz    Change  170 MHz    200 MHz    Change
========================  =========  =========  ======  =========  =========  ======
clock tree                    24.75      20.50   -4.25      25.08      20.82   -4.26
clock gates                    0.34       0.36   +0.02       0.34       0.36   +0.02
flops                         76.88      75.99   -0.89      77.14      77.01   -0.12
logic                         58.47      57.21   -1.26      59.43      58.61   -0.82
repair and other buffers       7.54       7.86   +0.33       7.68       8.38   +0.70
macro                          0.36       0.36    0.00       0.37       0.37    0.00
total                        168.34     162.29   -6.05     170.03     165.55   -4.48
========================  =========  =========  ======  =========  =========  ======

The clock tree gives 4.25 pJ of the 6.05 pJ, 2.5 points of the 3.6, and the same 4.26 pJ
in the project's own runs. Over the whole run its internal energy falls from 12.58 to
9.84 pJ per cycle and its switching from 12.51 to 10.98 pJ. Leakage is 0.005 mW at both
grades, 0.03 pJ per cycle, so the shorter period saves 0.004 pJ there.

The two lanes' trees are built differently. Both grades build them with the same settings
(0.2 ns maximum skew, 8 sinks a leaf, the same balance buffers) and the same tool version,
but at 170 MHz the tree builder drove the leaves with inverters and made 9 levels on
clk_dsp and on clk_upd, and at 200 MHz it used buffers alone and 6 levels (the clock tree
stage's logs). Why the builder chose inverters at 170 MHz was not looked into.

========================  ==========================================  =============================
Lane clock tree           170 MHz                                     200 MHz
========================  ==========================================  =============================
cells                     541                                         478
largest masters           buf_8 199, inv_8 126, inv_4 83, inv_16 53,  buf_4 239, buf_8 180,
                          buf_4 29, buf_16 20                         buf_16 35
levels, clk_dsp           9                                           6
wire at the tree stage    90,453 um                                   85,242 um
========================  ==========================================  =============================

The rest of the lane nearly cancels in the project's runs. Logic takes 0.82 pJ less and
the repair and hold buffers 0.70 pJ more, with 689 delay cells against 666 and 1,965
buf_1 against 1,902. The flops' outputs toggle 425.3 and 425.5 times per clk_dsp cycle
(counted from the runs' pin activity), so the workload does the same work per cycle at
both grades.

The other 1.8 pJ of sign-off's difference, 1.1 points, is the rest of the lane taken
together, which changes by 0.2 pJ in the project's runs. It lies in the flops and the
logic, 2.15 pJ less in sign-off's figures against 0.94 pJ in the project's. Sign-off
simulates the workload itself, with random draws other than those of the team's simulator
(Power respin). In sign-off's runs the lane's flops toggle 423.7 times per cycle at
170 MHz and 414.3 at 200 MHz. Most of the difference is in the tap select register
(``u_taps.taps``, 150 flops), which loads the active taps of the current stream every
clk_dsp cycle, so it toggles as much as the four streams' taps differ. It toggles 66.2
times per cycle at 170 MHz and 58.9 at 200 MHz in sign-off's runs, and 68.2 and 69.2 in
the project's. That part comes from the simulated data and not from the layouts. So the
200 MHz layout saves 2.6% per cycle in the project's runs, 2.5 points of it in the lane's
clock tree, and sign-off's workload adds the remaining 1.1 points of its 3.6%.

Cells of the final netlists by class (the top without its lanes):

========================  ========  ========  ========  ========
Class                     Lane 170  Lane 200  Top 170   Top 200
========================  ========  ========  ========  ========
clock tree                     541       478       469       523
clock gates                     19        19         0         0
flops                        2,718     2,718     2,120     2,120
logic                       16,621    16,787    11,632    11,965
repair and other buffers     2,736     2,828     6,211     6,583
antenna diodes                   9        12       684       704
macros                           1         1        10        10
total                       22,645    22,843    21,126    21,905
delay cells (dlygate)          666       689       821       960
========================  ========  ========  ========  ========

The top's own cells take 2.41 pJ more per cycle by sign-off, 1.80 pJ of it in repair and
other buffers (buf_4 3,160 against 2,542) and 0.58 pJ in its clock tree. With its lanes
the block still takes 21.80 pJ less per cycle, since each lane saves 6.05 pJ.

Functional setup paths
----------------------

``make functional-paths`` and ``make functional-paths GRADE=200``
(``tests/functional_paths.mk``, included after ``flow/backend_top.mk``) run
``scripts/functional_paths.tcl`` at the slow corner with the maximum RC SPEF, in the
functional mode: on the lane's final database, on the top's final database with the lanes'
slow timing views as its final stage times it, and flat on both levels' final netlists as
flat timing reads them. Each grade took 6 s. The script takes the worst path to every
endpoint, worst first, and passes over paths from ``scan_in`` or ``scan_en``, paths to
``scan_out`` and the chains' own links (scan data pins and lockup latches). Without the
last rule the 200 MHz top's worst would be the chain link from ``u_serializer.div_sync_n``
to the scan data pin of ``div_sync_e`` (+0.230 ns on the top and flat), between registers
at the north and east pins. The reports are in ``reports/functional/`` of each level's
build folder.

.. list-table::
   :header-rows: 1
   :widths: 18 8 34 40

   * - Level, grade, design
     - Slack (ns)
     - Start, end
     - Cause
   * - lane, 170 MHz
     - +0.585
     - ``u_input.current_stream[1]`` to ``g_tap[1].u_k3.sum[20]``, clk_dsp
     - Logic depth, 21 cells in 4.317 ns against 0.007 ns of wire.
   * - top with lane views, 170 MHz
     - +0.350
     - ``u_serializer.stream_phase[1]`` to ``u_serializer.serial_data[2]``, clk_dsp
     - Wire. Four stages drive 0.069 to 0.221 pF and take 3.54 of the 4.74 ns from
       clock to data pin.
   * - top flat, 170 MHz
     - +0.350
     - the same
     - The same.
   * - lane, 200 MHz
     - +0.273
     - ``u_input.current_stream[0]`` to ``g_tap[1].u_k1.sum[14]``, clk_dsp
     - Logic depth, 26 cells in 3.708 ns against 0.006 ns of wire.
   * - top with lane views, 200 MHz
     - +0.334
     - ``u_serializer.stream_phase[1]`` to ``u_serializer.serial_data[21]``, clk_dsp
     - Wire. Four stages drive 0.072 to 0.202 pF and take 3.17 of the 3.85 ns from
       clock to data pin.
   * - top flat, 200 MHz
     - +0.273
     - ``u_lane0/u_input.current_stream[0]`` to ``u_lane0/g_tap[1].u_k1.sum[14]``
     - The lane's own path, at the lane's slack.

Both lanes' path is the stream select into a tap multiplier. ``current_stream`` picks the
stream's sample from the delay line, and the Booth recoding and carry-save tree of the
multiplier end in its sum register in the same clk_dsp cycle. The 200 MHz path runs
through cells that the setup repair added (``rebuffer`` and ``remap``), so it has more
cells and 0.6 ns less cell delay than the 170 MHz one. The launch flop's clock comes
0.051 ns (170 MHz) and 0.096 ns (200 MHz) after the capture flop's, pessimism removed.

Both tops' path is the serializer's stream select into one bit of ``serial_data``, between
registers 17 um and 38 um apart at the south-west corner of the broadcast guide. The
select leaves the guide to the half of the 4:1 multiplexer that the placer put among the
buffered samples from the input registers, 0.56 mm west and 0.30 mm south at 170 MHz
(0.34 mm and 0.31 mm at 200 MHz), and comes back. Cell by cell the path covers about
1.7 mm at 170 MHz and 1.3 mm at 200 MHz (instance locations read from each top's final
database). No lane edge, macro or second clock is on either path. The lane views do not
show the lanes' own paths, so flat at 200 MHz the worst functional path is lane 0's
multiplier path, at the lane's own slack.

From ``build/prc_top/reports/functional/top_func_slow.rpt``::

    INFO worst of all endpoints +0.070 ns at u_lane0/scan_in[4] (from scan_in[4])
    INFO 14 scan endpoints are worse than the worst functional one
    WORST +0.350 ns  from u_serializer.stream_phase[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2, clk_dsp)
      to u_serializer.serial_data[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1, clk_dsp)
    INFO largest load 0.221 pF at load_slew9985/X (sg13g2_buf_1, 1.145 ns)

The worst path of all endpoints in the same sessions is a scan port at every level, as
before: lane +0.469 and +0.011 ns, top with lane views +0.070 and +0.138 ns, flat +0.076
and +0.158 ns (170 and 200 MHz). The flat figures equal the release's flat timing. The
others differ from sign-off's (+0.550, +0.074, +0.052 and +0.161 ns), which extracts the
layouts itself.

Not covered
-----------

The new report times setup in the functional mode at the slow corner only. The wire
lengths of the serializer's path come from a one-off query of the final databases, not
from a project script. The sign-off column comes from sign-off's power check alone, and no
other sign-off check was run. Why the tree builder put inverters in the 170 MHz lane's
tree was not examined.
