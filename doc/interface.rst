Interface
=========

This chapter specifies what is seen at the ports of ``prc_top`` and ``prc_lane``, the
register map of the ring node, and the formats and arithmetic that a testbench needs to
predict every output bit. The reference model (``model/prc_model_pkg.sv``) implements
exactly the rules given here.

Numbers are two's complement unless stated. ``>>>`` is an arithmetic right shift, which
rounds towards minus infinity. ``sat(v, b)`` limits ``v`` to the symmetric range
``[-(2^(b-1)-1), 2^(b-1)-1]``. ``T`` is the number of taps per path, set in the design
package (``TAPS``) and fixed at 3.

Clocks and edges
----------------

clk_dsp edges are counted from a rising edge of clk_sym. clk_sym and clk_upd rise
together on every fourth clk_dsp edge, which is called a common edge. With ``E`` a common
edge, the clk_dsp cycles ``[E, E+1)`` to ``[E+3, E+4)`` are stream slots 0 to 3.

================  ==========  ===========================================================
Clock             Period      Notes
================  ==========  ===========================================================
``clk_dsp``       5.882 ns    port, root of the block
``clk_sym``       23.528 ns   clk_dsp divided by 4, rises on common edges
``clk_upd``       11.764 ns   clk_dsp divided by 2, rises on every second clk_dsp edge
``clk_ring``      40.0 ns     port, asynchronous to the others
``scan_clk``      50.0 ns     port, clocks every register in shift mode
================  ==========  ===========================================================

Top-level ports
---------------

==================  =====  =========  ===========================================================
Port                Dir    Clock      Function
==================  =====  =========  ===========================================================
``clk_dsp``         in                sample clock, 170 MHz
``clk_ring``        in                register ring clock, 25 MHz
``scan_clk``        in                scan shift clock
``rst_n``           in     async      datapath reset, low active, for clk_dsp, clk_sym, clk_upd
``rst_ring_n``      in     async      ring node reset, low active
``test_mode``       in     static     high in shift mode, low in functional mode
``scan_en``         in     scan_clk   scan shift enable
``scan_in[29:0]``   in     scan_clk   chain inputs (table below)
``scan_out[29:0]``  out    scan_clk   chain outputs
``in_i[47:0]``      in     clk_sym    in-phase samples, stream s in bits 12s+11 to 12s
``in_q[47:0]``      in     clk_sym    quadrature samples, same layout
``in_valid``        in     clk_sym    samples valid
``in_frame``        in     clk_sym    first sample of a frame, read only with ``in_valid``
``ph_word[47:0]``   in     clk_sym    phase word of antenna k in bits 12k+11 to 12k
``out_i[55:0]``     out    clk_sym    in-phase outputs, stream k in bits 14k+13 to 14k
``out_q[55:0]``     out    clk_sym    quadrature outputs, same layout
``out_valid``       out    clk_sym    outputs valid
``out_frame``       out    clk_sym    first output of a frame
``rpt_data[31:0]``  in     clk_upd    channel report word
``rpt_valid``       in     clk_upd    report word offered
``rpt_ready``       out    clk_upd    report word taken when both are high at a clk_upd edge
``ring_in[7:0]``    in     clk_ring   ring bytes from the previous node
``ring_out[7:0]``   out    clk_ring   ring bytes to the next node
``div_sync_w``      out    clk_dsp    divider phase for the west neighbour
``div_sync_e``      out    clk_dsp    divider phase for the east neighbour
``div_sync_n``      out    clk_dsp    divider phase for the north neighbour
==================  =====  =========  ===========================================================

The three ``div_sync_`` outputs are equal. Each is high in stream slot 3, that is in the
clk_dsp cycle that ends on a common edge, and low in the other slots and during reset.

Scan chains: ``scan_in[6k+j]`` and ``scan_out[6k+j]`` are chain ``j`` of lane ``k`` (k from
0 to 3, j from 0 to 5). Bits 24 to 28 are the top's own chains and bit 29 is the ring
node's chain.

Input samples
-------------

The input register samples the west ports on every clk_sym edge. A cycle with ``in_valid``
low enters the datapath and every capture as a zero sample of all four streams and counts
as one sample index, and ``in_frame`` is ignored in it. The filter history is therefore
indexed by clk_sym cycles, never by valid samples. A gap cycle's output leaves with
``out_valid`` and ``out_frame`` low and its words computed as for any other sample index
(filter, rotator, mute and OFFSET). Between the end of reset and the first valid output
the words are free.

Filter
------

Lane k computes output stream k. With the active taps ``h[k][s][t]`` (complex, 16 bits,
1.0 is 16384) and ``x[s](n)`` the complex input of stream s at sample index n (zero
before reset ends and in gap cycles)::

    acc(n)   = sum over s = 0..3, t = 0..T-1 of h[k][s][t] * x[s](n-t)      (exact)
    v(n)     = sat((acc(n) + 2048) >>> 12, 14)                              (I and Q apart)

The complex product is ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``. Identity taps
(``h[k][k][0] = 16384``, all others 0) give ``v = 4 x`` of the lane's own stream.

All 4T products of one output sample come from one tap bank. A swap that the engine has
armed takes effect with the first output sample of the next frame: the output whose
stream-0 input carries the frame strobe is the first one computed with the new bank. Tap
banks reset to zero.

Rotator
-------

Lane k rotates ``v(n)`` by its phase correction ``c(n)`` (12 bits, a full turn is 4096).
With ``p = c[11:2]`` (10 bits), the sine table is::

    C(p) = round(16383 * cos(2 pi p / 1024))
    S(p) = round(16383 * sin(2 pi p / 1024))

with ``round`` to the nearest integer, halves away from zero. Then::

    y_i = sat((v_i * C - v_q * S + 8192) >>> 14, 14)
    y_q = sat((v_i * S + v_q * C + 8192) >>> 14, 14)

``(y_i, y_q)`` of lane k is output stream k. Full-scale inputs saturate to ±8191 and never
wrap.

Phase-tracking loops
--------------------

Loop k follows ``ph_word`` of antenna k once every clk_sym cycle. Its state is the phase
``theta`` (20 bits, unsigned, the upper 12 are in phase-word units), the frequency ``f``
(20 bits, signed) and the lock count ``cnt`` (0 to 16). With ``ph`` the registered
phase word and the register fields ``KP``, ``KI`` and ``THR`` (register ``LOOP``)::

    e      = signed 12-bit value of (ph - theta[19:8]) mod 4096
    u      = e * 256                                   (20 bits)
    f'     = (f + (u >>> KI)) mod 2^20
    theta' = (theta + f + (u >>> KP)) mod 2^20
    cnt'   = |e| < THR ? min(cnt + 1, 16) : 0
    lock   = (cnt' == 16)
    c      = (-theta'[19:8]) mod 4096                   (phase correction to lane k)

All three reset to zero. ``lock`` is registered with ``theta'``.

Latency
-------

All four output streams leave on the same clk_sym edge, and every output depends only on
input samples taken on one clk_sym edge and earlier.

=========================================  ================  ===============
Stage                                      Clock             Edge (clk_dsp)
=========================================  ================  ===============
input register, west pins                  clk_sym           E
serializer, stream s                       clk_dsp           E+1+s
broadcast register                         clk_dsp           E+2+s
lane input register                        clk_dsp           E+3+s
tap select, multiply, tap sum, accumulate  clk_dsp           E+4+s to E+7+s
result register, last stream               clk_dsp           E+13
transfer, saturated, with sine and cosine  clk_sym           E+16
rotator products                           clk_sym           E+20
lane output register                       clk_sym           E+24
output register, east pins                 clk_sym           E+28
=========================================  ================  ===============

Port to port, a sample taken at the west pins on edge E leaves at the east pins on edge
E+28, which is 7 clk_sym cycles, for every stream and every T from 2 to 4. The result
register may load as late as E+15 at a deeper T, but never on the common edge E+12 or
E+16: a value that clk_sym takes must be held across that edge, because a zero-delay
simulation gives a divided-clock register the value launched by clk_dsp on the same
edge, where the timed hardware gives the old one. For the same reason the lane reports
a swap to clk_upd one clk_dsp edge after the common edge on which it takes effect. The phase
path:

=========================================  ================  ===============
Stage                                      Clock             Edge (clk_sym)
=========================================  ================  ===============
phase input register                       clk_sym           P
loop update (theta', f', cnt', lock)       clk_sym           P+1
correction register (``rot_phase``)        clk_sym           P+2
lane phase register                        clk_sym           P+3
sine and cosine register                   clk_sym           P+4
output register, east pins                 clk_sym           P+7
=========================================  ================  ===============

A phase word taken on edge P first changes the output that leaves on edge P+7, which is 7
clk_sym cycles. The correction applied to output n is ``c`` computed from the phase words
up to and including the one taken with input sample n.

Reset
-----

``rst_n`` resets the three synchronous domains. It is asserted asynchronously. On release
a two-stage synchronizer at the clock root lets the dividers run from the state one cycle
before a common edge, and a two-stage synchronizer on clk_sym releases the domain reset.
The domains leave reset on the common edge that lies N = 6 clk_dsp edges after the first
clk_dsp edge at which ``rst_n`` is sampled high (7 if that sample is metastable and
resolves low). During reset clk_sym and clk_upd are stopped low, ``out_valid``,
``out_frame``, ``rpt_ready`` and ``div_sync_`` are low and input samples are dropped.

Each lane retimes the domain reset by two clk_sym stages, so all lanes leave reset on the
same edge, two clk_sym cycles after the top.

The first input sample taken is the one at the second clk_sym edge after the domains leave
reset, the first edge at which the lanes have also left reset. Samples offered earlier
are dropped. The phase input register takes its first word on the first clk_sym edge after
the domains leave reset, one edge before the first input sample. The filter history and the captures start from zero at that sample. Outputs become
valid 7 clk_sym cycles after the first valid input sample, as in normal operation.

``rst_ring_n`` resets the ring node alone, through its own two-stage synchronizer on
clk_ring. The register file lives in clk_upd, so the running configuration stays in place.
While the ring node is in reset ``ring_out`` is 0x00. The handshake registers between the
ring node and the register file are reset by either reset, each synchronized into its own
domain. A ring frame whose header byte is taken from ``ring_in`` on the first or second
clk_ring edge after ``rst_ring_n`` rises (on the third too, if the synchronizer's first
stage resolves low) is dropped, and the next frame is served.

After ``rst_n`` the update engine clears both memories, writes identity master taps, loads
them into the shadow bank of every lane and arms a swap, then raises ``rpt_ready``. A report
offered in the first clk_upd cycle in which ``rpt_ready`` is high is taken.

In shift mode (``test_mode`` high) both domain resets come straight from ``rst_n`` and
``rst_ring_n``, every clock is ``scan_clk`` and the dividers are bypassed.

Ring node
---------

The ring carries one byte per clk_ring cycle. The idle byte is 0x00. A frame is twelve
bytes and starts with a byte whose bit 7 is set, received while no frame is in progress.

======  ==========  ==========================================================================
Byte    Name        Contents
======  ==========  ==========================================================================
0       header      bit 7 set, bits 6:4 hop count, bit 3 write, bit 2 answered, bits 1:0 zero
1       address     register address
2       wdata_hi    write data, bits 15:8
3       wdata_lo    write data, bits 7:0
4-8     gap         forwarded unchanged
9       status      written by the addressed node
10      rdata_hi    read data, bits 15:8, written by the addressed node
11      rdata_lo    read data, bits 7:0, written by the addressed node
======  ==========  ==========================================================================

Each byte leaves ``ring_out`` one clk_ring cycle after it arrives. A frame with a non-zero
hop count is forwarded with the hop count decreased by one. A frame with hop count zero is
for this node: it is forwarded with bit 2 of the header set, bytes 9 to 11 replaced, and
the access made in the register file. Frames with bit 2 already set are forwarded
unchanged, whatever their hop count.

The node crosses into clk_upd by a four-phase handshake. A request starts after byte 3,
only while the acknowledge is low. The access is made in clk_upd, and the answer is taken
back into clk_ring before byte 9 leaves.

A write answered with done reaches its register on the second to fourth clk_upd edge after
the clk_ring edge on which byte 3 of the frame is taken from ``ring_in``. The request
rises on that clk_ring edge, the register file's two-stage synchronizer passes it on the
second clk_upd edge after the first one that samples it, and the register is written on
the next clk_upd edge. The bound allows for a metastable first stage either way, and a
clk_upd edge at the same instant as that clk_ring edge counts as before it. It holds while
the skew between clk_ring and clk_upd at the synchronizer stays under one clk_upd period.
A frame answered late, or cut by a reset after byte 3, may write or not, so software reads
such a register back.

=====  ==============  =========================================================================
Bit    Status field    Meaning
=====  ==============  =========================================================================
7      done            the access was made, and for a read bytes 10 and 11 hold the data
6      reset           the datapath is in reset; no access was made
5      busy            the previous handshake had not ended; no access was made
4      bad address     no register at this address; writes are ignored and reads return 0
=====  ==============  =========================================================================

A status with done clear and no other bit means that the answer came too late for this
frame. A write may still have been made, so software reads it back. An access to an
unmapped address answers 0x90 (done and bad address). The reset status is given when the
datapath is in reset as byte 3 arrives, and busy when a request or acknowledge is still up
then. After ``rst_n`` the node answers with the reset status until the domain reset has
passed its clk_ring synchronizer (two stages): a frame whose byte 3 is taken on the first
or second clk_ring edge after the domains leave reset gets the reset status, one on the
third may get it, and a later one is served. Bytes 10 and 11 are 0x00 for a write and
whenever done is clear.

The node keeps track of frame boundaries through either reset alone, so a frame that a
reset interrupts, or whose header arrives while the node is in reset, leaves as 0x00 for
all its remaining bytes, and the next header is recognized. The frame tracker itself is
reset only while both resets are asserted, so ``rst_n`` and ``rst_ring_n`` must be
asserted together at power-up.

Registers
---------

All registers are 16 bits and sit in clk_upd. Writes to read-only registers are ignored,
and bits not listed read as 0.

========  ===========  ====  ========  =============================================================
Address   Name         Mode  Reset     Fields
========  ===========  ====  ========  =============================================================
0x00      ``ID``       RO    0x5052    constant
0x01      ``CTRL``     RW    0x0002    bit 0 ARM: capture request; bit 1 UPDATE_EN; bit 2 OFFSET
0x02      ``STATUS``   RO    \-        see below
0x03      ``STEP``     RW    0x0018    bits 3:0 MU, bits 7:4 SMOOTH
0x04      ``LEVEL``    RW    0x1F40    bits 12:0 output level limit
0x05      ``LOOP``     RW    0x4062    bits 3:0 KP, bits 7:4 KI, bits 15:8 THR
0x06      ``DROPS``    RO    0x0000    reports taken with no closed window, wraps
0x07      ``UPDATES``  RO    0x0000    windows whose update has ended, wraps
0x08      ``TAP_SEL``  RW    0x0000    bits 5:0 master tap index {k, s, t}; a write starts a fetch
0x09      ``TAP_I``    RO    0x0000    fetched master tap, in-phase
0x0A      ``TAP_Q``    RO    0x0000    fetched master tap, quadrature
0x0B      ``MUTE``     RW    0x0000    bits 3:0 stream k muted, bit 8 mute record (RO)
========  ===========  ====  ========  =============================================================

``STATUS`` bits: 3:0 lock of loops 0 to 3; 7:4 lock-lost record of the last closed
window, copied when it closes; 8 capture request pending, in ``CTRL`` or accepted and
waiting for its frame strobe; 9 window open (started, not yet closed in all captures); 10
window closed and held until the engine releases it; 11 engine busy: initializing, taking
a report, serving a fetch or updating, and ``rpt_ready`` is low while it is set; 12
initialization done; 13 tap fetch pending; 14 swap pending; 15 mute pending.

ARM reads back as 1 while the request is pending. Writing 1 sets it, writing 0 leaves it.
The request is accepted only when no window is held: a window is held from the
acceptance of its request until the engine has ended the update that uses it. On acceptance ARM clears, the closed
levels of all eight captures clear, and the next valid frame strobe at the input register
starts the window. If a ring write sets ARM in the cycle in which the engine accepts an
earlier request, the new request stays pending.

A ``TAP_SEL`` write starts a fetch of that master tap into ``TAP_I`` and ``TAP_Q``, which
the engine serves between reports. Once the write has landed, the engine ends the report
in progress, holds ``rpt_ready`` low and serves the fetch before it takes another report,
so reports offered on every clk_upd cycle delay a fetch by one report at most (two, if
the write lands on the edge on which the engine becomes idle). A write during an
initialization or an update is served when it ends, before ``rpt_ready`` rises. The fetch
itself takes four clk_upd cycles (Channel reports), after which ``STATUS`` bit 13 is clear
and ``TAP_I`` and ``TAP_Q`` hold the tap. A second write before the fetch ends replaces
the index. An index with t of T or more reads 0.

Transmit mute
-------------

A muted stream drives 0 on its 14 bits of ``out_i`` and ``out_q``. ``out_valid`` and
``out_frame`` are unchanged, and the lanes are not affected: their output captures
record the unmuted samples. Bits 3:0 of ``MUTE`` read back as written. ``rst_n`` clears
``MUTE``, the applied setting and the mute record, so no stream is muted after reset.
``rst_ring_n`` leaves them as they are.

The east output register keeps an applied setting, which changes only at a frame
boundary, on all four streams at once. A boundary is a clk_sym edge on which the output
register takes a sample with its frame flag set, so that ``out_frame`` is high after
it. On a boundary the applied setting takes the value that ``MUTE`` held just before
that edge, and the sample taken on it is already muted by the new setting. Every other
sample uses the applied setting as it stands. A write that reaches ``MUTE`` on the edge
of a boundary therefore applies at the next one. ``STATUS`` bit 15 is high while
``MUTE`` bits 3:0 differ from the applied setting.

A ring write answered with done reaches ``MUTE`` on the second to fourth clk_upd edge
after the clk_ring edge that takes byte 3 of its frame (Ring node). A boundary at or
before the second of these clk_upd edges keeps the old setting, a boundary after the
fourth takes the new one, and a boundary between them may take either. A frame answered
with the reset or busy status makes no access, so the first frame that can write
``MUTE`` after ``rst_n`` is the first whose byte 3 is not answered with the reset status
(Ring node).

``MUTE`` is written in clk_upd and read by the east output register in clk_sym as a timed
synchronous path. The applied setting returns to clk_upd for the pending bit in the same
way.

The mute was introduced in release 1.2. Software that also serves releases 1.0 and 1.1
must not rely on it there: address 0x0B is unmapped and ``STATUS`` bit 15 reads 0.

Output format
-------------

``CTRL`` bit 2 (OFFSET) sets the format of the eight output words. With OFFSET at 0 they
are two's complement. With OFFSET at 1 each 14-bit word of ``out_i`` and ``out_q`` leaves
with its bit 13 inverted, which gives the offset-binary code of the same value (the value
plus 8192). The inversion comes after the mute, so a muted stream drives 0x2000, the
zero-signal code of offset binary, on both words. ``out_valid``, ``out_frame``, the lanes,
their captures, the engine and the taps are not affected.

OFFSET is written in clk_upd and read by the east output register in clk_sym as a timed
synchronous path, with no frame alignment. The new format applies from the first
clk_sym edge after the clk_upd edge that writes OFFSET, on all eight words on the same
edge. A ring write of ``CTRL`` answered with done writes OFFSET on the second to fourth
clk_upd edge after the clk_ring edge that takes byte 3 of the frame (Ring node), and
clk_upd has two edges in each clk_sym cycle, so the new format first appears on the
second or third clk_sym edge after that clk_ring edge: the words that leave on the first
clk_sym edge after it, and on every earlier one, are in the old format, and those that
leave on the third and every later edge are in the new one. A clk_sym edge at the same
instant as that clk_ring edge counts as before it. For a frame answered late, or cut by a
reset after byte 3, an edge at or before the clk_ring edge that takes byte 3 keeps the
old format, and a later edge may give either until ``CTRL`` is read back.
A write of ``CTRL`` sets ARM, UPDATE_EN and OFFSET together, so software writes
UPDATE_EN as it wants it and ARM as 0 unless it requests a capture. The format must be
set before the transmitter is enabled.

OFFSET is cleared only while ``rst_n`` and ``rst_ring_n`` are both asserted, as the ring
node's frame tracker is, so the power-up reset clears it and either reset alone leaves
it set. Both count as clk_upd sees them after their synchronizers: OFFSET is cleared if
``rst_ring_n`` falls before the domains leave reset after ``rst_n`` (Reset) and ``rst_n``
falls before the second clk_upd edge after ``rst_ring_n`` rises (the third, if that
synchronizer's first stage resolves low); otherwise it is kept. While ``rst_n`` is
asserted the east output register holds 0x0000 in either format, which is negative full
scale in offset binary. Once the domains leave reset the words follow OFFSET again.
``CTRL`` reads OFFSET back in bit 2, and a write of ``CTRL`` is answered with 0x0000 in
bytes 10 and 11, as every write is.

OFFSET came with release 1.6 in the 170 MHz grade and with release 1.7 in the 200 MHz
grade. Earlier releases read ``CTRL`` bit 2 as 0 and drive two's complement, so software
detects the feature by writing 1 to bit 2 and reading it back.

Captures
--------

A window is 512 consecutive sample indices from the frame strobe that starts it. Each
of the four input captures stores, for its stream s and each index a from 0 to 511, the
word ``{c_s[11:4], x_i, x_q}``: the upper 8 bits of the phase correction that lane s
applies to that sample, then the sample. Each lane's output capture stores
``{y_i, y_q, 4'b0}`` for output indices a from 0 to 511 of the same frame. A capture
reports closed once its word 511 is written. The engine reads a window only when all
eight captures are closed, and the captures are written again only after the engine
releases the window, so a read never meets a write.

Each loop keeps a lock-lost record over the window: bit k is set if loop k was out of
lock at any sample index of the window, judged with the lock flag registered with the
correction that was applied to that sample.

Each window also keeps a mute record, which is cleared when the window starts, together
with the loops' running lock-lost record. ``STATUS`` bits 7:4 are not that record but the
copy made when the last window closed, which they keep while the next window is open,
unlike ``MUTE`` bit 8, which shows the running mute record. It is set once the output of any of the window's sample
indices 0 to 511 leaves the east pins with a non-zero applied setting, and it then holds
until the next window starts. Sample index a leaves the east pins 7 clk_sym cycles after
the west pins take it. Software reads the record as ``MUTE`` bit 8.

Channel reports
---------------

=========  =========  ==============================================================
Bits       Field      Meaning
=========  =========  ==============================================================
31:30      row        output stream k whose error is reported
29:21      index      sample index n within the window, 0 to 511
20         last       last report of the window; the update follows it
19:10      err_i      error, in-phase, 10 bits signed
9:0        err_q      error, quadrature, 10 bits signed
=========  =========  ==============================================================

``rpt_ready`` is high while the engine is initialized and idle and no tap fetch is
pending (Registers). A report taken while no
window is closed is dropped and counted in ``DROPS``. A report taken with a closed window
is processed as follows, with ``phi`` the upper byte of input capture k at index n and
``C``, ``S`` the rotator's table at ``p = 4 phi``::

    ed_i = (err_i * C + err_q * S + 512) >>> 10
    ed_q = (err_q * C - err_i * S + 512) >>> 10
    for s = 0..3, t = 0..T-1, with n - t >= 0 and x = x[s](n - t) from input capture s:
        g_i = ed_i * x_i + ed_q * x_q
        g_q = ed_q * x_i - ed_i * x_q
        acc[k][s][t] = sat32(acc[k][s][t] + (g >>> 6))        (I and Q apart)

``sat32`` limits to ±(2^31 - 1). After the report with ``last`` set, the engine reads all
four output captures and sets ``over[k]`` if any word of lane k has ``|y_i|`` or ``|y_q|``
greater than ``LEVEL``. Then, for every row k with UPDATE_EN set, lock-lost bit k
clear and the window's mute record clear, for every s and t::

    est'  = (est + ((acc - est) >>> SMOOTH)) mod 2^32
    d     = est' >>> MU
    h'    = sat(h - d - (over[k] ? h >>> 3 : 0), 16)       (I and Q apart)

and ``est`` and ``h`` take the new values. UPDATE_EN, MU, SMOOTH and LEVEL are taken on
the clk_upd edge that ends the last report's processing, the 144th after the edge that
takes the report, and hold for the whole update, so a ring write that lands later acts
on the next one. Rows that are held keep ``h`` and ``est``. A window with its
mute record set holds every row, since a silent antenna disturbs the errors that the far
receiver reports for all rows. The record is final once the window's last output has
left, more than 500 clk_upd cycles before the engine reaches its row updates.
Every accumulator is cleared. The engine then loads all master taps into the lanes' shadow
banks, arms a swap, waits until every lane reports it, releases the window, and counts the
update. Reports offered meanwhile wait, since ``rpt_ready`` is low.

The engine's timing, in clk_upd edges, is fixed but for the swap, which waits for the
next frame:

=============================================================  ==========================================
Event                                                          clk_upd edge
=============================================================  ==========================================
report taken with no closed window: dropped, idle again        u+1 after the edge u that takes it, so
                                                               back-to-back reports are taken every
                                                               second edge
report taken with a closed window, not the last: processed,    u+144; the next report can be taken on
idle again                                                     u+145
last report: processing ends, update settings taken            u+144
swap requested (``tap_swap`` toggles)                          u+1141 after the edge that takes the
                                                               last report
window released, ``UPDATES`` counts, engine idle               the second after the common edge on which
                                                               the last lane's swap takes effect
pending ARM accepted                                           the first on which ARM is pending and no
                                                               window is held, one after the later of
                                                               the write and the release
tap fetch: ``TAP_I``, ``TAP_Q`` loaded, ``STATUS`` bit 13       f+4 after the edge f on which the engine
clear, idle again                                              leaves idle for it
report counts against the closed window                        taken on the 16th edge or later after the
                                                               clk_sym edge on which the west pins take
                                                               sample index 511; one taken earlier is
                                                               dropped
=============================================================  ==========================================

On each return to idle ``rpt_ready`` rises on that edge unless a tap fetch is pending, in
which case the fetch comes first (Registers).

Lane ports
----------

All lane ports are on its south edge.

=====================  =====  =========  ==========================================================
Port                   Dir    Clock      Function
=====================  =====  =========  ==========================================================
``clk_dsp``            in                sample clock
``clk_sym``            in                symbol clock
``clk_upd``            in                update clock
``rst_n``              in     async      domain reset from the top, low active
``test_mode``          in     static     shift mode: reset retiming bypassed
``scan_en``            in     scan_clk   scan shift enable
``scan_in[5:0]``       in     scan_clk   chain inputs
``scan_out[5:0]``      out    scan_clk   chain outputs
``bc_data[23:0]``      in     clk_dsp    ``{x_i, x_q}`` of the stream in this slot
``bc_valid``           in     clk_dsp    sample valid
``bc_frame``           in     clk_dsp    frame strobe
``bc_cap``             in     clk_dsp    capture flag: first sample of a window
``bc_first``           in     clk_dsp    the word is stream 0
``rot_phase[11:0]``    in     clk_sym    phase correction ``c``
``tap_we``             in     clk_upd    shadow tap write
``tap_addr[3:0]``      in     clk_upd    ``{s, t}``
``tap_data[31:0]``     in     clk_upd    ``{h_i, h_q}``
``tap_swap``           in     clk_upd    toggles to arm a swap
``tap_swap_done``      out    clk_upd    equals ``tap_swap`` once the armed swap has taken effect
``cap_re``             in     clk_upd    output capture read
``cap_addr[8:0]``      in     clk_upd    read address
``cap_rdata[31:0]``    out    clk_upd    read data
``cap_clear``          in     clk_upd    held high to clear ``cap_closed`` for a new window
``cap_closed``         out    clk_upd    the window is complete
``out_i[13:0]``        out    clk_sym    rotated output, in-phase
``out_q[13:0]``        out    clk_sym    rotated output, quadrature
``out_valid``          out    clk_sym    output valid
``out_frame``          out    clk_sym    first output of a frame
=====================  =====  =========  ==========================================================

``bc_valid``, ``bc_frame`` and ``bc_cap`` are the same on the four words of one sample.
The lane takes stream s of the sample taken on common edge E at clk_dsp edge E+3+s and
updates ``out_`` at clk_sym edge E+24. ``rot_phase`` is taken at E+12 and applies to that
output. A read with ``cap_re`` and ``cap_addr`` taken at clk_upd edge u gives the word on
``cap_rdata`` after edge u+1. Writes to the shadow bank with ``t`` of T or more are ignored.
