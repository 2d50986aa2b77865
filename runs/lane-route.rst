Lane clock tree, routing and final layout
=========================================

The placed lane at T = 3 was carried through the clock tree, timing repair, global and
detailed routing, fill and GDS with ``make views-lane-final STRICT=1`` on 4 threads, and
then through the sign-off command. Every stage from the clock tree on loads the slow and
the fast corner of the cells and of the capture macro, and from the second sign-off run on
also the shift mode beside the functional one. The flow's routed figures use the kit's
extraction rules at their nominal values. Sign-off takes maximum RC at the slow corner and
minimum RC at the fast one, and read hold about 0.02 ns worse than the flow.

Clock tree balance
------------------

Each clock port gets a tree of its own. Built apart, the trees reached their registers
with different means at the slow corner, and the capture macro's clock pins came well
ahead of the registers (``A_CLK`` on clk_sym, ``B_CLK`` on clk_upd).

========================  ==========  ==========  ==========  ==========  ==========
Trees as built            clk_dsp     clk_sym     clk_upd     A_CLK       B_CLK
========================  ==========  ==========  ==========  ==========  ==========
mean arrival, slow (ns)   0.930       0.683       0.853       0.556       0.706
========================  ==========  ==========  ==========  ==========  ==========

The first balancing step added one buffer of a fixed size at a time, at a clock's root or
in front of a macro clock pin, while the arrival there stayed more than 0.04 ns short of
the latest clock's mean. One buffer turned out to add between 0.09 and 0.39 ns, depending
on its size, on where the placer put it and on the load that it took over. With
``sg13g2_buf_2`` the clk_upd root came out 0.126 ns late, and with ``sg13g2_buf_1``
0.318 ns late. The second left a hold miss into the macro at the fast corner
(``u_capture.u_sram.u_macro/B_REN``, -0.032 ns), because the read enable comes from a port
that is timed against the mean clk_upd arrival while the macro's read clock stayed early.

The step now tries ``sg13g2_buf_1``, ``_2``, ``_4`` and ``_8`` in turn, takes each out
again, and keeps the one that brings the arrival nearest to the target, until the arrival
is within 0.04 ns or no size brings it nearer.

========================  ==============  ==============  ===============
Routed lane, slow         one size,       one size,       nearest of
                          buf_2           buf_1           four sizes
========================  ==============  ==============  ===============
clk_dsp mean (ns)         0.847           0.850           0.852
clk_sym mean (ns)         0.844           0.899           0.902
clk_upd mean (ns)         1.030           1.225           0.858
A_CLK, B_CLK (ns)         0.924, 0.854    0.878, 1.048    0.882, 0.904
hold at fast (ns)         +0.050          -0.032          +0.054
========================  ==============  ==============  ===============

First sign-off run
------------------

The first sign-off run, on the layout of the last column, failed these checks of the
layout's own:

* ``slack``: removal in shift mode from ``rst_n`` to the reset synchronizer
  (``u_reset_sync.stage1``, ``RESET_B``), -0.065 ns at the fast corner and -0.036 ns at
  the typical one. The flow had repaired hold in the functional mode only, where this
  path has no hold check.
* ``electrical``: 26 ports met logic with no buffer between, such as ``cap_clear``,
  ``cap_closed`` and ``cap_rdata[13]``.

Setup and hold in the functional mode passed, with +0.728 ns of setup at the slow corner
and +0.032 ns of hold at the fast corner. That hold figure came from a path into the macro
(``B_ADDR``) that had 0.1 ns at the global route and lost most of it on extracted wires.

Three changes followed. The clock tree stage puts a buffer on every port that switches
before it builds the trees. From the clock tree on, the stages load the shift mode in
scenes of its own, so that hold repair covers both modes at once. After detailed routing,
hold is repaired once more on extracted wires with the same 0.1 ns margin, and the nets
that this touches are routed again. That last repair added 310 hold buffers.

Stages
------

Figures of the final build, which also takes in an RTL change to the lane's result
register made meanwhile. Setup is the worst slack at the slow corner and hold the worst
at the fast corner in either mode (the functional mode binds at every stage). The clock
tree figures use estimated wires, the global route figures the routes' estimate and the
routed figures extracted wires. Utilization counts cells and the macro over the core,
without fill. Times are wall times of one stage on 4 threads, reading and writing
included.

===============  =========  ========  =========  ==========  ========  ==============  ========
Stage            Setup      TNS       Hold       Overflow    Router    Utilization     Time
                 (ns)       (ns)      (ns)       (edges)     DRC                       (s)
===============  =========  ========  =========  ==========  ========  ==============  ========
clock tree       +0.651     0         +0.100     \-          \-        51.4%           28
global route     +0.707     0         +0.100     0           \-        51.4%           8
detailed route   +0.736     0         +0.119     \-          0         51.7%           12
final            +0.736     0         +0.119     \-          0         51.7%           7
===============  =========  ========  =========  ==========  ========  ==============  ========

No gcell edge of the global route ran out of tracks. One edge went over its adjusted
capacity, by one track, at (727, 533) um. Antenna repair on the global routes placed 10
diodes, and the detailed route bridged 47 more nets with 49 metal jumpers, after which the
antenna check found no violation. The routed lane has 22,474 cells (18,031 without buffers, inverters and ties),
2,611 of them sequential, with 357,509 um2 of cells and 150,650 um2 of macro in a
983,688 um2 core.

Clock arrival at the register clock pins (clock gates left out) and at the macro's clock
pins, midway between the early and the late figure:

==============  ======  =========  ========  ========  ========  ==========  ========
Clock           Corner  Registers  Min (ns)  Mean      Max       Spread      Macro
==============  ======  =========  ========  ========  ========  ==========  ========
clk_dsp, tree   slow    2023       1.078     1.117     1.147     0.068       \-
clk_sym, tree   slow    153        1.127     1.132     1.138     0.011       1.112
clk_upd, tree   slow    420        1.103     1.115     1.129     0.026       1.086
clk_dsp         slow    2023       0.968     1.016     1.057     0.089       \-
clk_sym         slow    153        1.053     1.062     1.074     0.022       1.039
clk_upd         slow    420        0.996     1.052     1.088     0.092       0.979
clk_dsp         fast    2023       0.411     0.432     0.446     0.034       \-
clk_sym         fast    153        0.457     0.463     0.469     0.012       0.456
clk_upd         fast    420        0.438     0.454     0.469     0.030       0.429
==============  ======  =========  ========  ========  ========  ==========  ========

The first three rows are the clock tree stage on estimated wires, the others the routed
lane. Every register and macro clock pin of the three clocks lies between 0.968 and
1.088 ns at the slow corner on the routed lane, a spread of 0.12 ns. The lane therefore
takes about 1.1 ns of the 2.0 ns that the insertion budget gives it, and the top's trunk
must supply the rest of the 4.4 to 5.1 ns window.

Second sign-off run
-------------------

The second sign-off run, on the final build, passed every check of the layout, the decks,
the timing and the bench, and failed two that concern the configuration.

* ``structure``: the two scan lockup latches (``scan_lockup_9``, ``scan_lockup_15``) and
  the unread inputs ``rot_phase[1:0]`` are not listed under ``[[allow]]``. A copy of the
  configuration with one entry for each passed this check.
* ``record``: the project's sign-off table has no row for the lane yet.

============================  ==============  ==============
Sign-off figure               First run       Second run
============================  ==============  ==============
setup, func, slow (ns)        +0.728          +0.709
hold, func, fast (ns)         +0.032          +0.114
hold, shift, fast (ns)        -0.065          +0.118
ports without a buffer        26              0
clock skew (ns)               0.102           0.138
clock slew (ps)               52              64
port skew (ns)                0.062           0.056
utilization                   51.2%           51.7%
router violations, DRC        0, 0            0, 0
static IR drop                not run         0.05%
power (mW)                    not run         34.5
============================  ==============  ==============

In the first run the bench failed on the RTL itself, so power and drop could not run. The
RTL change in the second build cured that.

Not run or not checked
----------------------

The floorplan check fails to run on a routed database, where it stops at its test of the
signal wiring, so the routed layers were judged by the sign-off command's routing check
alone. The views of the routed lane are timed on the placer's wire estimate, not on
extracted wires.
