ECO 2: offset-binary output in metal alone (release 1.6)
========================================================

Release 1.6 adds ``CTRL`` bit 2 (OFFSET) to the routed 170 MHz top of release 1.5 in
metal and vias alone, with the spare pool that release 1.5 placed (Interface, Output
format). No cell is added, removed, moved or resized, so the base layers are release
1.5's. The lanes and the whole 200 MHz grade are release 1.5's. The released RTL, bench,
model, constraints and layout scripts are unchanged, so ``make release`` still builds
release 1.5 first; it checks that the four GDS equal release 1.5's (``make
release15-identity``) and then makes the change on the routed top.

The figures below come from the working build, whose release layouts are byte for byte
those of release 1.5 and whose ECO'd top is byte for byte that of the release run.

How the change is made
----------------------

1. ``eco/offset_rtl.patch`` adds OFFSET to a copy of the RTL: a clk_upd register in the
   register file, written by a ``CTRL`` write, reset by ``rst_upd_n | ring_upd_rst_n``,
   read back in bit 2, and an inversion of bit 13 of every word in front of the east
   output register, after the mute. ``eco/offset_bench.patch`` adds it to copies of the
   model and bench. The copy is synthesized with the released settings.
2. The equivalence checker compares the patched netlist with the released one, the new
   register cut into a free input of both. Nine registers differ: ``answer_rdata[2]``
   and the eight bit-13 output registers. ``u_control.u_regs.offset`` is new.
3. The patch step (``flow/eco_spares.tcl``) opens release 1.5's routed top, finds every
   released net and spare by query and moves pins. The CTRL write enable and the decode
   of address 0x01 are the two inputs of the gate that selects ``update_en``'s next
   state, the answer's hold is the net that holds ``answer_rdata[2]``, taken ahead of
   its last buffer since that net is at the fanout limit of 8, and the two resets are
   ``update_en``'s reset net and the output of the ring reset synchronizer's bypass
   mux. A spare is taken only while its inputs are still on its group's ties.
4. Each bit-13 register gets an inverting gate from a gather group, an ``xor2`` or a
   ``mux2`` with an ``inv``. The eight registers go to the four groups' eight gates by
   the least wire from the old data net's driver through the gate to the pin, among the
   pairings whose cut leaves the old net's wiring above Metal4 in use (below).
5. The route wires the changed nets on Metal1 to Metal4 in a scratch copy in which every
   other net is held as special wiring, and splices the result into the released DEF.
   Wiring that served a moved pin is cut back; wiring above Metal4 must stay and serve.
   The spliced layout is checked whole: router rules, antennas, opens and dead ends.
6. The final step writes the GDS, netlist and SPEF. Fill is untouched, since no cell
   moved.

Spares used
-----------

Twenty-four of the top's 244 spares, all but one diode of them in the register file's
group and the gather's four groups (``eco_spares.rpt`` in the ECO's report folder):

=====================================  ===============  =========================================
Spare                                  Cell             Use
=====================================  ===============  =========================================
``spare_regs0_flop_0``                 sdfrbpq_1        OFFSET
``spare_regs0_mux2_0``                 mux2_1           OFFSET's write select
``spare_regs0_nor2_0``                 nor2_1           OFFSET's reset, both resets asserted
``spare_regs0_inv_0``                  inv_1            OFFSET's reset
``spare_regs0_nand2_0``                nand2_1          read-back, CTRL and OFFSET
``spare_regs0_inv_1``                  inv_1            read-back, CTRL and OFFSET
``spare_regs0_nor2_1``                 nor2_1           read-back, the access is a read
``spare_regs0_a21oi_0``                a21oi_1          read-back into answer bit 2
``spare_regs0_nand2_1``                nand2_1          read-back into answer bit 2, as inverter
``spare_regs0_buf4_0``                 buf_4            OFFSET across the band
``spare_gather1_buf4_0``               buf_4            OFFSET to the eight gates
``spare_gather0_xor2_0``               xor2_1           bit 13 of ``out_i[27]``
``spare_gather0_mux2_0``, ``inv_0``    mux2_1, inv_1    bit 13 of ``out_i[41]``
``spare_gather1_xor2_0``               xor2_1           bit 13 of ``out_i[13]``
``spare_gather1_mux2_0``, ``inv_0``    mux2_1, inv_1    bit 13 of ``out_i[55]``
``spare_gather2_xor2_0``               xor2_1           bit 13 of ``out_q[41]``
``spare_gather2_mux2_0``, ``inv_0``    mux2_1, inv_1    bit 13 of ``out_q[55]``
``spare_gather3_xor2_0``               xor2_1           bit 13 of ``out_q[13]``
``spare_gather3_mux2_0``, ``inv_0``    mux2_1, inv_1    bit 13 of ``out_q[27]``
``spare_gather1_diode_0``              antennanp        antenna diode on the band's net
=====================================  ===============  =========================================

The read-back term is ``decode & OFFSET & access & !access_write``, joined ahead of the
answer register's own hold: ``a21oi(A1 = access & !access_write, A2 = decode & OFFSET,
B1 = released next state)`` and an inverter, so the hold and the zero answer to a write
stay as released. OFFSET's flop keeps its clock, scan input and scan enable, and its Q
keeps its place in its scan chain; D leaves the tie for the write select and RESET_B leaves
the datapath reset for the OR of the two resets. The flop keeps its released state
without dont_touch; every other used spare and every tie net is dont_touch again. The
tie net ``spare_regs0_tie_lo1`` lost its last loads, and its tie cell stays.

Nets and layers
---------------

Fifty-two nets changed: 22 new nets and 30 released nets that gained or lost pins, among
them 12 tie nets. No held net had to be freed for the router. The route added wire on
Metal1 to Metal4 only (``eco_route.rpt``):

=======  ==================  =================
Layer    Wire added (um)     Of the rerouted nets, before and after (um)
=======  ==================  =================
Metal1   130                 0 to 130
Metal2   1,381               229 to 1,610
Metal3   3,848               1,238 to 5,086
Metal4   327                 1,325 to 1,652
Metal5   0                   518 to 518
=======  ==================  =================

The GDS of the ECO'd top against release 1.5's (``make eco-gds-layers``): the same
138,220 cell instances, fill included, and shapes or via pads added and removed on
Metal1 (64, 9), Via1 (37, 9), Metal2 (245, 109), Via2 (88, 37), Metal3 (223, 84), Via3
(26, 6) and Metal4 (44, 12). Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
unchanged. The masks that change are therefore Metal1, Via1, Metal2, Via2, Metal3, Via3
and Metal4.

Antennas
--------

The net across the band runs 1.9 mm from ``spare_regs0_buf4_0`` to the gather's buffer.
The patch connects ``spare_gather1_diode_0`` beside that buffer's input, and the router
changes layers near the gates of the other new and lengthened nets. The spliced layout
has no antenna violation by the router's check, and sign-off's antenna check passes. The
stricter deck on the whole GDS with the lanes in it (``make eco-antenna``) reports
0 markers in 31 rule categories. One of the twelve diodes that the plan counted (two in each gather
group, four at the east outputs) was used.

Frozen check
------------

The ECO's sign-off configuration (``signoff/prc_top_eco.toml``) starts from release
1.5's routed DEF and keeps ports, pins, pin order, outline, placement, base layers and
the clock tree, and every wire and via on Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2. The goals were set before the first sign-off run from the patch step's report
(52 nets with new or lost pins, no held net freed), a tenth either way for nets the
router might have to free:

=============  ==========  ======
Goal           Bounds      Result
=============  ==========  ======
cells_added    at most 0   0
cells_removed  at most 0   0
cells_moved    at most 0   0
cells_resized  at most 0   0
nets_rerouted  47 to 57    52
=============  ==========  ======

New paths
---------

Paths into the nine changed registers and out of OFFSET, on the top with the lanes'
views as sign-off times it (``make eco-paths``):

============  =========================================  ==========================================
Mode, corner  Setup, from OFFSET                         Hold, from OFFSET to an output register
============  =========================================  ==========================================
func, slow    +7.872 ns, to ``out_i[13]``                +1.516 ns, to ``out_q[27]``
func, fast    +9.861 ns, to ``out_i[13]``                +0.567 ns, to ``out_i[27]``
============  =========================================  ==========================================

The worst setup path into the changed registers is the released ``MUTE`` to
``out_i[55]`` path, now through the gate (+5.339 ns slow, +8.904 ns fast). The worst hold
path of the change is OFFSET's own hold loop through its write select (+0.291 ns fast).
In shift mode the new paths have more than 45 ns of setup slack. The clock report watches
OFFSET, ``answer_rdata[2]`` and the eight output registers: OFFSET is clocked at 4.863 ns
(slow) and 2.028 ns (fast), and the ten registers lie within 0.111 ns (slow) and 0.038 ns
(fast) of each other, against the limit of 0.7 ns. The eight output registers were
clk_upd to clk_sym endpoints through ``MUTE`` already, so the clock-pair report counts 320
such endpoints before and after.

Timing before and after
-----------------------

Release 1.5's top against the ECO'd top. Sign-off figures come from the release run of
release 1.5 and from the ECO's sign-off; flat figures from the project's scripts on both
layouts of this build, at sign-off's RC corners:

==================================  ====================  ====================
Figure                              Release 1.5           Release 1.6
==================================  ====================  ====================
Setup, slow corner (sign-off)       +0.128 ns             +0.128 ns
Hold, fast corner (sign-off)        +0.094 ns             +0.094 ns
Setup, functional mode, flat        +0.081 ns             +0.081 ns
Setup, shift mode, flat             +1.633 ns             +1.633 ns
Hold, functional mode, fast, flat   +0.037 ns             +0.037 ns
Hold, shift mode, fast, flat        +0.020 ns             +0.020 ns
Insertion, every sink, slow         4.689 to 4.897 ns     4.689 to 4.897 ns
Spread, clk_upd, slow               0.208 ns              0.208 ns
Crossing skew, both corners         0.120 ns              0.120 ns
Sinks, clk_dsp, clk_sym, clk_upd    7,822, 1,398, 3,796   7,822, 1,398, 3,796
Wire length (sign-off)              2,366,597 um          2,372,284 um
Power, workload (sign-off)          127.8 mW              127.8 mW
Static IR drop (sign-off)           0.117%                0.117%
Placed cells, own (sign-off)        21,464                21,464
==================================  ====================  ====================

No slack fell. The worst paths of the top are those of release 1.5, and the change's
paths have nanoseconds of slack. The wire grew by the 5,686 um that the route added.

What failed on the way
----------------------

- The first route removed a 0.5 um Metal5 hop of ``_10676_`` (``out_i[27]``'s data net)
  and its two Via4, because the gate was joined to the net's wiring on the driver's side
  of the hop, which then led to no pin.
- A rule that cut each net at the end nearer its Metal5 wiring removed the Metal5 runs of
  ``_10628_``, ``_10676_`` and ``net9113``, which span from the driver to the register:
  whichever end is cut, the router's join must lie beyond the upper wiring.
- The patch step now works out, for each pairing of register and gate, where the router
  will join the gate and whether every wire above Metal4 still serves a pin from there,
  and only such pairings are used. The route also keeps the lower wiring nearest to a new
  pin before it cuts dead wiring, which a hop between that wiring and the cut needs.
  With both, no wire or via above Metal4 changed.
- The floorplan check failed on OFFSET's flop, which the first patch had made dont_touch;
  the flop is now left as released.
- The first version of the patched bench accepted an OFFSET switch anywhere from byte 3
  to byte 9 of the ring frame, 11 or 12 clk_sym edges, while the design switches on the
  second or third. A planted fault that applies OFFSET one clk_sym edge late passed all
  13 runs of that bench. The bound of two to three edges was then derived from the ring
  node, the register file's synchronizer and the clock ratios (Interface, Output format),
  and the bench holds every switch of a write answered with done to it: the late fault
  now fails 7 of 13 runs, and a planted early one (OFFSET written from the request
  before its synchronizer) fails 7 as well. The ten other planted faults (each reset
  alone clearing OFFSET, no clear, the inversion before the mute, words or streams not
  inverted, a data answer to a write, OFFSET not written with ARM set, no read-back, the
  output register's reset) fail 2 to 10 runs each.

Review of release 1.5
---------------------

The 200 MHz lane's worst functional setup path in release 1.5, ``tag_sum[4]`` to
``u_accumulator.acc_q[32]`` (23 cells), reads +0.057 ns. Release 1.4's worst was another
path (``u_input.current_stream[0]`` to ``g_tap[1].u_k1.sum[14]``, +0.273 ns), and the same
path read +0.322 ns there, or +0.347 ns along release 1.5's route through ``_22456_``. The
cells of that route in both releases, from the layouts that ``make`` builds at each
release's commit, read by ``make path-cells-lane GRADE=200`` (delay of the stage's cell in
ns, then its size where it changed):

=====  ==========================  ==========  ==========================  ==========
Stage  Release 1.4                 Delay (ns)  Release 1.5                 Delay (ns)
=====  ==========================  ==========  ==========================  ==========
0      ``tag_sum[4]``, CLK to Q    0.406       the same                    0.385
1      ``_22008_`` inv_4           0.078       ``rebuffer4061`` inv_4      0.077
2      ``_22609_`` inv_8           0.071       ``rebuffer5320`` buf_2      0.158
3      ``_22169_`` inv_2           0.144       ``_22169_`` inv_2           0.076
4                                              ``_22506_`` inv_1           0.080
5-8    nand2, xnor2, nand2, a21oi  0.736       the same cells              0.637
9      ``_22496_`` nand2_1         0.135       the same                    0.094
10     ``remap3304`` nand2_1       0.072       ``remap5316`` nand3_1       0.124
11     ``remap3305`` and2_2        0.216       ``remap5317`` o21ai_1       0.180
12                                             ``_22516_`` inv_2           0.135
13     ``_22540_`` a21o_2          0.249       the same                    0.289
14     ``_22565_`` a21oi_1         0.115       ``_22565_`` a21oi_2         0.335
14a    ``rebuffer3148`` inv_1      0.103
14b    ``rebuffer3147`` inv_4      0.094
15     ``_22578_`` nor2b_1         0.165       the same                    0.157
16     ``_22591_`` a21oi_2         0.214       ``_22591_`` a21oi_1         0.342
17-23  seven cells, the same       1.271       the same                    1.285
total  23 cells, wires 0.009       4.068       23 cells, wires 0.009       4.361
=====  ==========================  ==========  ==========================  ==========

The cells sit within about 10 um of where they were, and the wires take 0.009 ns in both
releases, so the placement is not the cause, which the record of release 1.5 gave. The
path was timed at each saved stage with the placer's wire estimate: it read +0.529 ns
after placement and +0.322 ns after the clock tree in release 1.5, ahead of release
1.4's +0.329 and +0.212 ns, and fell to -0.123 ns in the global-routing stage, where
release 1.4's stayed at +0.212 ns. Release 1.5 raised that lane's setup repair margin from
0.1 to 0.2 ns (the record of release 1.5). After global routing the lane's worst endpoint
read 0.03 ns, under the new margin, so the repair ran (six endpoints failing), took its
main moves back as no gain, and kept its finishing pass, which resized and restructured
cells for slack and area across paths that met: ``_22591_`` went down from a21oi_2 to
a21oi_1 and ``_22565_`` up to a21oi_2 in place of its two inverters, and stages 2, 10 to 12
were rebuilt. In release 1.4 the worst endpoint read 0.13 ns against a margin of 0.1 ns,
and the repair did nothing. A rerun of the stage from release 1.5's clock-tree database
without that finishing pass gave +0.414 ns on this path and +0.258 ns as the lane's worst
functional path, with 247 um2 more cell area; it was carried through routing but not
signed off, and release 1.5 is not changed.

The locked bench judges a ring write by its returned status alone, not by bytes 10 and
11 of the answer, so a netlist whose write answered data would pass it. This is a
weakness of the released bench; the patched bench checks both bytes of every write that
its new tests make.

Release run
-----------

``make release`` on a clean clone of commit ``3cc2e13``, from an empty build folder with
sign-off 1.6d, ran from 03:01 to 04:37 (1 hour 36 minutes) with the default schedule and
passed every step at both grades. Its ECO'd GDS (SHA-256 ``4fe6b009...``) and release 1.5's
four GDS equal the working build's byte for byte, so the figures above are the run's.
The 170 MHz grade's steps, wall time in seconds, from its ``build/closure/summary.md``:

=========================  ======  ====
Step                       Result  Time
=========================  ======  ====
layout-lane, layout-top    pass    55, 353
release 1.5's own checks   pass    170 in all (flat timing to functional paths)
signoff-lane               pass    585
release14-identity         pass    0
release15-identity         pass    1
eco-synthesis              pass    3
eco-layout                 pass    20
eco-equivalence            pass    5
eco-flat-timing            pass    20
eco-clock-report           pass    16
eco-clock-pairs            pass    30
eco-lane-edge              pass    25
eco-paths                  pass    5
eco-floorplan              pass    2
eco-scan-shift             pass    3
eco-xcheck                 pass    0
eco-latency                pass    1
eco-divider-phase          pass    0
eco-divider-phase-netlist  pass    3
eco-gds-layers             pass    31
antenna-top (ECO'd top)    pass    756
signoff-top (ECO'd top)    pass    2784
drc-extra-top (ECO'd top)  pass    3385
power-tables               pass    872
=========================  ======  ====

* ``prc_lane``: SIGNOFF PASS under the release bars, 29 checks.
* ``prc_top_eco``, the ECO'd 170 MHz top: SIGNOFF PASS under the release bars, 31 checks
  (lock, rebuilt and faults not applicable): frozen with its goals, equiv with the
  patched synthesis, rtl against the patched RTL, the patched bench on the RTL and on the
  final netlist (gatesim), coverage (99.9% of lines, 99.4% of branches), mutants (28 of
  30, 15 of 20, the seven survivors of release 1.5 in released code), DRC, LVS, IR,
  levels, goals and record among them.
* ``prc_lane_200`` and ``prc_top_200``, release 1.5's 200 MHz grade: SIGNOFF PASS under
  the release bars, 29 and 30 checks.
* The kit's extra DRC rules on both tops' GDS and the stricter antenna deck on both (0
  markers) passed; the power tables of the 170 MHz grade are the ECO'd top's (127.82 mW
  at sign-off against release 1.5's 127.80 mW).

``make handoff`` in the same clone then wrote and read back the views of both grades,
25 read-backs passing: the 170 MHz top's abstract equals release 1.5's (6,379 lines, the
writer's line aside), its spare map reads back with 24 spares used and 220 free as
wired, and ``prc_top_liberty_changes.txt`` lists the model changes. They are all
clock-to-output arcs of east outputs: at the slow corner 17 pins change by 1 ps or more,
at most ``out_q[42]`` by +0.053 ns; at the typical corner ``out_i[13]`` by +0.097 ns,
where the model writer also moved the table's indices; at the fast corner at most
+0.017 ns. No pin was added or removed.

The first release run of the change, on commit ``2c8882b``, passed every step up to the
power tables, which still read the released top's sign-off report; they now take the
ECO'd top's. Its bench was the first version described above.
