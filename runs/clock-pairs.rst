Clock pairs and timing exceptions
=================================

The divided clocks clk_sym and clk_upd are generated clocks at the bypass muxes behind
the divider registers, and every crossing among clk_dsp, clk_sym and clk_upd is timed as
a single-cycle path (specification, Clocks and modes). This record gives the worst setup
and hold slack of every ordered pair of clocks on the routed design, and every timing
exception of the four constraint files with its reason and the paths it covers.

Clock pairs
-----------

``make clock-pairs`` reads the top's and the lanes' final netlists and parasitics as one
flat design, as flat timing does, in one session for each mode and corner
(``clock-pairs-func-slow``, ``clock-pairs-func-fast``, ``clock-pairs-shift-slow``,
``clock-pairs-shift-fast``). ``scripts/clock_pairs.tcl`` reports, for each ordered pair
of the clocks defined in the mode, the worst slack on each side and the number of
endpoints it was taken over, into ``reports/flat/pairs_<mode>_<corner>.rpt`` of the top's
build folder. Recovery and removal checks count with setup and hold. Paths from or to a
port count under the clock of the port's delay. Paths from ``rst_n`` and ``rst_ring_n``
have no launch clock and belong to no pair. Their bounds are in the exception table below.

A pair is reported as follows:

=========  ===============================================================================
Verdict    Condition
=========  ===============================================================================
PASS       the pair is timed and its worst slack is zero or more
FAIL       the worst slack is negative, a slack cannot be read, or one of the pairs that
           must be timed has no timed path
untimed    the pair has no timed path, and the pair is not one that must be timed
=========  ===============================================================================

The pairs that must be timed are those among clk_dsp, clk_sym and clk_upd in the
functional mode and scan_clk to scan_clk in shift mode. The script also fails when the
design or the constraints cannot be read, or when a clock of these pairs is not defined.
It ends with a non-zero status on any FAIL.

Results
~~~~~~~

Release 1.3, from the working build of commit 2e5f8aa, whose layouts the release run of
commit d468b1e rebuilt byte for byte (run record Power respin), in ns:

=====================  ==========  =========  ==========  =========  ==========
Launch to capture      Setup slow  Hold slow  Setup fast  Hold fast  Endpoints
=====================  ==========  =========  ==========  =========  ==========
clk_dsp to clk_dsp     +0.076      +0.290     +1.669      +0.082     13,009
clk_dsp to clk_sym     +0.345      +0.315     +1.400      +0.108     125
clk_dsp to clk_upd     +0.184      +0.499     +1.664      +0.140     16
clk_dsp to clk_ring    untimed     untimed    untimed     untimed    0
clk_sym to clk_dsp     +0.313      +0.726     +1.794      +0.197     3,909
clk_sym to clk_sym     +5.372      +0.194     +9.713      +0.098     3,867
clk_sym to clk_upd     +4.843      +0.664     +8.793      +0.216     2,985
clk_sym to clk_ring    +3.568      untimed    +4.945      untimed    2
clk_upd to clk_dsp     +0.132      +0.395     +1.800      +0.095     3,015
clk_upd to clk_sym     +1.300      +0.840     +4.524      +0.344     320
clk_upd to clk_upd     +0.955      +0.363     +4.265      +0.125     7,809
clk_upd to clk_ring    +10.586     untimed    +11.308     untimed    18
clk_ring to clk_dsp    untimed     untimed    untimed     untimed    0
clk_ring to clk_sym    untimed     untimed    untimed     untimed    0
clk_ring to clk_upd    +7.524      untimed    +10.177     untimed    68
clk_ring to clk_ring   +16.752     +0.351     +18.068     +0.119     177
scan_clk to scan_clk   +21.431     +0.194     +22.781     +0.032     26,549
=====================  ==========  =========  ==========  =========  ==========

Every pair passes. The exceptions below are unchanged. The figures of release 1.0
follow.

The figures come from the closure run of commit a10a8c2 (record runs/closure-1.rst),
which ran ``make release`` on a clean clone of that commit and built both levels' layouts
from it. The four sessions read those layouts with the constraints of the same commit, on
2 threads.

Functional mode, worst slack in ns:

=====================  ==========  =========  ==========  =========  ==========
Launch to capture      Setup slow  Hold slow  Setup fast  Hold fast  Endpoints
=====================  ==========  =========  ==========  =========  ==========
clk_dsp to clk_dsp     +0.342      +0.289     +1.745      +0.097     14,597
clk_dsp to clk_sym     +0.378      +0.380     +1.419      +0.135     125
clk_dsp to clk_upd     +0.228      +0.456     +1.575      +0.162     16
clk_dsp to clk_ring    untimed     untimed    untimed     untimed    0
clk_sym to clk_dsp     +0.610      +0.455     +1.806      +0.153     2,565
clk_sym to clk_sym     +6.144      +0.197     +9.772      +0.102     3,840
clk_sym to clk_upd     +3.821      +0.661     +8.268      +0.243     2,111
clk_sym to clk_ring    +3.018      untimed    +4.676      untimed    2
clk_upd to clk_dsp     +0.679      +0.399     +1.878      +0.107     1,935
clk_upd to clk_sym     +2.219      +0.891     +4.634      +0.318     203
clk_upd to clk_upd     +1.335      +0.285     +4.344      +0.115     6,073
clk_upd to clk_ring    +10.403     untimed    +11.205     untimed    18
clk_ring to clk_dsp    untimed     untimed    untimed     untimed    0
clk_ring to clk_sym    untimed     untimed    untimed     untimed    0
clk_ring to clk_upd    +8.180      untimed    +10.291     untimed    64
clk_ring to clk_ring   +16.476     +0.343     +17.825     +0.117     177
=====================  ==========  =========  ==========  =========  ==========

Shift mode defines scan_clk alone:

=====================  ==========  =========  ==========  =========  ==========
Launch to capture      Setup slow  Hold slow  Setup fast  Hold fast  Endpoints
=====================  ==========  =========  ==========  =========  ==========
scan_clk to scan_clk   +21.504     +0.197     +22.680     +0.094     25,519
=====================  ==========  =========  ==========  =========  ==========

Every pair passes. The smallest setup margins are the single-cycle paths out of clk_dsp
at the slow corner, and the smallest hold margin is at the divide-by-4 register at the
fast corner. Lines of the slow and the fast report::

    clock pairs, func mode, slow corner, 112837 cells
    PASS setup clk_dsp  to clk_upd    +0.228 ns      16 endpoints  worst at u_lane0/u_taps.g_stream[0].g_tap[1].entry[28]$_DFF_PN0_/SCD
    PASS setup clk_dsp  to clk_dsp    +0.342 ns   14597 endpoints  worst at u_lane0/g_tap[0].u_real_real.carry_q[7]$_DFF_P_/SCD
    PASS setup clk_dsp  to clk_sym    +0.378 ns     125 endpoints  worst at u_serializer.sym_toggle$_DFF_PN0_/SCD
    PASS setup clk_sym  to clk_ring   +3.018 ns       2 endpoints  worst at u_control.u_datapath_ring_sync.stage1$_DFF_PN0_/RESET_B
    clock pairs: 23 checks pass in the func mode, slow corner

    clock pairs, func mode, fast corner, 112837 cells
    PASS hold  clk_dsp  to clk_dsp    +0.097 ns   14597 endpoints  worst at u_clock_reset.sym_div[1]$_DFF_PN0_/D
    PASS hold  clk_sym  to clk_sym    +0.102 ns    3840 endpoints  worst at u_in_cap2.u_sram.u_macro/A_DIN[17]
    clock pairs: 23 checks pass in the func mode, fast corner

The worst setup and hold of each functional session equal the flat timing's WNS of the
same run (+0.228 and +0.197 ns slow, +1.419 and +0.097 ns fast). In shift mode the worst
hold equals it too (+0.197 ns slow, +0.094 ns fast), while the flat timing's worst setup
(+1.448 ns slow, +7.512 ns fast) is on the reset paths, which have no launch clock.
clk_dsp and clk_ring exchange no data, and clk_ring reaches clk_sym by no path. The three
untimed hold checks are removed by the exceptions on the ring crossings.

Failures seen
~~~~~~~~~~~~~

The script was run on three bad inputs, and failed on each.

============================================  =========================================  ======
Run                                           Result                                     Status
============================================  =========================================  ======
``clock-pairs-fault``, clk_dsp at 4.5 ns      7 setup pairs FAIL, worst -1.755 ns        1
                                              (clk_upd to clk_upd)
``clock-pairs-func-slow`` on an empty build   FAIL, flat design not read                 1
folder
``clock-pairs-shift-slow`` with the           FAIL, scan_clk not defined                 1
functional constraints
``clock-pairs`` on the layout above           every pair PASS or untimed                 0
============================================  =========================================  ======

The three failing runs were made on the earlier layouts of commits 13f9539 (top) and
e60ec7a (lane), and were not repeated on the layout of the closure run.

``make clock-pairs-fault`` tightens clk_dsp to ``FAULT_PERIOD`` (4.5 ns), and the divided
clocks follow it::

    FAIL setup clk_dsp  to clk_dsp    -1.068 ns   14597 endpoints  worst at u_lane0/g_tap[2].u_real_real.product[15]$_DFF_P_/SCD
    FAIL setup clk_upd  to clk_upd    -1.755 ns    6073 endpoints  worst at u_control.u_engine.est_new_q[31]$_DFFE_PN0P_/D
    clock pairs: 7 failures in the func mode, slow corner

The ring bounds are written from the clk_upd period in the constraints, so the tightened
clock leaves them as they were.

Timing exceptions
-----------------

``make exception-paths`` runs ``scripts/exception_paths.tcl``, which records every
``set_case_analysis``, ``set_max_delay``, ``set_false_path``, ``set_multicycle_path``,
``create_generated_clock`` and ``set_disable_timing`` as the timer reads the constraints,
and measures what it covers at the slow corner. For a constant it counts the cell pins
that the constant reaches through buffers and inverters. For a generated clock it counts
the register and macro clock pins of that clock. For a path exception it counts the
endpoints of the paths that match its ``-from``, ``-through`` and ``-to`` on each side,
with their worst slack. The top's constraints are measured on the flat design and on the
top with the lanes as blocks, and the lane's on the lane alone. The run fails when an
exception covers nothing. A selection of a block's pins alone is measured on the level,
because those pins are hierarchical in the flat design and match no path there.

No constraint file holds a ``set_multicycle_path`` or a ``set_disable_timing``. The
lane's constraints and the top's shift constraints define no generated clock. The line
numbers are those of the constraints at commit a10a8c2, and the counts and slacks were
measured with ``make exception-paths`` on the layouts of the closure run (2 threads,
``-o`` on every layout file, so nothing was rebuilt). All six sessions passed.

.. list-table::
   :header-rows: 1
   :widths: 14 24 32 30

   * - Constraints, line
     - Exception
     - Reason
     - Covered (measured)
   * - prc_top_func, 9
     - ``set_case_analysis 0`` on ``test_mode``
     - Selects clk_dsp at the root mux and the dividers at the bypass muxes, and puts the
       reset synchronizers in the reset paths.
     - 13 select pins: the root, clk_sym, clk_upd and clk_ring muxes, the bypass muxes of
       ``u_root_sync``, ``u_domain_sync``, ``u_ring_sync``, ``u_ring_upd_sync`` and
       ``u_datapath_ring_sync``, and ``u_reset_sync.u_bypass`` in each lane.
   * - prc_top_func, 11
     - ``set_case_analysis 0`` on ``scan_en``
     - Holds the scan muxes and the clock gates' test pins off.
     - 12,520 pins: the SCE pins of 12,460 scan registers (2,092 in the top, 2,592 in each
       lane) and of 60 clock gates (15 in each lane).
   * - prc_top_func, 21
     - ``create_generated_clock clk_sym``, clk_dsp divided by 4, on
       ``u_clock_reset.u_sym_mux.u_cell/X``
     - Defined at the bypass mux output, one gate after the divider register, because the
       tree builder does not accept a generated clock on a register pin.
     - 1,374 register and macro clock pins in the flat design, 754 of them in the top.
   * - prc_top_func, 23
     - ``create_generated_clock clk_upd``, clk_dsp divided by 2, on
       ``u_clock_reset.u_upd_mux.u_cell/X``
     - As for clk_sym, with the toggle register as the divider.
     - 2,922 register and macro clock pins in the flat design, 1,234 of them in the top.
   * - prc_top_func, 102 and 103
     - ``set_max_delay`` of one clk_dsp period (5.882 ns) without clock latency, and
       ``set_false_path -hold``, from ``rst_n`` and ``rst_ring_n``
     - Both reset pins reach only two-stage synchronizers, which time the release, so
       the assertion needs one clk_dsp cycle and no hold check.
     - 12 endpoints, worst setup slack +4.911 ns: the RESET_B pins of both stages of
       ``u_clock_reset.u_root_sync``, ``u_clock_reset.u_domain_sync``,
       ``u_control.u_ring_sync`` and ``u_control.u_ring_upd_sync``, and the deselected
       inputs of their four bypass muxes.
   * - prc_top_func, 109 and 110
     - ``set_max_delay`` of one clk_upd period (11.764 ns) without clock latency, and
       ``set_false_path -hold``, from clk_ring to clk_upd
     - clk_ring is asynchronous to the divided clocks. The request and acknowledge pass
       two-stage synchronizers, and the fields beside them are held until the far side
       has seen the request, so a transfer needs only to arrive within one clk_upd cycle.
     - 64 D pins in ``u_control.u_regs``, worst setup slack +8.180 ns:
       ``answer_rdata`` (16), ``level_limit`` (13), ``loop_thr`` (8), ``tap_sel`` (6),
       ``loop_kp``, ``loop_ki``, ``step_mu`` and ``step_smooth`` (4 each),
       ``fetch_pending``, ``arm_pending``, ``update_en``, ``answer_bad`` and
       ``u_req_sync.stage1``.
   * - prc_top_func, 112 and 113
     - The same bound and hold exception from clk_upd to clk_ring
     - The acknowledge and the read answer return under the same rule.
     - 18 D pins in ``u_control.u_ring``, worst setup slack +10.403 ns: ``read_data``
       (16), ``read_bad`` and ``u_ack_sync.stage1``.
   * - prc_top_func, 119 and 120
     - ``set_max_delay`` of one clk_dsp period without clock latency, and
       ``set_false_path -hold``, from ``u_clock_reset.u_domain_sync.stage2`` to the
       RESET_B pins of ``u_control.u_datapath_ring_sync``
     - The domain reset clears the ring side of the handshake only through the reset
       pins of a clk_ring synchronizer, so it takes the same bound as the reset pins.
     - 2 endpoints, the RESET_B pins of ``stage1`` and ``stage2``, worst setup slack
       +3.018 ns. These are the only paths from clk_sym to clk_ring.
   * - prc_top_shift, 7
     - ``set_case_analysis 1`` on ``test_mode``
     - Selects scan_clk at the root and the balanced root at every bypass mux, and takes
       both resets straight from their pins.
     - The same 13 select pins as in the functional mode.
   * - prc_top_shift, 9
     - ``set_case_analysis 1`` on ``scan_en``
     - Selects the scan inputs and opens every clock gate.
     - The same 12,520 SCE pins as in the functional mode.
   * - prc_top_shift, 45 and 46
     - ``set_max_delay`` of one clk_upd period (11.764 ns) without clock latency, and
       ``set_false_path -hold``, from ``rst_n`` and ``rst_ring_n``
     - The tester holds both resets high while it shifts. In test mode they reach the
       reset pins through the bypass muxes, the root group's included, which is clocked
       2.2 ns ahead of the rest. They take the longest bound that the specification
       allows, with no hold check.
     - 5,527 endpoints in the flat design, worst setup slack +1.448 ns: 5,450 RESET_B
       pins of registers in both levels, the GATE pins of the lanes' 60 clock gates, 13 D
       pins and 4 mux inputs.
   * - prc_top_shift, 55
     - ``set_max_delay`` of 7.164 ns without clock latency from ``rst_n`` to the lanes'
       ``rst_n`` pins
     - The lanes' timing views are written in the functional mode, where ``rst_n``
       reaches only the lane's synchronizer. They leave out the lane's own reset path in
       shift mode, up to 4.22 ns plus 0.29 ns of recovery at the slow corner, so the top
       keeps the bound less 4.6 ns up to the lane pins.
     - The 4 lane pins ``u_lane0/rst_n`` to ``u_lane3/rst_n`` on the top with the lanes
       as blocks, worst setup slack +2.298 ns. Nothing in the flat design, where the
       bound of line 45 applies to the lanes' registers themselves.
   * - prc_lane_func, 25
     - ``set_case_analysis 0`` on ``test_mode``
     - Puts the reset synchronizer in the reset path.
     - 1 select pin, ``u_reset_sync.u_bypass/S``.
   * - prc_lane_func, 27
     - ``set_case_analysis 0`` on ``scan_en``
     - Holds the scan muxes and the clock gates' test pins off.
     - 2,607 SCE pins: 2,592 scan registers and 15 clock gates.
   * - prc_lane_func, 84 and 85
     - ``set_max_delay`` of one clk_dsp period without clock latency, and
       ``set_false_path -hold``, from ``rst_n``
     - The domain reset reaches only the lane's reset synchronizer, so its assertion is
       bounded to one clk_dsp cycle and has no hold check.
     - 3 endpoints, worst setup slack +5.230 ns: the RESET_B pins of
       ``u_reset_sync.stage1`` and ``stage2`` and the deselected input of
       ``u_reset_sync.u_bypass``.
   * - prc_lane_shift, 18
     - ``set_case_analysis 1`` on ``test_mode``
     - Takes the reset straight from the pin through the bypass mux.
     - 1 select pin, ``u_reset_sync.u_bypass/S``.
   * - prc_lane_shift, 20
     - ``set_case_analysis 1`` on ``scan_en``
     - Selects the scan inputs and opens every clock gate.
     - The same 2,607 SCE pins as in the functional mode.

No hold path is left under any of the hold exceptions, so each of them is in force. The
exceptions that end on a reset synchronizer also match the deselected input of the
synchronizer's bypass mux, where the constant on ``test_mode`` ends the path. Lines of
the report::

    11, line 119, set_max_delay 5.882 -ignore_clock_latency -from 1 (1 u_clock_reset.u_domain_sync.stage2$_DFF_PN0_) -to 2 (...)
      setup side: 2 endpoints, worst slack +3.018 ns
        by pin: 2 RESET_B
      hold side: no endpoint
    5, line 55, set_max_delay 7.164 -ignore_clock_latency -from 1 (1 rst_n) -to 4 (4 u_lane*/rst_n)
      setup side: 4 endpoints, worst slack +2.298 ns
        by pin: 4 rst_n

On an earlier run, the check was seen to fail on a copy of the lane's functional
constraints with
``set_false_path -hold -from [get_ports rst_n] -to [get_ports out_valid]`` added, which
matches no path::

    FAIL 5, line 86, set_false_path covers nothing
    exception paths: 1 of 5 exceptions cover nothing

200 MHz grade
-------------

The grade's constraints are the same files, read with the grade's period (Specification,
200 MHz speed grade), so they hold the same exceptions at the grade's values: the reset
bounds of one clk_dsp period in the functional mode (5.0 ns) and two in the shift mode
(10.0 ns, of which the top takes 6.1 ns up to the lane pins), and the ring crossings'
bound of one clk_upd period (10.0 ns). ``make clock-pairs GRADE=200`` on the grade's
layouts of commit acc18cd (working build; round 6 of the grade's record), in ns,
functional mode:

=====================  ==========  =========  ==========  =========  ==========
Launch to capture      Setup slow  Hold slow  Setup fast  Hold fast  Endpoints
=====================  ==========  =========  ==========  =========  ==========
clk_dsp to clk_dsp     +0.203      +0.288     +1.558      +0.095     13,009
clk_dsp to clk_sym     +0.267      +0.184     +1.202      +0.071     125
clk_dsp to clk_upd     +0.265      +0.264     +1.436      +0.096     16
clk_dsp to clk_ring    untimed     untimed    untimed     untimed    0
clk_sym to clk_dsp     +0.191      +0.625     +1.459      +0.156     3,909
clk_sym to clk_sym     +3.754      +0.230     +6.978      +0.110     3,867
clk_sym to clk_upd     +4.018      +0.699     +7.558      +0.219     2,985
clk_sym to clk_ring    +3.264      untimed    +4.289      untimed    2
clk_upd to clk_dsp     +0.158      +0.545     +1.473      +0.153     3,015
clk_upd to clk_sym     +0.912      +0.928     +3.409      +0.283     320
clk_upd to clk_upd     +0.710      +0.349     +2.641      +0.119     7,809
clk_upd to clk_ring    +8.912      untimed    +9.565      untimed    18
clk_ring to clk_dsp    untimed     untimed    untimed     untimed    0
clk_ring to clk_sym    untimed     untimed    untimed     untimed    0
clk_ring to clk_upd    +5.867      untimed    +8.355      untimed    68
clk_ring to clk_ring   +16.775     +0.345     +18.062     +0.117     177
=====================  ==========  =========  ==========  =========  ==========

Shift mode:

=====================  ==========  =========  ==========  =========  ==========
Launch to capture      Setup slow  Hold slow  Setup fast  Hold fast  Endpoints
=====================  ==========  =========  ==========  =========  ==========
scan_clk to scan_clk   +20.906     +0.130     +22.509     +0.046     26,549
=====================  ==========  =========  ==========  =========  ==========

Every pair that must be timed is timed and none fails. The seven pairs that the review of
the grade's outline named (G3) all kept at least +0.158 ns at the slow corner; the worst
setup of clk_dsp and of the crossings into it ends on the scan ports and the lanes' scan
data pins, whose budgets the grade splits in ns (Specification, 200 MHz speed grade).
clk_upd to clk_sym, which the review expected at about -0.36 ns, kept +0.912 ns.

``make exception-paths GRADE=200`` on the same layouts passed all six sessions: every
exception covers a path or a load. The values that follow the period, at the slow
corner: the functional reset bound of 5.0 ns from ``rst_n`` and ``rst_ring_n`` covers 12
endpoints with +3.318 ns (flat); the ring crossings' 10.0 ns bound covers 68 endpoints
from clk_ring with +5.867 ns; the shift-mode reset bound of 10.0 ns covers 7,748
endpoints on the flat design with +1.778 ns at the worst, a lane register's reset pin
(review G2 had expected -0.3 to -0.7 ns); the top's 6.1 ns share up to the four lane
pins keeps +2.470 ns on the top with the lanes as blocks.

Not run or not checked
----------------------

The exceptions were measured at the slow corner only, and their slacks on the top with
the lanes as blocks rest on the lanes' timing views. The reasons in the table are those
written beside each exception in the constraints. Whether a held field really stays
stable until the far side has seen the request is a property of the RTL, which these
runs do not check. A full ``set_false_path`` on both sides would show no endpoint and be
reported as covering nothing, and none is written.
