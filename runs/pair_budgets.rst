Port budgets of the pair
========================

In the first layout of the pair every budget counted from the edge of the
clock at the pair's own ports. The pair has no register of its own, and the
sign-off helper that finds the mean clock arrival leaves macros out, so its
reference was the ideal edge. The copies' models fold the clock tree inside
each copy (1.75 to 2.30 ns of ``clk`` at the slow corner) into their setup
and hold arcs once clocks are propagated, so the inputs missed hold by about
that tree and the longest outputs missed setup::

    Startpoint: tb_pps_in (input port clocked by clk)
    Endpoint: u_west (rising edge-triggered flip-flop clocked by clk)
    Path Type: min          -1.89   slack (VIOLATED)

With ideal clocks the timer does the opposite: it subtracts the tree of the
model from the capture clock (``macro clock tree delay`` in the path), so
before the tree the copies' registers already sit at the edge and the
budgets need no change.

Fix
---

Behind the tree, each port now counts from the clock pin of the copy that
it serves plus the tree inside that copy. The constraints read the tree from
the model at the session's corner (``report_clock_latency
-include_internal_latency`` less the same report without it), take the
midpoint of the earliest and latest register, and derate it by the 5% of the
pair's own cells and wires, early for the ``-min`` side and late for the
``-max`` side. Because that tree differs by corner and a delay has one
value, a session with more than one corner is refused, and the pair's
layout scripts time one corner a session: repair at the slow corner and a
report at the fast one. The reset bounds (``set_max_delay
-ignore_clock_latency``) are cut by the same tree for each capturing clock,
because the model keeps it in its arcs where the option does not reach.

The budgets themselves are the macro's own less 0.4 ns for the port buffer
and the wire across the 40.32 um margin ring: stream 3.2 ns, chain and
timebase 3.6 ns, AXI4-Lite 6.0 ns and scan 3.6 ns (7.6 ns in shift). The
port buffers came out at 0.11 to 0.55 ns at the slow corner, the largest on
the chain inputs, whose macro pins carry 0.16 pF. The copies' tree at the
three corners:

=========== ========= ========= =========
clock       slow (ns) typ (ns)  fast (ns)
=========== ========= ========= =========
``clk``     2.058     1.336     0.919
``axi_clk`` 0.362     0.231     0.158
=========== ========= ========= =========

Results
-------

=============================== ============ ============
routed pair                      setup (ns)   hold (ns)
=============================== ============ ============
budgets from the ideal edge      -0.74        -1.89
budgets from the copies' tree    +1.11 slow   +0.17 fast
=============================== ============ ============

The second row is the sign-off command's slack check on the routed pair
(36 of 36 items, every mode and corner), timed through the copies' models.

Open
----

The sign-off constraint check restates each budget against the mean arrival
of the pair's own registers, and finds none, so it reads the budgets as
written, with the copies' tree included::

    fail input_delay/func: chain_in_active, ... : [1.958, 5.765] ns against
      the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.2)
    fail output_delay/func: chain_in_ready, ... : [-2.165, 1.642] ns against
      the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.6)

The budgets are held instead by the flat timing of the pair, which counts
them from the mean arrival of the copies' own registers (see the flat timing
record). The midpoint of the model's earliest and latest register lies
0.14 ns (slow) and 0.06 ns (fast) before that mean for ``clk``, and on it for
``axi_clk``.
