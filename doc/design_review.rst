Addax-MEP design review
=======================

The plan was reviewed before design work began by reviewers who had no part
in it and who read only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets against the kit's LEF and Liberty
files and reported each fault with its failing case. No flow or simulation
was run for the review. The plan was corrected and then reviewed again in the
same way. Further faults were found while the specification, the reference
model and the budgets were written.

Bench runs are runs of ``addax_mep_tb`` with the ``+test`` argument shown.
``make lanes`` runs the RTL against the model at 16, 47, 64 and 96 lanes and
a whole field at 16 and 64 lanes. The sign-off bench is ``signoff run
--only lock,design,bench`` at both levels. The statuses come from runs on
commit 78a8709 and its layout at 57 lanes.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 22 8

   * - case
     - severity
     - fix
     - covered by
     - status
   * - Plan review 1, ring overwrite at low lane counts. At 16 lanes the last
       passes of a segment read reference symbols already overwritten, from
       22 to 46 lanes the scheduler fell further behind every segment, and at
       48, 80 and 96 lanes lags above 511 wrapped onto lags 0 to 63.
     - high
     - A pass starts when every symbol it reads is in the ring. Segment ``m``
       is correlated when ``m mod K = 0`` in the scheduler and the model.
       Lanes past lag 511 are masked. An overrun sets a sticky bit and flags
       the field.
     - model tests, ``make lanes``, ``+test=overrun``
     - passes (model tests, make lanes, sign-off bench)
   * - Plan review 2, profile bank swapped at field sync. The last data
       segment of a field, correlated until about 12,200 cycles after the
       next field sync, was written into the next field's bank.
     - high
     - Each segment is tagged with its field and each drain writes its
       field's bank. A bank passes to the pursuit after its field's last
       drain. A field sync while both banks are owned is ignored and counted.
     - every bench run against the model, ``+test=fields`` (an early field
       sync among fields of 1 to 4 segments)
     - passes (sign-off bench)
   * - Plan review 3, AXI handshake across a reset of one domain. A core
       reset alone left an accepted read unanswered, and a register reset
       alone replayed the last access with reset address and data.
     - high
     - Each reset reaches the other domain. The slave holds its ready signals
       low during a core reset and answers an accepted transfer with SLVERR.
       Either reset clears both ends of the handshake. The minimum reset
       length covers its round trip.
     - ``+test=reset_core``, ``reset_axi``, ``reset_min``
     - passes (sign-off bench)
   * - Plan review 4, a copy in reset and its neighbours. A reset of copy 2
       in mid-record left copy 3 with a record of the wrong length and
       cleared the pulse register, so copies 3 and 4 lost every pulse.
     - high
     - ``chain_in_active`` and ``chain_out_active`` join the chain. A cut
       record is closed with a closing beat. The pulse register has no reset.
       Chain and timebase outputs change only on clock edges.
     - ``addax_pair_tb``, ``+test=chain``, ``reset_core``
     - passes (sign-off bench of both levels)
   * - Plan review 5, lane clock gate stops the drain. Gating the whole lane
       bank held the last lags of a segment until the next segment.
     - medium
     - The gate stops only the accumulators and the window. The holding chain
       and the profile adder run until the drain ends.
     - ``+test=workload`` with clock gates, against the model
     - passes (sign-off bench)
   * - Plan review 6, history read torn and unused entries stale. A
       high-word read after a tracker write paired two fields, and unused
       entries kept data from 32 fields earlier.
     - medium
     - A low-word read latches all 64 bits. The tracker writes all 32 entries
       of every field. A field counter is readable.
     - ``+test=axi``
     - passes (sign-off bench)
   * - Plan review 7, profile banks faced away from their logic. About 140
       nets a bank detoured up to 1.3 mm, twice in each read-modify-write.
     - medium
     - The profile banks are MX, pins north, facing the control band.
     - ``tests/check_floorplan``, placed timing of the profile read path in
       ``runs/``
     - passes (floorplan check; routed setup +0.329 ns)
   * - Plan review 8, seconds and cycle count latched apart. A pulse between
       a field's end and its records stamped the field a second late.
     - low
     - The stamp is latched with the field sync word and travels with the
       field.
     - ``+test=pps``
     - passes (sign-off bench)
   * - Plan review 9, bands and spine did not fit the macros. Bands of 190 um
       held macros 191.34 um tall, and the spine could not be 390 um wide.
     - low
     - Bands of 192 um, and the spine from x = 805 to 1,095 um.
     - ``tests/check_floorplan``
     - passes (floorplan check)
   * - Plan review 10, sixteen SRAM clock pins, not ten. A tree built for ten
       sinks missed six, both ports of ring row 1 among them.
     - low
     - All sixteen pins are found by query and counted.
     - clock insertion and skew script, which lists every sink
     - sign-off clock check passes; own script planned
   * - Plan review 11, lane threshold and throughput figure. 47 lanes fits
       every segment in 9,152 cycles, and 6,656 cycles holds at 64 lanes
       only.
     - low
     - Threshold corrected to 47. The figure's limit follows 832 ``P``, up
       to about 72 lanes (specification row 6 below).
     - ``+test=workload`` (``segment_cycles``), ``make lanes``, model tests
     - passes (sign-off bench, make lanes)

Second plan review
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 22 8

   * - case
     - severity
     - fix
     - covered by
     - status
   * - Second review 1, tail of a cut record passed on as a record. After a
       copy's reset in mid-record, it forwarded the remaining beats of its
       west neighbour's record as a good record.
     - high
     - Beats carry a ``first`` flag. After a cut and after the copy's own
       reset the merge discards west beats until one carries ``first``.
     - ``+test=chain``, ``reset_core``, ``addax_pair_tb``
     - passes (sign-off bench of both levels)
   * - Second review 2, a reset cleared the other, running domain
       asynchronously. ``s_axi_awready`` could glitch and a register write
       could be left half done.
     - high
     - Each reset is synchronized into the other domain and clears it
       synchronously. The request data registers on the AXI side have no
       reset, so a register reset cannot change them while the core samples
       them.
     - ``+test=reset_min`` (a reset in each cycle of a transfer),
       ``reset_core``, ``reset_axi``
     - passes (sign-off bench, crossings check)
   * - Second review 3, field end at ``K`` > 1. At 16 lanes segment 312 and
       the next field's segment 0 were correlated back to back, and the
       second overran the ring.
     - high
     - Segment ``m`` is correlated only when ``m mod K = 0`` and
       ``m + K <= 313``, in the scheduler and in the model.
     - model tests, ``make lanes`` (a whole field of 313 segments at 16 and
       64 lanes, which fails without the rule)
     - passes (model tests, make lanes full-field runs)
   * - Second review 4, stamps before the first loaded pulse. From reset
       until the first pulse that loads ``SECONDS_NEXT``, records were
       stamped wrongly and nothing marked them.
     - medium
     - A time-valid bit, cleared by reset and set by the first loading pulse,
       is latched with each field's stamp and carried in records (beat 0
       bit 7) and history (bit 59).
     - ``+test=pps``, ``axi``
     - passes (sign-off bench)
   * - Second review 5, history sweep overlapping the tracker's writes. One
       step of the field counter could not show that a sweep overlapped the
       writes of a field.
     - medium
     - ``FIELD_COUNT`` steps before the first and after the last write of a
       field, so it is odd while the slot is written. A sweep is accepted
       only with the same even value before and after it.
     - ``+test=axi``
     - passes (sign-off bench)

Specification and budgets
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 22 8

   * - case
     - severity
     - fix
     - covered by
     - status
   * - Specification 1, interpolation at a window edge. A peak at an edge of
       the lag window can have a larger neighbour outside it, and a peak at
       lag 0 or 511 has one neighbour only.
     - medium
     - The fractional delay is chosen among the candidates -8 to 8 alone,
       and a neighbour outside the bank is left out of the cost (Pursuit,
       step 3, from release 3.0).
     - model test of ties and bank edges, ``+test=axi`` (lag window 60 to
       330), ``+test=dense`` (peaks at lags 0 and 511)
     - passes (model tests); sign-off bench: see Release 3.0 review
   * - Specification 2, unused history entries undefined. Only their valid
       flag was given, so a bench could not compare them.
     - low
     - Entries at or beyond the field's echo count are written as 0.
     - ``+test=axi`` (all 1,024 entries against the model)
     - passes (sign-off bench)
   * - Specification 3, lane table boundaries. ``K`` was wrong at the
       boundaries. 23 lanes needs 23 passes (19,136 cycles), so ``K`` = 2,
       and 16 to 22 lanes have ``K`` = 3.
     - low
     - Table corrected.
     - model tests
     - passes (model tests)
   * - Specification 4, overrun rule. The first rule flagged an overrun
       when capture passed ``s - 43 + 3,072`` while a pass of the segment
       remained, which happens at 16 lanes at the nominal rate.
     - medium
     - The overrun is checked when a pass starts, against the oldest symbol
       that the pass reads.
     - ``make lanes`` at 16 lanes (no overrun), ``+test=overrun``
     - passes (make lanes, sign-off bench)
   * - Specification 5, short test fields at 16 lanes. A field of 4 segments
       correlates segments 0 and 3, and segment 3 runs back to back with the
       next field's segment 0 and overruns.
     - low
     - The test cases use fields of 6 segments.
     - ``make lanes`` at 16 lanes
     - passes (make lanes)
   * - Specification 6, segment figure above about 72 lanes. A pass then
       needs more new symbols than capture delivers in 832 cycles, so the
       passes wait and the figure is about 6,300 to 6,400 cycles at 96 lanes,
       not 832 ``P`` = 4,992.
     - low
     - The specification gives 832 ``P`` only up to about 72 lanes, and the
       lane-count bench checks the figure's range.
     - ``make lanes`` at 96 lanes
     - passes (make lanes)

Release 1.1
-----------

A defect found in release 1.0 after its sign-off, and changed by a functional
ECO on its routed layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 22 8

   * - case
     - severity
     - fix
     - covered by
     - status
   * - Seconds load taken twice. A second write of ``SECONDS_NEXT`` whose
       pending flag rises at the edge of a pulse that takes a load pending
       from an earlier write: the pulse takes the new value and the load
       stays pending, so the next pulse loads the same seconds again and two
       seconds of records carry one count.
     - medium
     - A pulse that takes a pending load clears it (one gate on the pending
       flag), so no written value is taken by two pulses. A write
       whose flag rises at a pulse with no load pending still waits for the
       next pulse.
     - ``+test=pps`` (a second write with its flag on each edge from two
       before to two after a pulse, seconds at the next three pulses), model
       tests, ``make eco-bench-first``
     - passes on release 1.1; fails on release 1.0 as it must

Release 2.0 plan review
-----------------------

The plan for release 2.0, a new base with the seconds load in the RTL, a
planned core reset distribution, spare cells and a density-clean stream, was
reviewed against the landed implementation of release 1.1 before the work
began, and corrected.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 22 8

   * - case
     - severity
     - fix
     - covered by
     - status
   * - Plan review 12, the 1.1 patch applied to a base that already holds
       its rule. Every hunk is then applied already, so the patch step, the
       bench and CI fail. Deleting the patch alone leaves the make variable,
       the ECO configuration and the pair's views pointing at release 1.1.
     - high
     - The patch's five files are merged into the base and the patch is
       deleted. The bench, CI and ``make signoff`` no longer build or judge
       the 1.1 ECO, its configuration leaves the head, and the pair reads the
       base's views. The ECO stage stays generic and takes its patch on the
       command line. Release 1.1 stays buildable from its commit.
     - CI on the first 2.0 commit, the whole sign-off on a fresh clone
     - passes: the whole sign-off of 8e1256f on a fresh clone, and CI on a
       fresh clone
   * - Plan review 13, spare-cell figures. A group is thirteen cells and
       41.8 um of row (158 um2), not eleven cells.
     - low
     - About 110 groups are about 1,430 cells and 17,400 um2, 0.83% of the
       cell area. Liberty's fan-out limit of 8 then needs a second tie-low
       cell, since 23 inputs on two tie cells give nets of 12 loads, so a
       group is 14 cells, 161.5 um2 and 40.8 um of row.
     - spare count and area in ``make check-floorplan``
     - passes (114 groups, 1,596 cells, 18,409 um2)
   * - Plan review 14, spare flip-flops in the scan check. The floorplan and
       scan check counts every flip-flop without a scan input as unscanned,
       so 110 spare flip-flops fail it.
     - low
     - The check reports ``spare_*`` flip-flops by name, apart from the scan
       flip-flops.
     - ``make check-floorplan``, and its self-test on a non-spare flip-flop
       left out of the chains
     - passes; the self-test fails the check as it must
   * - Plan review 15, chain ports leave reset two edges after the rest. The
       chain clears its registers from its own resynchronizer, so with a
       distribution stage its ports leave reset at E6. Using the distribution
       register as the chain's synchronous clear would let the port
       registers see an asynchronous edge.
     - low
     - The chain keeps its resynchronizer, fed from its edge's distribution
       register, and the interface manual states the release edge by edge.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_min``, with
       the first accepting cycle of each port, ``make reset-probe``
     - passes (chain ports at E6 in every release)
   * - Plan review 16, reset tree planned before its sinks are placed. The
       floorplan stage runs before any cell has a place, and timing repair
       buffers any net again, which is how release 1.1 came to 22 repair
       buffers in series on the core reset.
     - low
     - The tree is built after the first global placement, beside scan
       stitching, and its registers and buffers are fixed.
     - ``make check-reset-tree`` (at most six buffers in series from each
       distribution register, recovery and removal slack at slow and fast)
     - passes (at most 4); fails on release 1.1's 18 as it must, and on
       the routed layout with seven buffers added (11), which CI runs
   * - Plan review 17, the density configuration can't pass TopMetal2. The
       kit's global TopMetal2 minimum (TM2.c, 25%) belongs to the chip,
       whose grid fills that layer, and the kit has no waivers.
     - low
     - TM2.c stands in the pending list of the density configuration, which
       is open on it alone. The macro's own configuration is the one signed
       off.
     - ``signoff run signoff/addax_mep_density.toml``
     - passes: OPEN on TM2.c alone, every other DRC and density item passes
   * - Plan review 18, an ECO refill turns decaps back into plain fill. The
       ECO stage removed fillers and refilled with plain fill masters only,
       so a later ECO would give back the Activ that the decaps supplied.
     - low
     - The ECO stage refills with the base's fill masters, decaps included.
     - the density configuration's run on the next ECO's stream
       (``signoff run signoff/addax_mep_eco_density.toml``, release 2.1)
     - passes for release 2.1: OPEN on TM2.c alone, Activ 38.57% as in
       release 2.0, since that ECO moves no cell and keeps the base's fill
       and decaps; the refill itself was not needed and has not run

Release 2.1 plan review
-----------------------

The plan for release 2.1, STATUS bit 3 (``PPS_SEEN``) added by a metal-only
ECO on the spare cells of release 2.0, was reviewed against the landed
release 2.0 before the work began, and corrected.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 22 8

   * - case
     - severity
     - fix
     - covered by
     - status
   * - Plan review 19, shift hold from ``axi_clk`` into the used spare
       flip-flop. The clear of the bit starts at ``axi_clk`` registers, and
       in shift both clocks run in phase at 20 ns. The base constraints drop
       hold between them only into the data pins of scan flip-flops, so the
       spare ``dfrbpq`` gets a hold check of about 1 ns that no spare can
       pad.
     - high
     - The ECO's own constraints (``constraints/addax_mep_pps.sdc``), read
       after the base's in shift only, drop hold from ``axi_clk`` into the
       data input of the one clocked spare flip-flop. It is in no chain,
       and its one load is not captured while ``scan_en`` is 1. The base
       constraints are unchanged.
     - the ECO configuration's ``slack``, ``sdc``, ``exceptions`` and
       ``crossings`` in shift
     - passes: shift hold +0.094 ns at fast, the one exception taken by
       the ECO configuration's checks
   * - Plan review 20, the nearest clock or reset net is at the fan-out
       limit. Reset leaves and clock leaves hold eight sinks, so joining the
       nearest gives nine, and a stub and pin add about 25 ps against 37 ps
       of skew headroom.
     - high
     - The ECO stage takes an ungated ``clk`` leaf of at most seven sinks
       whose latest sink, with 30 ps added, keeps the skew within 0.6 ns at
       every corner, and a net of the control region's reset tree with at
       most seven loads. It stops if none fits, and the spare group is the
       one nearest both.
     - the ECO configuration's ``electrical`` and ``clocks``, ``make
       eco-own-checks`` (clock tree check on the ECO's layout)
     - passes: a leaf of 6 sinks and a reset net of 7 loads; skew 0.563 ns at slow as in release 2.0
   * - Plan review 21, the floorplan and scan check fails on the ECO's
       layout. It marks a group broken when an input leaves its tie or an
       output drives a net, and counts that group's flip-flop as unscanned.
     - medium
     - The ECO writes its list of used spares. The check accepts exactly
       those, requires every other cell of a used group to stay tied,
       reports the used flip-flop by name, and still fails any other broken
       group.
     - ``make eco-check-floorplan``, ``make eco-check-floorplan-selftest``
       (an unlisted spare's input moved, the flip-flop left off the list, an
       untouched spare added to it)
     - passes; the self-test fails the check on each of its three bad inputs
   * - Plan review 22, the rerouted-net goal is below the edit's own count.
       One group needs several existing nets, the tie nets that lose pins
       and the new nets, so a goal of 16 leaves no room.
     - medium
     - The goal is the edit list's own count, tie nets included, given in
       the run record before the run: 18 nets.
     - the ECO configuration's ``frozen`` and ``goals``
     - passes: 18 nets rerouted, goal 18
   * - Plan review 23, new tests that pass on release 2.0's RTL. Bit 3 is
       constant 0 there, so a reset test or a plain clear test passes, and
       the first-failure target took one test.
     - low
     - Each new test first sees the bit set after a pulse, and ``make
       eco-bench-first`` runs each test against the base RTL with its own
       expected message and on the patched copy for a pass.
     - ``make eco-bench-first``
     - passes; each of the five runs fails on release 2.0 with its own message

Release 3.0 review
------------------

Three faults of the function were found in the specification, the model and
the RTL alike, after release 2.1 was laid out. Each is mended in all three,
and the new layout is built from synthesis on, since the interpolation
changes the pursuit's data path beyond what spare cells hold.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 22 8

   * - case
     - severity
     - fix
     - covered by
     - status
   * - Review 24, the field sync reference is not the standard's. Three
       fields of a field sync segment alone, main path at delay 0: echo 0
       comes at ``delay16`` -272 with amplitude 13 instead of 0 and 93,
       because the registers generate the sequences of the reciprocal
       polynomials.
     - high
     - The registers of ATSC A/53 Part 2's PN511 and PN63 in the project's
       register form (Reference), in the RTL and the model. Every case with
       a field sync segment is generated again.
     - ``make faults`` (``fault_pn`` at 57 and 16 lanes), model test of the
       printed sequences, every sign-off bench run
     - passes in ``make faults`` and the model tests
   * - Review 25, a field after a field without a pursuit pairs with the
       field before it. A field whose segments all find the queue full, or
       a field that runs on past a missing field sync, leaves the next field
       paired across two field periods with twice the Doppler (6,554 for
       0.05 turn a field).
     - medium
     - A field also starts every track afresh after a predecessor that
       closed without a correlated segment or reached segment 470
       (Tracker), in the scheduler and the model. Release 3.1 counts the
       bound in words (row 29).
     - ``make faults`` (``fault_skip`` at 57 and 16 lanes,
       ``fault_missing``), model test of the rule
     - passes in ``make faults`` and the model tests
   * - Review 26, the parabola misplaces a path between two lags. A path at
       20.375 symbols gives echo 0 at ``delay16`` 322 and a phantom echo at
       336 or 337 with 48% of its amplitude, because a parabola fitted to
       the power does not follow the raised-cosine pulse.
     - high
     - The fractional delay is the candidate whose kernel leaves the
       smallest residue at the two neighbours (Pursuit, step 3), on the
       pursuit's two multipliers and kernel table; the divider is removed.
     - ``make faults`` (``fault_offgrid`` at 57 and 16 lanes), model test of
       a single path at every sixteenth
     - passes in ``make faults`` and the model tests
   * - Review 27, release 2.1's patch on the new base. The ``STATUS`` bit 3
       of release 2.1 comes from a patch applied to a copy, which no longer
       applies once the base changes, and the pair, the bench and CI read
       the ECO's copies.
     - high
     - The patch is merged into the base, so bit 3 is an ordinary register
       in a scan chain. The ECO's make include, patch, constraints and
       configurations stay in the tree for release 2.1 and leave the build,
       the bench and CI, and the pair is built on the new macro.
     - CI, ``+test=pps``, the pair's bench
     - passes in CI on db148e4 (9 of 9) and in the whole sign-off on a
       fresh clone of e734a43
   * - Review 28, the ``full_scale`` case no longer drives the subtraction
       to the 32-bit limit. With the residue estimate the peak at lag 59
       takes fraction 0, and the largest value that a subtraction leaves is
       -1,185,593,032 against -2,093,180,320 before.
     - low
     - None yet. The saturation of the subtraction is the same logic as
       before, and a pattern that drives it to the limit under the new
       estimate is still to be found.
     - the model's subtraction test
     - open

Release 3.1 review
------------------

One fault of the function was found after release 3.0 was laid out, in the
specification, the model and the RTL alike, and is mended in all three. The
mend adds a 24-bit register and a subtractor to the scheduler, where a
metal-only change would need 24 of the 114 spare flip-flops from groups
spread over the core, so the layout is built anew from synthesis on.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 22 8

   * - case
     - severity
     - fix
     - covered by
     - status
   * - Review 29, a field period without any sync word. The follow rule
       counts segment syncs, so a field period in which the field sync and
       every segment sync are missing while the words go on never reaches
       segment 470. The next field is paired across two field periods and
       reports twice the Doppler (5,242 for 0.04 turn a field period).
     - medium
     - A field follows its predecessor only when its field sync word comes
       at most 391,040 words (470 segment lengths) after the predecessor's,
       counting every word (Tracker), in the scheduler and the model. The
       model accepts a segment longer than 832 symbols, after a missing
       segment sync.
     - ``make faults`` (``fault_silent``, ``fault_bound_in``,
       ``fault_bound_out``), model test of the rule
     - passes in ``make faults`` and the model tests. ``fault_silent``
       fails on release 3.0's RTL, and each bound case fails on an RTL
       copy whose bound is one word off in its direction.
