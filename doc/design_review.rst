Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, each working concrete cases through it. Every finding below was shown with a
failing case, and the plan was changed before any RTL was written. Findings R15 to R17
come from a second reading of the plan and were settled in the interface specification
before the units they touch were built.

The last column names the testbench run (``+test=NAME``), the script or the sign-off
check that covers each finding. A run named there must fail if the fix is removed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The serializer select and ``div_sync_`` taken from the divider registers at the
       clock root, about 4 ns ahead of the serializer, miss hold at the fast corner by
       about 1.2 ns and deliver the streams in the order 1, 2, 3, 0. Reset release
       reaches near and far registers on different edges.
     - high
     - Only the dividers, their synchronizer and the clock muxes are clocked at the root.
       A stream-phase counter on the clk_dsp tree, aligned from a clk_sym toggle
       register, drives the select, the stream-0 marker and ``div_sync_``. The domain
       reset is released from the clk_sym tree.
     - ``+test=divider`` (stream order at every lane), ``+test=reset_dsp``; flat hold
       and removal at both corners
   * - R2
     - Shifting 0011 with ``rst_n`` high puts a 0 into a reset synchronizer, which
       resets every register, the chains included.
     - high
     - In test mode both domain resets come straight from their ports through bypass
       muxes, and synchronizer flops stay out of the chains.
     - scan shift simulation of every chain at both levels
   * - R3
     - ``rst_ring_n`` clears request, address and data while clk_upd already holds the
       request, so register 0x00 is written with 0. An ``rst_n`` just after a request
       completes it into a freshly reset register file.
     - high
     - Request and acknowledge registers are reset by either reset, each synchronized
       into its own domain. The payload is not reset. A request starts only with the
       acknowledge low, and the node reports a datapath in reset.
     - ``+test=reset_ring``, ``+test=reset_dsp``
   * - R4
     - Memories power up random and ``rpt_ready`` rises at once, so the first report
       updates an unknown accumulator and X reaches the outputs.
     - high
     - Tap banks reset to zero. After reset the engine clears both memories, writes
       identity master taps, loads every lane and arms the first swap before raising
       ``rpt_ready``.
     - four-state reset simulation; ``+test=reset_dsp``; gate-level runs from random
       and all-ones starts
   * - R5
     - (8191, 8191) rotated by 45 degrees gives (0, 11584), which wraps to (0, -4800)
       in 14 bits.
     - high
     - The rotator saturates to ±8191 after rounding.
     - ``+test=saturate``
   * - R6
     - With one pipeline stage more or fewer, the clk_sym edge takes a partial sum. A
       one-cycle swap-done pulse on clk_dsp is missed by clk_upd.
     - high
     - A result register, loaded on the last-stream word and held for four cycles, is
       read by clk_sym. Every status that crosses clocks is a level or a toggle.
     - ``+test=swap``, ``+test=workload``; the latency table holds for T from 2 to 4
   * - R7
     - The loop phase moves during the report round trip, so the engine de-rotates a
       past window with the present phase and the update points away from the gradient.
     - high
     - Each input capture stores, in its spare byte, the phase that the same-numbered
       lane applies to that sample, and the engine de-rotates each error by it.
     - ``+test=capture`` with moving phase words, checked against the model
   * - R8
     - An arm from clk_upd that lands between the input register and the rotator makes
       the input capture record frame F+1 and the lanes frame F.
     - medium
     - The capture flag is set at the input register on the frame strobe and travels on
       ``bc_`` with it. Each lane starts its capture when the flag reaches its output.
     - ``+test=arm_sweep``
   * - R9
     - A difference of mean arrivals hides a 1.1 ns skew between the serializer and an
       input register.
     - medium
     - The skew script takes launch minus capture arrival on every timed path between
       clk_dsp and each divided clock, both ways, both corners, flat.
     - clock insertion and skew script, also run once on a copy with planted skew
   * - R10
     - Dividers reset by the synchronized reset change one edge late, and free-running
       dividers stay X in a four-state simulation.
     - medium
     - The root synchronizer resets the dividers into the state one cycle before a common
       edge. The domains leave reset on a common edge N = 6 or 7 clk_dsp edges after
       ``rst_n`` is sampled high.
     - ``+test=divider`` (release at many offsets); four-state reset simulation
   * - R11
     - Port registers at 3.5 ns against neighbours balanced to 5.1 ns leave a report
       input 1.6 ns less than sign-off assumes.
     - medium
     - Every register of the three synchronous clocks is clocked between 4.4 and 5.1 ns
       at the slow corner.
     - clock insertion script (minimum, mean and maximum per clock and per interface)
   * - R12
     - Lane clock pins 1.2 to 2.0 mm from the root bring insertion to about 4 ns, and a
       clk_dsp cycle leaves about 4.4 ns of logic.
     - medium
     - Trunks on Metal5 and TopMetal1, with 1.0, 1.4 and 2.0 ns budgeted to the clock
       block, the top trunk and the lane.
     - clock trees of the placed lane and top; transfer setup slack
   * - R13
     - A core sized for 52% from synthesized area ends at 57 to 59% after the tree and
       repair.
     - medium
     - The core is sized from the expected routed area, and T is set against placed
       cells.
     - floorplan check in CI; utilization of the routed lane
   * - R14
     - In shift mode the divided clocks skip the divider while clk_dsp keeps its
       matching delay, and chain links between domains miss hold by up to 1.1 ns.
     - medium
     - The bypass muxes take the root after the balancing delay. Chains are ordered by
       clock domain with a lockup latch at each change, and ring flops have a chain of
       their own.
     - shift-mode hold at the fast corner, flat; scan shift simulation
   * - R15
     - A new arm accepted while the engine still waits for a window's reports lets port A
       overwrite the window, so reports are correlated with samples of the next window
       and de-rotated by the wrong phase, and a read can meet a write at one address.
     - high
     - An arm request stays pending until the engine has ended the update that uses the
       current window. The closed levels of all eight captures clear when a request is
       accepted.
     - ``+test=capture`` (arm while a window is held)
   * - R16
     - A loop that loses lock inside the window and regains it before the engine runs
       passes the lock check, and its row absorbs a false phase. A good window is thrown
       away if lock is lost after it closes.
     - high
     - Each loop keeps a lock-lost record over the window, aligned with the stored
       phases, and the engine holds the update of a row whose record is set.
     - ``+test=lock_lost``
   * - R17
     - A gap in ``in_valid`` could enter the delay line but be skipped by the captures,
       so the engine correlates a delayed tap with the wrong sample.
     - medium
     - A cycle with ``in_valid`` low enters the delay line and every capture as a zero
       sample and counts as one index, and ``in_frame`` is ignored in it.
     - ``+test=gaps``

Points left open by the review
------------------------------

The review left some points to the designers, and the specification settles them. A
window lacks ``x(n0-1)`` to ``x(n0-T+1)`` for its first T-1 correlations, and the engine
counts those terms as zero. Reports carry their window index and a last flag, and a
report taken while no window is closed is dropped and counted. The timing of scan capture
is not asked for by the requirements and is not constrained. At T = 3 the lane is wider
than the 710 um below which the output capture macro would no longer fit unrotated.

Findings from implementation
----------------------------

Ten cases were found by running the design or by reading its run records rather than
the plan. Each changed the design, its constraints, its flow or its bench, and the run
that covers it is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The lane's result register loaded on a common edge. Zero-delay simulation hands a
       divided-clock register the value launched by clk_dsp on the same edge, while the
       timed hardware takes the old one, so simulation showed 6 clk_sym cycles of
       latency where the hardware has 7.
     - high
     - The result register loads one clk_dsp edge after the common edge, and the swap
       report is delayed one edge before clk_upd takes it.
     - latency by simulation; ``+test=divider``, ``+test=swap``
   * - I2
     - With the three trees parting at the dividers, 5% on-chip variation on 2 ns of
       unshared insertion broke hold by 0.07 ns on the lanes' shadow-to-active tap
       transfers at the fast corner.
     - medium
     - A common delay of 2.2 ns between the root mux and the dividers, which every
       crossing shares.
     - flat timing at both corners; clock insertion and skew script
   * - I3
     - The lane and the top each gave the scan ports half the clk_dsp cycle outside, so
       the wire of up to 2 mm between a lane's scan pin and the top's south scan pins
       had no share; the top's flow read -0.07 ns at ``scan_out[5]``.
     - medium
     - The lane's scan ports have 70% of the cycle outside, as the broadcast has, and
       each chain starts and ends at the flops nearest its pins.
     - the top's flow and sign-off slack
   * - I4
     - In shift mode rst_n reaches every lane register through the lane's bypass mux,
       4.2 ns inside the lane, but the lanes' timing views are written in the
       functional mode and leave that out. Flat timing missed the reset bound by
       0.689 ns after a rebuild of the top.
     - medium
     - The top's shift-mode constraints give the path up to the lane pins the bound less
       4.6 ns.
     - flat timing, shift mode, slow corner
   * - I5
     - The top delivers each lane's clk_dsp pin later than its clk_upd and clk_sym pins,
       0.23 ns at the fast corner, which the lane's own hold repair did not see; the
       shadow-to-active transfers missed hold by 0.005 ns in flat timing.
     - medium
     - The lane's hold repair allows 0.15 ns more on transfers into clk_dsp.
     - flat timing, shift mode, fast corner
   * - I6
     - A lane's active-bank clock gate sits at the lane's clk_dsp root, 0.72 ns ahead of
       the lane's clk_sym registers, and its enable comes from the clk_sym reset
       synchronizer. With the lanes' clk_dsp and clk_sym pins clocked together, that
       crossing exceeds the 0.7 ns skew limit; it read 0.686 ns with the offset that the
       lane's views happened to give.
     - medium
     - The top delays each lane's clk_dsp pin 0.1 ns past its target. The crossing reads
       0.536 ns.
     - clock report, slow corner
   * - I7
     - After timing repair on global routes, a NAND2 of the serializer's data select
       drove 1.3 mm at a slew of 2.1 ns. Sign-off's extraction read that path 0.48 ns
       later than the flow's and missed setup by 0.344 ns.
     - medium
     - The top's repair on global routes keeps the smallest buffer out and holds slews to
       40% of the library's limit, as after the clock tree.
     - sign-off slack, slow corner
   * - I8
     - The lane's timing views were written from the placer's wire estimate, and the top
       was built and signed off against them. On the layout of release 1.0, paths across
       the lanes' edges read up to 0.46 ns apart between the views and flat timing on
       extracted wires (lane outputs into the east register), and clock pins up to
       0.1 ns apart.
     - medium
     - The views are written from the routed lane's own extraction, at maximum RC for
       the slow corner and minimum RC for the fast one, and the top is rebuilt on them.
       Its long nets then needed stronger repeaters and a capacitance margin.
     - lane-edge report and sign-off slack, closure run 2
   * - I9
     - Flat timing, the clock report and the clock-pair report read the nominal
       extraction at both corners, while sign-off and the insertion and skew targets
       take maximum RC at the slow corner. At maximum RC the crossing skew of release
       1.0 read 0.568 ns, not 0.536 ns.
     - medium
     - The project's timing scripts read each level's SPEF scaled to the corner's RC,
       as sign-off does.
     - flat timing, clock report and clock pairs, closure run 2
   * - I10
     - The lane's mutant 95 keeps the output capture closed, so the engine takes a
       window as closed once the input captures close, up to 24 clk_dsp edges before
       the last output is recorded. The sign-off bench never offered a report in that
       gap, and the mutant survived it.
     - low
     - The capture run offers reports up to the edge on which the last output first
       stands in the lane's output register and expects each to be dropped and counted.
     - ``+test=capture``; the lane's mutant check


Transmit mute (release 1.2)
---------------------------

The per-stream transmit mute was reviewed as a plan before it was made, as an ECO on the
routed top of release 1.1. The review worked concrete cases across ordinary operation,
limits and resets. Each finding changed the plan, and the interface specification
(Transmit mute, Captures, Channel reports) carries its fix. The bench runs named below
are those of the release 1.2 bench, which the ECO's patch makes from the released one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With UPDATE_EN set and every loop locked, a muted stream 0 leaves the captures
       with unmuted samples while the far receiver reports the errors of a silent antenna.
       Every update then drives row 0's taps towards the level limit and moves the terms
       of rows 1 to 3 that cancel antenna 0's leakage, and no lock-lost bit holds a row.
     - high
     - Each window keeps a mute record, set if a sample of the window left with a
       non-zero applied setting. An update on such a window holds every row. Software
       reads the record as ``MUTE`` bit 8.
     - ``+test=gaps``: taps held after a window with a muted stream and changed after the
       next clean one, the record at window indices 511 and 512
   * - M2
     - 0x0B was unmapped, so its decode fed ``answer_bad`` and ``answer_rdata``. Copying
       the changed registers' cones from a new synthesis leaves released decode gates
       without load, which the frozen placement check counts as removed cells.
     - medium
     - The new decode and read path are written in front of the released answer logic,
       which stays in use whole. What the change still leaves dead is swept, named under
       the frozen check's ``except`` with its reason and bounded by a goal on
       ``cells_removed``.
     - the ECO's sign-off, checks frozen and goals
   * - M3
     - The router moves neighbouring nets and clock trunks on an incremental run. A lane
       trunk moved by 0.12 ns would eat most of the crossing-skew and hold margins.
     - medium
     - Only the changed nets are routed, every other net held, and the ECO's wiring stays
       below Metal5. Via4 to TopMetal2 are frozen layers.
     - the ECO's frozen check; clock report and flat hold on the ECO'd layout
   * - M4
     - A write that reaches ``MUTE`` on the clk_sym edge on which ``out_frame`` rises has
       no stated outcome, and the bench cannot see the write's clk_upd edge from the
       ports, since the request passes a synchronizer.
     - medium
     - A boundary takes ``MUTE`` as held before its edge. The interface chapter states
       which boundaries of a ring frame may take either setting, and the bench follows
       both there.
     - ``+test=workload``, consecutive writes, seeds 1 to 5
   * - M5
     - The read-back shows the new ``MUTE`` one ring frame after the write, but the mute
       applies at the next ``out_frame``, which may be a long frame or a pause away.
     - medium
     - ``STATUS`` bit 15, mute pending, is high while ``MUTE`` differs from the applied
       setting.
     - ``+test=saturate`` and ``+test=ring``, the pending bit around each boundary
   * - M6
     - The ring node answers with the reset status until the domain reset has passed its
       clk_ring synchronizer, so no write can land in the first clk_upd cycle after
       ``rst_n``.
     - low
     - The case is the first ring frame whose byte 3 is not answered with the reset
       status, with the frame before it leaving ``MUTE`` at 0.
     - ``+test=reset_dsp``, reset release swept around the first two frames


Power respin (release 1.3)
--------------------------

The outline of the power respin was reviewed against the requirements, the specification,
the RTL and the bench before the measures were chosen (P1 to P6). The chosen measures
(Power measures of release 1.3) were then reviewed before their RTL, by a reviewer who had
only the requirements, the specification and the measures and worked concrete cases
through them (W1 to W4). The bench runs named below are those of the release 1.2 bench,
which is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Memory enables are access-only already and the lane gates its banks, level and
       result. About 1,570 of a lane's 2,592 flops load on every clk_dsp edge and carry
       the twelve multiplier trees, and the top's own 15.6 mW cannot make up the 15.4 mW
       asked at the top, so enables and gating alone cannot reach 10%.
     - high
     - The measures act on the lane's clk_dsp datapath: carry-save products into the
       tap-sum trees, three multipliers a tap with the tap sums held in the banks, and a
       per-stream history in place of the delay line. Each is estimated from the
       breakdown of release 1.2 and measured after placement.
     - the locked bench on RTL and netlists; the power record's breakdown before and
       after (Power respin)
   * - P2
     - Recovery in the flow removing the lane's hold cells on the clk_upd and clk_sym to
       clk_dsp pairs as overshoot brings the shadow-to-active transfer back to -0.005 ns
       flat hold, which neither level's sign-off sees. At the top, removing the setup and
       capacitance margins loses what covers sign-off's 12% more capacitance.
     - high
     - The flow runs no downsizing or buffer removal. Repair keeps its margins, and the
       hold cells on the allowance pairs are left alone.
     - flat timing of the rebuilt levels at maximum RC slow and minimum RC fast
   * - P3
     - The active-bank gate sits at the lane's clk_dsp root and takes its enable from the
       clk_sym reset synchronizer, at 0.684 ns of crossing skew against 0.7 ns. A longer
       clk_dsp insertion below the gate grows that skew one for one.
     - high
     - The clk_dsp gates take their reset term from a clk_dsp leaf register that is
       cleared by the lane's reset and set on the first edge after release.
     - the clock report at maximum RC, that crossing's figure before and after
   * - P4
     - Operand isolation on gap samples holds the previous sample in the multipliers, so
       a later output or a capture that reads the gap word through taps 1 and 2 differs
       from the model. In the workload every sample is valid, so nothing is saved.
     - medium
     - No operand isolation on gap samples and none at the rotator.
     - ``+test=gaps`` and ``+test=capture``
   * - P5
     - The workload has about 12,288 samples of steady traffic with the engine idle, and
       the bench drives random report data on every idle clk_upd cycle, so a measure that
       gates idle engine registers is credited with switching a quiet neighbour would
       not cause.
     - medium
     - The goals stand on sign-off's figure of the whole workload. The power record also
       gives each level's power over the steady traffic alone, from the same activity.
     - the power record's two columns
   * - P6
     - A mutant that holds a new clock-gate or memory enable at 1 leaves every port
       unchanged, so a random draw can fall on such mutants.
     - low
     - Sign-off's mutant bars stand. Each power-only survivor is shown by the
       internal-probe bench and listed.
     - the mutant check at both levels; ``make mutant-probe``
   * - W1
     - An inverted carry-save row of w bits plus one is its negative modulo 2^w, not
       modulo 2^33. With all-zero samples and T = 3 the real sum would be off by
       3 (2^29 + 2^30) a stream, and an output that must be 0 saturates.
     - high
     - Subtracted rows are zero-extended to 33 bits before they are inverted, and the
       constant row carries each multiplier's constant with the sign of its product.
       The row widths are derived from each multiplier's shape.
     - ``+test=gaps`` (zero samples under non-zero taps), ``+test=saturate`` (extreme
       samples and taps), every bench run bit-exact
   * - W2
     - A reset term taken from a register of the gate's clock passes one edge after the
       release. On clk_upd that edge would load ``tap_data`` into every shadow entry
       whatever ``tap_we`` says, and a first write after reset would reach every entry.
     - medium
     - Only the clk_dsp gates take the new term, and their extra edge reloads what the
       reset left (the shadow bank is zero until the first clk_upd edge after release,
       the valid flags are low). The shadow gates keep the synchronizer's term.
     - ``make mutant-probe``: history words and the active bank change only in their slot
       or on a swap; ``+test=reset_dsp``
   * - W3
     - The estimate table left out the 24 bits of the current word that load on every
       edge, the 432 bank flops and the growth of the remaining multipliers.
     - low
     - The table is corrected (about -6.9 mW a lane) and the saving is measured after
       placement.
     - the power record, estimate against measured saving
   * - W4
     - The interface chapter's latency row for the datapath goes stale, and a level
       register that loaded on every edge would take the next sample's partial sum at
       E+12 before the result register reads it at E+13.
     - low
     - The row reads E+4+s to E+7+s. The level register loads once per sample, at E+11,
       and holds across E+12.
     - ``make latency``; ``+test=workload``

200 MHz speed grade (release 1.4)
---------------------------------

The outline of the 200 MHz grade was reviewed against the requirements, the specification,
the clock-pair record, the constraints and the locked limits before any work (G1 to G5).
The grade then closed with constraints and flow settings alone (200 MHz speed grade, the
run record): no RTL change was needed, so no microarchitecture change went to a second
review, and the RTL, the bench and the model are release 1.3's for both grades.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The samples' input delay is the modulator's clock-to-output and wire, fixed at
       10.6 ns. Scaled to 45.1% of a 20 ns clk_sym it becomes 9.02 ns, and the block is
       given 1.58 ns that the neighbour does not give up (phase words 1.40, DAC samples
       1.76, reports 0.88 ns).
     - high
     - The grade keeps 10.6, 9.4 and 11.8 ns on clk_sym and 5.9 ns on clk_upd, as at
       170 MHz; only the percentage budgets move. The top's constraints write these four
       in ns, so one file serves both grades.
     - sign-off's sdc and port checks of ``prc_top_200``; the report ports' slack in the
       grade's clock-pair report
   * - G2
     - The shift-mode bound on ``rst_n`` and ``rst_ring_n`` falls from 11.764 to 10.0 ns
       over about 5,450 reset pins, whose flat shift setup slack was +1.08 to +1.45 ns at
       170 MHz, an arrival of 10.3 to 10.7 ns.
     - high
     - The bound is two clk_dsp periods and the lane's share 78.2% of one, rounded to
       0.1 ns (4.6 ns at 170 MHz, 3.9 at 200), both from the period. The grade's routed
       layouts met the 10.0 ns bound with the trees as built (flat shift setup in the
       grade's record), so no reset tree was buffered further.
     - ``make flat-timing GRADE=200`` in shift mode at both corners; sign-off of
       ``prc_top_200`` in shift mode
   * - G3
     - clk_upd to clk_sym is one clk_upd period: its window falls from 11.764 to 10.0 ns
       and its uncertainty from 0.706 to 0.600 ns, so +1.300 ns becomes about -0.36 ns
       over 320 endpoints.
     - medium
     - Seven pairs, the lane alone and the shift reset are judged at placement and after
       routing. Placement and repair at 5.0 ns closed the datapath pairs without RTL
       change; the pairs that missed after routing were the scan ports' (the grade's
       record), mended in the flow and in the lane's port split.
     - ``make clock-pairs GRADE=200`` at both corners and in both modes;
       ``make stage-pairs-lane-place`` and ``stage-pairs-top-place`` with GRADE=200
   * - G4
     - At 200 MHz release 1.3's lane takes about 33.7 mW against a goal of 35.3 mW,
       about 124 flops' worth; one more carry-save stage adds about 6.9 mW, and the lane's
       six chains have room for about 280 more flops.
     - high
     - No stage was added and no flop: the grade is release 1.3's RTL. Upsizing and
       buffers are the only added power.
     - the grade's power goals at both levels; ``make scan-shift-lane`` and
       ``scan-shift-top`` with GRADE=200, and the floorplan check's chain lengths
   * - G5
     - The 170 MHz lane routes at 52.995% of its core against the 53.0% its floorplan
       check allows; any shared RTL change re-synthesizes and re-closes that lane.
     - medium
     - The grade's changes are constraints and flow settings that the grade selects;
       RTL changes would sit behind the define ``PRC_GRADE_200``, which the grade's
       design file and synthesis set, but none was needed. The 170 MHz grade's
       synthesized netlists and GDS equal release 1.3's byte for byte.
     - ``make release13-identity`` (and ``release13-identity-fault``, which must fail)
       in release 1.4's run, replaced in release 1.5 by ``release14-identity`` (S4); the
       170 MHz sign-off in the release run

Spare cells (release 1.5)
-------------------------

The outline of the spare pool was reviewed against the requirements, the specification,
the flow scripts, the sign-off configurations and the sign-off command's notes before any
work (S1 to S5). The RTL, the bench, the model, the constraints and the limits are
release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A dont_touch spare flop stops the tree builder. A spare flop with its clock tied
       off fails the flow's constraint check as an unclocked register, and the scan
       stitch refuses it. Spares inserted after the stitch need a second stitch, which
       lengthens the chains while the shift benches read the first stitch's lengths.
     - high
     - The pool is inserted in the global-placement stage ahead of the one stitch. Each
       spare flop is clocked from the ungated net of its domain, reset with it, stitched
       like any flop and locked in place without dont_touch; combinational spares are
       dont_touch. The chains hold 455 flops in a lane and 411 or 412 at the top.
     - the floorplan and scan check's chain lengths and pool lines; ``make
       scan-shift-lane`` and ``scan-shift-top`` at both grades; the flow's constraint
       check at placement and after routing
   * - S2
     - A group is 174 um2 (180 with ``sg13g2_sdfrbpq_1``), not 150, so the pool alone puts
       the 170 MHz lane at 53.29%, over the 53.0% its floorplan check allows.
     - medium
     - Sizes come from the kit's cells: 181.4 um2 a group with the three ties that the
       fanout limit asks for, 192.3 um2 at the top. The 170 MHz lane recovered area
       first, mostly the hold cells of the shadow-to-active tap transfers, and routes at
       52.27% with 16 groups on a 4 x 4 grid.
     - the floorplan check's utilization with the pool counted; the spare maps'
       positions (``make handoff``)
   * - S3
     - Release 1.4's 170 MHz lane signs off at +0.093 ns of hold, under the 0.1 ns
       repair margin, and recovery that removes hold cells lowers it further.
     - medium
     - The hold repair margin stays 0.1 ns at both levels. The lane's allowance for the
       top's pin skew on clk_upd to clk_dsp falls from 0.2 to 0.1 ns at 170 MHz, which
       removed 572 hold cells. Every hold slack stays positive; the falls of more than
       10 ps are named with their paths in the run record (flat +0.037 ns and shift mode
       +0.020 ns at a lane's shadow-to-active transfer).
     - sign-off at the fast corner in both modes; ``make flat-timing`` at both grades
   * - S4
     - The release step compares the final GDS with release 1.3's, and the pool changes
       both levels' GDS, so the release run stops there.
     - medium
     - ``release14-identity`` compares both grades' synthesized netlists with release
       1.4's and no longer the GDS. The top is synthesized against the lane's timing
       budget, release 1.4's view, so the lane's new layout leaves the top's netlist as
       it was.
     - ``make release14-identity`` in the release run, and
       ``release14-identity-fault``, which must fail; from release 1.7, whose top RTL
       changed, they compare the lanes' netlists alone
   * - S5
     - A gather fix in metal alone needs antenna diodes that a metal change cannot add,
       and groups near the gather's outputs and the register file that holds a new bit.
     - high
     - Every top group holds two ``sg13g2_antennanp``, four more diodes stand beside the
       east output registers, four groups stand in the gather's placement region and one
       at the register file.
     - the spare map of the top; the offset-binary change of release 1.6, made with the
       gather groups' gates and one of their diodes, checked by sign-off's frozen table
       with ``keep`` including ``base_layers`` and by the stricter antenna deck on the
       whole GDS (``make eco-antenna`` at commit ``3cc2e13``, 0 markers)

Offset-binary output (release 1.6)
----------------------------------

The outline of the offset-binary change, made in metal alone on release 1.5's routed
170 MHz top, was reviewed against the requirements, the released RTL, the flow, the
records and the sign-off command's notes before any work (E1 to E4). Spare counts, the
slew of the net across the band, the antenna case with a diode, the clk_upd to clk_sym
timing and the frozen table's names were found sound.

From release 1.7 OFFSET is part of the RTL of both grades. The ECO's own checks named
below (``eco-*``) run at commit ``3cc2e13``, where the change is made in metal, and the
bench cases run in the project's bench at both grades.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The read-back ORed into the data pin of ``answer_rdata[2]``, an enable flop,
       answers a ring write of ``CTRL`` = 0x0006 with byte 11 = 0x04 one clk_upd edge
       later, where a write must answer 0x00. Equivalence with the patched RTL fails on
       that register, and the term carries ``access_addr`` from clk_ring without the
       synchronized request. The locked bench judges a write by its status alone and
       passes the wrong netlist.
     - high
     - The term is the decode of ``CTRL`` and OFFSET and ``access`` and not
       ``access_write``, joined ahead of the register's own hold (an ``a21oi`` and an
       inverter), so the hold and the zero answer stay as released.
     - sign-off's equiv and rtl checks on the ECO'd top and ``make eco-equivalence``;
       ``+test=ring``, whose CTRL writes with OFFSET set must answer 0x0000 in bytes
       10 and 11, and every write of the bench's register tasks; sign-off's
       crossings check (qualified by the request)
   * - E2
     - With OFFSET set, a ``rst_n`` pulse resets the east register to 0x0000, negative
       full scale in offset binary, and clears OFFSET, so the words stay there until
       software writes OFFSET again. The spare flop's reset is that of its nearest
       clk_upd register, and the spare map has no reset column.
     - medium
     - The patch moves the flop's RESET_B, found by query, to the OR of the two clk_upd
       resets, built from a ``nor2`` and an ``inv`` of the register file's group, so
       OFFSET clears only while both resets are asserted. The interface chapter states
       that the words are 0x0000 during a ``rst_n`` pulse.
     - ``+test=reset_dsp`` (``rst_n`` alone in traffic with OFFSET set, and writes at six
       points after the release), ``+test=reset_ring`` (``rst_ring_n`` alone six times,
       then both resets in four orders); ``make eco-xcheck``
   * - E3
     - A patch that also changes the interface chapter stops the ECO's patch step, which
       copies only ``rtl/``, ``model/`` and ``tb/``, and leaves the chapter saying that
       ``CTRL`` bit 2 reads 0.
     - low
     - The patches change ``rtl/``, ``model/`` and ``tb/`` only. The interface chapter,
       the specification and the integration notes describe OFFSET directly, as a field
       of the 170 MHz grade from release 1.6.
     - the patch step of the release run (its ``eco-synthesis`` step), and ``make test``,
       which applies both patches before the design and bench checks of the ECO's
       configuration
   * - E4
     - The integration notes had a fix lift dont_touch from a spare and its tie net, and
       the floorplan and scan check fails every combinational spare and tie net without
       it, so the used spares and the tie nets of ``regs0`` and the gather groups fail
       on the ECO'd database.
     - low
     - The patch step sets dont_touch again on every spare that it used, the flop aside
       as released, and on the tie nets. The check takes the ECO's list of used spares
       and holds each used spare to its wiring, and the spare map marks them with their
       use.
     - ``make eco-check-floorplan-final`` in the release run; the spare map's read-back
       in ``make handoff``; ``make spare-map-fault SPARE_MAP_FAULT=used`` and ``free``,
       which must fail

Tap fetch and the new tops (release 1.7)
----------------------------------------

These cases were found on release 1.6 and while the tops of release 1.7 were built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With ``rpt_valid`` held high, a ``TAP_SEL`` write is never served: the idle state
       takes an offered report ahead of a pending fetch, and every return to idle raises
       ``rpt_ready``, so a report is taken on every idle cycle and ``STATUS`` bit 13
       stays set while reports come, with or without a closed window.
     - high
     - Every return to idle raises ``rpt_ready`` only while no fetch is pending, and the
       idle state raises it once the fetch is served. A fetch now waits for the report
       in progress and at most one more.
     - the fetch cases at the end of ``+test=phase``, reports on every clk_upd cycle
       with no window and with a closed window, each with its stated bound; sign-off's fault
       ``tests/cases/fetch_behind_reports.patch``, the engine that takes reports first,
       which the bench must fail
   * - F2
     - The repair after the top's clock tree split the balanced clk_dsp net behind the
       balancing chain for fanout. Its buffer delayed the clk_dsp pins of lanes 1 and 2
       and the top's own clk_dsp tree by 0.1 ns at the slow corner, which gave flat
       hold -0.005 ns (shift mode -0.020 ns) at a lane's shadow-to-active transfer at
       170 MHz and put a serializer register 0.13 ns past the 5.1 ns insertion limit at
       200 MHz.
     - high
     - The clock tree stage holds every net from the root to each site's large buffer
       against later repair.
     - ``make flat-timing`` and ``make clock-report`` at both grades
   * - F3
     - At 200 MHz clk_sym's 20 ns divides the ring's 40 ns, so every ring frame of the
       bench meets clk_sym at one phase, and the OFFSET sweep, which must see the switch
       on both the second and the third clk_sym edge after byte 3, fails in the
       ``swap`` and ``lock_lost`` runs.
     - medium
     - In the 200 MHz grade the project's bench runs clk_ring 0.25% slow (40.1 ns,
       within sign-off's 1% of the stated period), so that the frames drift across
       every clk_sym phase.
     - the OFFSET sweep in ``+test=swap`` and ``+test=lock_lost`` at 200 MHz
