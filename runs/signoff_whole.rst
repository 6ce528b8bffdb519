Whole sign-off of both levels from a clean checkout
===================================================

The macro was judged by ``make -k signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=14`` on a fresh clone of commit c1965fa, from synthesis on,
with the flow at 4 threads. That run wrote the macro's figures to
``runs/signoff.csv``. Its pair part stopped at once: the pair's
constraints asked the timer for a library's file name, which the sign-off
timer does not have, so every timing check of the pair ended in an error.
The run was stopped, the constraints were mended (commit 37fd1e3) and the
resets into the copies were listed as crossings (commit d8808e6). The same
checkout was then brought to commit d8808e6 and ``make -k signoff-pair
own-checks SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` judged the pair and
ran the project's own checks. The commits in between change nothing that
the macro's run reads: its synthesis netlist, DEF, GDS and views were
checked by checksum and not rebuilt.

Macro
-----

``SIGNOFF OPEN addax_mep (not signed off): 28 passed; open: goals``

The one open item is the segment goal, whose locked figure is the one at
64 lanes (see the pending list). The kit's DRC took 3,366 s of the run.

=========================== ====================================
figure                      value
=========================== ====================================
setup slack, func, slow     +0.705 ns
hold slack, func, fast      +0.079 ns
setup slack, shift, slow    +7.403 ns
clock latency, skew         2.062 ns, 0.208 ns (registers, slow)
clock slew at the pins      54.9 ps
placed cells                115,152 (97,702 from synthesis)
utilization                 65.5%
wire length                 6,068,174 um, 871,413 vias
router violations, DRC      0, 0
power, IR drop              104.0 mW, 0.05% (0.63 mV)
lines, branches covered     99.7%, 98.1%
mutants caught              28 of 30, 18 of 20 (control); 30 of 30 after c0c4797
segment, pass-through       7,488 cycles, 3 cycles
=========================== ====================================

Report lines::

    PASS  drc          3 of 3 items passed, 3366 s
    PASS  lvs          11 of 11 items passed, 952 s
    PASS  slack        36 of 36 items passed, 240 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_segment_cycles: 7488 (at most 6656)
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Pair
----

``SIGNOFF OPEN addax_pair (not signed off): 27 passed; open: sdc, levels``

The sdc items are the port-budget rows of the pending list: the sign-off
command measures the pair's budgets against the mean clock arrival of the
pair's own registers, and the pair has none, so budgets that count from
the copies' mean arrival read as a minimum above 0 at the inputs and a
maximum below the budget at the outputs (``[1.836, 5.63] ns against the
mean clock arrival at slow_1p08V_125C (min at most 0, max at least
3.2)``). ``make pair-flat-timing`` stands in and passes. The levels check
follows the macro's OPEN verdict (``build/signoff/addax_mep/report.json
says OPEN``). The pair's DRC took 714 s. The three resets into the copies
are listed crossings of the scheme ``other``, which the sign-off command
takes on their reason and prints as not verified; the copies'
synchronizers behind them are judged by the macro's own crossings check.

=========================== ====================================
figure                      value
=========================== ====================================
setup slack, slow           +1.025 ns
hold slack, fast            +0.158 ns
power, IR drop              208.4 mW (copies included), 0.03%
cells of both levels        185,528
placed cells of the pair    928 (port buffers, antenna diodes, tree)
router violations, DRC      0, 0
pass-through, west to east  6 cycles
=========================== ====================================

Project checks
--------------

The same run made ``own-checks``, and each passed: the floorplan check on
the placed and routed DEF, the clock tree (insertion 2.072 ns, skew
0.503 ns at slow with the SRAM clock pins), the Liberty comparison (worst
17 ps, at ``chain_in_data[2]`` setup, slow), the scan shift (8 chains,
4,644 shift cycles), the four-state run (11 control outputs known from
20.5 ns), the lane counts 16, 47, 64 and 96 and the full-field runs at 16
and 64 lanes, and the pair's flat timing (every group within 48 ps).

Surviving mutants
-----------------

The macro run left four survivors and the pair run six. Two of the
macro's were caught after the run by new bench stimulus (commit c0c4797):
the saturation constant of the pursuit's kernel subtraction
(``mep_pursuit`` line 224, now caught by the run ``full_scale``) and bit 18
of the capture count (``mep_capture`` line 72, now caught by the run
``fields`` with its long lead-in). Each was applied by hand in a copy of
the RTL, the new run failed with it and passed without it.

The other eight were each switched on in a copy of the RTL, and every
macro or pair run passed with every output equal, cycle by cycle, to the
run without the mutant. A reading of the RTL gives the reason for each:

========================================== ==============================================================
mutant                                     why no input can show it
========================================== ==============================================================
``mep_lanes`` 125, group 14 hold gate      at 57 lanes group 14 is lane 56 alone, the end of the holding
                                           chain; a drain reads lanes 0 to 56 within 56 shifts and the
                                           next take reloads every lane first
``mep_scheduler`` 139, segment index bit 8 cleared only in the cycle that sets ``skipping``; the index is
                                           read only without ``skipping``, and ``accept`` reloads it
``mep_isqrt`` 35, pending bit 8            the root becomes that of the radicand with bits 8 to 0 flipped,
                                           which never crosses a multiple of 2\ :sup:`28` where the
                                           amplitude changes (checked over 562,164 powers)
``mep_profile`` 192, ``pu_rvalid`` reset   its input is reset, and its readers are in reset or behind a
                                           clock gate that the reset closes until it has settled
``mep_tracker`` 199, ``take_start``        ``rc_seconds`` is read only at commit, and the wait cycle
                                           before every commit loads it again
``mep_corr_sequencer`` 223, ``last_token`` the extra reference reads fall in idle cycles whose decisions
                                           the reference generator does not use
``mep_pursuit`` 368, neighbours match      the extra loads of ``peak_i`` happen in the search, and the
                                           neighbours state loads it again before it is used
``mep_history`` 60, bank 0 read            the extra bank 0 read loses to a tracker write, and bank 0's
                                           output is read again before anything selects it
========================================== ==============================================================

The sign-off command's own proof gave up on these within its time limit,
so they stay survivors in its report. Three of them (``mep_isqrt``,
``mep_profile``, ``mep_history``) are never triggered by the benches and
were triggered only by a scratch run outside the project.

Function checks on the added bench runs
---------------------------------------

After the two bench runs were added, ``signoff run ... --only
bench,coverage,mutants,gatesim --record`` was run at both levels on commit
c0c4797 in the same checkout (out folders ``function_final_mep`` and
``function_final_pair``). Every check passed. The macro's bench passed 16
of 16 items and gatesim 24 of 24 (778 s, the full-scale run included),
coverage stayed at 99.7% of lines and 98.1% of branches, and 30 of 30
mutants of the first draw and 18 of 20 control mutants were caught. The
pair passed its bench (12 of 12), gatesim (16 of 16), coverage (95.9%,
90.2%) and mutants (27 of 30, 17 of 20). The recorded figures did not
change.

Repeat from a fresh clone
-------------------------

``make -k signoff`` on a fresh clone of commit 48c0ef3, with
``runs/signoff.csv`` committed, took 82 minutes and repeated both verdicts:
``SIGNOFF OPEN addax_mep (not signed off): 29 passed; open: goals`` and
``SIGNOFF OPEN addax_pair (not signed off): 28 passed; open: sdc,
levels``. The record check passed at both levels (17 and 16 figures), the
macro's figures were equal to the first run's to the last digit, and every
project check passed again (clock skew 0.503 ns, Liberty within 17 ps,
scan, four-state, lanes and the pair's flat timing). The kit's DRC took
3,451 s of it.
