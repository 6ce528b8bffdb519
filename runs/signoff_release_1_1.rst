Release 1.1: whole sign-off from a fresh clone
==============================================

Commit 74a0f8f was cloned afresh, with an empty ``build/``, and built and
judged by the first command, the flow at 4 threads and the sign-off command
at 14 jobs. The other two ran in the same clone after it was brought to
commit 1f0c6b0, which changes only the CI targets and the hand-off's recipe
(below)::

    make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14     8,867 s, exit 0   (74a0f8f)
    make handoff                                                    5 s, exit 0   (1f0c6b0)
    signoff run signoff/addax_mep_eco.toml --release -j 14    1,325 s, exit 0   (1f0c6b0)

The first rebuilt release 1.0 from synthesis to its GDS and views and ran
its whole sign-off, then applied ``eco/seconds_load.patch`` to a copy,
synthesized it, ran the ECO on release 1.0's routed database, made the
ECO's views and GDS and ran the ECO's whole sign-off, then laid out the pair
on the ECO's copies and ran its whole sign-off, and last the project's own
checks on the ECO's layout and views, all at that one commit. ``--record``
left release 1.0's rows of ``runs/signoff.csv`` as they were, added the rows
of ``addax_mep_eco`` and renewed the pair's (setup +0.958633 ns against
+1.02473, hold by 1 fs and wire length by 4.4 um).

The ECO stage in this run wrote the same edits as before (``eco_cone: 1
registers, 4 cells added, 1 removed, 4 nets made, 4 nets rewired``, with
``_130262_`` removed), the router went from 3 violations to 0, and its own
report read +0.68 ns setup and +0.09 ns hold.

Release 1.0
-----------

``SIGNOFF PASS addax_mep: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with every figure equal to that of release 1.0's
own run (runs/signoff_release): setup +0.704707 ns, hold +0.079088 ns, DRC
in 3,555 s.

ECO
---

``SIGNOFF PASS addax_mep_eco: 30 passed; not applicable: rebuilt, levels,
faults, record``

Report lines, with the sign-off command's own time for each check::

    PASS  bench        16 of 16 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  frozen       6 of 6 items passed, 493 s
            note: placement: frozen.except allows 1 changes
    PASS  coverage     8 of 8 items passed, 494 s
    PASS  sdc          21 of 21 items passed, 670 s
    PASS  gatesim      24 of 24 items passed, 788 s
    PASS  routing      6 of 6 items passed, 888 s
    PASS  rtl          7 of 7 items passed, 1041 s
    PASS  mutants      2 of 2 items passed, 1049 s
    PASS  lvs          11 of 11 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 3552 s
    PASS  goals        7 of 7 items passed, 0 s

The mutant of the new line, which survived the trial with the bench before
its sweep (runs/eco_seconds_load), is caught here; the two control
survivors are those of release 1.0.

=========================== ====================== ======================
figure                      release 1.0            release 1.1 (ECO)
=========================== ====================== ======================
setup slack, func, slow     +0.704707 ns           +0.704813 ns
hold slack, func, fast      +0.079088 ns           +0.079084 ns
setup slack, shift, slow    +7.402925 ns           +7.402925 ns
clock latency, skew         2.062 ns, 0.208 ns     2.062 ns, 0.208 ns
port skew                   0.1190 ns              0.1190 ns
cells from synthesis        97,702                 97,657
placed cells                115,152                115,155
cells added, removed        n/a                    4, 1 (goals 4, 1)
cells resized, moved        n/a                    0, 0 (goals 0, 0)
nets rerouted               n/a                    12 (goal 16)
utilization (sign-off)      65.54%                 65.54%
wire length, vias           6,068,174 um, 871,413  6,070,085 um, 871,492
router violations, DRC      0, 0                   0, 0
power, IR drop              104.02 mW, 0.05%       104.02 mW, 0.05%
lines, branches covered     99.7%, 98.1%           99.7%, 98.1%
mutants caught              100%, 90% control      100%, 90% control
=========================== ====================== ======================

Pair
----

``SIGNOFF OPEN addax_pair (not signed off): 28 passed; open: sdc; not
applicable: frozen, rebuilt, goals, faults, record``

The pair was laid out on the ECO's views and stream, and its levels check
read the ECO's report (PASS, on the same GDS and RTL). Only the four
port-budget items of sdc fail, all listed as ``tool:`` rows in
``signoff/pending``. Its routed setup slack is +0.959 ns against +1.025 ns
in release 1.0, since the pair's layout was made again on the new views;
hold is +0.158 ns as before. ``make pair-flat-timing`` compared flat timing
through both copies' netlists with timing from their models and passed,
the largest difference being 48 ps on the reset's setup at the slow corner,
within the 50 ps limit.

Own checks
----------

On the ECO's layout and views, all passed:

======================== =====================================================
check                    result
======================== =====================================================
floorplan, routed        65.9% of the core less the keep-out, every item PASS
clock tree               insertion 2.072 ns, skew 0.503 ns at slow (limits 3.0,
                         0.6 ns)
Liberty against layout   worst arc 17 ps at slow, 14 at typ, 12 at fast (50 ps)
scan shift               8 chains, 4,644 shift cycles
four-state after reset   11 control outputs known for 4,078 ns
lane counts              16, 47, 64 and 96 lanes and both whole fields pass
pair flat timing         48 ps at most
======================== =====================================================

What failed or was not checked
------------------------------

* A first whole run, at commit 2b481b2, was stopped after 23 minutes, when
  CI showed that the pair's constraints read the copies' clock arrival from
  release 1.0's views by default. The files were equal, but CI builds no
  release 1.0 views. Commit 74a0f8f points them at release 1.1's views, and
  the run above started again from an empty ``build/``.
* The first ``make handoff`` after the run, at 74a0f8f, began to lay out the
  ECO's netlist from the floorplan: its nested make for the pin list did not
  inherit the ECO's old-file flag. It was stopped during the clock tree
  stage, before any routed file was written, and the stray stage files were
  removed. Commit 1f0c6b0 writes the pin list in the hand-off's own recipe,
  and the hand-off and release bars above ran at that commit, whose
  difference from 74a0f8f changes no built file.
* The sign-off command's notes stand as in release 1.0: 149 compare points of
  the RTL-to-layout comparison rest on random cycles, equivalence holds
  ``scan_en`` and ``test_mode`` at 0, power leaves out glitches, and density
  is not checked (``make density`` fails as in release 1.0).

Release bars
------------

``SIGNOFF PASS addax_mep_eco: 31 passed; not applicable: rebuilt, levels,
faults``, with ``PASS record 17 of 17 items passed`` against the rows that
the whole run wrote, ``lvs`` in 1,140 s and ``drc`` in 1,310 s. As in
release 1.0, the release leaves out the kit's extra DRC rules because the
design is over 10,000 cells; the whole run ran them and they passed.

Hand-off
--------

``make handoff`` again at commit d8e53d4, which adds this record, with the
renewed ``runs/signoff.csv`` committed, so that the checkout was clean::

    handoff: 15 files in build/handoff, commit d8e53d45d91a (clean)
    handoff: sign-off verdict PASS, from build/signoff/addax_mep_eco/report.json

    addax_mep.gds             258296164  0fc1a1867e8dc8adbd9e4e0c27c6071a582cf02ddadc27675feb3f9f478303a2
    addax_mep.lef                151103  9fd9887adbded27c739a9e2493c5cac08d308448aa3da8eff19187dac5c15066
    addax_mep_slow.lib           778960  7974fbf2da2a7530f2ca55fa40c082dd79c00b508b587b897c30a7bfc043a69b
    addax_mep_pins.csv            31938  b957b878526df01dec9b06b9f8ca1f005d283b2f15c5b81a810d63a8a747da9a

The GDS, LEF, netlist, views and pin list are those of the ECO's database,
and the manifest's verdict is the ECO's whole sign-off, whose report read
the same GDS, DEF and synthesis netlist.
