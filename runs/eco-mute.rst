ECO 1: per-stream transmit mute (release 1.2)
=============================================

Release 1.2 adds the ``MUTE`` register, the applied setting at the east output register,
the pending bit and the mute record (Interface, Transmit mute) to the routed top of
release 1.1, as an ECO. The lanes, the released RTL and the released layout scripts are
unchanged, so ``make signoff`` still builds release 1.1 first. It then applies
``eco/mute.patch`` to a copy of the RTL, model and bench, copies the change into the
routed top, routes it and signs off the ECO'd top with ``signoff/prc_top_eco.toml``
after the release's own sign-off.

The figures below come from the working build at commit 85aab91, whose release layouts
are byte for byte those of release 1.1. ``make release`` on a clean clone of that commit
rebuilt release 1.1, applied the ECO and passed every project check on both tops; its
GDS and DEF of both tops equal the working build's. ``make release`` on a clean clone of
commit 7bf79a8, on a newly installed machine, built the same ECO'd GDS again (SHA-256
589a9d5f...) and gave SIGNOFF PASS for all three configurations (Sign-off, below).

How the change is made
----------------------

The patched RTL writes each changed register's released next state unchanged into a
pass-through ``keep_net`` instance and forms the new next state in front of it: the
``answer_rdata`` and ``answer_bad`` registers OR in the reads of 0x0B and of ``STATUS``
bit 15 and clear the bad address of 0x0B, and the east output register takes the lane
outputs through the mute gates. Synthesis keeps the ``keep_net`` borders. The hold of every
row in the update engine is a plain RTL change with no cut point.

1. Synthesis of the patched copy with the released settings: 13,209 cells against
   12,831, 2,118 registers against 2,105.
2. The equivalence checker compares the patched netlist with the released one register
   by register, the 13 new registers cut into free inputs of both. It refutes 123
   registers with a trace and proves the rest equal: the 112 east output registers,
   ``answer_rdata`` bits 0 to 3, 8 and 15, ``answer_bad``, and the engine's four memory
   enables.
3. The cones of those registers are taken from the patched netlist up to register
   outputs, ports, lane and macro pins and the ``keep_net`` borders. A border bit is
   joined to the net at the D pin of its released register, so the released read
   multiplexer and the buffers in front of the east register stay in use.
4. The layout patch builds the cones in the routed database. Each gate that feeds one
   register's D pin is placed at that pin's end of the register, every new cell keeps two
   free sites on each side and its pins clear of released Metal1 and Metal2 wiring, and
   the released cells are locked during legalization. The 13 new registers are scan flops
   on the nearest leaf of their clock's tree with room under the fanout limit of 8, and
   each is stitched into the chain of its clock next to it. Repair buffers only new nets.
   Fill is taken out under the new cells and put back around them.
5. The cells that the change leaves without load are swept: the engine's old next-state
   gates for the four memory enables and two repeaters, 13 cells.
6. The route wires the changed nets on Metal1 to Metal4 in a scratch copy of the design
   in which every other net is special, so the router cannot move it. On a net that lost
   a pin to another net only the piece on that pin is cut, back to the kept via stack,
   and the new pin is joined to the kept wiring. The new wiring is spliced into the
   released DEF and checked on the whole layout: router rules, antennas, opens and dead
   ends.

Cells and nets
--------------

============================  =======================================================
Figure                        ECO
============================  =======================================================
Cells added (sign-off)        279, fill and the 19 antenna diodes not counted
Cells removed (sign-off)      13
Cells moved or resized        0
Nets rerouted (sign-off)      505: 492 changed nets and 13 removed with swept drivers
Registers changed, added      123, 13
Scan chains 24 to 28          405, 409, 406, 415, 406 flops (405 or 406 before)
Wire added, Metal1 to Metal4  1,532, 9,027, 28,267, 4,656 um
Wire on Metal5 and above      -263 um on Metal5, on 3 nets; nothing added or moved
============================  =======================================================

The new cells lie in the band. The 97 AND gates of the east mute stand beside the
east output registers, from x = 387 to 3,152 um, the read path and ``MUTE`` beside the
register file and the engine (x = 1,204 to 1,850 um), and the applied setting and the
record beside the east output stage. The 19 diodes (``sg13g2_antennanp``) sit on nets of
the east gates whose released antenna ratio was 195 of the 200 allowed: a gate input
has less gate area than the flop's D pin it replaces.

The patch writes its cell and net lists (``eco_summary.rpt``, ``eco_route.rpt`` in the
ECO's report folder), from which the frozen check's exception list below was taken.

Frozen check
------------

The ECO's sign-off configuration starts from the released routed DEF and keeps ports,
pins, pin order, outline and placement, and every wire and via on Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. The netlist, the logic and the clock tree are left out,
because the change adds gates and thirteen registers on the clk_upd and clk_sym trees,
and the base layers, because new cells take the place of fill.

``except`` names the 13 swept cells and six nets. Three nets (``_01860_``, ``_02825_``,
``net3061``) lost their only loads beyond Metal4 to swept cells, so 15 wires and vias on
Metal5 and Via4 that led only to those loads go. Three nets (``_10965_``, ``net8162``,
``net8337``) were driven by swept cells and go with them. The goals were set before the
first sign-off run on a patched layout, from the patch's report on the layout of release
1.0:

=============  ==========  ======
Goal           Bounds      Result
=============  ==========  ======
cells_added    250 to 300  279
cells_removed  10 to 20    13
cells_moved    at most 0   0
nets_rerouted  440 to 540  505
=============  ==========  ======

Worst new paths
---------------

Paths into the 123 changed and 13 new registers and out of the new ones, on the ECO'd top
with the lanes' views, as sign-off times it (``make eco-paths``):

============  ===========================================  =========================================
Mode, corner  Setup                                        Hold
============  ===========================================  =========================================
func, slow    +4.995 ns, ``mute[1]`` to the mute record    +0.444 ns, into ``write_delay[0]`` (scan)
func, fast    +8.950 ns, ``mute[1]`` to the mute record    +0.152 ns, into ``write_delay[0]`` (scan)
shift, slow   +23.213 ns, ``in_valid`` to the mute record  +0.444 ns, into ``write_delay[0]`` (scan)
shift, fast   +26.664 ns, ``in_valid`` to the mute record  +0.152 ns, into ``write_delay[0]`` (scan)
============  ===========================================  =========================================

The worst functional path of the change runs from ``MUTE`` (clk_upd) through the applied
setting's select to the record (clk_sym), over the 1.8 mm from the register file to the
east output stage.

Before and after
----------------

Release 1.1 against the ECO'd top, flat figures at sign-off's RC corners:

=================================  ==============  ==============
Figure                             Release 1.1     Release 1.2
=================================  ==============  ==============
Setup, slow corner (sign-off)      +0.181 ns       +0.182 ns
Hold, fast corner (sign-off)       +0.093 ns       +0.093 ns
Setup, functional mode, flat       +0.074 ns       +0.074 ns
Setup, shift mode, flat            +1.219 ns       +1.156 ns
Hold, functional mode, fast, flat  +0.088 ns       +0.088 ns
Hold, shift mode, fast, flat       +0.040 ns       +0.041 ns
Insertion, clk_dsp                 4.775-4.954 ns  4.775-4.954 ns
Insertion, clk_sym                 4.628-4.885 ns  4.628-4.885 ns
Insertion, clk_upd                 4.721-4.918 ns  4.721-4.941 ns
Spread, clk_upd                    0.197 ns        0.220 ns
Crossing skew, clk_sym to clk_dsp  0.684 ns        0.684 ns
Sinks of clk_sym, clk_upd          1,366, 2,914    1,375, 2,918
Placed cells, own (sign-off)       21,332          21,617
Cell area                          331,709 um2     335,027 um2
Wire length                        2,391,924 um    2,433,898 um
Power, workload                    154.1 mW        154.2 mW
=================================  ==============  ==============

The 13 new registers are clocked 4.727 to 4.935 ns after ``clk_dsp`` at the slow corner
and 1.979 to 2.053 ns at the fast one, inside the window of 4.4 to 5.1 ns. The trunks and
the tree's buffers are those of release 1.1. The new registers load existing leaves,
which moves the latest clk_upd sink from 4.918 to 4.941 ns, and the skew on the crossings
stays 0.684 ns.

Sign-off
--------

The closing run is ``make release`` on a clean clone of commit 7bf79a8, which runs the two
top sign-offs one after the other. Its steps after the release's own checks, wall time
in seconds, from its ``build/closure/summary.md``:

=========================  ======  ====
Step                       Result  Time
=========================  ======  ====
signoff-lane               pass    672
eco-layout                 pass    97
eco-equivalence            pass    11
eco-flat-timing            pass    43
eco-clock-report           pass    32
eco-clock-pairs            pass    49
eco-lane-edge              pass    51
eco-paths                  pass    13
eco-floorplan              pass    7
eco-scan-shift             pass    7
eco-divider-phase-netlist  pass    8
signoff-top                pass    7709
signoff-eco                pass    7841
=========================  ======  ====

Every step before them passed too (the summary's table). The whole run took 4 h 38 min,
from 13:12 to 17:50 UTC.

* ``prc_lane``: SIGNOFF PASS under the release bars, 29 checks, as in closure run 2.
* ``prc_top``, release 1.1's top: SIGNOFF PASS under the release bars, 30 checks, with
  closure run 2's figures (setup +0.181 ns, hold +0.093 ns, 154.1 mW) and its mutant
  counts, 28 of 30 and 16 of 20; mutant 110 caught by the saturate run.
* ``prc_top_eco``: SIGNOFF PASS under the release bars, 31 checks: frozen, equivalence
  with the patched synthesis, the RTL check against the patched RTL, the release 1.2
  bench on the RTL and on the final netlist (gatesim), coverage, mutants (28 of 30, 16 of
  20, the six survivors all in released code), DRC, LVS, IR and goals among them.

The ECO's last lines::

    PASS  lvs          12 of 12 items passed, 7647 s
    PASS  drc          3 of 3 items passed, 7833 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_dsp_cycles_per_sample=4 synth_cells=13209 die_area_um2=7.293e+06 core_area_um2=2.8746e+06
      cell_area_um2=3.3503e+05 wire_length_um=2.4339e+06 power_mw=154.23 period_ns=5.882 setup_slack_ns=0.18183
      hold_slack_ns=0.092965 timed_endpoints=13000 exceptions=15 excepted_endpoints=3004 max_delays_ns=24.81
    SIGNOFF PASS prc_top_eco: 31 passed; not applicable: lock, rebuilt, faults

==================  ==========================  ==========================
Figure (sign-off)   prc_top (release 1.1)       prc_top_eco (release 1.2)
==================  ==========================  ==========================
Setup, slow corner  +0.181 ns                   +0.182 ns
Hold, fast corner   +0.093 ns                   +0.093 ns
Static IR drop      0.128% (VDD), 0.107% (VSS)  0.129% (VDD), 0.107% (VSS)
Power, workload     154.1 mW                    154.2 mW
Placed cells        21,332, 87,056 in all       21,617, 87,275 in all
Mutants caught      28 of 30, 16 of 20          28 of 30, 16 of 20
DRC, LVS            0 markers, clean            0 markers, clean
Verdict             PASS, release               PASS, release
==================  ==========================  ==========================

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The first clean-clone run, of commit 85aab91, ran the sign-off of the top and of the
ECO'd top side by side, 2 h 41 min each, and took 2 h 57 min in all. The lane and the
ECO'd top gave SIGNOFF PASS under the release bars, with the figures above. Release
1.1's top gave SIGNOFF FAIL on its mutant check alone: ``mutant 110 was stopped from
outside: no verdict after 10.3 minutes``. The bench had already failed that mutant's
saturate run in 1.2 s; the proof of the same mutant, a call of the checker's ABC limited
to 20 s of processor time, had written nothing after ten minutes. Every other check
passed, 29 of them. The same layout, RTL and bench passed the whole check in closure run
2, mutant 110 included (its proof took 31 s there). That run shared the machine with the other
top sign-off and with other work, where one whole sign-off at a time is the machine's
rule; no cause was found beyond that. The mutant check alone was started
again on that clone, but the machine was shut down before it ended, so it gave no
result. The closure run since runs the two top sign-offs one after the other
(commit 7bf79a8), and its run above passed the top's mutant check with mutant 110
caught.

Hand-off
--------

``make handoff`` now hands off the ECO'd top with the released lanes. On the working
build it wrote and read back every view of both levels in 3 min 54 s, the top's GDS being
the ECO's final GDS (SHA-256 589a9d5f...). On the build of the clean-clone run of
7bf79a8 it wrote and read back every view again, with the same top GDS.

Antennas across the lanes' edges
--------------------------------

Sign-off does not see antennas on nets across a lane's edge, and the ECO rewired the
east outputs that the lanes drive. A stricter copy of the kit's antenna deck, which
counts no driver that only a higher metal joins, ran on the GDS of release 1.2 with the
lanes included (the working build, whose GDS equals the clone's) and found no marker, in
28 minutes.

What was not checked
--------------------

The equivalence of the final netlist with the patched RTL is proved with scan held off.
The mute paths between clk_upd and clk_sym are checked by timing and by the bench in
zero-delay simulation only.
