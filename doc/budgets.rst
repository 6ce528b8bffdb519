Addax-MEP budgets
=================

Addax-MEP runs at 125 MHz on a symbol stream of 10.762238 MHz, so a symbol
lasts 11.6147 cycles and a segment of 832 symbols 9,663.4 cycles. The
scheduling rule uses 9,660 cycles a segment, which gives the same ``K`` at
every lane count from 16 to 96.

The figures below are arithmetic on the specification, the kit's LEF and
slow Liberty files and the estimated cell area. None comes from a synthesis,
layout or simulation run. Figures marked as estimates are to be replaced by
the run that measures them.

Outline and utilization
-----------------------

Utilization counts cells and macros over the core area less the keep-out.

======================== ============= =======================================
item                     mm\ :sup:`2`  derivation
======================== ============= =======================================
standard cells           2.000         estimate
six two-port banks       0.904         6 x 685.49 x 219.77 um
four single-port banks   0.600         4 x 784.48 x 191.34 um
cells and macros         3.504
at 63% utilization       5.562         3.504 / 0.63
keep-out                 0.040         200 x 200 um
core                     5.602
======================== ============= =======================================

A core 1.4 times as tall as wide then measures sqrt(5.602 / 1.4) = 2.000 mm
by 2.800 mm. The floorplan script solves the same equation for the die with a
core margin of 20.16 um on every side, and subtracts only the part of the
keep-out that lies inside the core (179.84 um square, 0.032 mm\ :sup:`2`).
With 2.0 mm\ :sup:`2` of cells that gives a die of 2,035.2 x 2,849.3 um and a
core of 1,994.9 x 2,809.0 um at 62.9%.

An outline near 4.6 mm\ :sup:`2`, as first estimated, does not close. Even
with macros of 1.2 mm\ :sup:`2` the content is 3.2 mm\ :sup:`2`, which needs
5.1 mm\ :sup:`2` of core at 63%.

The bands of the floorplan leave each macro row a fraction of a micron:

================== =========== ============== ===========
band               height (um) macros (um)    margin (um)
================== =========== ============== ===========
ring row 1         220         219.77         0.23
ring logic         280
ring rows 2 and 3  440         2 x 219.77     0.46
lanes              940
profile row        192         191.34         0.66
control            496
history row        192         191.34         0.66
================== =========== ============== ===========

The bands fill 2,760 um, from y = 20 to 2,780 um. The first floorplan's core
is 2,809 um tall, and the macro placement script sets the history row against
the core's north edge and shares the extra 49 um between the lane and control
bands in the ratio 940 to 496.

Across the die, the west column takes the wider single-port bank (784.48 um).
The spine runs from x = 804.6 to 1,094.9 um. The east ring bank of row 1
then ends at 1,780.4 um, 55 um west of the keep-out at 1,835.2 um, which
clears the 40 um macro halo. The narrowest die that holds ring row 1 beside
the keep-out is 20.16 + 784.48 + 290 + 685.49 + 200 = 1,980.1 um.

Throughput
----------

A segment takes ``P = ceil(512 / LANES)`` passes of 832 cycles. Segment ``m``
is correlated when ``m mod K = 0`` and ``m + K <= 313``, with
``K = ceil(832 P / 9,660)``.

======= === ========== === ================ ============ =====
LANES   P   832 P      K   K x 9,663.4      margin       use
======= === ========== === ================ ============ =====
16      32  26,624     3   28,990           2,366        92%
22      24  19,968     3   28,990           9,022        69%
23      23  19,136     2   19,327           191          99%
46      12  9,984      2   19,327           9,343        52%
47      11  9,152      1   9,663            511          95%
57      9   7,488      1   9,663            2,175        77%
64      8   6,656      1   9,663            3,007        69%
96      6   4,992      1   9,663            4,671        52%
======= === ========== === ================ ============ =====

At the design's 57 lanes a pass needs 57 new symbols, which capture
delivers in 57 x 11.6147 = 662 cycles, less than the 832 cycles of a pass,
so the passes run back to back and the bench figure ``segment_cycles`` is
7,488 (6,656 at 64 lanes).

Above about 72 lanes a pass needs more new symbols than capture delivers in
832 cycles, so each pass waits for its last symbol. The figure then is about
(P - 1) x 11.6147 x LANES + 832 cycles less the first window fill, which is
6,311 to 6,407 cycles at 96 lanes, not 832 P = 4,992 (estimate). This does
not change the margin in the table. At 96 lanes the last pass of a segment
ends about 16,660 cycles after the segment's first symbol, and the next
segment's first pass cannot start before about 19,920 cycles. It does mean that a
limit of 832 P for the figure holds only up to about 72 lanes.

At 16 and 23 lanes the margin is small. A stream faster than nominal by
2,366 / 26,624 = 8.9% (16 lanes) or 191 / 19,136 = 1.0% (23 lanes) falls
behind from segment to segment, and at 16 lanes the ring margin below is
exhausted first.

The holding registers drain two cycles a lag, so a pass's sums leave in
2 x LANES cycles (192 at 96 lanes), well inside the next pass of 832 cycles.

Ring margin at 16 lanes
-----------------------

The last pass of a segment reads its first reference symbol ``s`` while the
ring must still hold it. Times are in cycles after the capture of ``s``.

============================================ =========================== ======
event                                        derivation                  cycle
============================================ =========================== ======
symbol ``s + 831`` captured                  831 x 11.6147               9,652
first pass starts, after a 16-cycle fill     9,652 + 16                  9,668
last pass (31) starts                        9,668 + 31 x 832            35,460
symbol ``s`` overwritten (``s + 3,072``)     3,072 x 11.6147             35,680
============================================ =========================== ======

The margin is 220 cycles, 19 symbols. It is gone for a stream faster than
nominal by (3,072 - 831) x 11.6147 / (31 x 832 + 16) - 1 = 0.85%. Pipeline
latencies in capture and in the scheduler shift these times by a few cycles
each, which is small against the margin. The previous correlated segment, three segments earlier,
ends 2,366 cycles before this first pass, so no pass is delayed by the queue.

SRAM read paths
---------------

The read data of every bank go straight from the macro pin into a register.
The clock-to-output figures are from the kit's slow Liberty at 1.08 V and
125 C, for a clock slew of 0.11 ns and a load of 5 fF, and the derate of 5%
applies to the data path.

============================================ ========== ============
item (ns)                                    two-port   single-port
============================================ ========== ============
period less setup uncertainty                7.76       7.76
clock to output                              6.61       6.47
with 5% OCV                                  6.94       6.79
register setup (``sg13g2_dfrbp_1``)          0.19       0.19
left for the wire and local skew             0.63       0.78
============================================ ========== ============

No gate fits in 0.63 ns with wire and skew, so the wrapper's register sits at
the pin. The path closes only if that register shares the clock branch of the
bank's clock pin, because the skew allowed across the whole tree (0.6 ns)
would use up the two-port bank's margin. The clock tree script must keep
each bank and its read registers on one branch.

Hold into the banks is the opposite problem. At sharp slews the slow
Liberty asks for 0.85 ns of hold on the address pins and 1.03 ns on the data
pins, against about 0.35 ns of register clock-to-output. Each of the 832 bank
input pins that are not tied (528 on the two-port banks, 304 on the
single-port banks) therefore needs about 0.5 to 0.7 ns of delay cells.

Chain and timebase
------------------

The output budget of one copy and the input budget of the next add to one
period, 4.0 + 4.0 = 8.0 ns, because abutted copies have no wire between them.
Each side keeps its own 0.24 ns of setup uncertainty.

============================================ ======= =========================
path                                         ns      derivation
============================================ ======= =========================
output register to east pin                  3.76    8.0 - 4.0 - 0.24
west pin to input register, with setup       3.76    8.0 - 4.0 - 0.24
both, across an abutted pair                 7.52    of the pair's 7.76
clock arrival difference between copies      0.24    7.76 - 7.52
============================================ ======= =========================

The port registers sit at the edges, so each side needs about 0.6 ns
(clock-to-output 0.35 ns and a short wire, or a short wire and 0.19 ns setup),
an estimate from the slow Liberty that the placed timing run replaces.

The pass-through uses three registers: the input register at the west edge,
the merge register at the centre and the output register at the east edge.
A beat with ``chain_in_valid`` in cycle ``c`` is in the input register in
cycle ``c + 1``, in the merge register in ``c + 2`` and at ``chain_out_valid``
in ``c + 3``. That is 3 cycles against the limit of 4, a margin of one cycle.

Arithmetic widths
-----------------

================================ ============================== ==============
quantity                         worst case                     width
================================ ============================== ==============
lane product                     2,048 x 7 = 14,336
lane sum, one segment            14,336 x 832 = 11,927,552      25 bits signed
profile, one field               313 segments                   32 bits, saturating
peak power ``I^2 + Q^2``         2 x (2^31)^2 = 2^63            64 bits unsigned
kernel product ``I0 x g``        2^31 x 2^15 = 2^46             47 bits signed
================================ ============================== ==============

The lane sum stays below 2\ :sup:`24` = 16,777,216, so 25 signed bits hold it
exactly, while 24 would not. The most negative sample, -2,048, sets the
magnitude. A field sync segment gives at most 2,048 x 5 x 700 = 7,168,000.

The profile can saturate, since 181 segments at the largest lane sum pass
2\ :sup:`31`. A signal that never clips has at most 2,048 / 7 codes per
level unit, and its main-path sum over a segment is that gain times the mean
squared level (21 for the eight levels), times 832. Over a field of 313
correlated segments this gives 1.60 x 10\ :sup:`9`, 75% of 2\ :sup:`31`. At
the main-path gain of the test cases, 0.085 of full scale per level unit, a
whole field would reach 0.95 x 10\ :sup:`9`, 44%. Saturation therefore needs
a clipped or overloaded input.

IR drop
-------

============== ======== ===================
grid           limit    at 1.2 V
============== ======== ===================
macro          2.0%     24 mV
pair and chip  1.0%     12 mV
sum            3.0%     36 mV
============== ======== ===================

The two limits add to the 3% per rail allowed at the macro's cells.

Clock insertion and skew
------------------------

The clock enters at the centre of the north edge, x = 1,017.6 um in the first
floorplan, and the farthest sinks are the clock pins of ring row 1 at
y = 240 um. The longest route is 669 + 2,609 = 3.3 mm. The ten banks have
sixteen clock pins, ``A_CLK`` and ``B_CLK`` on each of the six two-port
banks and ``A_CLK`` on each of the four single-port banks, and all sixteen
are sinks of the same tree as the registers.

The estimate below uses delays from the kit's slow Liberty and no built tree.

=================================================== ========
stage                                               ns
=================================================== ========
trunk, ``sg13g2_buf_16`` every 0.6 mm, 0.12 ns each 0.7
distribution, four buffer levels of about 0.25 ns   1.0
clock gate ``sg13g2_slgcp_1`` at 65 fF              0.5
insertion                                           2.2
limit                                               3.0
=================================================== ========

The margin of about 0.8 ns is an estimate. The skew limit of 0.6 ns means
that the registers nearest the trunk are padded to the 3.3 mm path of ring
row 1, and the insertion must be measured on the first built tree.
