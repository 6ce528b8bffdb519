Spare cells
===========

Release 1.1 has no spare cell, so any fix after it needs new base layers.
Its routed DEF holds no instance named ``spare_*``. Release 2.0 places groups
of spare cells for metal-only ECOs with ``flow/mep/spares.tcl``, before the
first global placement.

Groups
------

The core is cut into 10 x 14 tiles of about 197 x 198 um. Each tile that has
free row sites gets one group at the free spot nearest its centre, clear of
the macros and their halos, the keep-out's placement blockage and the read
data strips at the bank pins. Tiles that are all macro get none, which
leaves 114 groups over the ring logic, the lane array, the control band, the
spine and the margins. A group is one abutted run of 14 cells, 40.8 um of
row, named ``spare_<row>_<column>_<cell>``:

============================ ===================== =====
cell                         master                count
============================ ===================== =====
``nand2_0``, ``nand2_1``     ``sg13g2_nand2_1``    2
``nor2_0``, ``nor2_1``       ``sg13g2_nor2_1``     2
``inv_0``, ``inv_1``         ``sg13g2_inv_1``      2
``mux2``                     ``sg13g2_mux2_1``     1
``a21oi``                    ``sg13g2_a21oi_1``    1
``o21ai``                    ``sg13g2_o21ai_1``    1
``buf``                      ``sg13g2_buf_4``      1
``flop``                     ``sg13g2_dfrbpq_1``   1
``tie_high``                 ``sg13g2_tiehi``      1
``tie_low_0``, ``tie_low_1`` ``sg13g2_tielo``      2
============================ ===================== =====

The 23 inputs of a group sit on three tie nets of 8, 8 and 7 loads, because
Liberty's fan-out limit of 8 holds on every net and one tie-low cell would
drive 15. The flip-flop's clock, data and reset are tied low, so it is held
in reset and carries no clock. Outputs are left open. Cells and tie nets are
fixed and set dont-touch, so that the tie repair, the port buffers, the
timing repairs, the clock tree and the filler leave them alone.

Results
-------

From the integrated layout of commit 878d486's scripts (``make mep-route``
and ``make check-floorplan`` at 4 threads)::

   spares: 114 groups on a grid of 10 x 14 tiles, 1596 cells, 18409 um2
   PASS spare_groups: 114 groups, 1596 cells, 18409 um2, 0 broken
   PASS scan_coverage: 18583 of 18583 scan flip-flops in chains, 0 outside , 0 flip-flops without scan , 114 spare flip-flops apart

============================== =========== ==================== =================
figure                         release 1.1 2.0 without spares     2.0 with spares
============================== =========== ==================== =================
spare groups, cells            0, 0        n/a                  114, 1,596
spare cell area                0           n/a                  18,409 um2
placed utilization             64.5%       64.57%               64.91%
routed utilization             65.9%       66.06%               66.40%
============================== =========== ==================== =================

Utilization is that of ``make check-floorplan``, over the core less the
keep-out, and is judged on the function's cells alone. A group is 161.5 um2,
so 114 groups add 0.34 points.

The floorplan and scan check fails on a layout copy with one function
flip-flop taken out of its chain (``make check-floorplan-selftest``, with
``tests/drop_from_chain.tcl``)::

   FAIL scan_coverage: 18582 of 18583 scan flip-flops in chains, 1 outside {u_axi.read_ready$_DFFE_PP0P_}

``make spare-list`` writes ``addax_mep_spares.csv`` (group, instance,
master, place and orientation) from the routed database, and ``make
handoff`` adds it to the hand-off set.

Unchecked
---------

- The router's timing reports warn of 114 unclocked register pins, the spare
  flip-flops' clock pins. The sign-off command's clocks and constrained
  checks accept them.
- The spare flip-flops sit in no chain, so the scan shift run does not
  exercise them, and no simulation drives a spare cell.
- The check and the script each hold the group's recipe, so a change to one
  shows as a failure of the other.
