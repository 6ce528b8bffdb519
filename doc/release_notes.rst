Addax-MEP release notes
=======================

Each release of ``addax_mep`` is a commit, signed off by the whole sign-off
on a fresh clone of that commit. Earlier releases stay buildable from their
commits, and the head builds release 3.1.

Release 3.1
-----------

Release 3.1 of ``addax_mep`` mends the rule by which a field follows its
predecessor, in the specification, the reference model and the RTL, and is
laid out anew from synthesis on. Software sees this change:

* A field follows its predecessor only when its field sync word comes at
  most 391,040 words (470 segment lengths) after the predecessor's,
  counting every word whether or not it carries a sync (Tracker). Release
  3.0 counted segment syncs, so after a field period that lost its field
  sync and all its segment syncs the next field was paired across two
  field periods and reported twice the Doppler. A field after segment
  syncs that come faster than the nominal 832 words now follows its
  predecessor while its field sync keeps within the bound.

Nothing else changes at the ports, in the registers or in the records. The
scheduler gains a 24-bit register and a subtractor, and synthesis gives 66
cells more than for release 3.0. The macro keeps release 3.0's outline,
pins and macro places.

Release 3.1 is commit 3d739a9. Its figures come from one whole ``make -k
signoff SIGNOFF_FLAGS=--record`` on a fresh clone of that commit, with
``make handoff`` and the release bars run there after it (run record
Release 3.1: whole sign-off on a fresh clone).

* Signed off: the macro, SIGNOFF PASS, 29 passed, and SIGNOFF PASS at the
  release bars (30 passed, record 17 of 17). Setup +0.649 ns, hold +0.100 ns, shift
  setup +7.297 ns, static drop 0.07%, 106.3 mW, clock insertion
  2.007 ns and skew 0.560 ns, Liberty within 26 ps.
* The project's own checks pass on the macro, ``make faults`` (eleven
  cases) and ``make pps-runs`` included.
* Open: the density configuration, SIGNOFF OPEN on TM2.c alone (28
  passed), the chip's TopMetal2; Activ 38.60%.
* Open: the pair, SIGNOFF OPEN on its two ``tool:`` port-budget items
  alone (28 passed), setup +0.852 ns, hold +0.163 ns;
  ``make pair-flat-timing`` within 26 ps.
* The hand-off (``make handoff``) holds 16 files, as in release 3.0.

Release 3.0
-----------

Release 3.0 of ``addax_mep`` mends three faults of the function, each in the
specification, the reference model and the RTL, and is laid out anew from
synthesis on. Software sees these changes:

* The field sync reference is the PN511 and PN63 of ATSC A/53 Part 2
  (Addax-MEP specification, Reference). Field sync segments now add the
  field's strongest correlation, where they added noise before, so every
  field's profile and echoes change.
* A field starts every track afresh after a predecessor that closed without
  a correlated segment or that reached segment 470 past a missing field
  sync, as after an ignored field sync (Tracker). Before, such a field was
  paired across two field periods and reported twice the Doppler.
* The fractional delay is the candidate from -8 to 8 whose kernel leaves
  the smallest residue at the peak's two neighbours (Pursuit, step 3). A
  path between two lags is placed within a sixteenth, where the parabola
  erred by up to 5/16, and no phantom echo is left beside it.
* ``STATUS`` bit 3, ``PPS_SEEN``, of release 2.1 is an ordinary register in
  the RTL and in a scan chain; the used spare cells of release 2.1 are
  whole spare groups again, 114 in all.
* A pursuit round takes 632 cycles over the whole window against 605, and a
  pursuit of 32 echoes 20,227 cycles against 19,411 (run record Release
  3.0: three mends of the function and a new layout).
* The macro's outline follows its cell area, as in every base release:
  2,004.00 x 2,805.60 um against 2,013.60 x 2,819.04 um, so a chip's row of
  copies takes the new pitch (Addax-MEP integration, Placement).

Release 3.0 is commit e734a43. Its figures come from one whole ``make -k
signoff SIGNOFF_FLAGS=--record`` on a fresh clone of that commit, with
``make handoff`` and the release bars run there after it (run record
Release 3.0: whole sign-off on a fresh clone).

* Signed off: the macro, SIGNOFF PASS, 29 passed, and SIGNOFF PASS at the
  release bars (30 passed, record 17 of 17). Setup +0.528 ns, hold +0.066 ns, shift setup
  +7.490 ns, static drop 0.06%, 105.9 mW, clock insertion 2.275 ns and
  skew 0.573 ns, Liberty within 21 ps.
* The project's own checks pass on the macro, ``make faults`` and ``make
  pps-runs`` included: 114 whole spare groups, eight chains of 2,295 to
  2,296 flip-flops, 4 reset buffers in series.
* Open: the density configuration, SIGNOFF OPEN on TM2.c alone (28
  passed), the chip's TopMetal2; Activ 38.64%.
* Open: the pair, SIGNOFF OPEN on its two ``tool:`` port-budget items
  alone (28 passed), setup +0.800 ns, hold +0.164 ns; ``make
  pair-flat-timing`` within 23 ps.
* The hand-off (``make handoff``) holds 16 files, as in release 2.0.


Release 2.1
-----------

Release 2.1 of ``addax_mep`` adds ``STATUS`` bit 3, ``PPS_SEEN``, by a
metal-only ECO on the routed layout of release 2.0, the first use of its
spare cells. The bit is set by every ``clk`` edge that samples ``tb_pps_in``
high, cleared by a write of 1 to bit 3 and by ``rst_n``, and a pulse wins
over a clearing write in the same cycle (Addax-MEP interface manual,
Registers). Bring-up software reads it in each copy to find a break in the
pulse's path from west to east.

* The RTL, bench, model, model tests and interface manual change by
  ``eco/pps_seen.patch``, which make applies to a copy, so that the head
  still builds release 2.0 exactly.
* The ECO uses eight cells of spare group ``spare_12_6`` and changes no
  cell, place or size. Only Via1, Metal2, Via2 and Metal3 change; the base
  layers, cell fill, decaps, device fill and every wire and via from Via3
  up are release 2.0's (run record Release 2.1: the PPS seen ECO).
* ``spare_12_6_flop`` is the ``PPS_SEEN`` register, a functional flip-flop
  in no scan chain (Addax-MEP integration, Scan). The release's shift
  constraints add one exception, hold from ``axi_clk`` into its data input.
* The hand-off adds ``addax_mep_used_spares.csv``, and the spare list gives
  each group's region and each cell's state.

Release 2.1 is commit 35a0fcc. Its figures come from one whole ``make -k
signoff SIGNOFF_FLAGS=--record`` on a fresh clone of that commit, with ``make
eco-handoff`` and the release bars run there after it (run record Release
2.1: whole sign-off on a fresh clone).

* Signed off: the ECO's configuration, SIGNOFF PASS, 30 passed, and
  SIGNOFF PASS at the release bars (31 passed, record 17 of 17). No cell is added,
  removed, resized or moved, 18 nets are rerouted (goal 18), and the
  frozen check finds no change in the base layers or on Via3 to TopMetal1.
  Setup +0.712 ns, hold +0.094 ns, shift setup +7.641 ns, static drop 0.05%
  and power 106.4 mW equal release 2.0's.
* The project's own checks pass on the ECO's layout: skew 0.563 ns with the
  SRAM pins, 4 reset buffers in series, Liberty within 13 ps, and the
  floorplan check accepts the nine listed spares.
* Open: the ECO's density configuration, SIGNOFF OPEN on TM2.c alone
  (29 passed), the chip's TopMetal2; Activ 38.57% as in release 2.0.
* Open: the pair on the ECO's copies, SIGNOFF OPEN on its two ``tool:``
  port-budget items alone (28 passed), setup +0.927 ns, hold +0.169 ns;
  ``make pair-flat-timing`` within 21 ps.
* The hand-off (``make eco-handoff``) holds 17 files, release 2.0's 16 and
  ``addax_mep_used_spares.csv``, from a clean checkout of 35a0fcc.

Release 2.0
-----------

Release 2.0 of ``addax_mep`` is commit 8e1256f, a new base for the chip's
tape-out, built from synthesis on with release 1.1's outline, pins, macro
places, clock plan, port budgets and limits. It changes the following.

* The seconds-load rule of release 1.1 is in ``mep_timebase`` itself, with
  its bench, scoreboard, model and model tests. The patch, the ECO's
  configuration and its targets have left the head. The ECO stage stays for
  the next change and takes its patch on the command line.
* The core reset passes eight distribution registers, one for each floorplan
  region, and every register of the ``clk`` domain leaves reset on the same
  edge, one ``clk`` cycle later than in release 1.x. ``chain_in_ready`` and
  ``chain_out_active`` rise at E6 (E5 in release 1.x). The tree behind each
  register is built after the first global placement and fixed, and its
  deepest path crosses 4 buffers, against 18 behind release 1.1's
  synchronizer.
* 114 groups of 14 spare cells (1,596 cells, 18,409 um2) are placed and fixed
  for metal-only ECOs, and the hand-off lists them.
* The rows are filled with decaps where they fit, and Activ and GatPoly fill
  lies in the halos and margins, so the stream meets the kit's density rules
  on every layer that the macro owns. The project's own run of the kit's
  density deck is gone, and ``signoff/addax_mep_density.toml`` judges
  density.
* Hold between the two clocks is no longer checked into the scan
  flip-flops' data inputs in shift, nor padded there by the router, since
  those inputs are not captured while ``scan_en`` is 1 (Addax-MEP
  specification, Clocks, modes and resets). The banks' clock pins have no
  buffer of their own, the tree's leaves aim at a 0.15 ns transition, and
  repair keeps more setup and hold slack in hand (run record Release 2.0:
  timing closure and the pair's reset bound).
* The views give the clock arrival that each reset input's arc takes off,
  and the pair cuts its reset bound by it (Addax-MEP integration, Port
  timing).
* Metal2 straps under the TopMetal1 columns join each column's via stacks,
  and the rows are filled without ``decap_8``, whose supply finger the drop
  solver reads as a break in the rail. The banks' clock pins are built
  0.35 ns ahead of the registers, global route's repair keeps 0.85 ns of
  setup slack in hand, and the lockup latch of clk into axi_clk takes its
  clock from higher up its branch after routing (run record Static drop of
  release 2.0).

Two earlier builds of 2.0 were signed off too and are superseded by
8e1256f. Commit 83e52a6, without the last three changes (run record Release
2.0: whole sign-off from a fresh clone), had setup (+0.583 ns), hold (+0.034
ns) and shift setup (+7.157 ns) below release 1.1's, and ``make
pair-flat-timing`` found its models 0.184 ns pessimistic on the reset input.
Commit 35d543e, without the last change (run record Release 2.0: whole
sign-off after timing closure), had a static drop of 0.09% (1.08 mV) against
release 1.1's 0.05%.

Release 2.0's figures come from the whole sign-off on a fresh clone of
8e1256f (run record Release 2.0: whole sign-off of the static drop closure),
then ``signoff run signoff/addax_mep.toml --release`` and ``make handoff``
in the same clone, the hand-off at commit c4ee50f, which adds only the
renewed ``runs/signoff.csv``.

* Signed off: the macro, SIGNOFF PASS in the whole run (29 passed) and
  SIGNOFF PASS at the release bars (30 passed, record 17 of 17). Setup +0.712 ns, hold
  +0.094 ns at fast, shift setup +7.641 ns and static drop 0.05%, each at
  or above release 1.1's figure.
* Open: the density configuration, SIGNOFF OPEN on TM2.c alone (Activ
  38.57%), and the pair, SIGNOFF OPEN on its two ``tool:`` port-budget items
  alone.
* The project's own checks pass, ``make pair-flat-timing`` within 21 ps.
* Changed against 35d543e without a limit: power 106.4 mW (102.3), the
  pair's setup +0.932 ns (+0.963, release 1.1 +0.959), and the lockup latch
  of chain 4 has the macro's worst clock slew, 105 ps at typical (limit
  150 ps).

The hand-off set holds 16 files, the 15 of the table under Release 1.0 and
``addax_mep_spares.csv``, one row a spare cell with its group, master, place
and orientation, written by ``make spare-list`` from the routed database.
The manifest gives the spare groups and cells. The ``.clocks`` files have a
``reset`` line for each clock.

Release 1.0
-----------

Release 1.0 of ``addax_mep`` is commit daa8a1f. Its
figures come from the whole sign-off on a fresh clone of that commit (run
record runs/signoff_release): ``make -k signoff SIGNOFF_FLAGS=--record``,
then ``make handoff`` and ``signoff run signoff/addax_mep.toml --release``.
The commits after it add the run record, this section, the stricter
antenna check of the pair and its notes; none changes the macro's RTL,
constraints, flow or limits.

* Signed off: the macro, SIGNOFF PASS in the whole run (29 passed, record
  not applicable under ``--record``) and SIGNOFF PASS at the release bars
  (30 passed, record 17 of 17), with nothing open.
* Open: the pair ``addax_pair``, SIGNOFF OPEN on its port-budget items
  alone (``tool:`` rows in ``signoff/pending``); ``make
  pair-flat-timing`` stands in and passes. The pair is the project's test of
  abutment, not a deliverable.
* Not proved: five surviving mutants rest on written arguments (Known
  weaknesses).

============= =========================== ============================================================
view          file in ``build/handoff``   made by
============= =========================== ============================================================
GDS with fill ``addax_mep.gds``           ``make gds``: the routed DEF streamed with the kit's cells
                                          and SRAMs, then metal fill
LEF           ``addax_mep.lef``           ``make views``: the routed database's abstract, the keep-out
                                          left open
Liberty       ``addax_mep_CORNER.lib``    ``make views``: one timing session a corner (slow, typ,
                                          fast) on the routed database and its extracted parasitics
clock arrival ``addax_mep_CORNER.clocks`` the same sessions: the mean clock arrival at the registers
netlist       ``addax_mep.v``             ``make views``: the routed netlist without fill cells
SPEF          ``addax_mep_CORNER.spef``   the same sessions: extraction of the routed database
SDC           ``addax_mep_MODE.sdc``      ``make views``: the committed constraints of the func and
                                          shift modes
pin list      ``addax_mep_pins.csv``      ``make pinlist``: the routed database, budgets from the func
                                          constraints
manifest      ``manifest.json``, ``.txt`` ``make handoff``: checksums, commit, verdict
============= =========================== ============================================================

Release 1.1
-----------

Release 1.1 of ``addax_mep`` is commit 74a0f8f. It changes one rule of the
timebase: a pulse that takes a pending seconds load clears it, so no value
written to ``SECONDS_NEXT`` is taken by two pulses. Release 1.0 took
a value twice when a second write's pending flag rose at the pulse that took
the first (Addax-MEP interface, Requests that meet; review table, Release
1.1). The change is made as a functional ECO on release 1.0's routed
layout, which ``make`` still builds unchanged:

* ``eco/seconds_load.patch`` holds the RTL change (one gate's worth on
  ``u_timebase.load_pending``), the bench's seconds sweep in the ``pps`` run,
  the model's timebase and its tests. Make applies it to a copy in
  ``build/addax_mep_eco/src``.
* ``flow/eco.mk`` synthesizes the copy with release 1.0's settings, and
  ``flow/mep/eco.tcl`` reads release 1.0's routed database, copies the
  changed register's fan-in into it (``flow/mep/eco_cone.py`` writes the
  edits), places the new cells with every start cell locked, routes the
  changed nets incrementally, refills the rows and writes the layout, from
  which the views and the GDS are made by release 1.0's stages.
* ``signoff/addax_mep_eco.toml`` is the ECO's own sign-off, with the macro's
  locked limits, a ``[frozen]`` table on release 1.0's routed DEF (pins, pin
  order, outline, placement, clock tree) and goals for the cells and nets
  that the ECO may change.

Its figures come from the whole sign-off on a fresh clone of that commit
(run record runs/signoff_release_1_1), then ``make handoff`` and ``signoff
run signoff/addax_mep_eco.toml --release`` in the same clone at commit
1f0c6b0 and after it. The commits after 74a0f8f shorten the CI targets, move
the hand-off's pin list out of a nested make that had begun to lay out the
ECO's netlist anew, and add the records; none changes the RTL, the patch,
the constraints, the layout scripts or the limits, and none changes a file
that the run built.

* Signed off: the macro in release 1.1, SIGNOFF PASS in the whole run (30
  passed, record not applicable under ``--record``) and SIGNOFF PASS at the
  release bars (31 passed, record 17 of 17), and release 1.0's configuration, SIGNOFF PASS
  in the same run.
* Open: the pair, SIGNOFF OPEN on its port-budget items alone, as in
  release 1.0; ``make pair-flat-timing`` stands in and passes (48 ps).
* The hand-off set of ``make handoff`` is release 1.1's, from the ECO's
  database, and its manifest gives the ECO's verdict. Its files are made as
  the table of release 1.0 gives, by ``make eco-views`` and ``make eco-gds``
  on the ECO's folder.

The ECO added four cells, removed one and moved or resized none; the router
rewired 12 nets, nine of the patch and three neighbours (run record
runs/eco_seconds_load). The bench's new case fails on release 1.0's RTL
(``make eco-bench-first``), and equivalence fails on release 1.0's routed
netlist against the patched RTL, so both checks see the change.

Known weaknesses of releases 1.0 and 1.1
----------------------------------------

Known weaknesses: eight mutants of the sign-off draws survive at the
two levels (two in the macro's control set, six at the pair), and the
sign-off report keeps listing them. Three are proved equal to the original
design by ``make mutant-proofs`` (the scheduler's segment index, the
history's bank 0 read and the sequencer's reference enable). The other five
rest on written arguments, not proofs: the lane hold gate of group 14, bit 8
of the square root's pending word, the profile's unreset read valid, the
tracker's seconds load and the pursuit's neighbours state. Each of these
differs at its own module's ports, and the equivalence checker gave no
answer at the larger scope within its budget (runs/mutant_survivors).

The seconds sweep of release 1.1 finds the edge at which a write reaches the
core from the device's own first values, so only the second and third value
of each trial test the rule independently. A single write whose flag meets
a pulse with no load pending is tested in the model's tests only, and the
sweep needs a ``clk`` period that divides the 16 ns ``axi_clk`` period
(tb/README, Seconds sweep).

The mean clock arrival that the views hand on is taken at a 0.06 ns
clock-pin transition, the pair's own, so a top with a slower tree will see
its port budgets shift by about 0.6 ps for each picosecond of added
transition.

The sign-off command notes what it leaves out, and these stand unchecked:
the kit's density rules (the configuration does not ask for them and the
requirements set no density), 149 of the 58,812 compare points of
the RTL-to-layout comparison, in the pursuit's multipliers, rest on 20,000
random cycles rather than a proof, equivalence holds ``scan_en`` and
``test_mode`` at 0, and power leaves out glitches. The sign-off command does
not see antenna breaks across a copy's edge in the pair; ``make
pair-antenna`` reads the pair's stream with the kit's antenna deck less its
allowance for drivers that only a higher metal joins, and found no marker
(runs/signoff_release).

Open in 1.0 and 1.1: ``make density`` failed. The kit's density deck, run on
the macro's stream by the project, found every window within bounds and two
global rules broken: Activ at 32.4% against a chip minimum of 35% (the flow
filled metal only) and TopMetal2 at 0%, which the chip's supply grid covers.
Release 2.0 fills Activ and judges density by the sign-off command (Release
2.0, above).

