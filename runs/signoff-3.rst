Rebuild for the flat misses, and sign-off of both levels
=========================================================

The top's third run left two misses in the project's flat timing (``signoff/pending`` at
commit 8b52060): functional setup at ``div_sync_w`` (-0.044 ns) and shift-mode hold inside
lane 3 (-0.005 ns). This record follows the rebuild that removed them, the further
faults that the rebuilt layouts showed, and the sign-off runs of both levels. Every
layout here was built by ``make final-lane views-lane THREADS=8`` and
``make final-top THREADS=6`` from the commit named, and judged by ``make clock-report
flat-timing`` and by the sign-off command.

Causes and changes
------------------

``div_sync_w``, ``div_sync_e``, ``div_sync_n``
  The three registers sat with the serializer at the band's north centre, about 1.6 mm
  from the west and east pins, and the port budget leaves the wire from a register to
  such a pin half a clk_dsp cycle. Each register now has a placement guide of 40 um at
  the rows nearest its pin (the macros' keep-outs leave no rows at the pins themselves),
  so the long wire lies between the serializer and the register, with the whole cycle.
  The broadcast guide stops short of the band's upper edge, where ``div_sync_n``'s guide
  stands: while the two overlapped, the detailed placer could not place the register.

Shadow-to-active hold in the lanes
  The top aims every lane clock pin at the same register arrival, and the lane's slow
  view gives clk_dsp the shortest insertion (0.94 ns against 1.08 ns for clk_upd at the
  trunk's slew), so each lane's clk_dsp pin is clocked last: 0.23 ns after clk_upd at
  lane 3 at the fast corner. The lane's hold repair saw its three pins together. It now
  assumes 0.15 ns more hold uncertainty from clk_upd and clk_sym into clk_dsp; the
  constraints themselves are unchanged. The lane's worst clk_upd-to-clk_dsp hold at the
  fast corner went from +0.149 to +0.295 ns (+0.287 ns in the signed-off lane, which
  has 492 and 387 hold cells from the clock tree and routing stages).

Reset in shift mode
  The first rebuilt top missed the shift-mode reset bound in flat timing by 0.689 ns
  (``rst_n`` to ``u_lane0/u_taps.active[143]``, 12.17 ns against 11.48). Inside a lane,
  rst_n reaches every register through the lane's bypass mux in 4.22 ns, and the lanes'
  timing views, written in the functional mode, leave that out, so the top's flow had
  seen +2.5 ns. The top's shift-mode constraints now give the path up to the lane pins
  the bound less 4.6 ns.

Scan ports
  The lane and the top both gave the scan ports half the cycle outside, which left the
  wire between a lane's scan pin and the top's south scan pins no share: the top's flow
  read -0.07 ns at ``scan_out[5]``. The lane's scan ports now have 70% of the cycle
  outside, as the broadcast has (specification, Lane port budgets). The chains' runs now
  start at the flop nearest their ``scan_in`` pin, which also ends them near it: the
  top's chain 24 began 2.5 mm from its pin, at ``div_sync_e``, once that register had
  moved to the east edge.

Serializer select
  With the layout above the flow read +0.201 ns at ``u_serializer.serial_data[15]``,
  and ``signoff run signoff/prc_top.toml --only slack,clocks,electrical`` failed it::

      fail setup/func/slow_1p08V_125C: -0.21624 ns (at least 0),
      u_serializer.stream_phase[1]$_DFF_PN0_/Q to u_serializer.serial_data[15]$_DFF_PN0_/D

  The select's last two gates drove 107 and 215 fF with slews of 1.4 and 2.1 ns, where
  the library's limit is 2.5 ns, and at such slews sign-off's slow extraction costs far
  more than the flow's nominal one. The top's electrical repair now keeps 60% of the slew
  limit in hand, after placement and again after timing repair.

Top builds
----------

Slacks in ns at the slow corner for setup and the fast corner for hold; flat figures
read both levels' final netlists and parasitics together (nominal extraction).

=============================  ===========  ============================  ================
Layout                         Flow setup   Flat timing                   Sign-off slack
=============================  ===========  ============================  ================
guides, lane hold allowance    +0.079       shift setup -0.689,           not run
(5016048)                                   hold +0.096 in both modes
shift-mode lane reset share    +0.007       not run                       not run
chains from their pins         -0.074       +0.298 at ``scan_out[5]``     not run
lane scan ports at 70%         +0.201       every check passes,           -0.216
(e60ec7a)                                   func setup +0.201
slews held to 1.0 ns           +0.145       every check passes,           +0.075, hold
(13f9539)                                   func setup +0.271             +0.096
=============================  ===========  ============================  ================

The last layout is the one signed off below.

Lane sign-off
-------------

``signoff run signoff/prc_lane.toml --record`` on the lane of commit e60ec7a (RTL of
aab2536)::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 830 s
    PASS  mutants      2 of 2 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1490 s
    SIGNOFF PASS prc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures: setup +0.419 ns, hold +0.114 ns, 34.6 mW on the workload, IR drop 0.054%
(VSS), 19,941 synthesized cells, 364,255 um2 of cells on a 983,688 um2 core, 22,901
cells after routing. A run on the lane of commit 5016048 had passed every check up to
mutants when the scan-port change made it moot, and it was ended.

The project's own checks on the signed-off layouts
--------------------------------------------------

Flat timing (``make flat-timing``), commit 13f9539::

    PASS setup func  slow WNS +0.271 ns  at u_serializer.sym_toggle$_DFF_PN0_/SCD
    PASS hold  func  slow WNS +0.238 ns  at u_lane2/u_rotator.level_frame$_DFF_PN0_/D
    PASS setup func  fast WNS +1.288 ns
    PASS hold  func  fast WNS +0.084 ns  at u_lane2/u_rotator.level_frame$_DFF_PN0_/D
    PASS setup shift slow WNS +1.075 ns  at u_lane3/u_capture.write_address[0]$_DFFE_PN0P_/RESET_B
    PASS hold  shift slow WNS +0.176 ns  at out_i[4]
    PASS setup shift fast WNS +7.314 ns
    PASS hold  shift fast WNS +0.097 ns  at u_clock_reset.sym_div[1]$_DFF_PN0_/D

The phase outputs, read from the same flat session: ``div_sync_w`` +1.659 ns (was
-0.044), ``div_sync_e`` +1.658 ns, ``div_sync_n`` +1.032 ns; the registers' inputs from
the serializer +1.393, +0.878 and +1.961 ns.

Clock report (``make clock-report``): every sink of clk_dsp, clk_sym and clk_upd within
4.4 to 5.1 ns at the slow corner (4.594 to 4.950 ns); crossing skew, launch minus
capture, at most +0.686 ns (clk_sym to clk_dsp, slow, a lane's reset synchronizer to its
active-tap clock gate), limit 0.7 ns; no miss at either corner. Worst slack per clock
pair, slow corner setup and fast corner hold:

============  ===========  ===========  ===========
Launch        clk_dsp      clk_sym      clk_upd
============  ===========  ===========  ===========
clk_dsp       +0.314 /     +0.271 /     +0.274 /
              +0.097       +0.084       +0.134
clk_sym       +0.508 /     +7.492 /     +4.695 /
              +0.139       +0.105       +0.252
clk_upd       +0.345 /     +1.708 /     +1.009 /
              +0.124       +0.318       +0.115
============  ===========  ===========  ===========

Columns are the capturing clock. clk_ring meets only itself (+16.661 / +0.120); its
paths to and from the divided clocks are bounded by ``set_max_delay`` with the reasons
given in the constraints.

Floorplan check on the routed databases: lane 52.3% utilization (range 48 to 53%),
aspect 1.601; top 71.6% with the lanes and memories as macros, aspect 1.497, channels
19.68, 20.16 and 20.16 um (limit 25); every scan chain without inverting links, scan_en
trees within a fan-out of 8.

Scan shift (``make scan-shift-lane scan-shift-top SCAN_LANE_STAGE=final``): all 30
chains shift 1,296 cycles with 0 mismatches. Four-state reset (``make xcheck``) and
latency (``make latency``: 7, 7, 7, 7 port to port, 7 phase to output) pass; the RTL is
unchanged since aab2536.

Top sign-off
------------

``signoff run signoff/prc_top.toml --record -j 12`` on the layout of commit 13f9539, with
the lanes of the lane run above, in 2 hours 7 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  crossings    8 of 8 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 294 s
    PASS  placement    3 of 3 items passed, 379 s
    PASS  grid         7 of 7 items passed, 437 s
    PASS  equiv        6 of 6 items passed, 819 s
    PASS  parasitics   3 of 3 items passed, 859 s
    PASS  electrical   19 of 19 items passed, 862 s
    PASS  slack        45 of 45 items passed, 862 s
    PASS  corners      12 of 12 items passed, 868 s
    PASS  bench        17 of 17 items passed, 874 s
    PASS  coverage     3 of 3 items passed, 930 s
    PASS  clocks       19 of 19 items passed, 996 s
    PASS  constrained  19 of 19 items passed, 996 s
    PASS  exceptions   3 of 3 items passed, 997 s
    PASS  gatesim      24 of 24 items passed, 999 s
    PASS  sdc          24 of 24 items passed, 999 s
    PASS  macros       15 of 15 items passed, 1802 s
    PASS  power        4 of 4 items passed, 1886 s
    PASS  routing      6 of 6 items passed, 1978 s
    PASS  mutants      2 of 2 items passed, 7079 s
    PASS  rtl          7 of 7 items passed, 7094 s
    PASS  ir           2 of 2 items passed, 7119 s
    PASS  lvs          12 of 12 items passed, 7438 s
    PASS  drc          3 of 3 items passed, 7599 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: setup +0.075 ns (slow), hold +0.096 ns (fast), 153.2 mW on the workload at the
typical corner, IR drop 0.109% (VDD) and 0.112% (VSS) with ideal supplies on the
TopMetal2 pins, 0 DRC markers of 590 rules, LVS with 0 opens and 0 shorts, 87,165 cells
over both levels (the levels check), 310,081 um2 of the top's own cells. IR drop, LVS and
DRC took the longest: each network's drop analysis finished within minutes, and its
results were read for over an hour.

What the run does not cover, as it reports: the lanes are black boxes in the top's DRC
and LVS (each passed in the lane's own run), and so are the kit's memories; the kit's
extra DRC rules are not run, since ``[decks] extra_rules`` is false in the top's
configuration (a design of over 10,000 cells); density is not checked. Nor does the
run see antennas on nets across a lane's edge, although the lane's abstract carries
antenna figures on its pins. The top's flow puts an antenna diode beside each lane input
and each gate that a lane drives.

Antennas across the lanes' edges
--------------------------------

The kit's antenna deck (``antenna.drc``) was run by KLayout on the top's GDS, lanes
included, in a copy changed so that only an antenna diode of more than 0.16 um2 exempts a
net: the stock deck also credits a net whose driver only a higher metal joins. It ran all
layers from GatPoly to TopMetal2 in 25 minutes and wrote 0 markers (ratio limit 200
without a diode). The copy is made at run time and is not in the repository.

A second run of the IR, DRC and LVS checks alone, started 50 minutes later to see them
sooner, was ended when the whole run had passed.
