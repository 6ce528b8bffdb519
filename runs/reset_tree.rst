Core reset tree
===============

Release 1.1 left the synchronized core reset to the repairs at placement,
clock tree and routing. Each repair buffered the net again, so that the
deepest reset pin lay behind a long string of buffers. Release 2.0 drives
the reset pins from eight distribution registers and builds their fan-out
as a planned tree in ``flow/mep/reset_tree.tcl``, after the first global
placement and scan stitching.

Cause
-----

``tests/check_reset_tree.tcl`` measured the routed layout of release 1.1
(release 1.0's routed database, which the ECO of release 1.1 keeps but for
four timebase cells, rebuilt from commit ebf4d53 in a scratch clone)
from the output of ``u_core_reset`` (``make check-reset-tree-selftest``,
which must see the check fail there). The deepest path crosses 18 buffers
and the test mode mux, and a path report to that pin shows the same 18
buffers. Lines from the slow session::

  u_core_reset.synced at slow: 2493 sinks (2490 reset pins, 3 data pins), 1 scan loads, 1 muxes, 505 buffers
  FAIL series/u_core_reset.synced: 18 buffers in series, limit 6
    tree delay 4.295 ns, from 2.421 at the register output to 6.716 at u_correlator.u_refgen.pn511_state[2]$_DFFE_PP0P_/RESET_B
  PASS recovery/u_core_reset.synced: +2.645 ns at u_correlator.u_refgen.pn63_state[0]$_DFFE_PP1P_/RESET_B

Fix
---

Every register is found by name (``u_rst_*.released``) and its test mode
mux by its ``A0`` load. The loads of the mux are split into groups of at
most eight by recursive bisection across the wider side of their box. Each
group gets a buffer at the place of the member nearest the group's centre.
The buffers are split the same way, level by level, until one root buffer
remains. The register, its mux and the root buffer go to the centre of the
region's sinks. A buffer is sized so that the estimated load (pins and
star wire) is at most an eighth of its Liberty capacitance limit
(``sg13g2_buf_2`` to ``sg13g2_buf_16``). The cells are then legalized,
fixed, and set dont-touch with their nets.

The first trial (A) left the register's output net free. The repairs then
put a buffer between the register and its mux in every region, because
that net also runs to the next scan flip-flop. Trial B adds one
``sg13g2_buf_2`` beside the register for the scan load, and the register's
output net is set dont-touch as well. After routing, trial B shows exactly
the planned tree and the scan buffer in each region.

Results
-------

Runs: release 1.1 is its routed layout (``final.def``, nominal SPEF scaled
to each corner as the views scale it). Trials A and B are ``make mep-route
check-reset-tree`` from the 2.0 floorplan and power grid at 4 threads.
They use the spare cells and decap fill as those stood then, which were
still being written (114 spare groups, 1,596 cells). Trial B was routed with
a scratch copy of ``flow/mep/cts.tcl`` (see below). Figures are from the
checks at one corner a session, with extracted parasitics, in the func mode.

================================= ====================== ======================
figure                            release 1.1            2.0, trial B
================================= ====================== ======================
roots                             ``u_core_reset``       8 registers
reset sinks                       2,493                  2,493
buffers in series, deepest        18                     4
reset buffers                     505                    365, and 8 scan
tree delay, slow                  4.295 ns               1.603 ns
recovery slack, slow              +2.645 ns              +5.196 ns
removal slack, slow               +1.325 ns              +0.769 ns
recovery slack, fast              +5.769 ns              +6.824 ns
removal slack, fast               +0.467 ns              +0.275 ns
check-reset-tree                  FAIL (series)          PASS
================================= ====================== ======================

Trial B by register (slow, then fast, ns):

================ ===== ====== ======= ======== ======= ======== =======
register         sinks series buffers recovery removal recovery removal
================ ===== ====== ======= ======== ======= ======== =======
u_rst_ring       712   4      104     +5.638   +1.286  +6.929   +0.462
u_rst_lanes_low  132   3      21      +6.070   +0.976  +7.081   +0.364
u_rst_lanes_high 117   3      19      +5.784   +1.241  +6.931   +0.446
u_rst_profile    124   3      19      +6.058   +1.233  +7.111   +0.440
u_rst_control    1,343 4      193     +5.196   +1.275  +6.824   +0.454
u_rst_history    3     1      1       +6.839   +0.769  +7.395   +0.275
u_rst_west       61    2      9       +6.392   +0.968  +7.226   +0.346
u_rst_east       1     0      0       setup +6.828     setup +7.387
================ ===== ====== ======= ======== ======= ======== =======

``u_rst_east`` drives only the D input of the chain's resynchronizer (hold
+0.642 ns at slow, +0.231 ns at fast). ``u_rst_control`` also drives two
D inputs, ``u_record.u_reset_sync.meta`` and ``u_core_up_sync.meta``. The
hold check of the second is cut, because it crosses into ``axi_clk``.

Worst slack in the router's own stage reports (setup at slow, hold at fast,
ns):

================ =========== ============ ============ ============
stage            release 1.1 2.0, no tree 2.0, trial A 2.0, trial B
================ =========== ============ ============ ============
placement        +0.43/-0.44 +0.27/-0.51  +0.40/-0.47  +0.44/-0.49
clock tree       +0.13/+0.10 +0.16/+0.10  +0.06/+0.10  +0.19/+0.10
routing          +0.68/+0.09 +0.60/+0.05  +0.59/+0.08  +0.62/+0.09
cells, routed    115,152     114,394      118,347      117,822
================ =========== ============ ============ ============

Release 1.1 signed off at +0.705 ns setup (slow) and +0.079 ns hold (fast).
"2.0, no tree" is the same netlist with the placeholder tree, spare cells
and fill. Trial B's detailed route ended with 0 violations and 0 antenna
violations.

Release 2.0 layout
------------------

With the spare cells and the decap fill in, the flow of commit 83e52a6 at 4
threads built the same tree (``reset tree: 8 distribution registers, 365
buffers``), and ``make check-reset-tree`` on its routed layout passed at slow
and fast:

================== ===== ====== ========= ========= ========= =========
register           sinks series recovery  removal   recovery  removal
                                 slow      slow      fast      fast
================== ===== ====== ========= ========= ========= =========
u_rst_ring         712   4      +5.630    +1.287    +6.933    +0.466
u_rst_lanes_low    132   3      +6.053    +0.996    +7.075    +0.370
u_rst_lanes_high   117   3      +5.770    +1.244    +6.912    +0.457
u_rst_profile      124   3      +6.038    +1.241    +7.105    +0.442
u_rst_control      1343  4      +5.300    +1.284    +6.858    +0.455
u_rst_history      3     1      +6.838    +0.770    +7.395    +0.275
u_rst_west         61    2      +6.405    +0.963    +7.227    +0.344
u_rst_east         1     0      data pin  data pin  data pin  data pin
================== ===== ====== ========= ========= ========= =========

The longest tree delay is 1.533 ns at slow, behind ``u_rst_control``, against
4.295 ns behind the synchronizer in release 1.1. ``u_rst_east`` drives only
the chain's resynchronizer, whose data pin has +6.824 ns of setup at slow.

Open items
----------

- Trial B's clock tree stage stopped in the clock tree script of the time
  with ODB-1200: the tree builder put the ``A_CLK`` and ``B_CLK`` pins of
  ``u_correlator.u_ring.g_bank[3]`` on different leaves, and the bank buffer
  was inserted before both pins as if they were on one net. The trial used a
  copy with ``-load_pins_on_diff_nets``. ``cts.tcl`` now gives each leaf net
  of a bank its own buffer.
- No sign-off run was made on either trial, so the electrical check has not
  judged the tree nets. The 2.0 trials were not checked for equivalence or
  simulated.
- The distribution registers stay in the scan chains, which were ordered
  before the registers were moved, so each has one longer scan wire.
