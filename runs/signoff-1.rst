First whole sign-off runs
=========================

Lane
----

``signoff run signoff/prc_lane.toml --record`` on the routed lane of the RTL of commit
2b059af and the back end of commit f598a2a, in both modes at the slow, typical and fast
corners::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 920 s
    SIGNOFF PASS prc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures: setup +0.709 ns (slow), hold +0.114 ns (fast), 34.5 mW on the workload, IR
drop 0.05%, 19,873 synthesized cells, 357,509 um2 of cells on a 983,688 um2 core.

Top
---

``signoff run signoff/prc_top.toml --record`` on the routed top of commit b588374 was
stopped after its first 24 checks, because three of them had failed and each needed a
change to the design or the flow::

    FAIL  slack        47 of 48 items passed
          fail setup/func/slow_1p08V_125C: -0.15302 ns (at least 0), scan_in[28] to
          u_input.sample_q[10]$_DFF_PN0_/SCD; 5 of 4939 endpoints miss
    FAIL  clocks       17 of 19 items passed
          fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.6566 ns (at most 1.5),
          u_clock_reset.sym_div[0]$_DFF_PN0_/CLK at 2.131, mean 4.788
    FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed1, seed3: BENCH FAIL 9994 mismatches
          in workload, after: 247.044 ns mismatch: out_valid 1 out_frame 1 before the
          first output is due

Setup: sign-off extracts the slow corner with 12% more capacitance than the flow's
nominal rules, which cost the scan-input path from the south pins to the west end
0.11 ns more than the flow saw (-0.044 ns). The top's repair now aims at +0.15 ns.

Port skew: in shift mode the resets were constrained as scan_clk inputs, so every
register with a reset pin became a port register, the root group among them, which is
clocked 2.2 ns ahead of the rest by design. The resets are now bounded in shift mode as
they are in the functional mode.

Gate-level simulation: at the top the lanes are simulated as RTL. From a random start in
which the lane's reset was already low, no reset edge occurred, and the lane's gated
registers (tap banks, saturated sum, result register) saw no clock while the lane was
held, so they kept random values and the lane gave valid outputs before any was due. A
probe of the top netlist with the lane RTL showed ``u_lane0`` out_valid high at 226 ns
with the lane still in its first samples. The lane's clock gates now stay open in reset
(commit after 3d8da09), and the same runs pass from seeds 1 to 3. The lane passed its own
gate-level check because there it is a netlist, whose cell models apply a reset that is
active from the start.

Not reached in the stopped top run: routing, DRC, LVS, IR drop, levels. The lane's pass
above is on the RTL before the clock-gate change, so both levels are run again.

Second lane run
---------------

After the clock-gate change the lane was rebuilt from synthesis and run whole again
(``signoff run signoff/prc_lane.toml --record``) on the RTL of commit aab2536
and the back end of commit f598a2a::

    PASS  gatesim      24 of 24 items passed, 277 s
    PASS  lvs          10 of 10 items passed, 326 s
    PASS  drc          3 of 3 items passed, 976 s
    SIGNOFF PASS prc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures: setup +0.704 ns, hold +0.118 ns, 34.75 mW, 19,941 synthesized cells, 357,490
um2 of cells. The same change made the top's gate-level check pass (24 of 24) in the
top's second run.
