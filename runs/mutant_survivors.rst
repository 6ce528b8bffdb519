Surviving mutants
=================

Eight mutants outlived the benches in the whole sign-off runs of both levels
(the record of the whole sign-off from a clean checkout, section Surviving
mutants). None of them changes a port of the macro, so no bench run can
catch them and none was added. Three are now proved equal to the original,
and five rest on the arguments below. ``make mutant-proofs`` repeats the
three proofs and two rejections of an observable mutant, and fails on any
run that does not end as expected.

Method
------

Each mutant is described in ``tests/mutants`` as an edit keyed on the text
of its line. ``tests/mutants/apply.py`` copies the RTL into the run's folder
under ``build/mutants_proof`` and fails when a text is not found exactly
once.

``tools/mutant_equiv.sh`` synthesizes the mutated copy with every register
kept and compares it with the original RTL in two steps. A register by
register comparison of the mutated module must first show a difference at
the mutated register, so that synthesis has not removed the edit. The proof
then compares the reference of the original with the mutant's netlist at the
ports of the chosen top, from a reset held for two clock ticks, with the
registers free. The reset input stays free after that, so a reset in
mid-traffic is covered. The SRAM macros are compared at their pins, and
``scan_en`` and ``test_mode`` are held at 0. Only an equal verdict passes,
and no answer within the budget fails.

The equivalence checker compares an SRAM macro at its pins, so an extra read
that no port can see is a difference to it. Where it refuted a module at
such a pin, SymbiYosys (v0.68, with Yosys 0.69 and its slang front end) and
``abc pdr`` stand in, on the RTL of both copies side by side, with a 600 s
budget. The miters, the SRAM models and the
SymbiYosys jobs are in ``tests/mutants/formal``. In a model a read loads a
free word, which the miter gives to both copies of a bank, and assertions
hold each copy's ports to those of its partner: both write alike, and both
read one address where both read. The models therefore stand for any
contents that both copies hold alike. Registers without a reset start at 0
in both copies, and the reset is held in the first cycle only.

Results
-------

Times are wall time, on 4 threads for the equivalence checker (3 for the
runs of 510 s and 1003 s) and on 1 for SymbiYosys. The draw and the number
are those of the sign-off report.

========================== ================== =============================================== ========= ==== ====== =============
mutant                     draw               scope                                           result    exit time   standing
========================== ================== =============================================== ========= ==== ====== =============
``mep_scheduler`` 139      macro, control 109 ``mep_scheduler``                               equal     0    82 s   proved equal
``mep_corr_sequencer`` 223 pair, control 106  ``mep_corr_sequencer``                          different 1    8 s
\                                             ``mep_correlator``                              no answer 2    510 s
\                                             ``mep_corr_sequencer`` without ``reference_en`` equal     0    1 s
\                                             sequencer, ``reference_en`` to its token        proved    0    1 s
\                                             ring and reference generator                    proved    0    3 s    proved equal
``mep_history`` 60         pair, control 110  ``mep_history``                                 different 1    1 s
\                                             ``mep_history``, SRAM model                     proved    0    1 s    proved equal
``mep_lanes`` 125          macro, control 108 ``mep_lanes``                                   different 1    14 s
\                                             ``mep_correlator``                              no answer 2    768 s  argument only
``mep_isqrt`` 35           pair, whole 7      ``mep_isqrt``                                   different 1    3 s
\                                             ``mep_tracker``                                 no answer 2    836 s  argument only
``mep_profile`` 192        pair, whole 9      ``mep_profile``                                 different 1    1 s
\                                             ``addax_mep``                                   no answer 2    763 s
\                                             ``addax_mep``, unreset registers matched        no answer 2    1003 s argument only
``mep_tracker`` 199        pair, whole 10     ``mep_tracker``                                 different 1    7 s    argument only
``mep_pursuit`` 368        pair, control 108  ``mep_pursuit``                                 different 1    20 s   argument only
========================== ================== =============================================== ========= ==== ====== =============

A pair mutant sits in one copy, and its module is the same in both copies, so
a proof of the module covers the pair. Each "different" verdict at a
module's own ports is a real difference that only a larger scope hides. The
differing outputs were ``reference_en``, bank 0's ``A_REN``, ``hold_i[11]``,
``root[0]``, ``pu_rvalid``, ``rc_seconds[0]`` and ``pt_i[17]``. Each "no
answer" ended with no relation found between the registers of the two
designs within the budget. The lines are kept in
``tools/logs/mutant_equiv.log``.

Commands
--------

The proofs and rejections are the lines of ``make mutant-proofs``, which took
2 min 57 s. Each attempt of the equivalence checker outside it was the
Makefile's ``$(MUTANT_EQUIV)`` with the words below, with ``expect=different``
where the result was a difference.

============================= ======================== ========================================
mutant file                   ``top``                  other words
============================= ======================== ========================================
``lanes_hold_gate``           ``mep_lanes``            ``wall=300``
``lanes_hold_gate``           ``mep_correlator``       ``wall=900``
``isqrt_pending_bit8``        ``mep_isqrt``            ``wall=300``
``isqrt_pending_bit8``        ``mep_tracker``          ``wall=900``
``profile_rvalid_reset``      ``mep_profile``
``profile_rvalid_reset``      ``addax_mep``            ``wall=900``
``profile_rvalid_reset``      ``addax_mep``            ``unreset=matched threads=3 wall=1200``
``tracker_seconds_start``     ``mep_tracker``          ``wall=300``
``pursuit_peak_neighbours``   ``mep_pursuit``          ``wall=600``
``sequencer_reference_end``   ``mep_corr_sequencer``   ``wall=300``
``sequencer_reference_end``   ``mep_correlator``       ``threads=3 wall=600``
``history_bank0_read``        ``mep_history``          ``wall=300``
============================= ======================== ========================================

Before the proof was split in three, SymbiYosys ran the sequencer, the ring
and the reference generator of both designs in one miter, and then the two
sequencers alone with every output compared. Neither ended within 900 s
(``abc pdr`` had reached frames 246 and 553).

Rejected mutants
----------------

Two observable mutants check that the proofs can fail. ``segment_index[8]``
stuck at 0 where a segment start advances it (``mep_scheduler`` line 143)
was found different at ``mep_scheduler`` (exit 1, 77 s), since it lets data
segments past 312 through. ``read_bank_1`` loaded with 0 (``mep_history``
line 49) failed the history proof at step 4, where a bank 1 word came back
from bank 0. Both run in ``make mutant-proofs`` with the result expected to
be a difference.

Once, by hand in a copy of the jobs, the reference proof was run with its
assumption weakened to allow a differing ``reference_en`` whenever
``window_en`` is low, and it failed at step 5. The sequencer proof with the
false claim that the mutant clears ``reference_en`` with the token failed at
step 892, after a whole pass.

Proofs
------

``mep_scheduler`` 139. A dropped field clears ``segment_index[8]`` in the
cycle that sets ``skipping``. The index is read only while ``skipping`` is
low, and only ``accept`` clears ``skipping``, which loads the index with 0.

``mep_corr_sequencer`` 223. The mutant leaves ``reference_en`` high after
the last token of a pass, until the next pass starts. The proof is in three
parts, which together cover the correlator, since every other unit of it is
unchanged. The equivalence checker proves every other output of the
sequencer equal. SymbiYosys proves in each copy that ``reference_en`` equals
``token_pass`` and not ``token_sync`` while ``token_valid`` is high, and in
the original that ``reference_en`` and ``window_en`` are low while
``token_valid`` is low. The two copies' ``reference_en`` can therefore differ
only while ``token_valid`` and ``window_en`` are low. The third part proves
the ring and the reference generator equal at every output that the lanes
and the capture read (``feed_i``, ``feed_q``, ``write_done`` and the root
word) for any inputs under that condition. The extra reads take port B of a
bank whose port A the window leaves free, so a capture write still goes to
port A, and their decisions reach the generator with tokens that are not
valid, which it does not use. The equivalence checker gave no answer on the
whole correlator within 600 s on 3 threads.

``mep_history`` 60. Bank 0 also reads when a bank 1 word is asked for, unless
a tracker write to bank 0 takes the cycle. The wrapper's output register
changes two cycles after the read, in the same cycle as ``read_bank_2``
turns to bank 1, and bank 0 is read again before ``read_bank_2`` turns back.
``hr_data`` therefore never shows the extra word.

Arguments
---------

These are readings of the RTL, not proofs.

``mep_lanes`` 125, lane 56. At 57 lanes group 14 holds lane 56 alone, the
end of the holding chain. Its register still loads on ``take`` but keeps its
word on a shift, where it should load 0. After *s* shifts the chain head
holds lane *s* in both designs while *s* is at most 56, and only after the
57th shift does it show lane 56 again instead of 0. A drain reads
``drain_count`` lags, one shift after each, and ``drain_count`` is at most
57 (57 for a full pass, 56 for the ninth pass of a segment). Lag *k* of a
drain, counted from 0, is read after *k* shifts, so the last possible read
(*k* = 56) sees lane 56 before the 57th shift. ``take`` reloads every group in the same cycle, from one broadcast
register tree, before the next drain, and a ``take`` during a drain restarts
it.

``mep_isqrt`` 35, ``pending[8]``. Bits 8, 6, 4, 2 and 0 of the radicand pass
register 8 on the way up and come out inverted, so the mutant computes the
root of the radicand with those bits flipped. They enter the root only in
steps 27 to 31, so root bits 31 to 5 are those of the original. The tracker
reads the root only as ``(root + 2^14) >> 15``, which equals ``root[31:15]``
plus ``root[14]`` and is therefore the same in both. This holds for every
radicand, and the pending word is loaded again at each ``start`` before it is
read, so the toggling of the inverted bit while idle is never seen.

``mep_profile`` 192, ``pu_rvalid``. Without its reset the register takes
``pursuit_read_2`` at every edge, which the reset holds at 0. It can differ
from the original only from the assertion of the reset to the next clock
edge, and the core reset lasts at least two edges because it is released
through its own synchronizer. The pursuit reads ``pu_rvalid`` into
``read_valid`` and ``return_tag``, which the same reset clears, and into
``read_i``, ``read_q``, ``read_tag`` and ``read_last`` on its gated clock,
whose enable (``fld_ready``, ``start_pending`` and the state) the reset
clears too.

``mep_tracker`` 199, ``rc_seconds``. The mutant loads ``pt_seconds`` in every
clocked Wait cycle except the one that takes a start item. The record unit
reads ``rc_seconds`` only with ``rc_valid``, in the cycle after Commit, and
the last load before a Commit is in the Wait cycle that takes its echo. The
pursuit changes ``pt_seconds`` only in its Start state, which follows the
end item of the previous field, and the tracker takes that end item only in
Wait after the last Commit. Every echo of a field therefore carries the
seconds of the field's start item.

``mep_pursuit`` 368, ``peak_i``. ``peak_i`` also loads in any state where
the read with tag 1 returns, which happens in Search when the lag window
holds lag 1. Every path to Emit and TapWait, the only readers of ``peak_i``,
passes Check, which sets ``return_tag`` to 0, and then Neighbours, which
issues three reads and leaves only on the power of tag 2, after the read of
tag 1 has loaded ``peak_i`` in both designs. The taps read tags 3 to 11, and
SearchSetup sets the tag to ``window_lo`` again. The equivalence checker
finds a difference at the module because ``pu_rvalid`` is free there, and
one that arrives outside this order can end Neighbours without a read of
tag 1. The profile returns exactly one ``pu_rvalid`` three cycles after each
read that the pursuit issues while it owns the bank.

Not checked
-----------

The arguments above were not checked by a tool. ``addax_mep`` was not tried
for the tracker and the pursuit, since the equivalence checker gave no answer
there for the profile, whose difference is the smallest. A split like the
sequencer's was not tried for them, because their registers run on gated
clocks, which the SymbiYosys jobs here do not model. The equivalence
checker's proofs are of netlists synthesized from the mutated RTL, so they
also rest on synthesis, whose output keeps the edit as the register by
register step shows. The SymbiYosys proofs rest on the SRAM models, and
assume that a read gives the same word in both designs when both read one
address in one cycle, also where the other port writes it. They start from
one power-up state. The sign-off command's own proof gave up on these
survivors within its time limit, so its report will still list them.

Release 3.0
-----------

The whole sign-off of release 3.0's macro left two survivors besides the
scheduler's and the lane hold gate's of release 2.0 (control 108 and 109,
above): one observable, now killed by a new fault case, and one argued
equal. The pursuit mutant was tried with the Makefile's ``$(MUTANT_EQUIV)``,
``mutant=tests/mutants/pursuit_subtract_scaling.toml top=mep_pursuit
threads=2 wall=900``.

========================== ================== =============================================== ========= ==== ====== =============
mutant                     draw               scope                                           result    exit time   standing
========================== ================== =============================================== ========= ==== ====== =============
``mep_tracker`` 307        macro, control 106 ``addax_mep``, case ``fault_tracks``            fails     0    2 s    killed
``mep_pursuit`` 442        macro, whole 27    ``mep_pursuit``                                 different 1    25 s
\                                             ``mep_pursuit``, profile model                  no answer 124  900 s
\                                             ``mep_pursuit``, profile model, products cut    no answer 124  900 s  argument only
========================== ================== =============================================== ========= ==== ====== =============

The run of the equivalence checker was on 2 threads and found ``pu_addr[0]``
different in frame 346. The SymbiYosys runs (described below) ran on 1 thread
and were ended by their budget, hence exit 124. The case ran in the simulator,
which exits 0 either way, and the bench's last line gives the verdict.

``mep_tracker`` 307, ``current_track``. Synthesis keeps the track table as one
256-bit word with entry 0 at the top, and decodes the write select from the
inverted ``echo_index``. Bit 180 of the select of the unpaired write therefore
belongs to entry 9, bit 4, and stuck at 1 it copies ``next_track[4]`` into
``current_track[9][4]`` at every unpaired commit, not only at echo 9's. After
a field of ten or more echoes in which a fresh track later than entry 9's
differs from it in bit 4, the echo of the next field that pairs with entry 9
carries a wrong track. No case had such a pair of fields. In
``fault_tracks`` the first field gives tracks 0 to 31 in echo order and the
second pairs all 32 echoes under the open gate, so entry 9 holds track 25 in
the mutant. Its record of echo 19 of the second field fails:

.. code-block:: text

   BENCH FAIL records: record 51 beat 0 is 201998120, expected 200998120
   BENCH FAIL 1 errors at 57 lanes

The original passes the case in 1 s. ``tests/mutants/tracker_track_bit.toml``
describes the mutant as an extra write of ``current_track[9][4]`` in the
unpaired branch. Yosys proved that description equal to the reported mutant
(``mutate -mode const1`` at pin ``S``, bit 180, of the ``$bwmux`` of that
write, then ``equiv_induct``, all 3,565 points proved). With bit 76, which
would be entry 22, two points stayed unproved.

``mep_pursuit`` 442, ``scaling``. Subtract reads tap *k* on step 2 (*k* + 4)
and scales it from the odd step after, so the last tap is read on step 16 and
scaled in step 18. Its word returns with ``pu_rvalid`` in step 20, and the
write in step 21 takes the kernel term that this product loaded at the end of
step 20. The mutant also sets ``scaling`` on steps 19 and 21. The product
started in step 20 loads ``power``, ``power_tag``, ``power_last``,
``kernel_i`` and ``kernel_q`` at the end of Next and raises ``power_valid`` in
the SearchSetup or Release cycle after it, where nothing reads it. In Next
``scaling`` only selects the multiplier operands, since outside Subtract a
product is taken only with ``read_valid``, which is low because no read is
outstanding, and the default assignment clears ``scaling`` after Next. Before
any of these registers is read again it is loaded afresh: the search takes
``power`` only with a ``power_valid`` of its own reads, each of which reloads
it one cycle earlier, the estimate reads ``kernel_i`` and ``power`` only after
the three neighbour reads have reloaded them, and a subtraction write takes
the product of its own tap. The equivalence checker finds a difference at the
module, where ``pu_rvalid`` is free. There a return can arrive in Next, where
the mutant scales it and the original squares it, and its power then enters
the search. The profile returns exactly
one ``pu_rvalid`` three cycles after each read that the pursuit issues while
it owns the bank.

SymbiYosys was then run on a miter of the two pursuits with that profile
behaviour: a read returns three cycles after it is issued, while a free
ownership input is high, with one free word for both copies, and every port,
``state`` and ``start_pending`` must agree. The clock gates were replaced by
the clock, and the multipliers were cut out: each product is free, and both
copies get the same product when their operands of two cycles before were
alike. ``abc pdr`` gave no answer within 900 s, with the real multipliers and with
the cut ones. ``abc bmc3`` reached only 24 cycles in 340 s, short of the first
Subtract, and was stopped. The miter was seen to fail with ``best_power <
threshold_field`` made ``<=`` in the mutant copy, at step 14 after 7 s. The
mutant passes the five 57-lane fault cases, ``fault_tracks`` among them.

The pursuit miter is not in ``tests/mutants/formal``, since it gave no proof.
It starts from one power-up state, and its clock gates pass every edge. The
gate enables of both copies are formed from ``fld_ready``, ``start_pending``
and ``state``, which the miter holds alike, so gating would only add cycles
in which both copies hold.

Release 3.1
-----------

The whole sign-off of release 3.1's macro (run record Release 3.1: whole
sign-off on a fresh clone) left the survivors of release 3.0, whole 27 and
control 106, 108 and 109, and no other. Release 3.1 changes only
``mep_scheduler``, so control 109 was proved again, with its description at
the report's new line (151) and the observable control at line 156. The
tracker mutant was run again against ``fault_tracks`` on release 3.1's RTL,
in a bench built from ``apply.py``'s copy. The pursuit and lane mutants
lie in RTL that release 3.1 leaves as it was, and were not run again.

========================== ================== =============================================== ========= ==== ====== =============
mutant                     draw               scope                                           result    exit time   standing
========================== ================== =============================================== ========= ==== ====== =============
``mep_scheduler`` 151      macro, control 109 ``mep_scheduler``                               equal     0    172 s  proved equal
``mep_scheduler`` 156      none (observable)  ``mep_scheduler``                               different 1    11 s   rejected
``mep_tracker`` 307        macro, control 106 ``addax_mep``, case ``fault_tracks``            fails     0    2 s    killed
========================== ================== =============================================== ========= ==== ====== =============

The two scheduler runs are the first two of ``make mutant-proofs`` at
``THREADS=2``, 193 s together. The tracker mutant's record 51 failed as on
release 3.0 (``record 51 beat 0 is 201998120, expected 200998120``).
