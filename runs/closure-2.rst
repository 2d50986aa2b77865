Closure run 2: release 1.1
==========================

``make release`` was run on a clean clone of commit 009f44b, with an empty build folder,
as for release 1.0 (closure run 1). Release 1.1 changes three things against release 1.0:
the lane's timing views are written from its extracted wires, the project's own timing
scripts read sign-off's RC corners, and the bench's capture run shows the lane's mutant
95. The lane's layout is unchanged, byte for byte. The top was rebuilt on the new views.
Both levels give SIGNOFF PASS under the release bars, and every check of the project
passes. Both sign-off runs were release runs. ``lock`` is N/A in the clone, which has no
locked copy beside it, and ``record`` compared 16 figures at each level within 2% of the
figures recorded from the working build.

The clone's ``final.def`` of both levels equals the working build's, and so do the flat
reports. The figures of the tables below were read from the working build at the same
commit, except where a table says otherwise.

Steps
-----

=====================  ======  =============
Step                   Result  Wall time (s)
=====================  ======  =============
layout-lane            pass    112
layout-top             pass    379
flat-timing            pass    57
clock-report           pass    36
clock-pairs            pass    61
lane-edge              pass    41
floorplan-lane         pass    2
floorplan-top          pass    4
scan-shift-lane        pass    2
scan-shift-top         pass    4
xcheck                 pass    1
latency                pass    0
mutant-probe           pass    1
divider-phase          pass    1
divider-phase-netlist  pass    5
signoff-lane           pass    643
signoff-top            pass    7498
summary                pass    1
=====================  ======  =============

The whole run took 137 minutes 34 s, 25 minutes more than closure run 1, nearly all of
it in the top's sign-off (7,498 s against 6,202 s), which ran beside other work on the
machine.

Sign-off
--------

The lane's verdict, and the last lines of the top's run::

    SIGNOFF PASS prc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 6427 s
    PASS  rtl          7 of 7 items passed, 6870 s
    PASS  ir           2 of 2 items passed, 7031 s
    PASS  lvs          12 of 12 items passed, 7372 s
    PASS  drc          3 of 3 items passed, 7490 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_dsp_cycles_per_sample=4 synth_cells=12831 die_area_um2=7.293e+06 core_area_um2=2.8746e+06
      cell_area_um2=3.3171e+05 wire_length_um=2.3919e+06 power_mw=154.13 period_ns=5.882 setup_slack_ns=0.18138
      hold_slack_ns=0.092965 timed_endpoints=12922 exceptions=15 excepted_endpoints=2970 max_delays_ns=24.81
    SIGNOFF PASS prc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

==================  ==================  =============================
Figure (sign-off)   prc_lane            prc_top
==================  ==================  =============================
Setup, slow corner  +0.419 ns           +0.181 ns (1.0: +0.138 ns)
Hold, fast corner   +0.114 ns           +0.093 ns (1.0: +0.090 ns)
Static IR drop      0.054% (VSS)        0.128% (VDD), 0.107% (VSS)
Power, workload     34.6 mW             154.1 mW
Placed cells        22,900              21,332, 87,056 with the lanes
Die area (goal)     1,008,952 um2       7,293,044 um2
                    (1,010,000)         (7,300,000)
Mutants caught      28 of 30, 17 of 20  28 of 30, 16 of 20
DRC, LVS            0 markers, clean    0 markers, clean
==================  ==================  =============================

Lane views from extracted wires
-------------------------------

Release 1.0 wrote the lane's Liberty views with the placer's wire estimate on the routed
database. The top's sign-off times every path across a lane's edge through these views,
so its boundary slacks rested on estimated wires. The views are now written from the
routed lane with its own extraction: the slow view at maximum RC, the typical view at
nominal RC and the fast view at minimum RC, each in a session of its own. The maximum and
minimum SPEF are the nominal one with every capacitance, coupling included, times 1.12
and 0.88, as sign-off scales the kit's nominal rules. The abstract is unchanged.

Rebuilt on these views, the top first missed setup by 0.009 ns at sign-off, on the
engine's path from ``u_tap_mem.rd_data_q[13]`` to ``tap_mem_wdata[0]``, and by 0.21 ns in
flat timing on lane 2's ``scan_out`` chain end to the ``scan_out[17]`` pin. Both ran
through chains of ``buf_2`` repeaters over a millimetre, each stage 0.5 to 0.7 ns at
maximum RC. The top's repeaters now leave out ``buf_1`` and ``buf_2``. The next rebuild
passed on slack but drove 323.8 fF from ``u_engine.fetch_index[2]`` against the 300 fF
limit: the router had taken that 370 um net 1.37 mm around, where its global route was
short. Electrical repair now keeps 15% of the capacitance limit in hand, since sign-off's
slow corner adds 12%, and runs once more on the extracted wires after detailed routing.

``make lane-edge`` lists the 12 worst setup and 12 worst hold paths through the lanes'
data pins on the top with lane views, and times each again on the flat design with both
levels' netlists and SPEF. Worst path across a lane's edge, top with lane views, top
SPEF at the corner's RC:

============  ========================================  ========================================
Mode, corner  Release 1.0 (estimated views)             Release 1.1 (extracted views)
============  ========================================  ========================================
func, slow    setup +0.150 ns, ``u_lane0/scan_in[5]``   setup +0.189 ns, ``u_lane1/scan_out[2]``
              hold +0.759 ns, ``u_lane1/scan_in[1]``    hold +0.569 ns, ``u_lane1/scan_in[5]``
func, fast    setup +1.569 ns, ``u_lane0/scan_out[2]``  setup +1.673 ns, ``u_lane0/scan_in[5]``
              hold +0.154 ns, ``u_lane1/scan_in[1]``    hold +0.174 ns, ``u_lane1/scan_in[4]``
shift, slow   setup +2.120 ns, ``u_lane0/rst_n``        setup +2.080 ns, ``u_lane1/rst_n``
              hold +0.748 ns, ``u_lane1/scan_in[1]``    hold +0.601 ns, ``u_lane1/scan_in[2]``
shift, fast   setup +5.271 ns, ``u_lane0/rst_n``        setup +5.116 ns, ``u_lane1/rst_n``
              hold +0.147 ns, ``u_lane1/scan_in[1]``    hold +0.117 ns, ``u_lane1/scan_in[4]``
============  ========================================  ========================================

The same paths, flat against the views (flat slack less view slack), by the lane pin they
cross:

====================  =================  ==============================
Crossings, func mode  Release 1.0, slow  Release 1.1, slow
====================  =================  ==============================
``out_i``, ``out_q``  +0.29 to +0.46 ns  -0.001 ns
``rot_phase``         -0.19 to +0.24 ns  0.000 ns
``cap_rdata``         +0.14 ns           -0.002 ns
``cap_clear``         -0.07 to +0.09 ns  0.000 ns
``tap_swap_done``     +0.06 ns           -0.001 ns
``tap_data``          0.00 to +0.03 ns   0.000 ns
``scan_in``           -0.06 to +0.09 ns  -0.07 (setup), +0.07 ns (hold)
``scan_out``          +0.15 to +0.24 ns  +0.06 to +0.27 ns
====================  =================  ==============================

Every functional port of the lane now agrees with flat timing within 2 ps at both
corners. Three kinds of crossing still differ by more than 50 ps, and none of them
comes from the views:

* ``scan_in`` and ``scan_out`` have port budgets, which count from the mean clock arrival
  at the registers. The flat design takes the mean over the lanes' registers too, 0.07 ns
  later at the slow corner in functional mode and 0.165 ns later in shift mode, so the
  flat input delays come that much later, and so does the budget's reference for the
  outputs. On ``u_lane1/scan_out[2]`` to ``scan_out[8]`` both sessions give the same data
  arrival, 7.358 ns against 7.357 ns.
* On the ``scan_out`` paths the flat design also credits the clock path that launch and
  capture share inside the lane (0.416 ns of reconvergence pessimism against 0.243 ns at
  the lane's pin), which a view cannot see. The views are the pessimistic side.
* In shift mode ``rst_n`` reaches the lanes' registers through their bypass muxes, which
  the views, written in functional mode, leave out (finding I4 of the design review). The
  top's shift constraints cover that path with its bound less 4.6 ns.

Lane clock pins, slow corner, insertion from ``clk_dsp`` to the lane's sinks, early and
late with the 5% derates, as the view states it (arrival at the pin plus the view's clock
tree path at the pin's slew) and as the routed lane gives it in flat timing:

==================  =================  =================  =================  =================
Pin                 1.0 view           1.0 routed         1.1 view           1.1 routed
==================  =================  =================  =================  =================
lane 0 ``clk_dsp``  4.706 to 5.174 ns  4.606 to 5.183 ns  4.666 to 5.149 ns  4.622 to 5.202 ns
lane 0 ``clk_sym``  4.609 to 5.027 ns  4.487 to 5.013 ns  4.602 to 5.032 ns  4.552 to 5.084 ns
lane 0 ``clk_upd``  4.564 to 4.992 ns  4.460 to 5.003 ns  4.570 to 5.014 ns  4.519 to 5.069 ns
lane 3 ``clk_dsp``  4.693 to 5.160 ns  4.593 to 5.169 ns  4.634 to 5.116 ns  4.591 to 5.167 ns
lane 3 ``clk_sym``  4.604 to 5.022 ns  4.482 to 5.007 ns  4.643 to 5.076 ns  4.593 to 5.129 ns
lane 3 ``clk_upd``  4.639 to 5.073 ns  4.534 to 5.085 ns  4.536 to 4.976 ns  4.485 to 5.031 ns
==================  =================  =================  =================  =================

The view's clock tree path is one table per pin, so it gives a single range for all of a
lane's sinks. Its early end now lies 0.04 to 0.05 ns after the routed lane's earliest
sink, where the estimated view lay 0.10 to 0.12 ns after it.

The project's checks at sign-off's RC corners
---------------------------------------------

Flat timing, the clock report, the clock-pair report and the exception report read
``final_max.spef`` of both levels at the slow corner and ``final_min.spef`` at the fast
one. ``TIMING_RC=nom`` gives the nominal figures. Slow corner unless marked:

=================================  ============  ==============  ============  ==============
Figure                             1.0, nominal  1.0, RC corner  1.1, nominal  1.1, RC corner
=================================  ============  ==============  ============  ==============
Insertion, clk_dsp                 4.716-4.867   4.771-4.937     4.720-4.891   4.775-4.954
Insertion, clk_sym                 4.590-4.844   4.660-4.913     4.576-4.808   4.628-4.885
Insertion, clk_upd                 4.631-4.788   4.689-4.843     4.656-4.851   4.721-4.918
Spread, clk_dsp                    0.152         0.166           0.171         0.179
Spread, clk_sym                    0.254         0.253           0.232         0.257
Spread, clk_upd                    0.157         0.154           0.195         0.197
Crossing skew, clk_sym to clk_dsp  0.536         0.568           0.655         0.684
Crossing skew, clk_dsp to clk_sym  0.204         0.193           0.190         0.182
Crossing skew, clk_dsp to clk_upd  0.162         0.173           0.127         0.131
Setup, clk_dsp to clk_dsp          +0.342        +0.238          +0.189        +0.123
Setup, clk_dsp to clk_sym          +0.378        +0.344          +0.155        +0.074
Setup, clk_dsp to clk_upd          +0.228        +0.176          +0.287        +0.229
Setup, clk_sym to clk_dsp          +0.610        +0.526          +0.418        +0.319
Setup, clk_upd to clk_dsp          +0.679        +0.614          +0.447        +0.408
Setup, clk_upd to clk_upd          +1.335        +1.093          +1.227        +1.026
Setup, clk_ring to clk_upd         +8.180        +8.091          +7.780        +7.672
Hold, clk_dsp to clk_dsp, fast     +0.097        +0.096          +0.095        +0.094
Hold, clk_dsp to clk_sym, fast     +0.135        +0.139          +0.081        +0.088
Hold, clk_sym to clk_sym, fast     +0.102        +0.096          +0.112        +0.111
Hold, clk_upd to clk_dsp, fast     +0.107        +0.109          +0.111        +0.110
Hold, clk_upd to clk_upd, fast     +0.115        +0.114          +0.115        +0.115
Hold, clk_ring to clk_ring, fast   +0.117        +0.116          +0.119        +0.118
Flat setup, functional mode        +0.228        +0.176          +0.155        +0.074
Flat hold, functional mode, fast   +0.097        +0.096          +0.081        +0.088
Flat hold, shift mode, fast        +0.094        +0.095          +0.038        +0.040
=================================  ============  ==============  ============  ==============

Times in ns. Insertion counts every sink of the clock, the registers inside the lanes
included, and the limits are 4.4 to 5.1 ns for insertion and 0.7 ns for skew on a
crossing. The pairs not shown have more than 1 ns of setup and 0.2 ns of hold. Every
figure passes. At maximum RC insertion rises by 0.05 to 0.07 ns, and the crossing skew
from a lane's reset synchronizer to its active-bank clock gate (finding I6 of the design
review) by 0.03 ns. On the rebuilt top that crossing has 0.016 ns left, at lane 3: the
views now give a lane's clk_sym tree 0.08 ns less insertion than before, so the top
clocks the lanes' clk_sym pins that much later against their clk_dsp pins. Flat setup in
functional mode is set by ``u_serializer.sym_toggle``, and hold in shift mode by the
``out_q`` and ``out_i`` pins, whose budget counts from the flat mean arrival (above).

Mutant 95 of the lane
---------------------

The lane's mutant 95 holds the output capture's closed flag once set. The engine then
takes a window as closed when the input captures close, which happens before the lane's
output register holds the window's last output, and processes a report that the design
must drop. The capture run now offers reports from 16 clk_dsp edges before the window's
last sample is taken to 24 edges after it, when that sample's output first stands in the
lane's output register, expects each report to be counted in ``DROPS``, and fails unless
one was taken on edge E+22 or E+24. The planted copy fails with
``register 06 read 000d, expected 000e``. A check on the words that the engine reads
could not show this mutant: the engine reads the output words only after a whole report,
about 145 clk_upd cycles later, when the capture has written them all.

=====  ==================  ==================
Level  Release 1.0         Release 1.1
=====  ==================  ==================
lane   28 of 30, 16 of 20  28 of 30, 17 of 20
top    28 of 30, 16 of 20  28 of 30, 16 of 20
=====  ==================  ==================

Hand-off
--------

``make handoff`` ran on the working build of the same commit, whose layouts equal the
clone's, in 2 min 9 s, and read every view of both levels back (KLayout for the abstract
and layout, OpenSTA for each corner's model, SPEF and the two modes' constraints). The
lane's hand-off Liberty of each corner is now byte for byte the view that the top was
built and signed off with. At release 1.0 the hand-off models came from the extracted
wires while the top's views came from the estimate.

What this run did not check
---------------------------

The maximum and minimum SPEF are scaled from the nominal extraction, since the kit's
rules hold only a nominal model; sign-off scales its own extraction the same way. The
kit's extra DRC rules are left out of both sign-off runs at this size, as for release 1.0.
