.. ===========================================================================
.. specification.rst  Functional specification of the reconstruction writer
.. ===========================================================================

==========================================
Monowai-RCW reconstruction writer
==========================================

1 Design
========

Monowai-RCW takes the reconstructed pictures of one decoder of the SoC and
writes them to memory twice. The reference copy is compressed losslessly per
4x4 block and written into one fixed slot per CTU for later motion
compensation. The display copy is scaled down horizontally and vertically,
reduced to 8 bits and written as three raster planes for the display
pipeline. Each copy has its own AXI4 write master. A per-CTU-row scoreboard
pulses ``pic_done`` once both copies of a picture are in memory.

The block is hardened flat as one level, ``rcw``, on ASAP7. Its main figures
are listed in the following table.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Core clock ``clk``              1.0 GHz, setup at SS 0.63 V 100 C, hold at
                                SS, TT and FF
Ring clock ``ring_clk``         100 MHz, asynchronous to ``clk``
Modes                           ``func``, ``shift``
Input rate                      one beat (one row of a 4x4 block) per cycle
CTU time                        1,536 cycles (256 luma and 128 chroma blocks)
Picture size                    8 to 7,680 by 8 to 4,320 luma samples
Display size                    at most 1,920 luma samples wide
Tile columns                    one or two
Filter phases                   ``PHASES`` in ``rcw_pkg``, 8
Memories                        one 256x34 and eight 256x128 single-port SRAMs
Static IR drop                  at most 3% per rail, from the M9 supply pins
Vt mix at hand-off              SLVT at most 25% and RVT at least 35% of the
                                placed standard cells
==============================  ==============================================

Samples are 10-bit 4:2:0. Component 0 is luma (Y), 1 is Cb and 2 is Cr. In
the scaler settings, class 0 is luma and class 1 is chroma, which Cb and Cr
share. The width and height of a chroma plane are half those of luma.

2 Input stream
==============

2.1 Beats
---------

A picture arrives as whole CTUs of 64x64 luma and two 32x32 chroma blocks. A
CTU is 1,536 beats: the 256 luma 4x4 blocks in raster order, then the 64 Cb
blocks, then the 64 Cr blocks. Each block is four beats, top row first. A
beat is transferred when ``rec_valid`` and ``rec_ready`` are both high at a
rising edge of ``clk``. The fields of a beat are given in the following
table.

=================  =====  ====================================================
Port               Bits   Meaning
=================  =====  ====================================================
``rec_data``       40     four samples of one row, column 0 in bits 9:0
``rec_pic_start``  1      first beat of a picture
``rec_tile``       1      tile column of the CTU
``rec_ctu_x``      7      CTU column in the picture
``rec_ctu_y``      7      CTU row in the picture
``rec_comp``       2      component, 0 to 2
``rec_blk_x``      4      block column in the CTU component (0 to 15 luma,
                          0 to 7 chroma)
``rec_blk_y``      4      block row in the CTU component
``rec_row``        2      row in the block
=================  =====  ====================================================

2.2 Order
---------

The picture is ``ctu_cols = ceil(width / 64)`` CTUs wide and
``ctu_rows = ceil(height / 64)`` high. Tile column 0 holds CTU columns 0 to
``tile_split - 1`` and tile column 1 the rest. With ``tile_split`` equal to
``ctu_cols`` or more, the picture has one tile column. Each tile column sends
its CTUs in raster order within the tile column. The two tile columns
interleave in any order, one whole CTU at a time. Every beat of a picture
arrives before the first beat of the next picture.

The writer keeps the expected position of each tile column. ``rec_tile`` is
taken from the first beat of each CTU, and every beat is processed as the
next beat of that tile column. Any other sideband field that differs from the
expected value, a change of ``rec_tile`` inside a CTU, a CTU of a tile column
that has already sent all of its CTUs, and ``rec_pic_start`` on any beat but
the first of a picture or missing from that beat, set the sticky status bit
``ERR_ORDER``. The beat is still processed at the expected position. After a
CTU of a tile column that has already sent all of its CTUs, the writes and
``pic_done`` of the picture and the next are undefined until ``rst_n``.

The first beat of a picture is not accepted until a commit for that picture
has been taken (section 6.2), so ``rec_ready`` stays low with that beat
offered. After ``rst_n``, the writer accepts and discards beats, at most one
every two cycles because it looks at each beat before it takes it, until it
sees a beat with ``rec_pic_start`` high. That beat starts picture 0. A
discarded beat never sets ``ERR_ORDER``.

Samples of a CTU that lie outside the picture (right of ``width - 1`` or
below ``height - 1``) are stored in the reference copy as received. The
display copy ignores them.

3 Reference copy
================

3.1 Block coding
----------------

Each 4x4 block of samples ``s[r][c]`` (row r, column c) is coded on its own.
For every sample but ``s[0][0]`` the residual is ``s[r][c] - s[r][c-1]`` for
c > 0 and ``s[r][0] - s[r-1][0]`` for c = 0, taken in raster order (15
residuals). The width code ``w`` is the smallest number from 0 to 9 such that
every residual lies in ``[-2^(w-1), 2^(w-1) - 1]``, with w = 0 meaning that
every residual is 0. If no such w exists, the code is 10 and the block is
stored raw. A coded block is, from its first bit:

* ``s[0][0]``, 10 bits,
* the code, 4 bits,
* for w from 1 to 9, the 15 residuals, each the low w bits of its two's
  complement value, or for code 10 the 15 samples themselves, 10 bits each,
  in the same order.

A block therefore takes ``14 + 15 * w`` bits, from 14 to 164 (code 10 counts
as w = 10). Every field is written least significant bit first.

3.2 Packing and slot
--------------------

The coded blocks of one CTU are concatenated in arrival order into one bit
stream, and bit i of the stream is bit ``i mod 128`` of data word
``i / 128``. The last data word is padded with zeros. A CTU takes from 42 to
492 data words.

Each CTU has an 8 KiB slot at ``ref_base + (ctu_y * ctu_cols + ctu_x) *
8192``, where ``ref_base`` must be a multiple of 8 KiB. Data word n is
written at slot offset ``16 * (n + 1)``. After the last data word, the header
word is written at offset 0. Its bits 15:0 hold the number of data words,
bits 31:16 the number of bits in the stream and the other bits are 0.

3.3 Writes
----------

Every write of the reference master is an INCR burst of 1 to 16 beats of 16
bytes with every strobe set, and no burst crosses a 4 KiB boundary. The
header write is a single beat issued after the last data burst of its CTU.
The order of bursts within a CTU and between CTUs follows the input order.

4 Display copy
==============

4.1 Geometry
------------

For class c, the input plane is ``Wc`` by ``Hc`` samples (``width`` by
``height`` for luma, half of each for chroma) and the output plane is
``OWc`` by ``OHc`` (``OUT_SIZE``). A ratio or position is unsigned with 14
fraction bits. For a position ``p``, ``floor(p) = p >> 14`` and the phase is
the top ``log2(PHASES)`` bits of the fraction, ``(p >> (14 -
log2(PHASES))) mod PHASES``. Filter coefficients are signed 8-bit, and each
phase's four coefficients should sum to 64.

4.2 Horizontal scaler
---------------------

Tile column t of class c covers the input columns ``X_t`` to ``L_t``.
``X_0 = 0``, ``X_1 = tile_split * 64`` for luma and ``tile_split * 32`` for
chroma, and ``L_t`` is the last column of the tile column, or ``Wc - 1`` if
that is smaller. Tile column t produces the output columns ``K_t`` to
``K_{t+1} - 1``, with ``K_0 = 0``, ``K_1 = H_COL_T1`` and ``K_t = OWc`` for
the end of the last tile column. Output column k of tile column t lies at
``p_k = H_POS_Tt + (k - K_t) * h_ratio``. Its taps are

``tap_i = s[y][clamp(floor(p_k) - 1 + i, X_t, L_t)]``, i = 0 to 3,

and its value is ``h = clamp((sum_i hcoef[phase][i] * tap_i + 32) >> 6, 0,
1023)``, where ``>>`` is an arithmetic shift. Samples are replicated at every
picture and tile-column edge, and never taken across a tile-column boundary.

4.3 Vertical scaler
-------------------

Output line j of class c lies at ``q_j = V_OFFSET_c + j * v_ratio``, for j
from 0 to ``OHc - 1``. For every output column k, its taps are
``h[clamp(floor(q_j) - 1 + i, 0, Hc - 1)][k]``, i = 0 to 3, its value is
``v = clamp((sum_i vcoef[phase][i] * tap_i + 32) >> 6, 0, 1023)``, and the
stored byte is ``min((v + 2) >> 2, 255)``.

4.4 Planes and writes
---------------------

Byte (j, k) of plane n (Y, Cb, Cr) is at ``base_n + j * stride_n + k``. Bases
and strides must be multiples of 16 bytes. Every byte of the three output
planes is written exactly once per picture, and no byte outside them is
written. Each write is an INCR burst of 1 to 16 beats of 16 bytes that stays
within one output line and one 4 KiB page, with the strobes set for exactly
the bytes that it writes. Every beat of a display burst has at least one
strobe set, and a burst writes one contiguous run of bytes.

The writer produces one line segment for each output line of each CTU: the
output columns of that line that the CTU's own input columns produce
(section 8.1). A 16-byte word at the seam between two CTUs, or between the
two tile columns, is written twice with disjoint strobes, and the order of
the two writes is free.

5 Completion
============

Each master uses AXI ID 0, so its write responses return in order. The
reference copy of a CTU is complete when the response to its header write
has returned. The display copy of a CTU is complete when its last block has
passed the vertical scaler and every display burst issued before that, its
own and those of earlier CTUs, has its response, so a CTU that writes no
display data still waits for its input to pass the scalers. ``pic_done`` is
high for exactly one cycle after every CTU of the picture is complete in
both copies. Pictures complete in order, and the pulse of picture N comes
after its last write response and before any pulse of picture N+1. The
picture size in CTUs is taken from the picture's set when its first beat is
accepted.

``pic_done`` rises at least 8 cycles after the handshake of the picture's
last write response at the ports and at least 2 cycles after the previous
pulse, so two pulses are always separated by at least one low cycle. It
rises at most 40 + k cycles after the latest of the picture's last write
response, the last write response of any earlier picture and the previous
pulse, where k is the number of CTUs at the end of the picture, in input
order, that write no display data. The 40 cycles are 7 from a response to
the pulse and one for each of the at most 33 entries of the display
master's queue, bursts and CTU ends, that retire after it.

A response with BRESP other than OKAY, or with BID other than 0, sets the
sticky bit ``ERR_REF_RESP`` or ``ERR_DSP_RESP`` and still counts. A response
that arrives with no burst outstanding sets ``ERR_REF_STRAY`` or
``ERR_DSP_STRAY`` and is dropped. A stray response also sets ``ERR_REF_RESP``
or ``ERR_DSP_RESP`` when its BRESP or BID is wrong.

6 Configuration and status
==========================

6.1 Register ring
-----------------

The SoC's register ring is byte-serial on ``ring_clk``. A frame is seven
bytes on seven consecutive cycles, with ``ring_i_frame`` high on the first,
as listed in the following table.

====  ========================================================================
Byte  Content
====  ========================================================================
0     hop count
1     bit 7 write (1) or read (0), bit 6 acknowledge, bits 5:0 address 13:8
2     address 7:0
3..6  data, least significant byte first
====  ========================================================================

Every byte leaves on ``ring_o_*`` exactly two cycles after it arrives. The
node sends byte 0 on as the hop count minus one (modulo 256). A frame that
arrives with a hop count of 0 is addressed to this node. For a read, the node
replaces the data bytes with the register and sets the acknowledge bit. For a
write, it writes the register and sets the acknowledge bit. A write is
accepted or refused as byte 2 arrives, and takes effect at the ``ring_clk``
edge after byte 6 arrives, where a write of 1 to ``COMMIT`` raises the
request. A write that is
refused, and any access to an unmapped address, leaves the frame unchanged
apart from the hop count, so its acknowledge bit stays 0. Every other frame
passes unchanged apart from the hop count.

6.2 Commits
-----------

Software writes the picture's settings into the shadow registers and then
writes 1 to ``COMMIT``, which raises a commit request. While a request is
pending, writes to the shadow registers and to ``COMMIT`` are refused. The
core holds two active sets. Commit n (counted from 0 after ``rst_n``) goes
into set ``n mod 2``, and is taken once that set is free: the core copies the
whole shadow set in one cycle and acknowledges, which ends the request.
Picture n runs on set ``n mod 2``, and its first beat is held until commit n
has been taken. The set is free again after the picture's ``pic_done``.

6.3 Status
----------

The status registers on the ring side are a snapshot of the core's status,
renewed by a request and acknowledge handshake that repeats while
``ring_rst_n`` is high, whether or not ``rst_n`` is asserted. A snapshot is
at most 1 us old.

6.4 Registers
-------------

The registers, with their addresses, fields and reset values, are listed in
Monowai-RCW interface, section 3.

6.5 Programming rules
---------------------

* ``width`` and ``height`` are multiples of 8, ``h_ratio`` and ``v_ratio``
  lie from 16,384 (1.0) to 65,536 (4.0), and ``OW_0`` is at most 1,920 and
  ``OW_1`` at most 960.
* Every output position lies inside its tile column or plane:
  ``X_t * 2^14 <= p_k <= (L_t + 1) * 2^14 - 1`` and ``q_j <= Hc * 2^14 - 1``.
* ``H_POS_T1`` is at or right of ``X_1``, and output ``K_1 - 1`` lies left of
  ``X_1``, so that each tile column's first output is its own.
* ``ref_base`` is a multiple of 8 KiB, and plane bases and strides are
  multiples of 16.

7 Resets, clocks and modes
==========================

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously to their own clocks. ``rec_ready`` falls at the first ``clk``
edge with ``rst_n`` low, and the rest of the core enters reset one edge
later, so no beat is accepted by logic in reset. The AXI4 valid and ready
outputs and ``ring_o_valid`` fall as soon as their reset is asserted. A pulse
of ``rst_n`` or ``ring_rst_n`` of any length, with or without a clock edge
while it is low, has the full effect of a reset, as long as it meets the
minimum pulse width of the synchronizer flip-flops' asynchronous inputs.

Each domain leaves reset three edges of its own clock after its reset input
rises: two in the reset synchronizer and one in the core reset register.
``rec_ready`` can rise at the third edge, so the first beat is accepted at
the fourth edge at the earliest. The ring node acts on bytes that
arrive at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises and later,
and drops earlier ones, so the ring master waits three ``ring_clk`` cycles
before it sends a frame.

A ``rst_n`` alone aborts the pictures in flight and clears both active sets,
the scoreboard, the counters and the sticky bits, and the status snapshot
shows them cleared within 1 us. The shadow set is kept. The SoC must reset
each master's fabric port together with ``rst_n``. A commit request raised
before the fifth ``clk`` edge after ``rst_n`` rises, or still pending on the
ring side from before the reset, is acknowledged without a copy and counted
as dropped, even if the core took it before the reset, because it may have
been made for a picture that the reset aborted. A later request is taken.
Software reads ``PICTURES`` and ``ERRORS`` after a reset and
commits again.

A ``ring_rst_n`` alone clears the ring node, a pending commit request and the
status snapshot. The core keeps its active sets and the pictures in
progress. A commit that the core takes during a ring reset copies a whole,
consistent shadow set, since the shadow registers have no reset. After a
ring reset, software compares the commits-taken count with its own to learn
whether its last commit was taken.

In ``func`` both clocks run at their own rates. In ``shift``, ``test_mode``
and ``scan_en`` are high and both clocks run at 100 MHz.

8 Throughput
============

8.1 Pacing
----------

The reference copy takes every beat at full rate. The display copy paces
the input by blocks. Output column k is produced by the beat of the input
column ``clamp(floor(p_k) + 2, X_t, L_t)``, so outputs lag their input by two
samples, and output line j by the block row of input line
``clamp(floor(q_j) + 2, 0, Hc - 1)``. A beat of a line below the picture
(line ``Hc`` or more) produces no output columns (m = 0). For a block b in
input order, let ``n_b`` be 4 plus, for each of its four beats that produces
m > 4 output columns, ``ceil(m / 4) - 1``. Let ``v_b`` be the number of
output lines of its block row times ``max(1, ceil(m_b / 4))``, where ``m_b``
is the largest number of output columns of one of its beats, and 0 for a
block row without output lines. A block whose row has output lines but whose
beats produce no output columns therefore still takes ``v_b`` equal to its
number of output lines. For the last block of a CTU, ``v_b`` is at least 1.
With no back-pressure from memory, and with each picture's commit taken
before its first beat is offered, the first beats of consecutive blocks are
handed from the input stage to both copies at times ``T_b`` that follow

``E_b = max(T_b + n_b, E_{b-1}) + v_b`` and
``T_{b+1} = max(T_b + n_b, E_{b-1})``,

over the whole input stream, across block rows, components, CTUs, tile
columns and pictures. The recurrence runs on from the last block of a
picture to the first block of the next with no gap. Beats within a block are
accepted on consecutive cycles, except that a beat with m > 4 outputs is
followed by ``ceil(m / 4) - 1`` idle cycles.

The input stage holds up to three beats behind the registered ``rec_ready``.
With the back end offering a beat in every cycle, beat i of a picture is
accepted at the port at ``P_i = max(P_{i-1} + 1, F_{i-3} + 1)``, where
``F_i`` is the cycle at which beat i is handed on, so the port runs up to
three beats ahead of the scalers when they idle. A beat that finds the input
stage idle is handed on two cycles after the port accepts it
(``F_i = P_i + 2``).

The time of a CTU runs from the acceptance at the port of its first beat to
that of the first beat of the next CTU in input order. For the last CTU of
the stream it runs to one cycle after its last beat.

8.2 Edge costs
--------------

At ratios of 1.5 and above no beat produces more than four outputs and no
block row more than four lines, so every CTU takes 1,536 cycles. Below 1.5
the right edge of each tile column and the bottom edge of the picture can
exceed those numbers, and section 8.1 gives the exact cost. This is a known
limitation below ratio 1.5. Every 8K picture is scaled by at least 4 to fit
1,920 columns, so it is not affected.

At ratio 1.0 both ways and offset 0, every beat of a block at a tile
column's right edge produces six output columns. Such a block takes 8 cycles
of input and 8 of vertical work, and the block after it waits 4 more cycles,
so a block row that ends at a right edge costs 8 cycles more. The top block
row of the picture has two output lines, so its edge block takes 4 cycles of
vertical work, the next block does not wait, and the row costs 4 cycles
more. The wait after the last edge block of a CTU falls into the next CTU in
input order. A right-edge CTU in the middle of a picture 64 wide and 192
high has 32 block rows at 8 cycles each and passes on as much wait as it
receives, so it takes ``1,536 + 32 * 8 = 1,792`` cycles. A CTU at the top
right of a picture, after a CTU with no wait to pass on, is handed to the
scalers over ``1,536 + (4 + 15 * 8) + 2 * (4 + 7 * 8) - 4 = 1,776``
cycles. At the port, which can run up to three beats ahead of the scalers
(section 8.1), the CTU takes 1,773 cycles. The last block row of the
picture in each component has six output lines, so the bottom CTU row costs
more again.

As an example, a picture of 192 by 128 luma samples with ``tile_split`` 2,
whose CTUs arrive in the order (0, 0), (2, 0), (2, 1), (1, 0), (0, 1) and
(1, 1) as (``ctu_x``, ``ctu_y``), takes 1,536, 1,773, 1,852, 1,784, 1,603
and 1,848 cycles for its CTUs in input order.
