Locked bench
============

Release 1.7 ran its bench from a copy in the build folder: the testbench in ``tb/`` and
the reference model in ``model/`` with two patches applied, ``bench/offset.patch`` (the
OFFSET cases) and ``bench/fetch.patch`` (the tap-fetch cases). The lock check compares
``tb/`` and ``model/`` with their locked copies, so it passed while the bench that ran
was not the locked one. The locked copies now hold both sets of cases, and the project
runs them as they stand.

Change
------

``tb/`` and ``model/`` were made equal to the locked copies, which adds
``tb/prc_tb_offset.svh`` and ``tb/prc_tb_fetch.svh``. The design files of both levels
and grades and the power runs' file lists name ``tb/`` and ``model/`` again, and the copy
step (``make bench-src``, ``scripts/bench_copy.sh``) and both patches are gone. No RTL,
constraint, layout or sign-off configuration changed.

The locked files were compared with release 1.7's bench, made by applying both patches of
commit ``75ac20d`` to its ``tb/`` and ``model/``. Every testbench file is equal byte for
byte. The model differs in one place: a fetch of a ``TAP_SEL`` index with t of T or more
now loads 0 into ``TAP_I`` and ``TAP_Q``, as the Interface chapter (Registers) states,
where release 1.7's model kept the values of the previous fetch. No case of the bench
fetches such an index, so the change is not exercised.

Runs
----

``make test`` and ``make test GRADE=200`` in the working tree with the change of commit
``e64b20e``: LOCK PASS (3 of 3 items), design 14 of 14 and bench 17 of 17 items on
``prc_lane``, ``prc_top``, ``prc_lane_200`` and ``prc_top_200``, each bench in 325 to
339 s. The fetch cases of the 170 MHz top's phase run gave the same edges as in release
1.7: with no window the fetch by edges 10 and 9 after byte 3 (bound 11), with a closed
window by edges 9 to 153 (bound 154).

``.ci/run`` on a clean clone of commit ``ed93e19``, with an empty home folder and the
machine otherwise idle, passed in 1,525 s (25.4 minutes). The lock check is N/A there,
since no locked copy lies beside a clone. The four bench runs took 325 to 331 s, the
170 MHz top's mutant run 444 s and its coverage run 347 s: 28 of 30 mutants and 15 of 20
control mutants caught, the seven survivors of release 1.7 (18, 20, 93, 96, 99, 103 and
109); 99.9% of lines and 99.4% of branches.

Release run
~~~~~~~~~~~

``make release`` on a clean clone of commit ``ed93e19``, from an empty build folder with
sign-off 1.6d, ran from 00:45 to 02:26 (6,048 s) and passed every step of both grades
in one run:

==========================  ==========  ==========
Step                        170 MHz     200 MHz
==========================  ==========  ==========
lane to GDS                 38 s        40 s
top to GDS                  187 s       198 s
lane sign-off, release      901 s       775 s
top sign-off, release       3,454 s     3,476 s
kit's extra DRC rules, top  3,765 s     3,819 s
antenna deck, top           779 s       828 s
power tables                625 s       625 s
==========================  ==========  ==========

The project's checks (flat timing, clock report, clock pairs, lane edge, floorplans,
scan shift, four-state reset, latency, mutant probes, divider phase on RTL and netlists,
functional paths) and the identities with release 1.4's lane netlists and release 1.5's
lane GDS passed for both grades. Each sign-off gave SIGNOFF PASS under the release bars,
the lanes with 29 checks and the tops with 31 (lock N/A in a clone, frozen and rebuilt
N/A); the tops' fault run failed the old engine in the phase run, as it must::

    fail run/test=phase: BENCH FAIL 23 mismatches in phase, after: 28773.700 ns
    mismatch: no window: TAP_SEL 28 not fetched by clk_upd edge 11 after byte 3,
    4 reports taken from edge 5

The run's four GDS equal the working build's byte for byte (170 MHz top
``d7b85717...``, 200 MHz top ``f209dd87...``, lanes ``2dedd25d...`` and ``a56e5349...``,
release 1.5's), so the layouts are release 1.7's. Every figure of the closure summary
equals release 1.7's: sign-off setup and hold +0.401 and +0.086 ns (170 MHz lane), +0.162
and +0.094 ns (170 MHz top), +0.011 and +0.106 ns (200 MHz lane), +0.163 and +0.083 ns
(200 MHz top); flat setup +0.039 and +0.057 ns; power 28.0, 127.8, 33.1 and 151.2 mW;
mutants 28 of 30 at every level, control mutants 18 of 20 at the lanes and 15 of 20 at
the tops; coverage of the tops 99.9% of lines and 99.4% (170 MHz) and 99.7% (200 MHz) of
branches. ``make handoff`` in the same clone then wrote and read back the views of both
grades: 24 read-backs passed, every spare map 0 used.

Not checked
-----------

No case fetches an index with t of T or more, so neither the RTL's answer there nor the
model's corrected one is compared. The other items that the Tap fetch respin record
leaves unchecked stand as they were.
