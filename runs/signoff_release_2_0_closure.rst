Release 2.0: whole sign-off after timing closure
================================================

Commit 35d543e was cloned afresh, with an empty ``build/``, and built and
judged by the first command, the flow at 4 threads and the sign-off command
at 12 jobs. The others ran in the same clone after it was brought to commit
9bd3949, which adds the renewed ``runs/signoff.csv``, the picture, a record
and a self-test of the reset tree check, so that the checkout was clean::

    make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12     8,670 s, exit 0   (35d543e)
    make handoff                                                    4 s, exit 0   (9bd3949)
    signoff run signoff/addax_mep.toml --release -j 14          1,395 s, exit 0   (9bd3949)
    make check-reset-tree-lengthened check-scan-enable                exit 0   (9bd3949)

The first synthesized the RTL, laid it out from the floorplan to the GDS,
made the views, and ran the macro's whole sign-off, the density
configuration's on the same files, the pair's on a layout built from the new
views, and last the project's own checks. Its layout equals that of trial D
in the run record Release 2.0: timing closure and the pair's reset bound, to
the last digit of every slack.

Macro
-----

``SIGNOFF PASS addax_mep: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, and at the release bars ``SIGNOFF PASS addax_mep:
30 passed; not applicable: frozen, rebuilt, levels, faults`` with ``PASS
record 17 of 17 items passed``.

Report lines of the whole run, with the sign-off command's own time::

    PASS  structure    7 of 7 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  bench        16 of 16 items passed, 286 s
    PASS  crossings    8 of 8 items passed, 310 s
    PASS  coverage     8 of 8 items passed, 677 s
    PASS  slack        36 of 36 items passed, 702 s
    PASS  lvs          11 of 11 items passed, 1268 s
    PASS  exceptions   3 of 3 items passed, 1350 s
    PASS  clocks       16 of 16 items passed, 1351 s
    PASS  gatesim      24 of 24 items passed, 1390 s
    PASS  mutants      2 of 2 items passed, 1703 s
    PASS  ir           2 of 2 items passed, 1730 s
    PASS  drc          3 of 3 items passed, 3651 s

=========================== ====================== ======================= =======================
figure                      release 1.1 (ECO)      83e52a6                 35d543e
=========================== ====================== ======================= =======================
setup slack, func, slow     +0.704813 ns           +0.583493 ns            +0.730032 ns
setup slack, func, typ      n/a in the record      +2.102573 ns            +1.917938 ns
setup slack, func, fast     n/a in the record      +2.662875 ns            +2.558388 ns
hold slack, func, fast      +0.079084 ns           +0.034069 ns            +0.106858 ns
hold slack, func, typ       n/a in the record      +0.086760 ns            +0.201639 ns
setup slack, shift, slow    +7.402925 ns           +7.157200 ns            +7.478961 ns
hold slack, shift, fast     n/a in the record      +0.082818 ns            +0.106836 ns
clock latency, skew         2.062 ns, 0.208 ns     2.249 ns, 0.204 ns      1.935 ns, 0.254 ns
port skew                   0.1190 ns              0.0808 ns               0.0833 ns
placed cells                115,155                117,821                 117,623
utilization (sign-off)      65.54%                 66.01%                  65.87%
wire length, vias           6,070,085 um, 871,492  6,177,525 um, 881,741   6,173,637 um, 880,689
router violations, DRC      0, 0                   0, 0                    0, 0
power, IR drop              104.02 mW, 0.05%       105.10 mW, 0.06%        102.34 mW, 0.09%
exceptions, endpoints       n/a in the record      n/a in the record       12, 681
=========================== ====================== ======================= =======================

Coverage (99.7% of lines, 98.0% of branches), mutants (100%, 90% of
control mutants, the two survivors of release 1.x), segment (7,488 cycles)
and pass-through (3 cycles) are as in 83e52a6. The cell figures count the
1,596 spare cells in.

Setup at the typical and fast corners fell by 0.1 to 0.2 ns against
83e52a6, where no limit is near. The worst setup path is ``u_pursuit.state[0]``
to ``u_pursuit.u_multiplier_q.top_product[30]``, the worst hold is from the
ring's read register ``a_rdata[13]`` of bank 0 into lane 56 at fast.

Static drop rose to 0.09% (1.08 mV, limit 2.0%) though power fell. The
worst node lies in the spine at x = 828 to 868 um, y = 510 um, on a stretch
of Metal1 rail between two via stacks 60 um apart that carries a clock leaf
buffer (``clkbuf_leaf_365_clk``) and capture registers; the grid there is
the same as in 83e52a6, where that stretch read 0.47 mV and the worst node
lay at the clock root on the north edge (0.75 mV). The grid was not changed
for it.

Density configuration
---------------------

``SIGNOFF OPEN addax_mep_density (not signed off): 28 passed; open: drc``,
on TM2.c alone::

    OPEN  drc          3 of 4 items passed, 3266 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

The density deck read Activ 39.01% and GatPoly 20.64%.

Pair
----

``SIGNOFF OPEN addax_pair (not signed off): 28 passed; open: sdc``, on its
two ``tool:`` port-budget rows alone, which fail in signoff 1.6d as before
(for example ``input_delay/func``: [1.756, 5.541] ns against the mean clock
arrival). Setup +0.963 ns, hold +0.166 ns, 205.0 mW, 0.03% of static drop.

Own checks
----------

======================== =====================================================
check                    result
======================== =====================================================
floorplan, placed        64.57% without spares, 64.91% with them, 114 spare
                         groups whole, 8 chains of 2,322 and 2,323
floorplan, routed        65.92% without spares, 66.26% with them
clock tree               insertion 1.993 ns, skew 0.545 ns at slow (limits
                         3.0, 0.6 ns), SRAM clock pins included
reset tree               at most 4 buffers in series, recovery +5.364 ns and
                         removal +0.777 ns at slow, +6.860 and +0.278 ns at
                         fast
reset tree, lengthened   refused with 11 buffers in series (limit 6)
scan enable              shift constraints read, and refused with one enable
                         held at 0
Liberty against layout   worst arc 13 ps at slow, 10 at typ, 9 at fast (50 ps)
scan shift               8 chains, 4,646 shift cycles, 0 wrong bits
four-state after reset   11 control outputs known for 4,078 ns
reset probe              81 releases of ``reset_min`` checked edge by edge
lanes                    16, 47 and 64 lanes pass
pair flat timing         PASS, every group within 23 ps (reset input
                         -0.002 ns at slow, -0.013 ns at fast)
======================== =====================================================

The two self-tests of the last rows were added after 35d543e and ran on
this build at 9bd3949.

Hand-off
--------

``make handoff``: 16 files in ``build/handoff``, commit 9bd394955437
(clean), sign-off verdict PASS from the whole run's report.

Continuous integration
----------------------

``bash .ci/run`` on a fresh clone of 9bd3949, with an empty ``build/`` and
an empty ``HOME``, passed 7 of 7 steps in 1,712 s. The layout line took
``make ci-flow`` 1,266 s, ``ci-equiv`` 191 s, ``ci-early`` 94 s and
``ci-floorplan`` 160 s; beside it the function line took ``model-test`` 2 s,
``reset-probe`` 244 s and ``ci-function`` 1,186 s at 4 jobs a level. CI of
83e52a6's base had taken about 2,400 to 2,760 s with its steps in one line.
