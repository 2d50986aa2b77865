200 MHz speed grade
===================

Release 1.4 adds a faster speed grade of the block, clk_dsp at 200 MHz (5.0 ns), beside the
170 MHz design of release 1.3. Both grades come from one RTL, one bench and model, and one
set of constraints and flow scripts; the grade is a variable of the build (``GRADE=200``,
built in ``build/g200``), and its configurations are ``signoff/prc_lane_200.toml`` and
``signoff/prc_top_200.toml`` with the locked limits ``prc_lane_200.limits.toml`` and
``prc_top_200.limits.toml``. The grade's clocks, budgets and outline are set out in the
Specification, 200 MHz speed grade.

Slacks below are at the slow corner with 5% on-chip variation and the grade's uncertainties
(0.150, 0.300 and 0.600 ns). "Flow" figures are the layout flow's own reports: estimated
wires at placement and the tree, global routes, and the flow's nominal extraction after
routing. "Flat" figures are the project's flat timing of both levels' final netlists at
sign-off's RC corners. "Sign-off" figures are the ``signoff`` command's. Placement and
global-route figures rest on estimated wires and are estimates.

What changed for the grade
--------------------------

No RTL change was needed, so the grade's RTL is release 1.3's, and no stage or flop was
added (design review G4). What the grade sets:

- **Constraints.** The period comes from the grade (``PRC_PERIOD``), and every value that
  follows the period follows it: uncertainties, the percentage port budgets, the shift-mode
  reset bound (two clk_dsp periods) and the lane's share of it (78.2% of a clk_dsp period,
  4.6 ns at 170 MHz and 3.9 ns at 200). The top's port budgets towards its neighbours stay
  in ns (10.6, 9.4, 11.8, 5.9 and 16 ns; review G1). The lane's scan ports keep 1.1 ns at
  200 MHz and give the top's 2 mm wire the rest, 3.9 ns (at 170 MHz: 30% and 70%).
- **Flow.** The grade's lane core holds its own cells at 52% and 1.6:1, 791.04 by
  1266.30 um (release 1.3: 783.84 by 1254.96 um), so the top follows at 3326.88 by
  2230.20 um. The lane's setup repair aims 0.1 ns above zero. At the top, setup repair runs
  again after each electrical repair (after the tree, on the global routes and on the
  extracted wires), and the repair on the extracted wires leaves out the smallest buffers,
  as the earlier stages already did.
- **Nothing else.** The 170 MHz grade sets none of these, and its synthesized netlists and
  GDS equal release 1.3's byte for byte (``make release13-identity``).

Rounds
------

Each round rebuilt the lane (8 threads) and then the top (6 threads) from the stage that
changed. The baseline's clock-pair tables below come from a second build of the same commit
at 4 threads, since the pair report came later, so its placement is not that of the
round's own 8-thread run: the lane's worst at placement is +0.052 ns in the pair report of
the 4-thread build and +0.42 ns in the flow's report of the 8-thread run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 16 16 32

   * - Round
     - Change
     - Lane, routed (flow)
     - Top, routed (flow)
     - Worst path and cause
   * - 0
     - Release 1.3's RTL, flow and lane outline with the grade's constraints (commit
       ``d465bca``)
     - +0.216 ns; 53.1% utilization, over the 53.0% that a routed lane may reach
     - -1.023 ns, 11 endpoints (placement +0.25, after the tree -0.069, global route
       -1.114)
     - Top: ``u_lane0/scan_out[0]`` to the port ``scan_out[0]``, clk_dsp. The lane's pin
       is clocked at 3.83 ns and its arc to ``scan_out[0]`` takes 2.00 ns; the top's
       2 mm from the lane to the south-centre pins took 2.27 ns through inv_1 stages at
       slews of 0.36 and 0.57 ns between long-wire buffers. Setup repair on the global
       routes had reached -0.086 ns; the long-wire buffering after it (330 buffers in 313
       nets) looks at no timing and put buffers between the inverters that setup repair
       had placed. The other misses were scan ports too (``scan_in[5]`` into lane 0,
       -0.30 ns) and two scan-data pins in the band.
   * - 1
     - Top: setup repair again after the long-wire buffering. Lane: the grade's outline
     - +0.215 ns, 52.2%
     - -0.009 ns (after the tree +0.210, global route -0.044)
     - Top: ``u_lane1`` to ``scan_out[10]``. The top's wire now takes 1.06 ns through
       buf_8 and buf_16; the lane's arc is 2.10 ns, of it 0.34 ns in a hold delay cell on
       the chain end's output and about 1.1 ns of the lane's own tree.
   * - 2
     - Lane: the top's share of the scan ports held at 4.117 ns (70% of 5.882 ns), so the
       lane keeps 0.88 ns
     - -0.025 ns
     - +0.348 ns
     - Lane: ``scan_in[5]`` to chain 5's first flop and ``tag_sum[4]`` to ``scan_out[3]``.
       A chain's end flop is clocked up to 0.15 ns after the tree's mean and needs 0.38 ns
       to its output and 0.3 to 0.35 ns of buffers, so 0.88 ns is too little.
   * - 3
     - Lane keeps 1.0 ns
     - +0.015 ns
     - +0.326 ns; flat +0.109 ns
     - Lane: scan ports within 0.02 ns of zero, with the lane's repair aiming at zero.
   * - 4
     - Lane's setup repair aims 0.1 ns above zero
     - -0.038 ns
     - not built
     - Lane: ``u_capture.write_address[1]`` to ``scan_out[5]``. Chain 5 ends on a
       clk_sym flop by the capture memory, clocked 0.15 ns after clk_dsp's mean, against
       which the port is timed.
   * - 5
     - Lane keeps 1.1 ns, the top 3.9 ns
     - +0.036 ns, 52.1%
     - +0.118 ns
     - Top: ``u_serializer.stream_phase[1]`` to ``serial_data[22]``, clk_dsp. The
       electrical repair on the extracted wires put a slew buffer sg13g2_buf_1 on the
       serializer's data select, and the detailed route gave it 0.23 pF: 1.19 ns at a slew
       of 1.43 ns.
   * - 6
     - Top: the repair on the extracted wires without the smallest buffers, and setup
       repair after it
     - unchanged
     - +0.221 ns; flat +0.158 ns
     - Top: ``scan_in[28]`` to the top's own chain start ``u_serializer.sym_toggle``
       (scan data pin), clk_dsp to clk_sym. Flat: ``u_lane2`` to ``scan_out[16]``.

Clock pairs at placement and after the tree
-------------------------------------------

``make stage-pairs-LEVEL-STAGE GRADE=200`` reads a stage's database with the slow corner's
libraries: at placement with ideal clocks and wires estimated from the placement, after the
tree with the built trees and wires estimated from global routes, as the flow's own stage
reports do. The review of the grade's outline expected, from release 1.3's flat figures less
what the shorter period takes: clk_dsp to clk_dsp -0.78 ns, clk_upd to clk_dsp -0.72,
clk_dsp to clk_upd -0.67, clk_sym to clk_dsp -0.54, clk_dsp to clk_sym -0.51, clk_upd to
clk_upd -0.76, clk_upd to clk_sym -0.36, the lane alone -0.31 and the shift reset -0.3 to
-0.7 ns. Placed and repaired at 5.0 ns, release 1.3's RTL met every datapath pair, and
what missed after the tree were the scan ports. The likely reason, which no run isolated:
the expectation started from release 1.3's slacks, where that layout's repair had stopped
once 5.882 ns was met, and repair aimed at 5.0 ns went further on the same logic.

Baseline (round 0), lane:

.. code-block:: text

   clock pairs of prc_lane at stage place, slow corner, 21355 cells, period 5.0 ns
   setup clk_dsp  to clk_dsp    +0.052 ns    3219 endpoints  from g_tap[1].u_k3.carry[3]$_DFF_P_/Q to scan_out[3]
   setup clk_dsp  to clk_sym    +3.145 ns      31 endpoints  from u_accumulator.result_i[2]$_DFF_P_/Q to u_rotator.level_i[2]$_DFF_P_/D
   setup clk_dsp  to clk_upd    +0.239 ns       3 endpoints  from scan_in[5] to u_taps.g_stream[1].g_tap[0].entry[17]$_DFF_PN0_/SCD
   setup clk_sym  to clk_dsp    +0.118 ns     954 endpoints  from u_capture.write_address[4]$_DFFE_PN0P_/Q to scan_out[5]
   setup clk_sym  to clk_sym    +7.383 ns     359 endpoints  from u_rotator.out_q[0]$_DFF_P_/Q to out_q[0]
   setup clk_sym  to clk_upd    +4.226 ns     615 endpoints  from u_capture.closed$_DFFE_PN0P_/Q to cap_closed
   setup clk_upd  to clk_dsp    +0.297 ns     753 endpoints  from u_taps.g_stream[1].g_tap[0].entry[44]$_DFF_PN0_/Q to scan_out[4]
   setup clk_upd  to clk_sym    +2.981 ns       2 endpoints  from scan_lockup_15/Q to u_capture.closed$_DFFE_PN0P_/SCD
   setup clk_upd  to clk_upd    +0.836 ns    1324 endpoints  from tap_data[17] to u_taps.g_stream[0].g_tap[2].entry[16]$_DFF_PN0_/D
   clock pairs of prc_lane at stage cts, slow corner, 22500 cells, period 5.0 ns
   setup clk_dsp  to clk_dsp    +0.019 ns    3219 endpoints  from scan_in[4] to u_input.g_stream[0].delayed[58]$_DFF_PN0_/SCD
   setup clk_dsp  to clk_sym    +3.470 ns      31 endpoints  from u_accumulator.result_capture$_DFF_PN0_/Q to u_rotator.level_capture$_DFF_PN0_/D
   setup clk_dsp  to clk_upd    +0.122 ns       3 endpoints  from scan_in[5] to u_taps.g_stream[1].g_tap[0].entry[17]$_DFF_PN0_/SCD
   setup clk_sym  to clk_dsp    +0.046 ns     954 endpoints  from u_capture.write_address[4]$_DFFE_PN0P_/Q to scan_out[5]
   setup clk_sym  to clk_sym    +7.421 ns     359 endpoints  from u_rotator.out_q[0]$_DFF_P_/Q to out_q[0]
   setup clk_sym  to clk_upd    +3.930 ns     615 endpoints  from u_capture.closed$_DFFE_PN0P_/Q to cap_closed
   setup clk_upd  to clk_dsp    -0.162 ns     753 endpoints  from u_taps.g_stream[1].g_tap[0].entry[44]$_DFF_PN0_/Q to scan_out[4]
   setup clk_upd  to clk_sym    +3.393 ns       2 endpoints  from scan_lockup_15/Q to u_capture.closed$_DFFE_PN0P_/SCD
   setup clk_upd  to clk_upd    +0.732 ns    1324 endpoints  from tap_data[17] to u_taps.g_stream[3].g_tap[2].entry[32]$_DFF_PN0_/D

Baseline (round 0), top:

.. code-block:: text

   clock pairs of prc_top at stage place, slow corner, 16612 cells, period 5.0 ns
   setup clk_dsp  to clk_dsp    +0.301 ns     281 endpoints  from scan_in[21] to u_lane3/scan_in[3]
   setup clk_dsp  to clk_sym    +1.182 ns       1 endpoints  from scan_in[28] to u_serializer.sym_toggle$_DFF_PN0_/SCD
   setup clk_dsp  to clk_upd    +0.348 ns       8 endpoints  from scan_in[23] to u_lane3/scan_in[5]
   setup clk_sym  to clk_dsp    +0.252 ns      97 endpoints  from u_lane0/scan_out[5] to scan_out[5]
   setup clk_sym  to clk_sym    +5.781 ns    2587 endpoints  from in_valid to u_in_cap3.closed$_DFFE_PN0P_/D
   setup clk_sym  to clk_upd    +3.720 ns     529 endpoints  from u_clock_reset.u_domain_sync.stage2$_DFF_PN0_/Q to u_control.u_regs.loop_kp[3]$_DFFE_PN0P_/RESET_B
   setup clk_sym  to clk_ring   +3.773 ns       2 endpoints  from u_clock_reset.u_domain_sync.stage2$_DFF_PN0_/Q to u_control.u_datapath_ring_sync.stage2$_DFF_PN0_/RESET_B
   setup clk_upd  to clk_dsp    +0.440 ns       7 endpoints  from u_lane0/scan_out[4] to scan_out[4]
   setup clk_upd  to clk_sym    +1.565 ns     316 endpoints  from u_control.u_regs.loop_ki[1]$_DFFE_PN1P_/Q to u_loop0.freq[19]$_DFF_PN0_/D
   setup clk_upd  to clk_upd    +0.407 ns    2837 endpoints  from u_control.u_engine.u_tap_mem.rd_data_q[6]$_DFFE_PP_/Q to u_control.u_engine.diff_q[32]$_DFFE_PP_/D
   setup clk_upd  to clk_ring   +8.708 ns      18 endpoints  from u_control.u_regs.answer_rdata[2]$_DFFE_PP_/Q to u_control.u_ring.read_data[2]$_DFFE_PN0P_/D
   setup clk_ring to clk_upd    +4.461 ns      68 endpoints  from u_control.u_ring.access_addr[5]$_DFFE_PP_/Q to u_control.u_regs.answer_rdata[3]$_DFFE_PP_/D
   setup clk_ring to clk_ring  +17.432 ns     177 endpoints  from u_control.u_ring.access_addr[0]$_DFFE_PP_/Q to scan_out[29]
   clock pairs of prc_top at stage cts, slow corner, 20370 cells, period 5.0 ns
   setup clk_dsp  to clk_dsp    +0.068 ns     281 endpoints  from scan_in[4] to u_lane0/scan_in[4]
   setup clk_dsp  to clk_sym    +0.191 ns       1 endpoints  from scan_in[28] to u_serializer.sym_toggle$_DFF_PN0_/SCD
   setup clk_dsp  to clk_upd    -0.087 ns       8 endpoints  from scan_in[5] to u_lane0/scan_in[5]
   setup clk_sym  to clk_dsp    +0.025 ns      97 endpoints  from u_lane1/scan_out[5] to scan_out[11]
   setup clk_sym  to clk_sym    +4.740 ns    2587 endpoints  from in_valid to u_gather.mute_record$_DFFE_PN0P_/D
   setup clk_sym  to clk_upd    +2.456 ns     529 endpoints  from u_clock_reset.u_domain_sync.stage2$_DFF_PN0_/Q to u_control.u_regs.loop_kp[3]$_DFFE_PN0P_/RESET_B
   setup clk_sym  to clk_ring   +1.653 ns       2 endpoints  from u_clock_reset.u_domain_sync.stage2$_DFF_PN0_/Q to u_control.u_datapath_ring_sync.stage2$_DFF_PN0_/RESET_B
   setup clk_upd  to clk_dsp    +0.076 ns       7 endpoints  from u_lane0/scan_out[4] to scan_out[4]
   setup clk_upd  to clk_sym    +1.242 ns     316 endpoints  from u_control.u_regs.loop_kp[1]$_DFFE_PN1P_/Q to u_loop0.theta[19]$_DFF_PN0_/D
   setup clk_upd  to clk_upd    +0.531 ns    2837 endpoints  from u_control.u_engine.upd_smooth[3]$_DFFE_PN0P_/Q to u_control.u_engine.est_new_q[31]$_DFFE_PN0P_/D
   setup clk_upd  to clk_ring   +8.896 ns      18 endpoints  from u_control.u_regs.answer_rdata[2]$_DFFE_PP_/Q to u_control.u_ring.read_data[2]$_DFFE_PN0P_/D
   setup clk_ring to clk_upd    +4.610 ns      68 endpoints  from u_control.u_ring.access_addr[5]$_DFFE_PP_/Q to u_control.u_regs.answer_rdata[13]$_DFFE_PP_/D
   setup clk_ring to clk_ring  +16.657 ns     177 endpoints  from u_control.u_ring.access_addr[0]$_DFFE_PP_/Q to scan_out[29]

Final (round 6), lane:

.. code-block:: text

   clock pairs of prc_lane at stage place, slow corner, 21161 cells, period 5.0 ns
   setup clk_dsp  to clk_dsp    +0.206 ns    3219 endpoints  from u_input.current_stream[0]$_DFF_PN0_/Q to g_tap[1].u_k2.carry[11]$_DFF_P_/D
   setup clk_dsp  to clk_sym    +3.534 ns      31 endpoints  from u_accumulator.result_capture$_DFF_PN0_/Q to u_rotator.level_capture$_DFF_PN0_/D
   setup clk_dsp  to clk_upd    +0.230 ns       3 endpoints  from scan_in[5] to u_taps.g_stream[0].g_tap[2].entry[18]$_DFF_PN0_/SCD
   setup clk_sym  to clk_dsp    +0.152 ns     954 endpoints  from u_capture.write_address[1]$_DFFE_PN0P_/Q to scan_out[5]
   setup clk_sym  to clk_sym    +7.370 ns     359 endpoints  from u_rotator.out_q[0]$_DFF_P_/Q to out_q[0]
   setup clk_sym  to clk_upd    +4.229 ns     615 endpoints  from u_capture.closed$_DFFE_PN0P_/Q to cap_closed
   setup clk_upd  to clk_dsp    +0.298 ns     753 endpoints  from u_taps.g_stream[1].g_tap[0].entry[44]$_DFF_PN0_/Q to scan_out[4]
   setup clk_upd  to clk_sym    +2.911 ns       2 endpoints  from scan_lockup_15/Q to u_capture.closed$_DFFE_PN0P_/SCD
   setup clk_upd  to clk_upd    +1.179 ns    1324 endpoints  from tap_data[17] to u_taps.g_stream[1].g_tap[0].entry[32]$_DFF_PN0_/D
   clock pairs of prc_lane at stage cts, slow corner, 22419 cells, period 5.0 ns
   setup clk_dsp  to clk_dsp    +0.139 ns    3219 endpoints  from scan_in[1] to u_input.g_stream[3].delayed[27]$_DFF_PN0_/SCD
   setup clk_dsp  to clk_sym    +3.339 ns      31 endpoints  from u_accumulator.result_capture$_DFF_PN0_/Q to u_rotator.level_capture$_DFF_PN0_/D
   setup clk_dsp  to clk_upd    +0.168 ns       3 endpoints  from scan_in[5] to u_taps.g_stream[0].g_tap[2].entry[18]$_DFF_PN0_/SCD
   setup clk_sym  to clk_dsp    +0.137 ns     954 endpoints  from u_capture.write_address[1]$_DFFE_PN0P_/Q to scan_out[5]
   setup clk_sym  to clk_sym    +7.546 ns     359 endpoints  from u_rotator.out_i[4]$_DFF_P_/Q to out_i[4]
   setup clk_sym  to clk_upd    +4.077 ns     615 endpoints  from u_capture.closed$_DFFE_PN0P_/Q to cap_closed
   setup clk_upd  to clk_dsp    +0.139 ns     753 endpoints  from u_taps.g_stream[1].g_tap[0].entry[44]$_DFF_PN0_/Q to scan_out[4]
   setup clk_upd  to clk_sym    +3.306 ns       2 endpoints  from scan_lockup_15/Q to u_capture.closed$_DFFE_PN0P_/SCD
   setup clk_upd  to clk_upd    +0.974 ns    1324 endpoints  from tap_data[16] to u_taps.g_stream[2].g_tap[1].entry[32]$_DFF_PN0_/D

Final (round 6), top:

.. code-block:: text

   clock pairs of prc_top at stage place, slow corner, 16711 cells, period 5.0 ns
   setup clk_dsp  to clk_dsp    +0.559 ns     281 endpoints  from u_lane3/scan_out[1] to scan_out[19]
   setup clk_dsp  to clk_sym    +1.203 ns       1 endpoints  from scan_in[28] to u_serializer.sym_toggle$_DFF_PN0_/SCD
   setup clk_dsp  to clk_upd    +0.724 ns       8 endpoints  from scan_in[23] to u_lane3/scan_in[5]
   setup clk_sym  to clk_dsp    +0.326 ns      97 endpoints  from u_clock_reset.u_domain_sync.stage2$_DFF_PN0_/Q to u_serializer.div_sync_w$_DFF_PN0_/RESET_B
   setup clk_sym  to clk_sym    +5.351 ns    2587 endpoints  from in_valid to u_gather.mute_record$_DFFE_PN0P_/D
   setup clk_sym  to clk_upd    +4.404 ns     529 endpoints  from u_in_cap3.closed$_DFFE_PN0P_/Q to u_control.u_engine.lock_lost[3]$_DFFE_PN0P_/D
   setup clk_sym  to clk_ring   +3.436 ns       2 endpoints  from u_clock_reset.u_domain_sync.stage2$_DFF_PN0_/Q to u_control.u_datapath_ring_sync.stage1$_DFF_PN0_/RESET_B
   setup clk_upd  to clk_dsp    +0.275 ns       7 endpoints  from u_lane3/scan_out[4] to scan_out[22]
   setup clk_upd  to clk_sym    +1.367 ns     316 endpoints  from u_control.u_regs.loop_ki[3]$_DFFE_PN0P_/Q to u_loop3.freq[19]$_DFF_PN0_/D
   setup clk_upd  to clk_upd    +0.879 ns    2837 endpoints  from u_control.u_engine.upd_smooth[2]$_DFFE_PN0P_/Q to u_control.u_engine.est_new_i[31]$_DFFE_PN0P_/D
   setup clk_upd  to clk_ring   +8.990 ns      18 endpoints  from u_control.u_regs.answer_rdata[14]$_DFFE_PP_/Q to u_control.u_ring.read_data[14]$_DFFE_PN0P_/D
   setup clk_ring to clk_upd    +6.207 ns      68 endpoints  from u_control.u_ring.access_addr[5]$_DFFE_PP_/Q to u_control.u_regs.answer_rdata[1]$_DFFE_PP_/D
   setup clk_ring to clk_ring  +17.393 ns     177 endpoints  from u_control.u_ring.ring_out[0]$_DFF_PN0_/Q to scan_out[29]
   clock pairs of prc_top at stage cts, slow corner, 20691 cells, period 5.0 ns
   setup clk_dsp  to clk_dsp    +0.325 ns     281 endpoints  from scan_in[6] to u_lane1/scan_in[0]
   setup clk_dsp  to clk_sym    +0.188 ns       1 endpoints  from scan_in[28] to u_serializer.sym_toggle$_DFF_PN0_/SCD
   setup clk_dsp  to clk_upd    +0.427 ns       8 endpoints  from scan_in[25] to u_control.u_engine.grad_i[14]$_DFFE_PP_/SCD
   setup clk_sym  to clk_dsp    +0.491 ns      97 endpoints  from u_lane3/scan_out[5] to scan_out[23]
   setup clk_sym  to clk_sym    +4.508 ns    2587 endpoints  from in_valid to u_in_cap3.lock_lost$_DFFE_PN0P_/D
   setup clk_sym  to clk_upd    +4.145 ns     529 endpoints  from u_in_cap3.closed$_DFFE_PN0P_/Q to u_control.u_engine.lock_lost[1]$_DFFE_PN0P_/D
   setup clk_sym  to clk_ring   +2.806 ns       2 endpoints  from u_clock_reset.u_domain_sync.stage2$_DFF_PN0_/Q to u_control.u_datapath_ring_sync.stage2$_DFF_PN0_/RESET_B
   setup clk_upd  to clk_dsp    +0.439 ns       7 endpoints  from u_control.u_engine.factor_q[7]$_DFF_P_/Q to scan_out[24]
   setup clk_upd  to clk_sym    +0.979 ns     316 endpoints  from u_control.u_regs.loop_ki[3]$_DFFE_PN0P_/Q to u_loop3.freq[19]$_DFF_PN0_/D
   setup clk_upd  to clk_upd    +0.451 ns    2837 endpoints  from rpt_valid to u_control.u_engine.state[2]$_DFFE_PN0P_/D
   setup clk_upd  to clk_ring   +8.992 ns      18 endpoints  from u_control.u_regs.answer_rdata[14]$_DFFE_PP_/Q to u_control.u_ring.read_data[14]$_DFFE_PN0P_/D
   setup clk_ring to clk_upd    +6.177 ns      68 endpoints  from u_control.u_ring.access_addr[5]$_DFFE_PP_/Q to u_control.u_regs.answer_rdata[1]$_DFFE_PP_/D
   setup clk_ring to clk_ring  +16.681 ns     177 endpoints  from scan_in[29] to u_control.u_ring.ring_out[6]$_DFF_PN0_/SCD

Flat timing and clock pairs of the final layouts
------------------------------------------------

On the grade's working build of commit ``acc18cd`` (round 6), the project's flat timing
of both levels' final netlists and parasitics (``make flat-timing GRADE=200``):

.. code-block:: text

   PASS setup func  slow WNS +0.158 ns  TNS 0.000 ns  at scan_out[16]
   PASS hold  func  slow WNS +0.184 ns  TNS 0.000 ns  at u_lane3/u_rotator.level_i[5]$_DFF_P_/D
   PASS setup func  fast WNS +1.202 ns  TNS 0.000 ns  at u_serializer.sym_toggle$_DFF_PN0_/SCD
   PASS hold  func  fast WNS +0.071 ns  TNS 0.000 ns  at u_lane3/u_rotator.level_frame$_DFF_PN0_/D
   PASS setup shift slow WNS +1.778 ns  TNS 0.000 ns  at u_lane2/u_accumulator.result_valid$_DFF_PN0_/RESET_B
   PASS hold  shift slow WNS +0.130 ns  TNS 0.000 ns  at u_lane3/u_rotator.level_i[5]$_DFF_P_/D
   PASS setup shift fast WNS +6.696 ns  TNS 0.000 ns  at u_lane2/u_accumulator.result_valid$_DFF_PN0_/RESET_B
   PASS hold  shift fast WNS +0.046 ns  TNS 0.000 ns  at u_lane3/u_rotator.level_frame$_DFF_PN0_/D

The flat clock report (``make clock-report GRADE=200``) puts every sink of clk_dsp,
clk_sym and clk_upd between 4.713 and 4.994 ns at the slow corner, with spreads of 0.251
(clk_dsp), 0.229 (clk_sym) and 0.183 ns (clk_upd), and the worst crossing skew at
0.201 ns (slow corner, clk_sym to clk_dsp). clk_ring, asynchronous and without a window,
reaches 3.97 ns. The clock pairs of both modes are in the record Clock pairs and timing
exceptions, 200 MHz grade: every pair that must be timed passes at both corners. The
grade's other project checks on the same build passed: lane edge, the floorplan checks of
both levels (the lane at 52.1% of its core, chains of 452 and 453 flops), the scan shift
of all 6 lane and 30 top chains, the four-state check, latency (7 and 7 clk_sym cycles on
every stream), the internal-state probes and the divider phase on the RTL and on the
netlists.

Sign-off
--------

On the working build of commit ``acc18cd``: ``prc_lane_200`` gave SIGNOFF PASS (29
checks, not under the release bars) with setup +0.074 ns, hold +0.112 ns, 52.09%
utilization, 22,842 placed cells, power 32.5 mW against the goal of 35.3 mW, IR drop
0.061% and mutants 28 of 30 and 18 of 20 (survivors 7, 30, 90 and 109, as in release
1.3). ``prc_top_200``'s timing, placement, routing, antenna and macro checks passed
(setup +0.161 ns, hold +0.094 ns, shift-mode setup +2.479 ns, die 7,419,608 um2). The
whole sign-off of both grades under the release bars is the release run's.

The lane's 32.5 mW at 200 MHz is 0.162 nJ per clk_dsp cycle, against release 1.3's
28.6 mW at 170 MHz, 0.168 nJ: 3.6% less energy per output sample, where the goal allows
5% more. Upsizing for the shorter period added 507 um2 of cells (0.1%). Why the energy
per cycle fell was not broken down; the power tables of the release run give the grade's
breakdown.

Worst paths of each level and grade
-----------------------------------

Each from the sign-off command's timing reports at the slow corner (setup) and the fast
corner (hold), functional mode; release 1.3's from its clean-clone release run (commit
``d468b1e``), the grade's from the working build of commit ``acc18cd`` (the lane's whole
sign-off, the top's timing checks).

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 48

   * - Level and grade
     - Slack (ns)
     - Start, end
     - Where the time goes, and why
   * - prc_lane, 170 MHz, setup
     - +0.550
     - ``scan_in[5]`` to ``u_taps.g_stream[1].g_tap[1].entry[6]`` (scan data pin),
       clk_dsp to clk_upd
     - The port's 70% of the clk_dsp cycle outside (4.117 ns), an input buffer and the
       scan data pin's setup; the first flop of chain 5 is a clk_upd shadow-tap entry
       behind its clock gate.
   * - prc_lane, 170 MHz, hold
     - +0.093
     - ``u_taps.swap_pending`` to ``u_taps.active[494]``
     - The swap request into the active bank's 600 loads, short against the bank's gated
       clock; repair keeps 0.1 ns in hand.
   * - prc_top, 170 MHz, setup
     - +0.052
     - ``scan_in[4]`` to lane 0's chain 4 (``u_lane0/scan_in[4]``), clk_dsp
     - Half the clk_dsp cycle outside (2.941 ns), then 1.39 ns of wire from the south-centre
       pin to lane 0 through twelve buf_8 and buf_16 repeaters, about 2 mm, into the
       lane's setup arc. Release 1.2's worst path (+0.182 ns) was another scan port; the
       lanes' new layouts moved their chain starts.
   * - prc_top, 170 MHz, hold
     - +0.094
     - ``u_clock_reset.sym_div[0]`` to ``sym_div[1]``
     - The divide-by-4's two bits, side by side in the root group; repair's margin.
   * - prc_lane_200, setup
     - +0.074
     - ``scan_in[5]`` to ``u_taps.g_stream[0].g_tap[2].entry[18]`` (scan data pin),
       clk_dsp to clk_upd
     - The 3.9 ns outside (the grade's lane keeps 1.1 ns), the input buffer and a hold
       buffer (0.25 ns together), against a clk_upd branch behind the entry's clock gate
       that reaches the flop 0.99 ns after the pin, and 0.33 ns of setup.
   * - prc_lane_200, hold
     - +0.112
     - the same start and end
     - The port's minimum of 0 ns outside against the gated branch; the hold buffer above.
   * - prc_top_200, setup
     - +0.161
     - ``scan_in[10]`` to lane 1's chain 4 (``u_lane1/scan_in[4]``), clk_dsp
     - Half the cycle outside (2.5 ns), then 0.87 ns to the lane pin, of it 0.42 ns in a
       dlygate4sd1 that the hold repair of the scan inputs put first on the net, and the
       lane's setup arc.
   * - prc_top_200, hold
     - +0.094
     - ``u_clock_reset.sym_div[0]`` to ``sym_div[1]``
     - As at 170 MHz: the divider bits in the root group.

Every worst setup path of both grades and both levels is a scan port in the functional
mode, whose budget is the limits' default of half the clk_dsp cycle outside and whose pins
stand up to 2 mm from the lanes at the south centre. Of the grade's flat clock pairs whose
worst path is a functional one, clk_upd to clk_upd keeps +0.710 ns (into the engine's
``diff_q``) and clk_upd to clk_sym +0.912 ns (the phase loops' gains into
``u_loop3.freq``).

What failed on the way
----------------------

- Round 0's top missed by 1.02 ns after routing, where placement had shown +0.25 ns: the
  long-wire buffering after setup repair (round 1).
- Round 2's lane share of 0.88 ns was too little for the chains' end flops (round 3), and
  round 4's repair margin moved a clk_sym end flop 0.15 ns late against a 1.0 ns share
  (round 5).
- Round 5's top lost 0.2 ns to one slew buffer from the repair on the extracted wires
  (round 6).
- The first stage-pair report after the tree read the port budgets without the built
  trees (-5.7 ns at the top); the report now marks the tree as built from the clock tree
  stage on, as the flow does.

Release run
-----------

``make release TOPS_TOGETHER=1`` on a clean clone of commit ``3736f41``, with an empty
build folder and sign-off version 1.6d, from 14:16 to 17:21 (3 hours 4 minutes), passed
every step of both grades. Its layouts equal those of the first release run below byte
for byte (170 MHz lane GDS ``634326132f3c89a9...``, top ``9c0363be3082f3cd...``, both
release 1.3's; 200 MHz lane ``80986a16aa9f84f7...``, top ``094be11b3c6a269e...``), and
every figure it gave equals that run's and the working build's. It built each lane at 8
threads, then both lanes' sign-offs beside both tops' layouts (6 threads) and the
project's checks, then both tops' sign-offs side by side, each beside its extra DRC rules
and antenna check, and last the power tables of both grades. Memory in use peaked at
39,936 MiB of 48,330 MiB (sampled every 30 s by free), while both tops' sign-offs ran.
The tops ran side by side under ``patience = 2`` (commit ``dfa5002``): no check timed out,
and mutant 96, whose time-out failed the first run, survived at both grades as in release
1.3. The default schedule, with the tops' sign-offs in turn, has not run whole.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - 170 MHz grade
     - 200 MHz grade
   * - layout of the lane, of the top (s)
     - pass 57, pass 457
     - pass 82, pass 589
   * - flat timing, clock report, clock pairs, lane edge (s)
     - pass 77, 42, 75, 77
     - pass 62, 44, 95, 52
   * - floorplan checks, scan shift of both levels, four-state check, latency, probes,
       divider phase on RTL and netlists
     - all pass
     - all pass
   * - release 1.3's netlists and GDS
     - pass: both synthesized netlists and both GDS equal release 1.3's
     - (not a step of this grade)
   * - lane's sign-off, release bars (s)
     - SIGNOFF PASS: 29 checks pass, 5 not applicable (882)
     - SIGNOFF PASS: 29 checks pass, 5 not applicable (890)
   * - top's sign-off, release bars (s)
     - SIGNOFF PASS: 30 checks pass, 4 not applicable (6514, of which the mutant
       check 6055)
     - SIGNOFF PASS: 30 checks pass, 4 not applicable (6416, of which the mutant
       check 5885)
   * - antenna deck across the lanes' edges (s)
     - pass, 0 markers (1293)
     - pass, 0 markers (1292)
   * - the top's DRC with the kit's extra rules (s)
     - pass (7978)
     - pass (8100)
   * - power tables (s)
     - pass (873)
     - pass (1054)

The checks that sign-off marks not applicable are the same at both grades: ``lock``
(the clone has no locked copy beside it), ``frozen`` (no configuration freezes a view),
``rebuilt`` (none lists a rebuilt view), ``faults`` (no fault run is listed) and, at the
lanes only, ``levels`` (a lane holds no hardened block). Sign-off figures, both grades:
170 MHz lane setup +0.550 ns, hold +0.093 ns, 28.6 mW, IR drop 0.048%; 170 MHz top setup
+0.052 ns, hold +0.094 ns, 130.3 mW, IR drop 0.100%; 200 MHz lane +0.074 ns, +0.112 ns,
32.5 mW, 0.061%; 200 MHz top +0.161 ns, +0.094 ns, 148.9 mW, 0.159%. Mutant survivors are
those of release 1.3 at both grades: 7, 30, 90 and 109 in the lanes; 18, 20, 93, 96, 99,
103 and 109 in the tops. The 170 MHz grade's power tables equal release 1.3's (lane 28.619,
28.907 and 29.809 mW signed off, over the whole run and over steady traffic; run record
Power respin), and the 200 MHz grade's equal those below.

After the run, ``make handoff`` on the same build wrote the views of both levels of both
grades and read each back: 20 read-backs passed (layout and abstract, and the timing
views in both modes at the three corners, per level and grade), in under 4 minutes.

First release run (commit 90fc646)
----------------------------------

``make release TOPS_TOGETHER=1`` on a clean clone of commit ``90fc646``, with an empty build
folder, from 02:12 to 04:54 (2 hours 42 minutes). It built both grades: each lane at 8
threads, then both lanes' sign-offs beside both tops' layouts (6 threads) and the
project's checks, then both tops' sign-offs side by side, each beside its extra DRC rules
and antenna check. It stopped before the power tables, at the 170 MHz top's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - 170 MHz grade
     - 200 MHz grade
   * - layout of the lane, of the top (s)
     - pass 78, pass 443
     - pass 92, pass 563
   * - flat timing, clock report, clock pairs, lane edge (s)
     - pass 56, 45, 78, 88
     - pass 71, 54, 74, 43
   * - floorplan checks, scan shift of both levels, four-state check, latency, probes,
       divider phase on RTL and netlists
     - all pass
     - all pass
   * - release 1.3's netlists and GDS
     - pass: both synthesized netlists and both GDS equal release 1.3's
     - (not a step of this grade)
   * - lane's sign-off, release bars (s)
     - SIGNOFF PASS, 29 checks (849)
     - SIGNOFF PASS, 29 checks (818)
   * - top's sign-off, release bars (s)
     - SIGNOFF FAIL (7071): 29 checks passed, ``mutants`` failed
     - SIGNOFF PASS, 30 checks (7012)
   * - antenna deck across the lanes' edges (s)
     - pass, 0 markers (1354)
     - pass, 0 markers (1474)
   * - the top's DRC with the kit's extra rules (s)
     - pass (8651)
     - pass (8708)
   * - power tables
     - not run by the release run (run after it, below)
     - not run by the release run (run after it, below)

The 170 MHz top's ``mutants`` check failed because one mutant had no verdict: "mutant 96
was stopped from outside: no verdict after 12.2 minutes". Its log shows the bench's runs
passing one after another (the mutant survives, as in release 1.3), each at its normal
speed, but not all within the time-out while both tops' sign-offs and both extra DRC runs
shared the machine. Memory in use peaked at 41,527 MiB of the machine's 48,330 MiB in that phase (sampled every 20 s by free). The
same mutant survived within the time-out in the 200 MHz top's sign-off beside it. The fix
is in the closure (commit ``dfa5002``): the tops' sign-offs now run one after the other,
beside both grades' extra DRC rules and antenna checks, and both top configurations set
``patience = 2``, which doubles every tool's time-out and judges nothing differently.

After the run, on the same build and at the same commit: the 170 MHz top's sign-off was
run again alone (``signoff run signoff/prc_top.toml --release``), and the power tables
of both grades were written (``make power-tables``). The second sign-off, alone from 04:31 to 06:19 (6480 s), gave SIGNOFF PASS under the release bars (30 checks), mutant 96 among the survivors as in release 1.3, with release 1.3's figures: setup +0.052 ns, hold +0.094 ns, power 130.3 mW, IR drop 0.100%, mutants 28 of 30 and 15 of 20. The power tables of the 200 MHz grade were written; the 170 MHz grade's were not rewritten, since its layouts are release 1.3's, whose tables stand. So all four configurations have given SIGNOFF PASS under the release bars on this build, but not in one release run; that run was repeated whole at commit ``3736f41`` (Release run, above), with every step passing.

The 200 MHz grade's layouts are byte for byte those of the working build of commit
``acc18cd`` (lane GDS ``80986a16aa9f84f7...``, top ``094be11b3c6a269e...``), so every
figure above from that build holds for the release run, and the release run's own
figures equal them: lane setup +0.074 ns, hold +0.112 ns, power 32.5 mW; top setup
+0.161 ns, hold +0.094 ns, power 148.9 mW, IR drop 0.159% (lane 0.061%), coverage 99.9% of
lines and 99.7% of branches, mutants 28 of 30 and 15 of 20 (survivors 18, 20, 93, 96, 99,
103 and 109, the same as at 170 MHz), 87,397 cells over both levels, die 7,419,608 um2.

Power of the 200 MHz grade (typical corner, ``make power-tables GRADE=200`` after the
first release run, and again in the release run of ``3736f41`` with the same figures; from the sign-off reports and the project's own runs of the workload and of
its steady traffic):

=============  ===============  ===============  ===============  ===============
Level          Sign-off (mW)    Whole run        Steady traffic   Goal
=============  ===============  ===============  ===============  ===============
lane           32.457           33.110           34.185           35.3
top            148.920          151.713          156.499          160.9
=============  ===============  ===============  ===============  ===============

Of the top's 148.9 mW, 130.1 mW is the lanes and memories (``macro``). Against release
1.3 at 170 MHz (28.6 and 130.3 mW) that is 3.6% (lane) and 2.9% (top) less energy per
clk_dsp cycle, where the goals allow 5% more.
