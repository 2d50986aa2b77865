Mutants
=======

The sign-off command's mutant check (``make mutants``) draws 30 mutants over all modules
and 20 more in control logic from the RTL as Yosys reads it, and runs the twelve bench
runs on each.

First attempt
-------------

With no mutant on, the workload run failed on the Yosys reading of the RTL, although it
passed on the RTL itself::

    error run: with no mutant on, run test=workload of prc_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL 21641 mismatches in workload, after: 4529.140 ns mismatch:
    index 180 stream 1: out (0, 0), expected (1667, -1263)

A latency probe on the Yosys netlist showed lanes 1 to 3 with zero outputs after the
first swap, and lane 0 right. The engine wrote the lanes' shadow data with a part-select
indexed by the load slot (``tap_data[32 * load_slot +: 32] <= ...``), and the reading
kept only lane 0's slice. The write became an explicit decode per lane (commit 2b059af),
which has the same behaviour in the RTL bench and reads alike in every tool.

Second attempt
--------------

``PASS mutants 2 of 2 items passed, 230 s``, with eight survivors. Two of them had a
test that could catch them, and the bench gained those tests:

* 27, the balancing buffer's input inverted, runs the whole clk_dsp tree on the falling
  edge. The bench now checks that ``div_sync_`` never changes between two rising edges
  of clk_dsp.
* 101, the condition that latches the lock-lost record into STATUS inverted, lets STATUS
  bits 7:4 follow the running record of the next window. The lock-lost run now reads
  STATUS while the next window is open and expects the record of the window before.

Third attempt
-------------

``PASS mutants 2 of 2 items passed, 289 s``. Both are now caught. Six survivors remain,
and no bench run can show them at the ports:

==========  ==================================================  ================================================
Mutant      Change                                              Why no port shows it
==========  ==================================================  ================================================
17          estimate memory read enable stuck at 1              the wrapper's read register is reloaded every
                                                                cycle, and the engine samples it on the same
                                                                cycles as before; it costs power only
20          ``u_serializer.serial_valid`` not reset             it flushes within one clk_dsp cycle, while the
                                                                lanes are still held in reset
99          ``u_broadcast.bc_valid`` not reset                  as 20
96          lane 1 input ``frame_q`` not reset                  lane 1's frame flag reaches no port (the gather
                                                                takes ``out_frame`` from lane 0), and no swap is
                                                                armed before it flushes
109         lane 1 rotator ``rotated_capture`` not reset        a spurious capture of lane 1 after reset is
                                                                cleared by ``cap_clear`` when the first window
                                                                is accepted, and nothing reads it before
93          ``u_serializer.toggle_sample`` stuck at 0           the stream-phase counter leaves reset aligned,
                                                                so its realignment from the clk_sym toggle is
                                                                never needed in a run
==========  ==================================================  ================================================

These stand as listed weaknesses of the bench. 93 could only be shown by disturbing the
stream-phase counter, which no port allows.
