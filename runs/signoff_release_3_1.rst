Release 3.1: whole sign-off on a fresh clone
============================================

Release 3.1 mends the rule by which a field follows its predecessor
(Addax-MEP specification, Tracker). The bound of 470 segments counted
segment syncs, so a field period that lost its field sync and all its
segment syncs never reached it, and the next field was paired across two
field periods with twice the Doppler. The bound is now 391,040 words,
counted whether or not a word carries a sync. ``mep_scheduler`` keeps the
open field's symbol number and compares the capture's running symbol number
with it, which adds a 24-bit register and a subtractor. A metal-only change
would need 24 of the 114 spare flip-flops, one from each of 24 groups spread
over the core, so the macro was laid out anew from synthesis on, with
release 3.0's scripts, outline, pins and macro places.

The layout was first built in the working tree (``make views gds`` at 4
threads): 95,685 synthesized cells against 95,619, and the router's own
estimate after detailed routing of setup +0.57 ns and hold +0.10 ns with no
DRC marker. The routed database, the DEF and the synthesized netlist of
that build are byte for byte those of the whole run below.

Commit 3d739a9 was then cloned afresh beside the project's locked limits,
with an empty ``build/`` that links to a cache folder, and built and judged
by the first command, the flow at 4 threads and the sign-off command at 12
jobs. The others ran in the same clone at the same commit, one after the
other, with nothing else running on the machine::

    make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12     12,400 s, exit 0
    make handoff                                          not timed, exit 0
    signoff run signoff/addax_mep.toml --release -j 12 \
      --out build/signoff/release                           2,652 s, exit 0

The macro
---------

``SIGNOFF PASS addax_mep: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with the lock compared (2 of 2). Report lines,
with the sign-off command's own time::

    PASS  equiv        6 of 6 items passed, 507 s
    PASS  bench        16 of 16 items passed, 560 s
    PASS  coverage     8 of 8 items passed, 607 s
    PASS  slack        36 of 36 items passed, 1272 s
    PASS  rtl          7 of 7 items passed, 1562 s
    PASS  lvs          11 of 11 items passed, 1768 s
    PASS  gatesim      24 of 24 items passed, 2068 s
    PASS  routing      6 of 6 items passed, 2373 s
    PASS  mutants      2 of 2 items passed, 2500 s
    PASS  ir           2 of 2 items passed, 2661 s
    PASS  drc          3 of 3 items passed, 4961 s

============================ =============== ===============
figure                       release 3.0     release 3.1
============================ =============== ===============
setup, func, slow            +0.528 ns       +0.649 ns
hold, func, fast             +0.066 ns       +0.100 ns
setup, shift, slow           +7.490 ns       +7.297 ns
synthesized cells            95,619          95,685
scan flip-flops              18,362          18,386
power, workload              105.86 mW       106.27 mW
static drop                  0.06%, 0.703 mV 0.07%, 0.781 mV
coverage, lines, branches    98.7%, 96.1%    98.65%, 96.08%
mutants, whole, control      29 of 30, 17/20 29 of 30, 17/20
RTL match on random cycles   148 of 58,173   147 of 58,245
die, um                      2,004 x 2,805.6 unchanged
============================ =============== ===============

The survivors of the mutation check are release 3.0's: whole 27 and control
106, 108 and 109, the last now reported at line 151 of ``mep_scheduler``
(record of the surviving mutants, Release 3.1). The sign-off bench does not
reach the new bound, which ``make faults`` covers. The shift setup slack
fell by 0.19 ns and stays far from its limit; its path was not examined.

The density configuration
-------------------------

``SIGNOFF OPEN addax_mep_density (not signed off): 28 passed; open: drc``,
on TM2.c alone, which the pending list holds, since TopMetal2 is the
chip's::

    OPEN  drc          3 of 4 items passed, 4445 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

The density deck read release 3.1's stream as follows:

=========== ============ ============ ==============
layer       release 3.0  release 3.1  kit's window
=========== ============ ============ ==============
Activ       38.64%       38.60%       35 to 55%
GatPoly     19.57%       19.53%       at least 15%
Metal1      44.34%       44.33%       35 to 60%
Metal2      38.09%       38.15%       35 to 60%
Metal3      39.53%       39.43%       35 to 60%
Metal4      43.26%       43.07%       35 to 60%
Metal5      52.96%       52.86%       35 to 60%
TopMetal1   38.97%       38.97%       25 to 70%
TopMetal2   0%           0%           25 to 70% (the chip's)
=========== ============ ============ ==============

The pair
--------

``SIGNOFF OPEN addax_pair (not signed off): 28 passed; open: sdc``, on its
two ``tool:`` port-budget items of the pending list alone, which still fail
in signoff 1.6d as the list describes (inputs [1.761, 5.547] ns and outputs
[-1.947, 1.839] ns against the mean clock arrival). Setup +0.852 ns at slow,
hold +0.163 ns at fast, 212.8 mW. Its LVS took 575 s, its DRC 750 s and its
mutation check 847 s.

The project's own checks
------------------------

All passed in the same run:

* the floorplan check: outline 2,004.00 x 2,805.60 um, utilization 64.62%
  placed without the spares, 114 spare groups whole, eight chains of 2,298
  and 2,299 flip-flops, all 18,386 scan flip-flops in them;
* the clock tree: insertion 2.007 ns and skew 0.560 ns at slow, with the
  SRAM pins;
* the reset tree: 4 buffers in series at most, recovery +5.513 ns and
  removal +0.261 ns; the lengthened tree was refused, with 11 buffers in
  series;
* the scan enable check, which refused a scan enable held at 0;
* the Liberty check: 26 ps at ``chain_in_data[13]`` at slow;
* scan shift and xprop at gate level, the reset probe (84 releases, 0
  errors), the lane counts 16, 47, 64 and 96 and the full fields at 16
  and 64, ``make faults`` (eleven cases, ``fault_silent``,
  ``fault_bound_in`` and ``fault_bound_out`` among them, 28 to 36 s each)
  and ``make pps-runs`` (five runs);
* the pair's flat timing, within 26 ps of the timing through the models in
  every group of paths.

Hand-off
--------

``make handoff`` wrote the 16 files of the hand-off set, with the sign-off
verdict PASS from the macro's report of this run. Its manifest marks the
tree as not clean, by ``runs/signoff.csv`` alone, which the recording runs
had rewritten; a later commit adds that file.

Release bars
------------

``SIGNOFF PASS addax_mep: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, in 2,652 s, in its own folder, so that the whole run's
report of the macro, which the hand-off names, stays as it was written. The
release bars allow nothing open, and the macro met them; the record check
compared this run with the macro's rows of ``runs/signoff.csv`` as the
whole run wrote them and passed its 17 items::

    PASS  bench        16 of 16 items passed, 635 s
    PASS  lvs          11 of 11 items passed, 1915 s
    PASS  drc          3 of 3 items passed, 2064 s
    PASS  mutants      2 of 2 items passed, 2254 s
    PASS  routing      6 of 6 items passed, 2639 s
    PASS  record       17 of 17 items passed, 0 s

Its figures are the whole run's: setup +0.649 ns, hold +0.100 ns,
106.27 mW.

CI
--

``bash .ci/run`` on a fresh clone of 8059bea, which adds this record and
the documents of release 3.1 to 3d739a9, with an empty ``HOME`` and nothing
beside it: ``ci: 9 passed, 0 failed`` in 2,827 s. Its longest steps were
``make ci-function`` (1,756 s) and ``make ci-flow`` (1,464 s); ``make
faults`` took 152 s.
