First whole sign-off of the macro
=================================

``signoff run signoff/addax_mep.toml -j 8`` ran on the 57-lane layout of
commit 271ac3d's RTL with the scripts of commit c42ff8c, from 01:06 to about
02:10 (UTC, 2026-12-23). It ended SIGNOFF FAIL with 27 checks passed, two
failed (drc, record) and one open (goals). The checks' own lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  placement    3 of 3 items passed, 164 s
   PASS  coverage     8 of 8 items passed, 200 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  bench        15 of 15 items passed, 311 s
   PASS  antenna      1 of 1 items passed, 415 s
   PASS  crossings    8 of 8 items passed, 512 s
   PASS  parasitics   3 of 3 items passed, 585 s
   PASS  electrical   19 of 19 items passed, 586 s
   PASS  corners      12 of 12 items passed, 587 s
   PASS  slack        36 of 36 items passed, 587 s
   PASS  macros       11 of 11 items passed, 726 s
   PASS  constrained  19 of 19 items passed, 799 s
   PASS  exceptions   3 of 3 items passed, 799 s
   PASS  clocks       16 of 16 items passed, 799 s
   PASS  sdc          21 of 21 items passed, 799 s
   PASS  routing      6 of 6 items passed, 964 s
   PASS  power        4 of 4 items passed, 1024 s
   PASS  lvs          11 of 11 items passed, 1036 s
   PASS  rtl          7 of 7 items passed, 1099 s
   PASS  gatesim      22 of 22 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 1762 s
   FAIL  drc          3 of 4 items passed, 3659 s
           fail rule/NW.b1: 264 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1779.98, 742.40) in addax_mep, (1494.43, 742.40) in addax_mep, (1723.39, 742.40) in addax_mep and 261 more
   N/A   levels       no macro is a hardened block with a gds and no netlist
           fail bench_segment_cycles: 7488 (at most 6656) [open: the locked 6,656 cycles is the figure at 64 lanes; at the 57 lanes chosen from the placed cell count a segment takes 832 x 9 = 7,488 cycles of the 9,663 it lasts, as the specific
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL addax_mep (not signed off): 27 passed; failed: drc, record; open: goals; not applicable: frozen, rebuilt, levels, faults

Figures of the run: setup slack +0.329 ns (func, slow), hold slack
+0.061 ns (func, fast), clock latency 2.425 ns and skew 0.264 ns over the
registers, power 103.7 mW on the workload run, static drop 0.09% (1.08 mV),
114,769 placed cells at 65.4% utilization, coverage 99.7% of lines and
98.1% of branches, mutants 28 of 30 and 18 of 20.

Cause and fix
-------------

The 264 NW.b1 markers lie at y = 742.40 um, where ring rows 2 and 3 met back
to back: the two banks' edge NWells, on different nets, left less than the
kit's 1.8 um of PWell between them. ``flow/mep/macros.tcl`` now parts the
rows by 2.52 um. The GDS of this run was rewritten by ``make gds`` (adding
metal fill) while the run was in progress, so it is not certain which of the
two the DRC read; the sign-off note says that density was not checked.

``record`` failed because ``runs/signoff.csv`` does not exist yet: no run
with ``--record`` has been made. ``goals`` is open on the segment figure
(7,488 against the locked 6,656, listed in ``signoff/pending``).
