Addax-MEP interface
===================

``addax_mep`` takes the demodulator's symbol stream on its south edge. On its
west and east edges it passes the records of the copies to its west through
to the east, merges its own records into them and passes the pulse per
second on. On its north edge an AXI4-Lite slave gives access to the
registers and the echo history. Every port except the AXI4-Lite slave is
synchronous to ``clk``. The arithmetic behind the values is in the Addax-MEP
specification, and the placement of the pins in the Addax-MEP integration
notes.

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
``st_decision``      in   3     clk     slicer decision code ``d``, level ``2 d - 7``
``st_seg_sync``      in   1     clk     first symbol of a segment
``st_field_sync``    in   1     clk     with ``st_seg_sync``, first symbol of a field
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
``s_axi_rresp[1:0]``. In function ``scan_en`` and ``test_mode`` are held
at 0.

Stream
------

A stream word is taken at every rising edge of ``clk`` at which ``st_valid``
is high, in consecutive cycles too. The other stream inputs are read only
with ``st_valid`` and may change freely between words. Capture writes every
word into the ring and never loses one at any rate, because a ring write
waits at most one cycle for a free port of its bank.

Words are numbered in capture order from the end of a core reset. A word with
``st_seg_sync`` high starts a segment. A word with ``st_seg_sync`` and
``st_field_sync`` both high starts a field, and its segment is the field's
field sync segment (``m`` = 0). ``st_field_odd`` is read from that word alone
and gives the field's parity. A segment is correlated over the 832 symbols
that start at its own sync word, wherever the next sync word falls. A field
lasts until the next field sync word that is accepted. It is then closed,
and it passes to the pursuit after its last correlation.

The correlation is scheduled for the nominal rate of one word in 11.6 cycles
(10.762 MHz). A stream that stays faster falls behind and overruns, as the
Addax-MEP specification, section Correlation and scheduling, defines. An
overrun sets ``STATUS`` bit 0 and the overrun flag of the field's records and
history entries, and the correlation goes on. At 57 lanes the bench sees no
overrun at one word in nine cycles (bench run ``full_scale``) and an overrun
at one word in three cycles (bench run ``overrun``).

Sync words that arrive out of the nominal pattern have these outcomes. ``K``
is the segment step of ``CONFIG`` (1 at 57 lanes).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - stream event
     - outcome
   * - ``st_field_sync`` high without ``st_seg_sync``
     - The word is an ordinary data word and starts nothing.
   * - segment sync before the first field sync after a core reset
     - No segment is correlated until the first field starts.
   * - first field sync within the first 43 words after a core reset
     - The first pass of a segment reads the 43 symbols before it, which
       capture has not written since the reset, so the field's profile is
       undefined. The first field sync word must follow at least 43 words.
   * - segment sync missing
     - The symbols that it would have started belong to no segment of their
       own. The later segments of the field take an index ``m`` one lower,
       which changes the choice of segments only where ``K`` > 1. Any number
       of segment syncs may be missing: the words still count towards the
       field period (field sync missing).
   * - segment sync early or late
     - Each segment is still correlated over the 832 symbols from its own
       sync word, so neighbouring segments overlap or leave symbols out.
   * - segment syncs faster than the correlation follows
     - A segment stays in the queue of four until its last pass ends, so up
       to three wait behind the one that is correlated. A segment that finds
       the queue full is not correlated and counts as an overrun. A field
       left without a correlated segment gives no records and takes no
       field number. The field after it pairs none of its echoes.
   * - field sync late
     - Segments with ``m + K`` above 313 are not correlated. The field
       closes at the late field sync.
   * - field sync missing
     - The current field runs on into the next. Its segments past ``m`` =
       313 - ``K`` are not correlated, and it closes at the following field
       sync, so the field without its sync gives no records. A field
       follows its predecessor only when its own field sync word comes at
       most 391,040 words (470 segment lengths) after the predecessor's,
       counting every word whether or not it carries a sync (Addax-MEP
       specification, section Tracker), so the field after the missing
       sync pairs none of its echoes, also when the segment syncs of the
       field period went missing with it.
   * - field sync early
     - The current field closes with the segments that it has. The new field
       starts if the other profile bank is free.
   * - field sync while both profile banks are owned
     - The field sync is ignored and counted in ``DROPPED_FIELDS``. The open
       field stays open, takes no further segment and closes at the next
       accepted field sync. The next accepted field starts every track afresh,
       so none of its echoes is paired.

Timebase
--------

``tb_pps_in`` carries the chip's GPS pulse per second. It must be
synchronous to ``clk`` and high for one cycle a second. Every rising edge of
``clk`` at which it is high counts as a pulse. It passes to ``tb_pps_out``
through one register that has no reset, so ``tb_pps_out`` repeats it one
``clk`` cycle later, also while the core is in reset.

Each copy stamps its fields with a seconds count and a cycle count. The
cycle count follows the timestamp counter of the Trigger & Timing Module
specification (section 3.3.6), which restarts at 0 on the counter-reset pulse
derived from the GPS pulse per second (section 3.3.3). Here it counts
``clk`` cycles, and it holds at its maximum instead of rolling over when no
pulse comes.

=============== ===== ===== ======================================================
quantity        width reset at a pulse, and otherwise
=============== ===== ===== ======================================================
cycle count     27    0     restarts at 0, otherwise counts ``clk`` cycles and holds
                            at 134,217,727 (2\ :sup:`27` - 1)
seconds         32    0     takes ``SECONDS_NEXT`` if a load is pending, otherwise
                            steps by one and wraps at 2\ :sup:`32`
time valid      1     0     set by a pulse that takes a pending load, cleared only
                            by ``rst_n``
load pending    1     0     set by a write of ``SECONDS_NEXT``, cleared by the pulse
                            that takes it, also when a new write would set it at that
                            pulse (release 1.0 kept it set then)
PPS seen        1     0     set, otherwise held until a write of 1 to ``STATUS`` bit 3
                            clears it
=============== ===== ===== ======================================================

If edge ``e_p`` samples ``tb_pps_in`` high, the cycle count after edge ``e``
is ``e - e_p`` until the next pulse or the hold. After a core reset both
counts are 0, and the cycle count steps from the first edge out of reset.
``SECONDS`` reads the seconds count, and ``STATUS`` bits 1 to 3 read the
time-valid bit, the pending load and the PPS-seen bit. Software can clear
bit 3 and read it again after more than a second to check that the pulse
reaches the copy. A pulse at an edge at which the core is in reset, up to
and including E3 of its release (section Resets), is not recorded.

A field's stamp is the seconds count, the cycle count and the time-valid bit
as they stand after the edge that samples the field's field sync word. The
stamp travels with the field to every one of its records, so a pulse between
a field's start and its records does not change them.

Records
-------

The tracker emits one record for each echo of a field, in the order in which
the pursuit extracted the echoes (echo 0 first). Fields give their records in
the order of their field syncs. A record is six 32-bit beats, with ``first``
set on beat 0 and ``last`` on beat 5. ``p0``, ``f``, ``delay16``, the phase
and the Doppler are those of the Addax-MEP specification, sections Pursuit
and Tracker, and ``rhu`` and ``sat`` are defined in its section Number
formats.

==== ===== ============ ==============================================================
beat bits  field        value
==== ===== ============ ==============================================================
0    31:28 slot         ``SLOT`` when the tracker commits the echo
0    27:20 track        track number, 8 bits, wrapping
0    19:15 echo         index of the echo in its field, 0 to 31
0    14:8  field        ``t mod 128``, with ``t`` the field number (see History)
0    7     time valid   time-valid bit of the field's stamp
0    6     overrun      the field overran
0    5     paired       the echo continues a track of the previous field
0    4:0   zero
1    31:0  seconds      seconds of the field's stamp
2    31:27 zero
2    26:0  cycle count  cycle count of the field's stamp
3    31:16 delay        ``delay16`` in sixteenths of a symbol, sign-extended from 14 bits,
                        -688 to 7,488
3    15:0  amplitude    ``satu16(rhu(isqrt(p0), 15))``, unsigned
4    31:16 Doppler      phase advance since the previous field in 2\ :sup:`-16` turn,
                        signed and wrapping, 0 when the echo is not paired
4    15:0  phase        phase of the peak in 2\ :sup:`-16` turn, 0 to 65,535
5    31    cut          0
5    30:0  power        ``satu31(rhu(p0, 32))``, unsigned
==== ===== ============ ==============================================================

Records wait for the chain in a buffer of four. A record that the tracker
emits while four records wait is dropped whole and counted in
``DROPPED_RECORDS``. The place of the oldest record is freed in the cycle in
which its last beat is offered to the merge, and a record emitted in that
cycle is kept. The history entry of a dropped record is written as usual.

Chain
-----

The chain carries records west to east, one 32-bit beat a transfer. A beat
moves at a rising edge of ``clk`` at which valid and ready are both high, and
valid, data, ``first`` and ``last`` hold until the beat is taken. Every
chain output comes from a register, so no output depends on an input in the
same cycle. A record begins with a beat with ``first`` and ends with a beat
with ``last``. A copy sends its own records without gaps unless the east side
stalls it, and an upstream record may have idle cycles between its beats.

``chain_out_active`` is high while the copy's core is out of reset. Each copy
takes ``chain_in_active`` from the ``chain_out_active`` of its west
neighbour.

While the copy sends nothing of its own and ``chain_out_ready`` is high, a
beat passes through an input register at the west edge, a merge register at
the centre and an output register at the east edge. A beat taken
with ``chain_in_valid`` in cycle ``c`` appears with ``chain_out_valid`` in
cycle ``c + 3``, and the chain moves one beat every cycle. The macro's bench
measures the 3 cycles in its run ``chain`` (``FIGURE passthrough_cycles``),
and the pair's bench measures 6 cycles across two copies in its run
``merge``.

The merge passes whole records and never interleaves two. From the first
beat of a record it takes beats only from that side until the record's last
beat. At a record boundary a side with a beat waiting goes first when the
other has none. When both wait, the side that did not send the previous
record goes, so whole records alternate. When both wait at the first
boundary after a core reset, the copy's own record goes first. West beats that wait fill the input register and its skid
buffer, after which ``chain_in_ready`` is low until the merge takes them. An
upstream record that pauses holds the merge, and the copy's own records wait
in the record buffer meanwhile.

When ``chain_in_active`` is low in a cycle while an upstream record is in
progress (its first beat taken and its last not yet), the copy ends that
record with a closing beat of its own: ``last`` set, ``first`` clear and data
``32'h8000_0000``. The closing beat enters in that cycle, or as soon as the
input skid buffer has room, with ``chain_in_ready`` low until then. It passes
east like any other beat. A beat offered in the cycle that closes the record
is discarded.

After a closing beat, after every cycle with ``chain_in_active`` low and
after the copy's own reset, the copy takes upstream beats and discards them
until one carries ``first``. ``chain_in_ready`` is high whenever the input
skid buffer is empty and no closing beat waits, so a beat offered while
``chain_in_active`` is low is taken and discarded.
The tail of a cut record is never forwarded.

A receiver tells a cut record by its last beat. A whole record ends with
bit 31 clear, and a cut one ends with the closing beat, whose bit 31 is set.
A cut record can have 2 to 6 beats, so its length alone does not tell it.

Registers
---------

Registers are 32 bits wide at word addresses, and address bits 1:0 are
ignored. Byte strobes and the protection bits are ignored as well, so a
write sets the whole register. A read of an unmapped address returns 0 and a
write to it is ignored, both with OKAY. Bits that the table does not name
read 0, and writes to them are ignored. A write to a read-only register or to
the history is answered with OKAY and changes nothing. All registers belong
to the ``clk`` domain and are cleared by ``rst_n`` alone.

======= =================== ====== =========== ===========================================================================================
address name                type   reset       contents
======= =================== ====== =========== ===========================================================================================
0x0000  ``ID``              RO     0x4D455031  block identifier
0x0004  ``CONFIG``          RO     0x00010939  7:0 ``LANES``, 15:8 passes ``P``, 23:16 segment step ``K`` (57, 9 and 1)
0x0008  ``SLOT``            RW     0           3:0 the copy's slot number, carried in its records
0x000C  ``LAG_WINDOW``      RW     0x01FF_0000 8:0 ``LAG_LO``, 24:16 ``LAG_HI``
0x0010  ``THRESHOLD_LO``    RW     0           power threshold, bits 31:0
0x0014  ``THRESHOLD_HI``    RW     0           power threshold, bits 63:32
0x0018  ``TRACK_GATE``      RW     16          13:0 pairing gate in sixteenths of a symbol
0x001C  ``SECONDS_NEXT``    RW     0           seconds taken at the next pulse after a write
0x0020  ``STATUS``          RO/W1C 0           0 overrun (sticky, write 1 to clear), 1 time valid, 2 seconds load pending,
                                               3 PPS seen (sticky, write 1 to clear)
0x0024  ``FIELD_COUNT``     RO     0           history field counter
0x0028  ``DROPPED_FIELDS``  RO     0           field syncs ignored because both banks were owned
0x002C  ``DROPPED_RECORDS`` RO     0           records dropped at a full record buffer
0x0030  ``SECONDS``         RO     0           seconds count now
0x0034  ``SEGMENT_CYCLES``  RO     0           15:0 cycles from the first to the last accumulate of the last correlated segment,
                                               inclusive, held at 65,535
0x2000  ``HISTORY``         RO                 1,024 entries of 8 bytes, low word first
======= =================== ====== =========== ===========================================================================================

``LAG_WINDOW``, ``THRESHOLD_LO`` and ``THRESHOLD_HI`` are taken in the cycle
in which a closed field passes to the pursuit, and hold for that whole field.
A field with ``LAG_LO`` above ``LAG_HI`` gives no echo and no record, and its
history slot holds 32 invalid entries. A threshold of 0 lets every peak
through, so each field gives 32 echoes. ``TRACK_GATE`` is read for every
echo when the tracker pairs it, and ``SLOT`` when the tracker commits it. No
register acts on capture or correlation.

``DROPPED_FIELDS`` and ``DROPPED_RECORDS`` wrap at 32 bits. Every register
read takes its value in one ``clk`` cycle, so a 32-bit value is never read
torn, while the two halves of the threshold are separate accesses.

Register access
---------------

The slave takes one transfer at a time. A write starts only when AWVALID and
WVALID are both high, and AWREADY and WREADY then rise together for one
cycle, in the ``axi_clk`` cycle after the edge that saw both valids. A master
therefore must not wait for AWREADY before it raises WVALID, as AXI4-Lite
requires of it anyway. ARREADY behaves in the same way for a read. BRESP and
RRESP are OKAY, and SLVERR only for a transfer cut by a core reset, with
RDATA 0.

Every access crosses into the ``clk`` domain through a four-phase handshake
with a two-stage synchronizer each way. A register read or write therefore
answers about six ``axi_clk`` cycles after its valid signals rise, and a
low-word history read a few cycles later, more while the tracker writes its
bank. The handshake must return to idle in both domains before the slave
takes the next transfer, and a master with requests waiting gets about one
access in ten ``axi_clk`` cycles. No ordering or timing beyond that of
AXI4-Lite is promised.

History
-------

The tracker numbers the fields that it processes ``t`` = 0, 1, ... from a
core reset. A field that is ignored, or that has no correlated segment,
takes no number. Field ``t`` writes all 32 entries of slot ``t mod 32``, so
the history holds the last 32 fields, 32 entries each. Entry ``e`` of field
``t`` has the index ``i = 32 (t mod 32) + e``, its low word at
``0x2000 + 8 i`` and its high word at ``0x2000 + 8 i + 4``. The record of
echo ``e`` of field ``t`` carries ``t mod 128``, from which the slot follows
as that number mod 32. Entries at and beyond the field's echo count are
written as 0, so their valid bit is clear.

====== ============ ==========================================================
bits   field        value
====== ============ ==========================================================
15:0   amplitude    as beat 3 of the record
29:16  delay16      signed, in sixteenths of a symbol, as beat 3 of the record
31:30  zero
47:32  Doppler      as beat 4 of the record
55:48  track        as beat 0 of the record
56     valid        the entry holds an echo
57     paired       as beat 0 of the record
58     overrun      as beat 0 of the record
59     time valid   as beat 0 of the record
63:60  zero
====== ============ ==========================================================

A read of an entry's low word reads all 64 bits from the bank, returns
bits 31:0 and keeps bits 63:32 in a latch. A read of any high-word address
returns the latch, whatever entry it holds, so software reads the low word
first and the high word next. An entry read this way is never torn. The
latch has no reset and is undefined until the first low-word read after
power-up.

``FIELD_COUNT`` steps once before the first write of a field and once after
its last, so it is odd while a slot is written and equals ``2 t + 2`` once
field ``t`` is complete. A sweep of the history is consistent when
``FIELD_COUNT`` reads the same even value before and after it, and the newest
complete field is then ``t = FIELD_COUNT / 2 - 1``. A core reset does not
clear the banks, so after a reset only the slots of fields 0 to ``t`` hold
entries of the fields since that reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - AXI write and read both valid at an idle slave
     - The write goes first. A write whose address and data are not both
       valid does not hold a read back.
   * - tracker write and AXI history read on one bank
     - The tracker writes first. The read waits for the first cycle without
       a tracker write to its bank, up to 32 cycles while the tracker writes
       the empty entries of a field.
   * - AXI low-word read of an entry that the tracker rewrites
     - The read returns the entry whole as it stands in the cycle that reads
       it, either the old field's or the new one's, and the high word comes
       from the latch. ``FIELD_COUNT`` tells whether a sweep met a write.
   * - two low-word reads before a high-word read
     - The high word belongs to the second low-word read.
   * - ``LAG_WINDOW`` or threshold write and a field passing to the pursuit
     - The field takes the registers as they stand before the edge at which
       it passes. A write at that edge or later applies to the next field. A
       field passed between the writes of ``THRESHOLD_LO`` and
       ``THRESHOLD_HI`` takes one old and one new half.
   * - ``TRACK_GATE`` write while a field is tracked
     - Echoes paired after the write use the new gate.
   * - ``SLOT`` write while records are formed
     - A record carries the value at the cycle in which the tracker commits
       its echo.
   * - ``SECONDS_NEXT`` write and a pulse
     - The write sets ``SECONDS_NEXT`` at edge ``w`` and the pending load at
       edge ``w + 1``. A pulse at edge ``w`` or earlier is not affected, and
       one at ``w + 2`` or later takes the new value. A pulse at edge
       ``w + 1`` with no load pending steps the seconds by one and leaves the
       load pending for the next pulse. If a load from an earlier write is
       pending, the pulse at ``w + 1`` takes the new value and clears the
       pending load. No written value is taken by two pulses, and a later
       write replaces a value that no pulse has taken.
       Release 1.0 differs in that case only. Its pulse leaves the load
       pending, and the next pulse takes the same value again. Software
       writes ``SECONDS_NEXT`` once a second, well away from the pulse, and
       checks ``STATUS`` bit 2.
   * - ``STATUS`` clear and an overrun in the same cycle
     - The overrun wins and bit 0 stays set.
   * - ``STATUS`` clear of bit 3 and a pulse in the same cycle
     - The pulse wins and bit 3 stays set.
   * - counter step and a read of the counter
     - The read returns the value before or after the step, never a mix.
   * - west beat while the copy sends its own record
     - The west beat waits in the input register. ``chain_in_ready`` falls
       once the input register and its skid buffer hold a beat each, and the
       west record goes after the copy's own last beat if it was waiting.
   * - own record while an upstream record is in progress
     - The own record waits in the record buffer until the upstream record's
       last beat has passed. A fifth waiting record is dropped and counted.
   * - ``chain_in_active`` falling and a west beat in one cycle
     - The record in progress is closed with the closing beat and the beat
       is discarded.
   * - field sync while both profile banks are owned
     - The field sync is ignored and counted in ``DROPPED_FIELDS``.
   * - capture write and correlation reads on one ring bank
     - The reads go first and the write waits at most one cycle. No word is
       lost.
   * - register write and a core reset
     - The write may be answered with SLVERR, and the register holds its
       reset value either way.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer of its own clock, and each reaches the
other clock domain through a further two-stage synchronizer, where it clears
that domain's end of the register handshake. The core reset then passes one
distribution register for each floorplan region, which is cleared
asynchronously by the synchronizer and set on the next ``clk`` edge, so every
register of the ``clk`` domain leaves reset on the same edge. ``test_mode``
bypasses the synchronizers and the distribution registers and must be 0 in
function.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - behaviour
   * - ``rst_n``
     - Clears the ``clk`` domain: registers, timebase, capture, correlation,
       pursuit, tracker, record buffer and chain. Records in progress are
       lost, and the history banks keep their contents. ``chain_in_ready``,
       ``chain_out_active`` and ``chain_out_valid`` fall on the third ``clk``
       edge after ``rst_n`` falls, because the chain is cleared through a
       second synchronizer so that its outputs change only on clock edges.
       A west beat taken at one of these three edges is lost.
       ``tb_pps_out`` keeps passing the pulse. The slave can still accept a
       transfer on the first two ``axi_clk`` edges after ``rst_n`` falls, and
       accepts none from the third until the core is out of reset and that
       has reached ``axi_clk``. A transfer without a response by the second
       ``axi_clk`` edge after ``rst_n`` falls is answered with SLVERR and
       RDATA 0. The release is given edge by edge below.
   * - ``axi_rst_n``
     - Clears the ``axi_clk`` domain and, through its synchronizer, the
       core's end of the register handshake. Register contents, the data
       path and the records are kept. A register write already taken by the
       core has been applied whole. A transfer cut by this reset gets no
       response.

The release of ``rst_n`` counts from E1, the first ``clk`` edge at which
``rst_n`` is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - event
   * - E1
     - The synchronizer's first stage takes 1.
   * - E2
     - The synchronizer releases the distribution registers.
   * - E3
     - Every distribution register takes 1 on this edge. Capture,
       correlation, pursuit, tracker, registers and timebase run from E4, so
       a stream word with ``st_valid`` at E4 is the first one captured and
       the cycle count steps first at E4.
   * - E5
     - The chain's own resynchronizer, fed from the east edge's distribution
       register, releases the chain.
   * - E6
     - ``chain_in_ready``, ``chain_out_active`` and the chain's valid
       registers leave reset (E5 in release 1.x).
   * - E3 + 2 ``axi_clk`` edges
     - The AXI side sees the control band's distribution register high, at
       the earliest. ``s_axi_awready`` and ``s_axi_arready`` rise no earlier.

Each reset must be held low for at least 8 ``axi_clk`` periods (128 ns)
while both clocks run. The length covers the synchronizer and the
distribution register (3 ``clk`` cycles), the other domain's synchronizer
(2 ``axi_clk`` cycles) and one round trip of the register handshake
(4 ``axi_clk`` cycles), 120 ns in all. An access may start in the first
``axi_clk`` cycle after a reset ends. It is held off until both ends of the
handshake are out of reset and then completes normally.

At power-up with ``rst_n`` low, the chain outputs are defined from the third
``clk`` edge, ``tb_pps_out`` from the first edge after ``tb_pps_in`` is
defined, and the AXI4-Lite outputs as soon as ``axi_rst_n`` is low.
