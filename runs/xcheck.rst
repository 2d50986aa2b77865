Four-state reset simulation
===========================

``make xcheck`` runs ``prc_top`` from its RTL in the simulator in four states, with the
kit's cell models and SRAM models whose words start unknown. Every input is driven.
``rst_n`` and ``rst_ring_n`` fall together at 13.3 ns, after time 0, and rise 20 clk_dsp
cycles later. The bench offers samples with a frame strobe every 64 samples and a gap in
every ninth slot, a ramp of phase words, one ring read of ``ID`` and one report. It runs
4,000 clk_dsp cycles.

The control outputs (``out_valid``, ``out_frame``, ``rpt_ready``, ``ring_out`` and the three
``div_sync_`` outputs) are judged from 1 ns after the resets fall, in the middle of every
clk_dsp and clk_ring cycle. The data outputs are judged from the output of the first frame
strobe after ``rpt_ready`` rises, which is the first one computed with the engine's taps.

::

    xcheck: before reset out_valid=x rpt_ready=x ring_out=xxxxxxxx div_sync_w=x, data unknown 1
    xcheck: rpt_ready high at 4337.975 ns, clk_sym edge 177
    xcheck: data outputs judged from 4899.706 ns, clk_sym edge 201
    xcheck: control outputs sampled 4611 times, 0 unknown
    xcheck: data outputs sampled 3190 times, 0 unknown
    xcheck: ring bytes answered 4: '{'h84, 'h80, 'h50, 'h52}
    xcheck PASS

The ring node answered the read with status 0x80 and data 0x5052.

Planted fault
-------------

``make xcheck-fault`` applies ``tests/cases/xcheck_gather_no_reset.patch`` to a copy of
the RTL in ``build/checks``. The patch takes ``out_valid`` out of the reset of the output
register, so it stays unknown until the first clk_sym edge after reset. The run must fail.

The first version of the bench passed on this fault. It gathered the control outputs into
one vector by a continuous assignment, and that vector held 0 for ``out_valid`` while the
port itself was unknown. The bench now tests the ports themselves, and the fault fails:

::

    17.646 ns (clk_dsp): unknown control output out_valid=x out_frame=0 rpt_ready=0 ring_out=00000000 div_sync=000
    xcheck: control outputs sampled 4611 times, 25 unknown

=========================  ==================  ==================
Run                        Unknown control     Result
                           samples
=========================  ==================  ==================
``xcheck``, first bench    0 of 4,611          PASS
``xcheck-fault``, first    0 of 4,611          PASS, fault missed
bench
``xcheck``                 0 of 4,611          PASS
``xcheck-fault``           25 of 4,611         FAIL, as planted
=========================  ==================  ==================

The bench option ``+hold_reset`` never asserts the resets, and every control sample is
then unknown. ``+dsp_cycles=N`` sets the length of the run.

Not checked: the scan outputs, which are not functional outputs, and resets asserted
later in a run. The bench also runs in Verilator, where it cannot see unknowns.
