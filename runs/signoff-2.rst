Top level to sign-off
=====================

Second top run
--------------

With the lane's clock gates open in reset, the resets bounded in shift mode and the
top's repair aiming at +0.15 ns, the top was rebuilt (commits aab2536 and b77d6c0) and
run whole. It was stopped after 24 minutes, with 21 checks passed, gatesim among them
(24 of 24), and two failed::

    FAIL  slack        44 of 45 items passed
          fail setup/func/slow_1p08V_125C: -0.43524 ns (at least 0),
          u_serializer.stream_phase[0]$_DFF_PN0_/Q to u_serializer.serial_data[8]$_DFF_PN0_/D
    FAIL  clocks       18 of 19 items passed
          fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.742 ns (at most 1.5),
          u_control.u_ring.access_wdata[8]$_DFFE_PP_/CLK at 6.552, mean 4.81

The serializer's select drove nets of 130 to 200 fF through an ``a22oi_1`` and a
``nand2_2``, with slews of 1.2 to 1.7 ns. The flow had them at +0.065 ns on its nominal
estimate; sign-off's slow extraction, with 12% more capacitance, found 0.5 ns more on
such weakly driven millimetre nets. The ring node's registers sat 1.7 ns late in shift
mode: their site delay stood behind the ring mux, so in shift mode it came on top of the
2.2 ns root delay that the clk_ring pin does not see.

Three layouts were then built from the same placement in scratch copies of the project
(lanes copied unchanged, their GDS byte for byte the same) and judged with
``signoff run ... --only slack,clocks,electrical``:

==========================================================  ============  =========  ================
Change                                                      slack         clocks     electrical
==========================================================  ============  =========  ================
nets over 500 um buffered; ring chain ahead of its mux      -0.200 ns     pass       pass
as above, no ``buf_1`` or ``buf_2`` in that repair; margin  -0.015 ns     pass       2 slew pins over
0.3 ns                                                                               2.507 ns
no ``buf_1`` in that repair; margin 0.45 ns                 pass          pass       pass
==========================================================  ============  =========  ================

In the first, the long-net repair had strung ``buf_1`` cells along the engine's
output-level compare (``upd_level`` to ``over[0]``), 0.4 to 0.8 ns each. In the second,
the south scan input of chain 28, whose first flop sits at the west end, missed by
15 ps. The third was kept (commit 086a55a). Its build, made by ``make final-top THREADS=6``
from the files of that commit, is the layout that the next run judges.

Third top run
-------------

``signoff run signoff/prc_top.toml --record`` on that layout, with the lanes of the
second lane run. The checks that had reported when this record was written all passed::

    PASS  lock         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed, 3671 s
    PASS  mutants      2 of 2 items passed, 3938 s

IR drop, DRC, LVS and levels had not reported after 66 minutes, when the session ended
the run, so the top has no verdict from it. A second run of those checks alone
(``--only drc,lvs,ir``), started 30 minutes before, had not reported either.
