Latency by simulation
=====================

``make latency`` runs ``prc_top`` from its RTL. After reset the bench waits for
``rpt_ready``, which the engine raises once identity taps are loaded and a swap is armed,
and offers one frame of zero samples to carry the swap. It then drives an impulse on one
input stream at a time and counts the clk_sym edges from the one that takes the impulse at
the west pins to the first edge at which an output stream changes. Last, it holds 400 on
every stream and steps all four phase words from 0 to 0x400 on one edge. The bench finds
the common edges from ``div_sync_w`` alone and drives every input 2 ns after a common edge.

The run fails if the streams differ, if a stream takes more than 8 cycles or a phase word
more than 7 (the specification's limits), if an impulse reaches another stream, or if a
figure differs from the 7 cycles that the interface states.

::

    latency: stream 0 port to port 7 clk_sym cycles (in edge 194, out edge 201, output 400 -200)
    latency: stream 3 port to port 7 clk_sym cycles (in edge 245, out edge 252, output 520 -200)
    latency: antenna 0 phase to output 7 clk_sym cycles (output 1600 0 -> 1478 -612)
    latency: port to port 7 7 7 7, phase to output 7 7 7 7 (limits 8 and 7)
    latency PASS

An impulse of (100, -50) leaves as (400, -200), four times the input as identity taps
give. The first rotated output is turned by -22.5 degrees, the loop's first step at KP 2.

Planted fault
-------------

``make latency-fault`` applies ``tests/cases/latency_gather_extra_stage.patch`` to a copy
of the RTL, which adds one clk_sym register on stream 0 in the output register. The run
fails:

::

    latency: stream 0 takes 8 cycles, the interface states 7
    latency: antenna 0 takes 8 cycles, over the limit of 7
    latency: stream 1 takes 7 cycles, stream 0 takes 8
    latency: port to port 8 7 7 7, phase to output 8 7 7 7 (limits 8 and 7)

==================  =================  ================  ======
Run                 Port to port       Phase to output   Result
==================  =================  ================  ======
``latency``         7, 7, 7, 7         7, 7, 7, 7        PASS
``latency-fault``   8, 7, 7, 7         8, 7, 7, 7        FAIL
==================  =================  ================  ======

The bench ran at T = 3 only. The same bench runs in Verilator with the same figures.
