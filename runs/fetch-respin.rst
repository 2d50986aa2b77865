Tap fetch respin (release 1.7)
==============================

Release 1.6 left a ``TAP_SEL`` fetch pending for as long as channel reports were offered
on every clk_upd cycle. In the idle state the update engine tested an offered report
before a pending fetch, and every return to idle raised ``rpt_ready`` again: after a
dropped report, a processed report, a fetch, the end of initialization and the swap.
With ``rpt_valid`` held high a report was taken on every idle cycle, so ``fetch_start``
never rose. The same held with a closed window, where the fetch waited for the whole
window and its update.

Fix
---

Every return to idle now raises ``rpt_ready`` only while no fetch is pending, and the idle
state raises it once the fetch has been served (``rtl/top/update_engine.sv``). A fetch
then waits for the report in progress, and for one more only when the write lands on the
edge on which the engine becomes idle. The change is in the RTL that both grades share,
so both tops were laid out again, and the offset-binary setting of release 1.6
(``eco/offset_rtl.patch``) went into the RTL with it. The 200 MHz grade thereby has
OFFSET too. The lane's RTL is untouched: both grades' lane netlists equal release 1.4's
and their GDS release 1.5's (``make release14-identity``, ``make release15-identity``).

Bench
-----

The locked bench writes ``CTRL`` with bit 2 set and reads it back, so with OFFSET in the
RTL every level and grade runs the project's bench: the locked bench and model with
``bench/offset.patch`` (release 1.6's bench patch) and ``bench/fetch.patch`` applied in
``build/bench``. Sign-off allows 12 runs, and a thirteenth run failed its design check,
so the fetch cases run at the end of ``+test=phase``. Reports are offered on every
clk_upd edge, the ``TAP_SEL`` write is aimed at chosen edges around the end of a report,
and the port is judged edge by edge: the fetch shows as the one stretch with
``rpt_ready`` low beyond a report's own, and the reports taken between the landing and
the end of the fetch are counted. ``STATUS``, ``TAP_I``, ``TAP_Q`` and ``DROPS`` are then
read over the ring and compared with the model. The bounds count clk_upd edges from the
clk_ring edge that takes byte 3; the write lands on edge 2 to 4 (Interface, Ring node).

==================  ===========  ======================  =============================
Case                Bound        Seen, 170 MHz           Reports taken after landing
==================  ===========  ======================  =============================
no window, 2 cases  edge 11      edges 9 and 10          at most 1
closed window, 5    edge 154     edges 9 to 153          at most 1
==================  ===========  ======================  =============================

The closed-window bound is 4 + 150: the report in progress may end on the landing edge,
one more is taken on the next and processed for 144 edges, and the fetch takes 4 more.
The cases aimed at the end of a report reach edge 151 to 153 of it. The sign-off
configurations of both tops list ``tests/cases/fetch_behind_reports.patch``, the old
engine, as a fault. Sign-off's fault run on the working build failed the bench on it as
it must, in the phase run alone::

    fail run/test=phase: BENCH FAIL 23 mismatches in phase, after: 28773.700 ns
    mismatch: no window: TAP_SEL 28 not fetched by clk_upd edge 11 after byte 3,
    4 reports taken from edge 5

The OFFSET cases had run at 170 MHz only. At 200 MHz clk_sym's 20 ns divides the ring's
40 ns, so every ring frame met clk_sym at one phase, and the OFFSET sweep, which must see
the switch on the second and on the third clk_sym edge after byte 3, failed the ``swap``
and ``lock_lost`` runs. The project's bench runs clk_ring at 40.1 ns in that grade,
within sign-off's 1% of the stated period, and the sweep then saw 7 and 9 switches on
the two edges in one run and 6 and 10 in the other (design review F3).

Layout
------

The first layouts of the new RTL failed the project's checks. At 170 MHz the flat hold at
lane 2's shadow-to-active transfer was -0.005 ns (-0.020 ns in shift mode), and at
200 MHz one serializer register was clocked 5.234 ns after the clk_dsp pin, past the
5.1 ns limit. Both came from one buffer: the repair after the top's clock tree had split
the balanced clk_dsp net behind the balancing chain for fanout, with a ``buf_4`` that
drove the chains of lanes 1 and 2 and of the top's own clk_dsp tree, about 0.1 ns late
at the slow corner. The clock tree stage now holds the nets that its balanced cells
drive (``flow/cts_top.tcl``, design review F2). Held with their input nets as well, the
nets left clk_ring's port net unrepaired, and sign-off's antenna check failed on it
(ratio 1132, at most 200), so the port nets ahead of the chains stay free.

=================================  ==================  ==================  ==================  ==================
Check                              first run, 170      final, 170          first run, 200      final, 200
=================================  ==================  ==================  ==================  ==================
clk_dsp at the lanes' pins (flow)  3.737 to 3.909 ns   3.736 to 3.778 ns   3.824 to 3.888 ns   3.694 to 3.742 ns
flat hold, fast corner             -0.005 ns           +0.050 ns           passed              +0.081 ns
flat clk_dsp insertion, maximum    passed              4.843 ns            5.234 ns            5.084 ns
=================================  ==================  ==================  ==================  ==================

The 200 MHz serializer register at 5.084 ns keeps 16 ps to the limit: its leaf of the
top's clk_dsp tree ends in two ``buf_4``, where the tree's other leaves use larger
cells. The 170 MHz flat setup of +0.039 ns is at a scan output (``scan_out[16]``); the
worst functional path is +0.254 ns flat.

Figures
-------

Before is release 1.6 at 170 MHz (the ECO'd top) and release 1.5 at 200 MHz; after is
the working build, whose GDS the release run repeated (Release run below).

==============================  =================  =================  =================  =================
Top                             170 MHz before     170 MHz after      200 MHz before     200 MHz after
==============================  =================  =================  =================  =================
setup, sign-off                 +0.128 ns          +0.162 ns          +0.158 ns          +0.163 ns
hold, sign-off                  +0.094 ns          +0.094 ns          +0.056 ns          +0.083 ns
setup, flat                     +0.081 ns          +0.039 ns          +0.057 ns          +0.057 ns
hold, flat                      +0.037 ns          +0.050 ns          +0.050 ns          +0.081 ns
hold, flat, shift mode          +0.020 ns          +0.037 ns          +0.039 ns          +0.083 ns
power, workload, typical        127.8 mW           127.8 mW           150.7 mW           151.2 mW
cell area                       336,778 um2        337,440 um2        345,168 um2        341,367 um2
synthesized cells               13,033             13,008             13,139             13,110
mutants caught                  28 of 30, 15/20    28 of 30, 15/20    28 of 30, 15/20    28 of 30, 15/20
==============================  =================  =================  =================  =================

The draw of mutants hits none of the changed lines. The seven survivors are those of
release 1.6 (18, 20, 93, 96, 99, 103 and 109), which the probes show (Mutants).

Release run
-----------

``make release`` on a clean clone of commit ``5cd3bae``, from an empty build folder with
sign-off 1.6d, ran from 19:53 to 21:21. Every step of both grades passed but the two top
sign-offs: the project's bench, both lanes to GDS (54 and 53 s), both tops to GDS (240
and 252 s) and the project's checks on them, the lanes' release sign-off (1,026 and
1,020 s), the identities with release 1.4's lane netlists and release 1.5's lane GDS,
the stricter antenna deck on both tops (0 markers) and the kit's extra DRC rules on both
tops (3,746 and 3,757 s). Each top's release sign-off passed 30 checks and failed the
record alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 3038, recorded as 3034 (within 0.02)

The record of the new tops had been renewed after that commit (``91208f3``), from the
working build. The run's four GDS equal the working build's byte for byte (170 MHz top
``d7b85717...``, 200 MHz top ``f209dd87...``, lanes release 1.5's). The clone was then
brought to commit ``2c692b1``, which changes only documents, the record and a comment of
the bench, and both tops' release sign-offs were run again on the same build.
Both gave SIGNOFF PASS under the release bars with 31 checks (the lock is N/A in a
clone), their faults and record included::

    PASS  faults       1 of 1 items passed, 401 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prc_top: 31 passed; not applicable: lock, frozen, rebuilt
    SIGNOFF PASS prc_top_200: 31 passed; not applicable: lock, frozen, rebuilt

The lanes' release sign-offs of the first run gave SIGNOFF PASS with 29 checks each.
``make handoff`` in the same clone wrote and read back the views of both grades (24
read-backs passed; every spare map reads 0 used). Coverage of the top is 99.9% of lines
and 99.4% of branches at 170 MHz (99.7% at 200 MHz), and 87,010 cells are placed over both
levels at 170 MHz (87,320 at 200 MHz).

Not checked
-----------

The bounds of the fetch cases are judged at 170 and 200 MHz on one seed each, in a
simulation without delays, where the write always lands on the third clk_upd edge after
byte 3, so the worst cases end one edge inside their bounds (edges 10 and 153). A fetch
of an index with t of T or more, which reads 0, is not tested: the locked model leaves
``TAP_I`` and ``TAP_Q`` as they were there. The model sets ``STATUS`` bit 11 only during
the swap and never bit 13, so the bench masks both in reads made while the engine is
busy, and bit 13 is judged by the fetch cases alone. Sign-off's mutant draw hits no line of the mend or of OFFSET;
the fault and the bench cases stand for them. The idle state's own raise of
``rpt_ready`` is never the one that takes effect, since every return to idle already
raises it when no fetch is pending, so no test can tell it apart.
