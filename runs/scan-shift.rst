Scan shift through every chain
==============================

``make scan-shift-lane`` and ``make scan-shift-top`` simulate the placed netlists in shift
mode, zero-delay, with the kit's cell and SRAM models. ``test_mode``, ``scan_en`` and
``rst_n`` are held high and the scan clock runs at 20 MHz. At the lane all three clock
ports take the scan clock. At the top ``clk_dsp`` and ``clk_ring`` are held low, so every
register is clocked through the bypass muxes. The top run contains the lane netlist in all
four lanes.

Every chain shifts at once, first 0011 repeated and then random bits, each as long as the
longest chain. Each bit must come out of ``scan_out`` after exactly its chain's length.
The lengths are read from the stitching report in the global placement log of each level
and of the lane, so a netlist whose chains differ from what the flow reports fails.

::

    scan: chain 0, 432 flops, 864 bits compared, 0 mismatches
    scan: chain 24, 405 flops, 864 bits compared, 0 mismatches
    scan: chain 29, 64 flops, 864 bits compared, 0 mismatches
    scan: 30 chains, 12460 flops, 1296 shift cycles, 0 chains failed
    scan PASS

The figures are from the lane as re-placed with six chains of 432 flops. The top was
placed against the views of the earlier lane and passes with the re-placed lane inside. The earlier lane (chains of 426 and 427 flops, 2,559
in all) passed in the same way. ``SCAN_LANE_STAGE=final`` runs the routed lane
(``final.v``, with its clock trees), which also passes.

Planted fault
-------------

The ``-fault`` targets simulate a copy of the netlist in which ``tests/break_scan_link.tcl``
has exchanged the scan data inputs of two flops, by default the 100th and 900th in the
file (``SCAN_BROKEN_PINS``). In the lane the two flops lie on chains 1 and 4, which then
cross over and change length. In the top both lie on chain 25, whose part between them
then shifts in a loop.

::

    scan data pins 100 and 900 exchanged: \g_tap[0].u_imag_real.sum_q[24] and \g_tap[2].u_real_imag.carry_q[13]
    scan: chain 1, 432 flops, 864 bits compared, 498 mismatches
    scan: chain 4, 432 flops, 864 bits compared, 355 mismatches
    scan: 6 chains, 2592 flops, 1296 shift cycles, 2 chains failed

===============================  ======  ======  ===========  ==================
Run                              Chains  Flops   Mismatches   Result
===============================  ======  ======  ===========  ==================
``scan-shift-lane``, placed      6       2,592   0            PASS
``scan-shift-lane``, routed      6       2,592   0            PASS
``scan-shift-top``, placed       30      12,460  0            PASS
``scan-shift-top``, routed       30      12,460  0            PASS
``scan-shift-lane-fault``        6       2,592   853          FAIL, as planted
``scan-shift-top-fault``         30      12,460  435          FAIL, as planted
===============================  ======  ======  ===========  ==================

The runs are zero-delay, so they show connectivity and the shift-mode clock and reset
paths, not hold across the lockup latches. The routed run of the top
(``SCAN_LANE_STAGE=final SCAN_TOP_STAGE=final``) reads both final netlists of the layout
of commit 4ccf369; the closure run (``make signoff``) repeats it. The same benches failed on every chain in Verilator with the lane
netlist, with either set of cell models, for a cause not yet found.
