First synthesis at full size
============================

The macro was synthesized from every file in ``rtl/`` but the pair's top, at
its default of 64 lanes, with ``make synth``. Synthesis read the slow-corner
Liberty (1.08 V, 125 C) of the kit cells and of both SRAM macros, took its
wires from the technology LEF, and timed the ``func`` mode of the macro's
constraints with a late cell derate of 10% in place of 5%. Registers keep
their RTL names and polarity, and the 66 instantiated clock gates are kept.
The run took 8 s on 4 threads. Lines from its log are kept under
``tools/logs``.

Size
----

=================================== ============
figure                              value
=================================== ============
standard cells                      104,208
cells, buffers and ties aside       98,981
buffers                             5,225
tie cells                           2
registers                           19,850
clock gates                         66
SRAM macros                         10
standard-cell area                  1.768 mm\ :sup:`2`
macro area                          1.504 mm\ :sup:`2`
=================================== ============

The sign-off size check reads the same netlist as 98,981 logic cells and
104,210 cells in all, against its ceiling of 220,000.

The same script was run at other lane counts to show what one lane costs.
Each lane adds about 930 cells (820 without buffers), on a fixed part of
about 44,700 cells. The clock was met by the layout estimate at every count.

======== =============== ============== ===================
LANES    standard cells  logic cells    cell area (mm2)
======== =============== ============== ===================
48       89,369          84,420         1.508
56       96,560          92,076         1.635
64       104,208         98,981         1.768
72       111,553         105,714        1.898
80       118,858         112,533        2.028
96       134,062         124,867        2.300
======== =============== ============== ===================

Placement adds repair, clock tree and hold buffers to these counts, so the
placed count at 64 lanes will lie above 104,208.

Timing
------

By the synthesis estimate of the layout (wires, a clock tree and port
buffers) the 8.0 ns clock is met with 0.10 ns to spare. Its latest paths:

=========================================================== =================================================== =========
from                                                        to                                                  slack (ns)
=========================================================== =================================================== =========
``u_correlator.u_sequencer.window_bank[2]``                 write enable of ``u_correlator.u_ring`` bank 2      0.103
``u_pursuit.state[3]``                                      ``u_pursuit.u_multiplier_q.low_product[32]``        0.233
``u_pursuit.state[3]``                                      ``u_pursuit.u_multiplier_i.cross_product[23]``      0.241
``u_pursuit.u_multiplier_i.square_stage``                   ``u_pursuit.u_multiplier_i.product[63]``            0.243
``tb_pps_in``                                               ``u_timebase.seconds[20]``                          0.521
=========================================================== =================================================== =========

The plain timing report times the same netlist with ideal clocks, wire loads
by fan-out and no repair. It gives a worst slack of -1.35 ns and a total of
-350 ns. Of its 500 worst endpoints, 400 are the lanes' product registers
(``u_correlator.u_lanes.g_lane[*].u_lane.product_i`` and ``product_q``,
worst -1.35 ns), fed from the leaves of the broadcast tree. The rest are in
``u_correlator.u_sequencer`` (-1.14 ns, ``pending_lag`` to
``overwrite_limit``), ``u_correlator.u_capture`` (-0.74 ns), the pursuit's
two multipliers (-0.69 ns), its divider (-0.50 ns) and the tracker's square
root (-0.42 ns). The worst of them is a 15-bit sum built as a ripple chain of
about 30 small cells, which synthesis chose because its estimate counted the
sizing that placement will do. No path misses 8.0 ns by far, and none needs
an RTL change yet. Placed timing decides.

Constraints
-----------

The early sign-off run on this netlist (``signoff run
signoff/addax_mep.toml --early build/addax_mep/synth/synth.v``) passes the
checks lock, constrained and exceptions in both modes. The check sdc fails
only because the specification's port entries name the ``func`` mode alone,
so the clocks and resets in ``func`` and every port in ``shift`` have no
entry for their driver, budget and load. With a catch-all entry (driver
``sg13g2_buf_4``, 10 fF, 3.6 ns in, 4.0 ns out) added to the configuration,
all four checks pass.

Unchecked
---------

Hold is not timed by synthesis. The ``layout`` mode, which sign-off does not
use, was read by the static timer only, without errors, on the unplaced
netlist, where the unbuffered reset net (17,900 loads) dominates every reset
path. The SRAM
inputs miss hold by up to 0.76 ns at the slow corner before repair, as the
kit's SRAM timing predicts. Synthesis warns that the reset bypass
multiplexer, which drives the clear pins of its domain, is built of gates and
can glitch if ``test_mode`` and a reset move together. ``test_mode`` is
static in operation.
