Tap count from the first placement
==================================

The lane was synthesized and placed at T = 3 and, from a copy of the same commit with
``TAPS`` set to 2, at T = 2, on the floorplan of the lane settings (784 x 1255 um core).
Counts are from the placement stage's cell report; synthesis counts for T = 4 come from a
synthesis run alone.

========  ===================  ======================  ============  ===========  ===============
T         Synthesized cells    Placed cells, all       of them       Flops        Placed
                                                       logic                      utilization
========  ===================  ======================  ============  ===========  ===============
2         14,915               16,076                  13,466        1,847        41%
3         19,808               21,408                  17,984        2,577        50.2%
4         about 24,100         not placed              \-            about 3,210  \-
========  ===================  ======================  ============  ===========  ===============

"Logic" leaves out the buffers, inverters and tie cells that placement and repair add.

T = 3 is kept. Its 17,984 placed logic cells are nearest the planned 18,000, which the plan
derived from about 19 um2 per synthesized cell before growth. Counted with the placer's
buffers and ties, T = 2 comes nearer (16,076 against 21,408), but at T = 2 the lane no
longer fits its own targets: its cells and macro need about 775,000 um2 of core at 52%,
which at 1.6:1 is 696 um wide, while the capture macro (685.5 um) and its 20 um keep-out
need 726 um. The specification's planned size of a lane is corrected to about 21,400
placed cells, and the lane core to 784 x 1255 um.

The placed lane at T = 3 has 2,559 flops, more than the plan's 2,300 and more than five
chains of 500 can hold. The first placement stitched five chains of 511 to 512 flops and
the floorplan check failed on the chain length. The lane now has six chains, of 426 to
427 flops, and the check passes.

At placement, clk_dsp setup slack at the slow corner is +0.68 ns (the multiplier's final
addition, ``g_tap[0].u_imag_real.product[27]``), clk_upd +1.37 ns, clk_sym +4.17 ns, with
ideal clocks. Hold, global routing and the shift mode were not run at this stage.
