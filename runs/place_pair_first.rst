First layout of the pair
========================

The pair was laid out from the abstract and timing views of the routed macro
(``make mep-views``) with ``make pair-route``. Its netlist was synthesized
for this run outside the project's synthesis target, from
``rtl/addax_pair.sv`` with the macro as a Liberty cell, since the top-level
Makefile has no pair synthesis yet. The netlist holds the two copies and no
other cell. The four stages took under a minute.

Floorplan
---------

The two copies stand R0 side by side in a die of 4,184.64 x 2,953.44 um, a
ring of 40.32 um around them (a whole number of sites and tracks, so that the
copies' own grids continue across the pair). Every port faces the pin of
the copy that it serves, on the same layer, and the ports that go to both
copies (clocks, ``axi_rst_n``, ``scan_en``, ``test_mode``) sit midway
between their two pins on the north edge. The 38 chain and timebase nets between the
copies connect by abutment: the router found both pins of each net touching
at the common edge and drew no wire for them.

The pair's grid has TopMetal2 straps as its pins, joined to the copies'
TopMetal1 supply pins by vias alone, and Metal1 rails with TopMetal1 straps
in the ring. Rows stop 4 um short of the copies, because in the first try
the rail along each copy's south edge lay too close to the copy's blockages
for a via, and the grid builder warned of it.

Results
-------

======================= ============= =============
stage                   setup (ns)    hold (ns)
======================= ============= =============
placed, ideal clocks    +1.51         +0.20
clock tree              -0.79         -2.02
routed                  -0.74         -1.89
======================= ============= =============

Placement added 270 input and 136 output buffers, the clock tree one
buffer level from each clock port to the two copies (0.40 ns, no skew
between them), and detailed routing ended with no violation and no antenna
fault, on 29 mm of wire.

The failing paths are all between the pair's ports and the copies, and all
come from where the pair's port budgets count from::

    Startpoint: tb_pps_in (input port clocked by clk)
    Endpoint: u_west (rising edge-triggered flip-flop clocked by clk)
    Path Type: min          -1.89   slack (VIOLATED)
    Startpoint: u_east (rising edge-triggered flip-flop clocked by clk)
    Endpoint: east_scan_out[6] (output port clocked by clk)
    Path Type: max          -0.74   slack (VIOLATED)

The pair has no register of its own, so the mean clock arrival that its
constraints take for each budget is zero, while the copies' models place
their registers about 2.37 ns (``clk``) and 0.43 ns (``axi_clk``) behind
their clock pins. Inputs then miss hold by about that latency, and the
longest outputs miss setup. The paths between the two copies meet setup and
hold. A first stitch, with ``axi_clk`` registers at the head of two chains,
also had ``scan_in[2]`` and ``scan_in[3]`` timed into ``axi_clk``; the
macro's chains now begin and end in ``clk``.

Not checked
-----------

The port budgets of the pair need a reference at the copies' register clock
before its slack means anything. No sign-off group was run on the pair, and
its flat timing, IR drop, DRC and LVS were not run.
