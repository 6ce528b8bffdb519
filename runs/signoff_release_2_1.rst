Release 2.1: whole sign-off on a fresh clone
============================================

Commit 35a0fcc was cloned afresh, with an empty ``build/`` that links to a
cache folder, and built and judged by the first command, the flow at 4
threads and the sign-off command at 12 jobs. The others ran in the same
clone at the same commit::

    make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12     17,407 s, exit 0
    make handoff                                                    5 s, exit 0
    make eco-handoff                                                6 s, exit 0
    signoff run signoff/addax_mep_eco.toml --release -j 12 \
      --out build/signoff/eco_release                            2,103 s, exit 0

The two hand-off targets ran while the ECO's density configuration was
being judged, and read the reports of the runs that had ended. The release
bars got their own folder, so that the whole run's report of the ECO, which
the hand-off names, stays as it was written.

The run renewed ``runs/signoff.csv`` without a change to the rows of
release 2.0's macro, its density configuration and the ECO's configuration,
added the rows of the ECO's density configuration, which had not been run
before, and wrote the pair's rows from the pair on the ECO's copies; the
commit after 35a0fcc adds them.

The locked limits
-----------------

The clone first lay in a folder without the project's locked limits beside
it, and the first two runs, the macro and its density configuration, report
``N/A lock`` ("nothing was compared"). The clone was moved beside them while
the density configuration ran, leaving a link at its old path, so the ECO's
configuration, its density configuration, the pair and the release bars
compared the lock and passed it, 1 of 1. ``signoff lock`` in the clone at
the same commit printed ``LOCK PASS`` (0 of 2 locked files missing or
changed). The limit files that the macro's two configurations include are
the files that the lock check passed.

Release 2.0: the macro and its density configuration
----------------------------------------------------

``SIGNOFF PASS addax_mep: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record`` in 4,099 s, and ``SIGNOFF OPEN addax_mep_density
(not signed off): 27 passed; open: drc; not applicable: lock, frozen,
rebuilt, levels, faults, record`` in 3,691 s, on TM2.c alone, which the
pending list holds. Every figure that the two runs wrote is release 2.0's
own record to the last digit (setup +0.711942 ns, hold +0.093952 ns, 106.40
mW, 0.607 mV), so ``runs/signoff.csv`` kept its rows. The density deck read
Activ 38.57% and GatPoly 19.54%, as in release 2.0.

Release 2.1: the ECO's configuration
------------------------------------

``SIGNOFF PASS addax_mep_eco: 30 passed; not applicable: rebuilt, levels,
faults, record`` in 3,961 s. Report lines, with the sign-off command's own
time::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 408 s
    PASS  equiv        6 of 6 items passed, 411 s
    PASS  slack        36 of 36 items passed, 605 s
    PASS  frozen       13 of 13 items passed, 613 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  clocks       16 of 16 items passed, 1027 s
    PASS  gatesim      24 of 24 items passed, 1429 s
    PASS  lvs          11 of 11 items passed, 1456 s
    PASS  mutants      2 of 2 items passed, 1817 s
    PASS  ir           2 of 2 items passed, 2020 s
    PASS  drc          3 of 3 items passed, 3960 s
    PASS  goals        7 of 7 items passed, 0 s

=========================== ======================= =======================
figure                      release 2.0, this clone release 2.1, this clone
=========================== ======================= =======================
cells added, removed        n/a                     0, 0
cells resized, moved        n/a                     0, 0
nets rerouted (goal 18)     n/a                     18
setup slack, func, slow     +0.711942 ns            +0.711942 ns
setup slack, func, typ      +1.930142 ns            +1.929764 ns
setup slack, func, fast     +2.585163 ns            +2.585113 ns
hold slack, func, fast      +0.093962 ns            +0.093962 ns
hold slack, func, typ       +0.188110 ns            +0.188110 ns
setup slack, shift, slow    +7.640834 ns            +7.640834 ns
hold slack, shift, fast     +0.093952 ns            +0.093952 ns
clock latency, skew         2.162 ns, 0.589 ns      2.163 ns, 0.589 ns
placed cells                119,263                 119,263
wire length, vias           6,681,910 um, 912,200   6,683,536 um, 912,253
router violations, DRC      0, 0                    0, 0
power, IR drop              106.40 mW, 0.05%        106.42 mW, 0.05%
exceptions, endpoints       12, 681                 13, 684
lines, branches covered     99.69%, 98.01%          99.69%, 98.01%
mutants, control mutants    100%, 90%               100%, 90%
=========================== ======================= =======================

The ECO's row of exceptions adds the one hold exception of its own shift
constraints; its three endpoints are the used flip-flop's data input at the
three corners. The typical and fast setup move by less than 0.4 ps, and the
wire grows by 1,626 um and 53 vias.

Release 2.1: the ECO's density configuration
--------------------------------------------

``SIGNOFF OPEN addax_mep_eco_density (not signed off): 29 passed; open:
drc; not applicable: rebuilt, levels, faults, record`` in 3,342 s, the
first run of this configuration, on TM2.c alone, which the pending list
holds::

    OPEN  drc          3 of 4 items passed, 3341 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

The density deck read the ECO's stream as it read release 2.0's, but for
Metal2, where the ECO's wires replace fill:

=========== ============ ============ ==============
layer       release 2.0  release 2.1  kit's window
=========== ============ ============ ==============
Activ       38.57%       38.57%       35 to 55%
GatPoly     19.54%       19.54%       at least 15%
Metal1      44.33%       44.33%       35 to 60%
Metal2      38.07%       38.06%       35 to 60%
Metal3      39.29%       39.29%       35 to 60%
Metal4      43.01%       43.01%       35 to 60%
Metal5      52.84%       52.84%       35 to 60%
TopMetal1   38.98%       38.98%       25 to 70%
TopMetal2   0%           0%           25 to 70% (the chip's)
=========== ============ ============ ==============

Its other figures are the ECO configuration's, which it wrote to
``runs/signoff.csv`` as new rows.

The pair on the ECO's copies
----------------------------

The pair was laid out on the ECO's copies in the same clone (``make
pair-gds``, which also ran while the ECO's configuration was judged) and
judged last, in 689 s: ``SIGNOFF OPEN addax_pair (not signed off): 28
passed; open: sdc; not applicable: frozen, rebuilt, goals, faults, record``,
on its two ``tool:`` port-budget rows alone, which fail in signoff 1.6d as
before (``input_delay/func``: [1.928, 5.731] ns against the mean clock
arrival). The lock (2 of 2) and the levels check passed. Setup +0.927 ns,
hold +0.169 ns, 213.1 mW, 0.03% of static drop, as in the pair's run of the
run record Release 2.1: the PPS seen ECO.

With ``--record`` the run wrote its figures over the pair's rows of
``runs/signoff.csv``, which were those of the pair on release 2.0's copies:
setup 0.932381 to 0.927342 ns, power 213.111 to 213.144 mW, cell area
6,245.16 to 6,259.68 um2 (the pair's own buffers, which its flow places on
the ECO's models), wire 27,506.6 to 27,508.7 um. The record check now
compares later runs of the pair with the pair on the ECO's copies.

Own checks
----------

The whole run's own checks, on release 2.0's layout and, by ``make
eco-own-checks``, on the ECO's (a run of ``make own-checks`` in the same
clone, while the ECO's configuration was judged, gave the same lines):

======================== =====================================================
check                    result
======================== =====================================================
floorplan, release 2.0   64.57% placed and 66.40% routed without spares, 114
                         groups whole, 8 chains of 2,322 and 2,323
floorplan, ECO           9 used spares accepted in ``spare_12_6``, 113 spare
                         flip-flops apart and 1 used, ``spare_12_6_flop``
                         named as the ``PPS_SEEN`` register
clock tree, both         insertion 2.168 ns, skew 0.563 ns at slow (limits
                         3.0, 0.6 ns), SRAM clock pins included
reset tree, both         at most 4 buffers in series, recovery +5.311 ns
                         at slow at the least
reset tree, lengthened   refused with 11 buffers in series (limit 6)
scan enable              refused with one enable held at 0
Liberty against layout   worst arc 13 ps at slow, 10 at typ, 9 at fast (50
                         ps), on both
scan shift, both         PASS, 8 chains, 4,646 shift cycles
four-state after reset   11 control outputs known for 4,078 ns on both;
                         ``STATUS`` reads 0x8 after the pulse on the ECO
reset probe, lanes       pass
pair flat timing         PASS, every group within 21 ps
======================== =====================================================

Hand-off
--------

``make handoff``: 16 files in ``build/handoff``, commit 35a0fccb30da
(clean), sign-off verdict PASS from the whole run's report of the macro.
``make eco-handoff``: 17 files in ``build/handoff_eco``, commit 35a0fccb30da
(clean), sign-off verdict PASS from the whole run's report of the ECO, with
``addax_mep_used_spares.csv`` and the spare list of 114 groups, 1,596
cells, 9 of them used.

Release bars
------------

``signoff run signoff/addax_mep_eco.toml --release`` in 2,103 s:
``SIGNOFF PASS addax_mep_eco: 31 passed; not applicable: rebuilt, levels,
faults``, with ``PASS record 17 of 17 items passed`` against the rows that
the whole run wrote, and ``PASS lock 1 of 1``. At the release bars the DRC
runs the kit's main deck alone ("the kit's extra rules were not run: this
is a release of over 10,000 cells"), in 1,426 s; the whole run above ran
them and passed.
