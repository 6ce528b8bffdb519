Static drop of release 2.0
==========================

The first signed-off build of release 2.0, commit 35d543e, has a static IR
drop of 0.09% (1.08 mV on VDD, 0.866 mV on VSS, limit 2.0%), against release
1.1's 0.05% (0.63 mV). This record reads where the drop comes from, tries
four layouts that bring it back under 0.63 mV, and gives the one that the
flow takes.

Where the drop is
-----------------

Read from the sign-off command's ``ir`` folder of the release 2.0 run
(``signoff/addax_mep/ir``, voltage and current files of both nets):

* VDD: the worst node, 1.081 mV, is a stretch of the rail at y = 510.3 um
  from x = 829 to 864 um, in the spine, between the via stacks at x = 815
  and 875 um. Every cell on the stretch reads 1.081 mV, while the cells just
  beside it read 0.36 mV (x = 822 um) and 0.57 mV (x = 870 um). The solver's
  current file has no rail segment across x = 828.26 to 829.195 um: the
  rail's current goes there through nodes at y = 511.342 um, inside a
  ``sg13g2_decap_8`` fill cell. That span is the cell's widest VDD finger
  (0.935 um wide, from the rail 2.5 um into the cell). A decap draws no
  current, and its fingers only add metal beside the rail, which can't raise
  the drop of a real rail.
* VSS: the worst node, 0.866 mV, is the rail at y = 453.6 um from x = 257 to
  272 um, just south of ring bank 2, between the VSS via stacks at x = 245 and
  305 um. Four clock buffers stand there side by side
  (``clkbuf_leaf_6_clk``, a ``buf_16``, ``clkbuf_6_16_0_clk``, a ``buf_8``,
  and two ``buf_4``), so this one is a real concentration of current.

Each via stack from a rail to a TopMetal1 strap has 10 cuts on each of Via1
to Via4 (20 ohm a cut) and 4 on TopVia1 (4 ohm a cut), about 9 ohm in all, and
carries the rail's current from 30 um on either side.

Drop trials on the release's layout
-----------------------------------

``flow/mep/drop_trial.tcl`` (OpenROAD's ``analyze_power_grid``) reads the
sign-off command's routed layout of release 2.0 (``layout/final.odb``),
builds its supply grid again with ``flow/mep/grid.tcl``, sets each cell's
power from that run's power table (``power/instances.tsv``, 102.34 mW) and
solves one net over the TopMetal1 pins, with the kit's resistances. It gives
figures and no verdict. Run with 2 threads, one net a run, as in::

   LAYOUT=.../signoff/addax_mep/layout/final.odb \
   POWER=.../signoff/addax_mep/power/instances.tsv \
   NET=VSS STITCH=1.0 AS_FILL=sg13g2_decap_8 OUT=C.VSS.csv \
   openroad -exit -no_init -threads 2 flow/mep/drop_trial.tcl

Worst drop in mV:

================================================= ======= =======
variant                                           VDD     VSS
================================================= ======= =======
A. as built                                       1.080   0.866
B. every ``decap_8`` swapped for ``fill_8``       0.616   0.876
G. every ``decap_4`` swapped for ``fill_4``       1.080   not run
C. B, and Metal2 straps of 1.0 um                 0.512   0.639
D. Metal2 straps of 1.0 um, decaps as built       0.990   0.631
E. B, and Metal2 straps of 2.0 um                 not run 0.625
F. B, and Metal2 straps of 3.0 um                 not run 0.618
================================================= ======= =======

Run A reads what the sign-off command read (1.08 and 0.866 mV), so the
trial solves the same network. Run B shows that the VDD figure follows the
``decap_8`` cells (86,117 of them): without them VDD reads 0.616 mV, and VSS,
where the clock buffers are, hardly moves. Swapping the ``decap_4`` cells
alone (16,638, run G) leaves VDD at 1.08 mV, and straps alone (run D) take
VDD only to 0.990 mV.

The Metal2 straps (``stitch_columns`` in ``flow/mep/grid.tcl``) run under the
middle of each TopMetal1 strap, over the rails of its net, and join the via
stacks of one column, so that a rail that draws more than its neighbours
shares their stacks. They end at banks, the keep-out and the core's edge, and
leave out the row pairs where a fixed cell (a spare cell, the reset tree)
lies under them, 108 on VDD and 104 on VSS. One of those gaps is
``spare_2_1_flop``, which lies under the VSS column at x = 305 um on the very
rail of the VSS hot spot.

Layout trials
-------------

A cell whose pins lie under a Metal2 strap has no pin access, and the
detailed placer's check refuses it (``Blocked layers check failed``). So the
straps change placement wherever they go in. Four trials each took the
straps and a row fill without ``decap_8`` (``fill_masters`` of
``sg13g2_decap_4``, ``fill_2`` and ``fill_1``) through the flow at its usual
4 threads, from release 2.0's synthesized netlist, in scratch clones. Their
changes are kept as patches in ``runs/ir_drop_2_0/``:

* ``route_stage_straps.patch``: straps at the start of the route stage, after
  the tree. The placer then moved cells by 10.1 um on average (191 um at
  most), and the wire length grew by 10%.
* ``tree_stage_straps.patch``: straps at the start of the tree stage, after
  placement, so that the tree is built on the moved cells (9.2 um on
  average).
* ``grid_stage_straps.patch``: straps in the grid stage, so that placement
  never puts a cell under one. The spare groups leave a gap of whole sites
  where they meet a strap, and ``make check-floorplan`` accepts that gap.
* ``tree_stage_straps_bank_lead.patch``: as the tree-stage trial, and the
  tree stage sets a clock latency of -0.35 ns on the sixteen bank clock pins,
  which the router's hook then has the tree build as skew, so that every
  bank is clocked a set time ahead of the registers. The trial ran with that
  option added in the tree stage itself; the patch takes it from the hook,
  as the project keeps such options.

Each was judged with ``signoff run signoff/addax_mep.toml --only
slack,clocks,electrical`` (the route-stage trial with ``placement,grid`` as
well), with ``--only power,ir`` for three of them, and with ``make
check-clock-tree``. Setup at slow and hold at fast in ns, skew with the SRAM
pins and insertion at slow in ns, drop in mV, power in mW:

========================= ======= ======= ======= ========= ======= ======= ======
build                     setup   hold    skew    insertion VDD     VSS     power
========================= ======= ======= ======= ========= ======= ======= ======
release 1.1               +0.705  +0.079  0.503   2.072     0.63    n/a     104.0
release 2.0 (35d543e)     +0.730  +0.107  0.545   1.993     1.08    0.866   102.3
route stage               +0.616  +0.062  0.623   2.095     0.554   0.632   104.5
tree stage                +0.663  +0.101  0.559   2.153     0.655   0.596   104.8
grid stage                +0.658  +0.040  0.605   2.126     not run not run
tree stage, bank lead     +0.576  +0.102  0.579   2.189     0.564   0.604   106.3
limit                     0       0       0.6     3.0       24      24
========================= ======= ======= ======= ========= ======= ======= ======

Release 1.1's drop is that of its worst rail, and the limit is 2.0% of
1.2 V. Slew and capacitance passed in every trial. The three trials whose drop
was solved come to about 0.05%, and every trial loses setup slack, from +0.730
ns to between +0.576 and +0.663 ns. The route-stage and grid-stage trials
also break the 0.6 ns limit on skew with the SRAM pins, which ``make
check-clock-tree`` judges, and the grid-stage trial loses hold as well.

In the tree-stage trial the worst setup paths are bank reads into their read
registers (profile bank 0 at +0.663 ns, history bank 1 at +0.664 ns): the
tree clocks profile bank 0 at 1.845 ns, against 1.45 to 1.52 ns for the
banks of release 2.0, so the read register (1.99 ns) gains only 0.15 ns on
it. The tree builder bounds skew among registers only, so where it puts the
banks' clock pins follows from placement, and each of these changes moved
them. The bank lead trial answers that: its banks arrive at 1.610 to 1.744
ns, against 2.189 ns at the latest register, and no bank read is worse than
+0.704 ns. Its worst setup paths are then the input ``tb_pps_in`` into
``u_timebase.seconds[7]`` (+0.576 ns) and the pursuit's multiplier
(``u_pursuit.state[3]`` to ``u_multiplier_q.top_product[30]``, +0.624 ns),
which the earlier builds had not put at the top.

Taken into the flow
-------------------

The bank lead trial is taken, with one change at the route stage. Its two
paths under +0.705 ns had been read better by the flow's global-route
timing than by the sign-off command: the flow's repair, at a margin of 0.6
ns, saw no path under +0.702 ns, while sign-off read the pps input at
+0.576 ns and the multiplier at +0.624 ns. The pps input crosses the core
from the west edge to the timebase through about 1.0 ns of inverters on
long wires, and the multiplier path has an ``a21oi_1`` and an ``inv_1``
each driving 7 to 8 loads with 0.28 to 0.65 ns of slew. The route stage's
setup margin is therefore 0.85 ns, release 1.1's +0.705 ns plus the 0.13 ns
shortfall, so that the repair sizes and buffers every path that global route
puts under it. The repair then resized 3,479 cells and put in 360 buffers,
for 0.1% of area; the bank reads, whose 6.9 ns access time no repair
shortens, stay where they were.

Commit 8df1ddf carries it: ``stitch_columns 1.0`` and the bank lead in the
tree stage, the fill masters without ``decap_8`` in ``flow/mep/setup.tcl``,
and the margin in the route stage. A scratch clone of a305450 with those
changes, built at 4 threads from the release's placement (the tree and route
stages redone), was judged with ``signoff run signoff/addax_mep.toml --only
slack,clocks,electrical`` and ``--only power,ir``, ``make check-floorplan
check-clock-tree check-reset-tree`` and ``make density-map``:

=============================== ============ ============ =============
figure                          release 1.1  35d543e      scratch build
=============================== ============ ============ =============
setup, func, slow               +0.705       +0.730       +0.712
hold, func, fast                +0.079       +0.107       +0.094
skew with the SRAM pins, slow   0.503        0.545        0.560
insertion, slow                 2.072        1.993        2.165
static drop, VDD / VSS (mV)     0.63         1.08 / 0.866 0.567 / 0.607
power, workload (mW)            104.0        102.3        106.4
Activ, global (density map)     32.4%        39.01%       38.55%
=============================== ============ ============ =============

Its worst setup path is now a ring bank read (bank 5, ``b_rdata[26]``,
+0.712 ns); the pps input into ``u_timebase.seconds[7]`` reads +0.760 ns
and the multiplier's ``top_product[30]`` +1.034 ns, and slew, capacitance
and fanout pass. Power rose by 4.1 mW against 35d543e, from the deeper
clock tree (the latest register at 2.165 ns) and the repair's upsizing.
``make check-floorplan`` failed this build once: hold repair had put a
``dlygate4sd3_1`` into the ``scan_en`` tree ahead of three clock gates,
which the walk from a clock gate's SCE back to ``scan_en`` did not pass;
commit 315a461 lets it pass the delay cells, as the scan chain walk already
did, and the check then passed.

The same build read shift setup at slow of +7.250 ns, against release 1.1's
+7.403 ns and 35d543e's +7.479 ns. That path runs from ``scan_lockup_4_0``,
the lockup latch that takes chain 4 from clk into axi_clk, to
``u_axi.s_axi_bresp[0]``. The latch opens on the falling edge of clk, so the
slack is half the 20 ns shift period less the latch's clock latency over
axi_clk's, and the tree clocked the latch from the deepest leaf of the
tracker's gated branch, at 2.215 ns. A first fix gave the latch the banks'
0.35 ns lead in the tree stage; that tree put ring banks 1 and 3 later, and
the route stage's own timing read their reads at +0.61 ns, so it was
dropped. Commit 8e1256f instead has the route stage, after detailed routing,
move each lockup latch of clk up its branch to the highest clock buffer
whose output still arrives no earlier than the earliest bank clock pin
(``flow/mep/lockup_clock.tcl``), and route only its two clock nets again.
The latch moved from ``clknet_leaf_418__000657_`` (2.269 ns in the route
stage's timing) to ``clknet_2_3_0__000657_``, above a floor of 1.749 ns, and
the DEF differs from the build before only in those two nets. The sign-off
subset then read:

=============================== ============= =============
figure                          before        lockup moved
=============================== ============= =============
setup, func, slow               +0.712        +0.712
hold, func, fast                +0.094        +0.094
setup, shift, slow              +7.250        +7.641
skew with the SRAM pins, slow   0.560         0.563
insertion, slow                 2.165         2.168
=============================== ============= =============

Its drop and power were not solved again, since no cell moved. The whole
sign-off of the release is in the run record Release 2.0: whole sign-off of
the static drop closure.

Not measured in the four layout trials: DRC, LVS, antennas, the density configuration
(the fill without ``decap_8`` lowers Activ from its 39.01%), the pair, and
the function checks. A first grid-stage trial, built at 8 threads and so not
comparable with the others, also failed the slew limit on three address pins
of ring bank 2 (0.652 ns against 0.595 ns); its patch is not kept.
