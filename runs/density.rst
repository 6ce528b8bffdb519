Density of the macro's stream
=============================

Release 1.1's stream misses the kit's global Activ minimum. Its ECO stream
(``build/addax_mep_eco/pnr/final.gds`` at the release 1.1 commit) was
measured by window with ``flow/mep/density_map.py``, which adds the layers up
as the kit's density rules do and gives no verdict. Activ covers 32.37% of the
macro against the minimum of 35% (AFil.g). Every 800 um window is above the
kit's 25% (AFil.g2), and the lowest, 29.98%, is the south-east one at
(1214, 0) um, beside the process-monitor keep-out. The rows were filled with
``sg13g2_fill_*`` cells, and no device fill lay outside the cells::

   Activ: global 32.37%, windows 29.98% to 35.69%, lowest at (1214, 0) um
   GatPoly: global 19.11%, windows 16.88% to 21.77%, lowest at (1214, 0) um

Two changes raise it:

- Row fill. ``fill_masters`` in ``flow/mep/setup.tcl`` lists
  ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
  ``sg13g2_fill_1``, and both the route stage and the ECO stage fill the rows
  from it, so an ECO refill keeps the decaps. Activ covers 50.1% of
  ``sg13g2_decap_8`` against 36.7% of ``sg13g2_fill_8``, counting the
  substrate strips past the cell's edge (42.1% against 28.8% inside it).
- Device fill in ``flow/mep/gds.py``. Activ squares of 4.0 um and GatPoly bars
  of 4.0 x 0.8 um on a 5.0 x 6.0 um grid (datatype 22) fill the macro halos
  and the core margin. They keep 1.5 um from every cell and macro and from
  the keep-out, which covers the kit's filler spacings to device layers
  (AFil.c, c1, d, e and i, GFil.d, e and f). The squares and bars never touch,
  as in the kit's own fill, so GFil.j does not arise. Metal5 and TopMetal1 fill
  now stay out of the keep-out too.

The kit's rule M1.b (0.18 um) was read against the decap layouts. Their
Metal1 is the two rails and comb fingers, which the LEF gives as ``VDD`` and
``VSS`` pin shapes, and every finger stays at least 0.13 um from the cell's
side edges. The smallest such distance in the library is 0.105 um
(``sg13g2_and2_1``), so any cell beside a decap leaves at least 0.235 um.
The fillers are placed before detailed routing, so the router sees the
fingers.

Trial
-----

Release 1.1's ``4_cts.odb`` and netlist were taken through the route stage
and the stream in a scratch folder with these scripts, at 3 threads. The
router placed 145,665 fillers (87,750 ``decap_8``, 16,642 ``decap_4``,
19,228 ``fill_2`` and 22,021 ``fill_1``) and ended clean, with the same
violation counts per iteration as release 1.1 (597, 29, 16, 12, 12, then 0)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 0.67
   worst slack min 0.09

The stream writer placed 13,705 units::

   gds: Activ fill of 13705 shapes, 219280 um2, 3.86% of the die
   gds: GatPoly fill of 13705 shapes, 43856 um2, 0.77% of the die

Its first try stopped on its own spacing check, because the units were kept
out of the keep-out but not 1.5 um from it (``gds: Activ fill closer than
1.5 um to a cell or in the keep-out``). The keep-out is now sized like the
cells. The decaps give about 3.0 points of Activ and the fill 3.9.

Coverage in percent, global and lowest 800 um window, measured by
``flow/mep/density_map.py`` on each stream:

=========== ================= ================= =====================
layer       release 1.1 ECO   trial             kit's bounds
=========== ================= ================= =====================
Activ       32.37 / 29.98     39.19 / 36.88     35 to 55, window 25 to 65
GatPoly     19.11 / 16.88     20.78 / 18.47     at least 15
Metal1      47.79 / 43.98     44.03 / 41.33     35 to 60, window 25 to 75
Metal2      38.03 / 32.77     38.04 / 32.79     35 to 60, window 25 to 75
Metal3      40.65 / 34.73     40.65 / 34.74     35 to 60, window 25 to 75
Metal4      44.07 / 37.26     44.07 / 37.27     35 to 60, window 25 to 75
Metal5      55.19 / 47.36     54.68 / 47.40     35 to 60, window 25 to 75
TopMetal1   39.18 / 38.46     38.98 / 37.31     25 to 70
TopMetal2   0 / 0             0 / 0             25 to 70, the chip's
=========== ================= ================= =====================

The highest Activ window of the trial is 40.90%.

Density rules
-------------

The density configuration was run on the trial with ``--only drc`` (a scratch
copy whose ``[files]`` name the trial layout). Its density deck found one
marker, TM2.c, and its global figures lie within 0.02 points of the
measurement above::

   Activ      Density % = 39.21%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 20.78%  [Min = 15.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Release 2.0 layout
------------------

The same scripts on the 2.0 netlist, with the spare cells and the reset
tree, in the flow of commit 83e52a6 at 4 threads (``make gds``, then
``make density-map``)::

   gds: Activ fill of 13221 shapes, 211536 um2, 3.73% of the die
   gds: GatPoly fill of 13221 shapes, 42307 um2, 0.75% of the die
   Activ: global 39.05%, windows 36.85% to 40.99%, lowest at (1214, 0) um
   GatPoly: global 20.64%, windows 18.27% to 23.58%, lowest at (1214, 0) um

=========== ================= =================
layer       release 1.1 ECO   release 2.0
=========== ================= =================
Activ       32.37 / 29.98     39.05 / 36.85
GatPoly     19.11 / 16.88     20.64 / 18.27
Metal1      47.79 / 43.98     44.00 / 41.28
Metal2      38.03 / 32.77     37.79 / 32.38
Metal3      40.65 / 34.73     40.22 / 33.57
Metal4      44.07 / 37.26     43.73 / 37.43
Metal5      55.19 / 47.36     53.67 / 42.95
TopMetal1   39.18 / 38.46     38.98 / 37.31
TopMetal2   0 / 0             0 / 0
=========== ================= =================

The density configuration's whole run on that stream, in the whole
sign-off of release 2.0 (run record Release 2.0: whole sign-off from a fresh
clone), ended ``SIGNOFF OPEN addax_mep_density (not signed off): 28 passed;
open: drc``, with TM2.c its one failing item, which the pending list holds,
and no other marker of the main, extra or density rules. Its density deck
read::

   Activ      Density % = 39.07%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 20.64%  [Min = 15.00%]
   Metal1     Density % = 44.02%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 53.67%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 38.98%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Not checked
-----------

The trial's run of the main DRC deck (M1.b among its rules) and of the part
of the extra rules that holds the filler rules was stopped unfinished, once
the whole sign-off of release 2.0 had begun, which runs them on the 2.0
stream (run record Release 2.0: whole sign-off from a fresh clone). No ECO
refill has been run, so the refill with decaps is untested.
