Mutants
=======

The sign-off command's mutant check (``make mutants`` at the top, ``signoff run
signoff/prc_lane.toml --only mutants`` for the lane) draws 30 mutants over all modules
and 20 more in control logic from the RTL as Yosys reads it, and runs the bench on each.
The sign-off bench may not reach inside ``dut``, so a mutant that changes no port
survives it. Each survivor is shown instead by an internal-probe bench that watches
registers of the RTL, ``tests/mutant_probe_tb.sv`` on ``prc_top`` and
``tests/mutant_probe_lane_tb.sv`` on ``prc_lane``.

Release 1.3
-----------

The RTL of release 1.3 changes the lane's datapath (carry-save products, three
multipliers a tap, per-stream history, and the ``running`` register that holds the
clk_dsp gates open in reset) and folds the transmit mute into the top's register file,
gather and engine. The RTL as Yosys reads it is therefore different, the check draws a
different set, and its numbers no longer match those of release 1.2 below.

=====  ==============================================  ===============================
Level  Caught                                          Survivors
=====  ==============================================  ===============================
top    93.3% of 30, 75% of 20 in control logic         18, 20, 93, 96, 99, 103, 109
lane   not recorded here                               7, 30, 90, 109
=====  ==============================================  ===============================

Survivors
~~~~~~~~~

The change is given as the sign-off report gives it. Five survivors are the same
mutants as in release 1.2 under the same number (20, 93, 96, 99 and the lane's 90), and
two under a new one (18 was 17, the lane's 109 was 107). The reasons given for them
under release 1.2 still hold, since the logic that they change is as it was.

==========  ==============================================  ===============================
Mutant      Change                                          Kind
==========  ==============================================  ===============================
18          ``sram_1p256x64.sv:16``, read enable of         power only
            ``u_control.u_engine.u_est_mem`` stuck at 1
20          ``serializer.sv:54``,                           reset only
            ``u_serializer.serial_valid`` never reset
93          ``serializer.sv:37``,                           realignment that no run needs
            ``u_serializer.toggle_sample`` stuck at 0
96          ``lane_input.sv:56``,                           reset only
            ``u_lane1.u_input.frame_q`` never reset
99          ``broadcast.sv:16``,                            reset only
            ``u_broadcast.bc_valid`` never reset
103         ``prc_lane.sv:94``,                             reset only
            ``u_lane2.running`` never reset
109         ``accumulator.sv:93``,                          reset only
            ``u_lane0.u_accumulator.level_valid`` never
            reset
lane 7      ``lane_input.sv:85``, ``u_input.valid_q``       duplicates the top's zeroing
            stuck at 1 as the condition that zeroes a gap   of gap samples
            word in ``u_input.current``
lane 30     ``accumulator.sv:65``, ``u_tap_sum.carry_q``    intermediate sums only
            bit 32 inverted in ``base ^ sum ^ carry`` of
            ``u_accumulator.acc_q``
lane 90     ``sram_2p512x32.sv:56``,                        power only
            ``u_capture.u_sram.read_pending`` stuck at 1
lane 109    ``rotator.sv:61``,                              reset only
            ``u_rotator.level_capture`` never reset
==========  ==============================================  ===============================

The new survivors pass the sign-off bench for these reasons:

* 103 leaves lane 2's ``running`` at 1 from the first clk_dsp edge after power-up, so
  in reset its clk_dsp gates (history, active bank, level and result) pass only the edges
  that their own enables select, and the first edge after the release is not passed by
  all of them. Every flag and bank behind these gates has an asynchronous reset. Only the
  level and result words, which have none, keep their values from before the reset
  instead of following the accumulator. They load on the same gated edges as their
  valid flags, so a stale word is held only with its flag low.
* 109 lets lane 0's ``level_valid`` keep its value when the reset comes. The level gate
  is open in reset, so the flag takes the reset ``valid_q`` through the tag pipeline. A
  trace of the planted copy showed it low from the fifth clk_dsp edge after each reset
  was asserted, while the lane stays in reset for at least two clk_sym cycles.
* Lane 7 would pass a gap word's data into the filter history. In the block the input
  register already replaces every sample that it does not accept with zero, so
  ``bc_data`` is zero whenever ``bc_valid`` is low, and the lane's own zeroing never
  changes a word. The lane's port description does not state what a gap word that
  carries data does. The lane probe, which sends random data in gaps, shows the mutant
  at the lane's ports (below).
* Lane 30 adds 2^32 modulo 2^33 in every accumulator step of the imaginary part. A
  sample takes four steps, so the level, which is loaded after the fourth, is right.
  Only the partial sums after the first and the third step are wrong.

Accumulator range
~~~~~~~~~~~~~~~~~

Power measures of release 1.3 only needs the sum of a sample to fit in 33 bits. The lane
probe relies on a tighter bound. With 12-bit samples and 16-bit taps, the real part of one
complex product is at most 2^27 - 2^11 in magnitude and the imaginary part at most 2^27
(a = b = -2048, c = d = -32768). A sample adds 4T = 12 products to the rounding half
2^11, so every partial sum is at most 12 * 2^27 + 2^11 = 1,610,614,784 in magnitude,
below 2^31. Each accumulator holds its partial sum exactly modulo 2^33, so bit 32 must
equal bit 31 after every step. The bound holds for T up to 3. At T = 4 the imaginary sum
can reach 2^31 + 2^11, and the check would have to be dropped.

Probes
~~~~~~

The benches keep their checks of release 1.2 and gain four. All are implementation
checks, since the specification states only that nothing is accepted in reset.

==========================================================  ===========  ==========
Check                                                       Bench        Mutant
==========================================================  ===========  ==========
estimate memory ``A_REN`` high only on the engine's         top          18
read steps
``serial_valid``, ``bc_valid`` and each lane's ``frame_q``  top          20, 99, 96
0 in reset
``div_sync_w`` back in phase within 8 clk_dsp cycles of a   top          93
disturbed stream phase
each lane's ``running`` 0 in reset, so that its clk_dsp     top          103
gates pass every edge
each lane's ``u_accumulator.level_valid`` 0 in reset        top          109
``u_input.current`` is 0 on the edge after a gap word that  lane         lane 7
carried data
bit 32 of ``acc_i`` and ``acc_q`` equals bit 31 after       lane         lane 30
every step from the first restart after a reset
``read_pending`` equals ``cap_re`` at the last clk_upd      lane         lane 90
edge
``u_rotator.level_capture`` 0 in reset                      lane         lane 109
==========================================================  ===========  ==========

The top bench checks the flags at each falling clk_dsp edge while the lanes are in reset
and 0.1 ns after each reset is asserted, at power-up and in mid-traffic at a frame strobe
of lane 1 and at a capture start. The lane bench drives random ``bc_data`` on every
clk_dsp edge, gaps included. Its taps are 12-bit values, so the accumulator check never
sees a sum near the bound above. The accumulator check skips the steps before the first
restart after a reset, because those may add products that were in flight when the reset
came.

Runs
~~~~

::

    make mutant-probe
    make mutant-probe-N          (N = 18, 20, 93, 96, 99, 103, 109)
    make mutant-probe-lane-N     (N = 7, 30, 90, 109)

Each planted target applies ``tests/cases/mutant_N_*.patch`` or
``tests/cases/mutant_lane_N_*.patch`` to a copy of the RTL and must fail. A top
survivor in lane RTL is planted through a parameter set on the named lane only. The RTL
passes both benches::

    mutant_probe: reset at 35689.535 ns with serial_valid=1 bc_valid=1 lane 1 frame_q=1 lane 0 level_valid=1 lane 2 running=1
    mutant_probe: reset at 41353.901 ns with lane 1 rotated_capture=1
    mutant_probe: 80 clk_dsp samples in reset, 7229 divider phase samples, 0 off
    mutant_probe PASS
    mutant_probe_lane: 12 shadow changes, 1258 result changes, 32 reads compared, 2788 read_pending samples, 86 clk_dsp samples in reset
    mutant_probe_lane: 5566 history changes, 1 active bank changes
    mutant_probe_lane: 621 gap words with data, 5554 accumulator steps judged
    mutant_probe_lane PASS

All eleven planted copies fail, each on its own check only:

========  ======  ====================================================================================================
Mutant    Errors  First failing lines
========  ======  ====================================================================================================
18        7867    ``17.646 ns: FAIL estimate memory A_REN is 1 with en=0 we=0``
20        5       ``13.400 ns: FAIL u_serializer.serial_valid is x 0.1 ns after power-up reset``, and
                  ``35689.635 ns: FAIL u_serializer.serial_valid is 1 0.1 ns after a reset at a frame strobe``
93        51      ``4629.134 ns: FAIL div_sync_w is 1, expected 0, 11 clk_dsp cycles after the disturbance``
96        3       ``13.400 ns: FAIL u_lane1.u_input.frame_q is x 0.1 ns after power-up reset``, and
                  ``35689.635 ns: FAIL u_lane1.u_input.frame_q is 1 0.1 ns after a reset at a frame strobe``
99        5       ``13.400 ns: FAIL u_broadcast.bc_valid is x 0.1 ns after power-up reset``, and
                  ``35689.635 ns: FAIL u_broadcast.bc_valid is 1 0.1 ns after a reset at a frame strobe``
103       107     ``13.400 ns: FAIL u_lane2.running is 1 0.1 ns after power-up reset``, and
                  ``35689.635 ns: FAIL u_lane2.running is 1 0.1 ns after a reset at a frame strobe``
109       17      ``13.400 ns: FAIL u_lane0.u_accumulator.level_valid is x 0.1 ns after power-up reset``, and
                  ``35689.635 ns: FAIL u_lane0.u_accumulator.level_valid is 1 0.1 ns after a reset at a frame strobe``
lane 7    621     ``188.224 ns: FAIL u_input.current is 0b207dc97e after gap word 5903ee, expected 0``
lane 30   2778    ``223.516 ns: FAIL u_accumulator.acc_q is 100000800, bit 32 differs from bit 31``
lane 90   2756    ``185.283 ns: FAIL u_capture.u_sram.read_pending is 1, cap_re was 0 at the last clk_upd edge``
lane 109  43      ``13.400 ns: FAIL u_rotator.level_capture is x 0.1 ns after power-up reset``, and
                  ``31966.329 ns: FAIL u_rotator.level_capture is 1 0.1 ns after a reset at a rotator capture flag``
========  ======  ====================================================================================================

The value of lane 30 is the rounding half (0x800) with bit 32 set, the first step of a
sample while the taps are still zero. Its 2778 errors are about half of the 5554 steps that the RTL's run
judged, one for every odd step.

Against the RTL's port trace, the lane traces of 90 and 109 are identical. That of lane 7
differs from 1785.187 ns on, in ``out_i`` and ``out_q`` with ``out_valid`` high, because
the bench's gap words carry data. That of lane 30 differs in 12 lines, all with
``out_valid`` low, in the first outputs after each mid-traffic reset. From the RTL, the
level is loaded there from a sum that has not restarted since the reset, after an odd
number of steps.

Planted copies removed
~~~~~~~~~~~~~~~~~~~~~~

The planted copies of release 1.2 whose mutants are not survivors of release 1.3's draw
were removed: the top's ``mutant_109_rotated_capture_no_reset.patch`` (lane 1
``rotated_capture`` not reset, a different mutant from the new 109) and the lane's
``mutant_lane_13_gate_clock_inverted.patch``, ``mutant_lane_28_capture_q_no_reset.patch``,
``mutant_lane_94_level_loaded_inverted.patch`` and
``mutant_lane_95_cap_clear_stuck.patch``. ``mutant_17_est_read_stuck.patch`` became
``mutant_18_est_read_stuck.patch`` and ``mutant_lane_107_level_capture_no_reset.patch``
became ``mutant_lane_109_level_capture_no_reset.patch``. The copies of 18 and 96 were
rewritten for the new line numbers with the same change. The benches keep the checks that
caught the removed mutants, since they still hold on the RTL.

Not checked
~~~~~~~~~~~

The sign-off mutant check was not run again with the new benches, because the probes
sit outside the sign-off bench and leave its count unchanged. The lane's caught counts of
release 1.3 are not recorded here. Whether lane 30 or 103 changes ``out_i`` or ``out_q``
of the top while ``out_valid`` is low was not measured.

Release 1.2 and earlier
-----------------------

In release 1.2 the check ran the twelve bench runs on each mutant. The planted copies
named below for 17, 109 and the lane's 13, 28, 94, 95 and 107 are those of that draw,
and were removed or renumbered for release 1.3 as listed above.

First attempt
~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

``PASS mutants 2 of 2 items passed, 230 s``, with eight survivors. Two of them had a
test that could catch them, and the bench gained those tests:

* 27, the balancing buffer's input inverted, runs the whole clk_dsp tree on the falling
  edge. The bench now checks that ``div_sync_`` never changes between two rising edges
  of clk_dsp.
* 101, the condition that latches the lock-lost record into STATUS inverted, lets STATUS
  bits 7:4 follow the running record of the next window. The lock-lost run now reads
  STATUS while the next window is open and expects the record of the window before.

Third attempt
~~~~~~~~~~~~~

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

Internal probe
~~~~~~~~~~~~~~

The sign-off bench may not reach inside ``dut``, so the six survivors above stay in the
sign-off command's count. ``make mutant-probe`` runs a separate bench,
``tests/mutant_probe_tb.sv``, in the simulator in four states. It watches internal
registers of the RTL and must pass. ``make mutant-probe-NN`` applies
``tests/cases/mutant_NN_*.patch`` to a copy of the RTL, which plants mutant NN alone (the
lane and memory mutants through a parameter set on lane 1 or on ``u_est_mem`` only), and
must fail. The bench applies the power-up reset and two resets in mid-traffic, one while
lane 1 takes a frame strobe and one while lane 1 starts its output capture. It moves the
stream-phase counter one step ahead four times, in each slot, and runs one capture
window with one report, so that the engine reads the estimate memory.

Only the ``div_sync_w`` check is held to a stated behaviour (high in the clk_dsp cycle
that ends on a common edge). The limit of 8 clk_dsp cycles for realignment after a
disturbance is the bench's own, since the counter is realigned on every clk_sym cycle and
the specification gives no figure. The other checks are implementation properties: every
flag register named below is 0 while its domain is in reset, and the estimate memory's
``A_REN`` is high only when the engine reads it.

::

    mutant_probe: stream phase disturbed 4 times, 5 cycles off within 8 cycles of a disturbance
    mutant_probe: estimate memory reads 96, writes 608
    mutant_probe: reset at 35689.535 ns with serial_valid=1 bc_valid=1 lane 1 frame_q=1
    mutant_probe: reset at 41353.901 ns with lane 1 rotated_capture=1
    mutant_probe: 80 clk_dsp samples in reset, 7229 divider phase samples, 0 off
    mutant_probe PASS

The counts are clk_dsp samples, two for each clk_upd cycle. All six planted copies fail:

======  =============================================================================================
Mutant  First failing line
======  =============================================================================================
17      ``17.646 ns: FAIL estimate memory A_REN is 1 with en=0 we=0``
20      ``13.400 ns: FAIL u_serializer.serial_valid is x 0.1 ns after power-up reset``, and
        ``35689.635 ns: FAIL u_serializer.serial_valid is 1 0.1 ns after a reset at a frame strobe``
93      ``4629.134 ns: FAIL div_sync_w is 1, expected 0, 11 clk_dsp cycles after the disturbance``
96      ``13.400 ns: FAIL u_lane1.u_input.frame_q is x 0.1 ns after power-up reset``, and
        ``35689.635 ns: FAIL u_lane1.u_input.frame_q is 1 0.1 ns after a reset at a frame strobe``
99      ``13.400 ns: FAIL u_broadcast.bc_valid is x 0.1 ns after power-up reset``, and
        ``35689.635 ns: FAIL u_broadcast.bc_valid is 1 0.1 ns after a reset at a frame strobe``
109     ``13.400 ns: FAIL u_lane1.u_rotator.rotated_capture is x 0.1 ns after power-up reset``, and
        ``41354.001 ns: FAIL u_lane1.u_rotator.rotated_capture is 1 0.1 ns after a reset at a capture start``
======  =============================================================================================

None of the six changes a behaviour that the specification states in functional mode,
so the sign-off bench was left as it is:

* 20 and 99 hold a stale valid flag for one or two clk_dsp edges after ``rst_n`` falls.
  ``sample_valid`` is reset at once, so both flush while the lanes are held in reset, and
  the lanes leave reset two clk_sym cycles after the top.
* 96 flushes at the first clk_dsp edge in reset, because ``bc_frame`` is reset. Lane 1's
  frame flag reaches no port, since the gather takes ``out_frame`` from lane 0, and its
  frame start is gated by ``valid_q``, which is reset.
* 109 keeps its value through reset, because clk_sym is stopped, and flushes at the first
  clk_sym edge after the dividers restart. The output capture of lane 1 is still in reset
  then and for two more clk_sym edges, so no spurious window can start.
* 17 makes every write of the estimate memory a write-through into the wrapper's read
  register. The engine takes the read data only on step 3 after its own read on step 0,
  so the written word is never used. It costs power only.
* 93 leaves the counter free-running from reset, which ends on a common edge, so it stays
  aligned. Only a disturbed counter shows it in functional mode. In shift mode with
  ``scan_en`` low every scan_clk edge is a common edge, and a short run showed
  ``div_sync_w`` high in every cycle on the RTL and in one cycle of four with the mutant.
  The specification states no function of ``div_sync_`` in shift mode, so the sign-off
  bench does not test it.

Lane survivors
~~~~~~~~~~~~~~

In the release run (the closure run of commit a10a8c2) the top's survivors were the six
above, with 28 of 30 and 16 of 20 caught. The lane also caught 28 of 30 and 16 of 20,
and left six survivors. Its mutant 9 was set aside, as was the top's 107, and its 17 and
97 were replaced as equivalent.

==========  ============================================================================
Mutant      Change
==========  ============================================================================
13          the clock gate of shadow entry {s, t} = {2, 1} runs on the inverted clk_upd
28          ``u_input.capture_q`` not reset
90          ``u_capture.u_sram.read_pending`` stuck at 1
94          ``u_accumulator.level_loaded`` inverted
95          ``cap_clear`` stuck at 0 as the condition that clears ``u_capture.closed``
107         ``u_rotator.level_capture`` not reset
==========  ============================================================================

``make mutant-probe`` runs a second bench after the top's, ``tests/mutant_probe_lane_tb.sv``,
on ``prc_lane`` alone, and ``make mutant-probe-lane-NN`` applies
``tests/cases/mutant_lane_NN_*.patch`` to a copy of the RTL and must fail. These patches
change the lane's modules themselves, as the lane's mutants do. The bench drives
clk_sym and clk_upd from clk_dsp edges as the top's divider flops do, stops them low
in reset, and drives the broadcast bus as the top does, with a frame strobe every 64
samples and a gap in every ninth. It applies the power-up reset, writes all 16 shadow
addresses (the four with t = 3 are ignored), swaps, runs two capture windows with
``cap_clear`` held between them, reads 16 words of each window, and resets the lane
once while ``u_input.capture_q`` is high and once while ``u_rotator.level_capture`` is
high.

============================================  =================================  ========
Check                                         Basis                              Mutant
============================================  =================================  ========
read data equals the recorded output word,    stated in Interface, Lane ports    \-
after edge u+1 for a read at edge u
``cap_closed`` is 0 once ``cap_clear`` has    stated in Interface, Lane ports    95
been high for 4 clk_upd cycles
result register changes only on clk_dsp edge  stated in Interface, Latency       94
E+13 (one edge after a common edge)
shadow bank changes only on a rising edge of  implementation                     13
clk_upd
``read_pending`` equals ``cap_re`` at the     implementation                     90
last clk_upd edge
12 flag registers, ``capture_q`` and          implementation                     28, 107
``level_capture`` among them, are 0 in reset
============================================  =================================  ========

The limit of 4 clk_upd cycles for ``cap_clear`` is the bench's own, since the
specification gives no figure. The RTL passes::

    mutant_probe_lane: window 1 closed at 15343.197 ns
    mutant_probe_lane: window 2 closed at 28895.325 ns
    mutant_probe_lane: reset at 30266.331 ns with u_input.capture_q=1
    mutant_probe_lane: reset at 31966.229 ns with u_rotator.level_capture=1
    mutant_probe_lane: 12 shadow changes, 1258 result changes, 32 reads compared, 2788 read_pending samples, 86 clk_dsp samples in reset
    mutant_probe_lane PASS

All six planted copies fail:

======  =============================================================================================
Mutant  First failing line
======  =============================================================================================
13      ``773.483 ns: FAIL shadow bank changed 5.882 ns after the last rising edge of clk_upd``
28      ``30266.431 ns: FAIL u_input.capture_q is 1 0.1 ns after a reset at a capture flag``
90      ``185.283 ns: FAIL u_capture.u_sram.read_pending is 1, cap_re was 0 at the last clk_upd edge``
94      ``238.221 ns: FAIL result register changed on clk_dsp edge 2 after the common edge``
95      ``15731.409 ns: FAIL cap_closed is 1 after cap_clear was high for 4 clk_upd cycles``, and
        ``16866.635 ns: FAIL cap_rdata is f94ffdc0 for word 0, expected e303ada0``
107     ``13.400 ns: FAIL u_rotator.level_capture is x 0.1 ns after power-up reset``, and
        ``31966.329 ns: FAIL u_rotator.level_capture is 1 0.1 ns after a reset at a rotator capture flag``
======  =============================================================================================

The top's six planted copies were run again with the lane bench in place and fail with
the same first lines as in the table of the previous section.

The bench writes every lane port at each falling edge of clk_upd into a trace
(``+port_trace``). Against the RTL's trace, the traces of 13, 28, 90, 94 and 107 are
identical, and that of 95 differs from 15690.235 ns on. The trace samples twice per
clk_sym cycle, so it shows values held across an edge, not glitches. Only 95 changes a
behaviour that the lane's port description states. In the top the lane's ``cap_closed``
reaches only the engine, and what the mutant changes there was not measured. For the
other five:

* 28 flushes at the first clk_dsp edge in reset, because ``bc_cap`` is reset in the top.
  The tag pipeline behind it is cleared within six clk_dsp edges, while the lane stays
  in reset for two clk_sym cycles after the top.
* 107 keeps its value through reset, because clk_sym is stopped, and flushes at the
  first clk_sym edge after the dividers restart, since ``result_capture`` is reset.
  ``rotated_capture`` is held in reset for two more clk_sym edges, so no window starts.
* 94 opens the result gate on E+14, E+15 and E+16 instead of E+13. The register takes
  the new sum one clk_dsp edge late, and on the common edge E+16 it reloads the same sum,
  because the level register is reloaded on that edge too. clk_sym takes the same word
  at E+16 as before. The mutant costs power and moves a stage of the latency table,
  which no port shows.
* 90 makes the read register reload on every clk_upd edge. The kit's model holds
  ``B_DOUT`` between reads, so the register reloads the word it already holds and
  ``cap_rdata`` is unchanged. It costs power only.
* 13 clocks entry {2, 1} on the falling edge of clk_upd, half a cycle before the other
  entries, with the same data, because ``tap_data`` is launched on the rising edge.
  That falling edge is a clk_dsp edge, so no swap can fall between the early and the
  regular write, and the engine arms a swap only after its last shadow write. In the
  layout it would be a half-cycle path from the top's tap registers.
