Flat timing of the pair
=======================

``tests/flat_timing.tcl`` times the routed pair flat: both copies from the
macro's routed netlist, linked into the pair's netlist with their
hierarchy, each copy's parasitics read with ``read_spef -path`` and the
pair's own on top. It reads the pair's functional constraints and adds the
macro's bounds between ``clk`` and ``axi_clk``, which the pair's constraints
lack because the models hide every crossing. A second session at the same
corner times the pair from the copies' Liberty models, and the last step
compares the two by kind of path and path group. Flat, the ports count from
the mean arrival of the copies' own registers, because the sign-off helper
finds them there.

The run was ``make pair-flat-timing
PAIR_COPY_SPEF=build/addax_mep/pnr/6_views_%.spef``, since the current
models were written from those nominal parasitics. Each session takes about
10 s on 4 threads. Slack in ns:

========= ========== ====== ======= ======= ======= ======= ======= =======
paths     group      check  slow                    fast
--------- ---------- ------ ----------------------- -----------------------
\                           flat    models  apart   flat    models  apart
========= ========== ====== ======= ======= ======= ======= ======= =======
all       clk        setup  +0.669                  +2.861
all       clk        hold   +0.193                  +0.080
all       axi_clk    setup  +7.318                  +7.574
all       axi_clk    hold   +0.449                  +0.156
all       crossings  setup  +0.344                  +4.803
west_east clk        setup  +3.771  +3.767  -0.004  +6.127  +6.123  -0.004
west_east clk        hold   +1.300  +1.298  -0.002  +0.515  +0.514  -0.001
east_west clk        setup  +4.538  +4.533  -0.005  +6.434  +6.430  -0.004
east_west clk        hold   +1.575  +1.578  +0.003  +0.604  +0.607  +0.003
inputs    clk        setup  +0.977  +1.121  +0.144  +2.861  +2.922  +0.061
inputs    clk        hold   +0.739  +0.606  -0.133  +0.250  +0.193  -0.057
inputs    axi_clk    setup  +7.876  +7.879  +0.003  +8.988  +8.990  +0.002
inputs    axi_clk    hold   +0.506  +0.503  -0.003  +0.173  +0.172  -0.001
inputs    reset      setup  +6.275  +6.239  -0.036  +7.075  +7.059  -0.016
outputs   clk        setup  +2.004  +1.884  -0.120  +3.253  +3.200  -0.053
outputs   clk        hold   +1.151  +1.319  +0.168  +0.435  +0.512  +0.077
outputs   axi_clk    setup  +8.417  +8.431  +0.014  +9.210  +9.218  +0.008
outputs   axi_clk    hold   +0.492  +0.513  +0.021  +0.173  +0.181  +0.008
========= ========== ====== ======= ======= ======= ======= ======= =======

The rows ``all`` hold every path of the flat pair, those inside the copies
included, and ``crossings`` the bounds between the two clocks (the
``path delay`` group). Recovery and removal inside the copies have +2.453
and +0.783 ns at slow, +5.563 and +0.285 ns at fast.

Flat timing
-----------

The flat pair has no negative slack in any group at either corner. Its
worst setup and hold lie inside the copies. The worst setup equals the
margin that the slow model states for the copy's own paths (its minimum
period leaves +0.669 ns), so the pair's tree, 0.39 ns to both copies with no
skew between them, takes nothing from the copies. The paths between the
copies keep 3.77 ns of setup and 0.52 ns of hold.

Models against flat
-------------------

Between the copies, on the AXI4-Lite ports and on the resets, the models
agree with the flat timing within 36 ps. On the ``clk`` ports they differ
by 0.12 to 0.17 ns at slow and 0.05 to 0.08 ns at fast, always in pairs of
opposite sign (setup against hold). The cause is the reference of the
budgets, not the models' arcs. The pair's constraints count from the
midpoint of the earliest and latest register that the model gives
(2.058 ns at slow), while the mean arrival of the copies' registers is
2.195 ns, because most registers sit near the latest end of the tree. The
models carry no mean, so the pair's constraints cannot do better from them.
On ``axi_clk`` the midpoint and the mean agree.

The script fails on these eight rows, which exceed the 50 ps that the
Addax-MEP integration manual, section Hand-off views, allows a model at
each port. They stay failing until the views hand on the copies' mean clock
arrival at each corner.

Not checked
-----------

Only the functional mode was timed flat. Both copies and the pair carry
nominal parasitics here, while sign-off scales the capacitance by 1.12 at
slow and 0.88 at fast, so the figures inside the copies are kinder than the
macro's sign-off (+0.329 ns of setup at slow and +0.061 ns of hold at fast).
Once the views are written from the scaled parasitics, ``make
pair-flat-timing`` reads those by default.
