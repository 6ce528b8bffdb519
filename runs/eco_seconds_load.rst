Release 1.1: the seconds load as a functional ECO
=================================================

Release 1.0 took a written seconds value twice when the pending flag of a
second ``SECONDS_NEXT`` write rose at the edge of a pulse that took a load
pending from an earlier write. The pulse took the new value and assigned the
flag from the write (``load_pending <= seconds_load``), so the load stayed
pending and the next pulse loaded the same seconds again. In release 1.1 a
pulse that takes a pending load clears it (``load_pending <= seconds_load &&
!load_pending``). The change, the bench case, the model and its tests are one
patch, ``eco/seconds_load.patch``, which make applies to a copy of the
sources in ``build/addax_mep_eco/src``. The RTL, scripts and database of
release 1.0 are unchanged.

Test first
----------

The patched bench adds a sweep to the ``pps`` run (tb/README, Seconds
sweep). ``make eco-bench-first`` builds it with the RTL of release 1.0 and
runs ``+test=pps``; it passes only when that run fails at the pulse on the
second write's flag::

    seconds sweep: SECONDS_NEXT set 8 edges after the write began, pending flag at the pulse of trial 9 of 40
    BENCH FAIL tb: seconds sweep, pulse at w + 1: SECONDS after pulse 2 reads 50000900, expected 50000901
    BENCH FAIL tb: seconds sweep, pulse at w + 1: SECONDS after pulse 3 reads 50000901, expected 50000902
    BENCH FAIL 2 errors in test pps

With the patch, the sign-off bench of ``signoff/addax_mep_eco.toml`` passes
all twelve runs (``make ci-eco``'s function checks, bench 16 of 16 items).
The model's tests on the patched copy (``make eco-model-test``) give 32
passed, among them the three sequences of offsets -2 to +2 and release 1.0's
one different case. A mutant of the new line (``seconds_load &&
load_pending``) was built by hand with the patched bench and fails the same
``pps`` trial.

ECO
---

``make eco-route`` synthesizes the patched copy with the settings of release
1.0 (97,657 cells against 97,702; synthesis reshapes more than the one
register, which the ECO does not copy), then runs ``flow/mep/eco_cone.py``
and ``flow/mep/eco.tcl``:

* The generator takes the fan-in of ``u_timebase.load_pending`` in the new
  netlist from register, port and macro outputs up to the D pin, leaves out
  synthesis's own buffers and inverter pairs, and maps each start to the
  routed netlist of release 1.0, through the layout's buffers where the old
  logic already used them (``tb_pps_in`` through its input buffer). The old
  logic was one ``sg13g2_a21o_1`` (``_130262_``), which then drives nothing.
  Result: 4 cells added (``sg13g2_o21ai_1``, two ``sg13g2_nand2_1``,
  ``sg13g2_inv_1``), 1 removed, 4 nets made, 4 nets rewired.
* The stage reads release 1.0's ``5_route.odb``, opens an incremental global
  route, makes the edits with database calls, puts each new cell at the
  middle of the pins it joins, removes the fillers, locks every start cell,
  legalizes (4 cells, 20.5 um moved in all, 11.5 um at most), refills the
  rows, destroys the wires of the eight nets whose pins changed, closes the
  incremental route and routes in detail. The router left 3 violations after
  its first pass and 0 after the second; ``check_antennas`` found none. The
  generator and the stage took 16 s together.
* Views and GDS come from the stages of release 1.0, run on the ECO's folder.

Sign-off of the ECO
-------------------

``signoff/addax_mep_eco.toml`` includes the macro's locked limits file and
adds a ``[frozen]`` table (start: release 1.0's routed DEF; pins, pin order,
outline, placement and clock tree kept; ``_130262_`` excepted with its
reason) and the ECO's goals, set from the patch before the run. A whole run
on the working tree of commit 2fbf14e, before the bench part of the patch
was final (``signoff run signoff/addax_mep_eco.toml -j 10``), ended::

    PASS  frozen       6 of 6 items passed, 370 s
            note: placement: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  gatesim      24 of 24 items passed, 1094 s
    PASS  rtl          7 of 7 items passed, 1113 s
    PASS  lvs          11 of 11 items passed, 1272 s
    PASS  mutants      2 of 2 items passed, 1469 s
    PASS  drc          3 of 3 items passed, 3639 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for addax_mep_eco: run once with --record, and commit it
    SIGNOFF FAIL addax_mep_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record check fails until a whole run writes the ECO's row with
``--record``, which the release run does. That run's mutants used the bench
before the sweep and let the mutant of the new line survive (survivor 10);
the sweep catches it (above).

========================= ================== ====================
figure                    release 1.0        ECO
========================= ================== ====================
cells added, removed      n/a                4, 1 (goals 4, 1)
cells resized, moved      n/a                0, 0 (goals 0, 0)
nets rerouted             n/a                12 (goal 16)
placed cells              115,152            115,155
setup slack, func, slow   +0.704707 ns       +0.704813 ns
hold slack, func, fast    +0.079088 ns       +0.079084 ns
setup slack, shift, slow  +7.403 ns          +7.403 ns
router violations, DRC    0, 0               0, 0
power, IR drop            104.0 mW, 0.05%    104.0 mW, 0.05%
utilization (sign-off)    65.5%              65.5%
========================= ================== ====================

Of the 12 rerouted nets, nine are the patch's (four new, the removed D net
and four with other pins) and three are neighbours that the router moved to
make way: a leaf net of the clock behind gate ``_000658_``, ``net110301`` and
``u_tracker.u_isqrt.root[23]``. The clock tree check compares the tree's
cells, places and sinks, which did not change.

Equivalence
-----------

``make eco-equiv`` proved the ECO's routed netlist equal to the patched RTL
in 89 s. The same script on release 1.0's routed netlist against the patched
RTL failed (exit 1) and named ``u_timebase.load_pending`` and ``_130262_``
as the suspects, so the check sees the change (tools/logs/eco.log).

Not checked here: the ECO's hold and setup paths through the new cells were
read only in the stage's own report and in the sign-off's totals, and the
sweep's first value of each trial locates the write's edge rather than
testing it (tb/README, Seconds sweep).
