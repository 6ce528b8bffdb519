Layout at 57 lanes
==================

After the lane count was set to 57, the macro was rebuilt from synthesis
through detailed routing with ``make synth mep-route``, checked with
``make check-floorplan`` (20 of 20 items passed) and judged by the sign-off
command's placement, macro, grid, routing, antenna, constraint, slack,
electrical and clock checks (``signoff run signoff/addax_mep.toml --only
placement,macros,grid,routing,antenna,sdc,constrained,exceptions,slack,electrical,clocks``).
All eleven groups passed. The figures come from that run on the RTL and
scripts of commit 271ac3d.

================================== ============================
figure                             value
================================== ============================
die                                2,013.60 x 2,819.04 um
placed cells (no fill)             114,769
standard-cell area                 2.078 mm2
utilization (cells and macros)     65.4%
setup slack, func, slow corner     +0.329 ns
hold slack, func, fast corner      +0.061 ns
setup slack, shift, slow corner    +6.938 ns
clock insertion (mean, slow)       2.425 ns
clock skew                         0.264 ns
clock slew at registers (typical)  61 ps
router violations                  0
signal wire                        6.07 m, Metal2 to Metal5
================================== ============================

The scan chains hold 2,321 and 2,322 flip-flops, 18,575 in all. The routed
utilization is 2.4 points above the 63% target because the tree, the hold
buffers and the antenna repair come after the floorplan sizes the core; the
floorplan check allows two points at placement, where it reads 64.5%.

Not run here: power, IR drop, DRC, LVS, the gate-level runs, equivalence
and the frozen, rebuilt and record checks.
