Integration notes
=================

``prc_top`` is placed on the chip as one hard block between the modulator on its west
edge and the DAC interface on its east edge. The channel reports and the register ring
enter on the north edge, and the clock, reset and test pins sit at the centre of the
south edge. The block contains four hardened copies of ``prc_lane`` in a row along its
north side and ten SRAMs of the kit. The ports and their timing in cycles are specified
in the Interface chapter.

The layouts described here are those of release 1.7, whose tops were laid out again for
the tap-fetch fix with the lanes of release 1.5 (run record Tap fetch respin), and every
figure taken from a layout comes from its build. The project's timing figures are read at sign-off's extraction corners, maximum
RC at the slow corner and minimum RC at the fast one.

Both levels and grades are simulated with the project's testbench and reference model,
``tb/`` and ``model/``, run as they stand, in the sign-off runs and in the project's own
power runs.

Against release 1.6 a neighbour sees the same pins, outline, port budgets and supply
straps. A ``TAP_SEL`` fetch is served between reports even when they come on every
clk_upd cycle, the 200 MHz grade has OFFSET, and the clock arrivals at the port registers
(table below) and the top's chains (411 or 412 flops, one more flop in all) differ.

Pin map
-------

Signal pins are placed in clusters, each centred on the part of the block that serves it.
The west samples and phase words and the east outputs are centred on the height of the
band below the lanes, the reports on the centre line of the north edge and the ring pins
on the channel between lanes 2 and 3. ``clk_dsp`` lies exactly on the centre line of the
south edge. Within a cluster the pitch is 3.36 um, a whole number of tracks on Metal3 and
Metal4, and the groups of a cluster are 13.44 um apart. The west and east pins are on
Metal3, the north and south pins on Metal4. Every signal pin is a 0.2 by 0.72 um shape
that ends on the die boundary.

The tables below are written by ``make pin-map`` from the routed DEF of each level.

.. include:: pin_map_top.rst

The lane's pins all lie on its south edge, which faces the band at the top level. The top
connects to them, and the chip never does.

.. include:: pin_map_lane.rst

Clocks
------

``clk_dsp`` enters at the centre of the south edge, with ``scan_clk`` beside it.
``clk_ring`` enters on the north edge in the ring cluster. The chip drives ``clk_dsp`` at
170 MHz and ``clk_ring`` at 25 MHz, and the two are asynchronous. clk_sym and clk_upd
are made on the block by dividing ``clk_dsp`` by 4 and by 2, as set out in the
specification (Clocks and modes), and never leave it.

Insertion
~~~~~~~~~

Insertion is counted from the ``clk_dsp`` pin to the clock pin of every register and
macro of clk_dsp, clk_sym and clk_upd, the lanes' registers included. The specification
holds every such sink between 4.4 and 5.1 ns at the slow corner. Only the divider
registers and their reset synchronizer are exempt. They follow the 2.2 ns common delay
after the root mux and are clocked about 2.1 ns after the pin at the slow corner. The flat
clock report of the top and the lanes together, on the 170 MHz layout of release 1.7
(spare flops included), gives:

==============================  ===============  ===============
Sinks                           Slow (ns)        Fast (ns)
==============================  ===============  ===============
clk_dsp, 7,821 sinks            4.729 to 4.843   1.981 to 2.087
clk_sym, 1,398 sinks            4.723 to 4.860   1.965 to 2.042
clk_upd, 3,798 sinks            4.693 to 4.871   1.983 to 2.067
clk_ring, 68 sinks              4.750 to 4.755   2.023 to 2.025
west port registers (clk_sym)   4.726 to 4.842   1.989 to 2.040
east port registers (clk_sym)   4.731 to 4.809   1.995 to 2.024
report port registers           4.820 to 4.870   2.023 to 2.031
ring port registers             4.751 to 4.755   2.023 to 2.025
``div_sync_`` registers         4.792 to 4.818   2.033 to 2.045
==============================  ===============  ===============

clk_ring is asynchronous to the rest and has no window of its own, but its tree is
delayed toward the same target of 4.8 ns and reaches about 4.75 ns.

The neighbours' interface flops are balanced to 5.1 ns, counted from the point of the
chip's clock tree that feeds the block's ``clk_dsp`` pin. The chip must therefore reach
that pin and the neighbours' tree roots at the same time. A neighbour flop clocked at
5.1 ns then sees the block's synchronous port registers 0.21 to 0.37 ns earlier at the
slow corner, within the specification's skew limit of 0.7 ns. The port budgets below
count from the block's mean register arrival of each clock, which is 4.78 to 4.82 ns, so a
neighbour whose flops are clocked later than that must take the difference from its own
share.

Divider phase outputs
~~~~~~~~~~~~~~~~~~~~~

The west, east and north neighbours exchange data with the block on clk_sym and clk_upd,
which the chip does not see. Each of them receives instead the divider phase on its own
``div_sync_`` output (``div_sync_w``, ``div_sync_e``, ``div_sync_n``), whose waveform is
given in the Interface chapter (Top-level ports). A neighbour registers the output on its
own clk_dsp. The clk_dsp edge on which that register takes a 1 is a common edge, on which
the block's clk_sym and clk_upd rise, and it recurs every four clk_dsp cycles. The
neighbour aligns its own divide-by-4 and divide-by-2 clocks to that edge. The outputs are
low during reset, so the first pulse after reset marks the first common edge that a
neighbour can use.

Each phase register is placed within a 40 um guide at the rows nearest its pin, because
the port's budget leaves the wire outside only half a clk_dsp cycle. The receiving flop
must also stand near its side of the edge. On the flat design of release 1.1, at the
slow corner, the three outputs kept +1.612 (``div_sync_w``), +1.683 (``div_sync_e``) and
+1.088 ns (``div_sync_n``) of setup slack against that budget.

Port budgets
------------

Every port budget is the delay outside the block, counted from the block's mean register
arrival of the port's clock, and every input and output has a minimum of 0 ns. The top's
sign-off limits require at least these outside shares, and the constraints give exactly
them.

Functional mode (``test_mode`` and ``scan_en`` low):

==================================================  ==================  =========  ==========  ==========
Ports                                               Edge                Clock      Input max   Output max
                                                                                   (ns)        (ns)
==================================================  ==================  =========  ==========  ==========
``in_i``, ``in_q``, ``in_valid``, ``in_frame``      west                clk_sym    10.6
``ph_word``                                         west                clk_sym    9.4
``out_i``, ``out_q``, ``out_valid``, ``out_frame``  east                clk_sym                11.8
``rpt_data``, ``rpt_valid``, ``rpt_ready``          north               clk_upd    5.9         5.9
``ring_in``, ``ring_out``                           north               clk_ring   16.0        16.0
``div_sync_w``, ``div_sync_e``, ``div_sync_n``      west, east, north   clk_dsp                2.941
``scan_in[28:0]``, ``scan_out[28:0]``               south               clk_dsp    2.941       2.941
``scan_in[29]``, ``scan_out[29]``                   south               clk_ring   20.0        20.0
==================================================  ==================  =========  ==========  ==========

The phase outputs and the datapath chains have half of the clk_dsp period outside, and
the ring node's chain half of the clk_ring period.

``rst_n`` and ``rst_ring_n`` reach only two-stage synchronizers in this mode. Their
assertion is bounded to one clk_dsp period (5.882 ns) from the pin, without clock latency
and without a hold check, so the chip drives them as plain asynchronous signals.
``test_mode`` and ``scan_en`` must be held low.

Shift mode (``test_mode`` and ``scan_en`` high, ``scan_clk`` at 20 MHz):

================  ==========  ==========  ==========
Ports             Clock       Input max   Output max
                              (ns)        (ns)
================  ==========  ==========  ==========
every data input  scan_clk    20.0
every output      scan_clk                20.0
================  ==========  ==========  ==========

The data inputs are ``scan_in``, the west inputs, ``rpt_data``, ``rpt_valid`` and
``ring_in``. ``clk_dsp`` and ``clk_ring`` are deselected in this mode.

In shift mode ``rst_n`` and ``rst_ring_n`` reach every register through the bypass muxes.
The path from either pin is bounded to one clk_upd period (11.764 ns), of which the top
takes 7.164 ns up to the lanes' pins and the lanes the rest.

The lane's budgets are derived in the specification (Lane port budgets). Its sign-off
limits hold the broadcast inputs to at least 70% of the clk_dsp period outside, and every
other data port to at least half of its clock's period, which the scan ports exceed with
70%. In shift mode every lane port has half of the 50 ns scan_clk period outside.

Reset
-----

``rst_n`` resets clk_dsp, clk_sym and clk_upd together, and ``rst_ring_n`` the ring node
alone. At power-up both must be asserted together, because the ring node's frame tracker
is reset only while both are low. Assertion is asynchronous and needs no clock. Release
needs ``clk_dsp`` running, and for ``rst_ring_n`` also ``clk_ring``. The release sequence
is specified in the Interface chapter (Reset) and counts, from the first clk_dsp edge at
which ``rst_n`` is sampled high:

============================================  =============================================
Event                                         When
============================================  =============================================
the top's domains leave reset                 the common edge N = 6 clk_dsp edges later (7
                                              if that sample is metastable and resolves low)
the lanes leave reset                         two clk_sym cycles after the top
first input sample taken at the west pins     the second clk_sym edge after the top leaves
                                              reset
first valid output                            7 clk_sym cycles after the first valid input
``rpt_ready`` rises                           once the engine has cleared its memories and
                                              loaded identity taps, about 4.2 us after
                                              ``rst_n`` rose in the four-state reset
                                              simulation
============================================  =============================================

Until ``rpt_ready`` rises no report is taken. The ``div_sync_`` outputs, ``out_valid``,
``out_frame`` and ``rpt_ready`` are low throughout reset. After ``rst_ring_n`` alone the
register file keeps its contents, and a ring frame whose header comes too soon after the
release is dropped (Interface, Reset).

Test mode and scan
------------------

The block has full scan with clock gating. In test mode (``test_mode`` high) the root
mux takes ``scan_clk`` in place of ``clk_dsp``, the bypass muxes take the balanced root in
place of the dividers and of ``clk_ring``, and both resets come straight from their pins,
past every reset synchronizer. Every register of both levels is then clocked by
``scan_clk``. ``scan_en`` high selects the scan inputs and opens every clock gate.

A shift is run as follows:

#. Set ``test_mode`` high and keep it there for the whole test.
#. Hold ``rst_n`` and ``rst_ring_n`` high. In test mode a low level on either clears the
   registers at once, the chains included.
#. Set ``scan_en`` high and run ``scan_clk`` at 20 MHz. ``clk_dsp`` and ``clk_ring`` are
   deselected and can be held low.
#. Shift 455 cycles, the length of the longest chain, to load every chain. Each bit leaves
   ``scan_out`` after exactly the length of its chain.

=============================  ===================  ==========  ==============
``scan_in``, ``scan_out``      Chain                Flops       Lockup latches
=============================  ===================  ==========  ==============
bit 6k+j (k 0 to 3, j 0 to 5)  lane k, chain j      455         2 in each lane
bits 24 to 28                  the top's own flops  411 or 412  2
bit 29                         the ring node        64          none
=============================  ===================  ==========  ==============

The lengths are those of the stitching reports of release 1.7's layouts, 13,041
flops in all, the spare flops included (16 in each lane, 15 at the top). Each chain is ordered by clock domain (clk_dsp, clk_upd, clk_sym),
with a lockup latch (``sg13g2_dllrq_1``) at each change of domain. The ring node's flops
have a chain of their own on clk_ring. The divider registers and the reset synchronizers
are on no chain. The ten SRAMs are not tested by the chains, and their BIST inputs are
tied inactive.

Only the shift mode is timed. A capture cycle (``test_mode`` high, ``scan_en`` low) is
not one of the specified modes, and its timing was not checked. In the flat timing of
release 1.3 the shift mode kept +0.032 ns of hold slack at the fast corner, at the east
output pins, whose budget counts from the flat design's mean register arrival.

Power
-----

The block's supply pins are horizontal TopMetal2 straps, VDD and VSS in turn, that run
across the whole die and end on its west and east edges (pin map above). They cross the
lanes' TopMetal1 supply pins and the band's TopMetal1 straps, which feed the Metal1 rails,
and Metal5 straps over the memories reach the macros' Metal4 supply pins. TopMetal2 is
the kit's top metal, so the chip grid can join the straps only at their ends on the west
and east edges, by TopMetal2 straps on the same tracks or by a ring that takes in the
strap ends.

Over the testbench's workload run at the typical corner a lane takes 28.0 mW and the
block, its four lanes included, 127.8 mW, by the sign-off command on release 1.7's
layouts (release 1.3: 28.6 and 130.3 mW; release 1.2: 34.6 and 154.2 mW). About 13 mW of
a lane's figure is its flops and 3.7 mW its clock tree. The run
record Power respin breaks both down by unit and cell class, and gives the power of the
steady traffic alone.

The specification's limit of 3% static IR drop per rail is shared between the levels,
since their drops add:

=======  ======  ============================  =============  ==================================
Level    Share   Drop at sign-off              Run            Supplied at
=======  ======  ============================  =============  ==================================
lane     1.5%    0.058%                        release 1.7    its TopMetal1 pins
top      1.5%    0.114%                        release 1.7    every TopMetal2 strap, over its
                                                              whole length
=======  ======  ============================  =============  ==================================

The top's figure holds every TopMetal2 strap at the supply, so the drop along the straps
from where the chip feeds them is in neither share. A hand estimate from the kit's
TopMetal2 sheet resistance (0.0145 ohm per square, 9.6 ohm for a 5 um strap across the
die) and the 130.3 mW of the workload at the typical corner spread over the 43 VDD straps
gives about 0.25% of 1.2 V when every strap is fed at both ends, and about 1.0% when it
is fed at one end only. No analysis of the chip grid was run.

Keep-outs
---------

The top routes signals on Metal1 to TopMetal1 and its supply on TopMetal2 over the whole
die, so the chip routes nothing across the block. The chip's wires meet the signal pins at
the boundary and the supply straps at the west and east edges.

Inside the block the core is set about 10 um in from the die edge. A halo of 20 um holds
cells away from every lane and memory, and the lanes stand 20 um apart and 20 um from the
core edge. Inside a lane the core is set 5 um in, and a placement blockage covers the
capture macro and its 20 um halo up to the lane's north core edge. The lane's abstract
obstructs Metal1 to TopMetal1 over the whole lane, which the top then crosses only with
its TopMetal2 straps.

Transmit mute
-------------

The transmit mute lets the modem silence single transmit streams at the DAC interface,
for example during antenna calibration, while the others keep running. It came in
release 1.2 as an ECO on the routed top of release 1.1, and from release 1.3 on it is part
of the RTL, with the same behaviour.

Software writes the streams to be muted into ``MUTE`` bits 3:0 (address 0x0B) over the
ring. The setting takes effect only at the next output frame boundary, the sample that
leaves with ``out_frame`` high, on all four streams at once, and a muted stream drives 0
on its ``out_i`` and ``out_q`` bits. ``out_valid`` and ``out_frame`` run on as before.
``STATUS`` bit 15 stays high from the write until that boundary, so software polls it
before it starts a measurement that needs the antenna silent (or transmitting again).
A boundary that falls within the window in which the write lands may take either setting
(Interface, Ring node and Transmit mute).

A silent antenna disturbs the errors that the far receiver reports for every row, so an
update must not learn from such a window. Each capture window keeps a mute record, set
if any of its outputs left with a stream muted, and the update of such a window holds
every row of the master taps. Software reads the record as ``MUTE`` bit 8. After
unmuting, the first window whose outputs all left unmuted adapts again. ``rst_n`` clears
``MUTE``, the applied setting and the record; ``rst_ring_n`` leaves them.

Output format
-------------

The block can drive offset binary to a DAC that takes it, in the 170 MHz grade from
release 1.6 and in the 200 MHz grade from release 1.7. ``CTRL`` bit 2 (OFFSET) at 1
inverts bit 13 of each of the eight 14-bit output words, so that the words leave as
offset binary, and a muted stream drives 0x2000 instead of 0. Earlier releases read
``CTRL`` bit 2 as 0 and drive two's complement.

Software sets OFFSET once, before it enables the transmitter, by a ring write of
``CTRL`` that carries UPDATE_EN as it wants it and ARM at 0. The new format reaches all
eight words on one clk_sym edge, the second or third after the clk_ring edge that takes
byte 3 of the ring frame (Interface, Output format), with no alignment to a frame. It detects the
feature by writing 1 and reading bit 2 back. OFFSET is cleared only when ``rst_n`` and
``rst_ring_n`` are asserted together, as at power-up, so a datapath reset leaves it set.
During a ``rst_n`` pulse the east outputs hold 0x0000 in either format, which an
offset-binary DAC reads as negative full scale, so the transmitter must stay disabled
while the datapath is in reset.

Spare cells
-----------

Both levels carry a pool of spare cells in the base layers, so that a later functional
fix can be made in metal and vias alone. The pool is inserted after the first global
placement and before the scan chains are stitched. Every spare is placed ``LOCKED`` and
is named ``spare_GROUP_KIND_INDEX``. The lane holds 16 groups on a 4 by 4 grid over its
standard-cell area south of the capture macro's keep-out (``g00`` in the south-west
corner to ``g15``, row by row). The top holds 15 groups in the band, each named after
the logic that it serves (``gather0`` to ``gather3``, ``input0`` to ``input2``,
``regs0``, ``engine0``, ``ring0``, ``serial0``, ``serial1``, ``clocks0``, ``capture1``
and ``capture2``). Every group holds these cells:

==========================================  ============================  =====================
Kind                                        Cell                          Inputs
==========================================  ============================  =====================
``inv`` (2), ``nor2`` (2), ``xor2``         sg13g2_inv_1, sg13g2_nor2_1,  ``spare_G_tie_lo0``
                                            sg13g2_xor2_1
``nand2`` (2), ``a21oi``, ``buf4``          sg13g2_nand2_1,               ``spare_G_tie_hi0``
                                            sg13g2_a21oi_1, sg13g2_buf_4
``mux2``                                    sg13g2_mux2_1                 ``spare_G_tie_lo1``
``flop``                                    sg13g2_sdfrbpq_1              D on
                                                                          ``spare_G_tie_lo1``
``tiehi`` (1), ``tielo`` (2)                sg13g2_tiehi, sg13g2_tielo    drive the three tie
                                                                          nets
``diode`` (2, top only)                     sg13g2_antennanp              open
==========================================  ============================  =====================

The outputs of the combinational spares are open. These cells, the tie cells and the
three tie nets are marked dont_touch, so that repair neither resizes, removes nor buffers
them. In the routed 170 MHz lane the pool takes 224 cells and 2,903 um2, 0.30% of the
core, and counts in the lane's utilization like any other placed cell.

Each group's flop is clocked from the ungated net of the domain that most registers near
the group use: the tree of the lane's clock port, or at the top the tree below the root
cell of clk_dsp, clk_sym or clk_upd. No clock gate stands between that net and the flop.
Its reset comes from the reset net of the nearest register of that domain, so it is
reset with its domain. The flop is stitched into the scan chains like any other scan flop
and shifts in shift mode, so a chain that holds a spare flop is one flop longer. The
flop alone is not dont_touch, because the clock tree builder must reach its clock pin.

The hand-off holds the spare map of each level (``LEVEL_spares.tsv``), written from the
final database. It lists every spare with its cell, placement origin in um, orientation,
group, for a flop its clock domain, and its use in a change made in metal. The
read-back of the hand-off holds the map to the database again.

No spare of either level or grade is in use: every spare map lists them all as free.

A fix in metal uses the pool as follows:

#. Choose a group near the logic to be changed from the spare map. A flop must be taken
   from a group whose flop is on the clock that the fix needs, since its clock and reset
   stay as placed.
#. Lift dont_touch from the spare and from the tie net that its inputs are on. The
   database refuses to disconnect a pin of a dont_touch instance or net. Once the pins
   are moved, set dont_touch again on every spare that was used, the flop aside, and
   on the tie nets, because the floorplan check holds them to it.
#. Move the inputs that the fix uses off the tie net onto their new nets, and connect the
   output. Inputs that the function does not need stay on their tie, for example the
   second input of a ``nand2`` used as an inverter. For a flop, D leaves
   ``spare_G_tie_lo1`` and Q keeps its scan connection to the next element of its chain,
   so the chain stays whole and the fix loads Q alongside it.
#. Route the changed nets in metal alone. A spare never moves, so the spare map read
   back against the fixed database must still pass.
#. Where a new top-level wire breaks the antenna rule, connect one of the group's two
   diodes, or one of the four loose diodes beside the east output registers
   (``spare_east_diode_0`` to ``spare_east_diode_3``), to the gate's net, since a change
   in metal cannot add a diode. The lane has no spare diodes.

The floorplan and scan check holds the pool on every placed and final database: the
number of groups, each group's cells by kind and cell, ``LOCKED`` placement, dont_touch,
the ties of every unused combinational spare, and each flop's clock, reset, D and scan
connections. A combinational spare whose output drives a net, or a flop whose Q drives
logic beside its scan path, counts as in use, and its inputs may then leave the ties.

Hand-off views
--------------

``make handoff`` writes the views that integration reads, for the lane and for the top,
into ``build/handoff/prc_lane/`` and ``build/handoff/prc_top/``. Every view comes from the
level's routed database and the files written with it, and no layout stage runs again.

==========================================================  ==========================================
File                                                        Contents
==========================================================  ==========================================
``LEVEL.gds``                                               layout, the top with the routed lane and
                                                            the memories merged in
``LEVEL.lef``                                               abstract with signal pins, obstructions
                                                            and VDD and VSS on their layers
``LEVEL.v``, ``LEVEL_pg.v``                                 final netlist without and with supply
                                                            connections, fill cells left out
``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``   timing model of each corner
``LEVEL_nom.spef``, ``LEVEL_max.spef``, ``LEVEL_min.spef``  parasitics of each extraction corner
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``                     constraints of the two modes
``LEVEL_spares.tsv``                                        spare map: every spare's cell, place,
                                                            group, clock and use
``MANIFEST.txt``                                            name, size and SHA-256 of each file
==========================================================  ==========================================

The kit's extraction rules hold a nominal model only, so the max and min SPEF are the
nominal SPEF with every capacitance, coupling included, times 1.12 and 0.88, as sign-off
takes them. Resistance is nominal in all three. Each timing model is written in a session
of its own, with max RC at the slow corner, nominal at typical and min at the fast corner,
because a session with several corners gives every model the slow corner's
clock-to-output. The models are timed without the ports' driving cells. A model cannot
carry a path exception with ``-to`` or ``-through``, so the top's models are tighter than
the top on the ring crossings and on the domain reset into the ring synchronizer. The
constraints of each mode are read on the routed design and written out again, so that
every port budget is a plain number against a named reference register.

Every view is read back before the manifest is written, and the target fails on a
missing or unreadable view. KLayout reads the LEF and GDS and compares the LEF's pins with
the ports of the netlist with supply pins. OpenSTA reads the netlist with each corner's
model, SPEF and functional constraints, and the shift constraints at the fast corner,
checks that every driver with a load has parasitics, and times the design. A warning
fails the step. ``make handoff-fault`` reads back a copy of the lane's views with its slow
model cut short, and must fail.

200 MHz speed grade
-------------------

The 200 MHz grade has the same pins, pin order, function, latency, scan
chains and supply straps as the 170 MHz design; its outline is larger, since its lanes
hold their own cells at 52% (Specification, 200 MHz speed grade), and its hand-off views
are its own (``make handoff GRADE=200``, in ``build/g200/handoff``).

- **Clocks.** The chip drives ``clk_dsp`` at 200 MHz (5.0 ns) from the same south-edge
  pin; clk_sym (20 ns) and clk_upd (10 ns) are made on the block as before. ``clk_ring``
  stays at 25 MHz and ``scan_clk`` at 20 MHz in shift mode.
- **Insertion.** In release 1.7's layouts, flat, every sink of clk_dsp, clk_sym and
  clk_upd is clocked 4.682 to 5.084 ns after the ``clk_dsp`` pin at the slow corner and
  1.973 to 2.123 ns at the fast corner; the west port registers 4.864 to 4.938 ns, the
  east 4.858 to 4.923 ns, the report registers 4.856 to 4.920 ns and the ``div_sync_``
  registers 4.852 to 4.890 ns (slow). ``clk_ring`` reaches 4.06 ns.
- **Port budgets.** The neighbours' budgets stay in ns: 10.6 ns in for the samples and
  9.4 ns for the phase words on clk_sym, 11.8 ns out for the DAC samples on clk_sym, 5.9 ns
  in and out for the reports on clk_upd and 16 ns on clk_ring, so a neighbour keeps its
  170 MHz timing. The block's share shrinks to 8.8, 10.0, 7.6 and 3.8 ns. The
  ``div_sync_`` outputs and the scan ports in the functional mode have half the clk_dsp
  period outside, 2.5 ns. ``rst_n`` and ``rst_ring_n`` are bounded to 5.0 ns in the
  functional mode and to 10.0 ns in shift mode, of which the top takes 6.1 ns up to the
  lanes' pins.
- **Latency.** 7 clk_sym cycles port to port on every stream and 7 from a phase word to
  the first output it rotates, as at 170 MHz: 140 ns at 200 MHz. Throughput is one
  sample a stream every four clk_dsp cycles, 200 MS/s in all.
- **Power.** Over the bench's workload at 200 MHz at the typical corner a lane takes
  33.1 mW and the block with its four lanes 151.2 mW by sign-off (goals 35.3 and
  160.9 mW): 0.166 and 0.756 nJ per clk_dsp cycle, against 0.165 and 0.751 nJ for the
  170 MHz grade. The static drop at sign-off is 0.062% of 1.2 V in the lane and 0.153% in
  the top, each with its straps held at the supply as for the 170 MHz design (Power,
  above). Figures from the sign-off runs of release 1.7's layouts.

Not covered by sign-off
-----------------------

Both levels of release 1.7 are signed off with the release bars in the release run of
commit ``ed93e19`` (run record Locked bench). The runs leave out the following, as they report or as their
set-up implies:

- A release of over 10,000 cells leaves out the kit's extra DRC rules, at both levels.
  The closure run runs them on the top's GDS on their own, with the lanes as black boxes,
  and the lane's GDS of release 1.3 passed them in a run of its DRC alone. Density is not
  checked at either level.
- The lanes and the kit's memories are black boxes in the top's DRC and LVS. Each lane
  passed its own.
- Sign-off does not see antennas on nets across a lane's edge. A stricter copy of the
  kit's antenna deck runs on the top's GDS with the lanes included in the closure run
  (``make antenna-top``).
- The top is timed with the lanes' timing views, which are written from each routed
  lane's own extraction at the corner's RC and are the hand-off models. Across the lanes'
  functional ports they agree with flat timing within 2 ps. On the scan ports, whose
  budgets count from a mean register arrival that differs between the two designs, and
  on ``rst_n`` in shift mode, which the views leave out, they differ by more than 50 ps
  (run record Closure run 2, Lane views from extracted wires).
- Only the functional and shift modes are timed. Capture cycles in test mode are not.
- The scan shift simulation is zero-delay. In the closure run it ran the routed netlists
  of both levels.
- The top's IR drop assumes ideal supplies on its TopMetal2 straps, as set out under
  Power.
- Four mutants survive the testbench at the lane's level and seven at the top's, since
  the bench may not reach inside the design. Internal-state probes show each of them (run
  record Mutants).
