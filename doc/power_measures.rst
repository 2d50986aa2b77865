Power measures of release 1.3
=============================

Release 1.2 takes 34.6 mW in a lane and 154.2 mW in the whole block over the testbench's
workload run at the typical corner, by the sign-off command. Release 1.3 must take at most
31.1 mW in a lane and 138.8 mW in the block, with the function, the port-to-port latency,
timing, clocks, area, scan and test unchanged.

Where the lane's power goes
---------------------------

The lane's 2,592 flops take 18.2 mW, over half of its power, and about 1,570 of them are
ungated clk_dsp registers that load on every edge. A flop clocked on every edge takes
10.5 to 11.9 uW on average in the workload, most of it in its clock pin, where a flop
behind a gate that opens once in a frame takes about 0.3 uW. The top counts each lane's
own power four times and adds 15.6 mW of its own cells, so the block's target needs
about 3.8 mW from each lane unless the top's own cells save as well.

================================  =====  ===========  ==========================================
Register group                    Flops  Power (mW)   Loads
================================  =====  ===========  ==========================================
multipliers, 12 x (56 + 28)       1,008  11.02        every clk_dsp edge
input register and delay line     251    3.00         every clk_dsp edge
tap sum, 4 x 33                   132    1.39         every clk_dsp edge
accumulator, level and result     135    1.00         70 on every edge, the rest once a sample
pipeline tags                     15     0.15         every clk_dsp edge
tap select, 3 x 32                96     about 1.0    every clk_dsp edge
shadow and active banks           770    about 0.2    on a write, on a swap
================================  =====  ===========  ==========================================

The figures are sign-off's, from its instance table of release 1.2. The combinational
logic takes 11.9 mW, of which the twelve multiplier trees and their adders are the
largest part. The memory enables are access-only already, and gating the datapath on gap
samples would change later outputs, since a gap word enters the history as zero and
still feeds the taps behind it.

Measures
--------

The three measures act on the lane's clk_dsp datapath. The arithmetic stays exact: every
output equals the model's bit for bit, because all sums are formed modulo 2^33 and the
true sum of a sample fits in 33 bits, as before.

Carry-save products
~~~~~~~~~~~~~~~~~~~

Each multiplier keeps its Booth rows in carry-save form into the tap-sum compressor,
instead of a final adder and a product register. The rows of a Booth multiplier are
non-negative once its sign-correction constant C is taken out, so they compress exactly
into a sum and a carry row that need no sign extension. Their width is that of the
largest possible sum of the rows, 2^(M+1) (4^D - 1) / 3 for D digits and an M-bit
multiplicand: 30 bits for seven digits and a 16-bit multiplicand, 29 bits for six digits
and a 17-bit one. A row that is subtracted is zero-extended to 33 bits and then inverted,
so that the inverted row plus one is its negative modulo 2^33. The multipliers' constants,
with the sign of their product, and the +1 of each inverted row are added once as one
constant row of each tap-sum tree. The tap-sum trees grow to 13 rows each, and the
product stage goes, so the datapath is one clk_dsp stage shorter.

Three-multiplier complex product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the sample x = a + jb and the tap h = c + jd, each tap takes three products
instead of four:

    k1 = c (a + b),  k2 = a (d - c),  k3 = b (c + d)
    Re(x h) = k1 - k3,  Im(x h) = k1 + k2

The tap bank forms d - c and c + d (17 bits each) when the engine writes a shadow entry,
so each entry holds 50 bits, and the active bank copies them on a swap. The tap select
register grows from 32 to 50 bits a tap. The lane forms a + b (13 bits) once per sample
as it enters the history. Nine multipliers remain: k1 with Booth digits on a + b (seven
digits) and c as the multiplicand, and k2 and k3 with Booth digits on the 12-bit sample
and a 17-bit multiplicand. The real tree takes k1 and the inverted k3 of every tap, the
imaginary tree k1 and k2.

Per-stream history
~~~~~~~~~~~~~~~~~~

The delay line of nine words, which moves every word on every clk_dsp edge, becomes a
current-word register and two history words for each stream. A stream's history words
load only on the edge after its own slot, through one clock gate for each stream, and
the multipliers read them through a 4:1 multiplexer on the stream count. Each word
holds a, b and a + b (37 bits). The stream count gets a reset, so that no gate enable is
unknown after reset. As before, a gap word enters the history as zero.

Reset term of the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate in the lane stays open during reset, so that each gated register sees a
clock edge with its reset asserted. For the clk_dsp gates (active bank, level, result and
history) the open term is now taken from a register on the clk_dsp tree, reset by the
lane's domain reset and loaded with one on every edge, instead of the clk_sym reset
synchronizer. That removes the crossing from the synchronizer to the active-bank gate at
the clk_dsp root, which read 0.684 ns of skew against the limit of 0.7 ns, before the
lane's tree is rebuilt. The register is an ordinary leaf of the tree, so its own reset
path from the synchronizer has the skew of any other clk_dsp register.

The term register is set on the first clk_dsp edge after release, so these gates pass
that one edge with the reset already released. It reloads only values that the reset
left: the shadow bank is still zero, since its first write can come on the first clk_upd
edge after release, one clk_dsp edge later, and the current word, the valid flags and
the level's valid flag are still low. The shadow entries' gates on clk_upd keep the
synchronizer's term, because an extra clk_upd edge would load ``tap_data`` into every
entry whatever ``tap_we`` says.

Timing of the datapath
~~~~~~~~~~~~~~~~~~~~~~

=============================================  =========  ===============
Stage                                          Clock      Edge (clk_dsp)
=============================================  =========  ===============
lane input register                            clk_dsp    E+3+s
current word, history read, tap select         clk_dsp    E+4+s
multipliers, carry-save rows                   clk_dsp    E+5+s
tap sum                                        clk_dsp    E+6+s
accumulator                                    clk_dsp    E+7+s
saturated level, last stream                   clk_dsp    E+11
result register, last stream                   clk_dsp    E+13
=============================================  =========  ===============

The level register still loads once per sample, on the edge after the last stream's
accumulation, which is now E+11, and holds across E+12. The result register loads two
edges after it, still on E+13, so the port-to-port latency of 7 clk_sym cycles and every
edge from the result register on are unchanged.

Estimates
---------

The estimates take 10.6 uW for a flop loading on every edge, a quarter of that for one
loading on one edge in four, and the logic's share from the instance table, so they are
rough. They are judged after placement with the workload's activity.

=================================  ==============================================  ==========
Measure                            Change                                          Estimate
=================================  ==============================================  ==========
carry-save products                -336 product flops, +24 carry-save bits,        -3.6 mW
                                   -12 adders of 28 bits, +12 tree rows
three-multiplier product           -3 multipliers (about 177 flops and their       -2.4 mW
                                   trees), one more Booth row in k1 and one more
                                   bit in k2 and k3, +54 tap select flops,
                                   +432 bank flops that load on a write or swap
per-stream history                 -240 flops on every edge (input line and        -0.9 mW
                                   current word), +37 on every edge, +296 on one
                                   in four, +4:1 multiplexers
reset term of the gates            one flop                                        0
=================================  ==============================================  ==========

Together about -6.9 mW in a lane, a fifth of its power, and about -28 mW in the block
with its own cells unchanged. The measures remove about as much cell area as the larger
banks add, so the lane's outline of 794.4 by 1270.1 um should stay within one point of
52%, and the top's floorplan with it. That leaves about 6,500 um2 of cells before 53%, so
it is measured after placement. Scan grows to about 2,720 flops, about 454 in each of six
chains.
