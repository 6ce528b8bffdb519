Lane count
==========

The lane count was set from the first full-size synthesis and placement,
to bring the placed macro nearest 110,000 cells without padding the design
or cutting its function.

========= ====== ======= ============= =========== ========= ===============
``LANES`` passes K       cycles a      synthesized placed    placed setup
                         segment       cells       cells     slack (slow)
========= ====== ======= ============= =========== ========= ===============
64        8      1       6,656         104,208     117,390   +0.06 ns
57        9      1       7,488         97,702      110,488   +0.35 ns
========= ====== ======= ============= =========== ========= ===============

Both rows come from ``make synth`` and ``make mep-place`` (with
``LANES=57`` for the second) on the RTL of the lane-count commit. Placed
cells are the placed database's instances less the ten SRAMs, before the
clock tree and filler. A lane costs about 930 synthesized and 990 placed
cells, so 56 lanes would place about 109,500 cells and 58 about 111,500.

``LANES`` is 57. Its nine passes cover 513 lags, so only one lane is masked
in the last pass, and a segment still takes 7,488 of the 9,663 cycles that
it lasts at 10.762 MHz, so every segment is correlated (K = 1). The locked
throughput goal of 6,656 cycles is the figure at 64 lanes. At 57 lanes the
specification's figure is 832 x 9 = 7,488 cycles, and the goal stands in the
pending list with that reason.
