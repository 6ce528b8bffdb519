Release 2.0: whole sign-off of the static drop closure
======================================================

Commit 8e1256f was cloned afresh, with an empty ``build/``, and built and
judged by the first command, the flow at 4 threads and the sign-off command
at 12 jobs. The others ran in the same clone, the last after it was brought
to commit c4ee50f, which adds only the renewed ``runs/signoff.csv``, so that
the checkout was clean::

    make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12     9,871 s, exit 0   (8e1256f)
    make handoff                                                    5 s, exit 0   (8e1256f)
    signoff run signoff/addax_mep.toml --release -j 8           2,428 s, exit 0   (8e1256f)
    make handoff                                                      exit 0   (c4ee50f)

8e1256f adds to 35d543e the changes of the run record Static drop of release
2.0: Metal2 straps under the TopMetal1 columns and the banks' clock pins
0.35 ns ahead in the tree stage, a row fill without ``decap_8``, a setup
margin of 0.85 ns at global route, and the lockup latch of clk into axi_clk
clocked from higher up its branch after routing; and the floorplan check's
walk from a clock gate back to ``scan_en`` passes delay cells. Its routed
DEF is byte for byte that of the scratch build on which that record's last
table was read.

Macro
-----

``SIGNOFF PASS addax_mep: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, and at the release bars ``SIGNOFF PASS addax_mep:
30 passed; not applicable: frozen, rebuilt, levels, faults`` with ``PASS
record 17 of 17 items passed``.

Report lines of the whole run, with the sign-off command's own time::

    PASS  structure    7 of 7 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  bench        16 of 16 items passed, 241 s
    PASS  slack        36 of 36 items passed, 614 s
    PASS  clocks       16 of 16 items passed, 797 s
    PASS  power        4 of 4 items passed, 1030 s
    PASS  gatesim      24 of 24 items passed, 1112 s
    PASS  lvs          11 of 11 items passed, 1274 s
    PASS  mutants      2 of 2 items passed, 1586 s
    PASS  ir           2 of 2 items passed, 1696 s
    PASS  drc          3 of 3 items passed, 4068 s

=========================== ====================== ======================= =======================
figure                      release 1.1 (ECO)      35d543e                 8e1256f
=========================== ====================== ======================= =======================
setup slack, func, slow     +0.704813 ns           +0.730032 ns            +0.711942 ns
setup slack, func, typ      n/a in the record      +1.917938 ns            +1.930142 ns
setup slack, func, fast     n/a in the record      +2.558388 ns            +2.585163 ns
hold slack, func, fast      +0.079084 ns           +0.106858 ns            +0.093962 ns
hold slack, func, typ       n/a in the record      +0.201639 ns            +0.188110 ns
setup slack, shift, slow    +7.402925 ns           +7.478961 ns            +7.640834 ns
hold slack, shift, fast     n/a in the record      +0.106836 ns            +0.093952 ns
recovery, removal, slow     n/a in the record      +4.7094, +0.68946 ns    +4.4393, +0.62975 ns
clock latency, skew         2.062 ns, 0.208 ns     1.935 ns, 0.254 ns      2.162 ns, 0.589 ns
port skew                   0.1190 ns              0.0833 ns               0.0945 ns
placed cells                115,155                117,623                 119,263
utilization (sign-off)      65.54%                 65.87%                  66.35%
wire length, vias           6,070,085 um, 871,492  6,173,637 um, 880,689   6,681,910 um, 912,200
router violations, DRC      0, 0                   0, 0                    0, 0
power, IR drop              104.02 mW, 0.05%       102.34 mW, 0.09%        106.40 mW, 0.05%
exceptions, endpoints       n/a in the record      12, 681                 12, 681
=========================== ====================== ======================= =======================

Coverage (99.7% of lines, 98.0% of branches), mutants (100%, 90% of
control mutants, the two survivors of release 1.x), segment (7,488 cycles)
and pass-through (3 cycles) are as in 35d543e. The cell figures count the
1,596 spare cells in. The random-cycle compare points of the RTL match are
149 of 58,836 (148 in 35d543e).

The static drop is 0.567 mV on VDD and 0.607 mV on VSS, 0.05%, the figure of
release 1.1. The worst setup path is a ring bank read (bank 5,
``b_rdata[26]``, +0.712 ns), which the banks' lead and not the repair sets;
the pps input into the timebase and the pursuit's multiplier, the worst
paths of the bank lead trial, are at +0.760 and +1.034 ns. The sign-off
command's clock latency and skew figures (the mean register arrival and its
own skew figure, which has no limit) rose with the deeper tree: the banks'
clock pins are built 0.35 ns ahead of the registers, and the latest register
is clocked at 2.168 ns. Its clock slew item now names the moved lockup latch
(``scan_lockup_4_0/GATE_N``, 105 ps at typical against a limit of 150 ps),
which hangs on a net higher in the tree than a leaf. Power rose by 4.1 mW
against 35d543e: the clock network by 2.4 mW (20.3 to 22.7 mW), the
combinational cells by 1.2 mW and the registers by 0.4 mW. The wire length
rose by 8%, from the cells that the straps moved and the deeper tree.

Density configuration
---------------------

``SIGNOFF OPEN addax_mep_density (not signed off): 28 passed; open: drc``,
on TM2.c alone::

    OPEN  drc          3 of 4 items passed, 3814 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

The density deck read Activ 38.57% and GatPoly 19.54% (39.01% and 20.64% in
35d543e): the fill without ``decap_8`` has less Activ, and the kit's minimum
is 35%.

Pair
----

``SIGNOFF OPEN addax_pair (not signed off): 28 passed; open: sdc``, on its
two ``tool:`` port-budget rows alone, which fail in signoff 1.6d as before
(for example ``input_delay/func``: [1.928, 5.731] ns against the mean clock
arrival). Setup +0.932 ns, hold +0.169 ns, 213.1 mW, 0.03% of static drop.
Its setup is below 35d543e's +0.963 ns and release 1.1's +0.959 ns.

Own checks
----------

======================== =====================================================
check                    result
======================== =====================================================
floorplan, placed        64.57% without spares, 64.91% with them, 114 spare
                         groups whole, 8 chains of 2,322 and 2,323
floorplan, routed        66.40% without spares, 66.74% with them, every
                         clock gate's SCE from ``scan_en``
clock tree               insertion 2.168 ns, skew 0.563 ns at slow (limits
                         3.0, 0.6 ns), SRAM clock pins included
reset tree               at most 4 buffers in series, recovery +5.311 ns at
                         slow and removal +0.270 ns at fast at the least
reset tree, lengthened   refused with 11 buffers in series (limit 6)
scan enable              shift constraints read, and refused with one enable
                         held at 0
Liberty against layout   worst arc 13 ps at slow, 10 at typ, 9 at fast (50 ps)
scan shift               PASS, 8 chains, 4,646 shift cycles
four-state after reset   11 control outputs known for 4,078 ns
reset probe              81 releases of ``reset_min`` checked edge by edge
lanes                    16, 47, 64 and 96 lanes, and whole fields at 16
                         and 64 lanes, pass
pair flat timing         PASS, every group within 21 ps
======================== =====================================================

Hand-off and picture
--------------------

``make handoff``: 16 files in ``build/handoff``, commit c4ee50f26e31 (clean), sign-off
verdict PASS from the whole run's report. The placement database
(``3_place.def``) is byte for byte that of 35d543e, since the straps go in
at the tree stage, so the picture of the placed macro in the README stays as
it was.

Continuous integration
----------------------

``bash .ci/run`` on a fresh clone of 8e1256f, with an empty ``build/`` and
an empty ``HOME``, passed 7 of 7 steps in 1,752 s, while the pair's
sign-off and the release run of this record ran beside it. The layout line
took ``make ci-flow`` 1,469 s, ``ci-equiv`` 60 s, ``ci-early`` 86 s and
``ci-floorplan`` 135 s; beside it the function line took ``model-test``
2 s, ``reset-probe`` 268 s and ``ci-function`` 1,061 s.
