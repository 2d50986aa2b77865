Spare pool (release 1.5)
========================

Release 1.5 puts a pool of spare cells into the base layers of both levels of both speed
grades, so that the next change can be made in metal and vias alone. The RTL, the bench,
the model, the constraints and the limits are release 1.4's. The 170 MHz lane, which
routed at 52.99% of its fixed core, first recovered area for its pool. All figures below
come from the working build of commit ``611c3ce`` unless a row names another run; the
layouts are built at the thread counts that the closure pins (lanes 8, tops 6), so a
clean-clone build repeats them.

Area recovery in the 170 MHz lane
---------------------------------

Release 1.4's routed lane held 370,627 um2 of cells. Against the synthesized netlist
(334,958 um2) the layout steps had added 35,700 um2: 10,380 um2 of delay cells (666
``dlygate4sd*``), about 10,100 um2 of clock tree, 260 tie cells at the capture macro's
tied pins and the buffers of electrical and setup repair. A pool of 16 groups takes
2,903 um2, so 52.5% with the pool asked for about 7,700 um2 less.

The delay cells were the cause to go after. 597 of them sat on the shadow-to-active tap
transfers (clk_upd to clk_dsp, 600 registers), one a bit. The lane's own timing gave these
paths +0.15 ns of hold without any cell, but hold repair assumed 0.2 ns of uncertainty
between the two clock pins in place of the constraints' 0.05 ns, for the skew and the
derated clock branches that the lane sees at the top, and aimed 0.1 ns above that. The
allowance dates from releases 1.0 to 1.2, when the top clocked the lanes' clk_dsp pins
0.1 ns late on purpose. Release 1.4's flat timing read these transfers at +0.10 to
+0.15 ns at the fast corner, and the lane's 0.28 ns there, so the top took about 0.15 to
0.18 ns of them. With the allowance at 0.1 ns the lane keeps +0.16 ns on them and needs
no cell.

Each measure was judged on the routed lane (cell area without the macro; utilization
counts the macro's 150,650 um2 over the 983,688 um2 core). The runs marked 4 threads were
trial builds; the others are at the pinned 8 threads.

================================================  =====  ===========  ===========  ============
Run                                               Pool   Cells (um2)  Utilization  Delay cells
================================================  =====  ===========  ===========  ============
release 1.4                                       none   370,627      52.99%       666
sizing down after the tree (4 threads)            none   369,793      52.91%
sizing for area: the router trades spare slack    none   368,831      52.81%       698
for area, setup repair changes only failing
paths' cells, and sizing down after the tree
(4 threads)
the same with shared ties at the macro            none   370,056      52.93%
(4 threads)
the same with smaller clock-tree cells            none   369,107      52.84%
(4 threads)
sizing for area, hold margin 0.15 ns before       none   369,481      52.88%
routing (4 threads)
sizing for area                                   16     372,219      53.15%
allowance 0.1 ns, no sizing (4 threads)           16     368,971      52.83%       95
allowance 0.1 ns and sizing for area (release)    16     363,564      52.27%       94
allowance 0.05 ns and sizing (4 threads)          16     361,835      52.10%
allowance 0.15 ns and sizing (4 threads)          16     369,751      52.90%
================================================  =====  ===========  ===========  ============

- The allowance of 0.1 ns on clk_upd to clk_dsp removed 572 delay cells (10,380 to
  1,452 um2 of them) and 8,700 um2 in all beside sizing. The 200 MHz lane keeps 0.2 ns.
- Sizing for area freed 1,800 um2 without the pool, 800 of them from sizing down after
  the tree alone, and 5,400 um2 beside the new allowance, where it also took back buffers
  of the setup repair that the removed cells no longer needed. It spends setup slack: the
  lane's sign-off setup falls from +0.550 to +0.401 ns and its worst functional path from
  +0.585 to +0.357 ns.
- Sharing one tie among up to eight of the macro's tied pins removed 221 tie cells at
  placement, but setup repair gave each pin its own tie again (the router holds that a tie
  with that much wire into a block's pins could be flipped by its neighbours), so the
  measure was left out.
- Building the clock tree from cells no larger than 8x saved 1,260 um2 in the tree and
  cost as much in buffers and delay cells elsewhere. Aiming hold 0.15 ns high before
  routing, to spare the small cells that routing's hold repair adds, cost 650 um2. Both
  were left out.
- An allowance of 0.05 ns gave 52.10% but leaves nothing for the top's pin skew; 0.15 ns
  gave 52.90%, within the band but short of 52.5%.

The pool
--------

The specification's floorplan chapter gives the rule. Each lane group is 14 cells,
181.4 um2, and each top group 16 cells, 192.3 um2; a group's 20 tied inputs take three
tie cells, because the kit's fanout limit of 8 binds tie nets too.

============  ======  ==============  ===========  ==================  ==============
Level         Grade   Groups          Cells        Area                Utilization
============  ======  ==============  ===========  ==================  ==============
lane          170     16              224          2,903 um2 (0.30%)   52.27%, was 52.99%
lane          200     16              224          2,903 um2 (0.29%)   52.59%, was 52.09%
top           170     15, 4 diodes    244          2,907 um2           71.9%, was 71.9%
top           200     15, 4 diodes    244          2,907 um2           71.8%, was 71.8%
============  ======  ==============  ===========  ==================  ==============

Group points and spare flop clocks (170 MHz; the 200 MHz grade's points scale with its
outline, and the clocks differ at g11, g12, ring0 and capture1):

============================  ==============================  =========================
Groups                        Point (um)                      Flop clock
============================  ==============================  =========================
lane g00 to g03               x 103, 299, 495, 691; y 135     clk_dsp
lane g04 to g07               the same x; y 388               clk_dsp
lane g08 to g11               the same x; y 642               clk_upd, clk_dsp, clk_dsp,
                                                              clk_sym
lane g12 to g15               the same x; y 896               clk_upd, clk_sym, clk_sym,
                                                              clk_sym
top gather0 to gather2        (3059, 423), (3059, 624),       clk_sym
                              (3059, 825)
top gather3                   (2875, 624)                     clk_sym
top input0 to input2          (272, 423), (272, 624),         clk_sym
                              (272, 825)
top regs0, engine0, ring0     (1215, 776), (1645, 500),       clk_upd, clk_upd, clk_dsp
                              (1357, 845)
top serial0, serial1          (1485, 745), (1813, 745)        clk_dsp, clk_upd
top clocks0                   (1649, 129)                     clk_upd
top capture1, capture2        (1049, 297), (2084, 296)        clk_upd
top loose diodes east         (3265, 482)                     none
============================  ==============================  =========================

The spare flops join the chains: a lane's six chains hold 455 flops each (452 or 453 in
release 1.4), the top's five 411 or 412 (408 or 409). The scan shift simulations pass
through all 30 chains of both grades (13,040 flops, 1,365 shift cycles), and the clock
report counts the spare flops among the sinks, every one within 4.4 to 5.1 ns.

The lane's sign-off power falls from 28.6 to 28.0 mW at 170 MHz, with 572 fewer delay
cells, and rises from 32.5 to 32.8 mW at 200 MHz, where the pool and the higher repair aim
are the only changes; the tops give 127.8 and 150.7 mW (goals 138.8 and 160.9 mW). The
pool's own share is in the release run's power tables (Release run, below). These are
estimates from the typical corner and zero-delay activity.

Timing before and after
-----------------------

Sign-off figures (``signoff run``; the lanes whole, the tops with bench, size, placement,
routing, power, slack, constrained, exceptions, electrical, clocks, structure and ir) and
the project's flat timing (both levels' final netlists and parasitics, maximum RC at the
slow corner, minimum at the fast corner). Release 1.4's sign-off paths come from its
slack check run again on its build.

.. list-table::
   :header-rows: 1

   * - Level
     - Check (ns)
     - Release 1.4
     - Release 1.5
   * - lane 170
     - setup, sign-off
     - +0.550, scan_in[5] to a shadow register's SCD
     - +0.401, ``g_tap[2].u_k3.sum[18]`` to scan_out[2]
   * - lane 170
     - hold, sign-off
     - +0.093, ``u_taps.swap_pending`` to ``active[494]`` SCD
     - +0.086, cap_addr[1] to the macro's B_ADDR[1], shift mode
   * - top 170
     - setup, sign-off
     - +0.052, scan_in[4] to lane 0
     - +0.128, the same path
   * - top 170
     - hold, sign-off
     - +0.094, ``sym_div[0]`` to ``sym_div[1]``
     - +0.094, the same path
   * - flat 170
     - setup
     - +0.076
     - +0.081, scan_in[4] to lane 0's first flop
   * - flat 170
     - hold, functional mode
     - +0.082, div_sync_e
     - +0.037, lane 3's shadow register to ``active[254]``
   * - flat 170
     - hold, shift mode
     - +0.032
     - +0.020, the same path
   * - lane 200
     - setup, sign-off
     - +0.074, scan_in[5] to a shadow register's SCD
     - +0.011, the same path
   * - lane 200
     - hold, sign-off
     - +0.112, the same path
     - +0.106, the same path
   * - top 200
     - setup, sign-off
     - +0.161, scan_in[10] to lane 1
     - +0.158, scan_in[22] to lane 3
   * - top 200
     - hold, sign-off
     - +0.094, ``sym_div[0]`` to ``sym_div[1]``
     - +0.056, scan_in[24] to ``u_serializer.serial_cap`` SCD
   * - flat 200
     - setup
     - +0.158
     - +0.057, lane 3's ``tag_sum[4]`` to ``u_accumulator.acc_q[32]``
   * - flat 200
     - hold, functional mode
     - +0.071
     - +0.050, ``u_serializer.serial_cap`` SCD
   * - flat 200
     - hold, shift mode
     - +0.046
     - +0.039, ``u_control.u_engine.rpt_index[5]``

Worst functional setup paths, scan ports and chain links left out (``make
functional-paths``; release 1.4's from its review record):

==========  ==============================================  ==============================================
Level       Release 1.4                                     Release 1.5
==========  ==============================================  ==============================================
lane 170    +0.585, ``current_stream[1]`` to                +0.357, ``tag_sum[4]`` to
            ``g_tap[1].u_k3.sum[20]``, logic depth          ``u_accumulator.acc_q[32]``, logic depth
top 170     +0.350, ``u_serializer.stream_phase[1]`` to     +1.012, ``u_control.u_engine.upd_smooth[1]``
            ``serial_data[2]``, wire                        to ``est_new_q[31]``, logic depth
flat 170    +0.350, the same serializer path                +0.277, lane 0's reset synchronizer to
                                                            ``active[53]`` RESET_B, recovery
lane 200    +0.273, ``current_stream[0]`` to                +0.057, ``tag_sum[4]`` to
            ``g_tap[1].u_k1.sum[14]``, logic depth          ``u_accumulator.acc_q[32]``, logic depth
top 200     +0.334, the serializer, wire                    +0.193, ``u_input.sample_i[22]`` to
                                                            ``u_serializer.serial_data[22]``, wire
flat 200    +0.273, lane 0's multiplier path                +0.057, lane 3's accumulator path
==========  ==============================================  ==============================================

The falls of more than 10 ps, with their causes:

- 170 MHz flat hold, +0.082 to +0.037 ns in the functional mode and +0.032 to +0.020 ns
  in shift mode, at lane 3's shadow-to-active transfer into ``u_taps.active[254]``: the
  lane's allowance of 0.1 ns (above) leaves these transfers +0.16 ns in the lane, and the
  top's separate clk_upd and clk_dsp branches, derated for on-chip variation, take about
  0.12 ns of it. The other lanes read more.
- 170 MHz lane setup, +0.550 to +0.401 ns, and its worst functional path, +0.585 to
  +0.357 ns: sizing for area spends slack where the paths had it; the bar is +0.10 ns.
- 200 MHz lane setup, +0.074 to +0.011 ns at scan_in[5]: in the new placement the scan
  input of chain 5, a shadow register behind its clock gate, needed a hold cell
  (0.16 ns), and with repair aiming 0.1 ns above zero the path missed by 0.006 ns at
  sign-off (first 200 MHz build below); repair now aims 0.2 ns above zero in that lane.
- 200 MHz flat setup, +0.158 to +0.057 ns, and the lane's worst functional path, +0.273 to
  +0.057 ns, at the accumulator's input (``tag_sum[4]`` to ``acc_q[32]``, 23 cells, wire
  under 0.01 ns): this path came out at least 0.22 ns slower, in its cells and not its
  wires. The cause given here at first, the new placement, was wrong: release 1.6's
  review (ECO 2, Review of release 1.5) names the cells of both releases and traces the
  fall to the setup repair after global routing, which the raised margin set off.
- 200 MHz top hold, +0.094 to +0.056 ns at scan_in[24] into the serializer's first scan
  flop (``serial_cap``, the first flop of chain 24 in both releases), and flat hold,
  +0.071 to +0.050 ns at the same flop: the port's wire across the band was placed and
  buffered anew with the pool (an input buffer, a long-wire buffer and a hold cell), and
  reads 0.038 ns less at sign-off.

- 200 MHz top setup, +0.161 to +0.158 ns: the worst path is now scan_in[22] into lane 3's
  scan input (release 1.4: scan_in[10] into lane 1), a 2 mm wire across the band that was
  buffered anew with the pool.
- 170 MHz flat worst functional path, +0.350 to +0.277 ns: a recovery path from lane 0's
  reset synchronizer to an active-bank register's reset pin through the lane's reset
  tree, 15 cells, most of them ``sg13g2_buf_1`` at a fanout of 8; sizing for area took the
  slack there, and the serializer path of release 1.4 no longer binds.
- 200 MHz top's worst functional path, +0.334 to +0.193 ns: an input sample register to
  the serializer's data register (``u_input.sample_i[22]`` to ``serial_data[22]``), four
  cells that take 3.0 ns driving the band's long nets; the same kind of wire as release
  1.4's serializer path, placed anew.
- Under 10 ps: the 170 MHz lane's sign-off hold, +0.093 to +0.086 ns (shift mode, cap_addr[1]
  into the capture macro), and the 200 MHz lane's, +0.112 to +0.106 ns (scan_in[5], the
  path with the new hold cell above).

What failed on the way
----------------------

- The first 170 MHz lane with its pool and sizing for area routed at 53.16%, over the
  band; the allowance then took it to 52.27%.
- The first 200 MHz lane with its pool missed setup by 0.006 ns at sign-off
  (scan_in[5]), and its timing view gave the lanes' clk_dsp pins a minimum period 0.2 ps
  over 5.0 ns, which failed the 200 MHz top's slack check. Repair aiming 0.2 ns above
  zero cleared both (+0.011 ns at sign-off, the top's check passing).
- The top's synthesized netlist followed the lane's new timing view and no longer equalled
  release 1.4's. The top is now synthesized against the lane's timing budget, release
  1.4's view (``budgets/``), and its netlist equals release 1.4's again.
- A trial that kept the top's setup repair from changing the clock tree missed setup at
  the top by 0.035 ns (scan_out[28]) and was dropped.

Release run
-----------

``make release`` on a clean clone of commit ``611c3ce``, with an empty build folder and
sign-off version 1.6d, ran from 21:30 to 23:04 (1 hour 33 minutes) and passed every step
of both grades. The closure now runs both tops' sign-offs side by side by default, the
schedule of release 1.4's release run (3 hours 4 minutes, memory in use at most 39,936 MiB
of 48,330 MiB); this run's memory was not sampled, and both tops' sign-offs took about
3,100 s where release 1.4's took about 6,500 s. The run's GDS equal the working build's
byte for byte (170 MHz lane ``2dedd25d79be33d8...``, top ``45b1591e0eabe72d...``;
200 MHz lane ``a56e534980cdbb3c...``, top ``d7704bee2c90f3ac...``), so every figure above
holds for it. The later commits change comments and documents only: at
commit ``4f15c9a`` the working tree rebuilt both lanes at the pinned thread counts, whose
GDS equal the run's byte for byte, and both tops from their global placement, which came
out byte for byte as before, so the later stages stood.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - 170 MHz grade
     - 200 MHz grade
   * - layout of the lane, of the top (s)
     - pass 49, pass 337
     - pass 58, pass 377
   * - flat timing, clock report, clock pairs, lane edge (s)
     - pass 31, 21, 41, 48
     - pass 30, 25, 50, 32
   * - floorplan checks with the pool, scan shift of both levels, four-state check,
       latency, probes, divider phase on RTL and netlists, functional paths
     - all pass
     - all pass
   * - release 1.4's synthesized netlists, both grades
     - pass (``release14-identity``)
     - (checked in the 170 MHz step)
   * - lane's sign-off, release bars (s)
     - SIGNOFF PASS: 29 checks pass, 5 not applicable (558)
     - SIGNOFF PASS: 29 checks pass, 5 not applicable (557)
   * - top's sign-off, release bars (s)
     - SIGNOFF PASS: 30 checks pass, 4 not applicable (3098)
     - SIGNOFF PASS: 30 checks pass, 4 not applicable (3068)
   * - top's DRC with the kit's extra rules, stricter antenna deck (s)
     - pass (3860), 0 markers (876)
     - pass (3805), 0 markers (912)
   * - power tables (s)
     - pass (589)
     - pass (458)

The not-applicable checks are lock (no locked copy beside a clone), frozen, rebuilt,
faults, and levels at the lanes. Mutants: 28 of 30 and 18 of 20 at the lanes, 28 of 30
and 15 of 20 at the tops, with the survivors of release 1.4. Coverage 99.9% of lines and
99.4% (170 MHz) or 99.7% (200 MHz) of branches.

The pool's share of the power, from the run's power tables (the project's own simulation
of the whole workload, typical corner, zero-delay activity, so an estimate): 0.100 mW in
each 170 MHz lane and 0.053 mW in the top's own cells, 0.45 mW of the block's 127.8 mW;
0.124 and 0.056 mW at 200 MHz, 0.55 mW of 150.7 mW. Nearly all of it is the spare flops'
clock pins; the tied combinational spares draw leakage alone.

Not checked
-----------

- No metal-only change has been made with the pool yet; the next release will be the test
  of review row S5.
- The top sign-offs' mutants, coverage, equivalence, DRC and LVS ran only in the release
  run.
