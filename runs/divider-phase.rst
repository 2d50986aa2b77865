Divider phase after reset
=========================

``make divider-phase`` runs ``prc_top`` from its RTL through three resets in a row and
checks, after each, that the dividers start in phase with clk_dsp and that all four
streams keep the stated latency. ``make divider-phase-netlist`` runs the same bench,
unchanged, on the routed netlists of the top and the lane (``final.v`` of each level, the
lane netlist in all four lanes) with the kit's cell and SRAM models, zero-delay and with
specify blocks off. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

The three resets are:

=========================  ====================================================================
Reset                      How it is applied
=========================  ====================================================================
power-on                   ``rst_n`` and ``rst_ring_n`` fall together at 13.3 ns, ``rst_n``
                           rises 1.7 ns after a clk_dsp edge 20 cycles later
``rst_n`` in traffic       ``rst_n`` falls in stream slot 1 while valid random samples flow and
                           ``out_valid`` is high, and rises 0.9 ns after a clk_dsp edge
``rst_n``, ring held       ``rst_ring_n`` falls first, ``rst_n`` falls in slot 3 and rises
                           4.4 ns after a clk_dsp edge, and ``rst_ring_n`` stays low until the
                           checks of this reset have ended
=========================  ====================================================================

F is the first clk_dsp edge at which ``rst_n`` is sampled high. In the middle of every
clk_dsp cycle from the fall of ``rst_n`` to the next reset, the bench compares these
levels with the Reset and Clocks sections of the interface chapter:

* ``clk_sym`` and ``clk_upd`` at the ports of all four lanes, low until the root
  synchronizer lets the dividers run, then rising together at F+2 and every fourth edge
  after it (``clk_upd`` also on the edges between),
* the domain reset at the four lane ports, low until the common edge F+6 (N = 6),
* ``div_sync_w``, ``div_sync_e`` and ``div_sync_n``, high exactly in the cycles that end on
  a common edge after F+6, so the first pulse ends at F+10,
* ``out_valid``, ``out_frame`` and ``rpt_ready``, low until F+6.

The west inputs are held valid through each reset. The first sample driven after the
first ``div_sync_w`` pulse is taken at F+14, the second common edge after the domains
leave reset, and ``out_valid`` must rise 7 clk_sym cycles later, at F+42. A sample taken
earlier would raise it sooner. Once ``rpt_ready`` is high, a frame of zeros carries the
swap to identity taps, and one impulse is driven on each stream in turn. Each stream must
leave the east pins 7 clk_sym cycles after its impulse, the same on all four, and no more
than the specification's 8.

Results
-------

The lines below come from the closure run of commit a10a8c2 (runs/closure-1.rst), which
ran both targets on a clean clone of that commit, the netlist run on the layouts that the
closure run built.

RTL, ``make divider-phase``:

::

    divider_phase: power-on reset: divider phase, clk_sym and clk_upd first rise at F+2 and F+2, domains leave reset at F+6, first div_sync pulse ends at F+10, 1164 clk_dsp cycles checked, 0 levels wrong
    divider_phase: power-on reset: latency, port to port 7 7 7 7 clk_sym cycles, first access taken at F+14, out_valid first high at F+42
    divider_phase: rst_n in traffic: divider phase, clk_sym and clk_upd first rise at F+2 and F+2, domains leave reset at F+6, first div_sync pulse ends at F+10, 1191 clk_dsp cycles checked, 0 levels wrong
    divider_phase: rst_n in traffic: latency, port to port 7 7 7 7 clk_sym cycles, first access taken at F+14, out_valid first high at F+42
    divider_phase: rst_n, ring held: divider phase, clk_sym and clk_upd first rise at F+2 and F+2, domains leave reset at F+6, first div_sync pulse ends at F+10, 1022 clk_dsp cycles checked, 0 levels wrong
    divider_phase: rst_n, ring held: latency, port to port 7 7 7 7 clk_sym cycles, first access taken at F+14, out_valid first high at F+42
    divider_phase PASS

Routed netlists, ``make divider-phase-netlist``:

::

    divider_phase: power-on reset: divider phase, clk_sym and clk_upd first rise at F+2 and F+2, domains leave reset at F+6, first div_sync pulse ends at F+10, 1164 clk_dsp cycles checked, 0 levels wrong
    divider_phase: power-on reset: latency, port to port 7 7 7 7 clk_sym cycles, first access taken at F+14, out_valid first high at F+42
    divider_phase: rst_n in traffic: divider phase, clk_sym and clk_upd first rise at F+2 and F+2, domains leave reset at F+6, first div_sync pulse ends at F+10, 1191 clk_dsp cycles checked, 0 levels wrong
    divider_phase: rst_n in traffic: latency, port to port 7 7 7 7 clk_sym cycles, first access taken at F+14, out_valid first high at F+42
    divider_phase: rst_n, ring held: divider phase, clk_sym and clk_upd first rise at F+2 and F+2, domains leave reset at F+6, first div_sync pulse ends at F+10, 1022 clk_dsp cycles checked, 0 levels wrong
    divider_phase: rst_n, ring held: latency, port to port 7 7 7 7 clk_sym cycles, first access taken at F+14, out_valid first high at F+42
    divider_phase PASS

Planted fault
-------------

``make divider-phase-fault`` applies ``tests/cases/divider_late_start.patch`` to a copy of
the RTL. The divide-by-4 then resets into the state before the intended one, so
``clk_sym`` first rises at F+3 while ``clk_upd`` still rises at F+2. The run fails after
every reset:

::

    divider_phase: power-on reset: lane 0 clk_sym is 0 in the cycle after clk_dsp edge F+2, expected 1
    divider_phase: power-on reset: divider phase, clk_sym and clk_upd first rise at F+3 and F+2, domains leave reset at F+7, first div_sync pulse ends at F+11, 1165 clk_dsp cycles checked, 3992 levels wrong
    divider_phase: power-on reset: latency, port to port 7 7 7 7 clk_sym cycles, first access taken at F+15, out_valid first high at F+43
    divider_phase FAIL, 11669 errors

The latency from port to port stays at 7 cycles under this fault, because every stage
moves with ``clk_sym``. The phase checks and the ``out_valid`` check catch it.

The bench was also run by hand, outside make, on the two faults that the latency and
four-state benches plant, and on a divide-by-4 that never leaves its reset state. Each
run failed:

========================================  ===================================================
Fault                                     First misses
========================================  ===================================================
extra output stage on stream 0            ``stream 0 takes 8 cycles, the interface states 7``
                                          after every reset
``out_valid`` out of the output reset     ``out_valid is x`` after the power-on reset, and
                                          ``out_valid first high at F+0`` after the others
divide-by-4 held in reset                 every ``clk_sym`` level wrong from F+2, then the
                                          bench's 100 us limit
========================================  ===================================================

Summary
-------

===========================  ==================  ==============  ==========  ==================
Run                          Dividers, domain,   Levels wrong    Port to     Result
                             first pulse                         port
===========================  ==================  ==============  ==========  ==================
``divider-phase``            F+2, F+6, F+10      0 of 3,377      7 7 7 7     PASS
``divider-phase-netlist``    F+2, F+6, F+10      0 of 3,377      7 7 7 7     PASS
``divider-phase-fault``      F+3, F+7, F+11      11,654          7 7 7 7     FAIL, as planted
===========================  ==================  ==============  ==========  ==================

The levels column counts clk_dsp cycles for the passing runs and wrong levels, across
all lanes and ports, for the fault. The figures are the same after all three resets. The
closure run made the two passing runs only. The fault runs, in make and by hand, come
from earlier runs on the RTL and were not repeated in it.

Not checked
-----------

The runs are zero-delay, so they show the logic of the dividers and the reset release,
not skew between the clock trees, which timing covers. Every release is clear of a clk_dsp
edge, so the case in which the synchronizer goes metastable and the domains leave reset
one edge later (N = 7) is not simulated. The bench runs at T = 3 only. It drives no ring
traffic, so the ring node itself is not checked while ``rst_ring_n`` is held.
