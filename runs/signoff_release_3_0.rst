Release 3.0: whole sign-off on a fresh clone
============================================

Commit e734a43 was cloned afresh beside the project's locked limits, with
an empty ``build/`` that links to a cache folder, and built and judged by
the first command, the flow at 4 threads and the sign-off command at 12
jobs. The others ran in the same clone at the same commit, one after the
other, with nothing else running on the machine::

    make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12     10,497 s, exit 0
    make handoff                                          not timed, exit 0
    signoff run signoff/addax_mep.toml --release -j 12 \
      --out build/signoff/release                                2,830 s, exit 0

The release bars got their own folder, so that the whole run's report of
the macro, which the hand-off names, stays as it was written. Commit
e734a43 holds the macro's inputs of 4c1282c, the pair's constraints of
db148e4 and records and documents besides (run record Release 3.0: three
mends of the function and a new layout).

The macro
---------

``SIGNOFF PASS addax_mep: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with the lock compared (2 of 2). Report lines,
with the sign-off command's own time::

    PASS  equiv        6 of 6 items passed, 376 s
    PASS  bench        16 of 16 items passed, 421 s
    PASS  coverage     8 of 8 items passed, 448 s
    PASS  slack        36 of 36 items passed, 1070 s
    PASS  rtl          7 of 7 items passed, 1319 s
    PASS  lvs          11 of 11 items passed, 1486 s
    PASS  gatesim      24 of 24 items passed, 1553 s
    PASS  ir           2 of 2 items passed, 1708 s
    PASS  mutants      2 of 2 items passed, 1894 s
    PASS  routing      6 of 6 items passed, 2407 s
    PASS  drc          3 of 3 items passed, 3782 s

Its figures are those of the whole run on 4c1282c: setup +0.528 ns at slow,
hold +0.066 ns at fast, 105.86 mW, 95,619 synthesized cells, die
5,622,422 um2, and the same survivors of the mutation check (whole 27,
control 106, 108 and 109). The routed database, the DEF and the slow
timing view are byte for byte those of that run; the GDS has the same size
and differs in 2,364 bytes, which were not examined further.
``runs/signoff.csv`` kept the macro's rows.

The density configuration
-------------------------

``SIGNOFF OPEN addax_mep_density (not signed off): 28 passed; open: drc``,
on TM2.c alone, which the pending list holds, since TopMetal2 is the
chip's::

    OPEN  drc          3 of 4 items passed, 3826 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

Its other 28 checks passed, with the macro's figures. The density deck
read release 3.0's stream as follows:

=========== ============ ============ ==============
layer       release 2.0  release 3.0  kit's window
=========== ============ ============ ==============
Activ       38.57%       38.64%       35 to 55%
GatPoly     19.54%       19.57%       at least 15%
Metal1      44.33%       44.34%       35 to 60%
Metal2      38.07%       38.09%       35 to 60%
Metal3      39.29%       39.53%       35 to 60%
Metal4      43.01%       43.26%       35 to 60%
Metal5      52.84%       52.96%       35 to 60%
TopMetal1   38.98%       38.97%       25 to 70%
TopMetal2   0%           0%           25 to 70% (the chip's)
=========== ============ ============ ==============

The run renewed the density configuration's rows of ``runs/signoff.csv``,
which held release 2.0's until now.

The pair
--------

``SIGNOFF OPEN addax_pair (not signed off): 28 passed; open: sdc``, on its
two ``tool:`` port-budget items of the pending list alone, tried again
here with signoff 1.6d and still failing as the list describes (inputs
[2.058, 5.875] ns and outputs [-2.275, 1.542] ns against the mean clock
arrival). Setup +0.800 ns at slow, hold +0.164 ns at fast, 212.0 mW, as on
db148e4. Its LVS took 599 s, its DRC 788 s and its mutation check 868 s.

The project's own checks
------------------------

All passed in the same run:

* the floorplan check: outline 2,004.00 x 2,805.60 um, utilization 64.61%
  placed without the spares, 114 spare groups whole, eight chains of 2,295
  and 2,296 flip-flops, all 18,362 scan flip-flops in them;
* the clock tree: insertion 2.275 ns and skew 0.573 ns at slow, with the
  SRAM pins;
* the reset tree: 4 buffers in series at most, recovery +5.592 ns and
  removal +0.274 ns; the lengthened tree was refused, with 11 buffers in
  series;
* the scan enable check, which refused a scan enable held at 0;
* the Liberty check: 21 ps at ``chain_in_data[25]`` at slow;
* scan shift and xprop at gate level, the reset probe (84 releases, 0
  errors), the lane counts 16, 47, 64 and 96 and the full fields at 16
  and 64, ``make faults`` (eight cases) and ``make pps-runs`` (five runs);
* the pair's flat timing, within 23 ps of the timing through the models in
  every group of paths.

Hand-off
--------

``make handoff`` wrote the 16 files of the hand-off set, with the sign-off
verdict PASS from the macro's report of this run. Its manifest marks the
tree as not clean, by ``runs/signoff.csv`` alone, which the recording runs
had rewritten; the commit after e734a43 adds that file.

Release bars
------------

``SIGNOFF PASS addax_mep: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, in 2,830 s. The release bars allow nothing open, and the
macro met them; the record check compared this run with the macro's rows
of ``runs/signoff.csv`` and passed its 17 items::

    PASS  bench        16 of 16 items passed, 654 s
    PASS  lvs          11 of 11 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 2113 s
    PASS  mutants      2 of 2 items passed, 2348 s
    PASS  routing      6 of 6 items passed, 2819 s
    PASS  record       17 of 17 items passed, 0 s

Its figures are the whole run's: setup +0.528 ns, hold +0.066 ns,
105.86 mW.

CI
--

``bash .ci/run`` on a fresh clone of a9a2d7e, which adds this record and
the documents of release 3.0 to e734a43, with an empty ``HOME`` and
nothing beside it: ``ci: 9 passed, 0 failed`` in 2,963 s.
