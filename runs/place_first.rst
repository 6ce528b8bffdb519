First placement at full size
============================

The synthesized macro (104,208 cells, 19,850 registers, ten SRAMs) was taken
through floorplan, power grid and placement with ``make mep-place``. The
floorplan script sized the outline from the netlist's area with every
register counted as its scan twin, which gave a die of 2,052.00 x 2,872.80 um
at 62.9% utilization. Timing was read with the ``layout`` mode of the
macro's constraints at the slow corner, with ideal clocks and wires
estimated from placement. Each stage ran on 4 threads and the three stages
took about a minute together. An earlier netlist of the same RTL (103,982
cells) gave the first three rows of the table below.

Read data registers far from their banks
-----------------------------------------

The first placement left 264 endpoints failing. The largest group after the
scheduler queue was the SRAM read data registers: 29 of the ring, 22 of the
profile and 13 of the history. Each bank's clock-to-output leaves under 1 ns
for the wire, and the placer had pulled the registers towards the logic that
reads them, up to about 900 um from the pins::

    6.92    6.92 ^ u_correlator.u_ring.g_bank[2].u_sram.u_bank/A_DOUT[0]
    0.41    7.33 ^ max_cap79870/X (sg13g2_buf_2)
    0.13    7.46 ^ u_correlator.u_ring.g_bank[2].u_sram.a_rdata[0]$_DFF_P_/D
            7.27   data required time
           -0.19   slack (VIOLATED)

The macro script now finds, for each bank, the registers whose D input is
driven by one of its outputs, and holds them in a 24 um strip just outside
the halo of the bank's pin edge (a placement region with a group per bank).
That covers 27 registers of each ring bank and 64 of each field bank. All
of them met timing in the next run, and the total negative slack fell by
half.

Repair at placement
-------------------

The remaining misses were long paths whose gates drove large loads before
any sizing, such as the profile adder (``u_correlator.u_profile.sum``,
-1.17 ns, an ``a22oi_1`` driving 0.14 pF), the pursuit's divider and
multipliers, the seconds counter behind ``tb_pps_in`` and the SRAM enables
behind ``scan_en``. Setup repair now runs after design repair in the
placement stage, so the slack reported there is that of a sized placement.

Rows at the keep-out
--------------------

A placement with other settings put six cells in the first row above the
keep-out, and the power grid check then failed on VDD: that row's Metal1 rail
lay 0.12 um from the keep-out's Metal1 blockage, too close for vias, so the
rail had not been drawn east of x = 1,852 um. The committed flow had left that
stretch empty by chance. Rows now end 1 um short of the keep-out on both of
its inner sides, and the grid check at the end of placement passes.

Repairs kept by timing-driven placement
---------------------------------------

Timing-driven placement may keep the buffers of its own trial repairs. The
flow switches that off (``-keep_resize_below_overflow 0``) and leaves every
buffer to the repair steps after it. Kept, they ran through the scan chains:

================================== ================= ==============
placement (same floorplan)         trial buffers off  trial buffers kept
================================== ================= ==============
worst setup slack                  +0.34 ns           +0.40 ns
inverters on the chains, per chain 2 to 14            26 to 110
buffer levels on ``scan_en``       36                 19
cell area                          2.142 mm2          2.132 mm2
================================== ================= ==============

Results
-------

======================================== ========== ========== ========= ===============
run                                      WNS (ns)   TNS (ns)   failing   area (mm2)
======================================== ========== ========== ========= ===============
read registers free, design repair only  -1.07      -92.6      264       3.658
read registers beside their banks        -1.17      -45.8      148       3.655
and setup repair at placement            +0.42      0          0         3.644
current netlist, rows clear of keep-out  +0.34      0          0         3.646
scan ports in the main clock domain      +0.06      0          0         3.647
======================================== ========== ========== ========= ===============

Area counts cells and macros.

The placed design of the fourth row holds 117,538 cells beside the ten banks
at 64.5% utilization (cells and macros over the core less the keep-out), and
the floorplan check (``make check-floorplan``) passes all 21 items: outline,
keep-out cells, blockage, obstructions and metal, utilization, routing layers,
supply pins, macro count, spine, orientation and pin edges, pin sides and
pairs, and the eight chains of 2,481 or 2,482 flip-flops with two lockup
latches where the ``axi_clk`` registers join a ``clk`` chain. The last row
moved those registers into the middle of their chains, as the routing record
explains, and its placed design passes the same 21 items with four lockup
latches.

Run on a copy of the placed DEF with one ring bank turned to MY and one cell
moved into the keep-out, the check fails on ``keepout_cells``,
``macro_orientation`` and ``macro_pin_edges`` and exits with 1. The early
sign-off run (``signoff run --early``) on the placed DEF of the earlier
netlist passed lock, sdc, constrained and exceptions.

Not checked or still weak
-------------------------

Hold at the fast corner reads about -0.45 ns on the placed design with ideal
clocks, and is left to the repair after the clock tree. ``scan_en`` reaches
its 19,946 loads through up to 36 buffer levels, because setup repair
extends the tree for the 2.0 ns input delay that the ``layout`` mode gives
the port. The slack figures at placement move by about 0.3 ns from one
placement to the next. Static IR drop was not run.
