Release 2.0: whole sign-off from a fresh clone
==============================================

Commit 83e52a6 was cloned afresh, with an empty ``build/``, and built and
judged by the first command, the flow at 4 threads and the sign-off command
at 12 jobs. The other two ran in the same clone after it was brought to
commit 348355e, which adds the renewed ``runs/signoff.csv`` and records and
documents only, so that the checkout was clean::

    make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12     8,918 s, exit 2   (83e52a6)
    make handoff                                                    5 s, exit 0   (348355e)
    signoff run signoff/addax_mep.toml --release -j 14          1,557 s, exit 0   (348355e)

The first command's exit 2 is ``make pair-flat-timing`` alone, the last of
the own checks (below). Every other step passed or ended OPEN on items of
the pending list.

The first synthesized the 2.0 RTL, laid it out from the floorplan to the GDS
with the spare cells, the reset tree, the decap fill and the device fill,
made the views, and ran the macro's whole sign-off, then the density
configuration's on the same files, then laid out the pair on the 2.0 views
and ran its whole sign-off, and last the project's own checks. The flow's
results equal those of the same scripts in the working tree at 4 threads
(placed cells, slack and wire length to the last digit).

Macro
-----

``SIGNOFF PASS addax_mep: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``

Report lines, with the sign-off command's own time for each check::

    PASS  structure    7 of 7 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  bench        16 of 16 items passed, 302 s
    PASS  coverage     8 of 8 items passed, 366 s
    PASS  crossings    8 of 8 items passed, 373 s
    PASS  electrical   19 of 19 items passed, 624 s
    PASS  slack        36 of 36 items passed, 628 s
    PASS  clocks       16 of 16 items passed, 921 s
    PASS  constrained  19 of 19 items passed, 921 s
    PASS  rtl          7 of 7 items passed, 1090 s
    PASS  gatesim      24 of 24 items passed, 1149 s
    PASS  lvs          11 of 11 items passed, 1300 s
    PASS  routing      6 of 6 items passed, 1408 s
    PASS  mutants      2 of 2 items passed, 1591 s
    PASS  ir           2 of 2 items passed, 1784 s
    PASS  drc          3 of 3 items passed, 3590 s

The spare cells needed no ``[[allow]]`` or ``[[inserted]]`` entry: structure,
equiv, rtl, clocks and constrained accept them as they are. The kit's DRC
deck, extra rules included, found nothing on the stream with the decaps and
the Activ and GatPoly fill, M1.b among its rules.

=========================== ====================== ======================
figure                      release 1.1 (ECO)      release 2.0
=========================== ====================== ======================
setup slack, func, slow     +0.704813 ns           +0.583493 ns
hold slack, func, fast      +0.079084 ns           +0.034069 ns
setup slack, shift, slow    +7.402925 ns           +7.157200 ns
hold slack, shift, fast     n/a in this record     +0.082818 ns
clock latency, skew         2.062 ns, 0.208 ns     2.249 ns, 0.204 ns
port skew                   0.1190 ns              0.0808 ns
cells from synthesis        97,657                 97,782
placed cells                115,155                117,821
utilization (sign-off)      65.54%                 66.01%
wire length, vias           6,070,085 um, 871,492  6,177,525 um, 881,741
router violations, DRC      0, 0                   0, 0
power, IR drop              104.02 mW, 0.05%       105.10 mW, 0.06%
lines, branches covered     99.7%, 98.1%           99.7%, 98.0%
mutants caught              100%, 90% control      100%, 90% control
segment, pass-through       7,488, 3 cycles        7,488, 3 cycles
=========================== ====================== ======================

The sign-off command's cell figures count the 1,596 spare cells in. The two
control survivors are those of release 1.x, the lane hold gate of group 14
and bit 8 of the scheduler's segment index.

Setup and hold below release 1.1
--------------------------------

Both stay above their limits, but both are below release 1.1's figures.

The worst setup path, +0.583 ns, runs from ``u_regs.state[1]`` to
``u_regs.threshold[62]`` through two of four delay cells
(``hold101047`` to ``hold101050``, 0.86 ns together at fast) that hold repair
put on the threshold register's data input for the crossing path from
``u_axi.req_wdata[30]``. The router's constraints time hold between
``clk`` and ``axi_clk``, because the shift mode clocks both in phase and
checks hold on those paths, so the repair is needed. A trial in a scratch clone at 3 threads took that
hold check out of the router's constraints, and also placed the reset
synchronizers beside their pins. Sign-off's slack check then failed the
shift mode's hold at every corner, worst -1.305 ns at slow on ``u_axi.req``
to ``u_regs.u_req_sync.meta`` (165 to 176 endpoints missed), and read setup
+0.511 ns, so the trial was rejected.

The worst hold, +0.034 ns at fast, is into ``A_DIN[6]`` of history bank 0
from ``u_tracker.hw_data[6]``, where the router's own estimate had left its
0.1 ns margin.

Density configuration
---------------------

``SIGNOFF OPEN addax_mep_density (not signed off): 28 passed; open: drc; not
applicable: frozen, rebuilt, levels, faults, record``, on the same files::

    OPEN  drc          3 of 4 items passed, 3469 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1006.80, 1409.52) in addax_mep [open: the specification leaves TopMetal2 to the chip's grid, ...]

The density deck read Activ 39.07%, GatPoly 20.64% and TopMetal2 0%, and
found no other marker (run record Density of the macro's stream). Its other
checks gave the macro's figures.

Pair
----

``SIGNOFF OPEN addax_pair (not signed off): 28 passed; open: sdc; not
applicable: frozen, rebuilt, goals, faults, record``

The pair was laid out on the 2.0 views and stream, and its levels check read
the macro's report of the same run. Only the port-budget items of sdc fail,
as in release 1.1, and the pending list holds them as ``tool:`` rows. Its
routed setup slack is +0.916 ns (+0.959 ns in release 1.1) and hold
+0.162 ns (+0.158 ns), at 210.5 mW and 0.03% of static drop.

Own checks
----------

======================== =====================================================
check                    result
======================== =====================================================
floorplan, placed        64.57% without spares, 64.91% with them, every item
                         PASS, 114 spare groups whole, 114 spare flip-flops
                         apart, 8 chains of 2,322 and 2,323
floorplan, routed        66.06% without spares, 66.40% with them
clock tree               insertion 2.254 ns, skew 0.411 ns at slow (limits
                         3.0, 0.6 ns), SRAM clock pins included
reset tree               at most 4 buffers in series, recovery +5.300 ns and
                         removal +0.770 ns at slow, +6.858 and +0.275 ns at
                         fast
Liberty against layout   worst arc 13 ps at slow, 10 at typ, 9 at fast (50 ps)
scan shift               8 chains, 4,646 shift cycles
four-state after reset   11 control outputs known for 4,078 ns
reset probe              81 releases of ``reset_min`` checked edge by edge
lane counts              16, 47, 64 and 96 lanes and both whole fields pass
pair flat timing         FAIL, the reset input (below)
======================== =====================================================

``make pair-flat-timing`` compares the pair's flat timing through both
copies' netlists with its timing through their models::

    inputs   reset      setup      6.256     6.072    -0.184 models off by more than 0.05 ns   (slow)
    inputs   reset      setup      7.075     6.974    -0.101 models off by more than 0.05 ns   (fast)
    FAIL flat timing of the pair: 2 faults

Every other row lies within 29 ps. The models read less slack than flat
timing, so a top timed on them errs on the safe side at the reset input. In
release 1.1 the same row read -0.036 and -0.016 ns. The flat figure hardly
moved (+6.275 to +6.256 ns at slow), while the model's fell by 0.167 ns, and
the macro's clock latency at slow, as the sign-off command gives it, rose
from 2.062 to 2.249 ns. The
reset's constraint ignores clock latency in flat timing, and the model's
reset arc counts from the clock pin, which may explain the difference. That
was not proved. A trial in a scratch clone with the synchronizers placed
beside their pins read -0.230 ns, so the internal reset wire is not the
cause.

Release bars
------------

``SIGNOFF PASS addax_mep: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with ``PASS record 17 of 17 items passed`` against the rows
that the whole run wrote, ``lvs`` in 1,363 s and ``drc`` in 1,546 s. The
release leaves out the kit's extra DRC rules because the design is over
10,000 cells; the whole run ran them and they passed.

Hand-off
--------

``make handoff`` at commit 348355e, a clean checkout::

    sparelist: 114 groups, 1596 cells in build/handoff/addax_mep_spares.csv
    handoff: 16 files in build/handoff, commit 348355ea6ead (clean)
    handoff: sign-off verdict PASS, from build/signoff/addax_mep/report.json

    addax_mep.gds             250987214  30e1dbeb6ff56af83ce2a58be18fef59222d327e842f65b8e9741e9dffeab58e
    addax_mep.lef                154246  2e0cfe2f4074e1af383366a8db2c84becfa705b43dfd3d739fdbecc07e45743e
    addax_mep_slow.lib           782184  31359f224959a8194dc75f2bb319ca4c87d3df680c22a48a432ae85e4a53a734
    addax_mep_pins.csv            31938  2306dd4f21298baa4569463a6ed34d5ba6477ad1acd2fd28964152fd536458f8
    addax_mep_spares.csv          98578  117a48594e68996cdd164ed49228a473802df29f72a3d726e882fc5f9f1e45ef

The manifest's verdict is the whole run's, whose report read the same GDS,
DEF and synthesis netlist. The release bars ran afterwards into the same
report folder.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 35f9007 with an empty ``HOME``, run
alone, took 2,413 s::

    == passed in 2 s: make model-test
    == FAILED in 0 s: make reset-probe
    == passed in 703 s: make ci-function
    == passed in 1317 s: make ci-flow
    == passed in 190 s: make ci-equiv
    == passed in 83 s: make ci-early
    == passed in 118 s: make ci-floorplan
    ci: 6 passed, 1 failed

``make reset-probe`` wrote its log into ``build/addax_mep``, which a clean
build does not have yet. Commit e7b6047 makes that folder first. ``make
ci-flow`` ran the macro's layout checks and then laid out the pair, and
commit 9605a0e lays out the pair while the checks run. Both targets were run
again on a fresh clone of 9605a0e with an empty ``HOME``: ``make
reset-probe`` passed (81 releases checked in ``reset_min``), and ``make
ci-flow`` passed in 1,357 s, against 1,317 s before. The pair's layout ended
within the macro's checks, but those took longer on the loaded machine, and
the routing check alone is most of the target, so CI stays near 40 minutes
rather than half an hour.

What failed or was not checked
------------------------------

* ``make pair-flat-timing`` failed on the reset input, as above. It stays in
  the own checks as a listed miss.
* Setup, hold and shift setup are below release 1.1's figures, as above.
* The sign-off command's notes stand as in release 1.1: 148 compare points
  of the RTL match rest on random cycles, equivalence holds ``scan_en`` and
  ``test_mode`` at 0, and power leaves out glitches. The bench's twelve runs
  took 37.6 s against the command's guide of 40 s.
* No ECO has used the spare cells or the refill with decaps yet.
