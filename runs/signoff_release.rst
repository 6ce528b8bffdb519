Release 1.0: whole sign-off from a fresh clone
==============================================

Commit daa8a1f was cloned afresh, with an empty ``build/``, and built and
judged by three commands in a row, the flow at 4 threads and the sign-off
command at 14 jobs::

    make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14     4,368 s, exit 0
    make handoff                                                    4 s, exit 0
    signoff run signoff/addax_mep.toml --release -j 14        1,219 s, exit 0
    make handoff                                                    6 s, exit 0

The first ran synthesis, the macro's layout to a GDS with fill, its views,
the macro's whole sign-off, the pair's layout and whole sign-off, and the
project's own checks, all at that one commit. The limits are the locked
ones of commit a06b8c1 (segment goal 7,488 cycles, ``die_area_um2`` at most
5,690,000 um2). ``--record`` rewrote ``runs/signoff.csv``, and the file
came out equal, byte for byte, to the committed one, so the checkout stayed
clean and the renewed file is the committed file.

Macro
-----

``SIGNOFF PASS addax_mep: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them. Report lines, with the sign-off
command's own time for each check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  crossings    8 of 8 items passed, 226 s
    PASS  electrical   19 of 19 items passed, 282 s
    PASS  slack        36 of 36 items passed, 287 s
    PASS  coverage     8 of 8 items passed, 328 s
    PASS  clocks       16 of 16 items passed, 557 s
    PASS  sdc          21 of 21 items passed, 557 s
    PASS  routing      6 of 6 items passed, 630 s
    PASS  power        4 of 4 items passed, 659 s
    PASS  gatesim      24 of 24 items passed, 684 s
    PASS  rtl          7 of 7 items passed, 743 s
    PASS  mutants      2 of 2 items passed, 818 s
    PASS  lvs          11 of 11 items passed, 900 s
    PASS  ir           2 of 2 items passed, 906 s
    PASS  drc          3 of 3 items passed, 3037 s
    PASS  goals        2 of 2 items passed, 0 s

=========================== ====================================
figure                      value
=========================== ====================================
setup slack, func, slow     +0.705 ns (0.704707)
hold slack, func, fast      +0.079 ns (0.079088)
setup slack, shift, slow    +7.403 ns
clock latency, skew         2.062 ns, 0.208 ns (registers, slow)
port skew                   0.119 ns
clock slew at the pins      54.9 ps
die                         2,013.60 x 2,819.04 um, 5,676,418.944 um2
placed cells                115,152 (97,702 from synthesis)
utilization                 65.5% routed
wire length                 6,068,174 um, 871,413 vias
router violations, DRC      0, 0
power, IR drop              104.0 mW, 0.05% (0.63 mV)
lines, branches covered     99.7%, 98.1%
mutants caught              100% of the draw, 90% of the control draw
segment, pass-through       7,488 cycles, 3 cycles
=========================== ====================================

Every figure is equal, to the digits that the report gives, to those of
the working-checkout run at commit 98c2e27 that the README quoted before
this run, so no figure of the README had to change.

Pair
----

``SIGNOFF OPEN addax_pair (not signed off): 28 passed; open: sdc; not
applicable: frozen, rebuilt, goals, faults, record``

The levels check now passes, since the macro's report says PASS. The only
open check is sdc, on the four port-budget items that stand in
``signoff/pending`` as ``tool:`` rows::

    OPEN  sdc          17 of 21 items passed, 50 s
      fail input_delay/func: chain_in_active, chain_in_data[0], ... and 51 more:
           [1.836, 5.63] ns against the mean clock arrival at slow_1p08V_125C
           (min at most 0, max at least 3.2)
      fail output_delay/func: chain_in_ready, chain_out_active, ... and 51 more:
           [-2.03, 1.764] ns against the mean clock arrival at slow_1p08V_125C
           (min at most 0, max at least 3.6)
      fail input_delay/shift, output_delay/shift: the same ports of the shift mode

Setup slack +1.025 ns (slow), hold +0.158 ns (fast), 208.4 mW with the
copies, IR drop 0.03%, 928 placed cells of its own, DRC (563 s) and LVS
(416 s) clean with the copies as black boxes that passed in the macro's
report.

Why the two rows stay. The sign-off command reads a port budget against the
mean clock arrival of the level's own registers, and the pair has none: the
copies' registers lie inside their Liberty models. The pair's constraints
give each budget against the copies' own mean arrival, which the command
then reads as the copies' clock tree added to the budget (0.82 to 1.93 ns
by corner). In a further try, a scratch configuration with ``against =
"pin"`` on the pair's ports was run with ``--only sdc`` at commit 98c2e27
in an out folder of its own. The command read the same windows against the
copies' clock pin as against the mean: chain inputs [1.836, 5.63] ns at
slow, [1.162, 4.885] at typical and [0.779, 4.460] at fast. A port entry
has no corner key, and every mode must hold a slow and a fast corner, so
one window a port can't hold a budget that moves with the copies' tree by
corner, and no entry can state the budget in the command's terms without
easing it at some corner. The rows stay, and ``make pair-flat-timing``
stands in: in this run it timed the pair flat through both copies' routed
netlists and through their models, and every group agreed within 48 ps
(worst: reset setup at slow, -0.048 ns), with flat hold +0.079 ns at fast.
The sign-off command in this run was version 1.6d, the same as at the try.

Project checks
--------------

The same ``make -k signoff`` ran ``own-checks``, and each passed:

* floorplan check: 21 of 21 on the placed DEF, 20 of 20 on the routed DEF
  (outline 2,013.60 x 2,819.04 um, 64.5% placed, scan 8 chains of 2,321 to
  2,322 flip-flops);
* clock tree: insertion 2.072 ns and skew 0.503 ns at slow with the SRAM
  clock pins (limits 3.0 and 0.6 ns);
* Liberty against the routed macro: worst 17 ps at ``chain_in_data[2]``
  setup, slow (14 ps typical, 12 ps fast; limit 50 ps);
* scan shift: 8 chains, 4,644 shift cycles, no wrong bit;
* four-state run: 11 control outputs known from 20.5 ns at the latest;
* lane counts 16, 47, 64, 96 and the full-field runs at 16 and 64 lanes;
* the pair's flat timing, as above.

Hand-off
--------

``make handoff`` after the sign-off run printed::

    pinlist: 38 west-east pairs at the same heights and layers
    pinlist: 245 signal pins and 2 supplies written to build/handoff/addax_mep_pins.csv
    handoff: 15 files in build/handoff, commit daa8a1f6a7ac (clean)
    handoff: sign-off verdict PASS, from build/signoff/addax_mep/report.json

The manifest (``manifest.txt``), in part::

    commit    daa8a1f6a7ac912f93241e82fcbf1842d4cc0dae (clean)
    sign-off  PASS
              build/signoff/addax_mep/report.json was run on these sources

    file                          bytes  sha256
    addax_mep.gds             258300924  6b988dde8d5a562e4e871db05767aab2679c23c92ecc0d9b151bfc615ff24d9c
    addax_mep.lef                151103  9fd9887adbded27c739a9e2493c5cac08d308448aa3da8eff19187dac5c15066
    addax_mep.v                16982795  94c9772c22b3993a85605d6bcdeca0c039c9aad9da9af07b722338e1e7fb9049
    addax_mep_slow.lib           778967  ca7bc2309cb09e4f34ea5990c14c8879a65f23a40ecd4e340045eb7a5efcf107
    addax_mep_typ.lib            783984  ae47715e883ef160f8b70bfe986fe001d9afdcd1fd8aaa3c150280ee3ad3f27d
    addax_mep_fast.lib           786230  914b2d36cd603d7d945655727337406440c661eca010da34a13806c17fef79ae
    addax_mep_pins.csv            31938  b957b878526df01dec9b06b9f8ca1f005d283b2f15c5b81a810d63a8a747da9a

The set holds 15 files: the GDS with fill, the LEF, the routed netlist,
Liberty, mean clock arrival and SPEF at slow, typical and fast, the SDC of
the func and shift modes, and the pin list. None of them is committed.

``make pinlist-selftest``, run afterwards in a working checkout of the
same layout, moves ``chain_out_data[5]`` by 0.42 um in a scratch copy of
the routed database and runs the pin list script on it, which refuses it::

    pinlist: FAIL chain_in_data[5] and chain_out_data[5] differ: west y 1419.080 to 1419.280 um on Metal3, east y 1419.500 to 1419.700 um on Metal3
    pinlist: FAIL at 1 of the west and east pin checks, no pin list written
    pinlist-selftest: PASS, the list was refused with chain_out_data[5] moved by 0.42 um

Release bars
------------

``signoff run signoff/addax_mep.toml --release -j 14``, on the same
checkout and build right after the hand-off::

    PASS  bench        16 of 16 items passed, 329 s
    PASS  gatesim      24 of 24 items passed, 764 s
    PASS  lvs          11 of 11 items passed, 998 s
    PASS  drc          3 of 3 items passed, 1176 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 1207 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS addax_mep: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing open, and the macro met them. The record
check compared the 17 figures with ``runs/signoff.csv`` and all were within
its bounds. At a release of over 10,000 cells the sign-off command leaves
the kit's extra DRC rules out; the whole run above ran them and passed. The
checkout was still clean after both runs, and ``make handoff`` after the
release run gave the same files and the verdict PASS again.

Antenna rules across the copies' edges
--------------------------------------

The sign-off command does not see an antenna break on a net of the pair
that runs into a copy, and the kit's deck passes most of them, since it
counts a driver that only a higher metal joins. ``make pair-antenna``
(``tests/antenna/strict.sh``) runs the kit's antenna deck with that
allowance taken out on the pair's stream. It ran in a working checkout at
the content of commit daa8a1f, whose pair DEF is byte-equal to this run's
(the two streams differ in 1,636 bytes, all in the date fields of their
library and cell header records)::

    antenna: deck ran in 1989 s
    antenna: 31 rules read, 0 markers
    antenna: PASS

After the marker counter moved to ``tests/count_markers.py`` (commit
0490674), ``make pair-antenna`` was run again on the same stream with the
committed script: ``antenna: deck ran in 1815 s``, 0 markers, PASS.

``make pair-antenna-selftest`` removed the 413 antenna diodes from a copy
of that stream and ran the same check, which failed as it must::

    drop_cells: 413 instances of sg13g2_antennanp removed from addax_pair
    antenna: deck ran in 1859 s
    antenna: 67 rules read, 36 markers
    antenna: Ant.b_Metal5 12
    antenna: Ant.b_TopMetal1 12
    antenna: Ant.b_TopMetal2 12
    antenna: FAIL

Twelve nets across the copies' edges break the rule without their diodes,
and none with them. The report database lists rule categories only as the
deck writes them, so the count of rules read differs between the two runs.

Density of the macro's stream
-----------------------------

The sign-off command ran no density rule. ``make density``
(``tests/density/density.sh``) runs the kit's density deck on the macro's
stream; it ran in the same working checkout after the release, on a stream
whose DEF is byte-equal to this run's (the streams differ in 2,382 bytes,
all in date fields), and failed::

    density: deck ran in 483 s
    density: Activ 32.39%  [Min = 35.00%,  Max = 55.00%]
    density: GatPoly 19.11%  [Min = 15.00%]
    density: Metal1 47.80%  [Min = 35.00%,  Max = 60.00%]
    density: Metal2 38.04%  [Min = 35.00%,  Max = 60.00%]
    density: Metal3 40.65%  [Min = 35.00%,  Max = 60.00%]
    density: Metal4 44.07%  [Min = 35.00%,  Max = 60.00%]
    density: Metal5 55.19%  [Min = 35.00%,  Max = 60.00%]
    density: TopMetal1 39.18%  [Min = 25.00%,  Max = 70.00%]
    density: TopMetal2 0.00%  [Min = 25.00%,  Max = 70.00%]
    density: LBE 0.00%  [Max = 20.00%]
    density: 11 rules read, 2 markers
    density: AFil.g 1
    density: TM2.c 1
    density: FAIL

Both markers are global rules of a chip: Activ below its 35% minimum, since
the flow fills metal only, and TopMetal2, which the macro leaves to the
chip's grid. No window rule broke. The miss stays open; the integration
notes say what a top does about it.

Before and after
----------------

=============================== ============================== ==================================
item                            fresh clone of 48c0ef3         this run (daa8a1f)
=============================== ============================== ==================================
macro verdict                   OPEN, 29 passed, open: goals   PASS, 29 passed (record N/A)
segment goal                    7,488 against 6,656 (64 lanes) 7,488 against 7,488 (57 lanes)
die area goal                   none                           5,676,419 against 5,690,000 um2
pair verdict                    OPEN: sdc, levels              OPEN: sdc
pair levels                     open, macro said OPEN          PASS
macro setup, hold               +0.705, +0.079 ns              +0.705, +0.079 ns
pair setup, hold                +1.025, +0.158 ns              +1.025, +0.158 ns
kit DRC of the macro            3,451 s                        3,037 s
whole make signoff              82 minutes                     73 minutes
=============================== ============================== ==================================

The layout did not change between the two runs: only the limits, the
pending list, the hand-off scripts and the documents did.

What failed or went unchecked
-----------------------------

* The pair is not signed off: sdc is open on the two ``tool:`` rows above.
* Eight mutants survive in the reports (two in the macro's control draw,
  six at the pair). Three are proved equal to the original by ``make
  mutant-proofs``; five rest on written arguments (record Surviving
  mutants).
* ``make density`` fails on two global density rules (above).
* The sign-off command's notes on what it left out, as printed: the kit's
  density rules were not run (the configuration does not ask for them, and
  the requirements set no density); the RTL-to-layout comparison is not a
  full proof, since 149 of 58,812 compare points, in the pursuit's
  multipliers, rest on 20,000 random cycles; equivalence is compared with
  ``scan_en`` and ``test_mode`` at 0 only, and the scan outputs are not
  compared (the scan shift run shifts every chain end to end); power leaves out glitches; the
  kit's SRAMs are black boxes in DRC and LVS; crossings are judged by
  structure, and Gray coding and data stability are left to the bench.
* The pair's three reset crossings are taken on their listed reason and
  printed as not verified.

Continuous integration
----------------------

``bash .ci/run`` on a fresh clone with an empty ``HOME`` passed its six
steps at commit 3cd136c (1,436 s) and again at commit 1da8082 (1,246 s).
