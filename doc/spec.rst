Addax-MEP specification
=======================

Addax-MEP is the multipath echo profiler of one antenna input of a four-antenna
ATSC field-strength analyzer. It captures the demodulator's symbol stream,
correlates segments against their reference over 512 lags, accumulates a
complex delay profile per field, extracts up to 32 echoes per field by matching
pursuit, tracks the echoes from field to field with their Doppler, keeps a
32-field history for software, and sends one record per echo east on a chain
that also carries the records of the copies to its west. It is hardened as a
macro in IHP SG13G2 at 125 MHz, and the chip abuts four copies in a row.

Ports, registers and the behaviour seen at them are given in the interface
manual (Addax-MEP interface, all sections). This document gives the
arithmetic, the units, the floorplan and the clocking.

Levels
------

============== ============== ==================================================
level          top module     contents
============== ============== ==================================================
``addax_mep``  ``addax_mep``  the macro, flat, with its ten SRAMs
``addax_pair`` ``addax_pair`` two hardened copies ``u_west`` and ``u_east``,
                              abutted west to east, with port buffers and a
                              supply grid
============== ============== ==================================================

The pair proves that two copies connect by abutment alone and close timing
from the macro's Liberty models. Chain and timebase outputs of ``u_west`` drive
the same-named inputs of ``u_east`` directly.

Clocks, modes and resets
------------------------

=========== =========== ===================== =========
clock       port        ``func``              ``shift``
=========== =========== ===================== =========
``clk``     ``clk``     8.0 ns (125 MHz)      20.0 ns
``axi_clk`` ``axi_clk`` 16.0 ns, asynchronous 20.0 ns
=========== =========== ===================== =========

Uncertainty is 0.24 ns for setup and 0.05 ns for hold on both clocks in both
modes. Setup is signed off at the slow corner (1.08 V, 125 C), hold at the
slow and the fast corner. In ``func`` the inputs ``scan_en`` and ``test_mode``
are 0, in ``shift`` both are 1. Hold between the two clocks is no check in
``func``, where they have no phase relation. In ``shift`` they run in phase
and hold between them is checked into the scan inputs, but not into the data
inputs of the scan flip-flops, which are not captured while ``scan_en`` is 1.

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low, asserted asynchronously and released through a
two-stage reset synchronizer of their own clock. The core reset then drives
one distribution register for each floorplan region (ring and capture, the
lane array's two halves, profile, control band, history, and the west and
east edges), cleared asynchronously by the synchronizer and set on the next
``clk`` edge, and each unit takes its reset from its region's register.
``test_mode`` bypasses the synchronizers and the distribution registers.
Each reset is also synchronized into the other clock domain,
where it acts as a synchronous clear of that domain's end of the register
handshake only. No flip-flop of one domain is cleared asynchronously by the
other domain's reset.

The minimum length of each reset, given in the Addax-MEP interface, section
Resets, covers the reset synchronizer and the distribution register
(3 cycles), the other domain's reset synchronizer (2 cycles of the slower
clock) and one round trip of the register handshake (4 synchronizer stages),
with margin.

Number formats
--------------

Samples ``st_i`` and ``st_q`` are signed Q1.11 (two's complement, 12 bits,
value ``code / 2048``). The slicer decision ``d`` (3 bits, unsigned) maps to
the reference level ``2 d - 7``, so codes 0 to 7 give -7, -5, -3, -1, 1, 3, 5
and 7.

Every narrowing rounds half up and saturates. For a signed integer ``x`` and
``n`` > 0 fractional bits to remove::

    rhu(x, n) = floor((x + 2**(n-1)) / 2**n)

and ``satW(v)`` limits ``v`` to the range of a W-bit signed number
(``satuW`` to an unsigned one). All divisions below are floor divisions.

Delay is kept in sixteenths of a symbol. Lag index ``L`` (0 to 511) is the
delay ``L - 43`` symbols, so lags cover -43 to +468 symbols (-4.0 to +43.5 us
at 10.762 MHz).

Capture and ring
----------------

Capture takes the stream words and their sync flags as the Addax-MEP
interface, section Stream, gives, and numbers the symbols in capture order.
The segments of a field are numbered ``m`` = 0, 1, ... in order of their
start, with the field sync segment as segment 0.

The ring keeps the last 3,072 symbols in six ``RM_IHPSG13_2P_512x32_c2_bm_bist``
banks. Symbol ``a`` (mod 3,072) lies in bank ``a mod 6`` at word ``a div 6``.
A ring word holds ``{2'b00, field_odd, field_sync, seg_sync, decision[2:0],
q[11:0], i[11:0]}`` (bit 0 first). Consecutive symbols lie in consecutive
banks, and the two read streams of a pass (window feed and reference) step
together, so within a pass they share a bank in every cycle or in none (at 57
lanes, in none). Each bank has two ports: the window feed
takes port A and the data-segment reference port B. A capture write waits in
a two-entry buffer for a free port of its bank and never waits more than one
cycle.

Reference
---------

In a data segment (``m`` > 0) the reference is ``r(n) = 2 d(s + n) - 7`` for
the segment's symbols ``n`` = 0 to 831, read from the ring.

In a field sync segment (``m`` = 0) the reference is generated:

============== ================================================
``n``          ``r(n)``
============== ================================================
0 to 3         0 (segment sync, not used)
4 to 514       PN511 bit ``k = n - 4``: +5 for 1, -5 for 0
515 to 577     PN63 bit ``k = n - 515``
578 to 640     PN63 bit ``k = n - 578``, inverted when the field's parity is 1
641 to 703     PN63 bit ``k = n - 641``
704 to 831     0
============== ================================================

The sequences are the PN511 (``x^9 + x^7 + x^6 + x^4 + x^3 + x + 1``,
pre-load 010000000) and the PN63 (``x^6 + x + 1``, pre-load 100111) of ATSC
A/53 Part 2, RF/Transmission System Characteristics, section Data Field Sync.
They come from Fibonacci shift registers that output their most significant
bit and shift left, with the new bit at bit 0:

======== ===== =========================================== ================
sequence width new bit                                     start state
======== ===== =========================================== ================
PN511    9     ``s[8] ^ s[7] ^ s[5] ^ s[4] ^ s[2] ^ s[1]`` ``9'b000000010``
PN63     6     ``s[5] ^ s[4]``                             ``6'b111001``
======== ===== =========================================== ================

Bit ``k`` of a sequence is the output after ``k`` shifts from the start state
(bit 0 is the start state's most significant bit). The registers reproduce
the sequences as the standard prints them:

================= ====================================================================
bits              values, bit 0 first
================= ====================================================================
PN511, 0 to 63    ``0000000101111111110010101010111001100110100010001001111000011101``
PN511, 480 to 510 ``0000011011000000100100000001110``
PN63, 0 to 62     ``111001001011011101100110101011111100000100001100010100111101000``
================= ====================================================================

Correlation and scheduling
--------------------------

The correlation of the segment that starts at symbol ``s``, at lag ``L``, is::

    C(L) = sum over n = 0..831 of x(s + n + L - 43) * r(n)

computed separately for the I and Q parts of ``x``. Each lane keeps two exact
25-bit signed accumulators (``2047 * 7 * 832`` < 2\ :sup:`24`).

``LANES`` is 57 in this design, chosen at the first full-size placement to
bring the macro nearest 110,000 placed cells (64 were planned). One pass
computes ``LANES`` consecutive lags. A segment takes
``P = ceil(512 / LANES)`` passes of 832 cycles each. Lanes whose lag would
exceed 511 in the last pass are masked and write nothing.

=========== ======== === ================ =====================
``LANES``   P        K   cycles a segment segments correlated
=========== ======== === ================ =====================
64 to 96    6 to 8   1   4,992 to 6,656   every one
47 to 63    9 to 11  1   up to 9,152      every one
23 to 46    12 to 23 2   up to 19,136     every second
16 to 22    24 to 32 3   up to 26,624     every third
=========== ======== === ================ =====================

``K = ceil(832 P / 9,660)``. Segment ``m`` of a field is correlated when
``m mod K = 0`` and ``m + K <= 313``. The second condition keeps a field's
last correlated segment from running into the next field's field sync
segment, which at ``K`` > 1 would otherwise follow it directly and overrun the
ring at 16 lanes. The reference model applies the same rule.

A pass starts once every symbol that it reads is in the ring: the segment's
symbols ``s`` to ``s + 831`` for the reference and ``s + L0 - 43`` to
``s + 831 + L0 + LANES - 44`` for the samples, where ``L0`` is the pass's
first lag. A field sync segment's passes also wait for symbol ``s + 831``. The window is a shift register of ``LANES`` samples that moves
one lane a cycle and takes one ring read a cycle. At pass cycle ``n`` = ``LANES``
the window holds exactly the next pass's starting samples, and a snapshot
into the shadow window lets that pass start with no fill. The first pass of a
segment fills the window in ``LANES`` cycles before it starts. Segments are
correlated in order of their start. Up to about 72 lanes at the nominal rate
the passes of a segment run back to back, and the bench's figure
``segment_cycles`` (first to last accumulate of one segment, counted
inclusive) is ``832 P``: 7,488 at 57 lanes and 6,656 at 64.

An overrun occurs when a pass starts after capture has written symbol
``b + 3,072``, where ``b`` is the first symbol that the pass reads from the
ring: ``s - 43`` for a segment's first pass (its fill), ``s + L0 - 43`` for
a later pass of a field sync segment or with ``L0 < 43``, and ``s`` for a
later pass of a data segment. A pass reads the ring faster than capture
writes it, so a pass that starts in time also ends in time. Segments chosen
for correlation wait in a queue of four. A segment stays in the queue of four
until its last pass ends, so up to three wait behind the one that is
correlated. A segment that finds the queue full is not correlated. Either
event sets the sticky status bit and the
overrun flag of the segment's field, and the passes run on. With fields of
313 segments at the nominal rate no overrun occurs at any allowed
``LANES``: at 16 lanes the last pass of a segment starts about 20 symbols
early. Shorter fields can place a correlated segment directly before the
next field sync segment, and at ``K`` > 1 that overruns.

Profile
-------

Each field owns one of two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks. A
profile word holds ``{Q[31:0], I[31:0]}`` of one lag. At the end of a pass
each lane copies its sums into its holding register and starts the next pass
at once. The holding registers drain as a chain, one lag every two cycles, into
the profile adder, which reads the lag, adds with 32-bit saturation and writes
it back: ``I = sat32(I + C_I(L))``, likewise Q. The first correlated segment of
a field writes ``C(L)`` instead of adding.

Capture tags every segment with its field, and each drain writes the bank of
its segment's field. A field closes when the next accepted field sync is
captured. A bank passes to the pursuit after the last drain of its closed
field, and returns when the pursuit ends. A field sync that arrives while the
other bank is still owned by an earlier field is ignored: that field is skipped
whole (none of its segments is correlated, it gives no records) and counted in
``DROPPED_FIELDS``. A field with no correlated segment gives no pursuit.

Pursuit
-------

The pursuit runs once per closed field, on its bank, for rounds ``e`` = 0 to 31.

1. Peak search. Over the lags ``L`` from ``LAG_LO`` to ``LAG_HI`` (inclusive),
   with power ``p(L) = I(L)^2 + Q(L)^2`` as a 64-bit unsigned number, the peak
   is the first lag with the largest power (ties go to the lower lag). If
   ``LAG_LO > LAG_HI`` there is no peak and the pursuit ends.
2. Stop. If the peak power is below the 64-bit ``THRESHOLD``, the pursuit ends.
3. Fractional delay. Each candidate ``f`` from -8 to 8 is scored by the
   residue that step 4 would leave at the neighbours ``L + k``, ``k`` = -1
   and +1, with their values as the bank holds them in this round (read
   whether or not they lie in the window). A neighbour counts only when
   ``0 <= L + k <= 511``, so at ``L`` = 0 only ``k`` = +1 counts and at
   ``L`` = 511 only ``k`` = -1. With ``I0``, ``Q0`` the peak lag's values::

       rI(k, f) = sat32(I(L + k) - rhu(I0 * g[f][k], 14))
       rQ(k, f) = sat32(Q(L + k) - rhu(Q0 * g[f][k], 14))
       E(f) = sum over the counted k of rI(k, f)^2 + rQ(k, f)^2

   The products are exact, and ``E(f)`` is unsigned and below
   2\ :sup:`65`. The candidates are visited in the order 0, -1, +1, -2, +2,
   ..., -8, +8. The first is chosen, and a later candidate replaces the
   chosen one only when its cost is strictly smaller. Ties therefore go to
   the smaller ``|f|``, and between ``-f`` and ``+f`` to ``-f``. With
   ``I0 = Q0 = 0`` every cost is equal and ``f`` = 0. A peak at an edge of
   the window gets ``f`` in -8 to 8 like any other. For a noise-free single
   path at a whole number of sixteenths the estimate is exact, and the
   subtraction leaves only rounding at ``L - 4`` to ``L + 4``.
   The echo's delay is ``delay16 = 16 (L - 43) + f``.
4. Subtraction. With ``I0``, ``Q0`` the peak lag's values, for ``k`` = -4 to 4
   and ``0 <= L + k <= 511``::

       I(L + k) = sat32(I(L + k) - rhu(I0 * g[f][k], 14))

   likewise Q. ``g[f][k]`` is the raised-cosine pulse (roll-off 0.1152)
   centred on the echo's delay and normalised to 1 at the peak lag, in signed
   Q2.14::

       h(t) = sinc(t) cos(0.1152 pi t) / (1 - (0.2304 t)^2)
       g[f][k] = sat16(rhu_real(16384 h(k - f/16) / h(-f/16)))

   where ``rhu_real(v) = floor(v + 0.5)``. ``g[f][0]`` is 16384, so the peak
   lag itself becomes 0. The table is generated by ``model/gen_tables.py``,
   which writes both the model's table and the RTL's.
5. The echo ``e`` is ``(L, f, delay16, I0, Q0, p0)``.

Tracker
-------

For each echo the tracker derives:

* amplitude ``amp = satu16(rhu(isqrt(p0), 15))``, with ``isqrt`` the floor of
  the square root;
* phase, in units of 2\ :sup:`-16` turn, from a 16-step CORDIC on
  ``(x, y) = (I0, Q0)`` (35-bit signed arithmetic, ``>>`` arithmetic)::

      if x < 0: x, y, z = -x, -y, 32768  else: z = 0
      for i in 0..15:
          if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A[i]
          else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
      phase = z mod 65536

  with ``A`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1,
  1, 0 (``rhu_real(65536 atan(2^-i) / 2 pi)``).

Pairing. The previous field's table holds up to 32 tracks (delay16, phase,
track number). Echoes are taken in order of extraction. Echo ``e`` pairs with
the unclaimed previous track ``j`` of smallest ``|delay16_e - delay16_j|``,
if that is at most ``TRACK_GATE`` (ties to the lower ``j``), and claims it. A
paired echo keeps the track's number and gets
``doppler = (phase_e - phase_j) mod 65536`` as a signed 16-bit number. An
unpaired echo takes the next track number from an 8-bit counter (0 after reset,
wrapping) and ``doppler`` = 0. The echoes of the field then form the next
previous-field table.

A field follows its predecessor, the field that its field sync closed, and
is paired with the predecessor's tracks as above, unless one of these
happened after the predecessor's field sync was accepted:

* a field sync was ignored (section Profile);
* the field's own field sync word came more than 391,040 words (470
  segment lengths) after the predecessor's;
* the predecessor closed without a correlated segment.

A field that does not follow its predecessor starts with an empty
previous-field table, so every echo starts a track, because a phase step
across more than one field would read as a multiple of the Doppler. The
bound counts every word of the stream, whether or not it carries a segment
or field sync, so a field period that lost all its sync words counts as a
field period. The bound of 391,040 words, one and a half field lengths,
lies between a late field sync and a missing one (520,832 words). The tracker skips a field that
gives no pursuit, which takes no field number, no history slot and no record.

Doppler is the phase advance per field. With a field of 24.2 ms a step of at
most half a turn is unambiguous to 20.6 Hz, and
``Hz = doppler / 65536 / 24.2 ms``.

History
-------

The tracker writes every field that it processes into one slot of 32
entries, and two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks hold 32 slots,
address bit 9 selecting the bank. It writes all 32 entries of a slot, those
past the field's echo count as 0, so that no slot keeps entries of a field
32 fields earlier. An AXI read of an entry waits for a cycle in which the
tracker does not write its bank, and a low-word read keeps the high word in
a latch, so that no entry is read torn. The entry layout, the field counter
and the read rules are given in the Addax-MEP interface, History.

Timebase
--------

The pulse register, the cycle count, the seconds and the field stamp are
given in the Addax-MEP interface, Timebase. Seconds and cycle count are
latched together when the field sync word is captured and travel with the
field, because a record leaves at least 12,200 cycles after its field ends
and a pulse in that time would otherwise stamp the field a second late.

Records
-------

The tracker emits one record per echo into the record buffer, from which
the chain merge takes them. The record format, the closing beat of a
cut record and the buffer's behaviour when full are given in the Addax-MEP
interface, Records.

Chain merge
-----------

Beats pass from ``chain_in`` through an input register at the west edge, a
merge register at the centre and an output register at the east edge, each
with a skid buffer so that every ready is registered. The merge decides its
grant for the next cycle one cycle ahead, so that both readies leave
registers, and an idle merge parks the grant on the west side, so that an
upstream beat spends one cycle in each register. The chain and record
registers are cleared synchronously, each from a second synchronizer of its
own, fed by the east edge's distribution register for the chain and by the
control band's for the record buffer, so that a neighbour never sees a chain
output change between clock edges. The
handshake, the merge order, the closing of cut records and the latency are
given in the Addax-MEP interface, Chain.

Floorplan
---------

The outline is a rectangle 1.4 times as tall as wide at 63% utilization,
counting cells and macros over the core area less the keep-out. The two-port
banks measure 685.5 x 219.8 um (0.904 mm\ :sup:`2` for six) and the
single-port banks 784.5 x 191.3 um (0.600 mm\ :sup:`2` for four). With
2.0 mm\ :sup:`2` of cells the core is about 5.6 mm\ :sup:`2`, 2.0 mm wide and
2.8 mm tall. Macros stay unrotated (R0 or MX), and each one's pin edge faces
its logic.

==================== ============== ==============================================================
band, south to north y (um)         contents
==================== ============== ==============================================================
ring row 1           20 to 240      two two-port banks, MX, at the west edge and at x = 1,095
ring logic           240 to 520     capture, ring read registers, scheduler, reference root
ring rows 2 and 3    520 to 960     two banks R0 back to back with two banks MX
lanes                960 to 1,900   lane array, window snaking lane to lane
profile row          1,900 to 2,092 two single-port banks MX, west and east edges
control              2,092 to 2,588 profile adder, pursuit, tracker, record, merge, registers, AXI
history row          2,588 to 2,780 two single-port banks R0, west and east edges
==================== ============== ==============================================================

A spine from x = 805 to 1,095 um is free of macros from the south edge to the
north edge. It carries the stream pins (south), the capture logic, the clock
trunk and the AXI, clock, reset and scan pins (north). The 200 x 200 um
south-east keep-out holds the slot's process monitor: it has a hard placement
blockage and routing blockages on Metal1 to Metal4. Chain and timebase pins
lie on Metal3 at the same y on the west and east edges, in the lane band,
where no macro blocks Metal1 to Metal4 between them.

The power grid uses the cells' Metal1 rails, Metal5 straps that cross the
SRAMs' Metal4 supply pins, and TopMetal1 straps that are the macro's supply
pins. TopMetal2 is left to the chip, and no signal uses it. Static drop is held
to 2.0% per rail inside the macro and 1.0% in the pair's grid.

Clocking
--------

The clock enters at the centre of the north edge and runs down the spine to a
balanced tree. Insertion delay must stay within 3.0 ns at the slow corner and
skew within 0.6 ns over every register and the sixteen SRAM clock pins
(``A_CLK`` and ``B_CLK`` of each two-port bank, ``A_CLK`` of each single-port
bank). Clock gates stop the lanes' accumulators and window between segments,
while the holding drain runs on to its end, and stop the pursuit and tracker
between fields. Clock gates take ``scan_en`` on their test enable.

Scan
----

Eight chains are stitched by location after the first global placement, shift
at 50 MHz and differ in length by at most one flip-flop per hundred. A chain
stays in one clock domain or changes domain only through a lockup latch, and
no chain ends on a synchronizer's first stage. The SRAMs are not in any chain
and are held idle in shift.

RTL freeze
----------

The RTL is frozen at commit 271ac3d with ``LANES`` = 57, where the macro
places 110,488 cells (114,769 after the clock tree, repair and routing, fill
aside). From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, and the coverage check runs with every landing.
