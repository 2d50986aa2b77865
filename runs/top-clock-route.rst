Top clock trees, routing and final layout
=========================================

The placed top was carried through the clock trees, timing repair, global and detailed
routing, fill and GDS with ``make final-top`` on 4 threads, against the routed lane's
views (``build/prc_lane/views``, written from ``final.odb``) and the routed lane's GDS.
The clock report and flat timing then read the top's and the lanes' final netlists and
parasitics, one session a corner. Eight layouts were built from the same placement in a
scratch folder before the last one was built again in ``build/prc_top``.

Clock structure
---------------

Each of clk_dsp, clk_sym and clk_upd leaves its source in the clock block (``u_balance``
and the two bypass muxes) on five branches: one large buffer (``sg13g2_buf_16``) that
drives the top's own tree, and one trunk buffer per lane, whose wire to the lane's clock
pin runs on Metal5 and TopMetal1. Each branch has a delay chain in front of its buffer,
set to bring the branch's sinks to 4.8 ns at the slow corner. For a lane, the target at
its pin is 4.8 ns less the internal insertion that the lane's slow view gives for that
pin. The memories' clock pins are delayed to the mean of their own tree. clk_ring gets
the same treatment, with its top branch only.

The delays are measured on global routes. The clock tree stage routes the design
globally once the trees stand, sets every chain, routes again and tops up the chains that
came out short. Timing repair in that stage also works on global routes.

Cause and fix
-------------

The first layout was balanced on the placement estimate, with the chains behind the site
buffers. On extracted wires every branch came out 0.1 to 0.3 ns early, and by a different
amount on each trunk, so clk_sym and clk_upd sinks fell below 4.4 ns::

    FAIL clk_sym: 68 sinks outside 4.4 to 5.1 ns, from u_in_cap3.u_sram.u_macro/A_CLK at 4.239 ns ...
    FAIL clk_upd: 80 sinks outside 4.4 to 5.1 ns, from u_control.u_engine.u_est_mem.u_macro/A_CLK at 4.323 ns ...

Measuring on global routes, moving the chains in front of the site buffers (a delay cell
that drove a tree root had 0.96 ns of slew) and delaying the memories' clock pins put
every sink in the window. Two further faults showed only in flat timing.

Timing repair had resized the divider registers, which are data path cells as well as
part of the divided clocks, and moved clk_sym and clk_upd after balancing. The clock
block cells are now kept as built.

In shift mode the ring tree, left at 1.3 ns, clocked the ring node 3.5 ns ahead of the
register file, and hold repair filled the ring paths with about 4 ns of delay cells. In
the functional mode these paths are bounded by ``set_max_delay`` to one clk_upd cycle and
then missed it::

    u_control.u_ring.access_addr[4] -> u_control.u_regs.loop_ki[0]   max_delay 11.76   slack -0.09

clk_ring is now delayed to the same 4.8 ns. The bypass muxes take the root after
``u_balance`` in shift mode and the divider outputs in functional mode, which differ by
0.12 ns, so one buffer now follows ``u_balance`` to match them.

The lanes' internal crossings from clk_upd to clk_dsp still missed hold. The worst is a
plain register transfer from the shadow to the active taps::

    u_lane1/u_taps.g_stream[2].g_tap[1].entry[11] -> u_lane1/u_taps.active[235]   fast, hold slack -0.07

The launch and capture clocks parted at the dividers, about 0.3 ns after the pin, so the
5% derate counted over nearly the whole 2 ns of insertion at the fast corner. A common
delay of 2.2 ns now sits between the root mux and the dividers, where all three clocks
share it and the timer credits it back. The sites keep the rest of the insertion. The
root group is therefore clocked at about 2.2 ns, not at the pin.

Flat results, slow and fast corners, by layout:

=====================  ===============  ===============  ================  ===============
Layout                 Slow insertion,  Worst crossing   Flat hold,        Flat hold,
                       all sinks (ns)   skew (ns)        functional (ns)   shift (ns)
=====================  ===============  ===============  ================  ===============
placement estimate     4.239 to 4.620   -0.207           -0.081 (slow)     not run
global routes          4.339 to 4.739   -0.251           -0.137            not run
second pass            4.575 to 4.868   -0.116           -0.075            -0.175
ring tree at 4.8 ns    4.568 to 4.827   -0.143           -0.076            -0.208
balancing buffer       4.589 to 4.882   +0.195           -0.065            -0.088
common root delay      4.561 to 4.818   +0.145           +0.020            +0.003
=====================  ===============  ===============  ================  ===============

The hold figures are the worse of the two corners. The layout that first kept the
clock block as built, before the second pass, read -0.315 ns of skew and -0.205 ns of
hold. The balancing buffer row is the build with timing repair on global routes in the
clock tree stage. The same layout repaired on the placement estimate gave hold within
0.015 ns of it.

Final layout
------------

===============  =========  ========  ========  =========================  ======  ===========  ========
Stage            Setup      TNS       Hold      Overflow                   Router  Utilization  Time
                 slow (ns)  (ns)      fast                                 DRC                  (s)
===============  =========  ========  ========  =========================  ======  ===========  ========
clock tree       -0.186     -0.398    +0.031    \-                         \-      71.3%        91
global route     -0.032     -0.053    +0.099    0 (82 edges over the       \-      71.4%        23
                                                adjusted capacity)
detailed route   -0.044     -0.108    +0.098    \-                         0       71.4%        18
final            -0.044     -0.108    +0.098    \-                         0       71.4%        4
===============  =========  ========  ========  =========================  ======  ===========  ========

These are the flow's own figures, with the lanes timed by their Liberty views and both
modes loaded. The clock tree and global route figures use global routes, the others
extracted wires at nominal RC. The setup misses are scan paths in the functional mode,
``u_lane3/scan_in[3]`` and ``u_input.sample_q[10]`` (``SCD``), which pass in flat
timing. Utilization counts the lanes as macros. The routed top has 19,441 cells (11,056
without buffers, inverters and ties), 296,772 um2 of cells, 706 diodes at the lanes' pins
and 71 clock delay cells. No antenna violation was left after detailed routing.

Flat timing (``make flat-timing``) and the clock report (``make clock-report``) on the
final layout:

===========  ======  ===========  ==========  ============  ===========
Mode         Corner  Setup (ns)   Setup TNS   Hold (ns)     Hold TNS
===========  ======  ===========  ==========  ============  ===========
func         slow    +0.004       0           +0.183        0
func         fast    +1.317       0           +0.020        0
shift        slow    +17.703      0           +0.135        0
shift        fast    +22.639      0           +0.003        0
===========  ======  ===========  ==========  ============  ===========

=========  ======  =======  =====================  ================  =================
Clock      Corner  Sinks    Insertion (ns)         Spread (ns)       Port registers
                            min, mean, max                           (ns)
=========  ======  =======  =====================  ================  =================
clk_dsp    slow    8,156    4.614, 4.700, 4.760    0.145             4.714 to 4.726
clk_sym    slow    1,366    4.618, 4.720, 4.818    0.200             4.703 to 4.810
clk_upd    slow    2,914    4.561, 4.719, 4.807    0.246             4.750 to 4.798
clk_ring   slow    68       4.680, 4.706, 4.710    0.030             4.703 to 4.710
clk_dsp    fast    8,156    1.997, 2.054, 2.096    0.099             2.032 to 2.034
clk_sym    fast    1,366    1.975, 2.037, 2.071    0.096             2.028 to 2.071
clk_upd    fast    2,914    1.956, 2.028, 2.074    0.118             2.019 to 2.061
clk_ring   fast    68       2.079, 2.083, 2.084    0.006             2.081 to 2.084
=========  ======  =======  =====================  ================  =================

The port registers of clk_dsp are those of the ``div_sync_`` outputs, of clk_sym the west
and east edges, and of clk_upd the report port. The worst launch minus capture arrival on
the crossings is +0.077 ns (clk_dsp to clk_sym), +0.145 ns (clk_sym to clk_dsp), +0.078 ns
(clk_dsp to clk_upd) and -0.105 ns (clk_upd to clk_dsp) at the slow corner, and at most
0.074 ns at the fast one. The worst slack by clock pair:

=====================  ============  ===========  ============  ===========
Launch to capture      Setup slow    Hold slow    Setup fast    Hold fast
=====================  ============  ===========  ============  ===========
clk_dsp to clk_dsp     +0.130        +0.292       +1.659        +0.098
clk_dsp to clk_sym     +0.004        +0.363       +1.317        +0.134
clk_dsp to clk_upd     +0.270        +0.402       +1.629        +0.147
clk_sym to clk_dsp     +0.136        +0.611       +1.707        +0.210
clk_sym to clk_sym     +7.058        +0.302       +10.114       +0.097
clk_sym to clk_upd     +4.603        +0.673       +8.686        +0.253
clk_sym to clk_ring    +2.955        untimed      +4.600        untimed
clk_upd to clk_dsp     +0.325        +0.183       +1.745        +0.020
clk_upd to clk_sym     +2.183        +0.819       +4.327        +0.305
clk_upd to clk_upd     +0.967        +0.339       +4.123        +0.114
clk_upd to clk_ring    +6.841        untimed      +9.721        untimed
clk_ring to clk_upd    +8.036        untimed      +10.242       untimed
clk_ring to clk_ring   +12.194       +0.334       +16.051       +0.112
=====================  ============  ===========  ============  ===========

Recovery and removal count with setup and hold. The crossings between clk_ring and the
divided clocks are bounded by ``set_max_delay`` without a hold check, for the reasons
that the functional constraints give. clk_dsp and clk_ring exchange no data.

Both scripts were seen to fail. ``make clock-report-fault`` plants three
``sg13g2_dlygate4sd3_1`` in front of ``u_lane2/clk_sym`` on a copy of the final netlist::

    FAIL skew clk_dsp to clk_sym at slow: 124 paths, worst -1.660 ns
    clock report: 4 misses at the slow corner

``make flat-timing-fault`` times the functional mode with clk_dsp at 4.5 ns::

    FAIL setup func  slow WNS -1.797 ns  TNS -453.895 ns

Not run or not checked
----------------------

The sign-off command was not run on the top, and the top's stages were not run under
``STRICT=1``. Extraction uses the kit's nominal rules at both corners, where sign-off
takes maximum and minimum RC. The stricter antenna deck of the kit was not run on the
GDS, and no DRC or LVS was run on it. The views of the routed lane were taken as they
stood, from the placer's wire estimate, and the top was built with make told to keep
them (``-o build/prc_lane/views/views.sum``), because the views rule of the make file
rewrites them from the placed lane without the lane's clock trees. Hold at the fast
corner leaves +0.020 ns in the functional mode and +0.003 ns in shift mode, both inside
the lanes, which leaves no room for the wider RC of sign-off.
