Closure run 1: release 1.0
==========================

``make release`` was run on a clean clone of commit a10a8c2, with an empty build folder.
Beside it ran the hand-off target, the top's DRC with the kit's extra rules and a stricter
antenna deck (below), and once the continuous-integration script on another clone. It is ``make signoff`` with ``--release`` given to both sign-off
runs: the lane is built to GDS and its views at 8 threads, then the lane's sign-off runs
beside the top's layout at 6 threads and the project's checks on 2, and the top's
sign-off runs last. Both levels give SIGNOFF PASS under the release bars, and every
check of the project passes.

The layouts are bit for bit those of the working build they were recorded from: the
clone's ``final.gds``, ``final.def``, ``final.v`` and ``final.spef`` of both levels equal
the working build's, and so do the ten flat reports. The lane is also the lane of commit
e60ec7a, signed off before (signoff-3), unchanged.

Steps
-----

==========================  ======  =============
Step                        Result  Wall time (s)
==========================  ======  =============
layout-lane                 pass    64
layout-top                  pass    289
flat-timing                 pass    29
clock-report                pass    24
clock-pairs                 pass    34
floorplan-lane              pass    2
floorplan-top               pass    4
scan-shift-lane             pass    1
scan-shift-top              pass    5
xcheck                      pass    0
latency                     pass    1
mutant-probe                pass    1
divider-phase               pass    0
divider-phase-netlist       pass    5
signoff-lane                pass    493
signoff-top                 pass    6202
summary                     pass    1
==========================  ======  =============

The whole run took 112 minutes 40 s. Its summary (``build/closure/summary.md``) fills
the targets table of the README.

Sign-off
--------

The lane's verdict, and the last lines of the top's run::

    SIGNOFF PASS prc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 5738 s
    PASS  ir           2 of 2 items passed, 5839 s
    PASS  lvs          12 of 12 items passed, 6033 s
    PASS  drc          3 of 3 items passed, 6196 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_dsp_cycles_per_sample=4 synth_cells=12810 die_area_um2=7.293e+06 core_area_um2=2.8746e+06
      cell_area_um2=3.1717e+05 wire_length_um=2.3095e+06 power_mw=153.89 period_ns=5.882 setup_slack_ns=0.13753
      hold_slack_ns=0.090299 timed_endpoints=12922 exceptions=15 excepted_endpoints=2970 max_delays_ns=24.81
    SIGNOFF PASS prc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

==========================  ======================  ======================
Figure (sign-off)           prc_lane                prc_top
==========================  ======================  ======================
Setup, slow corner          +0.419 ns               +0.138 ns
Hold, fast corner           +0.114 ns               +0.090 ns
Static IR drop              0.054% (VSS)            0.111% (VDD), 0.136% (VSS)
Power, workload             34.6 mW                 153.9 mW
Placed cells                22,900                  21,223, 87,083 with the lanes
Die area (goal)             1,008,952 um2           7,293,044 um2
                            (1,010,000)             (7,300,000)
Mutants caught              28 of 30, 16 of 20      28 of 30, 16 of 20
DRC, LVS                    0 markers, clean        0 markers, clean
==========================  ======================  ======================

Both runs were release runs (``"release": true`` in their reports). ``lock`` is N/A in
the clone, which has no locked copy beside it. The working tree's ``make test`` compares
the lock and passes. At a release of over 10,000 cells the kit's extra DRC rules are left
out of both levels' runs. The lane's GDS passed them in signoff-3, and the top's were run
on their own (below). ``record`` compared 16 figures at each level within 2% of
``runs/signoff.csv``, the top's as recorded from the working build at commit a10a8c2.

Crossing skew
-------------

The clock report had read 0.686 ns against the 0.7 ns limit, on the path from lane 2's
reset synchronizer (clk_sym) to the clock pin of its active-bank clock gate (clk_dsp).
The gate drives the 385 registers of the active bank, so the tree builder put it on the
lane's clk_dsp root net, ahead of the three buffer levels of its own subtree: 0.23 ns
after the lane's clk_dsp pin, against 0.95 ns for the lane's clk_sym registers after its
clk_sym pin. Its enable is ``swap_now | ~rst_n``, and the reset term comes from the
clk_sym synchronizer. With the two pins clocked together the gate would see 0.72 ns. The
earlier layouts passed only because the top clocked the lanes' clk_dsp pins 0.11 ns after
their clk_sym pins, since the lane's view gives clk_sym 0.12 ns more insertion than the
routed lane has. Lane 2 lost most of that after detailed routing, where its clk_dsp trunk
came out 0.12 ns faster than its global-route estimate and its clk_sym trunk 0.02 ns.

The top now delays each lane's clk_dsp pin 0.1 ns past its target (``lane_pin_offsets``
in the top's settings). No RTL changed. Flat, slow corner:

====================================  =====================  =====================
Figure                                Before (13f9539)       Closure (a10a8c2)
====================================  =====================  =====================
Crossing skew, clk_sym to clk_dsp     0.686 ns (lane 2)      0.536 ns (lane 3)
Crossing skew, clk_dsp to clk_sym     0.213 ns               0.204 ns
Insertion, every sink                 4.594 to 4.950 ns      4.590 to 4.867 ns
Spread of clk_dsp                     0.356 ns               0.152 ns
Spread of clk_sym                     0.230 ns               0.254 ns
Setup, functional mode                +0.271 ns              +0.228 ns
Hold, functional mode, fast corner    +0.084 ns              +0.097 ns
Hold, shift mode, fast corner         +0.097 ns              +0.094 ns
====================================  =====================  =====================

The clk_dsp spread fell because lanes 2 and 3 no longer sit 0.15 ns below the others.

Setup at the serializer
-----------------------

The first rebuild with the pin offset read -0.344 ns of setup at sign-off, on
``u_input.sample_i[0]`` to ``u_serializer.serial_data[12]``, where flat timing read
+0.132 ns. A NAND2 of the serializer's data select drove 226 fF, about 1.3 mm, at a slew
of 2.15 ns, and behind it the capturing flop's setup time was 0.74 ns. The top's timing
repair on global routes ran without the slew repair that follows the tree's setup repair,
and with the smallest buffer allowed again. It now keeps that buffer out and repeats the slew
repair at 60% of the library's limit after its setup repair. Sign-off then read +0.138 ns
(``scan_in[5]`` into lane 0's view) and the serializer's paths +0.274 ns or more.

Which extraction each figure uses
---------------------------------

==============================  ===============================================================
Figure                          Parasitics
==============================  ===============================================================
Sign-off slack, both levels     sign-off's own extraction of the routed DEF with the kit's
                                rules, which are nominal only: the slow corner takes their
                                capacitance times 1.12, the fast corner times 0.88. At the
                                top, the lanes are their timing views.
Flat timing, clock report,      the flow's extraction (``final.spef`` of each level, the kit's
clock pairs                     nominal rules) at the slow and fast libraries, both levels
                                read as netlists
Flow's own slack                the same nominal extraction, or global-route estimates
                                before routing
==============================  ===============================================================

Sign-off's slow corner reads the long nets of the band 0.1 to 0.2 ns later than flat
timing, and the top's setup repair keeps its margin of 0.45 ns for that reason. With the
slews held, the top's sign-off setup is +0.138 ns and its flat setup +0.228 ns.

Project checks
--------------

::

    PASS setup func  slow WNS +0.228 ns  TNS 0.000 ns  at u_lane0/u_taps.g_stream[0].g_tap[1].entry[28]$_DFF_PN0_/SCD
    PASS hold  func  fast WNS +0.097 ns  TNS 0.000 ns  at u_clock_reset.sym_div[1]$_DFF_PN0_/D
    PASS setup shift slow WNS +1.448 ns  TNS 0.000 ns  at u_lane0/u_capture.write_address[0]$_DFFE_PN0P_/RESET_B
    PASS hold  shift fast WNS +0.094 ns  TNS 0.000 ns  at u_lane0/u_taps.active[217]$_DFF_PN0_/D
    PASS skew clk_sym to clk_dsp at slow: 2637 paths, worst +0.536 ns
    PASS  utilization: 52.3% of 784 x 1255 um (cells 364255 um2, macros 150650 um2), range 48 to 53%
    PASS  lane channels: channels 19.68 20.16 20.16 um, limit 25.0 um, lanes in one row
    scan: 6 chains, 2592 flops, 1296 shift cycles, 0 chains failed
    scan: 30 chains, 12460 flops, 1296 shift cycles, 0 chains failed
    latency: port to port 7 7 7 7, phase to output 7 7 7 7 (limits 8 and 7)
    xcheck PASS
    mutant_probe PASS
    divider_phase PASS

Scan shift ran on both levels' final netlists (``SCAN_TOP_STAGE=final``), and the
floorplan and scan check on both routed databases.

Hand-off views
--------------

``make handoff`` on the clone wrote and read back every view of both levels in 2 minutes
15 s::

    PASS prc_lane abstract and layout read back
    INFO prc_lane func fast worst setup slack 1.081 ns, hold 0.115 ns
    PASS prc_lane shift fast read back
    INFO build/handoff/prc_top/prc_top.lef has the 382 ports of prc_top_pg.v, 641 pin shapes
    INFO prc_lane drawn, placed 4 times
    PASS prc_top abstract and layout read back
    INFO prc_top func slow worst setup slack 0.219 ns, hold 0.205 ns
    INFO prc_top func fast worst setup slack 1.473 ns, hold 0.096 ns
    PASS prc_top shift fast read back

These slacks are OpenSTA's on the hand-off views, not sign-off figures.

Antennas across the lanes' edges
--------------------------------

The stricter copy of the kit's antenna deck (runs/signoff-3.rst) ran on the clone's top
GDS, lanes included, in 20 minutes: 31 rule categories, 0 markers.

The top's DRC with the extra rules
----------------------------------

``signoff run signoff/prc_top_extra_rules.toml --only drc`` ran the main and the extra
rules on the clone's top GDS, beside the top's sign-off, in 2 hours 9 minutes::

    PASS  drc          3 of 3 items passed, 7753 s
            note: black boxes, not checked inside: prc_lane (passed in build/signoff/prc_lane/report.json)
            note: density was not checked
    deck: ran 862 KLayout rules; markers in build/signoff/prc_top.extra/drc

The release run's own DRC ran 590 rules, so the extra rules added 272, with no marker.
The lanes stay black boxes here too; the lane's GDS passed the extra rules in signoff-3.

Not covered
-----------

Density is not checked at either level. The lanes and the kit's memories are black boxes
in the top's DRC and LVS. Sign-off does not see antennas on nets across a lane's edge.
The six mutants of the top that survive the sign-off bench are shown by the internal
probe (runs/mutants.rst), and stay in the sign-off count.
