Addax-MEP interface
===================

This manual gives what is seen at the ports and registers of ``addax_mep``.
The arithmetic behind the values is in the Addax-MEP specification.

Ports
-----

==================== ==== ===== ======= =============================================
port                 dir  width clock   function
==================== ==== ===== ======= =============================================
``clk``              in   1             core clock, 125 MHz
``rst_n``            in   1             core reset, active low
``axi_clk``          in   1             register clock, 62.5 MHz, asynchronous
``axi_rst_n``        in   1             register reset, active low
``st_valid``         in   1     clk     a stream word is present
``st_i``             in   12    clk     in-phase sample, Q1.11
``st_q``             in   12    clk     quadrature sample, Q1.11
``st_decision``      in   3     clk     slicer decision code
``st_seg_sync``      in   1     clk     first symbol of a segment
``st_field_sync``    in   1     clk     first symbol of a field sync segment
``st_field_odd``     in   1     clk     field parity, read with ``st_field_sync``
``chain_in_active``  in   1     clk     west copy is out of reset
``chain_in_valid``   in   1     clk     west beat present
``chain_in_data``    in   32    clk     west beat
``chain_in_first``   in   1     clk     west beat is the first of a record
``chain_in_last``    in   1     clk     west beat is the last of a record
``chain_in_ready``   out  1     clk     this copy takes the west beat
``chain_out_active`` out  1     clk     this copy is out of reset
``chain_out_valid``  out  1     clk     east beat present
``chain_out_data``   out  32    clk     east beat
``chain_out_first``  out  1     clk     east beat is the first of a record
``chain_out_last``   out  1     clk     east beat is the last of a record
``chain_out_ready``  in   1     clk     east copy takes the beat
``tb_pps_in``        in   1     clk     pulse per second from the west
``tb_pps_out``       out  1     clk     pulse per second to the east, one cycle later
``s_axi_*``          both       axi_clk AXI4-Lite slave, 14-bit address, 32-bit data
``scan_en``          in   1             scan shift enable
``test_mode``        in   1             test mode, bypasses the reset synchronizers
``scan_in``          in   8             scan chain inputs
``scan_out``         out  8             scan chain outputs
==================== ==== ===== ======= =============================================

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[13:0]``, ``s_axi_awprot[2:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[13:0]``, ``s_axi_arprot[2:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and
``s_axi_rresp[1:0]``.

Registers
---------

Registers are 32 bits wide at word addresses. Byte strobes and the protection
bits are ignored: a write sets the whole register. A read of an unmapped
address returns 0 and a write to it is ignored, both with OKAY.

======= =================== ====== =========== ===========================================================================================
address name                type   reset       contents
======= =================== ====== =========== ===========================================================================================
0x0000  ``ID``              RO     0x4D455031  block identifier
0x0004  ``CONFIG``          RO                 7:0 ``LANES``, 15:8 passes ``P``, 23:16 ``K``
0x0008  ``SLOT``            RW     0           3:0 the copy's slot number, carried in its records
0x000C  ``LAG_WINDOW``      RW     0x01FF_0000 8:0 ``LAG_LO``, 24:16 ``LAG_HI``
0x0010  ``THRESHOLD_LO``    RW     0           power threshold, bits 31:0
0x0014  ``THRESHOLD_HI``    RW     0           power threshold, bits 63:32
0x0018  ``TRACK_GATE``      RW     16          13:0 pairing gate in sixteenths of a symbol
0x001C  ``SECONDS_NEXT``    RW     0           seconds taken at the next pulse after a write
0x0020  ``STATUS``          RO/W1C 0           0 overrun (sticky, write 1 to clear), 1 time valid, 2 seconds load pending
0x0024  ``FIELD_COUNT``     RO     0           history field counter
0x0028  ``DROPPED_FIELDS``  RO     0           field syncs ignored because both banks were owned
0x002C  ``DROPPED_RECORDS`` RO     0           records dropped at a full record buffer
0x0030  ``SECONDS``         RO     0           seconds count now
0x0034  ``SEGMENT_CYCLES``  RO     0           15:0 cycles from the first to the last accumulate of the last correlated segment, inclusive
0x2000  ``HISTORY``         RO                 1,024 entries of 8 bytes, low word first
======= =================== ====== =========== ===========================================================================================

A read of an entry's low word (``0x2000 + 8 e``) latches all 64 bits of
entry ``e``. A read of a high word (``0x2000 + 8 e + 4``) returns the high half
of the latch, whatever entry the latch holds, so software reads the low word
first and the high word next. An entry is never read torn.

Register access
---------------

The slave takes one transfer at a time. A write is accepted only when AWVALID
and WVALID are both high, and AWREADY and WREADY then rise together for one
cycle, one ``axi_clk`` cycle after the valids. ARREADY behaves alike. When a
write and a read are both valid in one cycle, the write goes first. Every
access crosses into the ``clk`` domain through a four-phase handshake, so a
register read or write takes about ten ``axi_clk`` cycles from the address to
the response. A history read waits behind any tracker write to the same bank.

``LAG_WINDOW``, ``THRESHOLD_LO`` and ``THRESHOLD_HI`` are taken when a closed
field passes to the pursuit, so a write takes effect from the next field.
``TRACK_GATE`` is read for every echo. ``SLOT`` is read when a record is
formatted.

A write to a read-only register is answered with OKAY and changes
nothing.

Counters (``DROPPED_FIELDS``, ``DROPPED_RECORDS``) wrap at 32 bits. An overrun
that arrives in the same cycle as a write that clears ``STATUS`` bit 0 leaves
the bit set.

Requests that meet
------------------

=================================== ============================================================
resource                            outcome
=================================== ============================================================
ring bank, capture write and reads  the window feed (port A) and the data-segment reference
                                    (port B) never wait; a capture write takes the free port of
                                    its bank and waits at most one cycle in a two-entry buffer
profile bank                        owned by one field's drains, then by the pursuit; a bank is
                                    never shared, and a field sync that finds both banks owned
                                    is ignored and counted
history bank, tracker and AXI read  the tracker's write goes first, the read waits a cycle
history entry read while written    the low-word read latches all 64 bits, so an entry is never
                                    torn; ``FIELD_COUNT`` tells whether a sweep crossed an update
chain merge, west and local record  whole records alternate when both wait; a record is never split
``SECONDS_NEXT`` write and a pulse  a write in the cycle whose edge samples the pulse applies to
                                    the next pulse
``STATUS`` clear and an overrun     the overrun wins
AXI write and read in one cycle     the write goes first
=================================== ============================================================

Resets
------

=============== ========================================================================
reset           behaviour
=============== ========================================================================
``rst_n``       clears the ``clk`` domain. ``chain_in_ready``, ``chain_out_active`` and
                ``chain_out_valid`` fall on the third ``clk`` edge after ``rst_n`` falls
                and rise again on the fifth edge after it rises. ``tb_pps_out`` keeps
                passing the pulse. The slave holds AWREADY, WREADY and ARREADY low and
                answers a transfer it had accepted with SLVERR. Records in progress are lost.
``axi_rst_n``   clears the ``axi_clk`` domain and, through a synchronizer, the core's end of
                the register handshake. Register contents and the data path are kept. A
                register write already taken by the core completes whole. A transfer cut
                by this reset gets no response.
=============== ========================================================================

Each reset must be held low for at least 8 ``axi_clk`` periods (128 ns) while
both clocks run. An access may start in the first ``axi_clk`` cycle after a
reset ends. It is held off until both ends of the handshake are out of reset
and then completes normally.
