Bank clock buffers, slew repair at global route, pair wires and mean arrival
============================================================================

The layout with the parted ring rows left two misses (record of that
layout): two ring-bank address pins over their slew limit, and 0.611 ns of
clock skew over the registers and the SRAM clock pins. The pair had two
more: no parasitics on the 38 nets joined by abutment, and flat timing
0.12 to 0.17 ns from the models on the ``clk`` port groups. Four changes
answer them:

- ``flow/mep/cts.tcl``: one ``sg13g2_buf_8`` in front of each bank's clock
  pins after the tree is built and before timing repair (commit 1ee5567).
- ``flow/mep/route.tcl``: ``repair_design -slew_margin 20 -cap_margin 20``
  on global-route parasitics, ahead of timing repair (commit 1ee5567). It
  inserted 704 buffers and resized 78 cells.
- ``flow/pair/route.tcl``: each abutted net gets a wire of its pins' layer
  from one pin's centre to the other's, inside the two pin shapes
  (commit e1f353f).
- ``flow/mep/views.tcl`` writes the mean clock arrival at the macro's
  registers beside each model, at a 0.06 ns transition on the clock pins,
  and the pair's constraints count the copies' budgets from it
  (commit a1ef089).

The macro was rebuilt from synthesis to the GDS at 4 threads; a second
rebuild gave identical databases, DEF and models. Runs: ``make views
check-clock-tree``, ``signoff run signoff/addax_mep.toml --only
electrical,slack,clocks,parasitics,routing,antenna,placement,macros --out
build/signoff/try_mep``, ``make pair-route pair-gds pair-flat-timing`` and
``signoff run signoff/addax_pair.toml --only
parasitics,routing,lvs,antenna,slack,electrical,clocks --out
build/signoff/try_pair`` and ``--only gatesim``.

================================== ===================== =====================
figure (macro)                     rows parted           with these changes
================================== ===================== =====================
setup slack, sign-off, slow        passes                +0.705 ns
hold slack, sign-off               passes                +0.079 ns
electrical (slew at SRAM pins)     2 pins over           passes
clock insertion, own script, slow  2.079 ns              2.072 ns
clock skew, own script, slow       0.611 ns              0.503 ns
clock skew, own script, typ, fast  0.387, 0.255 ns       0.322, 0.211 ns
routing, antenna, placement        pass                  pass
clocks, parasitics, macros         pass                  pass
================================== ===================== =====================

Clock arrival by sink group at the slow corner, after the change (ns):

======================================= ======= ===============
group                                   pins    arrival
======================================= ======= ===============
registers on the root                   3,469   1.869 to 2.072
single-port banks, ``A_CLK``            4       1.668 to 1.725
two-port banks, ``A_CLK`` and ``B_CLK`` 12      1.569 to 1.639
======================================= ======= ===============

The tree builder still hangs each bank on a leaf of its own on a shorter
branch; the buffer moves the banks about 0.1 ns later, which leaves
0.097 ns under the 0.6 ns limit at slow. A bank clocked later takes the
same time from its read paths, yet the slow-corner setup slack went from
+0.329 to +0.705 ns; the two flow changes were made in one run, so their
shares of that were not separated.

Pair
----

The parasitics check passes at all three corners once the 38 abutted nets
carry their wires, and the signoff command notes that nothing fails under
the pending row, so the row went. With the budgets counted from the
copies' mean arrival, ``make pair-flat-timing`` passes: every group of
paths between the copies, on the ports and on the resets agrees with the
flat timing within 48 ps at slow (worst: resets, setup) and 34 ps at fast.
A first try with the mean taken at an ideal clock edge put every ``clk`` and
``axi_clk`` group about 30 ps off and ``axi_clk`` output hold 51 ps off at
slow; the tree of the pair gives the copies' clock pins 0.053 to 0.056 ns of
transition, so the views now take the mean at 0.06 ns. The gatesim check of
the pair passed 16 of 16 runs. The pair's LVS could not yet judge the
copies: it asks for the macro's own whole run first.

The pair's port-budget items of the sdc check still fail in signoff 1.6d,
as before, and stay as tool rows in the pending list.
