.. ===========================================================================
.. interface.rst  Ports, pin order, registers and ordering rules
.. ===========================================================================

====================================
Monowai-RCW interface
====================================

1 Ports
=======

The ring ports, ``ring_rst_n`` and scan chain 7 belong to ``ring_clk``, and
every other port belongs to ``clk``. Both resets are asserted asynchronously.
Every output but the constant AXI4 fields is driven from a register. The
valid and ready outputs of the two AXI4 masters and ``ring_o_valid`` are
also forced low while their domain's reset is asserted.

1.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

================  ====  =====  ===============================================
Port              Dir   Bits   Function
================  ====  =====  ===============================================
``clk``           in    1      core clock, 1.0 GHz
``rst_n``         in    1      core reset, asserted low, asynchronous
``ring_clk``      in    1      register ring clock, 100 MHz
``ring_rst_n``    in    1      ring reset, asserted low, asynchronous
``test_mode``     in    1      high in ``shift``, takes both resets from their
                               pins
``scan_en``       in    1      high in ``shift``, selects every scan input and
                               opens every clock gate
``scan_in``       in    8      chain inputs, chains 0 to 6 on ``clk``, 7 on
                               ``ring_clk``
``scan_out``      out   8      chain outputs
================  ====  =====  ===============================================

1.2 Reconstruction stream
-------------------------

The reconstruction stream is a valid and ready interface. Once ``rec_valid``
is high, it stays high and the beat stays unchanged until ``rec_ready``
takes it. The fields are defined in the specification, section 2.

=================  ====  =====  ==============================================
Port               Dir   Bits   Function
=================  ====  =====  ==============================================
``rec_valid``      in    1      beat valid
``rec_ready``      out   1      beat accepted at this edge when valid
``rec_pic_start``  in    1      first beat of a picture
``rec_tile``       in    1      tile column
``rec_ctu_x``      in    7      CTU column
``rec_ctu_y``      in    7      CTU row
``rec_comp``       in    2      component (Y, Cb, Cr)
``rec_blk_x``      in    4      block column in the CTU component
``rec_blk_y``      in    4      block row in the CTU component
``rec_row``        in    2      row in the block
``rec_data``       in    40     four 10-bit samples, leftmost in 9:0
=================  ====  =====  ==============================================

1.3 AXI4 write masters
----------------------

The reference master (``ref_axi_``) and the display master (``dsp_axi_``)
have the same ports, listed below without their prefix. Both are AXI4 write
masters with 128-bit data and 40-bit addresses. The constant fields are
driven by tie cells.

=============  ====  =====  ==================================================
Port           Dir   Bits   Function
=============  ====  =====  ==================================================
``awid``       out   4      always 0
``awaddr``     out   40     burst address, a multiple of 16
``awlen``      out   8      beats minus one, 0 to 15
``awsize``     out   3      always 4 (16 bytes)
``awburst``    out   2      always 1 (INCR)
``awlock``     out   1      always 0
``awcache``    out   4      always 0011
``awprot``     out   3      always 0
``awqos``      out   4      always 0
``awvalid``    out   1
``awready``    in    1
``wdata``      out   128
``wstrb``      out   16     all ones on the reference master
``wlast``      out   1
``wvalid``     out   1
``wready``     in    1
``bid``        in    4      expected 0
``bresp``      in    2
``bvalid``     in    1
``bready``     out   1      high whenever out of reset
=============  ====  =====  ==================================================

1.4 Completion and register ring
--------------------------------

The following table lists the remaining ports.

==================  ====  =====  =============================================
Port                Dir   Bits   Function
==================  ====  =====  =============================================
``pic_done``        out   1      one-cycle pulse per completed picture
``ring_i_data``     in    8      ring byte in
``ring_i_valid``    in    1      ring byte valid
``ring_i_frame``    in    1      first byte of a frame
``ring_o_data``     out   8      ring byte out
``ring_o_valid``    out   1
``ring_o_frame``    out   1
==================  ====  =====  =============================================

2 Pin order
===========

The pin order of both edges is given in the pin order tables, which the
floorplan reads.

.. include:: pin_order.rst

3 Registers
===========

Registers are 32 bits wide and are reached over the register ring
(specification, section 6.1). Bits not listed read as 0, and a write to a
read-only register is refused. Every address not listed is unmapped,
including the coefficient addresses of phases ``PHASES`` and above. The
registers are given in the following table.

===========  ================  ======  ==========  ==============================
Address      Name              Access  Reset       Fields
===========  ================  ======  ==========  ==============================
0x000        ``ID``            RO      0x52435701  31:0 0x52435701
0x001        ``COMMIT``        RW      0           bit 0, write 1 to commit,
                                                   reads 1 while a request is
                                                   pending
0x002        ``PICTURES``      RO      counters    15:0 pictures done, 31:16
                                                   commits taken
0x003        ``ERRORS``        RO      counters    0 ``ERR_ORDER``,
                                                   1 ``ERR_REF_RESP``,
                                                   2 ``ERR_DSP_RESP``,
                                                   3 ``ERR_REF_STRAY``,
                                                   4 ``ERR_DSP_STRAY``,
                                                   15:8 commits dropped,
                                                   23:16 CTU rows complete of
                                                   the oldest picture not yet
                                                   done, 0 after ``rst_n``
                                                   until a row completes
0x010        ``PIC_SIZE``      RW      none        12:0 width, 28:16 height
0x011        ``TILE_SPLIT``    RW      none        6:0 first CTU column of tile
                                                   column 1
0x012        ``REF_BASE``      RW      none        31:0 ``ref_base`` 31:0
0x013        ``REF_BASE``      RW      none        7:0 ``ref_base`` 39:32
0x014        ``H_RATIO``       RW      none        16:0 ``h_ratio``
0x015        ``V_RATIO``       RW      none        16:0 ``v_ratio``
0x016        ``OUT_SIZE``      RW      none        luma, 12:0 ``OW_0``,
                                                   28:16 ``OH_0``
0x017        ``OUT_SIZE``      RW      none        chroma, 12:0 ``OW_1``,
                                                   28:16 ``OH_1``
0x018        ``V_OFFSET``      RW      none        luma, 16:0
0x019        ``V_OFFSET``      RW      none        chroma, 16:0
0x01A        ``H_POS_T0``      RW      none        luma, 26:0
0x01B        ``H_POS_T0``      RW      none        chroma, 26:0
0x01C        ``H_POS_T1``      RW      none        luma, 26:0
0x01D        ``H_POS_T1``      RW      none        chroma, 26:0
0x01E        ``H_COL_T1``      RW      none        luma, 12:0
0x01F        ``H_COL_T1``      RW      none        chroma, 12:0
0x020        ``PLANE_BASE``    RW      none        Y, 31:0 base 31:0
0x021        ``PLANE_BASE``    RW      none        Y, 7:0 base 39:32
0x022        ``PLANE_BASE``    RW      none        Cb, 31:0 base 31:0
0x023        ``PLANE_BASE``    RW      none        Cb, 7:0 base 39:32
0x024        ``PLANE_BASE``    RW      none        Cr, 31:0 base 31:0
0x025        ``PLANE_BASE``    RW      none        Cr, 7:0 base 39:32
0x026        ``PLANE_STRIDE``  RW      none        Y, 15:0
0x027        ``PLANE_STRIDE``  RW      none        Cb, 15:0
0x028        ``PLANE_STRIDE``  RW      none        Cr, 15:0
0x040 + p    ``H_COEF``        RW      none        phase p, tap 0 in 7:0, tap 1
                                                   in 15:8, tap 2 in 23:16,
                                                   tap 3 in 31:24
0x060 + p    ``V_COEF``        RW      none        phase p, as ``H_COEF``
===========  ================  ======  ==========  ==============================

The registers from 0x010 up form the shadow set. They have no reset, so they
keep their values over both resets and hold no defined value until they
are written. With
one tile column (``tile_split`` at or above the number of CTU columns),
``H_POS_T1`` and ``H_COL_T1`` are ignored.

``PICTURES`` and ``ERRORS`` are a snapshot of the core's counters and sticky
bits (specification, section 6.3). The counters and sticky bits are 0 after
``rst_n`` and clear only on ``rst_n``, and the snapshot shows them cleared
within 1 us of ``rst_n`` falling. The counters wrap. A ``ring_rst_n``
alone sets the snapshot to 0 until it is next renewed, which takes at most
1 us, and leaves the counters in the core unchanged.

4 Ordering rules
================

Where two requests can meet on one address or resource, the outcome is
given in the following table.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
A block needs a line-context word      The block reads the word no earlier
that the previous block writes back    than the cycle after that write, so it
                                       sees the written columns.
A staging write and a drain read       The write goes first. The drain reads
reach one retile bank in one cycle     the bank in a later cycle, and the
                                       order of the drained data is unchanged.
Two display writes to one 16-byte      Their strobes are disjoint, and their
word from neighbouring CTUs or from    order is free.
the two tile columns
Both masters complete a CTU of the     Both counters of the row increment in
same CTU row in one cycle              that cycle, and the row completes once.
A ring write to a shadow register or   Refused. The register keeps its value
to ``COMMIT`` while a commit is        and the frame returns with its
pending                                acknowledge bit 0.
A commit while both active sets are    The request stays pending until the set
busy                                   of its parity is freed by the
                                       ``pic_done`` of the picture two before.
                                       The first beat of its picture waits.
A write response with nothing          Dropped, with ``ERR_REF_STRAY`` or
outstanding                            ``ERR_DSP_STRAY`` set.
A commit request raised before the    Acknowledged without a copy and counted
fifth ``clk`` edge after ``rst_n``     in commits dropped, even if the core
rises, or still pending on the ring    took it before the reset. A later
side from before the reset             request is taken.
A commit taken while ``ring_rst_n``    The whole shadow set is copied and
is asserted                            counted in commits taken.
A burst's AW and its W beats          The W beats can be offered before, with
                                       or after the AW, and neither waits for
                                       the other's ready.
Bursts of one master without a         At most 32 are issued. A further burst
response                               waits for a response.
=====================================  ========================================
