amazonite-prc specification
===========================

amazonite-prc is the transmit spatial precoder of a line-of-sight MIMO backhaul
transceiver for 56 MHz channels, with two antennas by two polarizations. It sits between
the modulator on its west edge and the DAC interface on its east edge. Four symbol streams
of 12-bit I/Q pass through a 4x4 matrix of complex FIR filters with T taps per path,
which cancels the spatial and cross-polar crosstalk of the link. Each result is then
rotated by a tracked per-antenna phase correction, and four 14-bit I/Q streams leave on
the east edge. The filter coefficients are computed on the block by an update engine from
the far receiver's channel reports, which arrive on the north edge. Per-antenna
phase-tracking loops follow the RF LO monitor's phase words, and the engine uses their
phases and lock state to constrain its update.

The block is built in IHP SG13G2 at 170 MHz as a top level, ``prc_top``, that holds four
hardened copies of one partition, ``prc_lane``. The ports, formats and arithmetic are
given in the Interface chapter, which is exact enough to verify from.

Levels and units
----------------

==========  ============  ===================  ==========================================================
Level       Module        Instances            Units
==========  ============  ===================  ==========================================================
Top         ``prc_top``   1                    clock and reset block, input registers, serializer,
                                               broadcast register, four input captures, four
                                               phase-tracking loops, output gather with the transmit
                                               mute, ring node, register file, update engine with its
                                               tap and estimate memories
Partition   ``prc_lane``  ``u_lane0`` to       broadcast input register, per-stream history, active and
                          ``u_lane3``          shadow tap banks, 3T real multipliers, tap sum, accumulator,
                                               result register, rotator, output capture
==========  ============  ===================  ==========================================================

Lane k computes output stream k. The serializer sends input streams 0 to 3 in four
consecutive clk_dsp cycles, and the same word reaches all four lanes in the same cycle.
Each lane multiplies the current sample of the stream and its T-1 predecessors by its
taps for that stream, adds the T products and accumulates over the four streams. One
output sample per lane leaves every four clk_dsp cycles, which is 42.5 MS/s per stream
and 170 MS/s in all, whatever T is.

T is set in the design package. It was planned at 3 and may be 2 to 4. It is chosen
once, from the placed cell count, to bring the lane nearest 18,000 placed cells.

Clocks and modes
----------------

==============  ===================================  ==========  ============  ===========================================
Clock           Source                               Period      Setup unc.    Contents
==============  ===================================  ==========  ============  ===========================================
``clk_dsp``     port, south edge                     5.882 ns    0.177 ns      serializer, stream phase, broadcast,
                                                                               history, multipliers, accumulator
``clk_sym``     divide-by-4 of the root              23.528 ns   0.706 ns      west and east ports, input registers,
                                                                               phase loops, rotator, gather, capture
                                                                               writes, domain reset
``clk_upd``     divide-by-2 of the root              11.764 ns   0.353 ns      report port, engine, shadow taps, capture
                                                                               reads, register file
``clk_ring``    port, north edge                     40.0 ns     1.2 ns        ring node only, asynchronous to all others
``scan_clk``    port, south edge                     50.0 ns     1.5 ns        every register in shift mode
==============  ===================================  ==========  ============  ===========================================

Setup uncertainty is 3% of each period and hold uncertainty 0.05 ns on every clock. The
functional mode is ``func``. In the scan shift mode, ``shift``, ``test_mode`` and
``scan_en`` are high and every clock of both levels is taken from ``scan_clk``.

clk_dsp and scan_clk meet in one clock mux at the south centre of the top, whose output is
the root. A common delay of about 2.2 ns follows the root mux, and only the divider
registers, their reset synchronizer and the clock muxes are clocked after it, ahead of
the trees. The delay is shared by all three clocks, so on-chip variation on it cancels
between launch and capture of every crossing. Without it the three trees part at the
dividers and the 5% derate on their 2 ns or more of unshared insertion broke hold inside
the lanes. The root drives the clk_dsp tree through a balancing buffer, and the two
divider registers, each followed by a bypass mux. clk_sym and clk_upd are generated
clocks on those mux outputs, because the tree builder does not accept a generated clock
on a register pin. In test mode the bypass muxes select the root after the balancing
buffer, so the three trees stay matched in shift. clk_ring passes through a matching mux.
No logic reads the divider registers: a clk_sym toggle register, sampled on the clk_dsp
tree, aligns the stream-phase counter, which drives the serializer select, the stream-0
marker and the ``div_sync_`` outputs.

Every crossing among clk_dsp, clk_sym and clk_upd is timed as a single-cycle path, and
every transfer starts and ends at a register. A status that crosses between clocks is a
level or a toggle. Paths between clk_ring and the rest cross through synchronizers and
the ring node's four-phase handshake only.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Neighbours balance their interface flops to 5.1 ns, so every register and macro clock
pin of clk_dsp, clk_sym and clk_upd, the root group aside, is clocked between 4.4 and
5.1 ns after the ``clk_dsp`` pin at the slow corner. A neighbour then sees at most 0.7 ns
of skew against the block. The lanes' clock pins lie 1.2 to 2.0 mm from the root, so the
trunks run on Metal5 and TopMetal1 with large buffers. The insertion budget is:

=====================================  ==========  ===========================================
Segment                                Budget      Built (slow corner)
=====================================  ==========  ===========================================
pin, clock mux, common delay, divider  1.0 ns      2.30 ns (clk_dsp), 2.67 to 2.68 ns (clk_sym,
                                                   clk_upd)
top trunk to a lane's clock pins       1.4 ns      1.60 to 1.64 ns (clk_dsp), 0.96 to 1.03 ns
                                                   (clk_sym, clk_upd)
inside a lane                          2.0 ns      0.82 to 1.08 ns
total                                  4.4 ns      4.59 to 4.87 ns
=====================================  ==========  ===========================================

The built figures come from the flat design of release 1.0 at nominal RC (run record
Closure run 1). On release 1.1, read at maximum RC as sign-off reads the slow corner, the
total is 4.63 to 4.95 ns (run record Closure run 2). The first segment ends at the balancing buffer for clk_dsp and at
the bypass muxes for the divided clocks, the second at the input of each lane's first
clock buffer, and the total covers every sink of the three clocks.

Every site (the top's own tree and each lane's trunk) ends in a delay chain that brings
its sinks to 4.8 ns at the slow corner. The budget of the lane's insertion is not used
in full, and the common delay takes what it leaves. The lanes' clk_dsp pins are delayed
0.1 ns past the target of the other clock pins, because each lane's active-bank clock
gate sits at the lane's clk_dsp root, about 0.72 ns ahead of the lane's clk_sym
registers, and takes its enable from the clk_sym reset synchronizer.

Skew is judged per path: for every timed path between clk_dsp and clk_sym or clk_upd, in
both directions and at both corners, the launch clock arrival minus the capture clock
arrival on the flat design must be at most 0.7 ns, and so must the spread within each
domain. Balancing is done per site, with the root delay at the top and a trunk to each
lane.

Timing budget
~~~~~~~~~~~~~

A clk_dsp cycle of 5.882 ns loses 0.177 ns to uncertainty, about 0.9 ns to a scan flop's
clock-to-output and setup, and about 0.25 ns to the 5% on-chip variation of a full path,
which leaves about 4.4 ns of logic at the slow corner. A transfer into clk_sym loses the
capture clock's 0.706 ns and up to 0.7 ns of crossing skew instead, which leaves about
3.2 ns. A 12 by 16 multiplier takes about 4 ns, so its partial products are compressed to
two rows in one cycle, and the rows of every product of a tap set are compressed in the
tap sum in the next (Power measures of release 1.3). The accumulator loop is the only path
that closes on itself at 170 MHz: its adder stands alone in its cycle, and the tap sum
stays in carry-save form until it. The two-port SRAM read takes about 6.6 ns at the slow
corner, so every read port is registered next to its macro on clk_upd (11.764 ns).

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane is timed alone, so the top's paths into and out of it are split into an outside
share, which the lane's constraints give as port delays from the mean clock arrival, and
the share left to the lane. P is the clk_dsp period of 5.882 ns.

=================================  =========  ===============================================  ============  ============
Ports                              Clock      Top path                                         Outside       Lane
=================================  =========  ===============================================  ============  ============
``bc_*`` in                        clk_dsp    broadcast register, up to 2 mm, to lane input    0.7 P         1.59 ns
``rot_phase`` in                   clk_sym    correction register to lane phase register       2 P           11.06 ns
``tap_*``, ``cap_*`` in            clk_upd    engine registers to shadow bank or SRAM port     P             5.53 ns
``tap_swap_done``, ``cap_*`` out   clk_upd    lane registers to the engine                     P             5.53 ns
``out_*`` out                      clk_sym    lane output register to the gather               2 P           11.06 ns
``scan_in``, ``scan_out``          clk_dsp    chain ends, up to 2 mm, to the top's scan pins   0.7 P         1.59 ns
=================================  =========  ===============================================  ============  ============

The lane's share is what is left after the outside share and the capture clock's
uncertainty. In shift mode every port has half of the 50 ns scan_clk period outside.

Resets
------

``rst_n`` resets clk_dsp, clk_sym and clk_upd together, since they share the divider.
``rst_ring_n`` resets the ring node alone. The timing of both, the stated count N and
what the first access after each does are given in the Interface chapter (Reset). A
two-stage synchronizer at the root releases the dividers, and a two-stage synchronizer
on clk_sym releases the domain reset, so all three domains leave reset on one common
edge. Each lane retimes the domain reset by two clk_sym stages of equal depth in every
lane. In test mode both domain resets come from their ports through bypass muxes, and
the synchronizer flops are kept out of the scan chains.

Datapath
--------

The stages, their clocks and their edges are tabled in the Interface chapter (Latency).
A sample taken at the west pins leaves at the east pins 7 clk_sym cycles later on every
stream, within the specification's limit of 8. A phase word first affects the output
that leaves 7 clk_sym cycles later, within the limit of 7. The result register makes the
transfer into clk_sym independent of the pipeline depth, which changes with T: the
result of the last stream is loaded on clk_dsp edge E+13 and read on edge E+16. It is
never loaded on a common edge, so that simulation and the timed hardware agree.

The active and shadow tap banks each hold 4T complex 16-bit taps. The engine writes the
shadow bank on clk_upd and toggles the swap request. The active bank is loaded from the
shadow bank at the first output sample of the next frame, so all 4T products of every
output sample come from one bank. The lane answers with a level equal to the request, and
the engine does not write the shadow bank between the request and that answer.

A capture is armed in the register file and starts at the input register on the next
valid frame strobe, where it sets the capture flag. The flag travels with the frame strobe
on ``bc_`` and through the lane pipeline, so each lane's output capture starts with
output sample 0 of the same frame. The engine reads a window only when all eight
captures report it closed, and a new arm waits until the engine releases the window.

The per-stream transmit mute is set in the register file (``MUTE``). The gather keeps the
applied setting, which takes ``MUTE`` at each frame boundary, zeroes the muted streams
ahead of the east output register, and keeps the window's mute record, which the engine
reads to hold every row of the update. The Interface chapter gives the exact behaviour
(Transmit mute, Captures, Channel reports).

The block can drive offset binary to the DAC interface (``CTRL`` bit 2, OFFSET). The
register file holds OFFSET, clears it only while both resets are asserted and reads it
back, and the gather inverts bit 13 of each output word after the mute, ahead of the east
output register. The Interface chapter gives the behaviour (Output format).

Memories
--------

======================  =====================================  ======  ===================  ===================
Instance                Macro                                  Level   Write                Read
======================  =====================================  ======  ===================  ===================
``u_capture``, a lane   RM_IHPSG13_2P_512x32_c2_bm_bist        lane    A, clk_sym, output   B, clk_upd, engine
``u_in_cap0`` to 3      RM_IHPSG13_2P_512x32_c2_bm_bist        top     A, clk_sym, sample   B, clk_upd, engine
``u_tap_mem``           RM_IHPSG13_1P_256x64_c2_bm_bist        top     clk_upd              clk_upd
``u_est_mem``           RM_IHPSG13_1P_256x64_c2_bm_bist        top     clk_upd              clk_upd
======================  =====================================  ======  ===================  ===================

That makes ten macros. The macros have no collision logic, and no window is written
while it is read. BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied
high. Each macro sits behind a wrapper, as do the clock gates (``sg13g2_slgcp_1``), the
clock muxes and the synchronizers.

Floorplan
---------

The planned sizes below come from about 19 um2 per synthesized cell and 20% growth for
scan, clock tree and repair. Utilization counts standard cells and macros over the core,
on the routed database.

Lane
~~~~

The plan estimated about 410,000 um2 of routed cells and one 685.5 by 219.8 um macro
(150,700 um2), about 560,000 um2 in all, which at 52% and 1.6:1 gave a core of about 820
by 1310 um. The first placement at T = 3 measured 342,700 um2 of placed cells (21,400
cells, of which 18,000 are logic and the rest buffers, inverters and ties). With 5% added
for the clock tree and repair, cells and macro need 945,000 um2 of core at 52%, so the
core is corrected to 784 by 1255 um (1.60:1) and the lane's outline, with its grid
margin, to 794.4 by 1270.1 um. In the closure run of commit a10a8c2 the routed lane holds
364,255 um2 of cells and reaches 52.3%. Release 1.5's lane holds its spare pool too, at
52.27% (363,564 um2 of cells, 2,903 um2 of them spares), after its hold cells on the
shadow-to-active tap transfers were taken out. The macro sits unrotated at the north edge with
its pins, all on its lower edge, facing south into the logic. The lane's pins are all on
its south edge, the clocks at the centre and the ``bc_`` pins beside them. Lane signals
use Metal1 to Metal5. The grid has Metal5 straps, which also cross the macro's Metal4
supply pins, and TopMetal1, on which the lane's supply pins lie.

.. image:: images/prc_lane_final.png
   :width: 300

The routed lane, with the output capture macro along its north edge and its pins on the
south edge.

Top
~~~

The four lanes stand in a row along the north part of the block, 20 um apart, which
leaves three channels. With 20 um margins the core is 4 x 794.4 + 3 x 20 + 2 x 20 =
3278 um wide, so at 1.5:1 it is 2189 um tall, and the band below the lanes is about
900 um. The four input captures sit along the south edge, two on each side of a
central gap that holds the clock block and the south pins, with their pins facing north.
The engine and its two memories take the centre of the band, the input registers and
phase loops the west end, and the gather and output registers the east end. The
serializer and broadcast register sit at the band's north centre, below the lanes'
``bc_`` pins. The three ``div_sync_`` registers stand at the rows nearest their own pins,
since those ports have half the cycle outside. The report signals come down the centre channel and the ring signals down
the channel between lanes 2 and 3, about 1.3 mm of wire at 85 and 25 MHz. Top signals use
Metal1 to TopMetal1. The top's grid uses Metal5 and TopMetal1 in the band and TopMetal2
across the whole block, whose straps cross the lanes' TopMetal1 pins.

Spare cells
~~~~~~~~~~~

Both levels carry a pool of spare cells in the base layers, about 1% of the level's
placed cells, so that a small functional fix can be made in metal and vias alone. A
group holds two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an
``sg13g2_xor2_1``, an ``sg13g2_mux2_1``, an ``sg13g2_a21oi_1``, an ``sg13g2_buf_4``, one
``sg13g2_sdfrbpq_1`` (the scan flop with asynchronous reset that the design's registers
become), one tie-high and two tie-low cells, 181.4 um2 in all. The kit's fanout limit of
8 binds the tie nets too, which is why the group's 20 tied inputs take three ties. Each
group at the top also holds two ``sg13g2_antennanp`` diodes (192.3 um2), since a change in
metal cannot add one.

The groups stand where a fix would need them. In a lane, whose logic fills the
standard-cell area south of the capture macro evenly, 16 groups stand on a 4 x 4 grid
over that area, one at the centre of each grid cell, so that every point of the logic is
within about 100 um in x and 130 um in y of a group. At the top the logic is gathered in
the band's units, so the 15 groups are placed by unit: four in the gather's placement
region at the east, three in the region of the input registers and phase loops at the
west, one each at the register file, the engine and the ring control, two in the
serializer's region, one in the clock block's region and two at the input captures. Four
more diodes stand beside the east output registers. A group's cells stand on the rows
nearest its point, clear of fixed cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
   * - lane
     - 16
     - 224
     - 2,903 um2, 0.30% of the core
   * - top
     - 15, and 4 diodes
     - 244
     - 2,907 um2

A spare flop is clocked from the ungated net of the clock that most registers near its
group use, is reset with that clock's registers, has D tied low and is stitched into the
scan chains like any other flop. It is a sink of its clock tree and is held to the
insertion and skew limits above. Combinational spares have every input tied, their
outputs open, and are fixed in place and kept from repair; the flops are fixed in place.
The pool counts in each level's utilization.

Power
~~~~~

The static IR drop limit of 3% per rail is shared between the levels, since their drops
add: 1.5% at the lane and 1.5% at the top.

Test
----

Full scan and clock gating are designed in. The scan ports stand in the RTL of both
levels, with their outputs tied low until the chains are stitched. Flops are swapped for
scan flops after the floorplan and stitched by location after global placement. A chain
holds at most 500 flops and is ordered by clock domain, with a lockup latch
(``sg13g2_dllrq_1``) at each change of domain. Each domain's run of a chain starts at its
flop nearest the chain's ``scan_in`` pin, so that the chain begins and ends near its pins. The ring flops have a chain of their own,
no chain ends on a synchronizer's first stage, and ``scan_en`` is distributed by a buffer
tree. At T = 3 a lane has about 2,720 flops, more than the plan's 2,300, so it has six
chains. The top has five chains of its own and the ring chain, 30 in all at its ports.

200 MHz speed grade
-------------------

Release 1.4 adds a faster grade of the same design for 50 MBd a stream: clk_dsp at
200 MHz, one sample a stream every four clk_dsp cycles, 200 MS/s in all. It is built from
the same RTL, bench, model, constraints and flow as the 170 MHz design, with the grade as a
variable of the build (``make GRADE=200``, in ``build/g200``), and signed off by
``signoff/prc_lane_200.toml`` and ``signoff/prc_top_200.toml``. The RTL's changes for the
grade would sit behind the define ``PRC_GRADE_200``, which the grade's design files and
synthesis set; the grade closed without any, so both grades synthesize the same RTL.

==============  ==========  ============  =============================================
Clock           Period      Setup unc.    Change from the 170 MHz grade
==============  ==========  ============  =============================================
``clk_dsp``     5.000 ns    0.150 ns      from the same south-edge root
``clk_sym``     20.000 ns   0.600 ns      the on-block divide-by-4
``clk_upd``     10.000 ns   0.300 ns      the on-block divide-by-2
``clk_ring``    40.0 ns     1.2 ns        unchanged, asynchronous
``scan_clk``    50.0 ns     1.5 ns        unchanged, dividers bypassed
==============  ==========  ============  =============================================

Hold uncertainty stays 0.05 ns and on-chip variation 5%, with the same corners. Every
value of the constraints that follows the period follows the grade's: the percentage port
budgets, the reset bounds (one clk_dsp period in the functional mode, two in the shift
mode, and the lane's share of the latter 78.2% of one, rounded to 0.1 ns: 3.9 ns) and the
lane's port splits. The neighbours' paths do not speed up, so the top's port budgets stay
in ns: samples 10.6 ns and phase words 9.4 ns in on clk_sym, DAC samples 11.8 ns out on
clk_sym, reports 5.9 ns in and out on clk_upd, ring 16 ns on clk_ring. The block's share
falls to 8.8, 10.0, 7.6 and 3.8 ns, on paths that start or end at registers beside their
pins. Insertion (4.4 to 5.1 ns), skew (0.7 ns), latency (7 clk_sym cycles port to port
and phase word to output), throughput, IR drop, layers, aspect, channels and test are as
for the 170 MHz grade.

Lane port budgets change only for the scan ports: the top's wire from a chain end to the
south-centre scan pins is about 2 mm and does not speed up with the clock, so at 200 MHz
the lane keeps 1.1 ns, what a chain's end flop needs from the lane's mean clock arrival
(up to 0.15 ns of tree after the mean, 0.38 ns to the output, 0.35 ns of buffers and
0.15 ns of uncertainty), and the top the rest, 3.9 ns. The other lane budgets keep their
fractions of the period (0.7 P for the broadcast, P for the engine ports and 2 P for
``rot_phase`` and ``out_*``, with P = 5.0 ns).

The grade's outline follows its own cells. Its lane's first routed layout at 5.0 ns held
371,491 um2 of cells; with the 150,650 um2 macro at 52% and 1.6:1 that is a core of
791.04 by 1266.30 um and, with the grid margin, a lane of 801.60 by 1281.42 um
(1,027,185 um2, the grade's die-area goal 1,028,000 um2); with release 1.5's spare pool
the lane routes at 52.59%. Four such lanes in a row with
20 um channels and margins give a top core of 3306.72 by 2207.52 um at 1.5:1, and a die
of 3326.88 by 2230.20 um (7,419,609 um2, goal 7,420,000 um2). The grade's power goals
allow 5% more energy per output sample than release 1.3: 28.6 x 1.05 x 200/170 =
35.3 mW for the lane and 130.3 x 1.05 x 200/170 = 160.9 mW for the top with its lanes,
over the bench's workload at 200 MHz at the typical corner.

Verification
------------

A bit-accurate reference model (``model/prc_model_pkg.sv``) implements the Interface
chapter. The self-checking testbench of ``prc_top`` drives only its ports and checks every
judged output cycle against the model. Its runs are listed in the review table of the
Design review chapter, next to the findings that they cover. The sustained workload run
measures the throughput, which must be at most 4.0 clk_dsp cycles per output sample of
one stream, and gives the activity for power.
